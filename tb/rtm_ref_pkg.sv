package rtm_ref_pkg;

  import rtm_pkg::*;

  localparam int RAYS = 128;
  localparam longint unsigned FOREVER = 64'hffff_ffff_ffff_ffff;

  typedef enum logic [1:0] {
    RAY_IDLE,
    RAY_FETCH,
    RAY_FROZEN
  } ray_state_t;

  typedef struct {
    bit          pipe;
    logic [6:0]  ray;
    logic [511:0] data;
    bit          bogus;
  } stack_t;

  typedef struct {
    bit          present;
    logic [23:0] frame;
    longint unsigned since;
  } page_t;

  typedef struct {
    logic [23:0] frame;
    longint unsigned retired;
  } old_frame_t;

  // run state
  longint unsigned cycle = 0;
  int unsigned errors = 0;
  int timeout_exponent = -1;
  longint unsigned timeout_slack = 48;
  bit timeout_early_check = 1'b1;
  bit trace = 1'b0;
  int unsigned max_errors = 20;
  logic [31:0] image_salt = 32'h5a17_c0de;

  // rays, indexed by pipe and ray
  ray_state_t ray_state [2][RAYS];
  logic [42:0] ray_line [2][RAYS];
  longint unsigned ray_issue [2][RAYS];
  longint unsigned ray_attempt [2][RAYS];
  longint unsigned ray_notice [2][RAYS];
  longint unsigned ray_stack_in [2][RAYS];
  longint unsigned ray_stack_back [2][RAYS];
  logic [511:0] ray_stack [2][RAYS];
  bit ray_stack_sent [2][RAYS];
  bit ray_queued [2][RAYS];
  int unsigned ray_latency [2][RAYS];

  // event totals since the last core reset
  longint unsigned nodes = 0;
  longint unsigned notices = 0;
  longint unsigned stacks = 0;
  longint unsigned l1_requests = 0;
  longint unsigned mmu_requests = 0;
  longint unsigned mmu_faults = 0;

  logic [33:0] served_lines [$];

  // spill queue, filled by the pipes and sent by the spill model
  stack_t spill_queue [$];

  // page table and the frames that an invalidate has not yet retired
  page_t pages [logic [32:0]];
  logic [32:0] frame_owner [logic [23:0]];
  old_frame_t old_frames [logic [32:0]][$];

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // memory image
  function automatic logic [31:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hff51_afd7_ed55_8ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ce_b9fe_1a85_ec53;
    x = x ^ (x >> 33);
    return x[31:0];
  endfunction

  function automatic logic [255:0] image_beat(logic [33:0] physical, bit beat);
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = mix({image_salt[19:0], physical, beat, 3'(i)} ^ {32'h0, image_salt});
    end
    return data;
  endfunction

  function automatic logic [511:0] image_node(logic [33:0] physical);
    return {image_beat(physical, 1'b1), image_beat(physical, 1'b0)};
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = $urandom;
    end
    return data;
  endfunction

  // page table
  function automatic logic [23:0] new_frame(logic [32:0] page);
    logic [23:0] frame;
    do begin
      frame = 24'($urandom);
    end while (frame_owner.exists(frame));
    frame_owner[frame] = page;
    return frame;
  endfunction

  function automatic void map_page(logic [32:0] page);
    page_t entry;
    entry.present = 1'b1;
    entry.frame = new_frame(page);
    entry.since = 0;
    pages[page] = entry;
  endfunction

  // the frame is chosen now and takes effect when the fault buffer resolves the page
  function automatic void add_missing_page(logic [32:0] page);
    page_t entry;
    entry.present = 1'b0;
    entry.frame = new_frame(page);
    entry.since = FOREVER;
    pages[page] = entry;
  endfunction

  function automatic void resolve_page(logic [32:0] page);
    pages[page].present = 1'b1;
    pages[page].since = cycle;
  endfunction

  function automatic void remap_page(logic [32:0] page);
    old_frame_t old;
    old.frame = pages[page].frame;
    old.retired = FOREVER;
    old_frames[page].push_back(old);
    pages[page].frame = new_frame(page);
    pages[page].since = cycle;
  endfunction

  function automatic void retire_old_frames(longint unsigned now);
    foreach (old_frames[page]) begin
      foreach (old_frames[page][i]) begin
        if (old_frames[page][i].retired == FOREVER) begin
          old_frames[page][i].retired = now;
        end
      end
    end
  endfunction

  // a node is right when it holds the line at the frame in force, or at a frame that an
  // invalidate retired after the fetch began
  function automatic bit node_matches(logic [42:0] line, logic [511:0] data, longint unsigned attempt);
    logic [32:0] page;
    page = line[42:10];
    if (!pages.exists(page)) begin
      return 1'b0;
    end
    if (pages[page].present && data == image_node({pages[page].frame, line[9:0]})) begin
      return 1'b1;
    end
    if (old_frames.exists(page)) begin
      foreach (old_frames[page][i]) begin
        if (old_frames[page][i].retired >= attempt && data == image_node({old_frames[page][i].frame, line[9:0]})) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // names the line whose image a wrong node holds, to help diagnosis
  function automatic string describe_node(logic [42:0] line, logic [511:0] data);
    logic [33:0] expected;
    string text;
    expected = {pages[line[42:10]].frame, line[9:0]};
    text = $sformatf("physical %h, beat 0 %s, beat 1 %s", expected,
                     data[255:0] == image_beat(expected, 1'b0) ? "right" : "wrong",
                     data[511:256] == image_beat(expected, 1'b1) ? "right" : "wrong");
    foreach (served_lines[i]) begin
      if (data[255:0] == image_beat(served_lines[i], 1'b0)) begin
        text = {text, $sformatf(", beat 0 holds line %h", served_lines[i])};
      end
      if (data[511:256] == image_beat(served_lines[i], 1'b1)) begin
        text = {text, $sformatf(", beat 1 holds line %h", served_lines[i])};
      end
      if (data[255:0] == image_beat(served_lines[i], 1'b1)) begin
        text = {text, $sformatf(", beat 0 holds beat 1 of line %h", served_lines[i])};
      end
    end
    return text;
  endfunction

  function automatic void clear_rays(bit pipe);
    for (int r = 0; r < RAYS; r++) begin
      ray_state[pipe][r] = RAY_IDLE;
      ray_stack_sent[pipe][r] = 1'b0;
      ray_queued[pipe][r] = 1'b0;
    end
  endfunction

  function automatic void clear_totals();
    nodes = 0;
    notices = 0;
    stacks = 0;
    l1_requests = 0;
    mmu_requests = 0;
    mmu_faults = 0;
  endfunction

endpackage
