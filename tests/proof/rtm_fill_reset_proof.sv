module rtm_fill_reset_proof
  import rtm_pkg::*;
(
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  input  logic                   req_valid,
  input  logic [1:0]             req_kind,
  input  logic                   req_pipe,
  input  logic [RAY_W-1:0]       req_ray,
  input  logic [SET_W-1:0]       req_set,
  input  logic [TAG_W-1:0]       req_tag,
  input  logic                   fill_valid,
  input  logic [ENTRY_W-1:0]     fill_entry,
  input  logic                   fill_beat,
  input  logic [BEAT_W-1:0]      fill_data
);

  localparam int ENTRY_INDEX_W = $clog2(FILL_DEPTH);

  logic clk;
  logic first;

  rtm_fill_reset_env u_env (
    .clk  (clk),
    .first(first)
  );

  rtm_bank u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (),
    .req_valid    (req_valid),
    .req_kind     (req_kind),
    .req_pipe     (req_pipe),
    .req_ray      (req_ray),
    .req_set      (req_set),
    .req_tag      (req_tag),
    .ask_fill     (),
    .ask_waiter   (),
    .ask_pipe     (),
    .credit_entry (),
    .credit_waiter(),
    .ret_valid    (),
    .ret_pipe     (),
    .ret_ray      (),
    .ret_data     (),
    .miss_valid   (),
    .miss_entry   (),
    .miss_line    (),
    .fill_valid   (fill_valid),
    .fill_entry   (fill_entry),
    .fill_beat    (fill_beat),
    .fill_data    (fill_data),
    .init_done    (),
    .count_hit    (),
    .count_miss   (),
    .count_parity ()
  );

  // the changed fill buffer, on the inputs of the bank's own
  logic                     line_complete;
  logic [ENTRY_INDEX_W-1:0] complete_entry;
  logic [NODE_W-1:0]        read_line;

  rtm_bank_fill_buffer_changed u_changed (
    .clk           (u_bank.u_fill_buffer.clk),
    .rst_n         (u_bank.u_fill_buffer.rst_n),
    .scan_en       (u_bank.u_fill_buffer.scan_en),
    .fill_valid    (u_bank.u_fill_buffer.fill_valid),
    .fill_entry    (u_bank.u_fill_buffer.fill_entry),
    .fill_beat     (u_bank.u_fill_buffer.fill_beat),
    .fill_data     (u_bank.u_fill_buffer.fill_data),
    .line_complete (line_complete),
    .complete_entry(complete_entry),
    .read_entry    (u_bank.u_fill_buffer.read_entry),
    .read_line     (read_line)
  );

  // the bank is in reset in the cycle after rst_n is low at its port; the fill registers ahead of
  // it are cleared by the top's reset two cycles earlier, so no fill beat arrives then
  // (Paaliaq-RTM specification, Resets)
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= rst_n;
  end

`ifndef FILLS_IN_RESET
  always_comb begin
    if (!reset_seen) begin
      assume (!fill_valid);
    end
  end
`endif

  // both fill buffers start alike and stay alike
  always_comb begin
    if (first) begin
      assume (reset_seen == u_bank.reset_n);
      assume (u_changed.beat_valid == u_bank.u_fill_buffer.beat_valid);
      assume (u_changed.beat_entry == u_bank.u_fill_buffer.beat_entry);
      assume (u_changed.beat_half == u_bank.u_fill_buffer.beat_half);
      assume (u_changed.beat_data == u_bank.u_fill_buffer.beat_data);
      assume (u_changed.u_beat_gate.u_icg.enable_latched
              == u_bank.u_fill_buffer.u_beat_gate.u_icg.enable_latched);
    end
    assert (reset_seen == u_bank.reset_n);
    assert (u_changed.beat_valid == u_bank.u_fill_buffer.beat_valid);
    assert (u_changed.beat_entry == u_bank.u_fill_buffer.beat_entry);
    assert (u_changed.beat_half == u_bank.u_fill_buffer.beat_half);
    assert (u_changed.beat_data == u_bank.u_fill_buffer.beat_data);
    assert (u_changed.u_beat_gate.u_icg.enable_latched
            == u_bank.u_fill_buffer.u_beat_gate.u_icg.enable_latched);
  end

  for (genvar e = 0; e < FILL_DEPTH; e++) begin : line_entry
    for (genvar h = 0; h < 2; h++) begin : line_half
      always_comb begin
        if (first) begin
          assume (u_changed.line_entry[e].line_half[h].half_data
                  == u_bank.u_fill_buffer.line_entry[e].line_half[h].half_data);
          assume (u_changed.line_entry[e].line_half[h].u_half_gate.u_icg.enable_latched
                  == u_bank.u_fill_buffer.line_entry[e].line_half[h].u_half_gate.u_icg.enable_latched);
        end
        assert (u_changed.line_entry[e].line_half[h].half_data
                == u_bank.u_fill_buffer.line_entry[e].line_half[h].half_data);
        assert (u_changed.line_entry[e].line_half[h].u_half_gate.u_icg.enable_latched
                == u_bank.u_fill_buffer.line_entry[e].line_half[h].u_half_gate.u_icg.enable_latched);
      end
    end
  end

  // what the rest of the bank reads; an entry number beyond the buffer reads unknown data in both
  always_comb begin
    assert (line_complete == u_bank.u_fill_buffer.line_complete);
    assert (complete_entry == u_bank.u_fill_buffer.complete_entry);
    if (u_bank.u_fill_buffer.read_entry < ENTRY_INDEX_W'(FILL_DEPTH)) begin
      assert (read_line == u_bank.u_fill_buffer.read_line);
    end
  end

endmodule
