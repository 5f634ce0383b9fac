// ============================================================================
// wmr.sv : window mask rasterizer top level
// ============================================================================

module wmr
  import wmr_pkg::*;
(
  // clocks and resets
  input  logic                      clk_core,
  input  logic                      clk_cfg,
  input  logic                      rst_core_n,
  input  logic                      rst_cfg_n,

  // video in
  input  logic                      vin_valid,
  input  logic                      vin_sof,
  input  logic                      vin_eol,
  input  logic [VIDEO_W-1:0]        vin_data,

  // video and alphas out
  output logic                      vout_valid,
  output logic                      vout_sof,
  output logic                      vout_eol,
  output logic [VIDEO_W-1:0]        vout_data,
  output logic [WINDOWS*ALPHA_W-1:0] vout_alpha,

  // register port
  input  logic                      cfg_req,
  output logic                      cfg_ack,
  input  logic                      cfg_we,
  input  logic [15:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,

  // scan
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

endmodule
