module rtm_tb_mmu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [32:0] req_page,
  output logic        resp_valid,
  output logic [23:0] resp_frame,
  output logic        resp_fault,
  output logic [4:0]  resp_slot,
  output logic        resolve_valid,
  output logic [4:0]  resolve_slot
);

  import rtm_ref_pkg::*;

  typedef struct {
    logic [32:0] page;
    bit          fault;
    logic [23:0] frame;
    logic [4:0]  slot;
    longint unsigned due;
    int unsigned epoch;
    bit          crossing;
  } response_t;

  typedef struct {
    bit          busy;
    logic [32:0] page;
    int unsigned pending;
    bit          scheduled;
    longint unsigned due;
  } slot_t;

  response_t outstanding [$];
  slot_t slots [32];
  int slot_of_page [logic [32:0]];
  longint unsigned response_cycle [logic [32:0]];

  // knobs set by the test
  int unsigned ready_percent = 80;
  int unsigned latency_min = 2;
  int unsigned latency_max = 30;
  int unsigned resolve_min = 20;
  int unsigned resolve_max = 300;
  bit hold = 1'b0;
  bit garbage_in_reset = 1'b0;
  bit in_reset_last = 1'b0;
  bit resolve_hold = 1'b0;
  bit held_pages [logic [32:0]];
  bit resolve_with_response = 1'b0;
  int unsigned slot_offset = 0;
  longint unsigned force_cycle = 0;
  int unsigned epoch = 0;
  bit invalidating = 1'b0;

  int unsigned outstanding_max = 0;
  longint unsigned resolutions = 0;
  longint unsigned same_cycle_resolutions = 0;
  longint unsigned responses = 0;

  bit wait_last = 1'b0;
  logic [32:0] wait_page;

  initial begin
    req_ready = 1'b0;
    resp_valid = 1'b0;
    resp_frame = '0;
    resp_fault = 1'b0;
    resp_slot = '0;
    resolve_valid = 1'b0;
    resolve_slot = '0;
  end

  function automatic int slot_for(logic [32:0] page);
    if (slot_of_page.exists(page)) begin
      return slot_of_page[page];
    end
    for (int k = 0; k < 32; k++) begin
      int s;
      s = (k + slot_offset) % 32;
      if (!slots[s].busy) begin
        slots[s].busy = 1'b1;
        slots[s].page = page;
        slots[s].pending = 0;
        slots[s].scheduled = 1'b0;
        slot_of_page[page] = s;
        return s;
      end
    end
    fail("fault buffer ran out of slots");
    return 0;
  endfunction

  function automatic void resolve(int s);
    resolve_page(slots[s].page);
    if (trace) begin
      $display("%0d fault resolve slot %0d page %h, driven for the next edge", cycle, s, slots[s].page);
    end
    slot_of_page.delete(slots[s].page);
    slots[s].busy = 1'b0;
    resolutions++;
  endfunction

  function automatic int busy_slots();
    int count;
    count = 0;
    foreach (slots[s]) begin
      if (slots[s].busy) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    in_reset_last <= !rst_n;
    if (!rst_n) begin
      outstanding.delete();
      foreach (slots[s]) begin
        slots[s].busy = 1'b0;
      end
      slot_of_page.delete();
      wait_last = 1'b0;
      req_ready <= 1'b0;
      resp_valid <= garbage_in_reset && $urandom_range(1) == 1;
      resp_frame <= 24'($urandom);
      resp_fault <= 1'($urandom);
      resp_slot <= 5'($urandom);
      resolve_valid <= garbage_in_reset && $urandom_range(1) == 1;
      resolve_slot <= 5'($urandom);
    end else begin
      bit resolved_now;
      resolved_now = 1'b0;

      // response taken on this edge
      if (resp_valid && !in_reset_last) begin
        response_t taken;
        taken = outstanding.pop_front();
        if (!response_cycle.exists(taken.page)) begin
          response_cycle[taken.page] = cycle;
        end
        if (trace) begin
          $display("%0d mmu response page %h fault %0d slot %0d", cycle, taken.page, taken.fault, taken.slot);
        end
        responses++;
        if (taken.fault) begin
          int s;
          s = slot_of_page.exists(taken.page) ? slot_of_page[taken.page] : -1;
          if (s >= 0) begin
            slots[s].pending--;
            if (slots[s].pending == 0 && !slots[s].scheduled) begin
              slots[s].scheduled = 1'b1;
              slots[s].due = cycle + $urandom_range(resolve_max, resolve_min);
            end
          end
        end
      end

      // request
      if (wait_last && (!req_valid || req_page != wait_page)) begin
        fail("mmu request withdrawn or changed before it was taken");
      end
      wait_last = req_valid && !req_ready;
      wait_page = req_page;
      if (req_valid && req_ready) begin
        response_t entry;
        foreach (outstanding[i]) begin
          if (outstanding[i].page == req_page && outstanding[i].epoch == epoch && !outstanding[i].crossing && !invalidating) begin
            fail($sformatf("mmu request for page %h, already outstanding", req_page));
          end
        end
        if (!pages.exists(req_page)) begin
          fail($sformatf("mmu request for page %h, which no fetch named", req_page));
          map_page(req_page);
        end
        entry.page = req_page;
        entry.epoch = epoch;
        entry.crossing = invalidating;
        entry.frame = pages[req_page].frame;
        entry.fault = !pages[req_page].present;
        entry.slot = '0;
        if (entry.fault) begin
          int s;
          s = slot_for(req_page);
          entry.slot = 5'(s);
          slots[s].pending++;
          entry.frame = '0;
          mmu_faults++;
        end
        entry.due = cycle + $urandom_range(latency_max, latency_min);
        if (outstanding.size() != 0 && entry.due <= outstanding[$].due) begin
          entry.due = outstanding[$].due + 1;
        end
        outstanding.push_back(entry);
        if (trace) begin
          $display("%0d mmu request page %h fault %0d frame %h slot %0d", cycle, req_page, entry.fault, entry.frame, entry.slot);
        end
        mmu_requests++;
        if (outstanding.size() > 4) begin
          fail("more than four mmu requests outstanding");
        end
        if (outstanding.size() > outstanding_max) begin
          outstanding_max = outstanding.size();
        end
      end
      req_ready <= $urandom_range(99) < ready_percent;

      // response for the next edge, in request order
      resp_valid <= 1'b0;
      if (!hold && outstanding.size() != 0 && (force_cycle == 0 ? outstanding[0].due <= cycle + 1 : force_cycle <= cycle + 1)) begin
        resp_valid <= 1'b1;
        resp_frame <= outstanding[0].frame;
        resp_fault <= outstanding[0].fault;
        resp_slot <= outstanding[0].slot;
        force_cycle = 0;
        if (outstanding[0].fault && resolve_with_response) begin
          int s;
          s = outstanding[0].slot;
          if (slots[s].pending == 1) begin
            resolve_with_response = 1'b0;
            slots[s].scheduled = 1'b1;
            slots[s].pending = 0;
            resolve_valid <= 1'b1;
            resolve_slot <= 5'(s);
            resolve(s);
            same_cycle_resolutions++;
            resolved_now = 1'b1;
          end
        end
      end else begin
        resp_frame <= 24'($urandom);
        resp_fault <= 1'($urandom);
        resp_slot <= 5'($urandom);
      end

      // resolution some time after the last response that names the slot
      if (!resolved_now) begin
        resolve_valid <= 1'b0;
        resolve_slot <= 5'($urandom);
        if (!resolve_hold) begin
          foreach (slots[s]) begin
            if (slots[s].busy && slots[s].scheduled && slots[s].pending == 0 && slots[s].due <= cycle + 1
                && !held_pages.exists(slots[s].page)) begin
              resolve_valid <= 1'b1;
              resolve_slot <= 5'(s);
              resolve(s);
              break;
            end
          end
        end
      end
    end
  end

endmodule
