// ============================================================================
// tb_latency_tile.sv : west-to-east latency of the tile netlist
// ============================================================================

module tb_latency_tile;
  timeunit 1ps;
  timeprecision 1ps;

  import wmr_pkg::*;
  import latency_plan::*;

  // A path through N registers is sampled by the first on edge k and
  // presented by the last after edge k + N - 1, as LATENCY counts it.
  localparam int TILE_LATENCY = SPEC_TILE_CYCLES - 1;

  localparam int RESET_CYCLES = 64;
  localparam int LINES        = 4;
  localparam int TEST_LINE    = 2;
  localparam int MAX_EDGES    = 8192;
  localparam int REPORTS      = 8;
  localparam int WINDOW_W     = COEF_CROSS_BIT - COEF_WIN_LSB;

  // --------------------------------------------------------------------------
  // Port groups
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic valid;
    logic start;
  } lead_t;

  typedef struct packed {
    logic               valid;
    logic               curve;
    logic [SLOT_W-1:0]  slot;
    logic [SPINE_W-1:0] data;
  } spine_t;

  typedef struct packed {
    logic                       valid;
    logic                       sof;
    logic                       eol;
    logic [VIDEO_W-1:0]         data;
    logic [WINDOWS-1:0]         enable;
    logic [WINDOWS*REACH_W-1:0] reach;
    logic [WINDOWS*SQ_W-1:0]    min;
    logic [WINDOWS-1:0]         parity;
  } lag_t;

  // --------------------------------------------------------------------------
  // Clock and netlist
  // --------------------------------------------------------------------------
  logic                        clk_core;
  logic                        west_rst_n = 1'b0;
  lead_t                       west_lead  = '0;
  spine_t                      west_spine = '0;
  lag_t                        west_lag   = '0;
  wire                         east_rst_n;
  lead_t                       east_lead;
  spine_t                      east_spine;
  lag_t                        east_lag;
  wire [TILE_SCAN_CHAINS-1:0]  scan_out;

  wmr_tile dut (
    .clk_core         (clk_core),
    .west_rst_n       (west_rst_n),
    .east_rst_n       (east_rst_n),
    .west_lead_valid  (west_lead.valid),
    .west_lead_start  (west_lead.start),
    .east_lead_valid  (east_lead.valid),
    .east_lead_start  (east_lead.start),
    .west_spine_valid (west_spine.valid),
    .west_spine_curve (west_spine.curve),
    .west_spine_slot  (west_spine.slot),
    .west_spine_data  (west_spine.data),
    .east_spine_valid (east_spine.valid),
    .east_spine_curve (east_spine.curve),
    .east_spine_slot  (east_spine.slot),
    .east_spine_data  (east_spine.data),
    .west_lag_valid   (west_lag.valid),
    .west_lag_sof     (west_lag.sof),
    .west_lag_eol     (west_lag.eol),
    .west_lag_data    (west_lag.data),
    .west_lag_enable  (west_lag.enable),
    .west_lag_reach   (west_lag.reach),
    .west_lag_min     (west_lag.min),
    .west_lag_parity  (west_lag.parity),
    .east_lag_valid   (east_lag.valid),
    .east_lag_sof     (east_lag.sof),
    .east_lag_eol     (east_lag.eol),
    .east_lag_data    (east_lag.data),
    .east_lag_enable  (east_lag.enable),
    .east_lag_reach   (east_lag.reach),
    .east_lag_min     (east_lag.min),
    .east_lag_parity  (east_lag.parity),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Stimulus plan
  // --------------------------------------------------------------------------
  // Entry e is what the tile samples on edge e. The lag group of a pixel
  // follows its lead group by EVAL_DEPTH edges, as the top drives it.
  logic   plan_rst   [MAX_EDGES];
  lead_t  plan_lead  [MAX_EDGES];
  spine_t plan_spine [MAX_EDGES];
  lag_t   plan_lag   [MAX_EDGES];
  int     plan_x     [MAX_EDGES];   // index of the lead pixel in its line, or -1
  bit     plan_test  [MAX_EDGES];   // the lead pixel's line has slot 0 in use
  int     edges;

  int     lag_edge   [bit [VIDEO_W-1:0]];
  int     beat_edge  [bit [31:0]];
  int     test_edge  [int];
  int     lead_queue [$];
  int     lag_queue  [$];
  int     beats_passed;

  function automatic logic [VIDEO_W-1:0] pixel_data(int index);
    return VIDEO_W'(64'(index + 1) * 64'h9_E377_9B97);
  endfunction

  function automatic logic [SPINE_W-1:0] random_beat(int number);
    logic [SPINE_W-1:0] data;
    for (int i = 0; i < SPINE_W; i += 32) data[i +: 32] = $urandom;
    data[31:0] = 32'(number);
    return data;
  endfunction

  // Slot 0 of the test line: t = 0, d = 0, ux = 0, uy = -1 px and window
  // 0, so that pixel x of the line gets sq = (64 x)^2.
  function automatic logic [SPINE_W-1:0] test_coefficients();
    logic [SPINE_W-1:0] data;
    data = '0;
    data[COEF_UY_LSB +: UNIT_W] = -UNIT_W'(1 << 16);
    data[COEF_LEN_LSB +: LEN_W] = LEN_W'(1 << 24);
    data[COEF_USE_BIT]          = 1'b1;
    return data;
  endfunction

  function automatic logic [SQ_W-1:0] test_square(int x);
    return SQ_W'(64'(64 * x) * 64'(64 * x));
  endfunction

  task automatic add_idle(int count);
    repeat (count) begin
      plan_rst[edges]   = 1'b1;
      plan_lead[edges]  = '0;
      plan_spine[edges] = '{valid: 1'b0, curve: 1'($urandom), slot: SLOT_W'($urandom),
                            data: random_beat($urandom)};
      plan_x[edges]     = -1;
      plan_test[edges]  = 1'b0;
      edges++;
    end
  endtask

  task automatic add_beat(bit curve, int slot, logic [SPINE_W-1:0] data);
    plan_spine[edges-1] = '{valid: 1'b1, curve: curve, slot: SLOT_W'(slot), data: data};
    if (curve || slot >= EVALS_PER_TILE) begin
      beat_edge[data[31:0]] = edges - 1;
      beats_passed++;
    end
  endtask

  task automatic build_plan();
    int beats;
    int pixels;
    int width;
    int x;
    logic [SPINE_W-1:0] data;
    edges        = 0;
    beats        = 0;
    pixels       = 0;
    beats_passed = 0;

    // reset, inputs known
    add_idle(RESET_CYCLES);
    for (int e = 0; e < RESET_CYCLES; e++) plan_rst[e] = 1'b0;
    add_idle(8);

    for (int line = 0; line < LINES; line++) begin
      // Every slot is loaded ahead of the line start, unused ones with
      // in-use 0, then one curve write passes.
      for (int slot = 0; slot < SLOTS; slot++) begin
        add_idle(1);
        data = random_beat(++beats);
        data[COEF_USE_BIT] = 1'b0;
        if (line == TEST_LINE && slot == 0) data = test_coefficients();
        add_beat(1'b0, slot, data);
      end
      add_idle(1);
      add_beat(1'b1, $urandom, random_beat(++beats));
      add_idle(4);

      // pixels at about four valid cycles in five, curve writes in some
      // of the gaps
      width = 96 + 16 * line;
      x     = 0;
      while (x < width) begin
        add_idle(1);
        if ($urandom_range(4) == 0) begin
          if ($urandom_range(2) == 0) add_beat(1'b1, $urandom, random_beat(++beats));
          continue;
        end
        plan_lead[edges-1] = '{valid: 1'b1, start: x == 0};
        plan_x[edges-1]    = x;
        plan_test[edges-1] = line == TEST_LINE;
        if (line == TEST_LINE) test_edge[x] = edges - 1;
        x++;
      end
      add_idle(12);
    end
    add_idle(EVAL_DEPTH + 16);

    // lag group, with every field random outside its pixels
    for (int e = 0; e < edges; e++) begin
      int source;
      source = e - EVAL_DEPTH;
      plan_lag[e] = '{valid: 1'b0, sof: 1'($urandom), eol: 1'($urandom),
                      data: VIDEO_W'({$urandom, $urandom}), enable: WINDOWS'($urandom),
                      reach: (WINDOWS*REACH_W)'($urandom), min: '0, parity: WINDOWS'($urandom)};
      for (int i = 0; i < WINDOWS * SQ_W; i += 32) plan_lag[e].min[i +: 32] = $urandom;
      if (source >= 0 && plan_x[source] >= 0) begin
        plan_lag[e].valid = 1'b1;
        plan_lag[e].sof   = pixels == 0;
        plan_lag[e].eol   = last_in_line(source);
        plan_lag[e].data  = pixel_data(pixels++);
        lag_edge[plan_lag[e].data] = e;
        lead_queue.push_back(source);
        lag_queue.push_back(e);
        // the running minimum of window 0 starts at its largest value
        if (plan_test[source]) plan_lag[e].min[SQ_W-1:0] = '1;
      end
    end
  endtask

  function automatic bit last_in_line(int source);
    for (int e = source + 1; e < edges; e++) begin
      if (plan_x[e] == 0) return 1'b1;
      if (plan_x[e] > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Expected east ports
  // --------------------------------------------------------------------------
  function automatic spine_t expected_spine(int m);
    spine_t beat;
    beat = plan_spine[m];
    if (beat.valid && !beat.curve && beat.slot < SLOT_W'(EVALS_PER_TILE)) beat.valid = 1'b0;
    if (!beat.curve) beat.slot = beat.slot - SLOT_W'(EVALS_PER_TILE);
    return beat;
  endfunction

  function automatic lag_t expected_lag(int m);
    lag_t pixel;
    int   source;
    pixel  = plan_lag[m];
    source = m - EVAL_DEPTH;
    if (pixel.valid && plan_test[source] && test_square(plan_x[source]) < pixel.min[SQ_W-1:0])
      pixel.min[SQ_W-1:0] = test_square(plan_x[source]);
    return pixel;
  endfunction

  // --------------------------------------------------------------------------
  // Measurement
  // --------------------------------------------------------------------------
  typedef struct {
    string name;
    int    expected;
    int    count;
    int    low;
    int    high;
    int    wrong;
  } measure_t;

  measure_t lead_measure  = '{"lead group", 0, 0, 0, 0, 0};
  measure_t spine_measure = '{"spine", 0, 0, 0, 0, 0};
  measure_t lag_measure   = '{"lag group", 0, 0, 0, 0, 0};
  measure_t order_measure = '{"lag valid in order", 0, 0, 0, 0, 0};
  measure_t depth_measure = '{"evaluator depth", 0, 0, 0, 0, 0};

  int unknown    = 0;
  int mismatches = 0;
  int unmatched  = 0;
  int reports    = 0;

  function automatic void note(string text);
    if (reports++ < REPORTS) $display("latency: %s", text);
  endfunction

  function automatic void measure(ref measure_t entry, input int value, input int n);
    if (entry.count == 0 || value < entry.low) entry.low = value;
    if (entry.count == 0 || value > entry.high) entry.high = value;
    entry.count++;
    if (value != entry.expected) begin
      entry.wrong++;
      note($sformatf("after edge %0d: %s measured %0d cycles, expected %0d", n, entry.name,
                     value, entry.expected));
    end
  endfunction

  function automatic int root(logic [SQ_W-1:0] value);
    int guess;
    guess = 0;
    while (64'(guess + 1) * 64'(guess + 1) <= 64'(value)) guess++;
    return guess;
  endfunction

  task automatic check(int n);
    int     m;
    int     x;
    spine_t spine;
    lag_t   pixel;

    // Outputs from the first edge after the reset ends
    if (n < RESET_CYCLES) return;
    m = n - TILE_LATENCY;

    if ($isunknown({east_rst_n, east_lead, east_spine, east_lag})) begin
      unknown++;
      note($sformatf("after edge %0d: unknown east output, rst_n %b lead %b spine valid %b lag valid %b min %h",
                     n, east_rst_n, east_lead, east_spine.valid, east_lag.valid, east_lag.min));
    end

    // reset chain, one register
    if (east_rst_n !== plan_rst[n]) begin
      mismatches++;
      note($sformatf("after edge %0d: east_rst_n %b, expected %b", n, east_rst_n, plan_rst[n]));
    end

    if (east_lead !== plan_lead[m]) begin
      mismatches++;
      note($sformatf("after edge %0d: lead %b, expected %b", n, east_lead, plan_lead[m]));
    end

    spine = expected_spine(m);
    if (east_spine.valid !== spine.valid || spine.valid && east_spine !== spine) begin
      mismatches++;
      note($sformatf("after edge %0d: spine valid %b curve %b slot %0d, expected %b %b %0d", n,
                     east_spine.valid, east_spine.curve, east_spine.slot, spine.valid, spine.curve, spine.slot));
    end

    pixel = expected_lag(m);
    if (east_lag !== pixel) begin
      mismatches++;
      note($sformatf("after edge %0d: lag valid %b data %h min0 %h, expected %b %h %h", n, east_lag.valid,
                     east_lag.data, east_lag.min[SQ_W-1:0], pixel.valid, pixel.data, pixel.min[SQ_W-1:0]));
    end

    // Latency of each item, matched in order or by its content
    if (east_lead.valid === 1'b1) begin
      if (lead_queue.size() == 0) begin
        unmatched++;
        note($sformatf("after edge %0d: lead pixel with none in flight", n));
      end else begin
        measure(lead_measure, n - lead_queue.pop_front(), n);
      end
    end

    if (east_spine.valid === 1'b1) begin
      if (!beat_edge.exists(east_spine.data[31:0])) begin
        unmatched++;
        note($sformatf("after edge %0d: spine beat %h matches no beat sent", n, east_spine.data[31:0]));
      end else begin
        measure(spine_measure, n - beat_edge[east_spine.data[31:0]], n);
      end
    end

    if (east_lag.valid === 1'b1) begin
      if (lag_queue.size() == 0) begin
        unmatched++;
        note($sformatf("after edge %0d: lag pixel with none in flight", n));
      end else begin
        measure(order_measure, n - lag_queue.pop_front(), n);
      end
      if (!lag_edge.exists(east_lag.data)) begin
        unmatched++;
        note($sformatf("after edge %0d: lag pixel %h matches no pixel sent", n, east_lag.data));
      end else begin
        measure(lag_measure, n - lag_edge[east_lag.data], n);

        // The test line's minimum names the lead pixel that the
        // evaluator saw, and so the depth between the groups.
        if (plan_test[lag_edge[east_lag.data] - EVAL_DEPTH]) begin
          x = root(east_lag.min[SQ_W-1:0]) / 64;
          if (test_square(x) !== east_lag.min[SQ_W-1:0] || !test_edge.exists(x)) begin
            unmatched++;
            note($sformatf("after edge %0d: window 0 minimum %h belongs to no pixel of the test line",
                           n, east_lag.min[SQ_W-1:0]));
          end else begin
            measure(depth_measure, lag_edge[east_lag.data] - test_edge[x], n);
          end
        end
      end
    end
  endtask

  function automatic int missing(measure_t entry, int total);
    if (entry.count != total)
      $display("latency: %s measured on %0d of %0d items", entry.name, entry.count, total);
    return entry.wrong + (entry.count != total);
  endfunction

  function automatic string summary(measure_t entry);
    return $sformatf("%s: %0d measured, %0d to %0d cycles, expected %0d", entry.name,
                     entry.count, entry.low, entry.high, entry.expected);
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int  failures;
    int  period_ps;
    real period_ns;

    // The stage table counts registers and LATENCY edges, so they differ
    // by one, and the tile row must cover every tile.
    if (SPEC_STAGE_CYCLES != LATENCY + 1 || SPEC_TILES != TILES) begin
      $error("LATENCY FAIL %s: stage table of %0d cycles and %0d tiles, package LATENCY %0d and %0d tiles",
             LEVEL, SPEC_STAGE_CYCLES, SPEC_TILES, LATENCY, TILES);
      $finish;
    end

    // Core clock, release 1.0's period unless +period_ns gives another
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.673;
    period_ps = int'(period_ns * 1000.0);
    $display("latency: clk_core period %0d ps", period_ps);

    build_plan();
    if (edges > MAX_EDGES) $fatal(1, "latency: plan of %0d edges exceeds %0d", edges, MAX_EDGES);
    foreach (NETLIST[i]) $display("latency: netlist %s", NETLIST[i]);
    lead_measure.expected  = TILE_LATENCY;
    spine_measure.expected = TILE_LATENCY;
    lag_measure.expected   = TILE_LATENCY;
    order_measure.expected = TILE_LATENCY;
    depth_measure.expected = EVAL_DEPTH;

    // The clock leaves its unknown start only once every model waits on it.
    west_rst_n = plan_rst[0];
    #1 clk_core = 1'b0;
    for (int n = 0; n < edges; n++) begin
      west_rst_n = plan_rst[n];
      west_lead  = plan_lead[n];
      west_spine = plan_spine[n];
      west_lag   = plan_lag[n];
      #(period_ps / 2) clk_core = 1'b1;
      #(period_ps - period_ps / 2) clk_core = 1'b0;
      check(n);
    end

    $display("latency: %s", summary(lead_measure));
    $display("latency: %s", summary(spine_measure));
    $display("latency: %s", summary(lag_measure));
    $display("latency: %s", summary(order_measure));
    $display("latency: %s", summary(depth_measure));
    failures = unknown + mismatches + unmatched;
    failures += missing(lead_measure, lag_edge.num()) + missing(spine_measure, beats_passed);
    failures += missing(lag_measure, lag_edge.num()) + missing(order_measure, lag_edge.num());
    failures += missing(depth_measure, test_edge.num());
    if (failures != 0) begin
      $error("LATENCY FAIL %s: %0d unknown, %0d mismatched and %0d unmatched outputs, %0d wrong or missing latencies",
             LEVEL, unknown, mismatches, unmatched,
             failures - unknown - mismatches - unmatched);
    end else begin
      $display("LATENCY PASS %s: %0d pixels and %0d beats, west-to-east latency %0d in every group, evaluator depth %0d",
               LEVEL, lag_measure.count, spine_measure.count, TILE_LATENCY, EVAL_DEPTH);
    end
    $finish;
  end

endmodule
