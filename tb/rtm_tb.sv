module rtm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtm_pkg::*;
  import rtm_ref_pkg::*;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 8;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] INVALIDATE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] HITS = 12'h010;
  localparam logic [11:0] BANK_MISSES = 12'h014;
  localparam logic [11:0] XLATE_MISSES = 12'h018;
  localparam logic [11:0] FAULTS = 12'h01C;
  localparam logic [11:0] REPLAYS = 12'h020;
  localparam logic [11:0] PARITY_ERRORS = 12'h024;
  localparam logic [31:0] CTRL_RESET = 32'h0000_1003;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_1f03;

  typedef struct {
    longint unsigned hits;
    longint unsigned misses;
    longint unsigned xlate;
    longint unsigned faults;
    longint unsigned replays;
    longint unsigned parity;
  } counters_t;

  real period_ns = 0.943;
  real pclk_period_ns = 5.0;
  real pclk_phase_ns = 1.313;
  int unsigned seed = 1;
  longint unsigned watchdog_cycles = 200000;
  string test = "hits";

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic         pipe0_req_valid;
  logic         pipe0_req_ready;
  logic [42:0]  pipe0_req_line;
  logic [6:0]   pipe0_req_ray;
  logic         pipe1_req_valid;
  logic         pipe1_req_ready;
  logic [42:0]  pipe1_req_line;
  logic [6:0]   pipe1_req_ray;
  logic         pipe0_ret_valid;
  logic [255:0] pipe0_ret_data;
  logic [6:0]   pipe0_ret_ray;
  logic [1:0]   pipe0_ret_kind;
  logic         pipe0_ret_last;
  logic         pipe0_ret_credit;
  logic         pipe1_ret_valid;
  logic [255:0] pipe1_ret_data;
  logic [6:0]   pipe1_ret_ray;
  logic [1:0]   pipe1_ret_kind;
  logic         pipe1_ret_last;
  logic         pipe1_ret_credit;
  logic         spill_valid;
  logic         spill_ready;
  logic         spill_pipe;
  logic [6:0]   spill_ray;
  logic [255:0] spill_data;
  logic         spill_last;
  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [33:0]  l1_req_line;
  logic [4:0]   l1_req_id;
  logic         l1_fill_valid;
  logic [4:0]   l1_fill_id;
  logic         l1_fill_beat;
  logic [255:0] l1_fill_data;
  logic         mmu_req_valid;
  logic         mmu_req_ready;
  logic [32:0]  mmu_req_page;
  logic         mmu_resp_valid;
  logic [23:0]  mmu_resp_frame;
  logic         mmu_resp_fault;
  logic [4:0]   mmu_resp_slot;
  logic         fault_resolve_valid;
  logic [4:0]   fault_resolve_slot;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  rtm dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .pipe0_req_valid    (pipe0_req_valid),
    .pipe0_req_ready    (pipe0_req_ready),
    .pipe0_req_line     (pipe0_req_line),
    .pipe0_req_ray      (pipe0_req_ray),
    .pipe1_req_valid    (pipe1_req_valid),
    .pipe1_req_ready    (pipe1_req_ready),
    .pipe1_req_line     (pipe1_req_line),
    .pipe1_req_ray      (pipe1_req_ray),
    .pipe0_ret_valid    (pipe0_ret_valid),
    .pipe0_ret_data     (pipe0_ret_data),
    .pipe0_ret_ray      (pipe0_ret_ray),
    .pipe0_ret_kind     (pipe0_ret_kind),
    .pipe0_ret_last     (pipe0_ret_last),
    .pipe0_ret_credit   (pipe0_ret_credit),
    .pipe1_ret_valid    (pipe1_ret_valid),
    .pipe1_ret_data     (pipe1_ret_data),
    .pipe1_ret_ray      (pipe1_ret_ray),
    .pipe1_ret_kind     (pipe1_ret_kind),
    .pipe1_ret_last     (pipe1_ret_last),
    .pipe1_ret_credit   (pipe1_ret_credit),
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
    .apb_pstrb          (apb_pstrb),
    .apb_pprot          (apb_pprot),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  rtm_tb_pipe #(.PIPE(1'b0)) u_pipe0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (pipe0_req_valid),
    .req_ready (pipe0_req_ready),
    .req_line  (pipe0_req_line),
    .req_ray   (pipe0_req_ray),
    .ret_valid (pipe0_ret_valid),
    .ret_data  (pipe0_ret_data),
    .ret_ray   (pipe0_ret_ray),
    .ret_kind  (pipe0_ret_kind),
    .ret_last  (pipe0_ret_last),
    .ret_credit(pipe0_ret_credit)
  );

  rtm_tb_pipe #(.PIPE(1'b1)) u_pipe1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (pipe1_req_valid),
    .req_ready (pipe1_req_ready),
    .req_line  (pipe1_req_line),
    .req_ray   (pipe1_req_ray),
    .ret_valid (pipe1_ret_valid),
    .ret_data  (pipe1_ret_data),
    .ret_ray   (pipe1_ret_ray),
    .ret_kind  (pipe1_ret_kind),
    .ret_last  (pipe1_ret_last),
    .ret_credit(pipe1_ret_credit)
  );

  rtm_tb_spill u_spill (
    .clk        (clk),
    .rst_n      (rst_n),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_pipe (spill_pipe),
    .spill_ray  (spill_ray),
    .spill_data (spill_data),
    .spill_last (spill_last)
  );

  rtm_tb_l1 u_l1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (l1_req_valid),
    .req_ready (l1_req_ready),
    .req_line  (l1_req_line),
    .req_id    (l1_req_id),
    .fill_valid(l1_fill_valid),
    .fill_id   (l1_fill_id),
    .fill_beat (l1_fill_beat),
    .fill_data (l1_fill_data)
  );

  rtm_tb_mmu u_mmu (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (mmu_req_valid),
    .req_ready    (mmu_req_ready),
    .req_page     (mmu_req_page),
    .resp_valid   (mmu_resp_valid),
    .resp_frame   (mmu_resp_frame),
    .resp_fault   (mmu_resp_fault),
    .resp_slot    (mmu_resp_slot),
    .resolve_valid(fault_resolve_valid),
    .resolve_slot (fault_resolve_slot)
  );

  rtm_tb_apb u_apb (
    .pclk   (pclk),
    .presetn(presetn),
    .psel   (apb_psel),
    .penable(apb_penable),
    .pwrite (apb_pwrite),
    .paddr  (apb_paddr),
    .pwdata (apb_pwdata),
    .pstrb  (apb_pstrb),
    .pprot  (apb_pprot),
    .prdata (apb_prdata),
    .pready (apb_pready),
    .pslverr(apb_pslverr)
  );

  // clocks
  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    #(0.2);
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(low);
    end
  end

  initial begin
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // quiet ports in reset
  int unsigned reset_age = 0;
  int unsigned release_age = 0;
  bit first_release = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_age++;
      release_age = 0;
      if (reset_age > 8) begin
        if (pipe0_req_ready || pipe1_req_ready || spill_ready) begin
          fail("a request or spill port is ready during core reset");
        end
        if (pipe0_ret_valid || pipe1_ret_valid || l1_req_valid || mmu_req_valid) begin
          fail("a return, l1 or mmu request is valid during core reset");
        end
      end
    end else begin
      reset_age = 0;
      release_age++;
      if (release_age <= 128 && (pipe0_req_ready || pipe1_req_ready || spill_ready)) begin
        fail($sformatf("a port is ready %0d cycles after core reset, before 128 tag sets can be invalidated", release_age));
      end
    end
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // resets
  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    u_l1.garbage_in_reset = 1'b1;
    u_mmu.garbage_in_reset = 1'b1;
    clear_totals();
    repeat (cycles) @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b1;
    u_l1.garbage_in_reset = 1'b0;
    u_mmu.garbage_in_reset = 1'b0;
    @(posedge clk);
    clear_totals();
  endtask

  task automatic apb_reset(int cycles = APB_RESET_CYCLES);
    @(posedge pclk);
    #(0.5);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(0.5);
    presetn = 1'b1;
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!(u_pipe0.ready_seen && u_pipe1.ready_seen)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("request ports not ready after reset");
        return;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // registers
  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [3:0] strb,
                            output logic [31:0] rdata, output bit error);
    bit done;
    if (write && address == INVALIDATE && wdata[0] && strb[0]) begin
      u_mmu.epoch++;
      u_mmu.invalidating = 1'b1;
    end
    u_apb.access(write, address, wdata, strb, rdata, error, done);

    // requests sent while the write crossed may be marked, so a repeat after it is legal
    if (write && address == INVALIDATE && wdata[0] && strb[0]) begin
      u_mmu.epoch++;
      u_mmu.invalidating = 1'b0;
    end
    if (!done) begin
      fail($sformatf("apb access to %h cut short", address));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    reg_access(1'b0, address, '0, '0, data, error);
    if (error) begin
      fail($sformatf("read of %h ends with pslverr", address));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strb = 4'hf);
    logic [31:0] unused;
    bit error;
    reg_access(1'b1, address, data, strb, unused, error);
    if (error) begin
      fail($sformatf("write of %h ends with pslverr", address));
    end
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
    end
  endtask

  task automatic read_counters(output counters_t counters);
    logic [31:0] data;
    reg_read(HITS, data);
    counters.hits = data;
    reg_read(BANK_MISSES, data);
    counters.misses = data;
    reg_read(XLATE_MISSES, data);
    counters.xlate = data;
    reg_read(FAULTS, data);
    counters.faults = data;
    reg_read(REPLAYS, data);
    counters.replays = data;
    reg_read(PARITY_ERRORS, data);
    counters.parity = data;
  endtask

  function automatic void expect_count(string name, longint unsigned actual, longint unsigned low, longint unsigned high);
    if (actual < low || actual > high) begin
      if (low == high) begin
        fail($sformatf("%s is %0d, expected %0d", name, actual, low));
      end else begin
        fail($sformatf("%s is %0d, expected %0d to %0d", name, actual, low, high));
      end
    end
  endfunction

  // lookups match node returns; faults and replays are at least the notices and stacks seen
  task automatic check_counters(string phase, bit faults_possible = 1'b1, longint unsigned parity_max = 0);
    counters_t counters;
    read_counters(counters);
    expect_count({phase, ": HITS + BANK_MISSES"}, counters.hits + counters.misses, nodes, nodes);
    expect_count({phase, ": BANK_MISSES"}, counters.misses, l1_requests, nodes);
    expect_count({phase, ": XLATE_MISSES"}, counters.xlate, mmu_requests, FOREVER);
    expect_count({phase, ": PARITY_ERRORS"}, counters.parity, 0, parity_max);
    if (faults_possible) begin
      expect_count({phase, ": FAULTS"}, counters.faults, notices, FOREVER);
      expect_count({phase, ": REPLAYS"}, counters.replays, stacks, FOREVER);
    end else begin
      expect_count({phase, ": FAULTS"}, counters.faults, 0, 0);
      expect_count({phase, ": REPLAYS"}, counters.replays, 0, 0);
    end
    $display("%s: counters hits %0d misses %0d xlate %0d faults %0d replays %0d parity %0d; nodes %0d notices %0d stacks %0d l1 %0d mmu %0d",
             phase, counters.hits, counters.misses, counters.xlate, counters.faults, counters.replays, counters.parity,
             nodes, notices, stacks, l1_requests, mmu_requests);
  endtask

  // fetches
  function automatic logic [42:0] make_line(logic [32:0] page, int bank, int set, bit high);
    return {page, high, 7'(set), 2'(bank)};
  endfunction

  function automatic logic [32:0] new_page();
    logic [32:0] page;
    do begin
      page = {1'($urandom), $urandom};
    end while (pages.exists(page));
    return page;
  endfunction

  function automatic logic [32:0] mapped_page();
    logic [32:0] page;
    page = new_page();
    map_page(page);
    return page;
  endfunction

  function automatic logic [32:0] missing_page();
    logic [32:0] page;
    page = new_page();
    add_missing_page(page);
    return page;
  endfunction

  function automatic int free_ray(bit pipe);
    return pipe ? u_pipe1.free_ray() : u_pipe0.free_ray();
  endfunction

  function automatic void push(bit pipe, int ray, logic [42:0] line, longint unsigned at = 0);
    if (pipe) begin
      u_pipe1.push(7'(ray), line, at);
    end else begin
      u_pipe0.push(7'(ray), line, at);
    end
  endfunction

  function automatic bit pipes_idle();
    return u_pipe0.idle() && u_pipe1.idle() && spill_queue.size() == 0;
  endfunction

  task automatic fetch(bit pipe, logic [42:0] line, output int ray, input longint unsigned at = 0);
    ray = free_ray(pipe);
    while (ray < 0) begin
      @(posedge clk);
      ray = free_ray(pipe);
    end
    push(pipe, ray, line, at);
  endtask

  task automatic wait_ray(bit pipe, int ray, int limit = 3000);
    int waited;
    waited = 0;
    while (ray_queued[pipe][ray] || ray_state[pipe][ray] != RAY_IDLE) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pipe %0d ray %0d: fetch not done after %0d cycles (queued %0d, line %h)", pipe, ray, limit, ray_queued[pipe][ray], ray_line[pipe][ray]));
        return;
      end
    end
  endtask

  task automatic fetch_wait(bit pipe, logic [42:0] line, output int latency);
    int ray;
    fetch(pipe, line, ray);
    wait_ray(pipe, ray);
    latency = ray_latency[pipe][ray];
  endtask

  task automatic fetch_each(logic [42:0] lines [$]);
    int latency;
    foreach (lines[i]) begin
      fetch_wait(1'(i), lines[i], latency);
    end
  endtask

  task automatic drain(string phase, int limit = 20000);
    int waited;
    waited = 0;
    while (!pipes_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: fetches still open after %0d cycles", phase, limit));
        for (int p = 0; p < 2; p++) begin
          for (int r = 0; r < RAYS; r++) begin
            if (ray_state[p][r] != RAY_IDLE) begin
              $display("  pipe %0d ray %0d state %s line %h stack sent %0d", p, r, ray_state[p][r].name(), ray_line[p][r], ray_stack_sent[p][r]);
            end
          end
        end
        return;
      end
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_invalidate_done(int limit, output bit done);
    logic [31:0] status;
    longint unsigned start;
    start = cycle;
    done = 1'b0;
    while (cycle - start < limit) begin
      reg_read(STATUS, status);
      if (!status[0]) begin
        done = 1'b1;
        return;
      end
    end
  endtask

  // random traffic over a pool of lines, until stop is set
  bit traffic_stop = 1'b0;

  task automatic traffic(bit pipe, ref logic [42:0] pool [$], input int unsigned depth);
    int ray;
    while (!traffic_stop) begin
      @(posedge clk);
      if ((pipe ? u_pipe1.queue.size() : u_pipe0.queue.size()) < depth && rst_n) begin
        ray = free_ray(pipe);
        if (ray >= 0) begin
          push(pipe, ray, pool[$urandom_range(pool.size() - 1)]);
        end
      end
    end
  endtask

  task automatic run_traffic(ref logic [42:0] pool [$], input int cycles, input int unsigned depth = 2);
    traffic_stop = 1'b0;
    fork
      traffic(1'b0, pool, depth);
      traffic(1'b1, pool, depth);
      begin
        wait_cycles(cycles);
        traffic_stop = 1'b1;
      end
    join
  endtask

  function automatic void set_pipe_knobs(int unsigned drain_percent, int unsigned hold_percent);
    u_pipe0.drain_percent = drain_percent;
    u_pipe1.drain_percent = drain_percent;
    u_pipe0.hold_percent = hold_percent;
    u_pipe1.hold_percent = hold_percent;
  endfunction

  // hit latency from every bank and pipe
  task automatic test_hits();
    logic [32:0] page [2];
    logic [42:0] lines [$];
    int latency;
    int latency_min;
    int latency_max;
    int bank_min [BANKS];
    int bank_max [BANKS];
    int hits;
    counters_t counters;

    page[0] = mapped_page();
    page[1] = mapped_page();
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 4; k++) begin
        lines.push_back(make_line(page[k / 2], b, 8 * k + b + 1, 1'(k)));
      end
    end
    fetch_each(lines);
    check_counters("warm", 1'b0);
    read_counters(counters);
    expect_count("warm: HITS", counters.hits, 0, 0);
    expect_count("warm: BANK_MISSES", counters.misses, lines.size(), lines.size());
    expect_count("warm: XLATE_MISSES", counters.xlate, 2, 2);

    latency_min = 1000;
    latency_max = 0;
    foreach (bank_min[b]) begin
      bank_min[b] = 1000;
      bank_max[b] = 0;
    end
    hits = 0;
    for (int round = 0; round < 3; round++) begin
      foreach (lines[i]) begin
        for (int p = 0; p < 2; p++) begin
          fetch_wait(1'(p), lines[i], latency);
          wait_cycles($urandom_range(3));
          hits++;
          if (latency < bank_min[lines[i][1:0]]) bank_min[lines[i][1:0]] = latency;
          if (latency > bank_max[lines[i][1:0]]) bank_max[lines[i][1:0]] = latency;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end
    end
    foreach (bank_min[b]) begin
      $display("hit latency bank %0d: %0d to %0d cycles", b, bank_min[b], bank_max[b]);
    end
    read_counters(counters);
    expect_count("hits: HITS", counters.hits, hits, hits);
    expect_count("hits: BANK_MISSES", counters.misses, lines.size(), lines.size());
    expect_count("hits: XLATE_MISSES", counters.xlate, 2, 2);
    if (latency_max > 8 || latency_max != latency_min) begin
      fail($sformatf("hit latency %0d to %0d cycles, required equal in every bank and at most 8", latency_min, latency_max));
    end
    $display("FIGURE hit_latency_max %0d", latency_max);
    $display("FIGURE hit_latency_min %0d", latency_min);

    // both pipes at once, colliding on banks
    set_pipe_knobs(70, 20);
    run_traffic(lines, 2000, 3);
    drain("collisions");
    check_counters("collisions", 1'b0);
    expect_count("collisions: l1 requests", l1_requests, lines.size(), lines.size());
    $display("checked: %0d uncontended hits on both pipes in four banks, exact counters, %0d nodes under collisions", hits, nodes);
  endtask

  // sustained hits on both pipes
  task automatic test_workload();
    logic [32:0] page [2];
    logic [42:0] lines [$];
    logic [42:0] mixed [$];
    longint unsigned nodes_start;
    longint unsigned l1_start;
    longint unsigned window_start;
    int ray;
    int window;
    real rate;
    counters_t counters;

    page[0] = mapped_page();
    page[1] = mapped_page();
    for (int offset = 0; offset < 256; offset++) begin
      lines.push_back({page[0], 10'(offset)});
      lines.push_back({page[1], 10'(offset + 256)});
    end

    // warm every line once
    lines.shuffle();
    foreach (lines[i]) begin
      fetch(1'(i), lines[i], ray);
    end
    drain("warm");
    expect_count("warm: l1 requests", l1_requests, lines.size(), lines.size());
    expect_count("warm: mmu requests", mmu_requests, 2, 2);

    // measure over a window after the pipes fill
    set_pipe_knobs(100, 0);
    window = 4000;
    traffic_stop = 1'b0;
    fork
      traffic(1'b0, lines, 4);
      traffic(1'b1, lines, 4);
      begin
        wait_cycles(400);
        nodes_start = nodes;
        l1_start = l1_requests;
        window_start = cycle;
        wait_cycles(window);
        rate = real'(nodes - nodes_start) / real'(cycle - window_start);
        if (l1_requests != l1_start) begin
          fail("workload window: a warm line missed");
        end
        traffic_stop = 1'b1;
      end
    join
    drain("workload");
    $display("workload: %0d nodes in %0d cycles", nodes - nodes_start, window);
    $display("FIGURE hit_nodes_per_cycle %0.3f", rate);
    if (rate < 0.8) begin
      fail($sformatf("hit throughput %0.3f node per cycle, required 0.8", rate));
    end
    read_counters(counters);
    expect_count("workload: HITS", counters.hits, nodes - lines.size(), nodes - lines.size());
    expect_count("workload: BANK_MISSES", counters.misses, lines.size(), lines.size());

    // misses mixed in, with waiters competing for busy return buses
    for (int k = 0; k < 6; k++) begin
      logic [32:0] extra;
      extra = mapped_page();
      for (int i = 0; i < 24; i++) begin
        mixed.push_back({extra, 10'($urandom)});
      end
    end
    for (int i = 0; i < 400; i++) begin
      mixed.push_back(lines[$urandom_range(lines.size() - 1)]);
    end
    set_pipe_knobs(90, 0);
    run_traffic(mixed, 3000, 4);
    drain("mixed");
    check_counters("mixed", 1'b0);
    $display("checked: %0d nodes, throughput window of %0d cycles, misses mixed into the stream", nodes, window);
  endtask

  // two misses in one set with different victims, then hits to every line
  task automatic r1_case(int bank, int set, bit middle_hit);
    logic [32:0] page [2];
    logic [42:0] a;
    logic [42:0] b;
    logic [42:0] x;
    logic [42:0] y;
    logic [42:0] all [$];
    longint unsigned requests;
    int ray_x;
    int ray_y;
    int latency;

    page[0] = mapped_page();
    page[1] = mapped_page();
    a = make_line(page[0], bank, set, 1'b0);
    b = make_line(page[0], bank, set, 1'b1);
    x = make_line(page[1], bank, set, 1'b0);
    y = make_line(page[1], bank, set, 1'b1);
    fetch_wait(1'b0, a, latency);
    fetch_wait(1'b1, b, latency);

    u_l1.hold = 1'b1;
    requests = l1_requests;
    fetch(1'b0, x, ray_x);
    wait (l1_requests == requests + 1);
    if (middle_hit) begin
      fetch_wait(1'b1, a, latency);
    end
    fetch(1'b1, y, ray_y);
    wait (l1_requests == requests + 2);
    wait_cycles($urandom_range(20));
    u_l1.hold = 1'b0;
    drain("r1 fills");

    all = '{a, b, x, y, a, b, x, y};
    fetch_each(all);
    drain("r1 hits");
  endtask

  // every entry and waiter of one bank busy, the waiters on one pipe but the last
  task automatic r2_case(int bank, bit pipe);
    logic [32:0] page;
    logic [42:0] miss [$];
    logic [42:0] other [$];
    logic [42:0] same_bank;
    int ray;
    int held;
    int latency;
    longint unsigned requests;

    page = mapped_page();
    for (int i = 0; i <= FILL_DEPTH; i++) begin
      miss.push_back(make_line(page, bank, 16 * i + 3, 1'b0));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (b != bank) begin
        other.push_back(make_line(page, b, 77, 1'b1));
        other.push_back(make_line(page, b, 78, 1'b0));
      end
    end
    same_bank = make_line(page, bank, 99, 1'b1);
    fetch_each(other);
    fetch_wait(pipe, same_bank, latency);

    // merges need an entry credit too, so they go in before the last entry is taken, which the
    // other pipe takes once every other waiter is in
    u_l1.hold = 1'b1;
    requests = l1_requests;
    for (int i = 0; i < FILL_DEPTH - 1; i++) begin
      for (int k = 0; k < (i == 0 ? 3 : 2); k++) begin
        fetch(pipe, miss[i], ray);
      end
    end
    wait_l1_requests(requests + FILL_DEPTH - 1, "r2");
    wait ((pipe ? u_pipe1.queue.size() : u_pipe0.queue.size()) == 0);
    wait_cycles(10);
    fetch(!pipe, miss[FILL_DEPTH - 1], ray);
    wait_cycles(60);
    expect_count("r2: l1 requests with the bank full", l1_requests - requests, FILL_DEPTH, FILL_DEPTH);

    // a further miss waits for an entry while the other pipe hits, also in this bank
    fetch(pipe, miss[FILL_DEPTH], held);
    foreach (other[i]) begin
      fetch_wait(!pipe, other[i], latency);
    end
    fetch(!pipe, same_bank, ray);
    wait_cycles(40);
    expect_count("r2: l1 requests while held", l1_requests - requests, FILL_DEPTH, FILL_DEPTH);
    if (ray_state[pipe][held] == RAY_IDLE && !ray_queued[pipe][held]) begin
      fail("r2: a miss to a full bank returned while every fill was held");
    end
    u_l1.hold = 1'b0;
    drain("r2");
    expect_count("r2: l1 requests", l1_requests - requests, FILL_DEPTH + 1, FILL_DEPTH + 1);
  endtask

  // tag parity upset in one set of every bank
  task automatic r8_case();
    logic [32:0] page;
    logic [42:0] lines [$];
    int set;
    counters_t start;
    counters_t finish;

    page = mapped_page();
    set = $urandom_range(127);
    for (int b = 0; b < BANKS; b++) begin
      lines.push_back(make_line(page, b, set, 1'b0));
      lines.push_back(make_line(page, b, set, 1'b1));
    end
    fetch_each(lines);
    fetch_each(lines);
    read_counters(start);

    // bit 12 falls inside a way's fields whether the ways are packed from bit 0 or above the ten spare bits
    rtm_tb_pkg::tag_flip_address = 7'(set);
    rtm_tb_pkg::tag_flip_mask = 64'h1 << 12;
    rtm_tb_pkg::tag_flip_count++;
    wait_cycles(4);

    fetch_each(lines);
    fetch_each(lines);
    fetch_each(lines);
    read_counters(finish);
    expect_count("r8: PARITY_ERRORS", finish.parity - start.parity, BANKS, 6 * BANKS);
    expect_count("r8: lookups", (finish.hits + finish.misses) - (start.hits + start.misses), 3 * lines.size(), 3 * lines.size());
    expect_count("r8: BANK_MISSES", finish.misses - start.misses, 1, 2 * BANKS);
    $display("r8: set %0d, %0d parity errors, %0d misses after the upset", set, finish.parity - start.parity, finish.misses - start.misses);
  endtask

  function automatic int waiters_on(bit pipe, logic [32:0] page, output int waiting [BANKS]);
    int count;
    count = 0;
    waiting = '{default: 0};
    for (int r = 0; r < RAYS; r++) begin
      if (ray_state[pipe][r] == RAY_FETCH && ray_line[pipe][r][42:10] == page) begin
        waiting[ray_line[pipe][r][1:0]]++;
        count++;
      end
    end
    return count;
  endfunction

  // every waiter of one pipe in three banks, returned while the other pipe hits in the fourth at
  // an uneven rate, so that waiter bubbles are granted both beside a lookup of the other pipe and
  // without one. No bank may return twice in a row while the others have waiters.
  task automatic waiter_turns_case(bit pipe);
    logic [32:0] page;
    logic [42:0] warm [$];
    longint unsigned requests;
    int ray;
    int waited;
    int last_bank;
    int bank;
    int turns;
    int waiting [BANKS];

    page = mapped_page();
    for (int i = 0; i < 16; i++) begin
      warm.push_back(make_line(page, BANKS - 1, 60 + i, 1'b0));
    end
    fetch_each(warm);

    u_l1.hold = 1'b1;
    requests = l1_requests;
    for (int b = 0; b < BANKS - 1; b++) begin
      for (int i = 0; i < FILL_DEPTH; i++) begin
        for (int k = 0; k < (i == 0 ? 3 : i < FILL_DEPTH - 1 ? 2 : 1); k++) begin
          fetch(pipe, make_line(page, b, 10 * i + b + 3, 1'b1), ray);
        end
      end
    end
    waited = 0;
    while (((pipe ? u_pipe1.queue.size() : u_pipe0.queue.size()) != 0 || l1_requests != requests + (BANKS - 1) * FILL_DEPTH)
           && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    expect_count("waiter turns: l1 requests", l1_requests - requests, (BANKS - 1) * FILL_DEPTH, (BANKS - 1) * FILL_DEPTH);
    wait_cycles(20);

    // every waiter asked before the pipe gives credit again
    set_pipe_knobs(100, 0);
    if (pipe) begin
      u_pipe1.drain_percent = 0;
      u_pipe0.hold_percent = 50;
    end else begin
      u_pipe0.drain_percent = 0;
      u_pipe1.hold_percent = 50;
    end
    u_l1.hold = 1'b0;
    wait_cycles(300);

    traffic_stop = 1'b0;
    fork
      traffic(!pipe, warm, 4);
      begin
        if (pipe) begin
          u_pipe1.drain_percent = 100;
        end else begin
          u_pipe0.drain_percent = 100;
        end
        last_bank = -1;
        turns = 0;
        waited = 0;
        while (waiters_on(pipe, page, waiting) != 0 && waited < 2000) begin
          @(posedge clk);
          waited++;
          if (pipe ? pipe1_ret_valid && !pipe1_ret_last && pipe1_ret_kind == RET_NODE
                   : pipe0_ret_valid && !pipe0_ret_last && pipe0_ret_kind == RET_NODE) begin
            bank = ray_line[pipe][pipe ? pipe1_ret_ray : pipe0_ret_ray][1:0];
            void'(waiters_on(pipe, page, waiting));
            if (bank == last_bank && waiting[0] > 0 && waiting[1] > 0 && waiting[2] > 0) begin
              fail($sformatf("waiter turns: pipe %0d bank %0d returns twice in a row while banks 0 to 2 have waiters (%0d %0d %0d)",
                             pipe, bank, waiting[0], waiting[1], waiting[2]));
            end
            last_bank = bank;
            turns++;
          end
        end
        traffic_stop = 1'b1;
      end
    join
    drain("waiter turns");
    set_pipe_knobs(100, 0);
    $display("waiter turns: pipe %0d, %0d waiter returns checked", pipe, turns);
  endtask

  task automatic fetch_round(logic [42:0] lines [$], string phase);
    int ray;
    foreach (lines[i]) begin
      fetch(1'(i), lines[i], ray);
    end
    drain(phase);
  endtask

  // fills with no hit between them leave the last two lines filled in every set, because a fill
  // makes the other way the next victim. Four lines cover a first fill into either way.
  task automatic victim_case();
    logic [32:0] page [2];
    logic [42:0] lines [$];
    longint unsigned requests;

    page[0] = mapped_page();
    page[1] = mapped_page();
    set_pipe_knobs(100, 0);
    for (int k = 0; k < 4; k++) begin
      lines.delete();
      for (int set = 0; set < 128; set++) begin
        for (int b = 0; b < BANKS; b++) begin
          lines.push_back(make_line(page[k / 2], b, set, 1'(k)));
        end
      end
      requests = l1_requests;
      fetch_round(lines, "victims");
      expect_count("victims: l1 requests of a new line in every set", l1_requests - requests, lines.size(), lines.size());
    end

    lines.delete();
    for (int set = 0; set < 128; set++) begin
      for (int b = 0; b < BANKS; b++) begin
        lines.push_back(make_line(page[1], b, set, 1'b0));
        lines.push_back(make_line(page[1], b, set, 1'b1));
      end
    end
    requests = l1_requests;
    fetch_round(lines, "victims");
    expect_count("victims: l1 requests for the last two lines filled", l1_requests - requests, 0, 0);
  endtask

  task automatic test_misses();
    logic [32:0] page [3];
    logic [42:0] pool [$];
    int sets [8];

    for (int i = 0; i < 6; i++) begin
      r1_case($urandom_range(BANKS - 1), $urandom_range(127), 1'(i));
    end
    check_counters("r1", 1'b0);
    for (int b = 0; b < BANKS; b++) begin
      r2_case(b, 1'b0);
      r2_case(b, 1'b1);
    end
    check_counters("r2", 1'b0);
    waiter_turns_case(1'b0);
    waiter_turns_case(1'b1);
    check_counters("waiter turns", 1'b0);

    // small pool with evictions and merges
    foreach (page[i]) begin
      page[i] = mapped_page();
    end
    foreach (sets[i]) begin
      sets[i] = $urandom_range(127);
    end
    foreach (page[p]) begin
      foreach (sets[s]) begin
        for (int b = 0; b < BANKS; b++) begin
          pool.push_back(make_line(page[p], b, sets[s], 1'b0));
          pool.push_back(make_line(page[p], b, sets[s], 1'b1));
        end
      end
    end
    u_l1.latency_min = 2;
    u_l1.latency_max = 60;
    u_l1.ready_percent = 60;
    set_pipe_knobs(60, 30);
    run_traffic(pool, 4000, 3);
    drain("pool");
    check_counters("pool", 1'b0);

    victim_case();
    check_counters("victims", 1'b0);

    r8_case();
    check_counters("r8", 1'b0, 6 * BANKS);
    $display("checked: r1 x6, r2 in four banks on each pipe, waiters in turn beside lookups of the other pipe, %0d-line pool with evictions and merges, victims in every set, r8 parity upset; %0d nodes, %0d l1 requests",
             pool.size(), nodes, l1_requests);
  endtask

  // nine pages missing at once, behind eight misses to one page
  task automatic r3_case(bit one_page_first);
    logic [32:0] first;
    logic [42:0] lines [$];
    longint unsigned requests;
    int ray;
    int pages_asked;

    u_mmu.hold = 1'b1;
    requests = mmu_requests;
    pages_asked = 0;
    if (one_page_first) begin
      first = mapped_page();
      for (int i = 0; i < 8; i++) begin
        lines.push_back({first, 10'($urandom)});
      end
      pages_asked++;
    end
    for (int i = 0; i < 9; i++) begin
      lines.push_back({mapped_page(), 10'($urandom)});
      pages_asked++;
    end
    foreach (lines[i]) begin
      fetch(1'(i), lines[i], ray);
    end
    wait_cycles(150);
    u_mmu.hold = 1'b0;
    drain("r3");
    expect_count("r3: mmu requests", mmu_requests - requests, pages_asked, pages_asked);
  endtask

  // a request in stage 1 in each cycle around its page's response, which may come with the
  // resolution of its slot
  task automatic r5_case(bit fault, int offset, bit resolved = 1'b0);
    logic [32:0] page;
    longint unsigned base;
    longint unsigned same_cycle;
    int ray_a;
    int ray_b;
    int waited;

    page = fault ? missing_page() : mapped_page();
    same_cycle = u_mmu.same_cycle_resolutions;
    u_mmu.hold = 1'b1;
    fetch(1'b0, {page, 10'($urandom)}, ray_a);
    waited = 0;
    while (!(u_mmu.outstanding.size() != 0 && u_mmu.outstanding[$].page == page) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400) begin
      fail("r5: no mmu request for the first fetch");
    end
    @(posedge clk);
    base = cycle + 8;
    fetch(1'b1, {page, 10'($urandom)}, ray_b, base);
    u_mmu.force_cycle = longint'(base) + 2 + longint'(offset);
    u_mmu.resolve_with_response = resolved;
    u_mmu.hold = 1'b0;
    if (trace) begin
      $display("%0d r5 base %0d force %0d outstanding %0d", cycle, base, u_mmu.force_cycle, u_mmu.outstanding.size());
    end

    // a resolution lost on the way would hold the ray until the time-out, far beyond these limits
    wait_ray(1'b1, ray_b, 4000);
    drain("r5");
    if (resolved) begin
      expect_count("r5: resolutions with the fault response", u_mmu.same_cycle_resolutions - same_cycle, 1, 1);
      u_mmu.resolve_with_response = 1'b0;
    end
    $display("r5: fault %0d resolved %0d offset %0d, first response %0d cycles after the second fetch's stage 1",
             fault, resolved, offset, longint'(u_mmu.response_cycle[page]) - longint'(ray_issue[1][ray_b] + 1));
  endtask

  // a resolution in the cycle of a fault response naming its slot
  task automatic r6_case(bit first_response);
    logic [32:0] page;
    longint unsigned resolved;
    int ray;

    page = missing_page();
    resolved = u_mmu.same_cycle_resolutions;
    u_mmu.resolve_hold = 1'b1;
    if (first_response) begin
      u_mmu.resolve_with_response = 1'b1;
      fetch(1'b0, {page, 10'($urandom)}, ray);
      fetch(1'b1, {page, 10'($urandom)}, ray);
    end else begin
      fetch(1'b0, {page, 10'($urandom)}, ray);
      wait (ray_state[0][ray] == RAY_FROZEN);
      u_mmu.resolve_with_response = 1'b1;
      fetch(1'b1, {page, 10'($urandom)}, ray);
    end
    wait (u_mmu.same_cycle_resolutions == resolved + 1);
    u_mmu.resolve_hold = 1'b0;
    drain("r6", 3000);
  endtask

  // an invalidate with a request outstanding, and a new fetch in the response cycle
  task automatic invalidate_case();
    logic [32:0] page;
    longint unsigned requests;
    longint unsigned base;
    int ray_a;
    int ray_b;
    int latency;
    bit done;

    page = mapped_page();
    u_mmu.hold = 1'b1;
    requests = mmu_requests;
    fetch(1'b0, {page, 10'($urandom)}, ray_a);
    wait (mmu_requests == requests + 1);
    remap_page(page);
    reg_write(INVALIDATE, 32'h1);
    wait_invalidate_done(400, done);
    if (!done) begin
      $display("invalidate: INV_PENDING stays set while the mmu holds a response, so the response is released first");
      u_mmu.hold = 1'b0;
      wait_invalidate_done(2000, done);
      if (!done) begin
        fail("invalidate: INV_PENDING never clears");
      end
    end
    retire_old_frames(cycle);
    base = cycle + 8;
    fetch(1'b1, {page, 10'($urandom)}, ray_b, base);
    u_mmu.force_cycle = base + 2;
    u_mmu.hold = 1'b0;
    drain("invalidate");
    fetch_wait(1'b0, {page, 10'($urandom)}, latency);
    expect_count("invalidate: mmu requests", mmu_requests - requests, 2, 2);
  endtask

  // frozen rays replayed by the time-out while the fault buffer holds back
  task automatic timeout_case();
    logic [32:0] page;
    int rays [4];
    longint unsigned stacks_start;
    int exponent;

    exponent = 5;
    reg_write(CTRL, CTRL_RESET & ~32'h1f00 | (32'(exponent) << 8));
    wait_cycles(20);
    timeout_exponent = exponent;
    u_mmu.resolve_hold = 1'b1;
    page = missing_page();
    stacks_start = stacks;
    foreach (rays[i]) begin
      fetch(1'(i), {page, 10'($urandom)}, rays[i]);
    end
    wait_cycles(900);
    expect_count("timeout: stack returns before any resolution", stacks - stacks_start, 2 * $size(rays), 1000);
    timeout_exponent = -1;
    u_mmu.resolve_hold = 1'b0;
    drain("timeout");
    reg_write(CTRL, CTRL_RESET);
  endtask

  // one fault on each pipe, every counter exact
  task automatic fault_count_case();
    counters_t opening;
    counters_t closing;
    longint unsigned requests;
    logic [32:0] page;
    int ray;

    for (int p = 0; p < 2; p++) begin
      read_counters(opening);
      requests = mmu_requests;
      page = missing_page();
      fetch(1'(p), {page, 10'($urandom)}, ray);
      wait_ray(1'(p), ray);
      wait_cycles(10);
      read_counters(closing);

      // the replay misses again, because a fault response fills no translation entry
      expect_count("one fault: XLATE_MISSES", closing.xlate - opening.xlate, 2, 2);
      expect_count("one fault: FAULTS", closing.faults - opening.faults, 1, 1);
      expect_count("one fault: REPLAYS", closing.replays - opening.replays, 1, 1);
      expect_count("one fault: lookups", (closing.hits + closing.misses) - (opening.hits + opening.misses), 1, 1);
      expect_count("one fault: mmu requests", mmu_requests - requests, 2, 2);
    end
  endtask

  // full translation cache, hit from both pipes
  task automatic full_cache_case();
    logic [32:0] page [XLATE_ENTRIES];
    counters_t opening;
    counters_t closing;
    longint unsigned requests;
    int latency;

    foreach (page[i]) begin
      page[i] = mapped_page();
      fetch_wait(1'(i), {page[i], 10'($urandom)}, latency);
    end
    read_counters(opening);
    requests = mmu_requests;
    for (int p = 0; p < 2; p++) begin
      foreach (page[i]) begin
        fetch_wait(1'(p), {page[i], 10'($urandom)}, latency);
      end
    end
    read_counters(closing);
    expect_count("full cache: mmu requests", mmu_requests - requests, 0, 0);
    expect_count("full cache: XLATE_MISSES", closing.xlate - opening.xlate, 0, 0);
    expect_count("full cache: lookups", (closing.hits + closing.misses) - (opening.hits + opening.misses), 2 * XLATE_ENTRIES, 2 * XLATE_ENTRIES);
  endtask

  // waiter returns from every bank in turn
  task automatic waiter_flood_case();
    logic [32:0] page;
    logic [32:0] missing;
    longint unsigned requests;
    int fault_ray;
    int ray;
    int waited;
    int last_bank;
    int turns;

    page = mapped_page();
    missing = missing_page();
    fetch_wait(1'b1, {page, 10'h3ff}, ray);
    u_mmu.hold = 1'b1;
    fetch(1'b0, {missing, 10'($urandom)}, fault_ray);
    wait (u_mmu.outstanding.size() != 0);

    // a merge needs an entry credit too, so the last line of each bank has one ray and the others two
    u_l1.hold = 1'b1;
    requests = l1_requests;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < FILL_DEPTH; i++) begin
        fetch(1'b0, make_line(page, b, 10 * i + b + 3, 1'b0), ray);
        if (i < FILL_DEPTH - 1) begin
          fetch(1'b0, make_line(page, b, 10 * i + b + 3, 1'b0), ray);
        end
      end
    end
    waited = 0;
    while ((u_pipe0.queue.size() != 0 || l1_requests != requests + BANKS * FILL_DEPTH) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    expect_count("waiter flood: l1 requests", l1_requests - requests, BANKS * FILL_DEPTH, BANKS * FILL_DEPTH);
    wait_cycles(20);

    // the pipe withholds credit until every fill is in, so that every bank has waiters ready
    u_pipe0.drain_percent = 0;
    u_l1.hold = 1'b0;
    wait_cycles(300);
    u_pipe0.drain_percent = 100;
    u_mmu.hold = 1'b0;

    // no bank returns twice in a row while every bank still has waiters
    last_bank = -1;
    turns = 0;
    while (!u_pipe0.idle() && turns < 200) begin
      @(posedge clk);
      if (pipe0_ret_valid && !pipe0_ret_last && pipe0_ret_kind == RET_NODE) begin
        int bank;
        int waiting [BANKS];
        bank = ray_line[0][pipe0_ret_ray][1:0];
        waiting = '{default: 0};
        for (int r = 0; r < RAYS; r++) begin
          if (ray_state[0][r] == RAY_FETCH && ray_line[0][r][42:10] == page) begin
            waiting[ray_line[0][r][1:0]]++;
          end
        end
        if (bank == last_bank && waiting[0] > 0 && waiting[1] > 0 && waiting[2] > 0 && waiting[3] > 0) begin
          fail($sformatf("waiter flood: bank %0d returns twice in a row while every bank has waiters (%0d %0d %0d %0d)",
                         bank, waiting[0], waiting[1], waiting[2], waiting[3]));
        end
        last_bank = bank;
        turns++;
      end
    end
    drain("waiter flood");
    expect_count("waiter flood: notice cycles after the fault response", ray_notice[0][fault_ray] - u_mmu.response_cycle[missing], 1, 40);
    $display("waiter flood: %0d waiter returns in turn, notice %0d cycles after the fault response",
             turns, ray_notice[0][fault_ray] - u_mmu.response_cycle[missing]);
  endtask

  // fault taken by a re-entry after a marked response, with or without its resolution. With
  // depth above zero, as many fetches ahead of it take the lowest miss queue entries and leave
  // once it has taken the next.
  task automatic marked_refault_case(int gap, bit resolved = 1'b0, int depth = 0);
    logic [32:0] page;
    logic [32:0] ahead;
    longint unsigned same_cycle;
    int rays_ahead [$];
    int ray;
    int ray_a;
    int ray_b;
    bit done;

    page = missing_page();
    same_cycle = u_mmu.same_cycle_resolutions;
    u_mmu.slot_offset = 7 + gap;
    u_mmu.hold = 1'b1;
    if (depth > 0) begin
      ahead = mapped_page();
    end
    for (int i = 0; i < depth; i++) begin
      fetch(1'b0, {ahead, 10'($urandom)}, ray);
      rays_ahead.push_back(ray);
    end
    fetch(1'b0, {page, 10'($urandom)}, ray_a);
    if (depth > 0) begin
      wait (u_mmu.outstanding.size() == 2);
      u_mmu.force_cycle = cycle + 2;
      u_mmu.hold = 1'b0;
      wait (mmu_resp_valid === 1'b1);
      u_mmu.hold = 1'b1;
      foreach (rays_ahead[i]) begin
        wait_ray(1'b0, rays_ahead[i]);
      end
    end
    wait (u_mmu.outstanding.size() == 1);
    reg_write(INVALIDATE, 32'h1);
    wait_invalidate_done(400, done);
    fetch(1'b1, {page, 10'($urandom)}, ray_b);
    wait (u_mmu.outstanding.size() == 2);

    u_mmu.force_cycle = cycle + 2;
    u_mmu.hold = 1'b0;
    wait (mmu_resp_valid === 1'b1);
    u_mmu.hold = 1'b1;
    u_mmu.resolve_with_response = resolved;
    wait_cycles(gap);
    u_mmu.force_cycle = cycle + 1;
    u_mmu.hold = 1'b0;
    drain("marked refault", 4000);
    if (resolved) begin
      expect_count("marked refault: resolutions with the fault response", u_mmu.same_cycle_resolutions - same_cycle, 1, 1);
      u_mmu.resolve_with_response = 1'b0;
    end
    u_mmu.slot_offset = 0;
  endtask

  // a time-out replay sent back to its lane by a marked response, where a fault response for
  // its page can meet it. With depth above zero, as many rays frozen ahead of it take the lowest
  // entries of the frozen-ray table and are resolved once it has taken the next.
  task automatic replay_refault_case(int gap, int depth = 0);
    localparam int EXPONENT = 5;
    logic [32:0] page;
    logic [32:0] ahead [4];
    counters_t opening;
    counters_t closing;
    longint unsigned notices_start;
    longint unsigned stacks_start;
    int rays_ahead [$];
    int ray;
    int ray_a;
    int ray_b;
    bit done;

    read_counters(opening);
    notices_start = notices;
    stacks_start = stacks;
    page = missing_page();
    u_mmu.resolve_hold = 1'b1;
    if (depth > 0) begin
      foreach (ahead[i]) begin
        ahead[i] = missing_page();
      end
      for (int i = 0; i < depth; i++) begin
        fetch(1'(i), {ahead[i % 4], 10'($urandom)}, ray);
        rays_ahead.push_back(ray);
      end
      wait_notices(notices_start + depth, "replay refault");
      fetch(1'b0, {page, 10'($urandom)}, ray_a);
      wait (ray_state[0][ray_a] == RAY_FROZEN);
      u_mmu.held_pages[page] = 1'b1;
      u_mmu.resolve_hold = 1'b0;
      foreach (rays_ahead[i]) begin
        wait_ray(1'(i), rays_ahead[i]);
      end
      u_mmu.resolve_hold = 1'b1;
      u_mmu.held_pages.delete(page);
      u_mmu.hold = 1'b1;
    end
    reg_write(CTRL, CTRL_RESET & ~32'h1f00 | (32'(EXPONENT) << 8));
    wait_cycles(20);

    // frozen, then replayed by the time-out, and its new mmu request held
    if (depth == 0) begin
      fetch(1'b0, {page, 10'($urandom)}, ray_a);
      wait (ray_state[0][ray_a] == RAY_FROZEN);
      u_mmu.hold = 1'b1;
    end
    wait (ray_state[0][ray_a] == RAY_FETCH);
    wait (u_mmu.outstanding.size() == 1);
    reg_write(CTRL, CTRL_RESET);
    reg_write(INVALIDATE, 32'h1);
    wait_invalidate_done(400, done);
    fetch(1'b1, {page, 10'($urandom)}, ray_b);
    wait (u_mmu.outstanding.size() == 2);

    u_mmu.force_cycle = cycle + 2;
    u_mmu.hold = 1'b0;
    wait (mmu_resp_valid === 1'b1);
    u_mmu.hold = 1'b1;
    wait_cycles(gap);
    u_mmu.force_cycle = cycle + 1;
    u_mmu.hold = 1'b0;

    // the replay is frozen again however the responses meet it, and the other ray once, and
    // the slot is resolved after both stacks are in
    wait_notices(notices_start + depth + 3, "replay refault");
    wait_cycles(100);
    u_mmu.resolve_hold = 1'b0;
    drain("replay refault", 4000);
    read_counters(closing);
    expect_count("replay refault: fault notices", notices - notices_start, depth + 3, depth + 3);
    expect_count("replay refault: stack returns", stacks - stacks_start, depth + 3, depth + 3);
    expect_count("replay refault: FAULTS", closing.faults - opening.faults, depth + 3, depth + 3);
    expect_count("replay refault: REPLAYS", closing.replays - opening.replays, depth + 3, depth + 3);
  endtask

  // stacks held past the time-out
  task automatic check_overdue(int exponent);
    longint unsigned limit;
    limit = (64'd1 << (exponent + 1)) + timeout_slack;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < RAYS; r++) begin
        if (ray_state[p][r] == RAY_FROZEN && ray_stack_sent[p][r] && cycle > ray_stack_in[p][r] + limit) begin
          fail($sformatf("pipe %0d ray %0d: stack in for %0d cycles without a time-out replay", p, r, cycle - ray_stack_in[p][r]));
          ray_stack_in[p][r] = cycle;
        end
      end
    end
  endtask

  task automatic wait_notices(longint unsigned count, string phase);
    int waited;
    waited = 0;
    while (notices < count && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (notices < count) begin
      fail($sformatf("%s: %0d fault notices, expected %0d", phase, notices, count));
    end
  endtask

  // every entry of the frozen-ray table taken, each by a ray on its own page, and then every
  // slot resolved. A resolution that missed its entry would leave the ray to the time-out, far
  // beyond the drain limit.
  task automatic full_table_case();
    logic [32:0] held [FROZEN_ENTRIES];
    longint unsigned start;
    int ray;

    u_mmu.resolve_hold = 1'b1;
    start = notices;
    foreach (held[i]) begin
      held[i] = missing_page();
      fetch(1'(i), {held[i], 10'($urandom)}, ray);
    end
    wait_notices(start + FROZEN_ENTRIES, "full table");
    wait (spill_queue.size() == 0);
    wait_cycles(20);
    u_mmu.resolve_hold = 1'b0;
    drain("full table", 3000);
  endtask

  // time-outs over the whole frozen-ray table
  task automatic frozen_table_case();
    localparam int EXPONENT = 8;
    logic [32:0] held [6];
    logic [32:0] late;
    int ray;
    int late_ray;
    int waiting_ray;
    longint unsigned start;
    longint unsigned freed;
    longint unsigned first_notice;
    longint unsigned first_back;

    reg_write(CTRL, CTRL_RESET & ~32'h1f00 | (32'(EXPONENT) << 8));
    wait_cycles(20);
    timeout_exponent = EXPONENT;

    // stack returns go one ray at a time and notices wait behind them, so the late bound widens
    // and the early bound is checked only for the ray that waits for entry 30
    timeout_slack = 32 * 16;
    timeout_early_check = 1'b0;
    u_mmu.resolve_hold = 1'b1;
    foreach (held[i]) begin
      held[i] = missing_page();
    end

    // entries 0 to 29, then 30 and 31 in turn
    start = notices;
    for (int i = 0; i < 30; i++) begin
      fetch(1'b0, {held[i % 6], 10'($urandom)}, ray);
    end
    wait_notices(start + 30, "frozen table");
    late = missing_page();
    fetch(1'b0, {late, 10'($urandom)}, late_ray);
    wait_notices(start + 31, "frozen table");

    // mapped without a resolution, so that only its time-out replays it and frees entry 30
    resolve_page(late);
    fetch(1'b0, {held[0], 10'($urandom)}, ray);
    wait_notices(start + 32, "frozen table");
    fetch(1'b1, {held[1], 10'($urandom)}, waiting_ray);

    // time-out replays of the full table
    start = cycle;
    first_notice = 0;
    first_back = 0;
    while (cycle < start + 6 * (64'd1 << EXPONENT) && first_back == 0) begin
      @(posedge clk);
      if (first_notice == 0 && ray_state[1][waiting_ray] == RAY_FROZEN) begin
        first_notice = cycle;
      end
      if (ray_stack_back[1][waiting_ray] > start) begin
        first_back = ray_stack_back[1][waiting_ray];
      end
      if (cycle % 64 == 0) begin
        check_overdue(EXPONENT);
      end
    end

    // the waiting ray is frozen only once the late page's replay has been granted, which is
    // at the earliest 5 cycles before its stack return reaches the port
    freed = ray_stack_back[0][late_ray];
    if (ray_state[0][late_ray] == RAY_FROZEN || freed < start) begin
      fail("frozen table: the ray of the page mapped during its freeze was not replayed by its time-out");
    end else if (first_back == 0) begin
      fail("frozen table: the ray that waited for a free entry was never replayed");
    end else if (first_back < freed + (64'd1 << EXPONENT)) begin
      fail($sformatf("frozen table: the waiting ray's stack returned %0d cycles after entry 30 was replayed, before its time-out",
                     first_back - freed));
    end
    $display("frozen table: entry 30 replayed at cycle %0d, the waiting ray's notice %0d and stack return %0d cycles later",
             freed, longint'(first_notice) - longint'(freed), longint'(first_back) - longint'(freed));

    timeout_exponent = -1;
    timeout_slack = 48;
    timeout_early_check = 1'b1;
    u_mmu.resolve_hold = 1'b0;
    drain("frozen table");
    reg_write(CTRL, CTRL_RESET);
  endtask

  // side returns under full-rate hits
  task automatic side_return_case(bit pipe);
    logic [42:0] warm [$];
    logic [32:0] page;
    longint unsigned ready;
    int ray;

    page = mapped_page();
    for (int i = 0; i < 16; i++) begin
      warm.push_back(make_line(page, i % BANKS, 40 + i, 1'b0));
    end
    fetch_each(warm);
    set_pipe_knobs(100, 0);
    page = missing_page();
    traffic_stop = 1'b0;
    fork
      traffic(pipe, warm, 4);
      begin
        wait_cycles(100);
        fetch(pipe, {page, 10'($urandom)}, ray);
        wait_ray(pipe, ray);
        wait_cycles(100);
        traffic_stop = 1'b1;
      end
    join
    drain("side return");
    if (!u_mmu.response_cycle.exists(page)) begin
      fail("side return: no mmu response for the faulting page");
    end else begin
      expect_count("side return: notice cycles after the fault response", ray_notice[pipe][ray] - u_mmu.response_cycle[page], 1, 40);
      ready = ray_stack_in[pipe][ray] > pages[page].since ? ray_stack_in[pipe][ray] : pages[page].since;
      expect_count("side return: stack return cycles after the spill and resolution", ray_stack_back[pipe][ray] - ready, 1, 40);
    end
  endtask

  // a re-entry from miss queue entry 4 waits behind a request held for credits, while four faults
  // from entries 0 to 3 go to the frozen-ray table one per cycle, and the lane frees during the
  // moves. The re-entry must not take the read port while a lower entry is still being moved.
  task automatic reentry_move_case(int lead);
    logic [32:0] cached;
    logic [32:0] late;
    logic [32:0] missing;
    int low_rays [$];
    int ray;
    int ray_a;

    cached = mapped_page();
    late = mapped_page();
    missing = missing_page();
    set_pipe_knobs(100, 0);

    // entries 0 to 3 wait for one response while a miss on another page takes entry 4
    u_mmu.hold = 1'b1;
    for (int i = 0; i < 4; i++) begin
      fetch(1'b0, make_line(cached, i, 60 + i, 1'b0), ray);
      low_rays.push_back(ray);
    end
    wait (u_pipe0.queue.size() == 0);
    wait_cycles(8);
    fetch(1'b0, {late, 10'($urandom)}, ray_a);
    wait (u_mmu.outstanding.size() == 2);

    // entries 0 to 3 re-enter and leave, entry 4 stays
    u_mmu.force_cycle = cycle + 2;
    u_mmu.hold = 1'b0;
    wait (mmu_resp_valid === 1'b1);
    u_mmu.hold = 1'b1;
    foreach (low_rays[i]) begin
      wait_ray(1'b0, low_rays[i]);
    end

    // pipe 0 spends its credits
    u_pipe0.drain_percent = 0;
    wait (u_pipe0.credits_owed == 0);
    while (u_pipe0.credits_sent - u_pipe0.beats >= 2) begin
      fetch(1'b0, make_line(cached, 0, 60, 1'b0), ray);
      wait_ray(1'b0, ray);
      wait_cycles(4);
    end

    // four faults take entries 0 to 3, then a hit stalls in the lane
    for (int i = 0; i < 4; i++) begin
      fetch(1'b0, {missing, 10'($urandom)}, ray);
    end
    wait (u_pipe0.queue.size() == 0);
    wait (u_mmu.outstanding.size() == 2);
    wait_cycles(8);
    fetch(1'b0, make_line(cached, 1, 61, 1'b0), ray);
    wait (u_pipe0.queue.size() == 0);

    // entry 4 becomes ready to re-enter while its lane is held
    u_mmu.force_cycle = cycle + 2;
    u_mmu.hold = 1'b0;
    wait (mmu_resp_valid === 1'b1);
    u_mmu.hold = 1'b1;
    wait_cycles(8);

    // credits for pipe 0 start lead cycles before the fault response
    u_mmu.force_cycle = cycle + 12;
    u_mmu.hold = 1'b0;
    wait_cycles(12 - lead);
    u_pipe0.drain_percent = 100;
    drain("re-entry beside moves", 4000);
  endtask

  task automatic test_faults();
    logic [32:0] missing [8];
    logic [42:0] warm [$];
    logic [32:0] page;

    r3_case(1'b1);
    r3_case(1'b0);
    check_counters("r3", 1'b0);

    // 40 rays fault and resolve while other rays hit
    page = mapped_page();
    for (int i = 0; i < 32; i++) begin
      warm.push_back({page, 10'($urandom)});
    end
    fetch_each(warm);
    foreach (missing[i]) begin
      missing[i] = missing_page();
    end
    for (int i = 0; i < 40; i++) begin
      int ray;
      fetch(1'(i), {missing[$urandom_range(7)], 10'($urandom)}, ray);
    end
    set_pipe_knobs(80, 40);
    run_traffic(warm, 1500, 2);
    drain("40 faulting rays");
    $display("40 faulting rays: %0d notices, %0d stacks, %0d resolutions", notices, stacks, u_mmu.resolutions);
    if (notices == 0) begin
      fail("40 faulting rays: no fault notice");
    end
    check_counters("faults");

    for (int i = 0; i < 4; i++) begin
      r6_case(1'(i));
    end
    for (int fault = 0; fault < 2; fault++) begin
      for (int offset = -5; offset <= 5; offset++) begin
        r5_case(1'(fault), offset);
      end
    end
    for (int offset = -5; offset <= 5; offset++) begin
      r5_case(1'b1, offset, 1'b1);
    end
    invalidate_case();
    invalidate_case();
    timeout_case();
    check_counters("faults end");

    fault_count_case();
    full_cache_case();
    side_return_case(1'b0);
    side_return_case(1'b1);
    waiter_flood_case();
    for (int gap = 0; gap < 8; gap++) begin
      marked_refault_case(gap);
      marked_refault_case(gap, 1'b1);
      replay_refault_case(gap);
    end

    // the same with the re-entry from a high miss queue entry and the replay from a middle entry
    // of the frozen-ray table
    for (int gap = 0; gap < 8; gap++) begin
      marked_refault_case(gap, 1'b0, 5);
      replay_refault_case(gap, 18);
    end
    full_table_case();
    frozen_table_case();
    for (int lead = 0; lead < 6; lead++) begin
      reentry_move_case(lead);
    end
    check_counters("faults directed");
    $display("checked: r3 twice, 40 faulting rays, r6 x4, r5 at offsets -5 to 5 with and without fault and with a resolution in the fault response's cycle, invalidate with a response outstanding, time-out replays");
    $display("checked: exact counts of one fault on each pipe, a full translation cache hit from both pipes, side returns under full-rate hits and among waiters of every bank, a fault with and without its resolution taken by a re-entry after a marked response at gaps 0 to 7, a time-out replay frozen again at gaps 0 to 7, both again from miss queue entry 5 and frozen-ray entry 18, every frozen-ray entry resolved, time-outs over the whole frozen-ray table, a re-entry from miss queue entry 4 held behind four moves to the frozen-ray table with its lane freed at six offsets");
  endtask

  // registers
  task automatic test_apb();
    logic [31:0] data;
    bit error;
    bit done;
    logic [32:0] page;
    logic [42:0] lines [$];
    longint unsigned transfers;
    longint unsigned requests;
    counters_t counters;
    stack_t bogus;
    int ray;
    int latency;
    logic [11:0] unmapped [6];

    expect_reg(CTRL, CTRL_RESET, "CTRL after reset");
    expect_reg(STATUS, 32'h0, "STATUS after reset");
    expect_reg(INVALIDATE, 32'h0, "INVALIDATE");
    read_counters(counters);
    expect_count("reset: HITS", counters.hits, 0, 0);
    expect_count("reset: BANK_MISSES", counters.misses, 0, 0);
    expect_count("reset: XLATE_MISSES", counters.xlate, 0, 0);
    expect_count("reset: FAULTS", counters.faults, 0, 0);
    expect_count("reset: REPLAYS", counters.replays, 0, 0);
    expect_count("reset: PARITY_ERRORS", counters.parity, 0, 0);

    // byte lanes
    reg_write(CTRL, 32'hffff_ffff);
    expect_reg(CTRL, CTRL_FIELDS, "CTRL after writing ones");
    reg_write(CTRL, 32'h0000_0000, 4'b0001);
    expect_reg(CTRL, 32'h0000_1f00, "CTRL after a byte 0 write");
    reg_write(CTRL, 32'h0000_0503, 4'b0010);
    expect_reg(CTRL, 32'h0000_0500, "CTRL after a byte 1 write");
    reg_write(CTRL, 32'h0000_0003, 4'b1101);
    expect_reg(CTRL, 32'h0000_0503, "CTRL after a write without byte 1");
    reg_write(CTRL, CTRL_RESET);
    expect_reg(CTRL, CTRL_RESET, "CTRL restored");

    // unmapped addresses
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_access(1'b0, unmapped[i], '0, '0, data, error);
      if (!error || data != 0) begin
        fail($sformatf("read of unmapped %h: data %h pslverr %0d", unmapped[i], data, error));
      end
      reg_access(1'b1, unmapped[i], 32'h0, 4'hf, data, error);
      if (!error) begin
        fail($sformatf("write of unmapped %h without pslverr", unmapped[i]));
      end
    end
    expect_reg(CTRL, CTRL_RESET, "CTRL after unmapped writes");

    // exact counts from single fetches
    page = mapped_page();
    for (int i = 0; i < 6; i++) begin
      lines.push_back(make_line(page, i % BANKS, 20 + i, 1'(i / BANKS)));
    end
    fetch_each(lines);
    fetch_each(lines);
    fetch_each(lines);
    read_counters(counters);
    expect_count("apb: HITS", counters.hits, 12, 12);
    expect_count("apb: BANK_MISSES", counters.misses, 6, 6);
    expect_count("apb: XLATE_MISSES", counters.xlate, 1, 1);

    // a write to a counter changes nothing
    reg_access(1'b1, HITS, 32'h1234_5678, 4'hf, data, error);
    expect_reg(HITS, 32'd12, "HITS after a write");

    // counting stops with COUNT_EN clear
    reg_write(CTRL, CTRL_RESET & ~32'h2);
    wait_cycles(10);
    fetch_each(lines);
    reg_write(CTRL, CTRL_RESET);
    wait_cycles(10);
    read_counters(counters);
    expect_count("COUNT_EN clear: HITS", counters.hits, 12, 12);
    fetch_each(lines);
    expect_reg(HITS, 32'd18, "HITS with COUNT_EN set again");

    // no transfer with PORT_EN clear
    reg_write(CTRL, CTRL_RESET & ~32'h1);
    wait_cycles(10);
    transfers = u_pipe0.transfers;
    fetch(1'b0, lines[0], ray);
    wait_cycles(150);
    if (u_pipe0.transfers != transfers || pipe0_req_ready || pipe1_req_ready) begin
      fail("a request port takes requests with PORT_EN clear");
    end
    reg_write(CTRL, CTRL_RESET);
    wait_ray(1'b0, ray);

    // invalidate
    requests = mmu_requests;
    reg_write(INVALIDATE, 32'h1);
    wait_invalidate_done(2000, done);
    if (!done) begin
      fail("INV_PENDING does not clear");
    end
    fetch_each(lines);
    read_counters(counters);
    expect_count("invalidate: XLATE_MISSES", counters.xlate, 2, 2);
    expect_count("invalidate: mmu requests", mmu_requests - requests, 1, 1);
    expect_count("invalidate: HITS", counters.hits, 25, 25);

    // spill error, set by a stack for a ray that is not frozen
    bogus.pipe = 1'b1;
    bogus.ray = 7'd77;
    bogus.data = random_wide();
    bogus.bogus = 1'b1;
    spill_queue.push_back(bogus);
    wait (spill_queue.size() == 0);
    wait_cycles(60);
    expect_reg(STATUS, 32'h2, "STATUS after a stray spill");
    reg_write(STATUS, 32'h0);
    expect_reg(STATUS, 32'h2, "STATUS after writing zero");
    reg_write(STATUS, 32'h2);
    expect_reg(STATUS, 32'h0, "STATUS after clearing SPILL_ERROR");

    // a stack for a real fault sets no error
    page = missing_page();
    fetch(1'b0, {page, 10'h155}, ray);
    drain("spill");
    expect_reg(STATUS, 32'h0, "STATUS after a fault and replay");

    // accesses while the core is in reset
    fork
      core_reset(400);
      begin
        wait (!rst_n);
        repeat (6) @(posedge pclk);
        expect_reg(STATUS, 32'h4, "STATUS in core reset");
        reg_access(1'b0, HITS, '0, '0, data, error);
        if (!error || u_apb.waits_last > 2) begin
          fail($sformatf("counter read in core reset: pslverr %0d after %0d wait cycles", error, u_apb.waits_last));
        end
        reg_access(1'b1, INVALIDATE, 32'h1, 4'hf, data, error);
        if (!error || u_apb.waits_last > 2) begin
          fail("INVALIDATE write in core reset completes without pslverr or late");
        end
        reg_write(CTRL, 32'h0000_0703);
        expect_reg(CTRL, 32'h0000_0703, "CTRL written in core reset");
        if (rst_n !== 1'b0) begin
          fail("core reset ended before the accesses that need it were checked");
        end
      end
    join
    wait_ready();
    expect_reg(CTRL, 32'h0000_0703, "CTRL after core reset");
    reg_write(CTRL, CTRL_RESET);
    expect_reg(STATUS, 32'h0, "STATUS after core reset");
    read_counters(counters);
    expect_count("core reset: HITS", counters.hits, 0, 0);
    expect_count("core reset: BANK_MISSES", counters.misses, 0, 0);
    expect_count("core reset: XLATE_MISSES", counters.xlate, 0, 0);
    expect_count("core reset: FAULTS", counters.faults, 0, 0);
    expect_count("core reset: REPLAYS", counters.replays, 0, 0);
    fetch_each(lines);
    fetch_each(lines);
    check_counters("after core reset", 1'b0);
    expect_reg(HITS, 32'd6, "HITS after core reset and traffic");
    $display("checked: every register, byte lanes, unmapped addresses, counters exact, COUNT_EN, PORT_EN, INVALIDATE, SPILL_ERROR, accesses in core reset");
  endtask

  // resets alone and together, mid-traffic and across a counter read
  task automatic resets_traffic(ref logic [42:0] pool [$], input int cycles);
    set_pipe_knobs(80, 20);
    run_traffic(pool, cycles, 2);
  endtask

  task automatic pool_for(logic [32:0] page, logic [32:0] missing, ref logic [42:0] pool [$]);
    pool.delete();
    for (int i = 0; i < 48; i++) begin
      pool.push_back({page, 10'($urandom_range(95))});
    end
    for (int i = 0; i < 4; i++) begin
      pool.push_back({missing, 10'($urandom)});
    end
  endtask

  // one hit after a miss on a fresh line, counted exactly
  task automatic exact_pair(logic [42:0] line, longint unsigned hits_before, longint unsigned misses_before);
    int latency;
    fetch_wait(1'b0, line, latency);
    fetch_wait(1'b1, line, latency);
    expect_reg(HITS, 32'(hits_before + 1), "HITS after a miss and a hit");
    expect_reg(BANK_MISSES, 32'(misses_before + 1), "BANK_MISSES after a miss and a hit");
  endtask

  task automatic wait_l1_requests(longint unsigned count, string phase);
    int waited;
    waited = 0;
    while (l1_requests < count && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    expect_count({phase, ": l1 requests"}, l1_requests, count, count);
  endtask

  // misses on the first count entries of every bank, outstanding together
  task automatic entry_misses(logic [32:0] page, int count, int set_base);
    longint unsigned requests;
    int ray;
    u_l1.hold = 1'b1;
    requests = l1_requests;
    for (int i = 0; i < count; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        fetch(1'(b), make_line(page, b, set_base + i, 1'b0), ray);
      end
    end
    wait_l1_requests(requests + count * BANKS, "entry misses");
    u_l1.hold = 1'b0;
    drain("entry misses");
  endtask

  // core reset while every waiter of every bank waits for a held fill. Misses on one, three and
  // six entries afterwards reach every entry that a waiter slot named before the reset.
  task automatic held_waiters_reset_case();
    logic [32:0] page;
    longint unsigned requests;
    int ray;

    page = mapped_page();
    u_l1.hold = 1'b1;
    requests = l1_requests;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < FILL_DEPTH; i++) begin
        for (int k = 0; k < (i == 0 ? 3 : i < FILL_DEPTH - 1 ? 2 : 1); k++) begin
          fetch(1'(b), make_line(page, b, 16 * i + 5, 1'b1), ray);
        end
      end
    end
    wait_l1_requests(requests + BANKS * FILL_DEPTH, "held waiters");
    wait_cycles(40);
    core_reset();
    u_l1.hold = 1'b0;
    wait_ready();

    page = mapped_page();
    entry_misses(page, 1, 0);
    entry_misses(page, 3, 10);
    entry_misses(page, FILL_DEPTH, 20);
    wait_cycles(40);
  endtask

  task automatic test_resets();
    logic [32:0] page;
    logic [42:0] pool [$];
    logic [31:0] data;
    bit error;
    bit done;
    counters_t counters;

    expect_reg(CTRL, CTRL_RESET, "CTRL after reset from a random state");
    expect_reg(STATUS, 32'h0, "STATUS after reset from a random state");
    check_counters("random start", 1'b0);

    page = mapped_page();
    pool_for(page, missing_page(), pool);
    reg_write(CTRL, 32'h0000_0c03);

    // core reset alone, mid-traffic; the pipes offer requests from the first cycle after it
    fork
      resets_traffic(pool, 900);
      begin
        wait_cycles(300 + $urandom_range(200));
        core_reset();
      end
    join
    drain("core reset alone");
    check_counters("core reset alone");
    expect_reg(CTRL, 32'h0000_0c03, "CTRL after core reset alone");

    // apb reset alone, mid-traffic
    pool_for(page, missing_page(), pool);
    fork
      resets_traffic(pool, 900);
      begin
        wait_cycles(200 + $urandom_range(200));
        apb_reset();
        u_apb.access(1'b0, CTRL, '0, '0, data, error, done, 1'b1);
        if (data !== CTRL_RESET || error || !done) begin
          fail($sformatf("CTRL in the first cycle after apb reset reads %h pslverr %0d", data, error));
        end
      end
    join
    drain("apb reset alone");
    check_counters("apb reset alone");

    // both together, mid-traffic
    pool_for(page, missing_page(), pool);
    fork
      resets_traffic(pool, 900);
      begin
        wait_cycles(200 + $urandom_range(200));
        fork
          core_reset();
          apb_reset();
        join
        u_apb.access(1'b0, CTRL, '0, '0, data, error, done);
        if (data !== CTRL_RESET || error || !done) begin
          fail($sformatf("CTRL in the first cycle after both resets reads %h pslverr %0d", data, error));
        end
      end
    join
    drain("both resets");
    check_counters("both resets");

    // core reset again before the banks have finished invalidating
    core_reset();
    wait_cycles($urandom_range(100, 20));
    core_reset();
    wait_ready();
    check_counters("reset during tag invalidation", 1'b0);

    held_waiters_reset_case();
    check_counters("reset with held waiters", 1'b0);

    // core reset in each clk cycle of a counter read
    for (int delay = 0; delay < 48; delay += 1 + (delay / 16)) begin
      fork
        begin
          u_apb.access(1'b0, HITS, '0, '0, data, error, done);
          if (!done) begin
            fail("counter read cut short by a core reset");
          end
        end
        begin
          wait (apb_psel);
          @(posedge clk);
          wait_cycles(delay);
          core_reset();
        end
      join
      wait_ready();
      exact_pair({page, 10'($urandom)}, 0, 0);
    end

    // apb reset in each pclk cycle of a counter read, with clk at every phase the periods give
    read_counters(counters);
    for (int delay = 0; delay < 12; delay++) begin
      logic [42:0] line;
      fork
        u_apb.access(1'b0, HITS, '0, '0, data, error, done);
        begin
          wait (apb_psel);
          repeat (delay) @(posedge pclk);
          #(0.37 * (delay % 5));
          apb_reset();
        end
      join
      wait (presetn);
      expect_reg(CTRL, CTRL_RESET, "CTRL after apb reset during a counter read");
      line = {page, 10'(512 + delay)};
      exact_pair(line, counters.hits, counters.misses);
      counters.hits++;
      counters.misses++;
    end
    $display("checked: random start, core and apb resets alone and together mid-traffic, reset during tag invalidation, reset with every waiter held, resets across counter reads, first-cycle accesses");
  endtask

  // everything at once
  task automatic test_random();
    logic [32:0] mapped [6];
    logic [42:0] pool [$];
    logic [31:0] data;
    bit done;

    foreach (mapped[i]) begin
      mapped[i] = mapped_page();
    end
    u_l1.latency_max = 80;
    u_l1.ready_percent = 50;
    u_mmu.ready_percent = 50;
    u_mmu.latency_max = 60;
    u_mmu.resolve_max = 600;
    for (int phase = 0; phase < 5; phase++) begin
      pool.delete();
      for (int i = 0; i < 160; i++) begin
        pool.push_back({mapped[$urandom_range(5)], 10'($urandom)});
      end
      for (int i = 0; i < 12; i++) begin
        pool.push_back({missing_page(), 10'($urandom)});
      end
      set_pipe_knobs($urandom_range(100, 30), $urandom_range(50));
      fork
        run_traffic(pool, 2500, 3);
        begin
          wait_cycles($urandom_range(1500, 200));
          reg_write(INVALIDATE, 32'h1);
          wait_invalidate_done(2000, done);
          if (!done) begin
            fail("INV_PENDING does not clear");
          end
          reg_read(HITS, data);
        end
      join
    end
    drain("random");
    check_counters("random");
    $display("checked: five phases of random fetches over mapped and missing pages with invalidates; %0d nodes, %0d notices", nodes, notices);
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    image_salt = $urandom;
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);

    fork
      core_reset();
      apb_reset();
    join
    wait_ready();
    $display("reset done at cycle %0d", cycle);

    case (test)
      "hits": test_hits();
      "workload": test_workload();
      "misses": test_misses();
      "faults": test_faults();
      "apb": test_apb();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    drain("end of test");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
