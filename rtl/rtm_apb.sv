module rtm_apb (
  input  logic        pclk,
  input  logic        rst_n,

  // apb completer
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // from the clk domain
  input  logic        core_rst_n,
  input  logic        core_apb_running,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data,
  input  logic        invalidate_busy,
  input  logic        spill_error_toggle,

  // to the clk domain
  output logic        core_running,
  output logic        request_toggle,
  output logic        request_invalidate,
  output logic [2:0]  request_index,
  output logic        ctrl_port_enable,
  output logic        ctrl_count_enable,
  output logic [4:0]  ctrl_timeout_exp
);

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] INVALIDATE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] HITS = 12'h010;
  localparam logic [11:0] PARITY_ERRORS = 12'h024;

  // state of the clk domain
  logic core_seen_apb_running;
  logic acknowledge_sync;
  logic invalidate_pending;
  logic spill_sync;

  rtm_sync u_core_reset_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (core_running)
  );

  rtm_sync u_apb_seen_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (core_apb_running),
    .q    (core_seen_apb_running)
  );

  rtm_sync u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (acknowledge_toggle),
    .q    (acknowledge_sync)
  );

  rtm_sync u_invalidate_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (invalidate_busy),
    .q    (invalidate_pending)
  );

  rtm_sync u_spill_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (spill_error_toggle),
    .q    (spill_sync)
  );

  // registers and transfers
  logic        waiting;
  logic        spill_error;
  logic        spill_seen;
  logic        spill_set;
  logic        spill_clear;

  // address decode
  logic        setup;
  logic        active;
  logic        counter_address;
  logic [2:0]  counter_index;
  logic        needs_core;
  logic [31:0] ctrl_value;
  logic [31:0] status_value;

  // a transfer whose setup phase fell in the last reset cycle starts in its access phase
  assign setup = apb_psel && !active && !apb_pready;
  assign counter_address = apb_paddr >= HITS && apb_paddr <= PARITY_ERRORS && apb_paddr[1:0] == 2'b00;
  assign counter_index = 3'((apb_paddr - HITS) >> 2);
  assign needs_core = apb_pwrite ? (apb_paddr == INVALIDATE && apb_pstrb[0] && apb_pwdata[0])
                                 : counter_address;
  assign ctrl_value = {19'b0, ctrl_timeout_exp, 6'b0, ctrl_count_enable, ctrl_port_enable};
  assign status_value = {29'b0, !core_running, spill_error, invalidate_pending};

  // spill errors
  assign spill_set = spill_sync != spill_seen && core_running;
  assign spill_clear = setup && apb_pwrite && apb_paddr == STATUS && apb_pstrb[0] && apb_pwdata[1];

  // the toggle is returned to zero only once the clk domain ignores it
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ctrl_port_enable <= 1'b1;
      ctrl_count_enable <= 1'b1;
      ctrl_timeout_exp <= 5'd16;
      spill_error <= 1'b0;
      spill_seen <= spill_sync;
      waiting <= 1'b0;
      active <= 1'b0;
      request_invalidate <= 1'b0;
      request_index <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (!core_seen_apb_running) begin
        request_toggle <= 1'b0;
      end
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      spill_seen <= spill_sync;
      spill_error <= (spill_error && !spill_clear) || spill_set;

      if (setup) begin
        active <= 1'b1;
      end else if (apb_psel && apb_penable && apb_pready) begin
        active <= 1'b0;
      end

      if (waiting) begin
        if (!core_running) begin
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (acknowledge_sync == request_toggle) begin
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_prdata <= request_invalidate ? '0 : read_data;
        end
      end else if (setup && needs_core) begin
        if (!core_running) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else begin
          waiting <= 1'b1;
          request_toggle <= !request_toggle;
          request_invalidate <= apb_pwrite;
          request_index <= counter_index;
        end
      end else if (setup) begin
        apb_pready <= 1'b1;
        apb_prdata <= '0;
        if (apb_paddr == CTRL) begin
          if (!apb_pwrite) begin
            apb_prdata <= ctrl_value;
          end
          if (apb_pwrite && apb_pstrb[0]) begin
            ctrl_port_enable <= apb_pwdata[0];
            ctrl_count_enable <= apb_pwdata[1];
          end
          if (apb_pwrite && apb_pstrb[1]) begin
            ctrl_timeout_exp <= apb_pwdata[12:8];
          end
        end else if (apb_paddr == STATUS) begin
          if (!apb_pwrite) begin
            apb_prdata <= status_value;
          end
        end else if (apb_paddr != INVALIDATE && !counter_address) begin
          apb_pslverr <= 1'b1;
        end
      end
    end
  end

endmodule
