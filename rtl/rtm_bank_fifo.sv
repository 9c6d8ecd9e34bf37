module rtm_bank_fifo #(
  parameter int WIDTH = 3,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_W = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  // the credits bound the occupancy, so there is no full or empty flag
  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
    end
  end

  assign head = storage[read_pointer];

endmodule
