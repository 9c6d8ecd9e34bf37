`timescale 1ns/1ps

module rtm_scan_tb #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 2048
);

  localparam int FLUSH = MAX_LENGTH + 8;
  localparam int PATTERN = 2 * MAX_LENGTH;
  localparam int CYCLES = FLUSH + 1 + PATTERN + MAX_LENGTH;

  // clk and pclk share the 10 ns shift clock
  logic clk = 1'b0;

  always #5 clk = !clk;

  // resets held inactive, since shifting never uses the flops' D path
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  rtm_scan_dut u_dut (
    .clk     (clk),
    .pclk    (clk),
    .rst_n   (rst_n),
    .presetn (presetn),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // expected flop count of the chain on each scan port
  int expected_length [CHAINS];
  string chain_file;

  initial begin
    if (!$value$plusargs("lengths=%s", chain_file)) begin
      $fatal(1, "no +lengths file");
    end
    $readmemh(chain_file, expected_length);
  end

  // every bit shifted in, by port and edge
  logic stream [CHAINS][CYCLES + 1];
  logic observed [CHAINS][CYCLES + 1];
  int edge_count = 0;

  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    for (int c = 0; c < CHAINS; c++) begin
      stream[c][edge_count + 1] = bits[c];
    end
    @(posedge clk);
    edge_count++;
    @(negedge clk);
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      observed[c][edge_count] = scan_out[c];
    end
  endtask

  // chain state at a snapshot, read through the generated list of flops
  int peek_edge;
  int peek_checked = 0;
  int peek_errors [CHAINS];

  function automatic void check_flop(input int port, input int position, input logic value);
    logic expected;
    expected = stream[port][peek_edge - position + 1] ^ position[0];
    peek_checked++;
    if (value !== expected) begin
      if (peek_errors[port] < 5) begin
        $display("chain on port %0d: flop %0d holds %b, expected %b", port, position, value, expected);
      end
      peek_errors[port]++;
    end
  endfunction

  `include "rtm_scan_peek.svh"

  int seed = 1;
  int measured_length [CHAINS];
  logic steady [CHAINS];
  int pattern_start;
  int pattern_errors [CHAINS];
  int failures = 0;
  logic [CHAINS-1:0] bits;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int c = 0; c < CHAINS; c++) begin
      measured_length[c] = -1;
      pattern_errors[c] = 0;
      peek_errors[c] = 0;
    end
    #1;

    // a flush, one marker bit to find each length, then a random pattern of twice each length
    repeat (FLUSH) shift('0);
    for (int c = 0; c < CHAINS; c++) begin
      steady[c] = observed[c][FLUSH];
    end
    shift('1);
    pattern_start = FLUSH + 2;
    for (int j = 0; j < PATTERN + MAX_LENGTH; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = j < 2 * expected_length[c] ? 1'($random(seed)) : 1'b0;
      end
      shift(bits);

      // every chain now holds pattern bits only
      if (j == PATTERN - 1) begin
        peek_edge = edge_count;
        peek_flops();
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      int length;
      length = expected_length[c];
      for (int e = FLUSH + 1; e <= edge_count && measured_length[c] < 0; e++) begin
        if (observed[c][e] !== steady[c]) begin
          measured_length[c] = e - FLUSH;
        end
      end
      for (int j = 0; j < 2 * length; j++) begin
        if (observed[c][pattern_start + j + length - 1] !== (stream[c][pattern_start + j] ^ length[0])) begin
          pattern_errors[c]++;
        end
      end
    end

    // results by chain
    for (int c = 0; c < CHAINS; c++) begin
      string verdict;
      verdict = "pass";
      if (steady[c] !== 1'b0 && steady[c] !== 1'b1) begin
        verdict = "FAIL unknown output";
      end else if (measured_length[c] != expected_length[c]) begin
        verdict = "FAIL length";
      end else if (steady[c] !== 1'(expected_length[c] % 2)) begin
        verdict = "FAIL polarity";
      end else if (pattern_errors[c] != 0) begin
        verdict = "FAIL pattern";
      end else if (peek_errors[c] != 0) begin
        verdict = "FAIL flop order";
      end
      if (verdict != "pass") begin
        failures++;
      end
      $display("port %2d  length %5d by shifting, %5d in the chains file  pattern %5d bits, %0d wrong  flops wrong %0d  %s",
               c, measured_length[c], expected_length[c], 2 * expected_length[c], pattern_errors[c],
               peek_errors[c], verdict);
    end
    $display("%0d flops checked in place after %0d shift cycles", peek_checked, edge_count);
    $display("%0d chains, %0d failed", CHAINS, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
