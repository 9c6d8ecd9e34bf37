module rtm_front_tb;

  import rtm_pkg::*;

  localparam int RAYS = 128;
  localparam int PAGES = 40;
  localparam int RUN_CYCLES = 60000;
  localparam int DRAIN_CYCLES = 20000;

  localparam int IDLE = 0;
  localparam int FETCH = 1;
  localparam int NOTICED = 2;
  localparam int STACK_WAIT = 3;
  localparam int REPLAY = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // dut ports
  logic                          pipe0_req_valid = 1'b0;
  logic                          pipe0_req_ready;
  logic [LINE_W-1:0]             pipe0_req_line = '0;
  logic [RAY_W-1:0]              pipe0_req_ray = '0;
  logic                          pipe1_req_valid = 1'b0;
  logic                          pipe1_req_ready;
  logic [LINE_W-1:0]             pipe1_req_line = '0;
  logic [RAY_W-1:0]              pipe1_req_ray = '0;
  logic                          spill_valid = 1'b0;
  logic                          spill_ready;
  logic                          spill_pipe = 1'b0;
  logic [RAY_W-1:0]              spill_ray = '0;
  logic [BEAT_W-1:0]             spill_data = '0;
  logic                          spill_last = 1'b0;
  logic                          mmu_req_valid;
  logic                          mmu_req_ready = 1'b0;
  logic [PAGE_W-1:0]             mmu_req_page;
  logic                          mmu_resp_valid = 1'b0;
  logic [FRAME_W-1:0]            mmu_resp_frame = '0;
  logic                          mmu_resp_fault = 1'b0;
  logic [SLOT_W-1:0]             mmu_resp_slot = '0;
  logic                          fault_resolve_valid = 1'b0;
  logic [SLOT_W-1:0]             fault_resolve_slot = '0;
  logic                          port_enable = 1'b1;
  logic [4:0]                    timeout_exp = 5'd6;
  logic                          invalidate = 1'b0;
  logic                          invalidate_done;
  logic                          banks_ready = 1'b0;
  logic [PIPES-1:0]              s1_valid;
  logic [PIPES-1:0][1:0]         s1_bank;
  logic [PIPES-1:0][SET_W-1:0]   s1_set;
  logic [PIPES-1:0][TAG_W-1:0]   s1_tag;
  logic [PIPES-1:0][RAY_W-1:0]   s1_ray;
  logic [PIPES-1:0]              s1_replay;
  logic [PIPES-1:0]              s1_grant = '0;
  logic [PIPES-1:0]              s1_block = '0;
  logic [PIPES-1:0]              side_ask;
  logic [PIPES-1:0]              side_ask_two;
  logic [PIPES-1:0]              side_grant = '0;
  logic [PIPES-1:0]              side_ret_valid;
  logic [PIPES-1:0][1:0]         side_ret_kind;
  logic [PIPES-1:0][RAY_W-1:0]   side_ret_ray;
  logic [PIPES-1:0][NODE_W-1:0]  side_ret_data;
  logic [1:0]                    count_xlate_miss;
  logic [1:0]                    count_fault;
  logic [1:0]                    count_replay;
  logic                          spill_error;

  rtm_front u_dut (.*);

  // reference state
  logic [PAGE_W-1:0]  page_number [PAGES];
  bit                 page_mapped [PAGES];
  int                 page_slot [PAGES];
  int                 resolve_at [32];
  int                 resolve_page [32];
  int                 next_slot;

  int                 ray_state [PIPES][RAYS];
  logic [LINE_W-1:0]  ray_line [PIPES][RAYS];
  logic [NODE_W-1:0]  ray_stack [PIPES][RAYS];
  bit                 ray_early [PIPES][RAYS];
  int                 ray_since [PIPES][RAYS];

  // mmu queue
  logic [PAGE_W-1:0]  mmu_page [$];
  int                 mmu_due [$];

  // side returns in flight
  int                 side_due [PIPES][$];
  bit                 side_two [PIPES][$];
  int                 stacks_in_flight [PIPES];

  // spill queue
  int                 spill_queue_pipe [$];
  int                 spill_queue_ray [$];
  int                 spill_queue_time [$];
  int                 spill_beat;
  bit                 spill_bogus;

  int fault_pages = 10;
  int unmap_rate = 3;
  int cycle;
  int errors;
  int fetches;
  int nodes;
  int notices;
  int stack_returns;
  int replay_nodes;
  int misses_seen;
  int faults_seen;
  int replays_seen;
  int spill_errors_seen;
  int spill_errors_sent;
  int invalidates_sent;
  int invalidates_done;
  int resolves_same_cycle;
  int direct_takes;
  int last_progress;
  int side_moves;
  int replay_retries;
  int refreezes;
  int owner_waits;
  int frozen_full;
  int marked_responses;
  int timed_out;
  bit draining;
  bit transfer_last [PIPES];

  function automatic logic [FRAME_W-1:0] frame_of(input logic [PAGE_W-1:0] page);
    logic [63:0] mixed;
    mixed = {31'd0, page} * 64'd2654435761;
    return mixed[40:17] ^ page[23:0];
  endfunction

  function automatic int page_index(input logic [PAGE_W-1:0] page);
    for (int k = 0; k < PAGES; k++) begin
      if (page_number[k] == page) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic logic [NODE_W-1:0] random_stack();
    logic [NODE_W-1:0] value;
    for (int w = 0; w < NODE_W / 32; w++) begin
      value[w*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    void'($value$plusargs("faults=%d", fault_pages));
    void'($value$plusargs("timeout=%d", timeout_exp));
    void'($value$plusargs("unmap=%d", unmap_rate));
    for (int k = 0; k < PAGES; k++) begin
      page_number[k] = {$urandom, 1'b0} ^ PAGE_W'(k * 977);
      page_mapped[k] = (k >= fault_pages);
      page_slot[k] = k % 32;
    end
    for (int s = 0; s < 32; s++) begin
      resolve_at[s] = -1;
      resolve_page[s] = -1;
    end
    next_slot = fault_pages % 32;
    for (int p = 0; p < PIPES; p++) begin
      for (int r = 0; r < RAYS; r++) begin
        ray_state[p][r] = IDLE;
        ray_early[p][r] = 1'b0;
      end
      stacks_in_flight[p] = 0;
      transfer_last[p] = 1'b0;
    end
    spill_beat = 0;
    spill_bogus = 1'b0;
    cycle = 0;
    errors = 0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (pipe0_req_ready || pipe1_req_ready || spill_ready) begin
      fail("ready before banks_ready");
    end
    banks_ready = 1'b1;
  end

  always @(negedge clk) begin
    if (rst_n && banks_ready) begin
      cycle++;
      check_outputs();
      drive_inputs();
      if (cycle == RUN_CYCLES) begin
        draining = 1'b1;
        for (int k = 0; k < PAGES; k++) begin
          page_mapped[k] = 1'b1;
        end
      end
      if (cycle - last_progress > 4000) begin
        fail("no progress for 4000 cycles");
        finish_test();
      end
      if (draining && all_idle()) begin
        finish_test();
      end
      if (cycle == RUN_CYCLES + DRAIN_CYCLES) begin
        fail("rays still busy after the drain");
        finish_test();
      end
    end
  end

  function automatic bit all_idle();
    for (int p = 0; p < PIPES; p++) begin
      for (int r = 0; r < RAYS; r++) begin
        if (ray_state[p][r] != IDLE) begin
          return 1'b0;
        end
      end
    end
    return (side_due[0].size() == 0) && (side_due[1].size() == 0);
  endfunction

  task automatic finish_test();
    repeat (4) @(negedge clk);
    if (misses_seen == 0 || faults_seen != notices || replays_seen != stack_returns) begin
      fail($sformatf("counts: misses %0d faults %0d notices %0d replays %0d stacks %0d",
                     misses_seen, faults_seen, notices, replays_seen, stack_returns));
    end
    if (spill_errors_seen != spill_errors_sent) begin
      fail($sformatf("spill errors %0d, expected %0d", spill_errors_seen, spill_errors_sent));
    end
    if (invalidates_done != invalidates_sent) begin
      fail($sformatf("invalidates done %0d of %0d", invalidates_done, invalidates_sent));
    end
    $display("fetches %0d nodes %0d replay nodes %0d notices %0d stacks %0d misses %0d",
             fetches, nodes, replay_nodes, notices, stack_returns, misses_seen);
    $display("direct takes %0d same-cycle resolutions %0d spill errors %0d invalidates %0d",
             direct_takes, resolves_same_cycle, spill_errors_seen, invalidates_sent);
    $display("side moves %0d replay retries %0d refreezes %0d owner waits %0d frozen full %0d",
             side_moves, replay_retries, refreezes, owner_waits, frozen_full);
    $display("marked responses %0d timed-out returns %0d", marked_responses, timed_out);
    if (errors == 0) begin
      $display("PASS front");
    end else begin
      $display("FAIL front: %0d errors", errors);
    end
    $finish;
  endtask

  // outputs of the current cycle
  task automatic check_outputs();
    logic [PIPES-1:0] ready;
    ready = {pipe1_req_ready, pipe0_req_ready};

    for (int p = 0; p < PIPES; p++) begin
      if (transfer_last[p] && ready[p]) begin
        fail($sformatf("pipe %0d ready in the cycle after a transfer", p));
      end
    end

    misses_seen += int'(count_xlate_miss);
    faults_seen += int'(count_fault);
    replays_seen += int'(count_replay);
    spill_errors_seen += int'(spill_error);
    invalidates_done += int'(invalidate_done);

    side_moves += int'(u_dut.g_lane[0].u_lane.side_move) + int'(u_dut.g_lane[1].u_lane.side_move);
    replay_retries += int'(u_dut.replay_retry[0]) + int'(u_dut.replay_retry[1]);
    refreezes += int'(u_dut.refreeze[0]) + int'(u_dut.refreeze[1]);
    owner_waits += int'(u_dut.owner_wait[0]) + int'(u_dut.owner_wait[1]);
    frozen_full += int'(!u_dut.move_room);
    marked_responses += int'(u_dut.u_xmq.response_valid && u_dut.u_xmq.head_mark);
    timed_out += int'(u_dut.u_freeze.return_start
                      && !u_dut.u_freeze.resolved[u_dut.u_freeze.return_index]);
    direct_takes += int'(u_dut.g_lane[0].u_lane.valid && u_dut.g_lane[0].u_lane.direct);
    direct_takes += int'(u_dut.g_lane[1].u_lane.valid && u_dut.g_lane[1].u_lane.direct);

    // side returns
    for (int p = 0; p < PIPES; p++) begin
      if (side_due[p].size() != 0 && side_due[p][0] == cycle) begin
        if (!side_ret_valid[p]) begin
          fail($sformatf("pipe %0d side return missing", p));
        end
        void'(side_due[p].pop_front());
        void'(side_two[p].pop_front());
      end else if (side_ret_valid[p]) begin
        fail($sformatf("pipe %0d side return not granted six cycles ago", p));
      end
      if (side_ret_valid[p]) begin
        side_return(p);
      end
    end
  endtask

  task automatic side_return(input int p);
    int r;
    r = int'(side_ret_ray[p]);
    last_progress = cycle;
    if (side_ret_kind[p] == RET_FAULT) begin
      notices++;
      if (ray_state[p][r] != FETCH && ray_state[p][r] != REPLAY) begin
        fail($sformatf("notice for pipe %0d ray %0d in state %0d", p, r, ray_state[p][r]));
      end
      ray_state[p][r] = NOTICED;
      ray_stack[p][r] = random_stack();
      spill_queue_pipe.push_back(p);
      spill_queue_ray.push_back(r);
      spill_queue_time.push_back(cycle + 1 + int'($urandom_range(0, 20)));
    end else if (side_ret_kind[p] == RET_STACK) begin
      stack_returns++;
      stacks_in_flight[p]--;
      if (ray_state[p][r] != STACK_WAIT) begin
        fail($sformatf("stack for pipe %0d ray %0d in state %0d", p, r, ray_state[p][r]));
      end else if (side_ret_data[p] != ray_stack[p][r]) begin
        fail($sformatf("stack data wrong for pipe %0d ray %0d", p, r));
      end
      if (ray_early[p][r]) begin
        ray_early[p][r] = 1'b0;
        ray_state[p][r] = IDLE;
      end else begin
        ray_state[p][r] = REPLAY;
      end
    end else begin
      fail("side return of kind node");
    end
  endtask

  // inputs for the current cycle
  task automatic drive_inputs();
    logic [PIPES-1:0] ready;
    ready = {pipe1_req_ready, pipe0_req_ready};

    // scheduler
    for (int p = 0; p < PIPES; p++) begin
      side_grant[p] = side_ask[p] && ($urandom_range(0, 99) < 40);
      if (side_grant[p]) begin
        side_due[p].push_back(cycle + 6);
        side_two[p].push_back(side_ask_two[p]);
        if (side_ask_two[p]) begin
          stacks_in_flight[p]++;
        end
      end
      s1_grant[p] = s1_valid[p] && !side_grant[p] && ($urandom_range(0, 99) < 70);
      if (s1_grant[p]) begin
        lookup_granted(p);
      end
    end

    // mmu responses and resolutions
    mmu_resp_valid = 1'b0;
    fault_resolve_valid = 1'b0;
    if (mmu_due.size() != 0 && mmu_due[0] <= cycle) begin
      logic [PAGE_W-1:0] page;
      int k;
      page = mmu_page.pop_front();
      void'(mmu_due.pop_front());
      k = page_index(page);
      mmu_resp_valid = 1'b1;
      mmu_resp_frame = frame_of(page);
      mmu_resp_fault = !page_mapped[k];
      mmu_resp_slot = 5'(page_slot[k]);
      if (!page_mapped[k]) begin
        resolve_page[page_slot[k]] = k;
        if ($urandom_range(0, 9) == 0) begin
          resolve_at[page_slot[k]] = cycle;
        end else if ($urandom_range(0, 4) == 0) begin
          resolve_at[page_slot[k]] = cycle + 400 + int'($urandom_range(0, 400));
        end else begin
          resolve_at[page_slot[k]] = cycle + int'($urandom_range(1, 120));
        end
      end
    end
    for (int s = 0; s < 32; s++) begin
      if (!fault_resolve_valid && resolve_at[s] != -1 && resolve_at[s] <= cycle) begin
        fault_resolve_valid = 1'b1;
        fault_resolve_slot = 5'(s);
        if (mmu_resp_valid && mmu_resp_fault && mmu_resp_slot == 5'(s)) begin
          resolves_same_cycle++;
        end
        page_mapped[resolve_page[s]] = 1'b1;
        resolve_at[s] = -1;
      end
    end

    // a resolved page faults again later under a new slot
    if (!draining && $urandom_range(0, 999) < unmap_rate) begin
      int k;
      k = int'($urandom_range(0, fault_pages - 1));
      if (page_mapped[k] && resolve_at[page_slot[k]] == -1) begin
        page_mapped[k] = 1'b0;
        page_slot[k] = next_slot;
        next_slot = (next_slot + 1) % 32;
      end
    end

    // mmu requests
    mmu_req_ready = ($urandom_range(0, 99) < 70);
    if (mmu_req_valid && mmu_req_ready) begin
      if (mmu_page.size() >= 4) begin
        fail("more than four mmu requests outstanding");
      end
      if (page_index(mmu_req_page) < 0) begin
        fail("mmu request for an unknown page");
      end
      mmu_page.push_back(mmu_req_page);
      mmu_due.push_back(cycle + 2 + int'($urandom_range(0, 12)));
    end

    // invalidate
    invalidate = !draining && ($urandom_range(0, 799) == 0);
    invalidates_sent += int'(invalidate);

    // pipe requests
    for (int p = 0; p < PIPES; p++) begin
      int r;
      bit issue;
      issue = 1'b0;
      r = int'($urandom_range(0, RAYS - 1));
      if (!draining && ready[p] && ray_state[p][r] == IDLE && ($urandom_range(0, 99) < 85)) begin
        issue = 1'b1;
        ray_state[p][r] = FETCH;
        ray_since[p][r] = cycle;
        ray_line[p][r] = {page_number[$urandom_range(0, PAGES - 1)], 10'($urandom)};
        fetches++;
      end
      transfer_last[p] = issue;
      if (p == 0) begin
        pipe0_req_valid = issue;
        pipe0_req_ray = 7'(r);
        pipe0_req_line = ray_line[p][r];
      end else begin
        pipe1_req_valid = issue;
        pipe1_req_ray = 7'(r);
        pipe1_req_line = ray_line[p][r];
      end
    end

    drive_spill();
  endtask

  task automatic lookup_granted(input int p);
    int r;
    logic [LINE_W-1:0] line;
    r = int'(s1_ray[p]);
    line = ray_line[p][r];
    last_progress = cycle;
    if (s1_bank[p] != line[1:0] || s1_set[p] != line[8:2]
        || s1_tag[p] != {frame_of(line[LINE_W-1:LINE_W-PAGE_W]), line[9]}) begin
      fail($sformatf("pipe %0d ray %0d granted with a wrong address: line %h tag %h want %h", p, r,
                     line, s1_tag[p], {frame_of(line[LINE_W-1:LINE_W-PAGE_W]), line[9]}));
    end
    if (ray_state[p][r] == FETCH && !s1_replay[p]) begin
      nodes++;
      ray_state[p][r] = IDLE;
    end else if (ray_state[p][r] == REPLAY && s1_replay[p]) begin
      replay_nodes++;
      ray_state[p][r] = IDLE;
    end else if (ray_state[p][r] == STACK_WAIT && s1_replay[p] && stacks_in_flight[p] > 0) begin
      replay_nodes++;
      ray_early[p][r] = 1'b1;
    end else begin
      fail($sformatf("pipe %0d ray %0d granted in state %0d, replay %0d", p, r, ray_state[p][r],
                     s1_replay[p]));
    end
  endtask

  // two beats a stack, and now and then a beat that nobody waits for
  task automatic drive_spill();
    spill_valid = 1'b0;
    if (spill_beat == 0 && !spill_bogus && !draining && $urandom_range(0, 999) == 0) begin
      int r;
      r = int'($urandom_range(0, RAYS - 1));
      if (ray_state[0][r] == IDLE) begin
        spill_bogus = 1'b1;
      end
      spill_ray = 7'(r);
    end
    if (spill_bogus) begin
      spill_valid = 1'b1;
      spill_pipe = 1'b0;
      spill_last = 1'b1;
      spill_data = '0;
    end else if (spill_queue_pipe.size() != 0 && spill_queue_time[0] <= cycle) begin
      int p;
      int r;
      p = spill_queue_pipe[0];
      r = spill_queue_ray[0];
      spill_valid = 1'b1;
      spill_pipe = 1'(p);
      spill_ray = 7'(r);
      spill_last = (spill_beat == 1);
      spill_data = ray_stack[p][r][spill_beat*BEAT_W +: BEAT_W];
    end

    if (spill_valid && spill_ready) begin
      if (spill_bogus) begin
        spill_bogus = 1'b0;
        spill_errors_sent++;
      end else if (spill_beat == 1) begin
        int p;
        int r;
        p = spill_queue_pipe.pop_front();
        r = spill_queue_ray.pop_front();
        void'(spill_queue_time.pop_front());
        ray_state[p][r] = STACK_WAIT;
        spill_beat = 0;
      end else begin
        spill_beat = 1;
      end
    end
  endtask

endmodule
