// ============================================================================
// tb_falloff.sv : falloff and video output against the falloff rule
// ============================================================================

module tb_falloff;
  import wmr_pkg::*;

  // --------------------------------------------------------------------------
  // Timing of the last tile's outputs
  // --------------------------------------------------------------------------
  // Input cycle n drives the spine in tb cycle n and the lag group in tb cycle
  // n + EVAL_DEPTH. The lag group reaches the ports 25 cycles later.
  localparam int LAG_TO_PORT = 51 - 26;
  localparam int WRITE_ALL   = 4 * 256;

  logic                        clk_core = 1'b0;
  logic                        rst_n;
  logic                        lag_valid;
  logic                        lag_sof;
  logic                        lag_eol;
  logic [VIDEO_W-1:0]          lag_data;
  logic [WINDOWS-1:0]          lag_enable;
  logic [WINDOWS*REACH_W-1:0]  lag_reach;
  logic [WINDOWS*SQ_W-1:0]     lag_min;
  logic [WINDOWS-1:0]          lag_parity;
  logic                        spine_valid;
  logic                        spine_curve;
  logic [CURVE_WIN_LSB+1:0]    spine_data;
  logic [WINDOWS*ALPHA_W-1:0]  alpha;
  logic                        vout_valid;
  logic                        vout_sof;
  logic                        vout_eol;
  logic [VIDEO_W-1:0]          vout_data;
  logic [WINDOWS*ALPHA_W-1:0]  vout_alpha;

  always #1 clk_core = ~clk_core;

  wmr_falloff u_falloff (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .lag_valid   (lag_valid),
    .lag_enable  (lag_enable),
    .lag_reach   (lag_reach),
    .lag_min     (lag_min),
    .lag_parity  (lag_parity),
    .spine_valid (spine_valid),
    .spine_curve (spine_curve),
    .spine_data  (spine_data),
    .alpha       (alpha)
  );

  wmr_video_out u_video_out (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .lag_valid  (lag_valid),
    .lag_sof    (lag_sof),
    .lag_eol    (lag_eol),
    .lag_data   (lag_data),
    .alpha      (alpha),
    .vout_valid (vout_valid),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .vout_data  (vout_data),
    .vout_alpha (vout_alpha)
  );

  // --------------------------------------------------------------------------
  // Input cycles
  // --------------------------------------------------------------------------
  typedef struct {
    bit                         reset;
    bit                         valid;
    bit                         sof;
    bit                         eol;
    bit [VIDEO_W-1:0]           data;
    bit [WINDOWS-1:0]           enable;
    bit [WINDOWS*REACH_W-1:0]   reach;
    bit [WINDOWS*SQ_W-1:0]      min;
    bit [WINDOWS-1:0]           parity;
    bit                         spine_valid;
    bit                         spine_curve;
    bit [CURVE_WIN_LSB+1:0]     spine_data;
    bit [WINDOWS*ALPHA_W-1:0]   expected;
  } cycle_t;

  cycle_t      cycles [$];
  bit [31:0]   curve [WINDOWS][256];
  int          errors = 0;
  int          checked = 0;
  int          writes = 0;

  // --------------------------------------------------------------------------
  // Falloff rule
  // --------------------------------------------------------------------------
  function automatic longint unsigned square_root(longint unsigned value);
    longint unsigned root = 0;
    for (int b = 17; b >= 0; b--) begin
      longint unsigned trial = root | (64'd1 << b);
      if (trial * trial <= value) root = trial;
    end
    return root;
  endfunction

  function automatic int falloff_alpha(int window, longint unsigned min_value, bit parity, int reach);
    longint unsigned root;
    longint unsigned position;
    int              index;
    int              fraction;
    int              address;
    longint          base;
    longint          slope;
    longint          value;
    longint          quotient;
    longint          remainder;
    root = (min_value >= 64'h1_0000_0000) ? 65535 : square_root(min_value);
    position = (reach <= 7) ? (root << (7 - reach)) : (root >> (reach - 7));
    if (position > 8191) position = 8191;
    index    = int'(position >> 6);
    fraction = int'(position & 63);
    address  = parity ? index : 128 + index;
    base     = longint'(curve[window][address][31:16]);
    slope    = longint'($signed(curve[window][address][15:0]));
    value    = base * 64 + slope * fraction;
    quotient = value >>> 10;
    remainder = value - quotient * 1024;
    if (remainder > 512 || (remainder == 512 && quotient[0])) quotient = quotient + 1;
    if (quotient < 0) quotient = 0;
    if (quotient > 4095) quotient = 4095;
    return int'(quotient);
  endfunction

  // --------------------------------------------------------------------------
  // Generation
  // --------------------------------------------------------------------------
  function automatic longint unsigned random_min();
    int              pick = $urandom_range(0, 99);
    int              width;
    longint unsigned root;
    if (pick < 5)  return 64'h1_FFFF_FFFF;
    if (pick < 8)  return 64'h1_0000_0000 + {$urandom, $urandom} % 64'h1_0000_0000;
    if (pick < 10) return 64'hFFFF_FFFF - $urandom_range(0, 3);
    if (pick < 15) return {$urandom, $urandom} & 64'h1_FFFF_FFFF;
    width = $urandom_range(0, 16);
    root  = {$urandom} & ((64'd1 << width) - 1);
    if ($urandom_range(0, 3) == 0) return root * root;
    return root * root + ({$urandom} % (2 * root + 1));
  endfunction

  function automatic bit [31:0] random_entry();
    int pick = $urandom_range(0, 9);
    if (pick == 0) return {16'hFFFF, 16'h7FFF};
    if (pick == 1) return {16'h0000, 16'h8000};
    if (pick == 2) return {16'hFFFF, 16'h8000};
    return $urandom;
  endfunction

  // Adds one input cycle, applying its curve write after its own read.
  function automatic void add_cycle(bit valid, bit write, int window, int entry, bit [31:0] value, bit reset);
    cycle_t c;
    c.reset       = reset;
    c.valid       = valid;
    c.sof         = valid && ($urandom_range(0, 15) == 0);
    c.eol         = valid && ($urandom_range(0, 15) == 0);
    c.data        = {$urandom, $urandom};
    c.parity      = WINDOWS'($urandom);
    c.enable      = ($urandom_range(0, 3) == 0) ? WINDOWS'($urandom) : '1;
    for (int w = 0; w < WINDOWS; w++) begin
      c.reach[w*REACH_W +: REACH_W] = ($urandom_range(0, 9) == 0) ? REACH_W'($urandom) : REACH_W'($urandom_range(1, 10));
      c.min[w*SQ_W +: SQ_W]         = SQ_W'(random_min());
    end
    c.expected = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      if (valid && c.enable[w]) begin
        c.expected[w*ALPHA_W +: ALPHA_W] = ALPHA_W'(falloff_alpha(w, 64'(c.min[w*SQ_W +: SQ_W]), c.parity[w], int'(c.reach[w*REACH_W +: REACH_W])));
      end
    end
    c.spine_valid = $urandom_range(0, 3) == 0;
    c.spine_curve = $urandom_range(0, 3) == 0;
    c.spine_data  = {$urandom, $urandom};
    if (write) begin
      c.spine_valid = 1'b1;
      c.spine_curve = 1'b1;
      c.spine_data  = {2'(window), 8'(entry), value};
      curve[window][entry] = value;
      writes++;
    end else if (c.spine_valid && c.spine_curve) begin
      c.spine_curve = 1'b0;
    end
    if (reset) begin
      c.spine_valid = 1'b0;
      c.valid       = 1'b0;
      c.expected    = '0;
    end
    cycles.push_back(c);
  endfunction

  // Picks the entry that a recent valid pixel of the window read.
  function automatic int recent_entry(int window);
    for (int k = cycles.size() - 1; k >= 0 && k >= cycles.size() - 40; k--) begin
      if (cycles[k].valid && cycles[k].enable[window]) begin
        longint unsigned min_value = 64'(cycles[k].min[window*SQ_W +: SQ_W]);
        int              reach     = int'(cycles[k].reach[window*REACH_W +: REACH_W]);
        longint unsigned root      = (min_value >= 64'h1_0000_0000) ? 65535 : square_root(min_value);
        longint unsigned position  = (reach <= 7) ? (root << (7 - reach)) : (root >> (reach - 7));
        if (position > 8191) position = 8191;
        return (cycles[k].parity[window] ? 0 : 128) + int'(position >> 6);
      end
    end
    return $urandom_range(0, 255);
  endfunction

  task automatic generate_cycles(int count, int valid_percent, int write_percent);
    for (int n = 0; n < count; n++) begin
      bit valid = $urandom_range(0, 99) < valid_percent;
      bit write = !valid && ($urandom_range(0, 99) < write_percent);
      int window = $urandom_range(0, WINDOWS - 1);
      add_cycle(valid, write, window, write ? recent_entry(window) : 0, random_entry(), 1'b0);
    end
  endtask

  task automatic generate_all();
    int count = 3000;
    void'($value$plusargs("cycles=%d", count));
    for (int w = 0; w < WINDOWS; w++) begin
      for (int e = 0; e < 256; e++) begin
        add_cycle(1'b0, 1'b1, w, e, random_entry(), 1'b0);
      end
    end
    generate_cycles(count, 80, 60);
    generate_cycles(count, 100, 0);
    generate_cycles(count, 50, 90);

    // reset alone after a quiet stretch, so that no write is in flight
    generate_cycles(60, 0, 0);
    for (int n = 0; n < 40; n++) add_cycle(1'b0, 1'b0, 0, 0, 32'd0, 1'b1);
    generate_cycles(EVAL_DEPTH + 1, 80, 0);
    generate_cycles(count, 80, 60);
    generate_cycles(100, 0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Drive and check
  // --------------------------------------------------------------------------
  function automatic void check(int tb_cycle);
    int     n = tb_cycle - EVAL_DEPTH - LAG_TO_PORT;
    cycle_t c;
    bit     valid;
    if (n < 0) return;
    c = cycles[n];
    valid = c.valid;
    for (int k = n; k < n + LAG_TO_PORT && k < cycles.size(); k++) begin
      if (cycles[k].reset) valid = 1'b0;
    end
    if (vout_valid !== valid
        || vout_sof !== (valid & c.sof)
        || vout_eol !== (valid & c.eol)
        || vout_data !== (valid ? c.data : '0)
        || vout_alpha !== (valid ? c.expected : '0)) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH input cycle %0d: valid %b/%b alpha %h/%h data %h/%h", n, vout_valid, valid, vout_alpha, c.expected, vout_data, c.data);
      end
    end
    checked++;
  endfunction

  // Curve writes arrive only in the read slot of an input cycle without valid.
  int collisions = 0;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_collision
    always @(posedge clk_core) begin
      if (rst_n === 1'b1 && u_falloff.g_lane[w].u_lane.write_enable && u_falloff.g_lane[w].u_lane.s43_active) begin
        collisions++;
        $display("COLLISION window %0d: a curve write met a read", w);
      end
    end
  end

  initial begin
    generate_all();
    if ($test$plusargs("bad_write")) begin
      cycles[WRITE_ALL + 100].valid       = 1'b1;
      cycles[WRITE_ALL + 100].enable      = '1;
      cycles[WRITE_ALL + 100].spine_valid = 1'b1;
      cycles[WRITE_ALL + 100].spine_curve = 1'b1;
    end
    rst_n       = 1'b0;
    lag_valid   = 1'b0;
    spine_valid = 1'b0;
    spine_curve = 1'b0;
    repeat (40) @(negedge clk_core);
    rst_n = 1'b1;
    for (int t = 0; t < cycles.size() + EVAL_DEPTH + LAG_TO_PORT; t++) begin
      int lag;
      lag = t - EVAL_DEPTH;
      @(negedge clk_core);
      check(t);
      spine_valid = 1'b0;
      spine_curve = 1'b0;
      spine_data  = '0;
      if (t < cycles.size()) begin
        spine_valid = cycles[t].spine_valid;
        spine_curve = cycles[t].spine_curve;
        spine_data  = cycles[t].spine_data;
      end
      lag_valid  = 1'b0;
      lag_sof    = 1'b0;
      lag_eol    = 1'b0;
      lag_data   = '0;
      lag_enable = '0;
      lag_reach  = '0;
      lag_min    = '0;
      lag_parity = '0;
      rst_n      = 1'b1;
      if (lag >= 0 && lag < cycles.size()) begin
        lag_valid  = cycles[lag].valid;
        lag_sof    = cycles[lag].sof;
        lag_eol    = cycles[lag].eol;
        lag_data   = cycles[lag].data;
        lag_enable = cycles[lag].enable;
        lag_reach  = cycles[lag].reach;
        lag_min    = cycles[lag].min;
        lag_parity = cycles[lag].parity;
        rst_n      = !cycles[lag].reset;
      end
    end
    $display("checked %0d output cycles, %0d curve writes, %0d mismatches", checked, writes, errors);
    if (errors != 0 || collisions != 0) $error("falloff test failed");
    else $display("PASS");
    $finish;
  end

endmodule
