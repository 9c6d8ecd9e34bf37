module rtm_freeze
  import rtm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          banks_ready,
  input  logic [4:0]                    timeout_exp,

  // spill port
  input  logic                          spill_valid,
  output logic                          spill_ready,
  input  logic                          spill_pipe,
  input  logic [RAY_W-1:0]              spill_ray,
  input  logic [BEAT_W-1:0]             spill_data,
  input  logic                          spill_last,
  output logic                          spill_error,

  // resolution and the response taken in this cycle
  input  logic                          resolve_valid,
  input  logic [SLOT_W-1:0]             resolve_slot,
  input  logic [SLOT_W-1:0]             resp_slot,
  input  logic                          resp_resolved,

  // faulted requests from the miss queue
  input  logic                          move_valid,
  input  logic                          move_replay,
  input  logic [4:0]                    move_frozen,
  input  logic                          move_pipe,
  input  logic [RAY_W-1:0]              move_ray,
  input  logic [LINE_W-1:0]             move_line,
  input  logic [SLOT_W-1:0]             move_slot,
  output logic                          move_room,

  // replays through the lanes
  output logic [PIPES-1:0]              replay_want,
  output logic [4:0]                    replay_index,
  output logic [LINE_W-1:0]             replay_line,
  output logic [RAY_W-1:0]              replay_ray,
  input  logic [PIPES-1:0]              replay_take,
  input  logic [PIPES-1:0]              replay_leave,
  input  logic [PIPES-1:0]              lane_granted,
  input  logic [PIPES-1:0]              lane_first_replay,
  input  logic [PIPES-1:0]              lane_replay,
  input  logic [PIPES-1:0]              replay_retry,
  input  logic [PIPES-1:0]              refreeze,
  input  logic [PIPES-1:0][4:0]         lane_frozen,

  // side returns
  output logic [PIPES-1:0]              side_ask,
  output logic [PIPES-1:0]              side_ask_two,
  input  logic [PIPES-1:0]              side_grant,
  output logic [PIPES-1:0]              side_ret_valid,
  output logic [PIPES-1:0][1:0]         side_ret_kind,
  output logic [PIPES-1:0][RAY_W-1:0]   side_ret_ray,
  output logic [PIPES-1:0][NODE_W-1:0]  side_ret_data,

  output logic                          replay_start
);

  localparam int ENTRIES = FROZEN_ENTRIES;
  localparam int RETURN_DELAY = 6;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FROZEN = 2'd1;
  localparam logic [1:0] RETURN = 2'd2;
  localparam logic [1:0] REPLAY = 2'd3;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HELD = 3'd1;
  localparam logic [2:0] ASKED = 3'd2;
  localparam logic [2:0] SENT = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  logic [ENTRIES-1:0][1:0]         state;
  logic [ENTRIES-1:0]              pipe;
  logic [ENTRIES-1:0][RAY_W-1:0]   ray;
  logic [ENTRIES-1:0][LINE_W-1:0]  line;
  logic [ENTRIES-1:0][SLOT_W-1:0]  slot;
  logic [ENTRIES-1:0]              resolved;
  logic [ENTRIES-1:0]              noticed;
  logic [ENTRIES-1:0][1:0]         beats;
  logic [ENTRIES-1:0][1:0]         timer;

  // time-out prescaler
  logic [31:0] prescaler;
  logic [31:0] prescaler_mask;
  logic        tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= '0;
    end else begin
      prescaler <= prescaler + 32'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      prescaler_mask[b] = (b < int'(timeout_exp));
    end
  end

  assign tick = ((prescaler & prescaler_mask) == '0);

  // entry selections, lowest index first
  logic [ENTRIES-1:0]             free_entries;
  logic [ENTRIES-1:0]             free_first;
  logic [ENTRIES-1:0]             return_entries;
  logic [ENTRIES-1:0]             return_first;
  logic [PIPES-1:0][ENTRIES-1:0]  notice_entries;
  logic [PIPES-1:0][ENTRIES-1:0]  notice_first;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_entries[i] = (state[i] == FREE);
      return_entries[i] = (state[i] == FROZEN) && (beats[i] == 2'd2) && (resolved[i] || (timer[i] == 2'd2));
      for (int p = 0; p < PIPES; p++) begin
        notice_entries[p][i] = (state[i] == FROZEN) && !noticed[i] && (pipe[i] == p[0]);
      end
    end
    free_first = free_entries & (~free_entries + 1'b1);
    return_first = return_entries & (~return_entries + 1'b1);
    for (int p = 0; p < PIPES; p++) begin
      notice_first[p] = notice_entries[p] & (~notice_entries[p] + 1'b1);
    end
  end

  assign move_room = |free_entries;

  // spill beat register
  logic               beat_valid;
  logic               beat_pipe;
  logic [RAY_W-1:0]   beat_ray;
  logic               beat_last;
  logic [BEAT_W-1:0]  beat_data;
  logic               beat_clk;
  logic               spill_transfer;

  assign spill_transfer = spill_valid && spill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= spill_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_transfer) begin
      beat_pipe <= spill_pipe;
      beat_ray <= spill_ray;
      beat_last <= spill_last;
    end
  end

  rtm_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (spill_transfer),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= spill_data;
  end

  // a beat goes to the entry waiting for that ray's stack, beat 0 first
  logic [ENTRIES-1:0] beat_match;
  logic [4:0]         beat_index;
  logic               beat_in_order;
  logic               beat_write;

  always_comb begin
    beat_index = '0;
    beat_in_order = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      beat_match[i] = (state[i] == FROZEN) && noticed[i] && (beats[i] != 2'd2)
                      && (pipe[i] == beat_pipe) && (ray[i] == beat_ray);
      if (beat_match[i]) begin
        beat_index = beat_index | i[4:0];
        beat_in_order = beat_in_order || (beat_last == beats[i][0]);
      end
    end
  end

  assign beat_write = beat_valid && beat_in_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_error <= 1'b0;
    end else begin
      spill_error <= beat_valid && !beat_write;
    end
  end

  // stack return and replay, one ray at a time
  logic [2:0]         phase;
  logic               return_start;
  logic [4:0]         stack_index;
  logic               stack_pipe;
  logic [RAY_W-1:0]   stack_ray;
  logic [LINE_W-1:0]  stack_line;
  logic               stack_granted;
  logic               stack_out;
  logic               replay_offer;
  logic               replay_busy;
  logic [4:0]         return_index;
  logic               return_pipe;
  logic [RAY_W-1:0]   return_ray;
  logic [LINE_W-1:0]  return_line;

  always_comb begin
    return_index = '0;
    return_pipe = 1'b0;
    return_ray = '0;
    return_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (return_first[i]) begin
        return_index = return_index | i[4:0];
        return_pipe = return_pipe | pipe[i];
        return_ray = return_ray | ray[i];
        return_line = return_line | line[i];
      end
    end
  end

  assign return_start = (phase == IDLE) && (|return_entries);

  logic [PIPES-1:0] ask_load;
  logic [PIPES-1:0] ask_stack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (return_start) begin
            phase <= HELD;
          end
        end
        HELD: begin
          if (ask_load[stack_pipe] && ask_stack[stack_pipe]) begin
            phase <= ASKED;
          end
        end
        ASKED: begin
          if (stack_granted) begin
            phase <= SENT;
          end
        end
        SENT: begin
          if (stack_out) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (!replay_busy) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (return_start) begin
      stack_index <= return_index;
      stack_pipe <= return_pipe;
      stack_ray <= return_ray;
      stack_line <= return_line;
    end
  end

  // the replay is offered to its lane from the grant of its stack until it leaves stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_offer <= 1'b0;
      replay_busy <= 1'b0;
    end else begin
      if (stack_granted || replay_retry[stack_pipe]) begin
        replay_offer <= 1'b1;
      end else if (replay_take[stack_pipe]) begin
        replay_offer <= 1'b0;
      end
      if (stack_granted) begin
        replay_busy <= 1'b1;
      end else if (replay_leave[stack_pipe]) begin
        replay_busy <= 1'b0;
      end
      if (lane_granted[stack_pipe] && lane_first_replay[stack_pipe]) begin
        replay_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      replay_want[p] = replay_offer && (stack_pipe == p[0]);
    end
  end

  assign replay_index = stack_index;
  assign replay_line = stack_line;
  assign replay_ray = stack_ray;

  // returns leave exactly six cycles after their grant
  logic [PIPES-1:0][RETURN_DELAY:1]            delay_valid;
  logic [PIPES-1:0][RETURN_DELAY:1]            delay_stack;
  logic [PIPES-1:0][RETURN_DELAY:1][RAY_W-1:0] delay_ray;
  logic [RETURN_DELAY:1]                       stack_stage;

  always_comb begin
    stack_stage = '0;
    for (int p = 0; p < PIPES; p++) begin
      stack_stage = stack_stage | (delay_valid[p] & delay_stack[p]);
    end
  end

  // the stack is read in the two cycles before it leaves, and spill_ready is held low one
  // cycle ahead so that no spill write meets these reads
  logic [BEAT_W-1:0]  read_data;
  logic [BEAT_W-1:0]  stack_low;
  logic               stack_low_clk;
  logic               read_low;
  logic               read_high;

  assign read_low = stack_stage[4];
  assign read_high = stack_stage[5];
  assign stack_out = stack_stage[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_ready <= 1'b0;
    end else begin
      spill_ready <= banks_ready && !stack_stage[2] && !stack_stage[3];
    end
  end

  rtm_sram_spill u_spill (
    .clk       (clk),
    .enable    (beat_write || read_low || read_high),
    .write     (beat_write),
    .address   (beat_write ? {beat_index, beat_last} : {stack_index, read_high}),
    .write_data(beat_data),
    .read_data (read_data)
  );

  rtm_clock_gate u_stack_gate (
    .clk        (clk),
    .enable     (read_high),
    .test_enable(scan_en),
    .gated_clk  (stack_low_clk)
  );

  always_ff @(posedge stack_low_clk) begin
    stack_low <= read_data;
  end

  // one ask a pipe, held until granted, stack returns first
  logic [PIPES-1:0][RAY_W-1:0] notice_ray;
  logic [PIPES-1:0][RAY_W-1:0] ask_ray;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      notice_ray[p] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (notice_first[p][i]) begin
          notice_ray[p] = notice_ray[p] | ray[i];
        end
      end
      ask_stack[p] = (phase == HELD) && (stack_pipe == p[0]);
      ask_load[p] = !side_ask[p] && (ask_stack[p] || (|notice_entries[p]));
    end
  end

  assign stack_granted = (phase == ASKED) && side_grant[stack_pipe];
  assign replay_start = stack_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_ask <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        if (ask_load[p]) begin
          side_ask[p] <= 1'b1;
        end else if (side_grant[p]) begin
          side_ask[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (ask_load[p]) begin
        side_ask_two[p] <= ask_stack[p];
        ask_ray[p] <= ask_stack[p] ? stack_ray : notice_ray[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        delay_valid[p] <= {delay_valid[p][RETURN_DELAY-1:1], side_grant[p] && side_ask[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      delay_stack[p] <= {delay_stack[p][RETURN_DELAY-1:1], side_ask_two[p]};
      delay_ray[p] <= {delay_ray[p][RETURN_DELAY-1:1], ask_ray[p]};
    end
  end

  // both pipes see the stack, and rtm_return sends zero for a fault notice
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      side_ret_valid[p] = delay_valid[p][RETURN_DELAY];
      side_ret_kind[p] = delay_stack[p][RETURN_DELAY] ? RET_STACK : RET_FAULT;
      side_ret_ray[p] = delay_ray[p][RETURN_DELAY];
      side_ret_data[p] = {read_data, stack_low};
    end
  end

  // entries
  logic [ENTRIES-1:0] entry_clk;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic allocate;
    logic move_back;
    logic lane_refreeze;
    logic [PIPES-1:0] lane_here;
    logic noticed_now;

    assign allocate = move_valid && !move_replay && free_first[i];
    assign move_back = move_valid && move_replay && (move_frozen == 5'(i));

    always_comb begin
      lane_refreeze = 1'b0;
      noticed_now = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        lane_here[p] = lane_replay[p] && (lane_frozen[p] == 5'(i));
        if (lane_frozen[p] == 5'(i)) begin
          lane_refreeze = lane_refreeze || refreeze[p];
        end
        noticed_now = noticed_now || (ask_load[p] && !ask_stack[p] && notice_first[p][i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= FREE;
      end else begin
        case (state[i])
          FREE: begin
            if (allocate) begin
              state[i] <= FROZEN;
              slot[i] <= move_slot;
              resolved[i] <= 1'b0;
              noticed[i] <= 1'b0;
              beats[i] <= '0;
              timer[i] <= '0;
            end
          end
          FROZEN: begin
            if (resolve_valid && (resolve_slot == slot[i])) begin
              resolved[i] <= 1'b1;
            end
            if (tick && (timer[i] != 2'd2)) begin
              timer[i] <= timer[i] + 2'd1;
            end
            if (noticed_now) begin
              noticed[i] <= 1'b1;
            end
            if (beat_write && beat_match[i]) begin
              beats[i] <= beats[i] + 2'd1;
            end
            if (return_start && return_first[i]) begin
              state[i] <= RETURN;
            end
          end
          RETURN: begin
            if (stack_granted) begin
              state[i] <= REPLAY;
            end
          end
          default: begin
            if (lane_refreeze || move_back) begin
              state[i] <= FROZEN;
              slot[i] <= lane_refreeze ? resp_slot : move_slot;
              resolved[i] <= lane_refreeze && resp_resolved;
              noticed[i] <= 1'b0;
              beats[i] <= '0;
              timer[i] <= '0;
            end
          end
        endcase

        if (|(lane_here & lane_granted)) begin
          state[i] <= FREE;
        end
      end
    end

    logic               entry_pipe;
    logic [RAY_W-1:0]   entry_ray;
    logic [LINE_W-1:0]  entry_line;

    rtm_clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_pipe <= move_pipe;
      entry_ray <= move_ray;
      entry_line <= move_line;
    end

    assign pipe[i] = entry_pipe;
    assign ray[i] = entry_ray;
    assign line[i] = entry_line;
  end

endmodule
