module rtm_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import rtm_ref_pkg::*;

  localparam int WAIT_LIMIT = 400;
  localparam real DRIVE_DELAY = 0.5;

  bit busy = 1'b0;
  int unsigned waits_last = 0;
  longint unsigned pclk_cycle = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  always @(posedge pclk) begin
    pclk_cycle++;
  end

  // signals change a little after the edge, because Verilator can show a task's
  // nonblocking update to the design at the same edge
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strb,
                        output logic [31:0] rdata, output bit error, output bit done, input bit immediate = 1'b0);
    int unsigned waits;
    wait (!busy);
    busy = 1'b1;
    rdata = '0;
    error = 1'b0;
    done = 1'b0;
    waits = 0;

    if (!immediate) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
    if (presetn) begin
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = write ? wdata : 32'($urandom);
      pstrb = write ? strb : 4'b0000;
      pprot = 3'($urandom);

      @(posedge pclk);
      #(DRIVE_DELAY);
      if (presetn) begin
        penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            break;
          end
          if (pready) begin
            rdata = prdata;
            error = pslverr;
            done = 1'b1;
            break;
          end
          waits++;
          if (trace && waits < 4) begin
            $display("%0d apb %h waits", cycle, address);
          end
          if (waits == WAIT_LIMIT) begin
            fail($sformatf("apb access to %h waits more than %0d pclk cycles, abandoned", address, WAIT_LIMIT));
            error = 1'b1;
            done = 1'b1;
            break;
          end
        end
        #(DRIVE_DELAY);
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    waits_last = waits;
    busy = 1'b0;
  endtask

endmodule
