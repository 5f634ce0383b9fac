// ============================================================================
// tb_tile.sv : tile against a direct evaluation of the distance rules
// ============================================================================

module tb_tile;
  timeunit 1ns;
  timeprecision 1ps;

  import wmr_pkg::*;

  localparam int E        = EVALS_PER_TILE;
  localparam int CYCLES   = 40000;
  localparam int HISTORY  = 16;
  localparam int WINDOW_W = COEF_CROSS_BIT - COEF_WIN_LSB;
  localparam logic [SQ_W-1:0] FAR = '1;

  typedef struct {
    longint t_line;
    longint d_line;
    longint ux;
    longint uy;
    longint len;
    int     window;
    bit     crossing;
    bit     in_use;
  } coef_t;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                        clk_core = 1'b0;
  logic                        west_rst_n;
  logic                        east_rst_n;
  logic                        west_lead_valid;
  logic                        west_lead_start;
  logic                        east_lead_valid;
  logic                        east_lead_start;
  logic                        west_spine_valid;
  logic                        west_spine_curve;
  logic [SLOT_W-1:0]           west_spine_slot;
  logic [SPINE_W-1:0]          west_spine_data;
  logic                        east_spine_valid;
  logic                        east_spine_curve;
  logic [SLOT_W-1:0]           east_spine_slot;
  logic [SPINE_W-1:0]          east_spine_data;
  logic                        west_lag_valid;
  logic                        west_lag_sof;
  logic                        west_lag_eol;
  logic [VIDEO_W-1:0]          west_lag_data;
  logic [WINDOWS-1:0]          west_lag_enable;
  logic [WINDOWS*REACH_W-1:0]  west_lag_reach;
  logic [WINDOWS*SQ_W-1:0]     west_lag_min;
  logic [WINDOWS-1:0]          west_lag_parity;
  logic                        east_lag_valid;
  logic                        east_lag_sof;
  logic                        east_lag_eol;
  logic [VIDEO_W-1:0]          east_lag_data;
  logic [WINDOWS-1:0]          east_lag_enable;
  logic [WINDOWS*REACH_W-1:0]  east_lag_reach;
  logic [WINDOWS*SQ_W-1:0]     east_lag_min;
  logic [WINDOWS-1:0]          east_lag_parity;
  logic                        scan_en;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  wmr_tile dut (.*);

  always #0.5 clk_core = ~clk_core;

  // --------------------------------------------------------------------------
  // Reference evaluation
  // --------------------------------------------------------------------------
  int     saturated;
  coef_t  shadow [E];
  coef_t  active [E];
  longint pixel_x;

  function automatic longint wrap33(longint value);
    longint low;
    low = value & 64'h1_FFFF_FFFF;
    return (low >= 64'h1_0000_0000) ? low - 64'h2_0000_0000 : low;
  endfunction

  function automatic longint clamp_distance(longint value);
    longint shifted;
    shifted = value >>> 10;
    return (shifted > 65535) ? 65535 : shifted;
  endfunction

  function automatic longint distance_squared(coef_t c, longint x, output bit crossed);
    longint t;
    longint d;
    longint along;
    longint a;
    longint b;
    t = c.t_line + x * c.ux;
    d = c.d_line - x * c.uy;
    if (t < 0) begin
      along = -t;
    end else if (t > c.len) begin
      along = t - c.len;
    end else begin
      along = 0;
    end
    a     = clamp_distance(along);
    if ((along >>> 10) > 65535 || (((d < 0) ? -d : d) >>> 10) > 65535) begin
      saturated++;
    end
    b     = clamp_distance((d < 0) ? -d : d);
    crossed = c.crossing && ((c.uy > 0) ? (d < 0) : (d > 0));
    return a * a + b * b;
  endfunction

  function automatic longint random_signed(int bits);
    longint value;
    value = {$urandom, $urandom};
    value = value & ((64'd1 << bits) - 1);
    return value - (64'd1 << (bits - 1));
  endfunction

  function automatic coef_t random_coef();
    coef_t c;
    int    scale;
    scale      = 12 + $urandom_range(0, 20);
    c.t_line   = random_signed(scale);
    c.d_line   = random_signed(12 + $urandom_range(0, 20));
    c.ux       = random_signed(18) % 65537;
    c.uy       = random_signed(18) % 65537;
    c.len      = {$urandom} & ((64'd1 << $urandom_range(8, 32)) - 1);
    c.window   = $urandom_range(0, WINDOWS - 1);
    c.crossing = $urandom_range(0, 1);
    c.in_use   = $urandom_range(0, 9) != 0;
    if ($urandom_range(0, 7) == 0) begin
      c.ux = 65536;
      c.uy = 0;
    end
    return c;
  endfunction

  function automatic logic [SPINE_W-1:0] pack_coef(coef_t c);
    logic [SPINE_W-1:0] data;
    data = '0;
    data[COEF_T_LSB +: ACC_W]        = ACC_W'(c.t_line);
    data[COEF_D_LSB +: ACC_W]        = ACC_W'(c.d_line);
    data[COEF_UX_LSB +: UNIT_W]      = UNIT_W'(c.ux);
    data[COEF_UY_LSB +: UNIT_W]      = UNIT_W'(c.uy);
    data[COEF_LEN_LSB +: LEN_W]      = LEN_W'(c.len);
    data[COEF_WIN_LSB +: WINDOW_W]   = WINDOW_W'(c.window);
    data[COEF_CROSS_BIT]             = c.crossing;
    data[COEF_USE_BIT]               = c.in_use;
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus history, indexed by cycle
  // --------------------------------------------------------------------------
  logic [WINDOWS-1:0][SQ_W-1:0] tile_min    [HISTORY];
  logic [WINDOWS-1:0]           tile_parity [HISTORY];
  logic                         lead_valid  [HISTORY];
  logic                         lead_start  [HISTORY];
  logic                         beat_valid  [HISTORY];
  logic                         beat_curve  [HISTORY];
  logic [SLOT_W-1:0]            beat_slot   [HISTORY];
  logic [SPINE_W-1:0]           beat_data   [HISTORY];
  logic [WINDOWS-1:0][SQ_W-1:0] lag_min     [HISTORY];
  logic [WINDOWS-1:0]           lag_parity  [HISTORY];
  logic [VIDEO_W+WINDOWS*(REACH_W+1)+1:0] lag_rest [HISTORY];
  logic                         lag_valid   [HISTORY];
  logic                         rst_n       [HISTORY];

  int errors;
  int checked_pixels;
  int mode;
  int mode_left;
  int line_left;
  int pace_phase;
  int seed;
  int settled;
  int tile_wins;

  task automatic fail(string what, int cycle);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %s at cycle %0d", what, cycle);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors         = 0;
    checked_pixels = 0;
    pixel_x        = 0;
    mode           = 0;
    mode_left      = 0;
    line_left      = 0;
    pace_phase     = 0;
    settled        = 0;
    tile_wins      = 0;
    saturated      = 0;
    scan_en        = 1'b0;
    scan_in        = '0;
    for (int e = 0; e < E; e++) begin
      shadow[e] = random_coef();
      active[e] = shadow[e];
    end

    for (int k = 0; k < CYCLES; k++) begin
      int     slot;
      bit     valid;
      bit     start;
      bit     crossed;
      longint sq;
      int     now;
      coef_t  fresh;

      @(negedge clk_core);
      now = k % HISTORY;

      // outputs of the stimulus two cycles back
      if (settled >= 14) begin
        int earlier;
        int pixel;
        earlier = (k + HISTORY - 2) % HISTORY;
        pixel  = (k + HISTORY - 11) % HISTORY;
        if (east_lead_valid !== lead_valid[earlier] || east_lead_start !== lead_start[earlier]) begin
          fail("lead group", k);
        end
        if (east_spine_valid !== (beat_valid[earlier] && (beat_curve[earlier] || beat_slot[earlier] >= E))) begin
          fail("spine valid", k);
        end else if (east_spine_valid) begin
          if (east_spine_curve !== beat_curve[earlier] || east_spine_data !== beat_data[earlier]
              || east_spine_slot !== (beat_curve[earlier] ? beat_slot[earlier] : beat_slot[earlier] - SLOT_W'(E))) begin
            fail("spine beat", k);
          end
        end
        if (east_lag_valid !== lag_valid[earlier]
            || {east_lag_sof, east_lag_eol, east_lag_data, east_lag_enable, east_lag_reach} !== lag_rest[earlier]) begin
          fail("lag group", k);
        end
        for (int w = 0; w < WINDOWS; w++) begin
          logic [SQ_W-1:0] expected;
          expected = (tile_min[pixel][w] < lag_min[earlier][w]) ? tile_min[pixel][w] : lag_min[earlier][w];
          if (east_lag_min[w*SQ_W +: SQ_W] !== expected) begin
            fail($sformatf("minimum of window %0d", w), k);
          end
          if (east_lag_parity[w] !== (tile_parity[pixel][w] ^ lag_parity[earlier][w])) begin
            fail($sformatf("parity of window %0d", w), k);
          end
        end
        if (lead_valid[pixel]) begin
          checked_pixels++;
        end
        for (int w = 0; w < WINDOWS; w++) begin
          if (tile_min[pixel][w] < lag_min[earlier][w]) begin
            tile_wins++;
          end
        end
      end
      if (k > 0 && east_rst_n !== rst_n[(k + HISTORY - 1) % HISTORY]) begin
        fail("reset chain", k);
      end
      if (scan_out !== '0) begin
        fail("scan out", k);
      end

      // reset at the start and once in mid-traffic
      rst_n[now] = !(k < 8 || (k >= 20000 && k < 20040));
      settled    = rst_n[now] ? settled + 1 : 0;
      if (!rst_n[now]) begin
        for (int e = 0; e < E; e++) begin
          shadow[e].in_use = 1'b0;
          active[e].in_use = 1'b0;
        end
      end

      // pacing: full, four in five, random gaps, one-pixel lines
      if (mode_left == 0) begin
        mode      = $urandom_range(0, 3);
        mode_left = $urandom_range(50, 600);
      end
      mode_left--;
      case (mode)
        0: valid = 1'b1;
        1: valid = (pace_phase % 5) != 4;
        2: valid = $urandom_range(0, 2) != 0;
        default: valid = $urandom_range(0, 1) != 0;
      endcase
      pace_phase++;
      start = 1'b0;
      if (valid && line_left == 0) begin
        start     = 1'b1;
        line_left = (mode == 3) ? $urandom_range(1, 3) : $urandom_range(4, 80);
      end
      if (valid) begin
        line_left--;
      end
      if (settled < 3) begin
        valid     = 1'b0;
        start     = 1'b0;
        line_left = 0;
      end

      // reference for this pixel
      if (start) begin
        pixel_x = 0;
        for (int e = 0; e < E; e++) begin
          active[e] = shadow[e];
        end
      end
      for (int w = 0; w < WINDOWS; w++) begin
        tile_min[now][w]    = FAR;
        tile_parity[now][w] = 1'b0;
      end
      if (valid) begin
        for (int e = 0; e < E; e++) begin
          if (active[e].in_use) begin
            sq = distance_squared(active[e], pixel_x, crossed);
            if (sq < tile_min[now][active[e].window]) begin
              tile_min[now][active[e].window] = SQ_W'(sq);
            end
            tile_parity[now][active[e].window] ^= crossed;
          end
        end
        pixel_x++;
      end
      lead_valid[now] = valid;
      lead_start[now] = start;

      // spine beats, never in the cycle of a line start
      beat_valid[now] = !start && settled >= 3 && $urandom_range(0, 3) == 0;
      beat_curve[now] = $urandom_range(0, 5) == 0;
      slot            = (E * TILES > 128) ? $urandom_range(0, 127) : $urandom_range(0, E * TILES - 1);
      if ($urandom_range(0, 1) == 0) begin
        slot = $urandom_range(0, E - 1);
      end
      beat_slot[now] = SLOT_W'(slot);
      if (beat_curve[now]) begin
        for (int word = 0; word < SPINE_W; word += 32) begin
          beat_data[now] = {beat_data[now][SPINE_W-33:0], 32'($urandom)};
        end
      end else begin
        fresh          = random_coef();
        beat_data[now] = pack_coef(fresh);
        if (beat_valid[now] && slot < E) begin
          shadow[slot] = fresh;
        end
      end

      // lag group of the pixel nine cycles back, with a random running minimum
      lag_valid[now] = lead_valid[(k + HISTORY - 9) % HISTORY] && k >= 9;
      for (int word = 0; word < $bits(lag_rest[now]); word += 32) begin
        lag_rest[now] = {lag_rest[now][$bits(lag_rest[now])-33:0], 32'($urandom)};
      end
      for (int w = 0; w < WINDOWS; w++) begin
        case ($urandom_range(0, 3))
          0:       lag_min[now][w] = FAR;
          1:       lag_min[now][w] = SQ_W'({$urandom, $urandom});
          default: lag_min[now][w] = SQ_W'($urandom_range(0, 1 << $urandom_range(1, 30)));
        endcase
        lag_parity[now][w] = $urandom_range(0, 1);
      end

      // drive
      west_rst_n       = rst_n[now];
      west_lead_valid  = valid;
      west_lead_start  = start;
      west_spine_valid = beat_valid[now];
      west_spine_curve = beat_curve[now];
      west_spine_slot  = beat_slot[now];
      west_spine_data  = beat_data[now];
      west_lag_valid   = lag_valid[now];
      {west_lag_sof, west_lag_eol, west_lag_data, west_lag_enable, west_lag_reach} = lag_rest[now];
      west_lag_min     = lag_min[now];
      west_lag_parity  = lag_parity[now];
    end

    $display("FIGURE checked_pixels %0d", checked_pixels);
    $display("FIGURE tile_wins %0d", tile_wins);
    $display("FIGURE saturated %0d", saturated);
    if (errors == 0 && checked_pixels > CYCLES / 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
    end
    $finish;
  end

endmodule
