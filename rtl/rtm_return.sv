module rtm_return
  import rtm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // bank output registers
  input  logic [BANKS-1:0]              bank_valid,
  input  logic [BANKS-1:0]              bank_pipe,
  input  logic [BANKS-1:0][RAY_W-1:0]   bank_ray,
  input  logic [BANKS-1:0][NODE_W-1:0]  bank_data,

  // stack returns and fault notices, in the cycle of the bank registers
  input  logic [PIPES-1:0]              side_valid,
  input  logic [PIPES-1:0][1:0]         side_kind,
  input  logic [PIPES-1:0][RAY_W-1:0]   side_ray,
  input  logic [PIPES-1:0][NODE_W-1:0]  side_data,

  // spine registers, for the scheduler
  output logic [BANKS-1:0]              held_valid,
  output logic [BANKS-1:0]              held_pipe,

  // pipe return ports
  output logic [PIPES-1:0]              ret_valid,
  output logic [PIPES-1:0][BEAT_W-1:0]  ret_data,
  output logic [PIPES-1:0][RAY_W-1:0]   ret_ray,
  output logic [PIPES-1:0][1:0]         ret_kind,
  output logic [PIPES-1:0]              ret_last
);

  // spine register of each bank
  logic [BANKS-1:0][RAY_W-1:0]  held_ray;
  logic [BANKS-1:0][NODE_W-1:0] held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= bank_valid;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic              held_clk;
    logic              pipe;
    logic [RAY_W-1:0]  ray;
    logic [NODE_W-1:0] data;

    rtm_clock_gate u_held_gate (
      .clk        (clk),
      .enable     (bank_valid[b]),
      .test_enable(scan_en),
      .gated_clk  (held_clk)
    );

    always_ff @(posedge held_clk) begin
      pipe <= bank_pipe[b];
      ray <= bank_ray[b];
      data <= bank_data[b];
    end

    assign held_pipe[b] = pipe;
    assign held_ray[b] = ray;
    assign held_data[b] = data;
  end

  // registers start random in simulation, so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // return select and beat serializer
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic [BANKS-1:0]  from_bank;
    logic              start;
    logic              two_beats;
    logic [NODE_W-1:0] node;
    logic [RAY_W-1:0]  ray;
    logic [1:0]        kind;
    logic              second;
    logic [BEAT_W-1:0] upper;
    logic [BEAT_W-1:0] beat;
    logic              port_clk;
    logic              upper_clk;

    // the scheduler reserves each slot for one source, so an and-or select is enough
    always_comb begin
      node = '0;
      ray = '0;
      for (int b = 0; b < BANKS; b++) begin
        from_bank[b] = held_valid[b] && held_pipe[b] == 1'(p);
        node = node | ({NODE_W{from_bank[b]}} & held_data[b]);
        ray = ray | ({RAY_W{from_bank[b]}} & held_ray[b]);
      end

      // a fault notice carries zero data whatever the front drives
      if (side_valid[p] && side_kind[p] != RET_FAULT) begin
        node = node | side_data[p];
      end
      ray = ray | ({RAY_W{side_valid[p]}} & side_ray[p]);

      start = (|from_bank) || side_valid[p];
      kind = side_valid[p] ? side_kind[p] : RET_NODE;
      two_beats = !(side_valid[p] && side_kind[p] == RET_FAULT);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ret_valid[p] <= 1'b0;
        ret_last[p] <= 1'b0;
        ret_kind[p] <= RET_NODE;
        ret_ray[p] <= '0;
        second <= 1'b0;
      end else begin
        ret_valid[p] <= start || second;
        ret_last[p] <= !start || !two_beats;
        second <= start && two_beats;
        if (start) begin
          ret_kind[p] <= kind;
          ret_ray[p] <= ray;
        end
      end
    end

    rtm_clock_gate u_port_gate (
      .clk        (clk),
      .enable     (start || second),
      .test_enable(scan_en),
      .gated_clk  (port_clk)
    );

    rtm_clock_gate u_upper_gate (
      .clk        (clk),
      .enable     (start),
      .test_enable(scan_en),
      .gated_clk  (upper_clk)
    );

    always_ff @(posedge port_clk) begin
      beat <= start ? node[BEAT_W-1:0] : upper;
    end

    assign ret_data[p] = beat;

    always_ff @(posedge upper_clk) begin
      upper <= node[NODE_W-1:BEAT_W];
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(start && second));
        assert ((from_bank & (from_bank - 1'b1)) == '0);
        assert (!(side_valid[p] && |from_bank));
      end
    end
  end

endmodule
