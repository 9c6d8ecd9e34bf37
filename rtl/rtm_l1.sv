module rtm_l1
  import rtm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // bank misses
  input  logic [BANKS-1:0]              miss_valid,
  input  logic [BANKS-1:0][ENTRY_W-1:0] miss_entry,
  input  logic [BANKS-1:0][PLINE_W-3:0] miss_line,

  // l1 port
  output logic                          l1_req_valid,
  input  logic                          l1_req_ready,
  output logic [PLINE_W-1:0]            l1_req_line,
  output logic [L1_ID_W-1:0]            l1_req_id,
  input  logic                          l1_fill_valid,
  input  logic [L1_ID_W-1:0]            l1_fill_id,
  input  logic                          l1_fill_beat,
  input  logic [BEAT_W-1:0]             l1_fill_data,

  // bank fills
  output logic [BANKS-1:0]              fill_valid,
  output logic [BANKS-1:0][ENTRY_W-1:0] fill_entry,
  output logic [BANKS-1:0]              fill_beat,
  output logic [BANKS-1:0][BEAT_W-1:0]  fill_data
);

  localparam int INDEX_W = $clog2(FILL_DEPTH);
  localparam int COUNT_W = $clog2(FILL_DEPTH + 1);

  // miss queue of each bank
  logic [BANKS-1:0][FILL_DEPTH-1:0][ENTRY_W-1:0]   queue_entry;
  logic [BANKS-1:0][FILL_DEPTH-1:0][PLINE_W-3:0]   queue_line;
  logic [BANKS-1:0][INDEX_W-1:0]                   write_index;
  logic [BANKS-1:0][INDEX_W-1:0]                   read_index;
  logic [BANKS-1:0][COUNT_W-1:0]                   queue_count;
  logic [BANKS-1:0]                                queue_ready;
  logic [BANKS-1:0]                                pop;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_ready[b] = queue_count[b] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (miss_valid[b]) begin
        queue_entry[b][write_index[b]] <= miss_entry[b];
        queue_line[b][write_index[b]] <= miss_line[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (miss_valid[b]) begin
          write_index[b] <= (int'(write_index[b]) == FILL_DEPTH - 1) ? '0 : write_index[b] + 1'b1;
        end
        if (pop[b]) begin
          read_index[b] <= (int'(read_index[b]) == FILL_DEPTH - 1) ? '0 : read_index[b] + 1'b1;
        end
        queue_count[b] <= queue_count[b] + COUNT_W'(miss_valid[b]) - COUNT_W'(pop[b]);
      end
    end
  end

  // round robin onto the request register
  logic [1:0] bank_first;
  logic [1:0] pick_bank;
  logic       pick_any;
  logic       load;

  always_comb begin
    pick_any = 1'b0;
    pick_bank = '0;
    for (int k = BANKS - 1; k >= 0; k--) begin
      if (queue_ready[bank_first + 2'(k)]) begin
        pick_any = 1'b1;
        pick_bank = bank_first + 2'(k);
      end
    end
  end

  assign load = !l1_req_valid || l1_req_ready;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pop[b] = load && pick_any && pick_bank == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_req_valid <= 1'b0;
      bank_first <= '0;
    end else if (load) begin
      l1_req_valid <= pick_any;
      if (pick_any) begin
        bank_first <= pick_bank + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && pick_any) begin
      l1_req_line <= {queue_line[pick_bank][read_index[pick_bank]], pick_bank};
      l1_req_id <= {pick_bank, queue_entry[pick_bank][read_index[pick_bank]]};
    end
  end

  // fill beats, first at the north edge
  logic                north_valid;
  logic [L1_ID_W-1:0]  north_id;
  logic                north_beat;
  logic [BEAT_W-1:0]   north_data;
  logic                north_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
    end else begin
      north_valid <= l1_fill_valid;
    end
  end

  rtm_clock_gate u_north_gate (
    .clk        (clk),
    .enable     (l1_fill_valid),
    .test_enable(scan_en),
    .gated_clk  (north_clk)
  );

  always_ff @(posedge north_clk) begin
    north_id <= l1_fill_id;
    north_beat <= l1_fill_beat;
    north_data <= l1_fill_data;
  end

  // then beside each bank, one stage for every bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic               to_bank;
    logic               bank_clk;
    logic [ENTRY_W-1:0] entry;
    logic               beat;
    logic [BEAT_W-1:0]  data;

    assign to_bank = north_valid && north_id[L1_ID_W-1:ENTRY_W] == 2'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[b] <= 1'b0;
      end else begin
        fill_valid[b] <= to_bank;
      end
    end

    rtm_clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (to_bank),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      entry <= north_id[ENTRY_W-1:0];
      beat <= north_beat;
      data <= north_data;
    end

    assign fill_entry[b] = entry;
    assign fill_beat[b] = beat;
    assign fill_data[b] = data;
  end

  // a bank has at most FILL_DEPTH misses outstanding
  // registers start random in simulation, so the check waits for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(miss_valid[b] && int'(queue_count[b]) == FILL_DEPTH && !pop[b]));
      end
    end
  end

endmodule
