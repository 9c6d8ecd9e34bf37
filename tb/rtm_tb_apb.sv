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

  // done is low when presetn cut the access short
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strb,
                        output logic [31:0] rdata, output bit error, output bit done);
    int unsigned waits;
    wait (!busy);
    busy = 1'b1;
    rdata = '0;
    error = 1'b0;
    done = 1'b0;
    waits = 0;

    @(posedge pclk);
    if (presetn) begin
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= write;
      paddr <= address;
      pwdata <= write ? wdata : 32'($urandom);
      pstrb <= write ? strb : 4'b0000;
      pprot <= 3'($urandom);

      @(posedge pclk);
      if (presetn) begin
        penable <= 1'b1;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            break;
          end
          if (trace && waits < 4) begin
            $display("%0d apb %h psel %0d penable %0d pready %0d", cycle, address, psel, penable, pready);
          end
          if (pready) begin
            rdata = prdata;
            error = pslverr;
            done = 1'b1;
            break;
          end
          waits++;
          if (waits == WAIT_LIMIT) begin
            fail($sformatf("apb access to %h waits more than %0d pclk cycles, abandoned", address, WAIT_LIMIT));
            error = 1'b1;
            done = 1'b1;
            break;
          end
        end
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
    waits_last = waits;
    busy = 1'b0;
  endtask

endmodule
