// read with the Yosys Verilog frontend, because only that one gives the proof's global clock; a
// step is half a clk period
module rtm_fill_reset_env (
  output reg clk,
  output reg first
);

  initial clk = 1'b0;
  initial first = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

endmodule
