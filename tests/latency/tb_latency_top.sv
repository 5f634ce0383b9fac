// ============================================================================
// tb_latency_top.sv : video latency of the top netlist
// ============================================================================

module tb_latency_top;
  timeunit 1ps;
  timeprecision 1ps;

  import wmr_pkg::*;
  import latency_plan::*;

  localparam int RESET_CYCLES = 64;
  localparam int FIRST_PIXEL  = RESET_CYCLES + 16;
  localparam int LINES        = 4;
  localparam int WIDTH        = 512;
  localparam int LINE_CYCLES  = 720;
  localparam int MAX_EDGES    = 16384;
  localparam int REPORTS      = 8;

  // --------------------------------------------------------------------------
  // Clocks and netlist
  // --------------------------------------------------------------------------
  logic                       clk_core;
  logic                       clk_cfg    = 1'b0;
  logic                       rst_core_n = 1'b0;
  logic                       rst_cfg_n  = 1'b0;
  logic                       vin_valid  = 1'b0;
  logic                       vin_sof    = 1'b0;
  logic                       vin_eol    = 1'b0;
  logic [VIDEO_W-1:0]         vin_data   = '0;
  wire                        vout_valid;
  wire                        vout_sof;
  wire                        vout_eol;
  wire  [VIDEO_W-1:0]         vout_data;
  wire  [WINDOWS*ALPHA_W-1:0] vout_alpha;
  wire                        cfg_ack;
  wire  [31:0]                cfg_rdata;
  wire  [SCAN_CHAINS-1:0]     scan_out;

  always begin
    #2500 clk_cfg = ~clk_cfg;
  end

  wmr dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .vin_valid  (vin_valid),
    .vin_sof    (vin_sof),
    .vin_eol    (vin_eol),
    .vin_data   (vin_data),
    .vout_valid (vout_valid),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .vout_data  (vout_data),
    .vout_alpha (vout_alpha),
    .cfg_req    (1'b0),
    .cfg_ack    (cfg_ack),
    .cfg_we     (1'b0),
    .cfg_addr   (16'h0000),
    .cfg_wdata  (32'h0000_0000),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Stimulus plan
  // --------------------------------------------------------------------------
  // Entry e is what the block samples on edge e. One frame of short lines,
  // the even ones at about four valid cycles in five and the odd ones
  // without a gap, with random sof, eol and data in the cycles without
  // valid. Each line lasts LINE_CYCLES from its start to the next, above
  // the specification's shortest line.
  typedef struct packed {
    logic               valid;
    logic               sof;
    logic               eol;
    logic [VIDEO_W-1:0] data;
  } pixel_t;

  pixel_t plan       [MAX_EDGES];
  int     edges;
  int     sent_edge  [bit [VIDEO_W-1:0]];
  int     sent_queue [$];

  function automatic logic [VIDEO_W-1:0] pixel_data(int index);
    return VIDEO_W'(64'(index + 1) * 64'h9_E377_9B97);
  endfunction

  function automatic pixel_t idle();
    return '{valid: 1'b0, sof: 1'($urandom), eol: 1'($urandom), data: VIDEO_W'({$urandom, $urandom})};
  endfunction

  task automatic build_plan();
    int pixels;
    int start;
    int x;
    pixels = 0;
    edges  = 0;
    while (edges < FIRST_PIXEL) plan[edges++] = idle();
    for (int line = 0; line < LINES; line++) begin
      start = edges;
      x     = 0;
      while (x < WIDTH) begin
        if (line % 2 == 0 && $urandom_range(4) == 0) begin
          plan[edges++] = idle();
          continue;
        end
        plan[edges] = '{valid: 1'b1, sof: line == 0 && x == 0, eol: x == WIDTH - 1,
                        data: pixel_data(pixels++)};
        sent_edge[plan[edges].data] = edges;
        sent_queue.push_back(edges);
        edges++;
        x++;
      end
      while (edges < start + LINE_CYCLES) plan[edges++] = idle();
    end
    repeat (LATENCY + 16) plan[edges++] = idle();
  endtask

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------
  // With no window table taken since the core reset every alpha is 0, and
  // every output cycle repeats the input cycle LATENCY edges earlier, all
  // zero without valid.
  typedef struct {
    string name;
    int    count;
    int    low;
    int    high;
    int    wrong;
  } measure_t;

  measure_t by_data    = '{"by data", 0, 0, 0, 0};
  measure_t by_order   = '{"in input order", 0, 0, 0, 0};
  int       unknown    = 0;
  int       mismatches = 0;
  int       unmatched  = 0;
  int       reports    = 0;

  function automatic void note(string text);
    if (reports++ < REPORTS) $display("latency: %s", text);
  endfunction

  function automatic void measure(ref measure_t entry, input int value, input int n);
    if (entry.count == 0 || value < entry.low) entry.low = value;
    if (entry.count == 0 || value > entry.high) entry.high = value;
    entry.count++;
    if (value != LATENCY) begin
      entry.wrong++;
      note($sformatf("after edge %0d: pixel measured %s at %0d cycles, expected %0d", n, entry.name,
                     value, LATENCY));
    end
  endfunction

  function automatic int summary(measure_t entry, int pixels);
    $display("latency: %s: %0d of %0d pixels measured, %0d to %0d cycles, expected %0d", entry.name,
             entry.count, pixels, entry.low, entry.high, LATENCY);
    return entry.wrong + (entry.count != pixels);
  endfunction

  task automatic check(int n);
    int     m;
    pixel_t expected;

    if (n < RESET_CYCLES) return;
    m = n - LATENCY;

    if ($isunknown({vout_valid, vout_sof, vout_eol, vout_data, vout_alpha, cfg_ack, cfg_rdata})) begin
      unknown++;
      note($sformatf("after edge %0d: unknown output, valid %b sof %b eol %b data %h alpha %h ack %b rdata %h",
                     n, vout_valid, vout_sof, vout_eol, vout_data, vout_alpha, cfg_ack, cfg_rdata));
    end

    expected = (m >= RESET_CYCLES && plan[m].valid) ? plan[m] : '0;
    if ({vout_valid, vout_sof, vout_eol, vout_data} !== expected || vout_alpha !== '0
        || cfg_ack !== 1'b0 || cfg_rdata !== '0) begin
      mismatches++;
      note($sformatf("after edge %0d: valid %b sof %b eol %b data %h alpha %h, expected %b %b %b %h and alpha 0",
                     n, vout_valid, vout_sof, vout_eol, vout_data, vout_alpha,
                     expected.valid, expected.sof, expected.eol, expected.data));
    end

    // Each output pixel is matched to the next pixel sent, and found
    // again by its data.
    if (vout_valid === 1'b1) begin
      if (sent_queue.size() == 0) begin
        unmatched++;
        note($sformatf("after edge %0d: output pixel with none in flight", n));
      end else begin
        measure(by_order, n - sent_queue.pop_front(), n);
      end
      if (!sent_edge.exists(vout_data)) begin
        unmatched++;
        note($sformatf("after edge %0d: output pixel %h matches no pixel sent", n, vout_data));
      end else begin
        measure(by_data, n - sent_edge[vout_data], n);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int  failures;
    int  pixels;
    int  period_ps;
    real period_ns;

    // Core clock, release 1.0's period unless +period_ns gives another
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.673;
    period_ps = int'(period_ns * 1000.0);
    $display("latency: clk_core period %0d ps", period_ps);

    build_plan();
    pixels = sent_queue.size();
    if (edges > MAX_EDGES) $fatal(1, "latency: plan of %0d edges exceeds %0d", edges, MAX_EDGES);
    foreach (NETLIST[i]) $display("latency: netlist %s", NETLIST[i]);
    $display("latency: %0d lines of %0d pixels, %0d edges", LINES, WIDTH, edges);

    // The clock leaves its unknown start only once every model waits on it.
    #1 clk_core = 1'b0;
    for (int n = 0; n < edges; n++) begin
      rst_core_n = n >= RESET_CYCLES;
      rst_cfg_n  = n >= RESET_CYCLES;
      {vin_valid, vin_sof, vin_eol, vin_data} = plan[n];
      #(period_ps / 2) clk_core = 1'b1;
      #(period_ps - period_ps / 2) clk_core = 1'b0;
      check(n);
    end

    failures = summary(by_order, pixels) + summary(by_data, pixels);
    failures += unknown + mismatches + unmatched;
    if (failures != 0) begin
      $error("LATENCY FAIL %s: %0d unknown, %0d mismatched and %0d unmatched outputs, %0d wrong or missing latencies",
             LEVEL, unknown, mismatches, unmatched, failures - unknown - mismatches - unmatched);
    end else begin
      $display("LATENCY PASS %s: %0d pixels, every one %0d cycles, video unchanged and alphas 0", LEVEL,
               by_data.count, LATENCY);
    end
    $finish;
  end

endmodule
