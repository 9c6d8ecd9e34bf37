module rtm_tb_spill (
  input  logic         clk,
  input  logic         rst_n,
  output logic         spill_valid,
  input  logic         spill_ready,
  output logic         spill_pipe,
  output logic [6:0]   spill_ray,
  output logic [255:0] spill_data,
  output logic         spill_last
);

  import rtm_ref_pkg::*;

  int unsigned gap_percent = 30;
  longint unsigned beats_sent = 0;
  int phase = 0;

  initial begin
    spill_valid = 1'b0;
    spill_pipe = 1'b0;
    spill_ray = '0;
    spill_data = '0;
    spill_last = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      spill_queue.delete();
      phase = 0;
      spill_valid <= 1'b0;
      spill_last <= 1'b0;
    end else begin
      if (spill_valid && spill_ready) begin
        beats_sent++;
        if (phase == 1) begin
          phase = 2;
        end else begin
          stack_t stack;
          stack = spill_queue.pop_front();
          if (!stack.bogus) begin
            ray_stack_sent[stack.pipe][stack.ray] = 1'b1;
            ray_stack_in[stack.pipe][stack.ray] = cycle;
          end
          phase = 0;
        end
      end

      if (spill_valid && !spill_ready) begin
        spill_valid <= 1'b1;
      end else if (phase == 2 && $urandom_range(99) >= gap_percent) begin
        spill_valid <= 1'b1;
        spill_last <= 1'b1;
        spill_data <= spill_queue[0].data[511:256];
        phase = 3;
      end else if (phase == 0 && spill_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
        spill_valid <= 1'b1;
        spill_last <= 1'b0;
        spill_pipe <= spill_queue[0].pipe;
        spill_ray <= spill_queue[0].ray;
        spill_data <= spill_queue[0].data[255:0];
        phase = 1;
      end else begin
        spill_valid <= 1'b0;
      end
    end
  end

endmodule
