module rtm
  import rtm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,

  // pipe requests
  input  logic                     pipe0_req_valid,
  output logic                     pipe0_req_ready,
  input  logic [LINE_W-1:0]        pipe0_req_line,
  input  logic [RAY_W-1:0]         pipe0_req_ray,
  input  logic                     pipe1_req_valid,
  output logic                     pipe1_req_ready,
  input  logic [LINE_W-1:0]        pipe1_req_line,
  input  logic [RAY_W-1:0]         pipe1_req_ray,

  // returns
  output logic                     pipe0_ret_valid,
  output logic [BEAT_W-1:0]        pipe0_ret_data,
  output logic [RAY_W-1:0]         pipe0_ret_ray,
  output logic [1:0]               pipe0_ret_kind,
  output logic                     pipe0_ret_last,
  input  logic                     pipe0_ret_credit,
  output logic                     pipe1_ret_valid,
  output logic [BEAT_W-1:0]        pipe1_ret_data,
  output logic [RAY_W-1:0]         pipe1_ret_ray,
  output logic [1:0]               pipe1_ret_kind,
  output logic                     pipe1_ret_last,
  input  logic                     pipe1_ret_credit,

  // spill
  input  logic                     spill_valid,
  output logic                     spill_ready,
  input  logic                     spill_pipe,
  input  logic [RAY_W-1:0]         spill_ray,
  input  logic [BEAT_W-1:0]        spill_data,
  input  logic                     spill_last,

  // l1
  output logic                     l1_req_valid,
  input  logic                     l1_req_ready,
  output logic [PLINE_W-1:0]       l1_req_line,
  output logic [L1_ID_W-1:0]       l1_req_id,
  input  logic                     l1_fill_valid,
  input  logic [L1_ID_W-1:0]       l1_fill_id,
  input  logic                     l1_fill_beat,
  input  logic [BEAT_W-1:0]        l1_fill_data,

  // mmu
  output logic                     mmu_req_valid,
  input  logic                     mmu_req_ready,
  output logic [PAGE_W-1:0]        mmu_req_page,
  input  logic                     mmu_resp_valid,
  input  logic [FRAME_W-1:0]       mmu_resp_frame,
  input  logic                     mmu_resp_fault,
  input  logic [SLOT_W-1:0]        mmu_resp_slot,

  // fault resolution
  input  logic                     fault_resolve_valid,
  input  logic [SLOT_W-1:0]        fault_resolve_slot,

  // apb
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  input  logic [3:0]               apb_pstrb,
  input  logic [2:0]               apb_pprot,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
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

  logic [BANKS-1:0] bank_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= {BANKS{core_rst_n}};
  end

  // banks
  logic [BANKS-1:0]              bank_req_valid;
  logic [BANKS-1:0][1:0]         bank_req_kind;
  logic [BANKS-1:0]              bank_req_pipe;
  logic [BANKS-1:0][RAY_W-1:0]   bank_req_ray;
  logic [BANKS-1:0][SET_W-1:0]   bank_req_set;
  logic [BANKS-1:0][TAG_W-1:0]   bank_req_tag;
  logic [BANKS-1:0]              bank_ask_fill;
  logic [BANKS-1:0]              bank_ask_waiter;
  logic [BANKS-1:0]              bank_ask_pipe;
  logic [BANKS-1:0][1:0]         bank_credit_entry;
  logic [BANKS-1:0][1:0]         bank_credit_waiter;
  logic [BANKS-1:0]              bank_ret_valid;
  logic [BANKS-1:0]              bank_ret_pipe;
  logic [BANKS-1:0][RAY_W-1:0]   bank_ret_ray;
  logic [BANKS-1:0][NODE_W-1:0]  bank_ret_data;
  logic [BANKS-1:0]              bank_miss_valid;
  logic [BANKS-1:0][ENTRY_W-1:0] bank_miss_entry;
  logic [BANKS-1:0][PLINE_W-3:0] bank_miss_line;
  logic [BANKS-1:0]              bank_fill_valid;
  logic [BANKS-1:0][ENTRY_W-1:0] bank_fill_entry;
  logic [BANKS-1:0]              bank_fill_beat;
  logic [BANKS-1:0][BEAT_W-1:0]  bank_fill_data;
  logic [BANKS-1:0]              bank_init_done;
  logic [BANKS-1:0]              bank_count_hit;
  logic [BANKS-1:0]              bank_count_miss;
  logic [BANKS-1:0][1:0]         bank_count_parity;

  rtm_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (),
    .req_valid    (bank_req_valid[0]),
    .req_kind     (bank_req_kind[0]),
    .req_pipe     (bank_req_pipe[0]),
    .req_ray      (bank_req_ray[0]),
    .req_set      (bank_req_set[0]),
    .req_tag      (bank_req_tag[0]),
    .ask_fill     (bank_ask_fill[0]),
    .ask_waiter   (bank_ask_waiter[0]),
    .ask_pipe     (bank_ask_pipe[0]),
    .credit_entry (bank_credit_entry[0]),
    .credit_waiter(bank_credit_waiter[0]),
    .ret_valid    (bank_ret_valid[0]),
    .ret_pipe     (bank_ret_pipe[0]),
    .ret_ray      (bank_ret_ray[0]),
    .ret_data     (bank_ret_data[0]),
    .miss_valid   (bank_miss_valid[0]),
    .miss_entry   (bank_miss_entry[0]),
    .miss_line    (bank_miss_line[0]),
    .fill_valid   (bank_fill_valid[0]),
    .fill_entry   (bank_fill_entry[0]),
    .fill_beat    (bank_fill_beat[0]),
    .fill_data    (bank_fill_data[0]),
    .init_done    (bank_init_done[0]),
    .count_hit    (bank_count_hit[0]),
    .count_miss   (bank_count_miss[0]),
    .count_parity (bank_count_parity[0])
  );

  rtm_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (),
    .req_valid    (bank_req_valid[1]),
    .req_kind     (bank_req_kind[1]),
    .req_pipe     (bank_req_pipe[1]),
    .req_ray      (bank_req_ray[1]),
    .req_set      (bank_req_set[1]),
    .req_tag      (bank_req_tag[1]),
    .ask_fill     (bank_ask_fill[1]),
    .ask_waiter   (bank_ask_waiter[1]),
    .ask_pipe     (bank_ask_pipe[1]),
    .credit_entry (bank_credit_entry[1]),
    .credit_waiter(bank_credit_waiter[1]),
    .ret_valid    (bank_ret_valid[1]),
    .ret_pipe     (bank_ret_pipe[1]),
    .ret_ray      (bank_ret_ray[1]),
    .ret_data     (bank_ret_data[1]),
    .miss_valid   (bank_miss_valid[1]),
    .miss_entry   (bank_miss_entry[1]),
    .miss_line    (bank_miss_line[1]),
    .fill_valid   (bank_fill_valid[1]),
    .fill_entry   (bank_fill_entry[1]),
    .fill_beat    (bank_fill_beat[1]),
    .fill_data    (bank_fill_data[1]),
    .init_done    (bank_init_done[1]),
    .count_hit    (bank_count_hit[1]),
    .count_miss   (bank_count_miss[1]),
    .count_parity (bank_count_parity[1])
  );

  rtm_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (),
    .req_valid    (bank_req_valid[2]),
    .req_kind     (bank_req_kind[2]),
    .req_pipe     (bank_req_pipe[2]),
    .req_ray      (bank_req_ray[2]),
    .req_set      (bank_req_set[2]),
    .req_tag      (bank_req_tag[2]),
    .ask_fill     (bank_ask_fill[2]),
    .ask_waiter   (bank_ask_waiter[2]),
    .ask_pipe     (bank_ask_pipe[2]),
    .credit_entry (bank_credit_entry[2]),
    .credit_waiter(bank_credit_waiter[2]),
    .ret_valid    (bank_ret_valid[2]),
    .ret_pipe     (bank_ret_pipe[2]),
    .ret_ray      (bank_ret_ray[2]),
    .ret_data     (bank_ret_data[2]),
    .miss_valid   (bank_miss_valid[2]),
    .miss_entry   (bank_miss_entry[2]),
    .miss_line    (bank_miss_line[2]),
    .fill_valid   (bank_fill_valid[2]),
    .fill_entry   (bank_fill_entry[2]),
    .fill_beat    (bank_fill_beat[2]),
    .fill_data    (bank_fill_data[2]),
    .init_done    (bank_init_done[2]),
    .count_hit    (bank_count_hit[2]),
    .count_miss   (bank_count_miss[2]),
    .count_parity (bank_count_parity[2])
  );

  rtm_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out     (),
    .req_valid    (bank_req_valid[3]),
    .req_kind     (bank_req_kind[3]),
    .req_pipe     (bank_req_pipe[3]),
    .req_ray      (bank_req_ray[3]),
    .req_set      (bank_req_set[3]),
    .req_tag      (bank_req_tag[3]),
    .ask_fill     (bank_ask_fill[3]),
    .ask_waiter   (bank_ask_waiter[3]),
    .ask_pipe     (bank_ask_pipe[3]),
    .credit_entry (bank_credit_entry[3]),
    .credit_waiter(bank_credit_waiter[3]),
    .ret_valid    (bank_ret_valid[3]),
    .ret_pipe     (bank_ret_pipe[3]),
    .ret_ray      (bank_ret_ray[3]),
    .ret_data     (bank_ret_data[3]),
    .miss_valid   (bank_miss_valid[3]),
    .miss_entry   (bank_miss_entry[3]),
    .miss_line    (bank_miss_line[3]),
    .fill_valid   (bank_fill_valid[3]),
    .fill_entry   (bank_fill_entry[3]),
    .fill_beat    (bank_fill_beat[3]),
    .fill_data    (bank_fill_data[3]),
    .init_done    (bank_init_done[3]),
    .count_hit    (bank_count_hit[3]),
    .count_miss   (bank_count_miss[3]),
    .count_parity (bank_count_parity[3])
  );

  // translation, freeze and spill
  logic [PIPES-1:0]             s1_valid;
  logic [PIPES-1:0][1:0]        s1_bank;
  logic [PIPES-1:0][SET_W-1:0]  s1_set;
  logic [PIPES-1:0][TAG_W-1:0]  s1_tag;
  logic [PIPES-1:0][RAY_W-1:0]  s1_ray;
  logic [PIPES-1:0]             s1_grant;
  logic [PIPES-1:0]             s1_block;
  logic [PIPES-1:0]             side_ask;
  logic [PIPES-1:0]             side_ask_two;
  logic [PIPES-1:0]             side_grant;
  logic [PIPES-1:0]             side_ret_valid;
  logic [PIPES-1:0][1:0]        side_ret_kind;
  logic [PIPES-1:0][RAY_W-1:0]  side_ret_ray;
  logic [PIPES-1:0][NODE_W-1:0] side_ret_data;
  logic [1:0]                   count_xlate_miss;
  logic [1:0]                   count_fault;
  logic [1:0]                   count_replay;
  logic                         spill_error;
  logic                         port_enable;
  logic                         count_enable;
  logic [4:0]                   timeout_exp;
  logic                         invalidate;
  logic                         invalidate_done;

  rtm_front u_front (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pipe0_req_valid    (pipe0_req_valid),
    .pipe0_req_ready    (pipe0_req_ready),
    .pipe0_req_line     (pipe0_req_line),
    .pipe0_req_ray      (pipe0_req_ray),
    .pipe1_req_valid    (pipe1_req_valid),
    .pipe1_req_ready    (pipe1_req_ready),
    .pipe1_req_line     (pipe1_req_line),
    .pipe1_req_ray      (pipe1_req_ray),
    .spill_valid        (spill_valid),
    .spill_ready        (spill_ready),
    .spill_pipe         (spill_pipe),
    .spill_ray          (spill_ray),
    .spill_data         (spill_data),
    .spill_last         (spill_last),
    .mmu_req_valid      (mmu_req_valid),
    .mmu_req_ready      (mmu_req_ready),
    .mmu_req_page       (mmu_req_page),
    .mmu_resp_valid     (mmu_resp_valid),
    .mmu_resp_frame     (mmu_resp_frame),
    .mmu_resp_fault     (mmu_resp_fault),
    .mmu_resp_slot      (mmu_resp_slot),
    .fault_resolve_valid(fault_resolve_valid),
    .fault_resolve_slot (fault_resolve_slot),
    .port_enable        (port_enable),
    .timeout_exp        (timeout_exp),
    .invalidate         (invalidate),
    .invalidate_done    (invalidate_done),
    .banks_ready        (&bank_init_done),
    .s1_valid           (s1_valid),
    .s1_bank            (s1_bank),
    .s1_set             (s1_set),
    .s1_tag             (s1_tag),
    .s1_ray             (s1_ray),
    .s1_replay          (),
    .s1_grant           (s1_grant),
    .s1_block           (s1_block),
    .side_ask           (side_ask),
    .side_ask_two       (side_ask_two),
    .side_grant         (side_grant),
    .side_ret_valid     (side_ret_valid),
    .side_ret_kind      (side_ret_kind),
    .side_ret_ray       (side_ret_ray),
    .side_ret_data      (side_ret_data),
    .count_xlate_miss   (count_xlate_miss),
    .count_fault        (count_fault),
    .count_replay       (count_replay),
    .spill_error        (spill_error)
  );

  // admission and crossbar
  logic [BANKS-1:0] held_valid;
  logic [BANKS-1:0] held_pipe;

  rtm_sched u_sched (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .s1_valid     (s1_valid),
    .s1_bank      (s1_bank),
    .s1_set       (s1_set),
    .s1_tag       (s1_tag),
    .s1_ray       (s1_ray),
    .s1_grant     (s1_grant),
    .s1_block     (s1_block),
    .side_ask     (side_ask),
    .side_ask_two (side_ask_two),
    .side_grant   (side_grant),
    .ret_credit   ({pipe1_ret_credit, pipe0_ret_credit}),
    .held_valid   (held_valid),
    .held_pipe    (held_pipe),
    .ask_fill     (bank_ask_fill),
    .ask_waiter   (bank_ask_waiter),
    .ask_pipe     (bank_ask_pipe),
    .credit_entry (bank_credit_entry),
    .credit_waiter(bank_credit_waiter),
    .req_valid    (bank_req_valid),
    .req_kind     (bank_req_kind),
    .req_pipe     (bank_req_pipe),
    .req_ray      (bank_req_ray),
    .req_set      (bank_req_set),
    .req_tag      (bank_req_tag)
  );

  // returns
  logic [PIPES-1:0]             ret_valid;
  logic [PIPES-1:0][BEAT_W-1:0] ret_data;
  logic [PIPES-1:0][RAY_W-1:0]  ret_ray;
  logic [PIPES-1:0][1:0]        ret_kind;
  logic [PIPES-1:0]             ret_last;

  rtm_return u_return (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .bank_valid(bank_ret_valid),
    .bank_pipe (bank_ret_pipe),
    .bank_ray  (bank_ret_ray),
    .bank_data (bank_ret_data),
    .side_valid(side_ret_valid),
    .side_kind (side_ret_kind),
    .side_ray  (side_ret_ray),
    .side_data (side_ret_data),
    .held_valid(held_valid),
    .held_pipe (held_pipe),
    .ret_valid (ret_valid),
    .ret_data  (ret_data),
    .ret_ray   (ret_ray),
    .ret_kind  (ret_kind),
    .ret_last  (ret_last)
  );

  assign pipe0_ret_valid = ret_valid[0];
  assign pipe0_ret_data = ret_data[0];
  assign pipe0_ret_ray = ret_ray[0];
  assign pipe0_ret_kind = ret_kind[0];
  assign pipe0_ret_last = ret_last[0];
  assign pipe1_ret_valid = ret_valid[1];
  assign pipe1_ret_data = ret_data[1];
  assign pipe1_ret_ray = ret_ray[1];
  assign pipe1_ret_kind = ret_kind[1];
  assign pipe1_ret_last = ret_last[1];

  // misses and fills
  rtm_l1 u_l1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .miss_valid   (bank_miss_valid),
    .miss_entry   (bank_miss_entry),
    .miss_line    (bank_miss_line),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_line  (l1_req_line),
    .l1_req_id    (l1_req_id),
    .l1_fill_valid(l1_fill_valid),
    .l1_fill_id   (l1_fill_id),
    .l1_fill_beat (l1_fill_beat),
    .l1_fill_data (l1_fill_data),
    .fill_valid   (bank_fill_valid),
    .fill_entry   (bank_fill_entry),
    .fill_beat    (bank_fill_beat),
    .fill_data    (bank_fill_data)
  );

  // counters
  logic [2:0]  counter_index;
  logic [31:0] counter_value;

  rtm_counters u_counters (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .count_enable(count_enable),
    .bank_hit    (bank_count_hit),
    .bank_miss   (bank_count_miss),
    .bank_parity (bank_count_parity),
    .xlate_miss  (count_xlate_miss),
    .fault       (count_fault),
    .replay      (count_replay),
    .read_index  (counter_index),
    .read_value  (counter_value)
  );

  // control registers and their crossing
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

  rtm_apb u_apb (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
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

endmodule
