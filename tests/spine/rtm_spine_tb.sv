module rtm_spine_tb;
  import rtm_pkg::*;

  localparam int PAGES = 2;
  localparam int LINES_PER_PAGE = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #500 clk = !clk;
  always #2500 pclk = !pclk;

  logic [PIPES-1:0]             req_valid;
  logic [PIPES-1:0]             req_ready;
  logic [PIPES-1:0][LINE_W-1:0] req_line;
  logic [PIPES-1:0][RAY_W-1:0]  req_ray;
  logic [PIPES-1:0]             ret_valid;
  logic [PIPES-1:0][BEAT_W-1:0] ret_data;
  logic [PIPES-1:0][RAY_W-1:0]  ret_ray;
  logic [PIPES-1:0][1:0]        ret_kind;
  logic [PIPES-1:0]             ret_last;
  logic [PIPES-1:0]             ret_credit;

  logic                l1_req_valid;
  logic                l1_req_ready;
  logic [PLINE_W-1:0]  l1_req_line;
  logic [L1_ID_W-1:0]  l1_req_id;
  logic                l1_fill_valid;
  logic [L1_ID_W-1:0]  l1_fill_id;
  logic                l1_fill_beat;
  logic [BEAT_W-1:0]   l1_fill_data;

  logic                mmu_req_valid;
  logic                mmu_req_ready;
  logic [PAGE_W-1:0]   mmu_req_page;
  logic                mmu_resp_valid;
  logic [FRAME_W-1:0]  mmu_resp_frame;
  logic                mmu_resp_fault;
  logic [SLOT_W-1:0]   mmu_resp_slot;

  logic                apb_psel;
  logic                apb_penable;
  logic                apb_pwrite;
  logic [11:0]         apb_paddr;
  logic [31:0]         apb_pwdata;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;

  logic                spill_valid;
  logic                spill_ready;
  logic                spill_pipe;
  logic [RAY_W-1:0]    spill_ray;
  logic [BEAT_W-1:0]   spill_data;
  logic                spill_last;
  logic                fault_resolve_valid;
  logic [SLOT_W-1:0]   fault_resolve_slot;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtm u_rtm (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .pipe0_req_valid    (req_valid[0]),
    .pipe0_req_ready    (req_ready[0]),
    .pipe0_req_line     (req_line[0]),
    .pipe0_req_ray      (req_ray[0]),
    .pipe1_req_valid    (req_valid[1]),
    .pipe1_req_ready    (req_ready[1]),
    .pipe1_req_line     (req_line[1]),
    .pipe1_req_ray      (req_ray[1]),
    .pipe0_ret_valid    (ret_valid[0]),
    .pipe0_ret_data     (ret_data[0]),
    .pipe0_ret_ray      (ret_ray[0]),
    .pipe0_ret_kind     (ret_kind[0]),
    .pipe0_ret_last     (ret_last[0]),
    .pipe0_ret_credit   (ret_credit[0]),
    .pipe1_ret_valid    (ret_valid[1]),
    .pipe1_ret_data     (ret_data[1]),
    .pipe1_ret_ray      (ret_ray[1]),
    .pipe1_ret_kind     (ret_kind[1]),
    .pipe1_ret_last     (ret_last[1]),
    .pipe1_ret_credit   (ret_credit[1]),
    .spill_valid        (spill_valid),
    .spill_ready        (spill_ready),
    .spill_pipe         (spill_pipe),
    .spill_ray          (spill_ray),
    .spill_data         (spill_data),
    .spill_last         (spill_last),
    .l1_req_valid       (l1_req_valid),
    .l1_req_ready       (l1_req_ready),
    .l1_req_line        (l1_req_line),
    .l1_req_id          (l1_req_id),
    .l1_fill_valid      (l1_fill_valid),
    .l1_fill_id         (l1_fill_id),
    .l1_fill_beat       (l1_fill_beat),
    .l1_fill_data       (l1_fill_data),
    .mmu_req_valid      (mmu_req_valid),
    .mmu_req_ready      (mmu_req_ready),
    .mmu_req_page       (mmu_req_page),
    .mmu_resp_valid     (mmu_resp_valid),
    .mmu_resp_frame     (mmu_resp_frame),
    .mmu_resp_fault     (mmu_resp_fault),
    .mmu_resp_slot      (mmu_resp_slot),
    .fault_resolve_valid(fault_resolve_valid),
    .fault_resolve_slot (fault_resolve_slot),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (4'hf),
    .apb_pprot          (3'b000),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // expected contents
  function automatic logic [FRAME_W-1:0] frame_of(logic [PAGE_W-1:0] page);
    return FRAME_W'(page * 7 + 24'h1234);
  endfunction

  function automatic logic [BEAT_W-1:0] beat_of(logic [PLINE_W-1:0] line, logic beat);
    logic [BEAT_W-1:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = {line[29:0], beat, 1'b0} ^ (32'h9e3779b9 * (i + 1));
    end
    return data;
  endfunction

  function automatic logic [BEAT_W-1:0] stack_of(int pipe, int ray, logic beat);
    return {8{pipe[0], ray[6:0], beat, 23'h5a5a5}};
  endfunction

  function automatic logic [LINE_W-1:0] line_at(int index);
    logic [PAGE_W-1:0] page;
    page = PAGE_W'(33'h1_0000_0040 + index / LINES_PER_PAGE);
    return {page, 10'(index % LINES_PER_PAGE * 5)};
  endfunction

  function automatic logic [PLINE_W-1:0] physical(logic [LINE_W-1:0] line);
    return {frame_of(line[LINE_W-1:10]), line[9:0]};
  endfunction

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // mmu, in order, four cycles
  logic [PAGE_W-1:0] mmu_queue[$];
  int                mmu_due[$];

  assign mmu_req_ready = 1'b1;

  // one page faults once, and is resolved a while later
  logic [PAGE_W-1:0] fault_page;
  bit                fault_armed = 1'b0;
  int                resolve_at = -1;

  always @(posedge clk) begin
    fault_resolve_valid <= 1'b0;
    fault_resolve_slot <= 5'd3;
    if (cycle == resolve_at) fault_resolve_valid <= 1'b1;
  end

  always @(posedge clk) begin
    mmu_resp_valid <= 1'b0;
    mmu_resp_fault <= 1'b0;
    mmu_resp_slot <= '0;
    if (!rst_n) begin
      mmu_queue.delete();
      mmu_due.delete();
    end else begin
      if (mmu_req_valid) begin
        mmu_queue.push_back(mmu_req_page);
        mmu_due.push_back(cycle + 4);
      end
      if (mmu_queue.size() > 0 && mmu_due[0] <= cycle) begin
        mmu_resp_valid <= 1'b1;
        if (fault_armed && mmu_queue[0] == fault_page) begin
          fault_armed = 1'b0;
          mmu_resp_fault <= 1'b1;
          mmu_resp_slot <= 5'd3;
          resolve_at = cycle + 400;
        end
        mmu_resp_frame <= frame_of(mmu_queue.pop_front());
        void'(mmu_due.pop_front());
      end
    end
  end

  // l1, beats of different ids interleave
  logic [PLINE_W-1:0] l1_line[32];
  int                 l1_due[32];
  logic [1:0]         l1_state[32];
  int                 l1_requests = 0;

  assign l1_req_ready = (cycle % 3) != 0;

  always @(posedge clk) begin
    l1_fill_valid <= 1'b0;
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) l1_state[i] = 2'd0;
    end else begin
      if (l1_req_valid && l1_req_ready) begin
        if (l1_state[l1_req_id] != 2'd0) $error("l1 id %0d used again", l1_req_id);
        l1_line[l1_req_id] = l1_req_line;
        l1_due[l1_req_id] = cycle + 6 + $urandom_range(0, 12);
        l1_state[l1_req_id] = 2'd1;
        l1_requests++;
      end
      for (int k = 0; k < 32; k++) begin
        int i;
        i = (k + cycle) % 32;
        if (l1_state[i] != 2'd0 && l1_due[i] <= cycle) begin
          l1_fill_valid <= 1'b1;
          l1_fill_id <= L1_ID_W'(i);
          l1_fill_beat <= l1_state[i] == 2'd2;
          l1_fill_data <= beat_of(l1_line[i], l1_state[i] == 2'd2);
          l1_state[i] = (l1_state[i] == 2'd1) ? 2'd2 : 2'd0;
          break;
        end
      end
    end
  end

  // pipes
  logic [PIPES-1:0]        pipe_on = '0;
  int                      issue_gap = 1;
  int                      line_count = PAGES * LINES_PER_PAGE;
  logic [LINE_W-1:0]       ray_line[PIPES][128];
  int                      ray_issued[PIPES][128];
  bit                      ray_busy[PIPES][128];
  int                      ray_beat[PIPES];
  int                      returns = 0;
  int                      beats = 0;
  int                      errors = 0;
  int                      latency_min = 1000;
  int                      latency_max = 0;
  int                      latency_count[64];
  int                      bank_latency_min[BANKS];
  int                      bank_latency_max[BANKS];
  bit                      measure = 1'b0;
  int                      credit_owed[PIPES];
  int                      next_issue[PIPES];

  initial begin
    for (int p = 0; p < PIPES; p++) begin
      ray_beat[p] = 0;
      credit_owed[p] = 0;
      next_issue[p] = 0;
      for (int r = 0; r < 128; r++) ray_busy[p][r] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_latency_min[b] = 1000;
      bank_latency_max[b] = 0;
    end
    for (int i = 0; i < 64; i++) latency_count[i] = 0;
  end

  int spill_queue[$];
  int spill_beat = 0;
  int fault_notices = 0;
  int stack_returns = 0;
  int nodes = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
      spill_queue.delete();
      spill_beat = 0;
    end else begin
      if (spill_valid && spill_ready) begin
        spill_beat = spill_last ? 0 : 1;
        if (spill_last) void'(spill_queue.pop_front());
      end
      spill_valid <= 1'b0;
      if (spill_queue.size() > 0) begin
        spill_valid <= 1'b1;
        spill_pipe <= spill_queue[0] / 128 == 1;
        spill_ray <= RAY_W'(spill_queue[0] % 128);
        spill_data <= stack_of(spill_queue[0] / 128, spill_queue[0] % 128, spill_beat == 1);
        spill_last <= spill_beat == 1;
      end
    end
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    always @(posedge clk) begin
      ret_credit[p] <= 1'b0;
      if (!rst_n) begin
        req_valid[p] <= 1'b0;
        ray_beat[p] = 0;
        for (int r = 0; r < 128; r++) ray_busy[p][r] = 1'b0;
      end else begin
        if (credit_owed[p] > 0) begin
          ret_credit[p] <= 1'b1;
          credit_owed[p]--;
        end

        if (req_valid[p] && req_ready[p]) begin
          ray_issued[p][req_ray[p]] = cycle;
          req_valid[p] <= 1'b0;
          next_issue[p] = cycle + issue_gap;
        end else if (!req_valid[p] && pipe_on[p] && cycle >= next_issue[p]) begin
          int ray;
          ray = $urandom_range(0, 127);
          if (!ray_busy[p][ray]) begin
            int index;
            index = $urandom_range(0, line_count - 1);
            ray_busy[p][ray] = 1'b1;
            ray_line[p][ray] = line_at(index);
            req_valid[p] <= 1'b1;
            req_ray[p] <= RAY_W'(ray);
            req_line[p] <= line_at(index);
          end
        end

        if (ret_valid[p]) begin
          logic [BEAT_W-1:0] expected;
          beats++;
          credit_owed[p]++;
          if (ret_kind[p] == RET_FAULT) begin
            fault_notices++;
            if (!ret_last[p] || ray_beat[p] != 0 || ret_data[p] != '0) begin
              $error("pipe %0d ray %0d bad fault notice", p, ret_ray[p]);
              errors++;
            end
            spill_queue.push_back(p * 128 + int'(ret_ray[p]));
          end else if (ret_kind[p] == RET_STACK) begin
            if (ret_data[p] !== stack_of(p, ret_ray[p], ray_beat[p] == 1)) begin
              $error("pipe %0d ray %0d stack beat %0d mismatch", p, ret_ray[p], ray_beat[p]);
              errors++;
            end
          end else if (ret_kind[p] != RET_NODE) begin
            $error("pipe %0d ray %0d kind %0d", p, ret_ray[p], ret_kind[p]);
            errors++;
          end
          if (!ray_busy[p][ret_ray[p]]) begin
            $error("pipe %0d return for idle ray %0d", p, ret_ray[p]);
            errors++;
          end
          expected = beat_of(physical(ray_line[p][ret_ray[p]]), ray_beat[p] == 1);
          if (ret_kind[p] == RET_NODE && ret_data[p] !== expected) begin
            $error("pipe %0d ray %0d beat %0d data mismatch", p, ret_ray[p], ray_beat[p]);
            errors++;
          end
          if (ray_beat[p] == 0 && ret_kind[p] == RET_NODE) begin
            int latency;
            int bank;
            latency = cycle - ray_issued[p][ret_ray[p]];
            bank = int'(ray_line[p][ret_ray[p]][1:0]);
            if (measure) begin
              latency_count[latency < 63 ? latency : 63]++;
              if (latency < latency_min) latency_min = latency;
              if (latency > latency_max) latency_max = latency;
              if (latency < bank_latency_min[bank]) bank_latency_min[bank] = latency;
              if (latency > bank_latency_max[bank]) bank_latency_max[bank] = latency;
            end
          end
          if (ret_kind[p] != RET_FAULT && ret_last[p] != (ray_beat[p] == 1)) begin
            $error("pipe %0d last on beat %0d", p, ray_beat[p]);
            errors++;
          end
          if (ret_last[p]) begin
            if (ret_kind[p] == RET_NODE) begin
              ray_busy[p][ret_ray[p]] = 1'b0;
              nodes++;
            end
            if (ret_kind[p] == RET_STACK) stack_returns++;
            ray_beat[p] = 0;
            returns++;
          end else begin
            ray_beat[p] = 1;
          end
        end
      end
    end
  end

  // apb
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read, output bit error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) @(negedge pclk);
    read = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_idle();
    int last;
    last = -1;
    while (last != returns) begin
      last = returns;
      repeat (200) @(posedge clk);
    end
  endtask

  task automatic give_credits(int count);
    for (int p = 0; p < PIPES; p++) credit_owed[p] += count;
  endtask

  logic [31:0] value;
  bit          error;
  int          start_cycle;
  int          start_returns;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    req_valid = '0;
    req_line = '0;
    req_ray = '0;
    ret_credit = '0;

    // core access while the core is in reset
    repeat (10) @(posedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_access(1'b0, 12'h008, '0, value, error);
    if (value != 32'h4) $error("STATUS in reset %h", value);
    apb_access(1'b0, 12'h010, '0, value, error);
    if (!error) $error("counter read in reset without pslverr");

    repeat (48) @(posedge clk);
    rst_n = 1'b1;
    wait (req_ready[0] && req_ready[1]);
    @(posedge clk);
    give_credits(16);
    apb_access(1'b0, 12'h000, '0, value, error);
    if (value != 32'h1003 || error) $error("CTRL %h", value);

    // warm every line from both pipes
    pipe_on = 2'b11;
    repeat (6000) @(posedge clk);
    pipe_on = 2'b00;
    wait_idle();
    $display("warm: %0d returns, %0d l1 requests", returns, l1_requests);

    // uncontended hits, one pipe with a request every five cycles
    measure = 1'b1;
    issue_gap = 4;
    pipe_on = 2'b01;
    repeat (3000) @(posedge clk);
    pipe_on = 2'b00;
    wait_idle();
    $display("uncontended: latency %0d to %0d", latency_min, latency_max);
    for (int b = 0; b < BANKS; b++) begin
      $display("  bank %0d latency %0d to %0d", b, bank_latency_min[b], bank_latency_max[b]);
    end

    // both pipes at full rate
    measure = 1'b0;
    issue_gap = 1;
    start_cycle = cycle;
    start_returns = returns;
    pipe_on = 2'b11;
    repeat (4000) @(posedge clk);
    $display("throughput %0.3f nodes per cycle", real'(returns - start_returns) / real'(cycle - start_cycle));
    pipe_on = 2'b00;
    wait_idle();

    apb_access(1'b0, 12'h010, '0, value, error);
    $display("HITS %0d (error %0d)", value, error);
    apb_access(1'b0, 12'h014, '0, value, error);
    $display("BANK_MISSES %0d (error %0d)", value, error);
    apb_access(1'b0, 12'h018, '0, value, error);
    $display("XLATE_MISSES %0d (error %0d)", value, error);
    apb_access(1'b1, 12'h004, 32'h1, value, error);
    $display("INVALIDATE written (error %0d)", error);
    apb_access(1'b0, 12'h008, '0, value, error);
    $display("STATUS %h", value);
    apb_access(1'b0, 12'h0fc, '0, value, error);
    if (!error) $error("unlisted address without pslverr");

    // core reset alone in mid-traffic, then a core access right after
    pipe_on = 2'b11;
    repeat (500) @(posedge clk);
    rst_n = 1'b0;
    pipe_on = 2'b00;
    repeat (48) @(posedge clk);
    rst_n = 1'b1;
    wait (req_ready[0] && req_ready[1]);
    @(posedge clk);
    give_credits(16);
    apb_access(1'b0, 12'h010, '0, value, error);
    $display("HITS after core reset %0d (error %0d)", value, error);
    pipe_on = 2'b11;
    repeat (2000) @(posedge clk);
    pipe_on = 2'b00;
    wait_idle();

    // one page faults, its rays freeze, spill and replay
    apb_access(1'b1, 12'h004, 32'h1, value, error);
    fault_page = line_at(0)[LINE_W-1:10];
    fault_armed = 1'b1;
    pipe_on = 2'b11;
    repeat (1500) @(posedge clk);
    pipe_on = 2'b00;
    repeat (2000) @(posedge clk);
    wait_idle();
    $display("faults: %0d notices, %0d stack returns", fault_notices, stack_returns);
    if (fault_notices == 0 || stack_returns != fault_notices) begin
      $error("fault notices and stack returns differ");
      errors++;
    end
    for (int p = 0; p < PIPES; p++) begin
      for (int r = 0; r < 128; r++) begin
        if (ray_busy[p][r]) begin
          $error("pipe %0d ray %0d never returned", p, r);
          errors++;
        end
      end
    end

    // every credit is back once the block is idle
    for (int p = 0; p < PIPES; p++) begin
      if (u_rtm.u_sched.pipe_credit[p] != 16) begin
        $error("pipe %0d holds %0d credits", p, u_rtm.u_sched.pipe_credit[p]);
        errors++;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (u_rtm.u_sched.entry_credit[b] != FILL_DEPTH || u_rtm.u_sched.waiter_credit[b] != 2 * FILL_DEPTH) begin
        $error("bank %0d holds %0d entry and %0d waiter credits", b, u_rtm.u_sched.entry_credit[b], u_rtm.u_sched.waiter_credit[b]);
        errors++;
      end
    end

    $display("returns %0d beats %0d errors %0d", returns, beats, errors);
    for (int i = 0; i < 64; i++) if (latency_count[i] != 0) $display("  latency %0d: %0d", i, latency_count[i]);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

  initial begin
    forever begin
      #20us;
      $display("cycle %0d ready %b returns %0d beats %0d l1 %0d rst %b/%b", cycle, req_ready, returns, beats, l1_requests, rst_n, presetn);
    end
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
