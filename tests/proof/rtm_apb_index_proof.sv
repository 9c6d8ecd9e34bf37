module rtm_apb_index_proof (
  input  logic                           pclk,
  input  logic                           rst_n,
  input  logic                           presetn,
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [11:0]                    apb_paddr,
  input  logic [31:0]                    apb_pwdata,
  input  logic [3:0]                     apb_pstrb,
  input  logic [rtm_pkg::BANKS-1:0]      bank_hit,
  input  logic [rtm_pkg::BANKS-1:0]      bank_miss,
  input  logic [rtm_pkg::BANKS-1:0][1:0] bank_parity,
  input  logic [1:0]                     xlate_miss,
  input  logic [1:0]                     fault,
  input  logic [1:0]                     replay,
  input  logic                           invalidate_done,
  input  logic                           spill_error
);

  logic clk;

  rtm_apb_index_env u_env (
    .pclk   (pclk),
    .rst_n  (rst_n),
    .presetn(presetn),
    .clk    (clk)
  );

  // reset synchronizers, as in rtm
  logic core_rst_n;
  logic apb_rst_n;

  rtm_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_n)
  );

  rtm_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst_n_out(apb_rst_n)
  );

  // as built
  logic        gold_core_running;
  logic        gold_core_apb_running;
  logic        gold_request_toggle;
  logic        gold_request_invalidate;
  logic [2:0]  gold_request_index;
  logic        gold_acknowledge_toggle;
  logic [31:0] gold_read_data;
  logic        gold_invalidate_busy;
  logic        gold_spill_error_toggle;
  logic        gold_ctrl_port_enable;
  logic        gold_ctrl_count_enable;
  logic [4:0]  gold_ctrl_timeout_exp;
  logic [31:0] gold_prdata;
  logic        gold_pready;
  logic        gold_pslverr;
  logic        gold_port_enable;
  logic        gold_count_enable;
  logic [4:0]  gold_timeout_exp;
  logic        gold_invalidate;
  logic [2:0]  gold_counter_index;
  logic [31:0] gold_counter_value;

  rtm_apb gold_apb (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (gold_prdata),
    .apb_pready        (gold_pready),
    .apb_pslverr       (gold_pslverr),
    .core_rst_n        (core_rst_n),
    .core_apb_running  (gold_core_apb_running),
    .acknowledge_toggle(gold_acknowledge_toggle),
    .read_data         (gold_read_data),
    .invalidate_busy   (gold_invalidate_busy),
    .spill_error_toggle(gold_spill_error_toggle),
    .core_running      (gold_core_running),
    .request_toggle    (gold_request_toggle),
    .request_invalidate(gold_request_invalidate),
    .request_index     (gold_request_index),
    .ctrl_port_enable  (gold_ctrl_port_enable),
    .ctrl_count_enable (gold_ctrl_count_enable),
    .ctrl_timeout_exp  (gold_ctrl_timeout_exp)
  );

  rtm_cdc_control gold_cdc (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .apb_core_running  (gold_core_running),
    .request_toggle    (gold_request_toggle),
    .request_invalidate(gold_request_invalidate),
    .request_index     (gold_request_index),
    .ctrl_port_enable  (gold_ctrl_port_enable),
    .ctrl_count_enable (gold_ctrl_count_enable),
    .ctrl_timeout_exp  (gold_ctrl_timeout_exp),
    .apb_running       (gold_core_apb_running),
    .acknowledge_toggle(gold_acknowledge_toggle),
    .read_data         (gold_read_data),
    .invalidate_busy   (gold_invalidate_busy),
    .spill_error_toggle(gold_spill_error_toggle),
    .port_enable       (gold_port_enable),
    .count_enable      (gold_count_enable),
    .timeout_exp       (gold_timeout_exp),
    .invalidate        (gold_invalidate),
    .invalidate_done   (invalidate_done),
    .spill_error       (spill_error),
    .counter_index     (gold_counter_index),
    .counter_value     (gold_counter_value)
  );

  rtm_counters gold_counters (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .count_enable(gold_count_enable),
    .bank_hit    (bank_hit),
    .bank_miss   (bank_miss),
    .bank_parity (bank_parity),
    .xlate_miss  (xlate_miss),
    .fault       (fault),
    .replay      (replay),
    .read_index  (gold_counter_index),
    .read_value  (gold_counter_value)
  );

  // with the changed request index
  logic        gate_core_running;
  logic        gate_core_apb_running;
  logic        gate_request_toggle;
  logic        gate_request_invalidate;
  logic [2:0]  gate_request_index;
  logic        gate_acknowledge_toggle;
  logic [31:0] gate_read_data;
  logic        gate_invalidate_busy;
  logic        gate_spill_error_toggle;
  logic        gate_ctrl_port_enable;
  logic        gate_ctrl_count_enable;
  logic [4:0]  gate_ctrl_timeout_exp;
  logic [31:0] gate_prdata;
  logic        gate_pready;
  logic        gate_pslverr;
  logic        gate_port_enable;
  logic        gate_count_enable;
  logic [4:0]  gate_timeout_exp;
  logic        gate_invalidate;
  logic [2:0]  gate_counter_index;
  logic [31:0] gate_counter_value;

  rtm_apb_changed gate_apb (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (gate_prdata),
    .apb_pready        (gate_pready),
    .apb_pslverr       (gate_pslverr),
    .core_rst_n        (core_rst_n),
    .core_apb_running  (gate_core_apb_running),
    .acknowledge_toggle(gate_acknowledge_toggle),
    .read_data         (gate_read_data),
    .invalidate_busy   (gate_invalidate_busy),
    .spill_error_toggle(gate_spill_error_toggle),
    .core_running      (gate_core_running),
    .request_toggle    (gate_request_toggle),
    .request_invalidate(gate_request_invalidate),
    .request_index     (gate_request_index),
    .ctrl_port_enable  (gate_ctrl_port_enable),
    .ctrl_count_enable (gate_ctrl_count_enable),
    .ctrl_timeout_exp  (gate_ctrl_timeout_exp)
  );

  rtm_cdc_control gate_cdc (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .apb_core_running  (gate_core_running),
    .request_toggle    (gate_request_toggle),
    .request_invalidate(gate_request_invalidate),
    .request_index     (gate_request_index),
    .ctrl_port_enable  (gate_ctrl_port_enable),
    .ctrl_count_enable (gate_ctrl_count_enable),
    .ctrl_timeout_exp  (gate_ctrl_timeout_exp),
    .apb_running       (gate_core_apb_running),
    .acknowledge_toggle(gate_acknowledge_toggle),
    .read_data         (gate_read_data),
    .invalidate_busy   (gate_invalidate_busy),
    .spill_error_toggle(gate_spill_error_toggle),
    .port_enable       (gate_port_enable),
    .count_enable      (gate_count_enable),
    .timeout_exp       (gate_timeout_exp),
    .invalidate        (gate_invalidate),
    .invalidate_done   (invalidate_done),
    .spill_error       (spill_error),
    .counter_index     (gate_counter_index),
    .counter_value     (gate_counter_value)
  );

  rtm_counters gate_counters (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .count_enable(gate_count_enable),
    .bank_hit    (bank_hit),
    .bank_miss   (bank_miss),
    .bank_parity (bank_parity),
    .xlate_miss  (xlate_miss),
    .fault       (fault),
    .replay      (replay),
    .read_index  (gate_counter_index),
    .read_value  (gate_counter_value)
  );

  // the core takes a counter read only while the APB side waits for it; proved alone, then
  // assumed for the comparison
  logic gold_takes_read;

  assign gold_takes_read = core_rst_n && gold_cdc.apb_running && !gold_cdc.busy
                           && gold_cdc.request_new && !gold_request_invalidate;

`ifdef CONTROL
  always_comb begin
    if (gold_takes_read) begin
      assert (gold_apb.waiting);
    end
  end
`elsif REACHABLE
  // must fail: a counter read is answered with a count other than zero
  always_comb begin
    assert (!(gold_apb.waiting && gold_apb.core_running && !gold_request_invalidate
              && gold_apb.acknowledge_sync == gold_request_toggle && gold_read_data != '0));
  end
`else
  always_comb begin
    if (gold_takes_read) begin
      assume (gold_apb.waiting);
    end
  end

  // registers of both copies, request index aside
`define SAME(unit, name) (gold_``unit.name == gate_``unit.name)

  logic same_state;

  assign same_state =
    `SAME(apb, ctrl_port_enable) && `SAME(apb, ctrl_count_enable) && `SAME(apb, ctrl_timeout_exp)
    && `SAME(apb, spill_error) && `SAME(apb, spill_seen) && `SAME(apb, waiting)
    && `SAME(apb, active) && `SAME(apb, request_invalidate) && `SAME(apb, request_toggle)
    && `SAME(apb, apb_pready) && `SAME(apb, apb_pslverr) && `SAME(apb, apb_prdata)
    && `SAME(apb, u_core_reset_sync.stage1) && `SAME(apb, u_core_reset_sync.stage2)
    && `SAME(apb, u_apb_seen_sync.stage1) && `SAME(apb, u_apb_seen_sync.stage2)
    && `SAME(apb, u_acknowledge_sync.stage1) && `SAME(apb, u_acknowledge_sync.stage2)
    && `SAME(apb, u_invalidate_sync.stage1) && `SAME(apb, u_invalidate_sync.stage2)
    && `SAME(apb, u_spill_sync.stage1) && `SAME(apb, u_spill_sync.stage2)
    && `SAME(cdc, u_ctrl_sync.stage1) && `SAME(cdc, u_ctrl_sync.stage2)
    && `SAME(cdc, u_request_sync.stage1) && `SAME(cdc, u_request_sync.stage2)
    && `SAME(cdc, u_apb_reset_sync.stage1) && `SAME(cdc, u_apb_reset_sync.stage2)
    && `SAME(cdc, u_core_seen_sync.stage1) && `SAME(cdc, u_core_seen_sync.stage2)
    && `SAME(cdc, spill_pending) && `SAME(cdc, spill_hold) && `SAME(cdc, busy)
    && `SAME(cdc, settle) && `SAME(cdc, invalidate) && `SAME(cdc, invalidate_busy)
    && `SAME(cdc, acknowledge_toggle) && `SAME(cdc, spill_error_toggle) && `SAME(cdc, read_data)
    && `SAME(counters, hit_q) && `SAME(counters, miss_q) && `SAME(counters, parity_q)
    && `SAME(counters, hits) && `SAME(counters, bank_misses) && `SAME(counters, xlate_misses)
    && `SAME(counters, faults) && `SAME(counters, replays) && `SAME(counters, parity_errors);

  // the ports of the spine, and the registers behind them
  always_comb begin
    assert (gold_prdata == gate_prdata);
    assert (gold_pready == gate_pready);
    assert (gold_pslverr == gate_pslverr);
    assert (gold_port_enable == gate_port_enable);
    assert (gold_count_enable == gate_count_enable);
    assert (gold_timeout_exp == gate_timeout_exp);
    assert (gold_invalidate == gate_invalidate);
    assert (same_state);
    if (gold_apb.waiting) begin
      assert (gold_request_index == gate_request_index);
    end
  end
`endif

endmodule
