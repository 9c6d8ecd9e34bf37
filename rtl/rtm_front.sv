module rtm_front
  import rtm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // pipe requests
  input  logic                          pipe0_req_valid,
  output logic                          pipe0_req_ready,
  input  logic [LINE_W-1:0]             pipe0_req_line,
  input  logic [RAY_W-1:0]              pipe0_req_ray,
  input  logic                          pipe1_req_valid,
  output logic                          pipe1_req_ready,
  input  logic [LINE_W-1:0]             pipe1_req_line,
  input  logic [RAY_W-1:0]              pipe1_req_ray,

  // spill
  input  logic                          spill_valid,
  output logic                          spill_ready,
  input  logic                          spill_pipe,
  input  logic [RAY_W-1:0]              spill_ray,
  input  logic [BEAT_W-1:0]             spill_data,
  input  logic                          spill_last,

  // mmu
  output logic                          mmu_req_valid,
  input  logic                          mmu_req_ready,
  output logic [PAGE_W-1:0]             mmu_req_page,
  input  logic                          mmu_resp_valid,
  input  logic [FRAME_W-1:0]            mmu_resp_frame,
  input  logic                          mmu_resp_fault,
  input  logic [SLOT_W-1:0]             mmu_resp_slot,

  // fault resolution
  input  logic                          fault_resolve_valid,
  input  logic [SLOT_W-1:0]             fault_resolve_slot,

  // control
  input  logic                          port_enable,
  input  logic [4:0]                    timeout_exp,
  input  logic                          invalidate,
  output logic                          invalidate_done,
  input  logic                          banks_ready,

  // stage 1 to the scheduler
  output logic [PIPES-1:0]              s1_valid,
  output logic [PIPES-1:0][1:0]         s1_bank,
  output logic [PIPES-1:0][SET_W-1:0]   s1_set,
  output logic [PIPES-1:0][TAG_W-1:0]   s1_tag,
  output logic [PIPES-1:0][RAY_W-1:0]   s1_ray,
  output logic [PIPES-1:0]              s1_replay,
  input  logic [PIPES-1:0]              s1_grant,
  input  logic [PIPES-1:0]              s1_block,

  // side returns
  output logic [PIPES-1:0]              side_ask,
  output logic [PIPES-1:0]              side_ask_two,
  input  logic [PIPES-1:0]              side_grant,
  output logic [PIPES-1:0]              side_ret_valid,
  output logic [PIPES-1:0][1:0]         side_ret_kind,
  output logic [PIPES-1:0][RAY_W-1:0]   side_ret_ray,
  output logic [PIPES-1:0][NODE_W-1:0]  side_ret_data,

  // events
  output logic [1:0]                    count_xlate_miss,
  output logic [1:0]                    count_fault,
  output logic [1:0]                    count_replay,
  output logic                          spill_error
);

  // translation cache
  logic [PIPES-1:0][PAGE_W-1:0]         staged_page;
  logic [PIPES-1:0][PAGE_W-1:0]         port_page;
  logic [PIPES-1:0][XLATE_ENTRIES-1:0]  staged_match;
  logic [PIPES-1:0][XLATE_ENTRIES-1:0]  port_match;
  logic [PIPES-1:0][XLATE_ENTRIES-1:0]  lookup_match;
  logic [PIPES-1:0][FRAME_W-1:0]        lookup_frame;
  logic                          fill_valid;
  logic [PAGE_W-1:0]             fill_page;
  logic [FRAME_W-1:0]            fill_frame;
  logic                          clear;

  rtm_xlate u_xlate (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .staged_page (staged_page),
    .port_page   (port_page),
    .staged_match(staged_match),
    .port_match  (port_match),
    .lookup_match(lookup_match),
    .lookup_frame(lookup_frame),
    .fill_valid  (fill_valid),
    .fill_page   (fill_page),
    .fill_frame  (fill_frame),
    .clear       (clear)
  );

  // miss queue and mmu port
  logic                          resp_usable;
  logic [PAGE_W-1:0]             resp_next_page;
  logic [FRAME_W-1:0]            resp_frame;
  logic                          resp_fault;
  logic [SLOT_W-1:0]             resp_slot;
  logic                          resp_resolved;
  logic                          resolve_valid;
  logic [SLOT_W-1:0]             resolve_slot;
  logic [PIPES-1:0]              alloc_want;
  logic [PIPES-1:0]              alloc_fault;
  logic [PIPES-1:0]              alloc_replay;
  logic [PIPES-1:0][LINE_W-1:0]  alloc_line;
  logic [PIPES-1:0][RAY_W-1:0]   alloc_ray;
  logic [PIPES-1:0][4:0]         alloc_frozen;
  logic [PIPES-1:0]              alloc_grant;
  logic                          admit_fresh;
  logic [PIPES-1:0]              owner_release;
  logic [PIPES-1:0]              owner_wait;
  logic [PIPES-1:0]              owner_fault;
  logic [PIPES-1:0][2:0]         owner_index;
  logic [PIPES-1:0]              lane_free;
  logic [PIPES-1:0]              reenter_pending;
  logic [PIPES-1:0]              reenter_valid;
  logic [PIPES-1:0][PAGE_W-1:0]  reenter_page;
  logic [PIPES-1:0]              reenter_take;
  logic                          move_valid;
  logic                          move_room;
  logic [PIPES-1:0]              lane_granted;
  logic [PIPES-1:0]              lane_reentry;
  logic [PIPES-1:0]              lane_replay;
  logic [PIPES-1:0]              lane_first_replay;
  logic [2:0]                    out_index;
  logic                          out_pipe;
  logic [RAY_W-1:0]              out_ray;
  logic [LINE_W-1:0]             out_line;
  logic                          out_replay;
  logic [4:0]                    out_frozen;
  logic [SLOT_W-1:0]             out_slot;

  rtm_xmq u_xmq (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .mmu_req_valid       (mmu_req_valid),
    .mmu_req_ready       (mmu_req_ready),
    .mmu_req_page        (mmu_req_page),
    .mmu_resp_valid      (mmu_resp_valid),
    .mmu_resp_frame      (mmu_resp_frame),
    .mmu_resp_fault      (mmu_resp_fault),
    .mmu_resp_slot       (mmu_resp_slot),
    .fault_resolve_valid (fault_resolve_valid),
    .fault_resolve_slot  (fault_resolve_slot),
    .invalidate          (invalidate),
    .invalidate_done     (invalidate_done),
    .resp_usable         (resp_usable),
    .resp_next_page      (resp_next_page),
    .resp_frame          (resp_frame),
    .resp_fault          (resp_fault),
    .resp_slot           (resp_slot),
    .resp_resolved       (resp_resolved),
    .resolve_valid       (resolve_valid),
    .resolve_slot        (resolve_slot),
    .fill_valid          (fill_valid),
    .fill_page           (fill_page),
    .fill_frame          (fill_frame),
    .clear               (clear),
    .alloc_want          (alloc_want),
    .alloc_fault         (alloc_fault),
    .alloc_replay        (alloc_replay),
    .alloc_line          (alloc_line),
    .alloc_ray           (alloc_ray),
    .alloc_frozen        (alloc_frozen),
    .alloc_grant         (alloc_grant),
    .admit_fresh         (admit_fresh),
    .owner_release       (owner_release),
    .owner_wait          (owner_wait),
    .owner_fault         (owner_fault),
    .owner_index         (owner_index),
    .lane_granted        (lane_granted),
    .lane_reentry        (lane_reentry),
    .lane_free           (lane_free),
    .reenter_pending     (reenter_pending),
    .reenter_valid       (reenter_valid),
    .reenter_page        (reenter_page),
    .reenter_take        (reenter_take),
    .move_valid          (move_valid),
    .move_room           (move_room),
    .out_index           (out_index),
    .out_pipe            (out_pipe),
    .out_ray             (out_ray),
    .out_line            (out_line),
    .out_replay          (out_replay),
    .out_frozen          (out_frozen),
    .out_slot            (out_slot)
  );

  // frozen-ray table
  logic [PIPES-1:0]              replay_want;
  logic [4:0]                    replay_index;
  logic [LINE_W-1:0]             replay_line;
  logic [RAY_W-1:0]              replay_ray;
  logic [PIPES-1:0]              replay_take;
  logic [PIPES-1:0]              replay_leave;
  logic [PIPES-1:0]              replay_retry;
  logic [PIPES-1:0]              refreeze;
  logic [PIPES-1:0][4:0]         lane_frozen;
  logic                          replay_start;

  rtm_freeze u_freeze (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .banks_ready       (banks_ready),
    .timeout_exp       (timeout_exp),
    .spill_valid       (spill_valid),
    .spill_ready       (spill_ready),
    .spill_pipe        (spill_pipe),
    .spill_ray         (spill_ray),
    .spill_data        (spill_data),
    .spill_last        (spill_last),
    .spill_error       (spill_error),
    .resolve_valid     (resolve_valid),
    .resolve_slot      (resolve_slot),
    .resp_slot         (resp_slot),
    .resp_resolved     (resp_resolved),
    .move_valid        (move_valid),
    .move_replay       (out_replay),
    .move_frozen       (out_frozen),
    .move_pipe         (out_pipe),
    .move_ray          (out_ray),
    .move_line         (out_line),
    .move_slot         (out_slot),
    .move_room         (move_room),
    .replay_want       (replay_want),
    .replay_index      (replay_index),
    .replay_line       (replay_line),
    .replay_ray        (replay_ray),
    .replay_take       (replay_take),
    .replay_leave      (replay_leave),
    .lane_granted      (lane_granted),
    .lane_first_replay (lane_first_replay),
    .lane_replay       (lane_replay),
    .replay_retry      (replay_retry),
    .refreeze          (refreeze),
    .lane_frozen       (lane_frozen),
    .side_ask          (side_ask),
    .side_ask_two      (side_ask_two),
    .side_grant        (side_grant),
    .side_ret_valid    (side_ret_valid),
    .side_ret_kind     (side_ret_kind),
    .side_ret_ray      (side_ret_ray),
    .side_ret_data     (side_ret_data),
    .replay_start      (replay_start)
  );

  // lanes
  logic [PIPES-1:0]              req_valid;
  logic [PIPES-1:0]              req_ready;
  logic [PIPES-1:0][LINE_W-1:0]  req_line;
  logic [PIPES-1:0][RAY_W-1:0]   req_ray;
  logic [PIPES-1:0]              count_miss;

  assign req_valid = {pipe1_req_valid, pipe0_req_valid};
  assign req_line = {pipe1_req_line, pipe0_req_line};
  assign req_ray = {pipe1_req_ray, pipe0_req_ray};
  assign pipe0_req_ready = req_ready[0];
  assign pipe1_req_ready = req_ready[1];

  for (genvar p = 0; p < PIPES; p++) begin : g_lane
    rtm_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .req_valid         (req_valid[p]),
      .req_ready         (req_ready[p]),
      .req_line          (req_line[p]),
      .req_ray           (req_ray[p]),
      .port_enable       (port_enable),
      .banks_ready       (banks_ready),
      .block             (s1_block[p]),
      .staged_page       (staged_page[p]),
      .port_page         (port_page[p]),
      .staged_match      (staged_match[p]),
      .port_match        (port_match[p]),
      .lookup_match      (lookup_match[p]),
      .lookup_frame      (lookup_frame[p]),
      .resp_usable       (resp_usable),
      .resp_next_page    (resp_next_page),
      .resp_frame        (resp_frame),
      .resp_fault        (resp_fault),
      .s1_valid          (s1_valid[p]),
      .s1_bank           (s1_bank[p]),
      .s1_set            (s1_set[p]),
      .s1_tag            (s1_tag[p]),
      .s1_ray            (s1_ray[p]),
      .s1_replay         (s1_replay[p]),
      .s1_grant          (s1_grant[p]),
      .lane_granted      (lane_granted[p]),
      .lane_reentry      (lane_reentry[p]),
      .lane_replay       (lane_replay[p]),
      .lane_first_replay (lane_first_replay[p]),
      .alloc_want        (alloc_want[p]),
      .alloc_fault       (alloc_fault[p]),
      .alloc_replay      (alloc_replay[p]),
      .alloc_line        (alloc_line[p]),
      .alloc_ray         (alloc_ray[p]),
      .alloc_frozen      (alloc_frozen[p]),
      .alloc_grant       (alloc_grant[p]),
      .admit_fresh       (admit_fresh),
      .owner_release     (owner_release[p]),
      .owner_wait        (owner_wait[p]),
      .owner_fault       (owner_fault[p]),
      .owner_index       (owner_index[p]),
      .reenter_pending   (reenter_pending[p]),
      .reenter_valid     (reenter_valid[p]),
      .reenter_index     (out_index),
      .reenter_line      (out_line),
      .reenter_page      (reenter_page[p]),
      .reenter_ray       (out_ray),
      .reenter_replay    (out_replay),
      .reenter_frozen    (out_frozen),
      .reenter_take      (reenter_take[p]),
      .replay_want       (replay_want[p]),
      .replay_index      (replay_index),
      .replay_line       (replay_line),
      .replay_ray        (replay_ray),
      .replay_take       (replay_take[p]),
      .replay_leave      (replay_leave[p]),
      .replay_retry      (replay_retry[p]),
      .refreeze          (refreeze[p]),
      .lane_frozen       (lane_frozen[p]),
      .lane_free         (lane_free[p]),
      .count_miss        (count_miss[p])
    );
  end

  // event counts, registered to keep them off the stage-1 path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_xlate_miss <= '0;
      count_fault <= '0;
      count_replay <= '0;
    end else begin
      count_xlate_miss <= {1'b0, count_miss[0]} + {1'b0, count_miss[1]};
      count_fault <= {1'b0, move_valid} + {1'b0, refreeze[0]} + {1'b0, refreeze[1]};
      count_replay <= {1'b0, replay_start};
    end
  end

endmodule
