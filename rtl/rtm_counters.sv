module rtm_counters
  import rtm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  count_enable,

  // bank events
  input  logic [BANKS-1:0]      bank_hit,
  input  logic [BANKS-1:0]      bank_miss,
  input  logic [BANKS-1:0][1:0] bank_parity,

  // front events, each a count of 0 to 3
  input  logic [1:0]            xlate_miss,
  input  logic [1:0]            fault,
  input  logic [1:0]            replay,

  // register read
  input  logic [2:0]            read_index,
  output logic [31:0]           read_value
);

  // bank events, registered beside each bank
  logic [BANKS-1:0]      hit_q;
  logic [BANKS-1:0]      miss_q;
  logic [BANKS-1:0][1:0] parity_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= '0;
      miss_q <= '0;
      parity_q <= '0;
    end else begin
      hit_q <= bank_hit;
      miss_q <= bank_miss;
      parity_q <= bank_parity;
    end
  end

  // events of this cycle
  logic [2:0] hit_sum;
  logic [2:0] miss_sum;
  logic [3:0] parity_sum;

  always_comb begin
    hit_sum = '0;
    miss_sum = '0;
    parity_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      hit_sum = hit_sum + 3'(hit_q[b]);
      miss_sum = miss_sum + 3'(miss_q[b]);
      parity_sum = parity_sum + 4'(parity_q[b]);
    end
  end

  // counters
  logic [31:0] hits;
  logic [31:0] bank_misses;
  logic [31:0] xlate_misses;
  logic [31:0] faults;
  logic [31:0] replays;
  logic [31:0] parity_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hits <= '0;
      bank_misses <= '0;
      xlate_misses <= '0;
      faults <= '0;
      replays <= '0;
      parity_errors <= '0;
    end else if (count_enable) begin
      hits <= hits + 32'(hit_sum);
      bank_misses <= bank_misses + 32'(miss_sum);
      xlate_misses <= xlate_misses + 32'(xlate_miss);
      faults <= faults + 32'(fault);
      replays <= replays + 32'(replay);
      parity_errors <= parity_errors + 32'(parity_sum);
    end
  end

  // register read, in register order from HITS
  always_comb begin
    case (read_index)
      3'd0: read_value = hits;
      3'd1: read_value = bank_misses;
      3'd2: read_value = xlate_misses;
      3'd3: read_value = faults;
      3'd4: read_value = replays;
      3'd5: read_value = parity_errors;
      default: read_value = '0;
    endcase
  end

endmodule
