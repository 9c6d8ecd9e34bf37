`timescale 1ps/1ps

module rtm_reset_x_tb;
  import rtm_pkg::*;

  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int READY_BY = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always begin
    #472 clk = 1'b1;
    #471 clk = 1'b0;
  end

  always begin
    #2500 pclk = 1'b1;
    #2500 pclk = 1'b0;
  end

  // idle inputs: valids, credits and selects low, readies high, data left unknown
  logic                     pipe0_req_valid = 1'b0;
  logic                     pipe1_req_valid = 1'b0;
  logic [LINE_W-1:0]        pipe0_req_line = 'x;
  logic [LINE_W-1:0]        pipe1_req_line = 'x;
  logic [RAY_W-1:0]         pipe0_req_ray = 'x;
  logic [RAY_W-1:0]         pipe1_req_ray = 'x;
  logic                     pipe0_ret_credit = 1'b0;
  logic                     pipe1_ret_credit = 1'b0;
  logic                     spill_valid = 1'b0;
  logic                     spill_pipe = 1'bx;
  logic [RAY_W-1:0]         spill_ray = 'x;
  logic [BEAT_W-1:0]        spill_data = 'x;
  logic                     spill_last = 1'bx;
  logic                     l1_req_ready = 1'b1;
  logic                     l1_fill_valid = 1'b0;
  logic [L1_ID_W-1:0]       l1_fill_id = 'x;
  logic                     l1_fill_beat = 1'bx;
  logic [BEAT_W-1:0]        l1_fill_data = 'x;
  logic                     mmu_req_ready = 1'b1;
  logic                     mmu_resp_valid = 1'b0;
  logic [FRAME_W-1:0]       mmu_resp_frame = 'x;
  logic                     mmu_resp_fault = 1'bx;
  logic [SLOT_W-1:0]        mmu_resp_slot = 'x;
  logic                     fault_resolve_valid = 1'b0;
  logic [SLOT_W-1:0]        fault_resolve_slot = 'x;
  logic                     apb_psel = 1'b0;
  logic                     apb_penable = 1'b0;
  logic                     apb_pwrite = 1'bx;
  logic [11:0]              apb_paddr = 'x;
  logic [31:0]              apb_pwdata = 'x;
  logic [3:0]               apb_pstrb = 'x;
  logic [2:0]               apb_pprot = 'x;
  logic                     scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_in = '0;

  logic                     pipe0_req_ready;
  logic                     pipe1_req_ready;
  logic                     pipe0_ret_valid;
  logic [BEAT_W-1:0]        pipe0_ret_data;
  logic [RAY_W-1:0]         pipe0_ret_ray;
  logic [1:0]               pipe0_ret_kind;
  logic                     pipe0_ret_last;
  logic                     pipe1_ret_valid;
  logic [BEAT_W-1:0]        pipe1_ret_data;
  logic [RAY_W-1:0]         pipe1_ret_ray;
  logic [1:0]               pipe1_ret_kind;
  logic                     pipe1_ret_last;
  logic                     spill_ready;
  logic                     l1_req_valid;
  logic [PLINE_W-1:0]       l1_req_line;
  logic [L1_ID_W-1:0]       l1_req_id;
  logic                     mmu_req_valid;
  logic [PAGE_W-1:0]        mmu_req_page;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;
  logic [SCAN_CHAINS-1:0]   scan_out;

  rtm u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .pipe0_req_valid    (pipe0_req_valid),
    .pipe0_req_ready    (pipe0_req_ready),
    .pipe0_req_line     (pipe0_req_line),
    .pipe0_req_ray      (pipe0_req_ray),
    .pipe1_req_valid    (pipe1_req_valid),
    .pipe1_req_ready    (pipe1_req_ready),
    .pipe1_req_line     (pipe1_req_line),
    .pipe1_req_ray      (pipe1_req_ray),
    .pipe0_ret_valid    (pipe0_ret_valid),
    .pipe0_ret_data     (pipe0_ret_data),
    .pipe0_ret_ray      (pipe0_ret_ray),
    .pipe0_ret_kind     (pipe0_ret_kind),
    .pipe0_ret_last     (pipe0_ret_last),
    .pipe0_ret_credit   (pipe0_ret_credit),
    .pipe1_ret_valid    (pipe1_ret_valid),
    .pipe1_ret_data     (pipe1_ret_data),
    .pipe1_ret_ray      (pipe1_ret_ray),
    .pipe1_ret_kind     (pipe1_ret_kind),
    .pipe1_ret_last     (pipe1_ret_last),
    .pipe1_ret_credit   (pipe1_ret_credit),
    .spill_valid        (spill_valid),
    .spill_ready        (spill_ready),
    .spill_pipe         (spill_pipe),
    .spill_ray          (spill_ray),
    .spill_data         (spill_data),
    .spill_last         (spill_last),
    .l1_req_valid       (l1_req_valid),
    .l1_req_ready       (l1_req_ready),
    .l1_req_line        (l1_req_line),
    .l1_req_id          (l1_req_id),
    .l1_fill_valid      (l1_fill_valid),
    .l1_fill_id         (l1_fill_id),
    .l1_fill_beat       (l1_fill_beat),
    .l1_fill_data       (l1_fill_data),
    .mmu_req_valid      (mmu_req_valid),
    .mmu_req_ready      (mmu_req_ready),
    .mmu_req_page       (mmu_req_page),
    .mmu_resp_valid     (mmu_resp_valid),
    .mmu_resp_frame     (mmu_resp_frame),
    .mmu_resp_fault     (mmu_resp_fault),
    .mmu_resp_slot      (mmu_resp_slot),
    .fault_resolve_valid(fault_resolve_valid),
    .fault_resolve_slot (fault_resolve_slot),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_pprot          (apb_pprot),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // control outputs, one bit each
  localparam int CONTROLS = 15;
  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS + 1] = '{
    "pipe0_req_ready", "pipe1_req_ready", "spill_ready",
    "pipe0_ret_valid", "pipe0_ret_kind[0]", "pipe0_ret_kind[1]", "pipe0_ret_last",
    "pipe1_ret_valid", "pipe1_ret_kind[0]", "pipe1_ret_kind[1]", "pipe1_ret_last",
    "l1_req_valid", "mmu_req_valid", "apb_pready", "apb_pslverr", "apb_prdata"
  };

  assign control = {apb_pslverr, apb_pready, mmu_req_valid, l1_req_valid,
                    pipe1_ret_last, pipe1_ret_kind, pipe1_ret_valid,
                    pipe0_ret_last, pipe0_ret_kind, pipe0_ret_valid,
                    spill_ready, pipe1_req_ready, pipe0_req_ready};

  // check every clk cycle from the first edge after the core reset is released
  bit checking = 1'b0;
  int cycle = 0;
  int unknown_count = 0;
  int ready_cycle = -1;
  int first_unknown [CONTROLS + 1];
  int unknown_cycles [CONTROLS + 1];

  initial begin
    for (int i = 0; i <= CONTROLS; i++) begin
      first_unknown[i] = -1;
      unknown_cycles[i] = 0;
    end
  end

  function automatic void note_unknown(int index);
    unknown_count++;
    unknown_cycles[index]++;
    if (first_unknown[index] < 0) begin
      first_unknown[index] = cycle;
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          note_unknown(i);
        end
      end
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        note_unknown(CONTROLS);
      end
      if (ready_cycle < 0 && pipe0_req_ready === 1'b1 && pipe1_req_ready === 1'b1 && spill_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
  end

  // apb read, driven on the falling edge
  int read_errors = 0;

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    int wait_cycles;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_cycles = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && wait_cycles < 100) begin
      wait_cycles++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      read_errors++;
      $display("read of 0x%03h: pready %b pslverr %b prdata %h, expected %h",
               address, apb_pready, apb_pslverr, apb_prdata, expected);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
  endtask

  // both resets at their minimum lengths, released on a falling edge
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        checking = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    wait (cycle == READY_BY);
    apb_read(12'h000, 32'h0000_1003);
    apb_read(12'h008, 32'h0000_0000);
    apb_read(12'h010, 32'h0000_0000);

    wait (cycle == RUN_CYCLES);
    $display("checked %0d clk cycles after reset, %0d unknown control values", cycle, unknown_count);
    for (int i = 0; i <= CONTROLS; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("unknown  %-18s in %0d cycles from cycle %0d",
                 control_name[i], unknown_cycles[i], first_unknown[i]);
      end
    end
    if (ready_cycle < 0) begin
      $display("request and spill ports not ready by cycle %0d", RUN_CYCLES);
    end else begin
      $display("request and spill ports ready in cycle %0d", ready_cycle);
    end
    if (unknown_count == 0 && read_errors == 0 && ready_cycle > 0 && ready_cycle <= READY_BY) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
