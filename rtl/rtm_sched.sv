module rtm_sched
  import rtm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // stage 1
  input  logic [PIPES-1:0]              s1_valid,
  input  logic [PIPES-1:0][1:0]         s1_bank,
  input  logic [PIPES-1:0][SET_W-1:0]   s1_set,
  input  logic [PIPES-1:0][TAG_W-1:0]   s1_tag,
  input  logic [PIPES-1:0][RAY_W-1:0]   s1_ray,
  output logic [PIPES-1:0]              s1_grant,
  output logic [PIPES-1:0]              s1_block,

  // stack returns and fault notices
  input  logic [PIPES-1:0]              side_ask,
  input  logic [PIPES-1:0]              side_ask_two,
  output logic [PIPES-1:0]              side_grant,

  // return credits from the pipes, and nodes in the spine registers
  input  logic [PIPES-1:0]              ret_credit,
  input  logic [BANKS-1:0]              held_valid,
  input  logic [BANKS-1:0]              held_pipe,

  // bank asks and bank credits
  input  logic [BANKS-1:0]              ask_fill,
  input  logic [BANKS-1:0]              ask_waiter,
  input  logic [BANKS-1:0]              ask_pipe,
  input  logic [BANKS-1:0][1:0]         credit_entry,
  input  logic [BANKS-1:0][1:0]         credit_waiter,

  // crossbar registers
  output logic [BANKS-1:0]              req_valid,
  output logic [BANKS-1:0][1:0]         req_kind,
  output logic [BANKS-1:0]              req_pipe,
  output logic [BANKS-1:0][RAY_W-1:0]   req_ray,
  output logic [BANKS-1:0][SET_W-1:0]   req_set,
  output logic [BANKS-1:0][TAG_W-1:0]   req_tag
);

  localparam int PIPE_CREDIT_W = 6;
  localparam int ENTRY_CREDIT_W = $clog2(FILL_DEPTH + 1);
  localparam int WAITER_CREDIT_W = $clog2(2 * FILL_DEPTH + 1);
  localparam int AGE_W = 4;
  localparam int SOURCES = BANKS + 1;
  localparam int SOURCE_W = $clog2(SOURCES);
  localparam int SIDE = BANKS;

  // bank asks and pipe credits, registered on arrival
  // bank credits skip this register, because at FILL_DEPTH 2 the extra cycle costs throughput
  logic [BANKS-1:0]      fill_ask_q;
  logic [BANKS-1:0]      waiter_ask_q;
  logic [BANKS-1:0]      waiter_pipe_q;
  logic [PIPES-1:0]      ret_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ask_q <= '0;
      waiter_ask_q <= '0;
      waiter_pipe_q <= '0;
      ret_credit_q <= '0;
    end else begin
      fill_ask_q <= ask_fill;
      waiter_ask_q <= ask_waiter;
      waiter_pipe_q <= ask_pipe;
      ret_credit_q <= ret_credit;
    end
  end

  // scheduler state
  logic [PIPES-1:0][PIPE_CREDIT_W-1:0]              pipe_credit;
  logic [PIPES-1:0]                                 slot_busy;
  logic [BANKS-1:0][ENTRY_CREDIT_W-1:0]             entry_credit;
  logic [BANKS-1:0][WAITER_CREDIT_W-1:0]            waiter_credit;
  logic [BANKS-1:0][ENTRY_CREDIT_W-1:0]             fill_pending;
  logic [BANKS-1:0]                                 fill_second;
  logic [BANKS-1:0][PIPES-1:0][WAITER_CREDIT_W-1:0] waiter_pending;
  logic [BANKS-1:0][PIPES-1:0][AGE_W-1:0]           waiter_age;
  logic [BANKS-1:0]                                 waiter_turn;
  logic [PIPES-1:0][AGE_W-1:0]                      side_age;
  logic [PIPES-1:0][SOURCE_W-1:0]                   source_first;
  logic                                             pipe1_first;

  // eligibility from registers only
  logic [PIPES-1:0]              pipe_two_ok;
  logic [PIPES-1:0]              pipe_one_ok;
  logic [BANKS-1:0][PIPES-1:0]   waiter_late;
  logic [PIPES-1:0]              pipe_held;
  logic [BANKS-1:0]              fill_go;
  logic [BANKS-1:0]              fill_busy;
  logic [BANKS-1:0]              bank_ok;
  logic [PIPES-1:0]              lookup_ok;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      pipe_two_ok[p] = !slot_busy[p] && pipe_credit[p] >= PIPE_CREDIT_W'(2);
      pipe_one_ok[p] = !slot_busy[p] && pipe_credit[p] != '0;
      pipe_held[p] = side_age[p][AGE_W-1];
    end

    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PIPES; p++) begin
        waiter_late[b][p] = waiter_age[b][p][AGE_W-1];
        pipe_held[p] = pipe_held[p] | waiter_late[b][p];
      end
      fill_go[b] = fill_pending[b] != '0 && !fill_second[b];
      fill_busy[b] = fill_pending[b] != '0 || fill_second[b];
      bank_ok[b] = entry_credit[b] != '0 && waiter_credit[b] != '0 && !fill_busy[b] && !(|waiter_late[b]);
    end

    for (int p = 0; p < PIPES; p++) begin
      lookup_ok[p] = pipe_two_ok[p] && !pipe_held[p] && bank_ok[s1_bank[p]];
    end
  end

  assign s1_block = pipe_held;

  // lookup grants
  // s1_valid is the late input, so it meets only the final and-or terms
  logic same_bank;
  logic collision;

  assign same_bank = s1_bank[0] == s1_bank[1];
  assign s1_grant[0] = s1_valid[0] && lookup_ok[0] && !(s1_valid[1] && lookup_ok[1] && same_bank && pipe1_first);
  assign s1_grant[1] = s1_valid[1] && lookup_ok[1] && !(s1_valid[0] && lookup_ok[0] && same_bank && !pipe1_first);
  assign collision = s1_valid[0] && s1_valid[1] && lookup_ok[0] && lookup_ok[1] && same_bank;

  logic [BANKS-1:0][PIPES-1:0] lookup_at;
  logic [BANKS-1:0]            lookup_any;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PIPES; p++) begin
        lookup_at[b][p] = s1_grant[p] && s1_bank[p] == 2'(b);
      end
      lookup_any[b] = |lookup_at[b];
    end
  end

  // waiter offer, one pipe per bank
  logic [BANKS-1:0] offer_valid;
  logic [BANKS-1:0] offer_pipe;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      offer_valid[b] = waiter_pending[b][0] != '0 || waiter_pending[b][1] != '0;
      if (waiter_pending[b][0] == '0) begin
        offer_pipe[b] = 1'b1;
      end else if (waiter_pending[b][1] == '0) begin
        offer_pipe[b] = 1'b0;
      end else if (pipe_two_ok[0] != pipe_two_ok[1]) begin
        offer_pipe[b] = pipe_two_ok[1];
      end else if (waiter_late[b][0] != waiter_late[b][1]) begin
        offer_pipe[b] = waiter_late[b][1];
      end else begin
        offer_pipe[b] = waiter_turn[b];
      end
    end
  end
  // waiter bubbles and side returns take the slots left free
  // the grants arrive late, so the pick is made for both outcomes of the other pipe's lookup
  // (index 0 not granted, 1 granted) and a pipe granted a lookup picks nothing
  logic [PIPES-1:0][1:0][SOURCES-1:0]  early_candidate;
  logic [PIPES-1:0][1:0][SOURCES-1:0]  early_pick;
  logic [PIPES-1:0][1:0][SOURCE_W-1:0] early_index;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        early_candidate[p][0][b] = offer_valid[b] && offer_pipe[b] == 1'(p) && !fill_busy[b] && pipe_two_ok[p];
        early_candidate[p][1][b] = early_candidate[p][0][b] && s1_bank[1 - p] != 2'(b);
      end
      early_candidate[p][0][SIDE] = side_ask[p] && (side_ask_two[p] ? pipe_two_ok[p] : pipe_one_ok[p]);
      early_candidate[p][1][SIDE] = early_candidate[p][0][SIDE];
    end
  end

  // round robin from source_first
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int c = 0; c < 2; c++) begin
        early_pick[p][c] = '0;
        early_index[p][c] = '0;
        for (int k = SOURCES - 1; k >= 0; k--) begin
          int source;
          source = int'(source_first[p]) + k;
          if (source >= SOURCES) begin
            source = source - SOURCES;
          end
          if (early_candidate[p][c][source]) begin
            early_pick[p][c] = '0;
            early_pick[p][c][source] = 1'b1;
            early_index[p][c] = SOURCE_W'(source);
          end
        end
      end
    end
  end

  logic [PIPES-1:0][SOURCES-1:0] pick;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      pick[p] = s1_grant[p] ? '0 : early_pick[p][s1_grant[1 - p]];
      side_grant[p] = pick[p][SIDE];
    end
  end

  // return beats taken from each pipe
  logic [PIPES-1:0][1:0] early_two;
  logic [PIPES-1:0][1:0] early_one;
  logic [PIPES-1:0]      take_two;
  logic [PIPES-1:0]      take_one;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      for (int c = 0; c < 2; c++) begin
        early_two[p][c] = (|early_pick[p][c][BANKS-1:0]) || (early_pick[p][c][SIDE] && side_ask_two[p]);
        early_one[p][c] = early_pick[p][c][SIDE] && !side_ask_two[p];
      end
      take_two[p] = s1_grant[p] || early_two[p][s1_grant[1 - p]];
      take_one[p] = !s1_grant[p] && early_one[p][s1_grant[1 - p]];
    end
  end

  // crossbar registers
  logic [BANKS-1:0] waiter_go;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      waiter_go[b] = pick[0][b] || pick[1][b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= fill_go | fill_second | lookup_any | waiter_go;
    end
  end

  // the payload loads every cycle, because the bank reads it only with req_valid
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (fill_go[b]) begin
        req_kind[b] <= REQ_FILL_READ;
      end else if (fill_second[b]) begin
        req_kind[b] <= REQ_FILL_WRITE;
      end else if (waiter_go[b]) begin
        req_kind[b] <= REQ_WAITER;
      end else begin
        req_kind[b] <= REQ_LOOKUP;
      end

      req_pipe[b] <= waiter_go[b] ? pick[1][b] : lookup_at[b][1];

      if (lookup_at[b][1]) begin
        req_ray[b] <= s1_ray[1];
        req_set[b] <= s1_set[1];
        req_tag[b] <= s1_tag[1];
      end else begin
        req_ray[b] <= s1_ray[0];
        req_set[b] <= s1_set[0];
        req_tag[b] <= s1_tag[0];
      end
    end
  end

  // a lookup that misses sends no node in its slot, so its two credits come back
  // in the cycle its node would have been in a spine register
  localparam int SPINE_STAGE = 6;

  logic [PIPES-1:0][SPINE_STAGE-1:0] lookup_sent;
  logic [PIPES-1:0]                  node_seen;
  logic [PIPES-1:0]                  refund;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      node_seen[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        node_seen[p] = node_seen[p] | (held_valid[b] && held_pipe[b] == 1'(p));
      end
      refund[p] = lookup_sent[p][SPINE_STAGE-1] && !node_seen[p];
    end
  end

  // next pipe credits and round-robin order, selected by the grants
  logic [PIPES-1:0][PIPE_CREDIT_W-1:0]      credit_kept;
  logic [PIPES-1:0][1:0][PIPE_CREDIT_W-1:0] early_credit;
  logic [PIPES-1:0][PIPE_CREDIT_W-1:0]      credit_next;
  logic [PIPES-1:0][1:0][SOURCE_W-1:0]      early_first;
  logic [PIPES-1:0][SOURCE_W-1:0]           first_next;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      credit_kept[p] = pipe_credit[p] + PIPE_CREDIT_W'(ret_credit_q[p]) + PIPE_CREDIT_W'({refund[p], 1'b0});
      for (int c = 0; c < 2; c++) begin
        early_credit[p][c] = credit_kept[p] - PIPE_CREDIT_W'({early_two[p][c], early_one[p][c]});
        if (!(|early_pick[p][c])) begin
          early_first[p][c] = source_first[p];
        end else if (int'(early_index[p][c]) == SOURCES - 1) begin
          early_first[p][c] = '0;
        end else begin
          early_first[p][c] = early_index[p][c] + 1'b1;
        end
      end
      credit_next[p] = s1_grant[p] ? credit_kept[p] - PIPE_CREDIT_W'(2) : early_credit[p][s1_grant[1 - p]];
      first_next[p] = s1_grant[p] ? source_first[p] : early_first[p][s1_grant[1 - p]];
    end
  end

  // pipe credits and return slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_credit <= '0;
      slot_busy <= '0;
      pipe1_first <= 1'b0;
      lookup_sent <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        pipe_credit[p] <= credit_next[p];
        lookup_sent[p] <= {lookup_sent[p][SPINE_STAGE-2:0], s1_grant[p]};
      end
      slot_busy <= take_two;
      pipe1_first <= pipe1_first ^ collision;
    end
  end

  // bank credits and fill asks
  logic [BANKS-1:0][ENTRY_CREDIT_W-1:0]  entry_kept;
  logic [BANKS-1:0][WAITER_CREDIT_W-1:0] waiter_kept;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entry_kept[b] = entry_credit[b] + ENTRY_CREDIT_W'(credit_entry[b]);
      waiter_kept[b] = waiter_credit[b] + WAITER_CREDIT_W'(credit_waiter[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        entry_credit[b] <= ENTRY_CREDIT_W'(FILL_DEPTH);
        waiter_credit[b] <= WAITER_CREDIT_W'(2 * FILL_DEPTH);
      end
      fill_pending <= '0;
      fill_second <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        entry_credit[b] <= lookup_any[b] ? entry_kept[b] - 1'b1 : entry_kept[b];
        waiter_credit[b] <= lookup_any[b] ? waiter_kept[b] - 1'b1 : waiter_kept[b];
        fill_pending[b] <= fill_pending[b] + ENTRY_CREDIT_W'(fill_ask_q[b]) - ENTRY_CREDIT_W'(fill_go[b]);
      end
      fill_second <= fill_go;
    end
  end

  // waiter asks and their ages
  logic [BANKS-1:0][PIPES-1:0][WAITER_CREDIT_W-1:0] waiter_added;
  logic [BANKS-1:0][PIPES-1:0][AGE_W-1:0]           waiter_aged;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PIPES; p++) begin
        waiter_added[b][p] = waiter_pending[b][p] + WAITER_CREDIT_W'(waiter_ask_q[b] && waiter_pipe_q[b] == 1'(p));
        if (waiter_pending[b][p] == '0) begin
          waiter_aged[b][p] = '0;
        end else if (!waiter_late[b][p]) begin
          waiter_aged[b][p] = waiter_age[b][p] + 1'b1;
        end else begin
          waiter_aged[b][p] = waiter_age[b][p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_pending <= '0;
      waiter_age <= '0;
      waiter_turn <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < PIPES; p++) begin
          waiter_pending[b][p] <= pick[p][b] ? waiter_added[b][p] - 1'b1 : waiter_added[b][p];
          waiter_age[b][p] <= pick[p][b] ? '0 : waiter_aged[b][p];
        end
        if (waiter_go[b]) begin
          waiter_turn[b] <= !pick[1][b];
        end
      end
    end
  end

  // side ages and round-robin order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_age <= '0;
      source_first <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        if (!side_ask[p] || pick[p][SIDE]) begin
          side_age[p] <= '0;
        end else if (!side_age[p][AGE_W-1]) begin
          side_age[p] <= side_age[p] + 1'b1;
        end
      end
      source_first <= first_next;
    end
  end

  // credit bounds
  // registers start random in simulation, so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int p = 0; p < PIPES; p++) begin
        assert (!(take_two[p] && !pipe_two_ok[p]));
        assert (!(take_one[p] && !pipe_one_ok[p]));
        assert (!(ret_credit_q[p] && &pipe_credit[p]));
      end
      for (int b = 0; b < BANKS; b++) begin
        assert (!(lookup_any[b] && (entry_credit[b] == '0 || waiter_credit[b] == '0)));
        assert (int'(entry_credit[b]) <= FILL_DEPTH);
        assert (int'(waiter_credit[b]) <= 2 * FILL_DEPTH);
      end
    end
  end

endmodule
