module rtm_xmq
  import rtm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // mmu
  output logic                            mmu_req_valid,
  input  logic                            mmu_req_ready,
  output logic [PAGE_W-1:0]               mmu_req_page,
  input  logic                            mmu_resp_valid,
  input  logic [FRAME_W-1:0]              mmu_resp_frame,
  input  logic                            mmu_resp_fault,
  input  logic [SLOT_W-1:0]               mmu_resp_slot,

  // fault resolution and invalidate
  input  logic                            fault_resolve_valid,
  input  logic [SLOT_W-1:0]               fault_resolve_slot,
  input  logic                            invalidate,
  output logic                            invalidate_done,

  // response taken in this cycle
  output logic                            resp_usable,
  output logic [PAGE_W-1:0]               resp_next_page,
  output logic [FRAME_W-1:0]              resp_frame,
  output logic                            resp_fault,
  output logic [SLOT_W-1:0]               resp_slot,
  output logic                            resp_resolved,
  output logic                            resolve_valid,
  output logic [SLOT_W-1:0]               resolve_slot,

  // translation cache fill
  output logic                            fill_valid,
  output logic [PAGE_W-1:0]               fill_page,
  output logic [FRAME_W-1:0]              fill_frame,
  output logic                            clear,

  // stage-1 requests that take a new entry
  input  logic [PIPES-1:0]                alloc_want,
  input  logic [PIPES-1:0]                alloc_fault,
  input  logic [PIPES-1:0]                alloc_replay,
  input  logic [PIPES-1:0][LINE_W-1:0]    alloc_line,
  input  logic [PIPES-1:0][RAY_W-1:0]     alloc_ray,
  input  logic [PIPES-1:0][4:0]           alloc_frozen,
  output logic [PIPES-1:0]                alloc_grant,
  output logic                            admit_fresh,

  // stage-1 requests that own an entry
  input  logic [PIPES-1:0]                owner_release,
  input  logic [PIPES-1:0]                owner_wait,
  input  logic [PIPES-1:0]                owner_fault,
  input  logic [PIPES-1:0][2:0]           owner_index,
  input  logic [PIPES-1:0]                lane_granted,
  input  logic [PIPES-1:0]                lane_reentry,

  // re-entries
  input  logic [PIPES-1:0]                lane_free,
  output logic [PIPES-1:0]                reenter_pending,
  output logic [PIPES-1:0]                reenter_valid,
  output logic [PIPES-1:0][PAGE_W-1:0]    reenter_page,
  input  logic [PIPES-1:0]                reenter_take,

  // faulted requests to the frozen-ray table
  output logic                            move_valid,
  input  logic                            move_room,

  // entry read by a re-entry or a move
  output logic [2:0]                      out_index,
  output logic                            out_pipe,
  output logic [RAY_W-1:0]                out_ray,
  output logic [LINE_W-1:0]               out_line,
  output logic                            out_replay,
  output logic [4:0]                      out_frozen,
  output logic [SLOT_W-1:0]               out_slot
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] WAIT = 3'd1;
  localparam logic [2:0] REENTER = 3'd2;
  localparam logic [2:0] IN_LANE = 3'd3;
  localparam logic [2:0] FAULTED = 3'd4;

  // boundary registers
  logic                response_valid;
  logic [FRAME_W-1:0]  response_frame;
  logic                response_fault;
  logic [SLOT_W-1:0]   response_slot;
  logic                invalidate_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      resolve_valid <= 1'b0;
      invalidate_now <= 1'b0;
      invalidate_done <= 1'b0;
    end else begin
      response_valid <= mmu_resp_valid;
      resolve_valid <= fault_resolve_valid;
      invalidate_now <= invalidate;
      invalidate_done <= invalidate_now;
    end
  end

  always_ff @(posedge clk) begin
    response_frame <= mmu_resp_frame;
    response_fault <= mmu_resp_fault;
    response_slot <= mmu_resp_slot;
    resolve_slot <= fault_resolve_slot;
  end

  // outstanding pages, in request order
  logic [3:0][PAGE_W-1:0] outstanding_page;
  logic [3:0]             outstanding_valid;
  logic [3:0]             outstanding_mark;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic                   head_mark;
  logic                   load;

  // a response taken in the cycle of the clear counts as marked
  assign head_mark = outstanding_mark[head] || invalidate_now;

  assign resp_usable = response_valid && !head_mark;
  assign resp_frame = response_frame;
  assign resp_fault = response_fault;
  assign resp_slot = response_slot;
  assign resp_resolved = resolve_valid && (resolve_slot == response_slot);

  assign fill_valid = response_valid && !head_mark && !response_fault;
  assign fill_page = outstanding_page[head];
  assign fill_frame = response_frame;
  assign clear = invalidate_now;

  // page of the response that can be taken next cycle
  // a page loaded this cycle cannot be answered before the cycle after next, so no bypass
  logic [1:0] head_next;

  assign head_next = head + {1'b0, response_valid};
  assign resp_next_page = outstanding_page[head_next];

  // queue entries
  logic [XMQ_ENTRIES-1:0][2:0]         state;
  logic [XMQ_ENTRIES-1:0]              requested;
  logic [XMQ_ENTRIES-1:0][1:0]         group;
  logic [XMQ_ENTRIES-1:0][SLOT_W-1:0]  slot;
  logic [XMQ_ENTRIES-1:0]              pipe;
  logic [XMQ_ENTRIES-1:0][RAY_W-1:0]   ray;
  logic [XMQ_ENTRIES-1:0][LINE_W-1:0]  line;
  logic [XMQ_ENTRIES-1:0]              replay;
  logic [XMQ_ENTRIES-1:0][4:0]         frozen;

  logic [XMQ_ENTRIES-1:0]              is_free;
  logic [3:0]                          free_count;
  logic [2:0]                          low_free;
  logic [2:0]                          high_free;

  always_comb begin
    free_count = '0;
    low_free = '0;
    high_free = '0;
    for (int i = XMQ_ENTRIES - 1; i >= 0; i--) begin
      is_free[i] = (state[i] == FREE);
      if (is_free[i]) begin
        low_free = i[2:0];
      end
    end
    for (int i = 0; i < XMQ_ENTRIES; i++) begin
      free_count = free_count + {3'd0, is_free[i]};
      if (is_free[i]) begin
        high_free = i[2:0];
      end
    end
  end

  // a replay may take the last free entry and a new miss must leave one for replays. a fault
  // taken in stage 1 must leave three, so two stay for requests that have not faulted.
  // pipe 1 counts pipe 0 as taking an entry whenever it could, to keep the compare of one lane
  // out of the grant of the other.
  logic [PIPES-1:0][3:0] need;
  logic                  first_may;
  logic [3:0]            free_after;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      if (alloc_replay[p]) begin
        need[p] = 4'd1;
      end else if (alloc_fault[p]) begin
        need[p] = 4'd3;
      end else begin
        need[p] = 4'd2;
      end
    end
    alloc_grant[0] = alloc_want[0] && (free_count >= need[0]);
    first_may = !lane_free[0] && (free_count >= (alloc_replay[0] ? 4'd1 : 4'd2));
    free_after = free_count - {3'd0, first_may};
    alloc_grant[1] = alloc_want[1] && (free_after >= need[1]);
  end

  assign admit_fresh = (free_count >= 4'd2);

  // mmu request for the lowest unasked entry
  // a request is loaded only into an empty request register, so mmu_req_ready, which arrives
  // late from the north edge, reaches nothing but the valid flop
  logic [XMQ_ENTRIES-1:0] unasked;
  logic                   candidate_valid;
  logic [2:0]             candidate;
  logic [PAGE_W-1:0]      candidate_page;
  logic [2:0]             outstanding_count;

  always_comb begin
    candidate_valid = 1'b0;
    candidate = '0;
    for (int i = XMQ_ENTRIES - 1; i >= 0; i--) begin
      unasked[i] = (state[i] == WAIT) && !requested[i];
      if (unasked[i]) begin
        candidate_valid = 1'b1;
        candidate = i[2:0];
      end
    end
  end

  assign candidate_page = line[candidate][LINE_W-1:LINE_W-PAGE_W];
  assign load = candidate_valid && (outstanding_count != 3'd4) && !mmu_req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mmu_req_valid <= 1'b0;
    end else if (load) begin
      mmu_req_valid <= 1'b1;
    end else if (mmu_req_ready) begin
      mmu_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      mmu_req_page <= candidate_page;
    end
  end

  // outstanding fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_valid <= '0;
      outstanding_mark <= '0;
      outstanding_count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (invalidate_now) begin
        outstanding_mark <= outstanding_valid;
      end
      if (response_valid) begin
        outstanding_valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
      if (load) begin
        outstanding_valid[tail] <= 1'b1;
        outstanding_mark[tail] <= invalidate_now;
        tail <= tail + 2'd1;
      end
      outstanding_count <= outstanding_count + {2'd0, load} - {2'd0, response_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      outstanding_page[tail] <= candidate_page;
    end
  end

  // a page joins an unmarked group still outstanding after this cycle
  logic [PIPES-1:0]      join_hit;
  logic [PIPES-1:0][1:0] join_group;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      join_hit[p] = 1'b0;
      join_group[p] = '0;
      for (int k = 0; k < 4; k++) begin
        if (outstanding_valid[k] && !outstanding_mark[k] && !(response_valid && (head == k[1:0]))
            && (outstanding_page[k] == alloc_line[p][LINE_W-1:LINE_W-PAGE_W])) begin
          join_hit[p] = 1'b1;
          join_group[p] = k[1:0];
        end
      end
      if (load && (candidate_page == alloc_line[p][LINE_W-1:LINE_W-PAGE_W])) begin
        join_hit[p] = 1'b1;
        join_group[p] = tail;
      end
    end
  end

  // one read port serves re-entries and moves, lowest entry first
  logic [XMQ_ENTRIES-1:0] resolving;
  logic [XMQ_ENTRIES-1:0] movable;
  logic [XMQ_ENTRIES-1:0] reentering;
  logic                   out_valid;
  logic                   out_reenter;

  always_comb begin
    out_valid = 1'b0;
    out_index = '0;
    reenter_pending = '0;
    for (int i = XMQ_ENTRIES - 1; i >= 0; i--) begin
      resolving[i] = resolve_valid && (resolve_slot == slot[i]);
      movable[i] = (state[i] == FAULTED) && !resolving[i] && (replay[i] || move_room);
      reentering[i] = (state[i] == REENTER) && lane_free[pipe[i]];
      if (movable[i] || reentering[i]) begin
        out_valid = 1'b1;
        out_index = i[2:0];
      end
      if (state[i] == REENTER) begin
        reenter_pending[pipe[i]] = 1'b1;
      end
    end
  end

  assign out_reenter = (state[out_index] == REENTER);
  assign out_pipe = pipe[out_index];
  assign out_ray = ray[out_index];
  assign out_line = line[out_index];
  assign out_replay = replay[out_index];
  assign out_frozen = frozen[out_index];
  assign out_slot = slot[out_index];

  assign move_valid = out_valid && !out_reenter;

  // re-entry of each pipe from its lowest waiting entry, which is the read port's choice whenever
  // reenter_valid is set. move_room comes late from the frozen-ray table, so it meets only the
  // last term, and the page for the early translation compare does not wait for the read port.
  logic [PIPES-1:0]       reenter_found;
  logic [PIPES-1:0][2:0]  reenter_first;
  logic [PIPES-1:0]       reenter_blocked;
  logic [PIPES-1:0]       reenter_blocked_room;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      reenter_found[p] = 1'b0;
      reenter_first[p] = '0;
      reenter_blocked[p] = 1'b0;
      reenter_blocked_room[p] = 1'b0;
      for (int i = 0; i < XMQ_ENTRIES; i++) begin
        if (!reenter_found[p]) begin
          if ((state[i] == REENTER) && (pipe[i] == p[0])) begin
            reenter_found[p] = 1'b1;
            reenter_first[p] = i[2:0];
          end else begin
            reenter_blocked[p] = reenter_blocked[p] || reentering[i]
                                 || ((state[i] == FAULTED) && !resolving[i] && replay[i]);
            reenter_blocked_room[p] = reenter_blocked_room[p]
                                      || ((state[i] == FAULTED) && !resolving[i] && !replay[i]);
          end
        end
      end
      reenter_valid[p] = reenter_found[p] && lane_free[p] && !reenter_blocked[p]
                         && !(move_room && reenter_blocked_room[p]);
      reenter_page[p] = line[reenter_first[p]][LINE_W-1:LINE_W-PAGE_W];
    end
  end

  // entry updates
  logic [XMQ_ENTRIES-1:0]      allocate;
  logic [XMQ_ENTRIES-1:0]      allocate_pipe;
  logic [XMQ_ENTRIES-1:0]      entry_clk;
  logic [PIPES-1:0][2:0]       alloc_index;

  assign alloc_index[0] = low_free;
  assign alloc_index[1] = high_free;

  always_comb begin
    for (int i = 0; i < XMQ_ENTRIES; i++) begin
      allocate[i] = 1'b0;
      allocate_pipe[i] = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        if (alloc_grant[p] && (alloc_index[p] == i[2:0])) begin
          allocate[i] = 1'b1;
          allocate_pipe[i] = p[0];
        end
      end
    end
  end

  for (genvar i = 0; i < XMQ_ENTRIES; i++) begin : g_entry
    logic owner_hit;
    logic owner_pipe;
    logic [PIPES-1:0] owner_here;

    always_comb begin
      owner_hit = 1'b0;
      owner_pipe = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        owner_here[p] = lane_reentry[p] && (owner_index[p] == 3'(i));
        if ((owner_release[p] || owner_wait[p] || owner_fault[p]) && (owner_index[p] == 3'(i))) begin
          owner_hit = 1'b1;
          owner_pipe = p[0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= FREE;
        requested[i] <= 1'b0;
      end else begin
        case (state[i])
          FREE: begin
            if (allocate[i]) begin
              if (alloc_fault[allocate_pipe[i]]) begin
                state[i] <= resp_resolved ? REENTER : FAULTED;
                slot[i] <= response_slot;
              end else begin
                state[i] <= WAIT;
                requested[i] <= join_hit[allocate_pipe[i]];
                group[i] <= join_group[allocate_pipe[i]];
              end
            end
          end
          WAIT: begin
            if (response_valid && requested[i] && (group[i] == head)) begin
              if (head_mark || !response_fault || resp_resolved) begin
                state[i] <= REENTER;
              end else begin
                state[i] <= FAULTED;
                slot[i] <= response_slot;
              end
            end else if (load && !requested[i] && (line[i][LINE_W-1:LINE_W-PAGE_W] == candidate_page)) begin
              requested[i] <= 1'b1;
              group[i] <= tail;
            end
          end
          REENTER: begin
            if (reenter_take[pipe[i]] && (out_index == 3'(i))) begin
              state[i] <= IN_LANE;
            end
          end
          IN_LANE: begin
            if (owner_hit) begin
              if (owner_release[owner_pipe]) begin
                state[i] <= FREE;
              end else if (owner_fault[owner_pipe]) begin
                state[i] <= resp_resolved ? REENTER : FAULTED;
                slot[i] <= response_slot;
              end else begin
                state[i] <= WAIT;
                requested[i] <= join_hit[owner_pipe];
                group[i] <= join_group[owner_pipe];
              end
            end
          end
          FAULTED: begin
            if (resolving[i]) begin
              state[i] <= REENTER;
            end else if (move_valid && (out_index == 3'(i))) begin
              state[i] <= FREE;
            end
          end
          default: begin
            state[i] <= FREE;
          end
        endcase

        if (|(owner_here & lane_granted)) begin
          state[i] <= FREE;
        end
      end
    end

    rtm_clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic               entry_pipe;
    logic [RAY_W-1:0]   entry_ray;
    logic [LINE_W-1:0]  entry_line;
    logic               entry_replay;
    logic [4:0]         entry_frozen;

    always_ff @(posedge entry_clk[i]) begin
      entry_pipe <= allocate_pipe[i];
      entry_ray <= alloc_ray[allocate_pipe[i]];
      entry_line <= alloc_line[allocate_pipe[i]];
      entry_replay <= alloc_replay[allocate_pipe[i]];
      entry_frozen <= alloc_frozen[allocate_pipe[i]];
    end

    assign pipe[i] = entry_pipe;
    assign ray[i] = entry_ray;
    assign line[i] = entry_line;
    assign replay[i] = entry_replay;
    assign frozen[i] = entry_frozen;
  end

endmodule
