module rtm_bank_fill_buffer
  import rtm_pkg::*;
#(
  parameter int FILL_DEPTH = rtm_pkg::FILL_DEPTH,
  localparam int ENTRY_INDEX_W = $clog2(FILL_DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     fill_valid,
  input  logic [ENTRY_INDEX_W-1:0] fill_entry,
  input  logic                     fill_beat,
  input  logic [BEAT_W-1:0]        fill_data,
  output logic                     line_complete,
  output logic [ENTRY_INDEX_W-1:0] complete_entry,
  input  logic [ENTRY_INDEX_W-1:0] read_entry,
  output logic [NODE_W-1:0]        read_line
);

  logic                     beat_valid;
  logic [ENTRY_INDEX_W-1:0] beat_entry;
  logic                     beat_half;
  logic [BEAT_W-1:0]        beat_data;
  logic                     beat_clock;
  logic [BEAT_W-1:0]        stored [FILL_DEPTH][2];

  // fill input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_entry <= fill_entry;
    beat_half <= fill_beat;
  end

  rtm_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (fill_valid),
    .test_enable(scan_en),
    .gated_clk  (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= fill_data;
  end

  // line halves
  for (genvar e = 0; e < FILL_DEPTH; e++) begin : line_entry
    for (genvar h = 0; h < 2; h++) begin : line_half
      logic              write;
      logic              half_clock;
      logic [BEAT_W-1:0] half_data;

      assign write = beat_valid && beat_entry == ENTRY_INDEX_W'(e) && beat_half == h[0];

      rtm_clock_gate u_half_gate (
        .clk        (clk),
        .enable     (write),
        .test_enable(scan_en),
        .gated_clk  (half_clock)
      );

      always_ff @(posedge half_clock) begin
        half_data <= beat_data;
      end

      assign stored[e][h] = half_data;
    end
  end

  // beat 1 always follows beat 0, so it completes the line
  assign line_complete = beat_valid && beat_half;
  assign complete_entry = beat_entry;

  assign read_line = {stored[read_entry][1], stored[read_entry][0]};

endmodule
