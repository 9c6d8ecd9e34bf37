module rtm_bank_waiters
  import rtm_pkg::*;
#(
  parameter int FILL_DEPTH = rtm_pkg::FILL_DEPTH,
  localparam int ENTRY_INDEX_W = $clog2(FILL_DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     add,
  input  logic                     add_pipe,
  input  logic [RAY_W-1:0]         add_ray,
  input  logic [ENTRY_INDEX_W-1:0] add_entry,
  input  logic [FILL_DEPTH-1:0]    entry_written,
  input  logic                     remove,
  input  logic                     remove_pipe,
  output logic [RAY_W-1:0]         removed_ray,
  output logic [ENTRY_INDEX_W-1:0] removed_entry,
  output logic [FILL_DEPTH-1:0]    entry_waiting,
  output logic                     ask_waiter,
  output logic                     ask_pipe
);

  localparam int SLOTS = 2 * FILL_DEPTH;
  localparam int INDEX_W = $clog2(SLOTS);

  logic [SLOTS-1:0]         slot_valid;
  logic [SLOTS-1:0]         slot_asked;
  logic [SLOTS-1:0]         slot_pipe;
  logic [RAY_W-1:0]         slot_ray [SLOTS];
  logic [ENTRY_INDEX_W-1:0] slot_entry [SLOTS];

  logic [2**ENTRY_INDEX_W-1:0] written;
  logic [SLOTS-1:0]            slot_ready;
  logic [INDEX_W-1:0]          open_slot;
  logic                        ask_any;
  logic [INDEX_W-1:0]          ask_slot;
  logic [INDEX_W-1:0]          order_head [2];
  logic [INDEX_W-1:0]          removed_slot;

  assign written = (2**ENTRY_INDEX_W)'(entry_written);

  // slot choice
  always_comb begin
    open_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        open_slot = INDEX_W'(i);
      end
    end
  end

  // ask choice
  always_comb begin
    ask_any = 1'b0;
    ask_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      slot_ready[i] = slot_valid[i] && !slot_asked[i] && written[slot_entry[i]];
      if (slot_ready[i]) begin
        ask_any = 1'b1;
        ask_slot = INDEX_W'(i);
      end
    end
  end

  // asked order per pipe
  for (genvar p = 0; p < 2; p++) begin : order
    rtm_bank_fifo #(
      .WIDTH(INDEX_W),
      .DEPTH(SLOTS)
    ) u_order (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (ask_any && slot_pipe[ask_slot] == p[0]),
      .push_data(ask_slot),
      .pop      (remove && remove_pipe == p[0]),
      .head     (order_head[p])
    );
  end

  assign removed_slot = order_head[remove_pipe];
  assign removed_ray = slot_ray[removed_slot];
  assign removed_entry = slot_entry[removed_slot];

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      if (add) begin
        slot_valid[open_slot] <= 1'b1;
      end
      if (remove) begin
        slot_valid[removed_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add) begin
      slot_asked[open_slot] <= 1'b0;
      slot_pipe[open_slot] <= add_pipe;
      slot_ray[open_slot] <= add_ray;
      slot_entry[open_slot] <= add_entry;
    end
    if (ask_any) begin
      slot_asked[ask_slot] <= 1'b1;
    end
  end

  // waiters per entry
  always_comb begin
    entry_waiting = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int e = 0; e < FILL_DEPTH; e++) begin
        if (slot_valid[i] && slot_entry[i] == ENTRY_INDEX_W'(e)) begin
          entry_waiting[e] = 1'b1;
        end
      end
    end
  end

  // ask pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ask_waiter <= 1'b0;
    end else begin
      ask_waiter <= ask_any;
    end
  end

  always_ff @(posedge clk) begin
    ask_pipe <= ask_any && slot_pipe[ask_slot];
  end

endmodule
