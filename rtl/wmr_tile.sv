// ============================================================================
// wmr_tile.sv : evaluator tile, eight per block
// ============================================================================

module wmr_tile
  import wmr_pkg::*;
(
  input  logic                        clk_core,

  // core reset, one register a tile
  input  logic                        west_rst_n,
  output logic                        east_rst_n,

  // lead group
  input  logic                        west_lead_valid,
  input  logic                        west_lead_start,
  output logic                        east_lead_valid,
  output logic                        east_lead_start,

  // coefficient spine, aligned with the lead group
  input  logic                        west_spine_valid,
  input  logic                        west_spine_curve,
  input  logic [SLOT_W-1:0]           west_spine_slot,
  input  logic [SPINE_W-1:0]          west_spine_data,
  output logic                        east_spine_valid,
  output logic                        east_spine_curve,
  output logic [SLOT_W-1:0]           east_spine_slot,
  output logic [SPINE_W-1:0]          east_spine_data,

  // lag group, EVAL_DEPTH cycles behind the lead group
  input  logic                        west_lag_valid,
  input  logic                        west_lag_sof,
  input  logic                        west_lag_eol,
  input  logic [VIDEO_W-1:0]          west_lag_data,
  input  logic [WINDOWS-1:0]          west_lag_enable,
  input  logic [WINDOWS*REACH_W-1:0]  west_lag_reach,
  input  logic [WINDOWS*SQ_W-1:0]     west_lag_min,
  input  logic [WINDOWS-1:0]          west_lag_parity,
  output logic                        east_lag_valid,
  output logic                        east_lag_sof,
  output logic                        east_lag_eol,
  output logic [VIDEO_W-1:0]          east_lag_data,
  output logic [WINDOWS-1:0]          east_lag_enable,
  output logic [WINDOWS*REACH_W-1:0]  east_lag_reach,
  output logic [WINDOWS*SQ_W-1:0]     east_lag_min,
  output logic [WINDOWS-1:0]          east_lag_parity,

  // scan
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int WINDOW_W = COEF_CROSS_BIT - COEF_WIN_LSB;

  logic                                     reset;
  logic [EVALS_PER_TILE-1:0]                s1_pixel_valid;
  logic [EVALS_PER_TILE-1:0]                s1_line_start;
  logic [EVALS_PER_TILE-1:0]                load;
  logic [SPINE_W-1:0]                       load_data;
  logic [EVALS_PER_TILE-1:0]                s7_valid;
  logic [EVALS_PER_TILE-1:0][SQ_W-1:0]      s7_sq;
  logic [EVALS_PER_TILE-1:0][WINDOW_W-1:0]  s7_window;
  logic [EVALS_PER_TILE-1:0]                s7_cross;
  logic [WINDOWS*SQ_W-1:0]                  s9_lag_min;
  logic [WINDOWS-1:0]                       s9_lag_parity;
  logic [WINDOWS*SQ_W-1:0]                  merged_min;
  logic [WINDOWS-1:0]                       merged_parity;

  // --------------------------------------------------------------------------
  // Chain registers and control
  // --------------------------------------------------------------------------
  wmr_tile_ctrl u_ctrl (
    .clk_core         (clk_core),
    .west_rst_n       (west_rst_n),
    .east_rst_n       (east_rst_n),
    .reset            (reset),
    .west_lead_valid  (west_lead_valid),
    .west_lead_start  (west_lead_start),
    .east_lead_valid  (east_lead_valid),
    .east_lead_start  (east_lead_start),
    .west_spine_valid (west_spine_valid),
    .west_spine_curve (west_spine_curve),
    .west_spine_slot  (west_spine_slot),
    .west_spine_data  (west_spine_data),
    .east_spine_valid (east_spine_valid),
    .east_spine_curve (east_spine_curve),
    .east_spine_slot  (east_spine_slot),
    .east_spine_data  (east_spine_data),
    .west_lag_valid   (west_lag_valid),
    .west_lag_sof     (west_lag_sof),
    .west_lag_eol     (west_lag_eol),
    .west_lag_data    (west_lag_data),
    .west_lag_enable  (west_lag_enable),
    .west_lag_reach   (west_lag_reach),
    .west_lag_min     (west_lag_min),
    .west_lag_parity  (west_lag_parity),
    .east_lag_valid   (east_lag_valid),
    .east_lag_sof     (east_lag_sof),
    .east_lag_eol     (east_lag_eol),
    .east_lag_data    (east_lag_data),
    .east_lag_enable  (east_lag_enable),
    .east_lag_reach   (east_lag_reach),
    .east_lag_min     (east_lag_min),
    .east_lag_parity  (east_lag_parity),
    .s1_pixel_valid   (s1_pixel_valid),
    .s1_line_start    (s1_line_start),
    .load             (load),
    .load_data        (load_data),
    .s9_lag_min       (s9_lag_min),
    .s9_lag_parity    (s9_lag_parity),
    .merged_min       (merged_min),
    .merged_parity    (merged_parity)
  );

  // --------------------------------------------------------------------------
  // Evaluators
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < EVALS_PER_TILE; e++) begin : g_eval
    wmr_eval u_eval (
      .clk_core       (clk_core),
      .reset          (reset),
      .scan_en        (scan_en),
      .load           (load[e]),
      .load_data      (load_data),
      .s1_pixel_valid (s1_pixel_valid[e]),
      .s1_line_start  (s1_line_start[e]),
      .s7_valid       (s7_valid[e]),
      .s7_sq          (s7_sq[e]),
      .s7_window      (s7_window[e]),
      .s7_cross       (s7_cross[e])
    );
  end

  // --------------------------------------------------------------------------
  // Minimum and parity
  // --------------------------------------------------------------------------
  wmr_tile_merge u_merge (
    .clk_core      (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .s7_valid      (s7_valid),
    .s7_sq         (s7_sq),
    .s7_window     (s7_window),
    .s7_cross      (s7_cross),
    .s9_lag_min    (s9_lag_min),
    .s9_lag_parity (s9_lag_parity),
    .merged_min    (merged_min),
    .merged_parity (merged_parity)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
