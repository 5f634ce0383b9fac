// ============================================================================
// wmr_pkg.sv : sizes, widths and field layouts
// ============================================================================

package wmr_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int EVALS_PER_TILE   = 10;
  localparam int TILES            = 8;
  localparam int SLOTS            = TILES * EVALS_PER_TILE;
  localparam int WINDOWS          = 4;

  // --------------------------------------------------------------------------
  // Pipeline
  // --------------------------------------------------------------------------
  // The lag group trails the lead group by EVAL_DEPTH cycles at every tile.
  localparam int EVAL_DEPTH       = 9;
  // vin_* sampled on clock edge k appears on vout_* after edge k + LATENCY.
  localparam int LATENCY          = 51;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  localparam int TILE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS  = 29;
  localparam int SCAN_CHAINS      = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------
  localparam int VERTEX_W         = 24;   // s15.8
  localparam int HOMOG_W          = 32;   // s11.20
  localparam int ACC_W            = 33;   // s16.16 projection and offset
  localparam int UNIT_W           = 18;   // s1.16 direction components
  localparam int LEN_W            = 32;   // u16.16 chord length
  localparam int DIST_W           = 16;   // u10.6 distance
  localparam int SQ_W             = 33;   // u21.12 squared distance
  localparam int ALPHA_W          = 12;
  localparam int REACH_W          = 4;    // reach exponent, 1 to 10
  localparam int VIDEO_W          = 36;
  localparam int LINE_W           = 12;   // line number, 0 to 4095

  // --------------------------------------------------------------------------
  // Spine beat
  // --------------------------------------------------------------------------
  localparam int SLOT_W           = 7;
  localparam int SPINE_W          = 138;

  // coefficient beat fields, LSB first
  localparam int COEF_T_LSB       = 0;
  localparam int COEF_D_LSB       = 33;
  localparam int COEF_UX_LSB      = 66;
  localparam int COEF_UY_LSB      = 84;
  localparam int COEF_LEN_LSB     = 102;
  localparam int COEF_WIN_LSB     = 134;
  localparam int COEF_CROSS_BIT   = 136;
  localparam int COEF_USE_BIT     = 137;

  // curve write beat fields, LSB first
  localparam int CURVE_VALUE_LSB  = 0;
  localparam int CURVE_ENTRY_LSB  = 32;
  localparam int CURVE_WIN_LSB    = 40;

  // --------------------------------------------------------------------------
  // Segment record, 192 bits in three 64-bit words
  // --------------------------------------------------------------------------
  localparam int RECORD_W         = 192;
  localparam int REC_T0_LSB       = 0;
  localparam int REC_D0_LSB       = 33;
  localparam int REC_UX_LSB       = 66;
  localparam int REC_UY_LSB       = 84;
  localparam int REC_LEN_LSB      = 102;
  localparam int REC_YMIN_LSB     = 134;
  localparam int REC_YMAX_LSB     = 158;

endpackage
