module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [128];
  int unsigned flips_seen = 0;

  // a write replaces the word, and the read port is undefined in a write or idle cycle
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // stored-bit upset, raised by the testbench through its package
  always_ff @(posedge clk) begin
    if (rtm_tb_pkg::tag_flip_count != flips_seen) begin
      flips_seen <= rtm_tb_pkg::tag_flip_count;
      mem[rtm_tb_pkg::tag_flip_address] <= mem[rtm_tb_pkg::tag_flip_address] ^ rtm_tb_pkg::tag_flip_mask;
    end
  end

endmodule
