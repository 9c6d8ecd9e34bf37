module rtm_lane
  import rtm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // pipe request port
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [LINE_W-1:0]   req_line,
  input  logic [RAY_W-1:0]    req_ray,
  input  logic                port_enable,
  input  logic                banks_ready,
  input  logic                block,

  // translation compare, one cycle ahead
  output logic [PAGE_W-1:0]         staged_page,
  output logic [PAGE_W-1:0]         port_page,
  input  logic [XLATE_ENTRIES-1:0]  staged_match,
  input  logic [XLATE_ENTRIES-1:0]  port_match,
  output logic [XLATE_ENTRIES-1:0]  lookup_match,
  input  logic [FRAME_W-1:0]        lookup_frame,

  // response taken in this cycle
  input  logic                resp_usable,
  input  logic [PAGE_W-1:0]   resp_next_page,
  input  logic [FRAME_W-1:0]  resp_frame,
  input  logic                resp_fault,

  // scheduler
  output logic                s1_valid,
  output logic [1:0]          s1_bank,
  output logic [SET_W-1:0]    s1_set,
  output logic [TAG_W-1:0]    s1_tag,
  output logic [RAY_W-1:0]    s1_ray,
  output logic                s1_replay,
  input  logic                s1_grant,
  output logic                lane_granted,
  output logic                lane_reentry,
  output logic                lane_replay,
  output logic                lane_first_replay,

  // miss queue
  output logic                alloc_want,
  output logic                alloc_fault,
  output logic                alloc_replay,
  output logic [LINE_W-1:0]   alloc_line,
  output logic [RAY_W-1:0]    alloc_ray,
  output logic [4:0]          alloc_frozen,
  input  logic                alloc_grant,
  input  logic                admit_fresh,
  output logic                owner_release,
  output logic                owner_wait,
  output logic                owner_fault,
  output logic [2:0]          owner_index,
  input  logic                reenter_pending,
  input  logic                reenter_valid,
  input  logic [2:0]          reenter_index,
  input  logic [LINE_W-1:0]   reenter_line,
  input  logic [PAGE_W-1:0]   reenter_page,
  input  logic [RAY_W-1:0]    reenter_ray,
  input  logic                reenter_replay,
  input  logic [4:0]          reenter_frozen,
  output logic                reenter_take,

  // frozen-ray table
  input  logic                replay_want,
  input  logic [4:0]          replay_index,
  input  logic [LINE_W-1:0]   replay_line,
  input  logic [RAY_W-1:0]    replay_ray,
  output logic                replay_take,
  output logic                replay_leave,
  output logic                replay_retry,
  output logic                refreeze,
  output logic [4:0]          lane_frozen,

  output logic                lane_free,
  output logic                count_miss
);

  // stage-1 register
  logic               valid;
  logic [LINE_W-1:0]  line;
  logic [RAY_W-1:0]   ray;
  logic               reentry;
  logic               replay;
  logic [2:0]         queue_index;
  logic [4:0]         frozen_index;
  logic               counted;

  // side register
  logic               side_valid;
  logic [LINE_W-1:0]  side_line;
  logic [RAY_W-1:0]   side_ray;

  // translation
  logic               resp_match;
  logic               lookup_hit;
  logic               direct;
  logic               direct_ok;
  logic               fault_path;
  logic               miss_path;

  assign lookup_hit = |lookup_match;
  assign direct = resp_usable && resp_match;
  assign direct_ok = direct && !resp_fault;
  assign fault_path = !lookup_hit && direct && resp_fault;
  assign miss_path = !lookup_hit && !direct;

  assign s1_valid = valid && (lookup_hit || direct_ok);
  assign s1_bank = line[1:0];
  assign s1_set = line[8:2];
  assign s1_tag = {(lookup_hit ? lookup_frame : resp_frame), line[9]};
  assign s1_ray = ray;
  assign s1_replay = replay;

  // outcome of the stage-1 request
  logic side_move;
  logic leave;

  assign lane_granted = s1_valid && s1_grant;
  assign lane_reentry = valid && reentry;
  assign lane_replay = valid && replay;
  assign lane_first_replay = valid && replay && !reentry;

  assign alloc_want = valid && !reentry && (miss_path || (fault_path && !replay));
  assign alloc_fault = fault_path;
  assign alloc_replay = replay;
  assign alloc_line = line;
  assign alloc_ray = ray;
  assign alloc_frozen = frozen_index;

  assign owner_index = queue_index;
  assign owner_release = valid && reentry && fault_path && replay;
  assign owner_wait = valid && reentry && miss_path;
  assign owner_fault = valid && reentry && fault_path && !replay;

  assign lane_frozen = frozen_index;
  assign refreeze = valid && replay && fault_path;
  assign replay_retry = valid && replay && !reentry && miss_path && !alloc_grant;

  assign side_move = valid && !replay && !reentry && alloc_want && !alloc_grant && !side_valid;

  assign leave = owner_release || owner_wait || owner_fault || refreeze || replay_retry
                 || alloc_grant || side_move;

  assign replay_leave = lane_first_replay && (refreeze || alloc_grant);

  assign count_miss = valid && !counted && !reentry && !lookup_hit
                      && (direct_ok || refreeze || alloc_grant || side_move);

  // loading
  logic transfer;
  logic internal_free;
  logic load_side;
  logic load;
  logic side_valid_next;
  logic ready_base;

  assign lane_free = !valid;
  assign transfer = req_valid && req_ready;
  assign internal_free = !valid && !transfer;
  assign reenter_take = internal_free && reenter_valid;
  assign replay_take = internal_free && !reenter_valid && replay_want;
  assign load_side = internal_free && !reenter_valid && !replay_want && side_valid && admit_fresh;

  assign load = transfer || reenter_take || replay_take || load_side;

  // page held next cycle
  // the compare against the entries and the response head runs a cycle early and is registered
  // with the request. a re-entry is known late, so it selects last.
  logic [PAGE_W-1:0] held_page;

  always_comb begin
    if (valid) begin
      held_page = line[LINE_W-1:LINE_W-PAGE_W];
    end else if (replay_want) begin
      held_page = replay_line[LINE_W-1:LINE_W-PAGE_W];
    end else if (side_valid && admit_fresh) begin
      held_page = side_line[LINE_W-1:LINE_W-PAGE_W];
    end else begin
      held_page = line[LINE_W-1:LINE_W-PAGE_W];
    end
  end

  assign staged_page = (reenter_valid && !valid) ? reenter_page : held_page;
  assign port_page = req_line[LINE_W-1:LINE_W-PAGE_W];

  // both results are registered, and the port transfer, which arrives late from the pipe,
  // selects between them after the register
  logic [XLATE_ENTRIES-1:0] port_lookup;
  logic [XLATE_ENTRIES-1:0] staged_lookup;
  logic                     port_resp_match;
  logic                     staged_resp_match;
  logic                     took_port;

  always_ff @(posedge clk) begin
    port_lookup <= port_match;
    staged_lookup <= staged_match;
    port_resp_match <= (resp_next_page == port_page);
    staged_resp_match <= (resp_next_page == staged_page);
    took_port <= transfer;
  end

  assign lookup_match = took_port ? port_lookup : staged_lookup;
  assign resp_match = took_port ? port_resp_match : staged_resp_match;

  assign side_valid_next = side_move || (side_valid && !load_side);
  assign ready_base = banks_ready && port_enable && !block && !side_valid_next && !reenter_pending
                      && !replay_want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      side_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      side_valid <= side_valid_next;

      // the grant arrives late, so it only selects between finished terms
      if (valid) begin
        valid <= !leave && !lane_granted;
        req_ready <= ready_base && (leave || lane_granted);
      end else begin
        valid <= load;
        req_ready <= ready_base && !load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      line <= req_line;
      ray <= req_ray;
      reentry <= 1'b0;
      replay <= 1'b0;
      counted <= 1'b0;
    end else if (reenter_take) begin
      line <= reenter_line;
      ray <= reenter_ray;
      reentry <= 1'b1;
      replay <= reenter_replay;
      queue_index <= reenter_index;
      frozen_index <= reenter_frozen;
      counted <= 1'b1;
    end else if (replay_take) begin
      line <= replay_line;
      ray <= replay_ray;
      reentry <= 1'b0;
      replay <= 1'b1;
      frozen_index <= replay_index;
      counted <= 1'b0;
    end else if (load_side) begin
      line <= side_line;
      ray <= side_ray;
      reentry <= 1'b0;
      replay <= 1'b0;
      counted <= 1'b1;
    end else if (count_miss) begin
      counted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (side_move) begin
      side_line <= line;
      side_ray <= ray;
    end
  end

endmodule
