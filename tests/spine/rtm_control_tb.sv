module rtm_control_tb;

  parameter int CORE_RESET_CYCLES = 48;
  parameter int APB_RESET_CYCLES = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #471 clk = !clk;

  initial begin
    #($urandom_range(0, 4999));
    forever #2500 pclk = !pclk;
  end

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        core_running;
  logic        core_apb_running;
  logic        request_toggle;
  logic        request_invalidate;
  logic [2:0]  request_index;
  logic        acknowledge_toggle;
  logic [31:0] read_data;
  logic        invalidate_busy;
  logic        spill_error_toggle;
  logic        ctrl_port_enable;
  logic        ctrl_count_enable;
  logic [4:0]  ctrl_timeout_exp;
  logic        port_enable;
  logic        count_enable;
  logic [4:0]  timeout_exp;
  logic        invalidate;
  logic        invalidate_done;
  logic        spill_error = 1'b0;
  logic [2:0]  counter_index;
  logic [31:0] counter_value;

  rtm_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .rst_n_out(core_rst_n));
  rtm_reset_sync u_apb_reset (.clk(pclk), .rst_n_in(presetn), .rst_n_out(apb_rst_n));

  rtm_apb u_apb (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (4'hf),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_rst_n        (core_rst_n),
    .core_apb_running  (core_apb_running),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data         (read_data),
    .invalidate_busy   (invalidate_busy),
    .spill_error_toggle(spill_error_toggle),
    .core_running      (core_running),
    .request_toggle    (request_toggle),
    .request_invalidate(request_invalidate),
    .request_index     (request_index),
    .ctrl_port_enable  (ctrl_port_enable),
    .ctrl_count_enable (ctrl_count_enable),
    .ctrl_timeout_exp  (ctrl_timeout_exp)
  );

  rtm_cdc_control u_cdc_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .apb_core_running  (core_running),
    .request_toggle    (request_toggle),
    .request_invalidate(request_invalidate),
    .request_index     (request_index),
    .ctrl_port_enable  (ctrl_port_enable),
    .ctrl_count_enable (ctrl_count_enable),
    .ctrl_timeout_exp  (ctrl_timeout_exp),
    .apb_running       (core_apb_running),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data         (read_data),
    .invalidate_busy   (invalidate_busy),
    .spill_error_toggle(spill_error_toggle),
    .port_enable       (port_enable),
    .count_enable      (count_enable),
    .timeout_exp       (timeout_exp),
    .invalidate        (invalidate),
    .invalidate_done   (invalidate_done),
    .spill_error       (spill_error),
    .counter_index     (counter_index),
    .counter_value     (counter_value)
  );

  // core stand-ins
  assign counter_value = 32'hc0de_0000 | 32'(counter_index);

  int invalidates = 0;
  int done_delay = 0;

  always @(posedge clk) begin
    invalidate_done <= 1'b0;
    if (!core_rst_n) begin
      done_delay = 0;
    end else begin
      if (invalidate) begin
        invalidates++;
        done_delay = 4;
      end else if (done_delay > 0) begin
        done_delay--;
        if (done_delay == 0) invalidate_done <= 1'b1;
      end
    end
  end

  int errors = 0;

  task automatic fail(string text);
    $display("error at %0t: %s", $time, text);
    errors++;
  endtask

  // apb driver, with a limit on the wait
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read, output bit error, output bit lost);
    int waited;
    lost = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready && waited < 200) begin
      @(negedge pclk);
      waited++;
      if (!apb_rst_n) begin
        lost = 1'b1;
        break;
      end
    end
    read = apb_prdata;
    error = apb_pslverr;
    if (!lost && !apb_pready) fail("access never completed");
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_read(input int index);
    logic [31:0] value;
    bit error;
    bit lost;
    apb_access(1'b0, 12'(12'h010 + 4 * index), '0, value, error, lost);
    if (error || value != (32'hc0de_0000 | 32'(index))) fail($sformatf("counter %0d read %h error %0d", index, value, error));
  endtask

  task automatic check_invalidate();
    logic [31:0] value;
    bit error;
    bit lost;
    int earlier;
    earlier = invalidates;
    apb_access(1'b1, 12'h004, 32'h1, value, error, lost);
    if (error) fail("invalidate completed with pslverr");
    if (invalidates != earlier + 1) fail($sformatf("invalidate pulses %0d", invalidates - earlier));
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic wait_core_running();
    logic [31:0] value;
    bit error;
    bit lost;
    value = 32'h4;
    while (value[2]) apb_access(1'b0, 12'h008, '0, value, error, lost);
  endtask

  logic [31:0] value;
  bit          error;
  bit          lost;
  int          earlier;

  initial begin
    // both resets at power-on
    fork
      core_reset();
      apb_reset();
    join
    apb_access(1'b0, 12'h000, '0, value, error, lost);
    if (value != 32'h1003 || error) fail($sformatf("CTRL %h", value));
    wait_core_running();
    check_read(0);
    check_read(5);
    check_invalidate();
    repeat (20) @(negedge pclk);
    if (port_enable != 1'b1 || count_enable != 1'b1 || timeout_exp != 5'd16) fail("control fields");

    // core reset meets a pending access, at every offset
    for (int offset = 0; offset < 24; offset++) begin
      earlier = invalidates;
      fork
        apb_access(1'b1, 12'h004, 32'h1, value, error, lost);
        begin
          repeat (offset) @(negedge clk);
          core_reset();
        end
      join
      if (invalidates - earlier > 1) fail("core reset repeated an invalidate");
      apb_access(1'b0, 12'h010, '0, value, error, lost);
      wait_core_running();
      repeat (200) @(negedge clk);
      earlier = invalidates;
      repeat (200) @(negedge clk);
      if (invalidates != earlier) fail("invalidate after core reset");
      check_read(offset % 6);
      check_invalidate();
    end

    // apb reset meets a pending access, at every offset
    for (int offset = 0; offset < 16; offset++) begin
      earlier = invalidates;
      fork
        apb_access(1'b1, 12'h004, 32'h1, value, error, lost);
        begin
          repeat (offset) @(negedge pclk);
          apb_reset();
        end
      join
      wait (apb_rst_n);
      if (invalidates - earlier > 1) fail("apb reset repeated an invalidate");
      earlier = invalidates;
      check_read(offset % 6);
      if (invalidates != earlier) fail("invalidate after apb reset");
      check_invalidate();
    end

    // an access in the first cycle after each reset ends
    apb_reset();
    @(posedge apb_rst_n);
    check_read(2);
    core_reset();
    wait_core_running();
    check_read(3);

    // both resets together, from mid-transfer
    for (int offset = 0; offset < 8; offset++) begin
      fork
        apb_access(1'b0, 12'h014, '0, value, error, lost);
        begin
          repeat (offset) @(negedge pclk);
          fork
            core_reset();
            apb_reset();
          join
        end
      join
      wait (apb_rst_n);
      wait_core_running();
      earlier = invalidates;
      check_read(1);
      check_invalidate();
    end

    // spill error crosses as a toggle
    apb_access(1'b0, 12'h008, '0, value, error, lost);
    if (value[1]) fail("SPILL_ERROR set");
    @(negedge clk);
    spill_error = 1'b1;
    @(negedge clk);
    spill_error = 1'b0;
    repeat (4) @(negedge pclk);
    apb_access(1'b0, 12'h008, '0, value, error, lost);
    if (!value[1]) fail("SPILL_ERROR not set");
    apb_access(1'b1, 12'h008, 32'h2, value, error, lost);
    apb_access(1'b0, 12'h008, '0, value, error, lost);
    if (value[1]) fail("SPILL_ERROR not cleared");
    core_reset();
    wait_core_running();
    apb_access(1'b0, 12'h008, '0, value, error, lost);
    if (value[1]) fail("SPILL_ERROR set by a core reset");

    $display("invalidates %0d errors %0d", invalidates, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

endmodule
