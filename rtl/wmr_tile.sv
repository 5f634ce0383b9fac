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
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

endmodule
