module rtm_tb_l1 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [33:0]  req_line,
  input  logic [4:0]   req_id,
  output logic         fill_valid,
  output logic [4:0]   fill_id,
  output logic         fill_beat,
  output logic [255:0] fill_data
);

  import rtm_pkg::*;
  import rtm_ref_pkg::*;

  typedef struct {
    bit          busy;
    logic [33:0] line;
    bit          first_sent;
    longint unsigned due;
  } request_t;

  request_t requests [32];

  // knobs set by the test
  int unsigned ready_percent = 80;
  int unsigned latency_min = 6;
  int unsigned latency_max = 40;
  int unsigned beat_gap_max = 6;
  bit hold = 1'b0;
  bit garbage_in_reset = 1'b0;

  int unsigned outstanding = 0;
  int unsigned outstanding_max = 0;
  longint unsigned bank_requests [BANKS];

  bit wait_last = 1'b0;
  logic [33:0] wait_line;
  logic [4:0] wait_id;

  initial begin
    req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_beat = 1'b0;
    fill_data = '0;
    foreach (bank_requests[b]) begin
      bank_requests[b] = 0;
    end
  end

  function automatic bit line_outstanding(logic [33:0] line);
    foreach (requests[i]) begin
      if (requests[i].busy && requests[i].line == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (requests[i]) begin
        requests[i].busy = 1'b0;
      end
      outstanding = 0;
      wait_last = 1'b0;
      req_ready <= 1'b0;
      fill_valid <= garbage_in_reset && $urandom_range(1) == 1;
      fill_id <= 5'($urandom);
      fill_beat <= 1'($urandom);
      fill_data <= {8{$urandom}};
    end else begin
      int candidates [$];

      // a request, once offered, stays until taken
      if (wait_last && (!req_valid || req_line != wait_line || req_id != wait_id)) begin
        fail("l1 request withdrawn or changed before it was taken");
      end
      wait_last = req_valid && !req_ready;
      wait_line = req_line;
      wait_id = req_id;

      if (req_valid && req_ready) begin
        if (req_id[2:0] >= FILL_DEPTH) begin
          fail($sformatf("l1 request id %0d names entry beyond FILL_DEPTH", req_id));
        end
        if (req_id[4:3] != req_line[1:0]) begin
          fail($sformatf("l1 request id %0d from a bank other than that of line %h", req_id, req_line));
        end
        if (requests[req_id].busy) begin
          fail($sformatf("l1 request id %0d used again before both beats arrived", req_id));
        end
        if (line_outstanding(req_line)) begin
          fail($sformatf("l1 request for line %h, already outstanding", req_line));
        end
        requests[req_id].busy = 1'b1;
        requests[req_id].line = req_line;
        requests[req_id].first_sent = 1'b0;
        requests[req_id].due = cycle + $urandom_range(latency_max, latency_min);
        outstanding++;
        if (outstanding > outstanding_max) begin
          outstanding_max = outstanding;
        end
        l1_requests++;
        if (trace) begin
          $display("%0d l1 request id %0d line %h", cycle, req_id, req_line);
        end
        if (served_lines.size() < 2048) begin
          served_lines.push_back(req_line);
        end
        bank_requests[req_line[1:0]]++;
      end
      req_ready <= $urandom_range(99) < ready_percent;

      // one beat a cycle, chosen among those due, so ids interleave
      candidates.delete();
      foreach (requests[i]) begin
        if (requests[i].busy && requests[i].due <= cycle) begin
          candidates.push_back(i);
        end
      end
      if (!hold && candidates.size() != 0) begin
        int pick;
        pick = candidates[$urandom_range(candidates.size() - 1)];
        fill_valid <= 1'b1;
        fill_id <= 5'(pick);
        fill_beat <= requests[pick].first_sent;
        fill_data <= image_beat(requests[pick].line, requests[pick].first_sent);
        if (trace) begin
          $display("%0d l1 fill id %0d beat %0d line %h", cycle + 1, pick, requests[pick].first_sent, requests[pick].line);
        end
        if (requests[pick].first_sent) begin
          requests[pick].busy = 1'b0;
          outstanding--;
        end else begin
          requests[pick].first_sent = 1'b1;
          requests[pick].due = cycle + $urandom_range(beat_gap_max, 1);
        end
      end else begin
        fill_valid <= 1'b0;
      end
    end
  end

endmodule
