// read with the Yosys Verilog frontend, because only that one gives the proof's global clock; a
// step is half a clk period
module rtm_apb_index_env (
  input      pclk,
  input      rst_n,
  input      presetn,
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // pclk holds each level for 5 or 6 steps (2.36 to 2.83 ns), at any phase to clk
  reg       pclk_last;
  reg [2:0] pclk_steps;

  initial pclk_last = 1'b0;
  initial pclk_steps = 3'd1;

  always @($global_clock) begin
    pclk_last <= pclk;
    if (pclk != pclk_last)
      pclk_steps <= 3'd1;
    else if (pclk_steps != 3'd7)
      pclk_steps <= pclk_steps + 3'd1;
  end

  always @* begin
    if (pclk != pclk_last)
      assume (pclk_steps >= 3'd5);
    if (pclk_steps >= 3'd6)
      assume (pclk != pclk_last);
  end

  // both resets are asserted at power-on, and neither is released before its minimum length
  // (Paaliaq-RTM specification, Resets)
`ifdef SHORT_CORE_RESET
  localparam CORE_RESET_CYCLES = 8;
`else
  localparam CORE_RESET_CYCLES = 48;
`endif
  localparam APB_RESET_CYCLES = 8;

  reg       rst_n_last;
  reg       presetn_last;
  reg [5:0] core_reset_cycles;
  reg [3:0] apb_reset_cycles;

  initial rst_n_last = 1'b0;
  initial presetn_last = 1'b0;
  initial core_reset_cycles = 6'd0;
  initial apb_reset_cycles = 4'd0;

  always @($global_clock) begin
    rst_n_last <= rst_n;
    presetn_last <= presetn;
  end

  always @(posedge clk) begin
    if (rst_n)
      core_reset_cycles <= 6'd0;
    else if (core_reset_cycles != CORE_RESET_CYCLES)
      core_reset_cycles <= core_reset_cycles + 6'd1;
  end

  always @(posedge pclk) begin
    if (presetn)
      apb_reset_cycles <= 4'd0;
    else if (apb_reset_cycles != APB_RESET_CYCLES)
      apb_reset_cycles <= apb_reset_cycles + 4'd1;
  end

  always @* begin
    if (rst_n && !rst_n_last)
      assume (core_reset_cycles == CORE_RESET_CYCLES);
    if (presetn && !presetn_last)
      assume (apb_reset_cycles == APB_RESET_CYCLES);
  end

endmodule
