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
  logic        prescaler_carry;
  logic        tick;

  // the upper half counts the cycle after the lower half wraps, which halves the carry chain;
  // for time-outs above 2^16 the ticks keep their period, but the first comes 2^16 cycles early
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= '0;
      prescaler_carry <= 1'b0;
    end else begin
      prescaler[15:0] <= prescaler[15:0] + 16'd1;
      prescaler[31:16] <= prescaler[31:16] + {15'd0, prescaler_carry};
      prescaler_carry <= (prescaler[15:0] == 16'hffff);
    end
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      prescaler_mask[b] = (b < int'(timeout_exp));
    end
  end

  assign tick = ((prescaler & prescaler_mask) == '0);

  // lowest set bit, in groups of eight to keep the or chains short
  localparam int GROUPS = ENTRIES / 8;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [GROUPS-1:0]  group_any;
    logic [7:0]         group_bits;
    logic [ENTRIES-1:0] first;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[g*8 +: 8];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      group_bits = bits[(i / 8) * 8 +: 8];
      first[i] = bits[i] && !(|(group_bits & ((8'd1 << (i % 8)) - 8'd1)))
                 && !(|(group_any & ((GROUPS'(1) << (i / 8)) - 1'b1)));
    end
    return first;
  endfunction

  // entry selections, lowest index first
  logic [ENTRIES-1:0] free_entries;
  logic [ENTRIES-1:0] return_entries;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_entries[i] = (state[i] == FREE);
      return_entries[i] = (state[i] == FROZEN) && (beats[i] == 2'd2) && (resolved[i] || (timer[i] == 2'd2));
    end
  end

  // moves and lane events arrive late in the cycle, so they are held for a cycle and written into
  // the entries from registers
  logic                   moved_new;
  logic                   moved_back;
  logic [ENTRIES-1:0]     next_free;
  logic [ENTRIES-1:0]     moved_entry;
  logic [4:0]             moved_index;
  logic                   moved_pipe;
  logic [RAY_W-1:0]       moved_ray;
  logic [LINE_W-1:0]      moved_line;
  logic [SLOT_W-1:0]      moved_slot;
  logic                   moved_resolved;
  logic [PIPES-1:0]       lane_refrozen;
  logic [PIPES-1:0]       lane_released;
  logic [PIPES-1:0][4:0]  lane_index;
  logic [SLOT_W-1:0]      refreeze_slot;
  logic                   refreeze_resolved;
  logic                   lane_resolved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_new <= 1'b0;
      moved_back <= 1'b0;
      lane_refrozen <= '0;
      lane_released <= '0;
    end else begin
      moved_new <= move_valid && !move_replay;
      moved_back <= move_valid && move_replay;
      lane_refrozen <= refreeze;
      lane_released <= lane_granted & lane_replay;
    end
  end

  always_ff @(posedge clk) begin
    moved_entry <= next_free;
    moved_index <= move_frozen;
    moved_pipe <= move_pipe;
    moved_ray <= move_ray;
    moved_line <= move_line;
    moved_slot <= move_slot;
    lane_index <= lane_frozen;
    refreeze_slot <= resp_slot;
    refreeze_resolved <= resp_resolved;
  end

  // a resolution in the cycle between the move and the write still counts
  assign moved_resolved = resolve_valid && (resolve_slot == moved_slot);
  assign lane_resolved = refreeze_resolved || (resolve_valid && (resolve_slot == refreeze_slot));

  // entries they change
  logic [ENTRIES-1:0] freezing_new;
  logic [ENTRIES-1:0] freezing_back;
  logic [ENTRIES-1:0] freezing_lane;
  logic [ENTRIES-1:0] releasing;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      freezing_new[i] = moved_new && moved_entry[i];
      freezing_back[i] = moved_back && (moved_index == 5'(i));
      releasing[i] = 1'b0;
      freezing_lane[i] = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        releasing[i] = releasing[i] || (lane_released[p] && (lane_index[p] == 5'(i)));
        freezing_lane[i] = freezing_lane[i] || (lane_refrozen[p] && (lane_index[p] == 5'(i)));
      end
    end
  end

  // next free entry
  logic [ENTRIES-1:0] available;
  logic [ENTRIES-1:0] available_after;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] second_free;
  logic               room;

  // both candidates are registered because the move is known only late in the cycle, and
  // moved_new picks one of them in the next
  assign next_free = moved_new ? second_free : first_free;
  assign available = (free_entries & ~freezing_new) | releasing;
  assign available_after = available & ~next_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_free <= '0;
      second_free <= '0;
      room <= 1'b0;
    end else begin
      first_free <= lowest(available);
      second_free <= lowest(available_after);
      room <= (move_valid && !move_replay) ? (|available_after) : (|available);
    end
  end

  assign move_room = room;

  // allocation checks
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(move_valid && !move_replay && !move_room));
      for (int i = 0; i < ENTRIES; i++) begin
        assert (!(freezing_new[i] && (state[i] != FREE)));
        assert (!((freezing_back[i] || freezing_lane[i] || releasing[i]) && (state[i] != REPLAY)));
      end
    end
  end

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
  logic [ENTRIES-1:0] beat_next;
  logic [4:0]         beat_index;
  logic               beat_in_order;
  logic               beat_write;

  always_comb begin
    beat_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      beat_match[i] = (state[i] == FROZEN) && noticed[i] && (beats[i] != 2'd2)
                      && (pipe[i] == beat_pipe) && (ray[i] == beat_ray);
      beat_next[i] = beat_match[i] && (beat_last == beats[i][0]);
      if (beat_match[i]) begin
        beat_index = beat_index | i[4:0];
      end
    end
    beat_in_order = |beat_next;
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

  // the choice is registered, so a ray asks for its stack return a cycle after it is ready. A
  // ready ray stays ready until it starts, and the next start is at least four cycles later.
  logic [ENTRIES-1:0] return_next;
  logic               return_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_next <= '0;
      return_ready <= 1'b0;
    end else begin
      return_next <= lowest(return_entries);
      return_ready <= |return_entries;
    end
  end

  always_comb begin
    return_index = '0;
    return_pipe = 1'b0;
    return_ray = '0;
    return_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (return_next[i]) begin
        return_index = return_index | i[4:0];
        return_pipe = return_pipe | pipe[i];
        return_ray = return_ray | ray[i];
        return_line = return_line | line[i];
      end
    end
  end

  assign return_start = (phase == IDLE) && return_ready;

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
  logic [PIPES-1:0][ENTRIES-1:0]  notice_next;
  logic [PIPES-1:0]               notice_ready;
  logic [PIPES-1:0][RAY_W-1:0]    notice_ray;
  logic [PIPES-1:0][RAY_W-1:0]    ask_ray;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      notice_ray[p] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (notice_next[p][i]) begin
          notice_ray[p] = notice_ray[p] | ray[i];
        end
      end
      ask_stack[p] = (phase == HELD) && (stack_pipe == p[0]);
      ask_load[p] = !side_ask[p] && (ask_stack[p] || notice_ready[p]);
    end
  end

  // the next notice is chosen from the entries as they will stand in the next cycle, which are
  // the frozen ones not yet asked for and those being frozen now, less the one asked for now
  logic [PIPES-1:0]               noticing;
  logic [PIPES-1:0][ENTRIES-1:0]  notice_entries;
  logic [PIPES-1:0][ENTRIES-1:0]  notice_others;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      noticing[p] = ask_load[p] && !ask_stack[p];
      for (int i = 0; i < ENTRIES; i++) begin
        notice_entries[p][i] = ((state[i] == FROZEN) && !noticed[i] && (pipe[i] == p[0]))
                               || (freezing_new[i] && (moved_pipe == p[0]))
                               || ((freezing_back[i] || freezing_lane[i]) && (pipe[i] == p[0]));
      end
      notice_others[p] = notice_entries[p] & ~notice_next[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_next <= '0;
      notice_ready <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        notice_next[p] <= noticing[p] ? lowest(notice_others[p]) : lowest(notice_entries[p]);
        notice_ready[p] <= noticing[p] ? (|notice_others[p]) : (|notice_entries[p]);
      end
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
    logic noticed_now;

    always_comb begin
      noticed_now = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        noticed_now = noticed_now || (noticing[p] && notice_next[p][i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= FREE;
      end else begin
        case (state[i])
          FREE: begin
            if (freezing_new[i]) begin
              state[i] <= FROZEN;
              slot[i] <= moved_slot;
              resolved[i] <= moved_resolved;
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
            if (beat_valid && beat_next[i]) begin
              beats[i] <= beats[i] + 2'd1;
            end
            if (return_start && return_next[i]) begin
              state[i] <= RETURN;
            end
          end
          RETURN: begin
            if (stack_granted) begin
              state[i] <= REPLAY;
            end
          end
          default: begin
            if (freezing_back[i] || freezing_lane[i]) begin
              state[i] <= FROZEN;
              slot[i] <= freezing_lane[i] ? refreeze_slot : moved_slot;
              resolved[i] <= freezing_lane[i] ? lane_resolved : moved_resolved;
              noticed[i] <= 1'b0;
              beats[i] <= '0;
              timer[i] <= '0;
            end
          end
        endcase

        if (releasing[i]) begin
          state[i] <= FREE;
        end
      end
    end

    logic               entry_pipe;
    logic [RAY_W-1:0]   entry_ray;
    logic [LINE_W-1:0]  entry_line;

    rtm_clock_gate u_gate (
      .clk        (clk),
      .enable     (freezing_new[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_pipe <= moved_pipe;
      entry_ray <= moved_ray;
      entry_line <= moved_line;
    end

    assign pipe[i] = entry_pipe;
    assign ray[i] = entry_ray;
    assign line[i] = entry_line;
  end

endmodule
