module rtm_cdc_control (
  input  logic        clk,
  input  logic        rst_n,

  // from the pclk domain
  input  logic        apb_rst_n,
  input  logic        apb_core_running,
  input  logic        request_toggle,
  input  logic        request_invalidate,
  input  logic [2:0]  request_index,
  input  logic        ctrl_port_enable,
  input  logic        ctrl_count_enable,
  input  logic [4:0]  ctrl_timeout_exp,

  // to the pclk domain
  output logic        apb_running,
  output logic        acknowledge_toggle,
  output logic [31:0] read_data,
  output logic        invalidate_busy,
  output logic        spill_error_toggle,

  // core
  output logic        port_enable,
  output logic        count_enable,
  output logic [4:0]  timeout_exp,
  output logic        invalidate,
  input  logic        invalidate_done,
  input  logic        spill_error,
  output logic [2:0]  counter_index,
  input  logic [31:0] counter_value
);

  // control fields
  localparam logic [6:0] CTRL_IN_RESET = {5'd16, 1'b0, 1'b0};

  rtm_sync #(
    .WIDTH      (7),
    .RESET_VALUE(CTRL_IN_RESET)
  ) u_ctrl_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({ctrl_timeout_exp, ctrl_count_enable, ctrl_port_enable}),
    .q    ({timeout_exp, count_enable, port_enable})
  );

  // these run through a core reset, because they carry the other domain's state across it
  logic request_sync;
  logic core_seen_running;

  rtm_sync u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request_toggle),
    .q    (request_sync)
  );

  rtm_sync u_apb_reset_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (apb_rst_n),
    .q    (apb_running)
  );

  rtm_sync u_core_seen_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (apb_core_running),
    .q    (core_seen_running)
  );

  // spill errors
  // the toggle holds each value for eight cycles, longer than a pclk period, so that two errors
  // in quick succession cannot flip it back before the pclk domain has sampled it
  logic       spill_pending;
  logic [2:0] spill_hold;

  // requests from the pclk domain
  logic       busy;
  logic [2:0] settle;
  logic       request_new;

  assign request_new = request_sync != acknowledge_toggle;
  assign counter_index = request_index;

  // in reset the toggles are realigned only once the pclk domain has seen the reset,
  // so that it never takes the change for an answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      settle <= '0;
      invalidate <= 1'b0;
      invalidate_busy <= 1'b0;
      spill_pending <= 1'b0;
      spill_hold <= '0;
      if (!core_seen_running) begin
        acknowledge_toggle <= request_sync;
        spill_error_toggle <= 1'b0;
      end
    end else begin
      invalidate <= 1'b0;

      if (invalidate_done) begin
        invalidate_busy <= 1'b0;
      end

      if (spill_hold != '0) begin
        spill_hold <= spill_hold + 1'b1;
      end
      if ((spill_error || spill_pending) && spill_hold == '0) begin
        spill_error_toggle <= !spill_error_toggle;
        spill_hold <= 3'd1;
        spill_pending <= 1'b0;
      end else if (spill_error) begin
        spill_pending <= 1'b1;
      end

      if (!apb_running) begin
        busy <= 1'b0;
        settle <= '0;
        acknowledge_toggle <= request_sync;
      end else if (busy) begin
        // the acknowledge waits eight cycles, so that read_data and invalidate_busy
        // have settled in the pclk domain before it arrives there
        settle <= settle + 1'b1;
        if (&settle) begin
          busy <= 1'b0;
          acknowledge_toggle <= request_sync;
        end
      end else if (request_new && !request_invalidate) begin
        busy <= 1'b1;
      end else if (request_new && !invalidate_busy) begin
        busy <= 1'b1;
        invalidate <= 1'b1;
        invalidate_busy <= 1'b1;
      end
    end
  end

  // counter value for the pclk domain
  always_ff @(posedge clk) begin
    if (rst_n && apb_running && !busy && request_new && !request_invalidate) begin
      read_data <= counter_value;
    end
  end

endmodule
