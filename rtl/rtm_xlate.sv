module rtm_xlate
  import rtm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // compare ports, for the page held in the lane and for the page at the pipe port
  input  logic [PIPES-1:0][PAGE_W-1:0]         staged_page,
  input  logic [PIPES-1:0][PAGE_W-1:0]         port_page,
  output logic [PIPES-1:0][XLATE_ENTRIES-1:0]  staged_match,
  output logic [PIPES-1:0][XLATE_ENTRIES-1:0]  port_match,
  input  logic [PIPES-1:0][XLATE_ENTRIES-1:0]  lookup_match,
  output logic [PIPES-1:0][FRAME_W-1:0]        lookup_frame,

  // fill and clear
  input  logic                          fill_valid,
  input  logic [PAGE_W-1:0]             fill_page,
  input  logic [FRAME_W-1:0]            fill_frame,
  input  logic                          clear
);

  logic [XLATE_ENTRIES-1:0]              entry_valid;
  logic [XLATE_ENTRIES-1:0][PAGE_W-1:0]  entry_page;
  logic [XLATE_ENTRIES-1:0][FRAME_W-1:0] entry_frame;
  logic [3:0]                            victim;
  logic [XLATE_ENTRIES-1:0]              entry_write;
  logic [XLATE_ENTRIES-1:0]              entry_clk;

  // round-robin victim
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim <= '0;
    end else if (fill_valid) begin
      victim <= victim + 4'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < XLATE_ENTRIES; i++) begin
      entry_write[i] = fill_valid && (victim == i[3:0]);
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid | entry_write;
    end
  end

  // entry contents, one clock gate each
  for (genvar i = 0; i < XLATE_ENTRIES; i++) begin : g_entry
    rtm_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [PAGE_W-1:0]  page;
    logic [FRAME_W-1:0] frame;

    always_ff @(posedge entry_clk[i]) begin
      page <= fill_page;
      frame <= fill_frame;
    end

    assign entry_page[i] = page;
    assign entry_frame[i] = frame;
  end

  // page compare against the entries in force next cycle
  // an entry written this cycle compares with its new page, and a clear or reset drops every match.
  // both candidate pages are compared, so that the late port transfer only selects between results.
  logic [PIPES-1:0] staged_fill_match;
  logic [PIPES-1:0] port_fill_match;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      staged_fill_match[p] = (fill_page == staged_page[p]);
      port_fill_match[p] = (fill_page == port_page[p]);
      for (int i = 0; i < XLATE_ENTRIES; i++) begin
        if (!rst_n || clear) begin
          staged_match[p][i] = 1'b0;
          port_match[p][i] = 1'b0;
        end else if (entry_write[i]) begin
          staged_match[p][i] = staged_fill_match[p];
          port_match[p][i] = port_fill_match[p];
        end else begin
          staged_match[p][i] = entry_valid[i] && (entry_page[i] == staged_page[p]);
          port_match[p][i] = entry_valid[i] && (entry_page[i] == port_page[p]);
        end
      end
    end
  end

  // frame select, one-hot from the registered match
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      lookup_frame[p] = '0;
      for (int i = 0; i < XLATE_ENTRIES; i++) begin
        if (lookup_match[p][i]) begin
          lookup_frame[p] = lookup_frame[p] | entry_frame[i];
        end
      end
    end
  end

endmodule
