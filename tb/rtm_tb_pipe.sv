module rtm_tb_pipe #(
  parameter bit PIPE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [42:0]  req_line,
  output logic [6:0]   req_ray,
  input  logic         ret_valid,
  input  logic [255:0] ret_data,
  input  logic [6:0]   ret_ray,
  input  logic [1:0]   ret_kind,
  input  logic         ret_last,
  output logic         ret_credit
);

  import rtm_pkg::*;
  import rtm_ref_pkg::*;

  localparam int DEPTH = 16;
  localparam longint unsigned FETCH_AGE_LIMIT = 6000;

  typedef struct {
    logic [6:0]  ray;
    logic [42:0] line;
    longint unsigned at;
  } fetch_t;

  fetch_t queue [$];

  // knobs set by the test
  int unsigned drain_percent = 100;
  int unsigned hold_percent = 0;
  bit check_fault_cause = 1'b1;

  // credits and buffer
  bit ready_seen = 1'b0;
  int unsigned credits_owed = 0;
  longint unsigned credits_sent = 0;
  longint unsigned credits_usable = 0;
  longint unsigned beats = 0;
  int unsigned buffered = 0;

  // return being received
  bit open = 1'b0;
  logic [1:0] open_kind;
  logic [6:0] open_ray;
  logic [255:0] open_beat;

  bit transfer_last = 1'b0;
  longint unsigned transfers = 0;
  longint unsigned last_transfer_cycle = 0;
  longint unsigned ready_rise_cycle = 0;

  function automatic void push(logic [6:0] ray, logic [42:0] line, longint unsigned at = 0);
    fetch_t entry;
    entry.ray = ray;
    entry.line = line;
    entry.at = at;
    ray_queued[PIPE][ray] = 1'b1;
    queue.push_back(entry);
  endfunction

  function automatic int free_ray();
    int start;
    start = $urandom_range(RAYS - 1);
    for (int i = 0; i < RAYS; i++) begin
      int r;
      r = (start + i) % RAYS;
      if (ray_state[PIPE][r] == RAY_IDLE && !ray_queued[PIPE][r]) begin
        return r;
      end
    end
    return -1;
  endfunction

  function automatic bit idle();
    if (queue.size() != 0 || open) begin
      return 1'b0;
    end
    for (int r = 0; r < RAYS; r++) begin
      if (ray_state[PIPE][r] != RAY_IDLE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int busy_rays();
    int count;
    count = 0;
    for (int r = 0; r < RAYS; r++) begin
      if (ray_state[PIPE][r] != RAY_IDLE || ray_queued[PIPE][r]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string name(logic [6:0] ray);
    return $sformatf("pipe %0d ray %0d", PIPE, ray);
  endfunction

  function automatic void take_node(logic [6:0] ray, logic [511:0] data);
    if (ray_state[PIPE][ray] == RAY_FROZEN) begin
      fail($sformatf("%s: node before the stack return of a faulted fetch", name(ray)));
    end else if (ray_state[PIPE][ray] != RAY_FETCH) begin
      fail($sformatf("%s: node with no fetch in flight", name(ray)));
    end else begin
      if (!node_matches(ray_line[PIPE][ray], data, ray_attempt[PIPE][ray])) begin
        fail($sformatf("%s: node data wrong for line %h (%s)", name(ray), ray_line[PIPE][ray], describe_node(ray_line[PIPE][ray], data)));
      end
      ray_state[PIPE][ray] = RAY_IDLE;
      nodes++;
    end
  endfunction

  function automatic void take_stack(logic [6:0] ray, logic [511:0] data);
    if (ray_state[PIPE][ray] != RAY_FROZEN) begin
      fail($sformatf("%s: stack return without a fault notice", name(ray)));
    end else if (!ray_stack_sent[PIPE][ray]) begin
      fail($sformatf("%s: stack returned before it was spilled", name(ray)));
    end else begin
      if (data != ray_stack[PIPE][ray]) begin
        fail($sformatf("%s: stack data differs from the spilled stack", name(ray)));
      end

      // time-out replays
      if (timeout_exponent >= 0) begin
        longint unsigned frozen;
        longint unsigned stack_in;
        frozen = ray_notice[PIPE][ray];
        stack_in = ray_stack_in[PIPE][ray] > frozen ? ray_stack_in[PIPE][ray] : frozen;
        if ((timeout_early_check && cycle + 16 < frozen + (64'd1 << timeout_exponent)) || cycle > stack_in + (64'd1 << (timeout_exponent + 1)) + timeout_slack) begin
          fail($sformatf("%s: stack back %0d cycles after the notice and %0d after the spill, outside the time-out",
                         name(ray), cycle - frozen, cycle - stack_in));
        end
      end
      ray_state[PIPE][ray] = RAY_FETCH;
      ray_stack_back[PIPE][ray] = cycle;
      ray_attempt[PIPE][ray] = cycle > 16 ? cycle - 16 : 0;
      stacks++;
    end
  endfunction

  function automatic void take_notice(logic [6:0] ray);
    logic [32:0] page;
    stack_t stack;
    if (ray_state[PIPE][ray] != RAY_FETCH) begin
      fail($sformatf("%s: fault notice with no fetch in flight", name(ray)));
      return;
    end
    page = ray_line[PIPE][ray][42:10];
    if (check_fault_cause && pages.exists(page) && pages[page].present && pages[page].since < ray_attempt[PIPE][ray]) begin
      fail($sformatf("%s: fault notice for page %h, mapped before the fetch began", name(ray), page));
    end
    ray_state[PIPE][ray] = RAY_FROZEN;
    ray_notice[PIPE][ray] = cycle;
    ray_stack[PIPE][ray] = random_wide();
    ray_stack_sent[PIPE][ray] = 1'b0;
    notices++;
    stack.pipe = PIPE;
    stack.ray = ray;
    stack.data = ray_stack[PIPE][ray];
    stack.bogus = 1'b0;
    spill_queue.push_back(stack);
  endfunction

  function automatic void reset_state();
    queue.delete();
    clear_rays(PIPE);
    ready_seen = 1'b0;
    credits_owed = 0;
    credits_sent = 0;
    credits_usable = 0;
    beats = 0;
    buffered = 0;
    open = 1'b0;
    transfer_last = 1'b0;
  endfunction

  initial begin
    req_valid = 1'b0;
    req_line = '0;
    req_ray = '0;
    ret_credit = 1'b0;
    clear_rays(PIPE);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_state();
      req_valid <= 1'b0;
      ret_credit <= 1'b0;
    end else begin
      bit transfer;
      longint unsigned usable;

      // request port
      transfer = req_valid && req_ready;
      if (transfer_last && req_ready) begin
        fail($sformatf("pipe %0d: ready high in the cycle after a transfer", PIPE));
      end
      transfer_last = transfer;
      if (req_ready && !ready_seen) begin
        ready_seen = 1'b1;
        credits_owed += DEPTH;
        ready_rise_cycle = cycle;
      end
      if (transfer) begin
        if (ray_state[PIPE][req_ray] != RAY_IDLE) begin
          fail($sformatf("%s: bench issued a second fetch", name(req_ray)));
        end
        ray_state[PIPE][req_ray] = RAY_FETCH;
        ray_line[PIPE][req_ray] = req_line;
        ray_issue[PIPE][req_ray] = cycle;
        ray_attempt[PIPE][req_ray] = cycle;
        ray_queued[PIPE][req_ray] = 1'b0;
        transfers++;
        if (trace) begin
          $display("%0d %s fetch line %h", cycle, name(req_ray), req_line);
        end
        last_transfer_cycle = cycle;
        void'(queue.pop_front());
      end
      if (!req_valid || transfer) begin
        if (queue.size() != 0 && queue[0].at <= cycle && ray_state[PIPE][queue[0].ray] == RAY_IDLE && $urandom_range(99) >= hold_percent) begin
          req_valid <= 1'b1;
          req_line <= queue[0].line;
          req_ray <= queue[0].ray;
        end else begin
          req_valid <= 1'b0;
        end
      end

      // return port, with credits sent two or more edges earlier
      usable = credits_usable;
      credits_usable = credits_sent;
      if (open) begin
        if (!ret_valid) begin
          fail($sformatf("%s: second beat missing in the cycle after the first", name(open_ray)));
        end else if (ret_ray != open_ray || ret_kind != open_kind || !ret_last) begin
          fail($sformatf("%s: second beat differs in ray, kind or last", name(open_ray)));
        end else if (open_kind == RET_NODE) begin
          take_node(open_ray, {ret_data, open_beat});
        end else begin
          take_stack(open_ray, {ret_data, open_beat});
        end
        open = 1'b0;
      end else if (ret_valid) begin
        case (ret_kind)
          RET_FAULT: begin
            if (!ret_last || ret_data != '0) begin
              fail($sformatf("%s: fault notice without last or with data", name(ret_ray)));
            end
            take_notice(ret_ray);
          end
          RET_NODE, RET_STACK: begin
            if (ret_last) begin
              fail($sformatf("%s: last on the first beat of a two-beat return", name(ret_ray)));
            end
            if (beats + 2 > usable) begin
              fail($sformatf("pipe %0d: two-beat return started with fewer than two credits", PIPE));
            end
            if (ret_kind == RET_NODE && ray_state[PIPE][ret_ray] == RAY_FETCH) begin
              ray_latency[PIPE][ret_ray] = int'(cycle - ray_issue[PIPE][ret_ray]);
            end
            open = 1'b1;
            open_kind = ret_kind;
            open_ray = ret_ray;
            open_beat = ret_data;
          end
          default: begin
            fail($sformatf("pipe %0d: return kind 3", PIPE));
          end
        endcase
      end
      if (ret_valid && trace) begin
        $display("%0d %s return kind %0d last %0d", cycle, name(ret_ray), ret_kind, ret_last);
      end
      if (ret_valid) begin
        beats++;
        buffered++;
        if (beats > usable) begin
          fail($sformatf("pipe %0d: beat without a credit", PIPE));
        end
      end

      // buffer drain and credits
      if (buffered > 0 && $urandom_range(99) < drain_percent) begin
        buffered--;
        credits_owed++;
      end
      if (credits_owed > 0) begin
        ret_credit <= 1'b1;
        credits_owed--;
        credits_sent++;
      end else begin
        ret_credit <= 1'b0;
      end

      // fetch age
      if (cycle % 256 == 0) begin
        for (int r = 0; r < RAYS; r++) begin
          if (ray_state[PIPE][r] == RAY_FETCH && cycle - ray_attempt[PIPE][r] > FETCH_AGE_LIMIT) begin
            fail($sformatf("%s: fetch of line %h has no outcome after %0d cycles", name(7'(r)), ray_line[PIPE][r], FETCH_AGE_LIMIT));
            ray_attempt[PIPE][r] = cycle;
          end
        end
      end
    end
  end

endmodule
