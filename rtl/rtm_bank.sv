module rtm_bank
  import rtm_pkg::*;
#(
  parameter int FILL_DEPTH = rtm_pkg::FILL_DEPTH,
  localparam int ENTRY_INDEX_W = $clog2(FILL_DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,
  input  logic                   req_valid,
  input  logic [1:0]             req_kind,
  input  logic                   req_pipe,
  input  logic [RAY_W-1:0]       req_ray,
  input  logic [SET_W-1:0]       req_set,
  input  logic [TAG_W-1:0]       req_tag,
  output logic                   ask_fill,
  output logic                   ask_waiter,
  output logic                   ask_pipe,
  output logic [1:0]             credit_entry,
  output logic [1:0]             credit_waiter,
  output logic                   ret_valid,
  output logic                   ret_pipe,
  output logic [RAY_W-1:0]       ret_ray,
  output logic [NODE_W-1:0]      ret_data,
  output logic                   miss_valid,
  output logic [ENTRY_W-1:0]     miss_entry,
  output logic [TAG_W+SET_W-1:0] miss_line,
  input  logic                   fill_valid,
  input  logic [ENTRY_W-1:0]     fill_entry,
  input  logic                   fill_beat,
  input  logic [BEAT_W-1:0]      fill_data,
  output logic                   init_done,
  output logic                   count_hit,
  output logic                   count_miss,
  output logic [1:0]             count_parity
);

  localparam int WAY_W = TAG_W + 2;
  localparam int SETS = 2**SET_W;

  assign scan_out = '0;

  // reset and tag sweep
  logic             reset_n;
  logic [SET_W-1:0] sweep_set;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_set <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == SET_W'(SETS - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  // bank input register
  logic             stage3_valid;
  logic [1:0]       stage3_kind;
  logic             stage3_pipe;
  logic [RAY_W-1:0] stage3_ray;
  logic [SET_W-1:0] stage3_set;
  logic [TAG_W-1:0] stage3_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_kind <= req_kind;
    stage3_pipe <= req_pipe;
    stage3_ray <= req_ray;
    stage3_set <= req_set;
    stage3_tag <= req_tag;
  end

  // miss queue entries
  logic [FILL_DEPTH-1:0] entry_valid;
  logic [FILL_DEPTH-1:0] entry_written;
  logic [FILL_DEPTH-1:0] entry_waiting;
  logic [TAG_W-1:0]      entry_tag [FILL_DEPTH];
  logic [SET_W-1:0]      entry_set [FILL_DEPTH];

  // fill order
  logic                     line_complete;
  logic [ENTRY_INDEX_W-1:0] complete_entry;
  logic [ENTRY_INDEX_W-1:0] fill_head;
  logic                     stage3_fill_write;

  rtm_bank_fifo #(
    .WIDTH(ENTRY_INDEX_W),
    .DEPTH(FILL_DEPTH)
  ) u_fill_order (
    .clk      (clk),
    .rst_n    (reset_n),
    .push     (line_complete),
    .push_data(complete_entry),
    .pop      (stage3_fill_write),
    .head     (fill_head)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ask_fill <= 1'b0;
    end else begin
      ask_fill <= line_complete;
    end
  end

  // stage 3, tag read or write
  logic             stage3_lookup;
  logic             stage3_fill_read;
  logic             stage3_fill;
  logic [SET_W-1:0] select_set;
  logic [TAG_W-1:0] select_tag;
  logic             tag_enable;
  logic             tag_write;
  logic [SET_W-1:0] tag_address;
  logic [63:0]      tag_write_data;
  logic [63:0]      tag_read_data;
  logic [63:0]      fill_tag_word;

  assign stage3_lookup = stage3_valid && stage3_kind == REQ_LOOKUP;
  assign stage3_fill_read = stage3_valid && stage3_kind == REQ_FILL_READ;
  assign stage3_fill_write = stage3_valid && stage3_kind == REQ_FILL_WRITE;
  assign stage3_fill = stage3_fill_read || stage3_fill_write;

  assign select_set = stage3_fill ? entry_set[fill_head] : stage3_set;
  assign select_tag = stage3_fill ? entry_tag[fill_head] : stage3_tag;

  assign tag_enable = !init_done || stage3_lookup || stage3_fill;
  assign tag_write = !init_done || stage3_fill_write;
  assign tag_address = init_done ? select_set : sweep_set;
  assign tag_write_data = init_done ? fill_tag_word : '0;

  rtm_sram_tag u_tags (
    .clk       (clk),
    .enable    (tag_enable),
    .write     (tag_write),
    .address   (tag_address),
    .write_data(tag_write_data),
    .read_data (tag_read_data)
  );

  // stage 4 register
  logic                     stage4_valid;
  logic [1:0]               stage4_kind;
  logic                     stage4_pipe;
  logic [RAY_W-1:0]         stage4_ray;
  logic [SET_W-1:0]         stage4_set;
  logic [TAG_W-1:0]         stage4_tag;
  logic                     stage4_parity;
  logic [ENTRY_INDEX_W-1:0] stage4_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_kind <= stage3_kind;
    stage4_pipe <= stage3_pipe;
    stage4_ray <= stage3_ray;
    stage4_set <= select_set;
    stage4_tag <= select_tag;
    stage4_parity <= ~^select_tag;
    stage4_entry <= fill_head;
  end

  // stage 4, tag compare
  logic             stage4_lookup;
  logic             stage4_fill_read;
  logic             stage4_fill_write;
  logic             stage4_waiter;
  logic [WAY_W-1:0] way0;
  logic [WAY_W-1:0] way1;
  logic [WAY_W-1:0] expected;
  logic             hit0;
  logic             hit1;
  logic             error0;
  logic             error1;
  logic             hit;
  logic             miss;

  assign stage4_lookup = stage4_valid && stage4_kind == REQ_LOOKUP;
  assign stage4_fill_read = stage4_valid && stage4_kind == REQ_FILL_READ;
  assign stage4_fill_write = stage4_valid && stage4_kind == REQ_FILL_WRITE;
  assign stage4_waiter = stage4_valid && stage4_kind == REQ_WAITER;

  assign way0 = tag_read_data[WAY_W-1:0];
  assign way1 = tag_read_data[2*WAY_W-1:WAY_W];
  assign expected = {1'b1, stage4_tag, stage4_parity};

  // an exact match with the expected word is a valid way with good parity, so the parity trees stay off the hit path
  assign hit0 = way0 == expected;
  assign hit1 = way1 == expected;
  assign error0 = ^way0;
  assign error1 = ^way1;

  assign hit = stage4_lookup && (hit0 || hit1);
  assign miss = stage4_lookup && !hit0 && !hit1;

  // miss queue compare
  logic [FILL_DEPTH-1:0]    queue_match;
  logic                     match_any;
  logic [ENTRY_INDEX_W-1:0] match_entry;
  logic [ENTRY_INDEX_W-1:0] open_entry;
  logic                     merge;
  logic                     new_miss;

  always_comb begin
    match_any = 1'b0;
    match_entry = '0;
    open_entry = '0;
    for (int e = FILL_DEPTH - 1; e >= 0; e--) begin
      queue_match[e] = entry_valid[e] && entry_tag[e] == stage4_tag && entry_set[e] == stage4_set;
      if (queue_match[e]) begin
        match_any = 1'b1;
        match_entry = ENTRY_INDEX_W'(e);
      end
      if (!entry_valid[e]) begin
        open_entry = ENTRY_INDEX_W'(e);
      end
    end
  end

  assign merge = miss && match_any;
  assign new_miss = miss && !match_any;

  // fill victim, from the read in the first fill bubble
  logic [SETS-1:0] lru;
  logic            open0;
  logic            open1;
  logic            victim;
  logic            fill_victim;

  assign open0 = error0 || !way0[WAY_W-1];
  assign open1 = error1 || !way1[WAY_W-1];
  assign victim = open0 ? 1'b0 : open1 ? 1'b1 : lru[stage4_set];

  // the second fill bubble writes this word in its stage 3, the cycle of the first bubble's stage 4
  assign fill_tag_word = victim ? {10'b0, expected, way0} : {10'b0, way1, expected};

  always_ff @(posedge clk) begin
    if (stage4_fill_read) begin
      fill_victim <= victim;
    end
  end

  // lru update
  logic lookup_lru_write;
  logic lookup_lru_victim;

  assign lookup_lru_write = stage4_lookup && (hit0 || hit1 || error0 || error1);
  assign lookup_lru_victim = !error0 && (error1 || hit0);

  always_ff @(posedge clk) begin
    if (!init_done) begin
      lru[sweep_set] <= 1'b0;
    end else if (stage4_fill_write) begin
      lru[stage4_set] <= !fill_victim;
    end else if (lookup_lru_write) begin
      lru[stage4_set] <= lookup_lru_victim;
    end
  end

  // data sram access
  logic              data_enable;
  logic [SET_W:0]    data_address;
  logic [NODE_W-1:0] data_read;
  logic [NODE_W-1:0] line;

  assign data_enable = hit || stage4_fill_write;
  assign data_address = {stage4_fill_write ? fill_victim : hit1, stage4_set};

  rtm_sram_data u_data0 (
    .clk       (clk),
    .enable    (data_enable),
    .write     (stage4_fill_write),
    .address   (data_address),
    .write_data(line[127:0]),
    .read_data (data_read[127:0])
  );

  rtm_sram_data u_data1 (
    .clk       (clk),
    .enable    (data_enable),
    .write     (stage4_fill_write),
    .address   (data_address),
    .write_data(line[255:128]),
    .read_data (data_read[255:128])
  );

  rtm_sram_data u_data2 (
    .clk       (clk),
    .enable    (data_enable),
    .write     (stage4_fill_write),
    .address   (data_address),
    .write_data(line[383:256]),
    .read_data (data_read[383:256])
  );

  rtm_sram_data u_data3 (
    .clk       (clk),
    .enable    (data_enable),
    .write     (stage4_fill_write),
    .address   (data_address),
    .write_data(line[511:384]),
    .read_data (data_read[511:384])
  );

  // entry state
  logic                     release_any;
  logic [ENTRY_INDEX_W-1:0] release_entry;

  // the release waits for the last waiter, which is asked only after the data write and is
  // returned at least four cycles later, so the data write is always two cycles old by then
  always_comb begin
    release_any = 1'b0;
    release_entry = '0;
    for (int e = FILL_DEPTH - 1; e >= 0; e--) begin
      if (entry_valid[e] && entry_written[e] && !entry_waiting[e] && !(stage4_lookup && queue_match[e])) begin
        release_any = 1'b1;
        release_entry = ENTRY_INDEX_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      if (new_miss) begin
        entry_valid[open_entry] <= 1'b1;
      end
      if (release_any) begin
        entry_valid[release_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_miss) begin
      entry_written[open_entry] <= 1'b0;
      entry_tag[open_entry] <= stage4_tag;
      entry_set[open_entry] <= stage4_set;
    end
    if (stage4_fill_write) begin
      entry_written[stage4_entry] <= 1'b1;
    end
  end

  // waiters
  logic [RAY_W-1:0]         removed_ray;
  logic [ENTRY_INDEX_W-1:0] removed_entry;

  rtm_bank_waiters #(
    .FILL_DEPTH(FILL_DEPTH)
  ) u_waiters (
    .clk          (clk),
    .rst_n        (reset_n),
    .add          (miss),
    .add_pipe     (stage4_pipe),
    .add_ray      (stage4_ray),
    .add_entry    (match_any ? match_entry : open_entry),
    .entry_written(entry_written & entry_valid),
    .remove       (stage4_waiter),
    .remove_pipe  (stage4_pipe),
    .removed_ray  (removed_ray),
    .removed_entry(removed_entry),
    .entry_waiting(entry_waiting),
    .ask_waiter   (ask_waiter),
    .ask_pipe     (ask_pipe)
  );

  // events, credits and miss request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_entry <= '0;
      credit_waiter <= '0;
      miss_valid <= 1'b0;
      count_hit <= 1'b0;
      count_miss <= 1'b0;
      count_parity <= '0;
    end else begin
      credit_entry <= 2'(hit || merge) + 2'(release_any);
      credit_waiter <= 2'(hit || stage4_waiter);
      miss_valid <= new_miss;
      count_hit <= hit;
      count_miss <= miss;
      count_parity <= stage4_lookup ? 2'(error0) + 2'(error1) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    miss_entry <= ENTRY_W'(open_entry);
    miss_line <= {stage4_tag, stage4_set};
  end

  // stage 5 register
  logic                     stage5_return;
  logic                     stage5_from_line;
  logic                     stage5_pipe;
  logic [RAY_W-1:0]         stage5_ray;
  logic [ENTRY_INDEX_W-1:0] stage5_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage5_return <= 1'b0;
    end else begin
      stage5_return <= hit || stage4_waiter;
    end
  end

  always_ff @(posedge clk) begin
    stage5_from_line <= stage4_waiter;
    stage5_pipe <= stage4_pipe;
    stage5_ray <= stage4_waiter ? removed_ray : stage4_ray;
    stage5_entry <= removed_entry;
  end

  // fill buffer
  // the data write and the waiter return share one line read, because the second fill bubble's stage 4
  // always meets the first bubble, which returns nothing, in stage 5
  logic [ENTRY_INDEX_W-1:0] line_entry;

  assign line_entry = stage4_fill_write ? stage4_entry : stage5_entry;

  rtm_bank_fill_buffer #(
    .FILL_DEPTH(FILL_DEPTH)
  ) u_fill_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_entry    (fill_entry[ENTRY_INDEX_W-1:0]),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .line_complete (line_complete),
    .complete_entry(complete_entry),
    .read_entry    (line_entry),
    .read_line     (line)
  );

  // bank output register
  logic return_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_valid <= 1'b0;
      ret_pipe <= 1'b0;
    end else begin
      ret_valid <= stage5_return;
      ret_pipe <= stage5_pipe;
    end
  end

  rtm_clock_gate u_return_gate (
    .clk        (clk),
    .enable     (stage5_return),
    .test_enable(scan_en),
    .gated_clk  (return_clock)
  );

  always_ff @(posedge return_clock) begin
    ret_ray <= stage5_ray;
    ret_data <= stage5_from_line ? line : data_read;
  end

endmodule
