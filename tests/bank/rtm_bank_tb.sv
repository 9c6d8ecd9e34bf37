module rtm_bank_tb;
  import rtm_pkg::*;

  parameter int FILL_DEPTH = 4;

  localparam int WAITERS = 2 * FILL_DEPTH;
  localparam int RAYS = 2 ** RAY_W;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic                   req_valid = 1'b0;
  logic [1:0]             req_kind = '0;
  logic                   req_pipe = 1'b0;
  logic [RAY_W-1:0]       req_ray = '0;
  logic [SET_W-1:0]       req_set = '0;
  logic [TAG_W-1:0]       req_tag = '0;
  logic                   ask_fill;
  logic                   ask_waiter;
  logic                   ask_pipe;
  logic [1:0]             credit_entry;
  logic [1:0]             credit_waiter;
  logic                   ret_valid;
  logic                   ret_pipe;
  logic [RAY_W-1:0]       ret_ray;
  logic [NODE_W-1:0]      ret_data;
  logic                   miss_valid;
  logic [ENTRY_W-1:0]     miss_entry;
  logic [TAG_W+SET_W-1:0] miss_line;
  logic                   fill_valid = 1'b0;
  logic [ENTRY_W-1:0]     fill_entry = '0;
  logic                   fill_beat = 1'b0;
  logic [BEAT_W-1:0]      fill_data = '0;
  logic                   init_done;
  logic                   count_hit;
  logic                   count_miss;
  logic [1:0]             count_parity;
  logic [3:0]             scan_out;

  rtm_bank #(
    .FILL_DEPTH(FILL_DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_kind     (req_kind),
    .req_pipe     (req_pipe),
    .req_ray      (req_ray),
    .req_set      (req_set),
    .req_tag      (req_tag),
    .ask_fill     (ask_fill),
    .ask_waiter   (ask_waiter),
    .ask_pipe     (ask_pipe),
    .credit_entry (credit_entry),
    .credit_waiter(credit_waiter),
    .ret_valid    (ret_valid),
    .ret_pipe     (ret_pipe),
    .ret_ray      (ret_ray),
    .ret_data     (ret_data),
    .miss_valid   (miss_valid),
    .miss_entry   (miss_entry),
    .miss_line    (miss_line),
    .fill_valid   (fill_valid),
    .fill_entry   (fill_entry),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .init_done    (init_done),
    .count_hit    (count_hit),
    .count_miss   (count_miss),
    .count_parity (count_parity)
  );

  // memory model
  function automatic logic [NODE_W-1:0] node(input logic [31:0] line);
    logic [NODE_W-1:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i+:32] = (line * 32'h9e3779b1) ^ (32'(i) * 32'h85ebca6b) ^ {line[15:0], line[31:16]};
    end
    return value;
  endfunction

  function automatic logic [31:0] make_line(input int tag, input int set);
    return {TAG_W'(tag), SET_W'(set)};
  endfunction

  typedef struct {
    bit          pipe;
    logic [6:0]  ray;
    logic [31:0] line;
    int unsigned not_before;
  } lookup_t;

  int unsigned cycle = 0;
  int          errors = 0;
  bit          in_reset = 1'b1;

  // scheduler model
  int      entry_credits;
  int      waiter_credits;
  int      pending_fill;
  int      pending_waiter [2];
  bit      fill_second;
  int      lookup_rate = 100;
  bit      random_order = 1'b0;
  bit      hold_waiter [2];
  int      waiter_tokens [2];
  lookup_t lookups [$];

  // random traffic
  bit random_traffic = 1'b0;
  int random_sets = 4;
  int random_tags = 6;
  int random_rays = 16;
  int flip_rate = 0;
  bit set_flipped [128];

  // fetches in flight
  bit          out_valid [2][RAYS];
  bit          out_missed [2][RAYS];
  logic [31:0] out_line [2][RAYS];

  // grant history
  bit          history_valid [8];
  logic [1:0]  history_kind [8];
  bit          history_pipe [8];
  logic [6:0]  history_ray [8];
  logic [31:0] history_line [8];
  bit          history_hit [8];

  // l1 model
  bit          l1_busy [8];
  logic [31:0] l1_line [8];
  int          l1_beats [8];
  int unsigned l1_ready [8];
  bit          hold_fills = 1'b0;
  int          fill_delay_max = 20;

  // totals
  int total_hits;
  int total_misses;
  int total_new_misses;
  int total_parity;
  int total_returns;
  int total_merges_seen;
  int max_entries_busy;
  int max_waiters_busy;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // outputs of the cycle that just ended
  task automatic check_outputs();
    int slot4;
    int slot5;
    bit pipe;
    logic [6:0] ray;

    slot4 = (cycle + 4) % 8;
    slot5 = (cycle + 3) % 8;

    entry_credits += int'(credit_entry);
    waiter_credits += int'(credit_waiter);
    if (entry_credits > FILL_DEPTH || waiter_credits > WAITERS) begin
      fail($sformatf("credits above reset value: entry %0d waiter %0d", entry_credits, waiter_credits));
    end
    if (ask_fill) begin
      pending_fill++;
    end
    if (ask_waiter) begin
      pending_waiter[ask_pipe]++;
    end

    // stage 4 events
    if (history_valid[slot4] && history_kind[slot4] == REQ_LOOKUP) begin
      pipe = history_pipe[slot4];
      ray = history_ray[slot4];
      if (count_hit == count_miss) begin
        fail("lookup counted as neither or both of hit and miss");
      end
      history_hit[slot4] = count_hit;
      out_missed[pipe][ray] = count_miss;
      if (miss_valid) begin
        if (miss_line != history_line[slot4]) begin
          fail($sformatf("miss_line %h for lookup of %h", miss_line, history_line[slot4]));
        end
        l1_request(int'(miss_entry), miss_line);
        total_new_misses++;
      end else if (count_miss) begin
        total_merges_seen++;
      end
    end else if (count_hit || count_miss || count_parity != 0 || miss_valid) begin
      fail("lookup event without a lookup in stage 4");
    end
    total_hits += int'(count_hit);
    total_misses += int'(count_miss);
    total_parity += int'(count_parity);

    // returns
    if (history_valid[slot5] && history_kind[slot5] == REQ_LOOKUP && history_hit[slot5]) begin
      pipe = history_pipe[slot5];
      ray = history_ray[slot5];
      if (!ret_valid || ret_pipe != pipe || ret_ray != ray) begin
        fail($sformatf("hit return missing for pipe %0d ray %0d", pipe, ray));
      end else begin
        check_return();
      end
    end else if (history_valid[slot5] && history_kind[slot5] == REQ_WAITER) begin
      if (!ret_valid || ret_pipe != history_pipe[slot5]) begin
        fail($sformatf("waiter return missing for pipe %0d", history_pipe[slot5]));
      end else if (!out_missed[ret_pipe][ret_ray]) begin
        fail($sformatf("waiter return for pipe %0d ray %0d, which has no miss", ret_pipe, ret_ray));
      end else begin
        check_return();
      end
    end else if (ret_valid) begin
      fail("return without a hit or waiter bubble");
    end

    if ($countones(dut.entry_valid) > max_entries_busy) begin
      max_entries_busy = $countones(dut.entry_valid);
    end
    if ($countones(dut.u_waiters.slot_valid) > max_waiters_busy) begin
      max_waiters_busy = $countones(dut.u_waiters.slot_valid);
    end
  endtask

  task automatic check_return();
    if (!out_valid[ret_pipe][ret_ray]) begin
      fail($sformatf("return for pipe %0d ray %0d, which has no fetch", ret_pipe, ret_ray));
    end else if (ret_data != node(out_line[ret_pipe][ret_ray])) begin
      fail($sformatf("wrong node for pipe %0d ray %0d line %h", ret_pipe, ret_ray, out_line[ret_pipe][ret_ray]));
    end
    out_valid[ret_pipe][ret_ray] = 1'b0;
    out_missed[ret_pipe][ret_ray] = 1'b0;
    total_returns++;
  endtask

  task automatic l1_request(input int entry, input logic [31:0] line);
    if (entry >= FILL_DEPTH || l1_busy[entry]) begin
      fail($sformatf("miss on entry %0d, which is busy or out of range", entry));
      return;
    end
    for (int e = 0; e < FILL_DEPTH; e++) begin
      if (l1_busy[e] && l1_line[e] == line) begin
        fail($sformatf("line %h allocated twice", line));
      end
    end
    l1_busy[entry] = 1'b1;
    l1_line[entry] = line;
    l1_beats[entry] = 0;
    l1_ready[entry] = cycle + $urandom_range(fill_delay_max, 1);
  endtask

  // one fill beat a cycle, beats of different entries interleaved
  task automatic run_l1();
    int candidates [$];
    int entry;
    logic [NODE_W-1:0] data;

    fill_valid <= 1'b0;
    fill_entry <= ENTRY_W'($urandom);
    fill_beat <= 1'($urandom);
    if (hold_fills) begin
      return;
    end
    for (int e = 0; e < FILL_DEPTH; e++) begin
      if (l1_busy[e] && l1_ready[e] <= cycle) begin
        candidates.push_back(e);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    entry = candidates[$urandom_range(candidates.size() - 1, 0)];
    data = node(l1_line[entry]);
    fill_valid <= 1'b1;
    fill_entry <= ENTRY_W'(entry);
    fill_beat <= l1_beats[entry][0];
    fill_data <= data[BEAT_W*l1_beats[entry]+:BEAT_W];
    l1_beats[entry]++;
    if (l1_beats[entry] == 2) begin
      l1_busy[entry] = 1'b0;
    end else begin
      l1_ready[entry] = cycle + $urandom_range(4, 1);
    end
  endtask

  task automatic grant(input logic [1:0] kind, input bit pipe, input logic [6:0] ray, input logic [31:0] line);
    int slot;

    slot = cycle % 8;
    history_valid[slot] = 1'b1;
    history_kind[slot] = kind;
    history_pipe[slot] = pipe;
    history_ray[slot] = ray;
    history_line[slot] = line;
    history_hit[slot] = 1'b0;
    req_valid <= 1'b1;
    req_kind <= kind;
    req_pipe <= pipe;
    req_ray <= ray;
    req_set <= line[SET_W-1:0];
    req_tag <= line[31:SET_W];
  endtask

  task automatic make_random_lookup();
    lookup_t request;
    int set;

    request.pipe = 1'($urandom);
    request.ray = 7'($urandom_range(random_rays - 1, 0));
    if ($urandom_range(99, 0) < 5) begin
      set = $urandom_range(127, 0);
    end else begin
      set = 17 * $urandom_range(random_sets - 1, 0) + 3;
    end
    request.line = make_line($urandom_range(random_tags - 1, 0), set);
    request.not_before = 0;
    if (!out_valid[request.pipe][request.ray]) begin
      lookups.push_back(request);
    end
  endtask

  task automatic random_flip();
    int set;
    int way;
    int bit_index;

    set = 17 * $urandom_range(random_sets - 1, 0) + 3;
    if (set_flipped[set]) begin
      return;
    end
    set_flipped[set] = 1'b1;
    way = $urandom_range(1, 0);
    bit_index = $urandom_range(26, 0);
    rtm_tb_pkg::tag_flip_address = 7'(set);
    rtm_tb_pkg::tag_flip_mask = 64'(1) << (27 * way + bit_index);
    rtm_tb_pkg::tag_flip_count++;
  endtask

  task automatic schedule();
    int options [$];
    int choice;
    bit lookup_ready;
    lookup_t request;

    req_valid <= 1'b0;
    req_kind <= 2'($urandom);
    req_pipe <= 1'($urandom);
    req_ray <= 7'($urandom);
    req_set <= 7'($urandom);
    req_tag <= 25'($urandom);
    history_valid[cycle % 8] = 1'b0;

    if (fill_second) begin
      fill_second = 1'b0;
      grant(REQ_FILL_WRITE, 1'b0, '0, '0);
      return;
    end

    if (random_traffic && lookups.size() == 0 && $urandom_range(99, 0) < lookup_rate) begin
      make_random_lookup();
    end
    if (flip_rate > 0 && $urandom_range(9999, 0) < flip_rate) begin
      random_flip();
    end

    lookup_ready = 1'b0;
    if (lookups.size() > 0 && init_done && entry_credits > 0 && waiter_credits > 0) begin
      request = lookups[0];
      lookup_ready = request.not_before <= cycle && !out_valid[request.pipe][request.ray];
    end

    for (int p = 0; p < 2; p++) begin
      if (pending_waiter[p] > 0 && (!hold_waiter[p] || waiter_tokens[p] > 0)) begin
        options.push_back(p);
      end
    end
    if (pending_fill > 0) begin
      options.push_back(2);
    end
    if (lookup_ready) begin
      options.push_back(3);
    end
    if (options.size() == 0) begin
      return;
    end
    choice = random_order ? options[$urandom_range(options.size() - 1, 0)] : options[0];

    case (choice)
      0, 1: begin
        pending_waiter[choice]--;
        if (hold_waiter[choice]) begin
          waiter_tokens[choice]--;
        end
        grant(REQ_WAITER, choice[0], 7'($urandom), 32'($urandom));
      end
      2: begin
        pending_fill--;
        fill_second = 1'b1;
        grant(REQ_FILL_READ, 1'($urandom), 7'($urandom), 32'($urandom));
      end
      default: begin
        void'(lookups.pop_front());
        entry_credits--;
        waiter_credits--;
        out_valid[request.pipe][request.ray] = 1'b1;
        out_missed[request.pipe][request.ray] = 1'b0;
        out_line[request.pipe][request.ray] = request.line;
        grant(REQ_LOOKUP, request.pipe, request.ray, request.line);
      end
    endcase
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle > 200000) begin
      fail("watchdog");
      finish_test();
    end
    if (in_reset) begin
      req_valid <= 1'b0;
      fill_valid <= 1'b0;
      if (rst_n && init_done) begin
        in_reset = 1'b0;
        schedule();
      end else if (rst_n && (credit_entry != 0 || credit_waiter != 0 || ask_fill || ask_waiter || ret_valid || miss_valid)) begin
        fail("bank output active while its tags are swept");
      end
    end else begin
      check_outputs();
      run_l1();
      schedule();
    end
  end

  // sequencing tasks, all acting between clock edges
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reset_bank(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    entry_credits = FILL_DEPTH;
    waiter_credits = WAITERS;
    pending_fill = 0;
    pending_waiter = '{0, 0};
    fill_second = 1'b0;
    hold_waiter = '{1'b0, 1'b0};
    waiter_tokens = '{0, 0};
    lookups.delete();
    random_traffic = 1'b0;
    hold_fills = 1'b0;
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < RAYS; r++) begin
        out_valid[p][r] = 1'b0;
        out_missed[p][r] = 1'b0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      history_valid[i] = 1'b0;
      l1_busy[i] = 1'b0;
    end
    idle(cycles);
    if (init_done) begin
      fail("init_done high in reset");
    end
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;

    waited = 0;
    while (in_reset) begin
      idle(1);
      waited++;
      if (waited > 200) begin
        fail("no init_done after reset");
        finish_test();
      end
    end
  endtask

  function automatic bit busy();
    if (lookups.size() > 0 || fill_second || pending_fill > 0 || pending_waiter[0] > 0 || pending_waiter[1] > 0) begin
      return 1'b1;
    end
    for (int e = 0; e < 8; e++) begin
      if (l1_busy[e]) begin
        return 1'b1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < RAYS; r++) begin
        if (out_valid[p][r]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic drain(input string name);
    int waited;

    waited = 0;
    random_traffic = 1'b0;
    hold_fills = 1'b0;
    hold_waiter = '{1'b0, 1'b0};
    waiter_tokens = '{0, 0};
    while (busy()) begin
      idle(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: traffic does not drain", name));
        finish_test();
      end
    end
    idle(12);
    if (entry_credits != FILL_DEPTH || waiter_credits != WAITERS) begin
      fail($sformatf("%s: credits after drain entry %0d waiter %0d", name, entry_credits, waiter_credits));
    end
    if (dut.entry_valid != '0 || dut.u_waiters.slot_valid != '0) begin
      fail($sformatf("%s: entries or waiters left after drain", name));
    end
  endtask

  task automatic wait_returned(input bit pipe, input int ray, input bit asked = 1'b0);
    int waited;

    waited = 0;
    while (lookups.size() > 0 || (asked ? pending_waiter[pipe] == 0 : out_valid[pipe][ray])) begin
      idle(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("pipe %0d ray %0d not returned", pipe, ray));
        finish_test();
      end
    end
  endtask

  task automatic fetch(input bit pipe, input int ray, input logic [31:0] line, input int unsigned not_before = 0);
    lookup_t request;

    request.pipe = pipe;
    request.ray = 7'(ray);
    request.line = line;
    request.not_before = not_before;
    lookups.push_back(request);
  endtask

  // tags against data, and no line in both ways
  task automatic check_tags(input string name);
    logic [63:0]       word;
    logic [26:0]       way [2];
    bit                good [2];
    logic [31:0]       line;
    logic [NODE_W-1:0] data;
    logic [7:0]        address;

    for (int s = 0; s < 128; s++) begin
      word = dut.u_tags.u_ram.mem[s];
      if (word[63:54] != '0) begin
        fail($sformatf("%s: set %0d has spare bits set", name, s));
      end
      for (int w = 0; w < 2; w++) begin
        way[w] = word[27*w+:27];
        good[w] = way[w][26] && !(^way[w]);
        if (good[w]) begin
          line = {way[w][25:1], 7'(s)};
          address = {1'(w), 7'(s)};
          data = {dut.u_data3.u_ram.mem[address], dut.u_data2.u_ram.mem[address], dut.u_data1.u_ram.mem[address], dut.u_data0.u_ram.mem[address]};
          if (data != node(line)) begin
            fail($sformatf("%s: set %0d way %0d holds tag of %h but other data", name, s, w, line));
          end
        end
      end
      if (good[0] && good[1] && way[0] == way[1]) begin
        fail($sformatf("%s: set %0d holds one line in both ways", name, s));
      end
    end
  endtask

  function automatic int way_of(input logic [31:0] line);
    logic [63:0] word;
    logic [26:0] expected;

    word = dut.u_tags.u_ram.mem[line[6:0]];
    expected = {1'b1, line[31:7], ~^line[31:7]};
    for (int w = 0; w < 2; w++) begin
      if (word[27*w+:27] == expected) begin
        return w;
      end
    end
    return -1;
  endfunction

  task automatic flip(input int set, input int way, input int bit_index);
    rtm_tb_pkg::tag_flip_address = 7'(set);
    rtm_tb_pkg::tag_flip_mask = 64'(1) << (27 * way + bit_index);
    rtm_tb_pkg::tag_flip_count++;
    idle(2);
  endtask

  int mark_hits;
  int mark_misses;
  int mark_new_misses;
  int mark_parity;

  task automatic mark();
    mark_hits = total_hits;
    mark_misses = total_misses;
    mark_new_misses = total_new_misses;
    mark_parity = total_parity;
  endtask

  task automatic expect_counts(input string name, input int hits, input int misses, input int new_misses, input int parity);
    if (total_hits - mark_hits != hits || total_misses - mark_misses != misses || total_new_misses - mark_new_misses != new_misses || total_parity - mark_parity != parity) begin
      fail($sformatf("%s: hits %0d misses %0d new misses %0d parity %0d, expected %0d %0d %0d %0d", name, total_hits - mark_hits, total_misses - mark_misses, total_new_misses - mark_new_misses, total_parity - mark_parity, hits, misses, new_misses, parity));
    end
    mark();
  endtask

  task automatic finish_test();
    $display("depth %0d: %0d returns, %0d hits, %0d misses (%0d new, %0d merges), %0d parity, busiest %0d entries %0d waiters", FILL_DEPTH, total_returns, total_hits, total_misses, total_new_misses, total_merges_seen, total_parity, max_entries_busy, max_waiters_busy);
    if (errors == 0) begin
      $display("PASS depth %0d", FILL_DEPTH);
      $finish;
    end else begin
      $fatal(1, "FAIL depth %0d: %0d errors", FILL_DEPTH, errors);
    end
  endtask

  // hits, misses and merges on both pipes
  task automatic test_basic();
    logic [31:0] a;
    logic [31:0] b;

    a = make_line(100, 1);
    b = make_line(101, 1);
    mark();
    fetch(0, 1, a);
    drain("basic miss");
    expect_counts("basic miss", 0, 1, 1, 0);
    fetch(1, 1, a);
    drain("basic hit");
    expect_counts("basic hit", 1, 0, 0, 0);
    hold_fills = 1'b1;
    fetch(0, 2, b);
    fetch(1, 2, b);
    fetch(0, 3, b);
    fetch(1, 3, a);
    idle(40);
    drain("basic merge");
    expect_counts("basic merge", 1, 3, 1, 0);
    check_tags("basic");
  endtask

  // two misses in one set take different victims after a hit moves the lru
  task automatic test_victims();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] x;
    logic [31:0] y;

    a = make_line(200, 9);
    b = make_line(201, 9);
    x = make_line(202, 9);
    y = make_line(203, 9);
    fetch(0, 10, a);
    drain("victims a");
    fetch(0, 10, b);
    drain("victims b");
    mark();
    hold_fills = 1'b1;
    fetch(0, 11, x);
    fetch(1, 11, a);
    fetch(0, 12, y);
    idle(40);
    drain("victims fills");
    expect_counts("victims fills", 1, 2, 2, 0);
    if (way_of(x) < 0 || way_of(y) < 0 || way_of(x) == way_of(y)) begin
      fail($sformatf("victims: x in way %0d, y in way %0d", way_of(x), way_of(y)));
    end
    check_tags("victims");
    fetch(0, 14, x);
    fetch(1, 14, y);
    fetch(0, 13, a);
    fetch(1, 13, b);
    drain("victims again");
    expect_counts("victims again", 2, 2, 2, 0);
    check_tags("victims again");
  endtask

  // every entry and every waiter busy, then one more lookup held by the credits
  task automatic test_full();
    int ray;

    hold_fills = 1'b1;
    ray = 20;
    fetch(0, ray, make_line(300, 30));
    for (int i = 0; i < FILL_DEPTH; i++) begin
      ray++;
      fetch(1'(i), ray, make_line(300, 30));
    end
    for (int e = 1; e < FILL_DEPTH; e++) begin
      ray++;
      fetch(1'(e), ray, make_line(300 + e, 30 + e));
    end
    fetch(1, 60, make_line(399, 31));
    idle(60);
    if (lookups.size() != 1) begin
      fail($sformatf("full: %0d lookups still queued, expected 1", lookups.size()));
    end
    if (entry_credits != 0 || waiter_credits != 0) begin
      fail($sformatf("full: credits entry %0d waiter %0d, expected none", entry_credits, waiter_credits));
    end
    if (dut.entry_valid != '1 || dut.u_waiters.slot_valid != '1) begin
      fail("full: not every entry and waiter is busy");
    end
    drain("full");
    check_tags("full");
  endtask

  // a good way hits next to a way with a parity error, which is then refilled
  task automatic test_parity();
    logic [31:0] x;
    logic [31:0] w;
    int way;

    x = make_line(400, 5);
    w = make_line(401, 5);
    fetch(0, 30, x);
    drain("parity x");
    fetch(0, 30, w);
    drain("parity w");
    way = way_of(w);
    mark();
    flip(5, way, 7);
    fetch(1, 31, x);
    drain("parity hit");
    expect_counts("parity hit", 1, 0, 0, 1);
    fetch(1, 31, w);
    drain("parity miss");
    expect_counts("parity miss", 0, 1, 1, 1);
    if (way_of(w) != way || way_of(x) != 1 - way) begin
      fail($sformatf("parity: w refilled into way %0d, x in way %0d", way_of(w), way_of(x)));
    end
    fetch(0, 31, w);
    fetch(1, 32, x);
    drain("parity after");
    expect_counts("parity after", 2, 0, 0, 0);

    // an upset valid bit is an error too
    flip(5, 1 - way, 26);
    fetch(0, 33, x);
    drain("parity valid");
    expect_counts("parity valid", 0, 1, 1, 1);
    flip(5, 0, 3);
    flip(5, 1, 12);
    fetch(0, 34, x);
    drain("parity both");
    expect_counts("parity both", 0, 1, 1, 2);
    check_tags("parity");
  endtask

  // a lookup of an evicted line meets the release of its entry
  task automatic test_evicted_merge(input int offset);
    logic [31:0] n;
    logic [31:0] l;
    logic [31:0] m;
    int set;

    set = 40 + offset;
    n = make_line(500, set);
    l = make_line(501, set);
    m = make_line(502, set);
    hold_waiter[1] = 1'b1;
    fetch(1, 40, n);
    wait_returned(1, 40, 1'b1);
    fetch(0, 41, l);
    wait_returned(0, 41);
    fetch(0, 42, m);
    wait_returned(0, 42);
    if (way_of(n) >= 0) begin
      fail($sformatf("evicted merge %0d: n still in the tags", offset));
    end
    mark();
    waiter_tokens[1] = 1;
    fetch(0, 43, n, cycle + 1 + offset);
    drain("evicted merge");
    expect_counts("evicted merge", 0, 1, offset == 1 ? 0 : 1, 0);
    check_tags("evicted merge");
  endtask

  task automatic test_random(input int cycles, input int rate, input int flips);
    lookup_rate = rate;
    flip_rate = flips;
    random_order = 1'b1;
    random_traffic = 1'b1;
    for (int s = 0; s < 128; s++) begin
      set_flipped[s] = 1'b0;
    end
    for (int i = 0; i < cycles / 500; i++) begin
      hold_waiter[0] = $urandom_range(3, 0) == 0;
      hold_waiter[1] = $urandom_range(3, 0) == 0;
      fill_delay_max = $urandom_range(40, 1);
      random_tags = $urandom_range(8, 2);
      idle(500);
    end
    flip_rate = 0;
    drain("random");
    random_order = 1'b0;
    lookup_rate = 100;
    check_tags("random");
  endtask

  task automatic test_reset();
    lookup_rate = 70;
    random_order = 1'b1;
    random_traffic = 1'b1;
    idle($urandom_range(300, 100));
    reset_bank(3);
    fetch(0, 5, make_line(600, 3));
    wait_ready();
    for (int s = 0; s < 128; s++) begin
      if (dut.u_tags.u_ram.mem[s] != '0) begin
        fail($sformatf("reset: set %0d not invalidated", s));
      end
    end
    mark();
    drain("reset first");
    expect_counts("reset first", 0, 1, 1, 0);
    test_random(3000, 70, 0);
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rtm_tb_pkg::tag_flip_count = 0;
    reset_bank(4);
    wait_ready();
    $display("cycle %0d: %s", cycle, "test_basic");
    test_basic();
    $display("cycle %0d: %s", cycle, "test_victims");
    test_victims();
    $display("cycle %0d: %s", cycle, "test_full");
    test_full();
    $display("cycle %0d: %s", cycle, "test_parity");
    test_parity();
    for (int offset = 1; offset < 5; offset++) begin
      $display("cycle %0d: %s", cycle, "test_evicted_merge");
      test_evicted_merge(offset);
    end
    $display("cycle %0d: %s", cycle, "test_random");
    test_random(20000, 60, 5);
    $display("cycle %0d: %s", cycle, "test_reset");
    test_reset();
    finish_test();
  end

endmodule
