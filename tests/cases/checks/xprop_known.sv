// ============================================================================
// xprop_known.sv : stand-in top whose control outputs are all reset
// ============================================================================

module xprop_tile (
  input  logic clk_core,
  input  logic west_rst_n,
  input  logic west_valid,
  output logic east_rst_n,
  output logic east_lead_valid,
  output logic east_lead_start,
  output logic east_spine_valid,
  output logic east_lag_valid,
  output logic east_lag_sof,
  output logic east_lag_eol
);

  always_ff @(posedge clk_core) begin
    east_rst_n <= west_rst_n;
    if (!west_rst_n) begin
      east_lead_valid  <= 1'b0;
      east_lead_start  <= 1'b0;
      east_spine_valid <= 1'b0;
      east_lag_valid   <= 1'b0;
      east_lag_sof     <= 1'b0;
      east_lag_eol     <= 1'b0;
    end else begin
      east_lead_valid  <= west_valid;
      east_lead_start  <= west_valid;
      east_spine_valid <= 1'b0;
      east_lag_valid   <= west_valid;
      east_lag_sof     <= 1'b0;
      east_lag_eol     <= 1'b0;
    end
  end

endmodule

module wmr
  import wmr_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       clk_cfg,
  input  logic                       rst_core_n,
  input  logic                       rst_cfg_n,
  input  logic                       vin_valid,
  input  logic                       vin_sof,
  input  logic                       vin_eol,
  input  logic [VIDEO_W-1:0]         vin_data,
  output logic                       vout_valid,
  output logic                       vout_sof,
  output logic                       vout_eol,
  output logic [VIDEO_W-1:0]         vout_data,
  output logic [WINDOWS*ALPHA_W-1:0] vout_alpha,
  input  logic                       cfg_req,
  output logic                       cfg_ack,
  input  logic                       cfg_we,
  input  logic [15:0]                cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic [31:0]                cfg_rdata,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  logic [TILES:0] rst_n;
  logic [TILES:0] valid;
  logic           sof_q;

  assign rst_n[0] = rst_core_n;
  assign valid[0] = vin_valid;

  xprop_tile u_tile0 (.clk_core(clk_core), .west_rst_n(rst_n[0]), .west_valid(valid[0]), .east_rst_n(rst_n[1]), .east_lead_valid(valid[1]), .east_lead_start(), .east_spine_valid(), .east_lag_valid(), .east_lag_sof(), .east_lag_eol());
  xprop_tile u_tile1 (.clk_core(clk_core), .west_rst_n(rst_n[1]), .west_valid(valid[1]), .east_rst_n(rst_n[2]), .east_lead_valid(valid[2]), .east_lead_start(), .east_spine_valid(), .east_lag_valid(), .east_lag_sof(), .east_lag_eol());
  xprop_tile u_tile2 (.clk_core(clk_core), .west_rst_n(rst_n[2]), .west_valid(valid[2]), .east_rst_n(rst_n[3]), .east_lead_valid(valid[3]), .east_lead_start(), .east_spine_valid(), .east_lag_valid(), .east_lag_sof(), .east_lag_eol());
  xprop_tile u_tile3 (.clk_core(clk_core), .west_rst_n(rst_n[3]), .west_valid(valid[3]), .east_rst_n(rst_n[4]), .east_lead_valid(valid[4]), .east_lead_start(), .east_spine_valid(), .east_lag_valid(), .east_lag_sof(), .east_lag_eol());
  xprop_tile u_tile4 (.clk_core(clk_core), .west_rst_n(rst_n[4]), .west_valid(valid[4]), .east_rst_n(rst_n[5]), .east_lead_valid(valid[5]), .east_lead_start(), .east_spine_valid(), .east_lag_valid(), .east_lag_sof(), .east_lag_eol());
  xprop_tile u_tile5 (.clk_core(clk_core), .west_rst_n(rst_n[5]), .west_valid(valid[5]), .east_rst_n(rst_n[6]), .east_lead_valid(valid[6]), .east_lead_start(), .east_spine_valid(), .east_lag_valid(), .east_lag_sof(), .east_lag_eol());
  xprop_tile u_tile6 (.clk_core(clk_core), .west_rst_n(rst_n[6]), .west_valid(valid[6]), .east_rst_n(rst_n[7]), .east_lead_valid(valid[7]), .east_lead_start(), .east_spine_valid(), .east_lag_valid(), .east_lag_sof(), .east_lag_eol());
  xprop_tile u_tile7 (.clk_core(clk_core), .west_rst_n(rst_n[7]), .west_valid(valid[7]), .east_rst_n(rst_n[8]), .east_lead_valid(valid[8]), .east_lead_start(), .east_spine_valid(), .east_lag_valid(), .east_lag_sof(), .east_lag_eol());

  always_ff @(posedge clk_core) begin
    if (!rst_n[TILES]) begin
      vout_valid <= 1'b0;
      vout_eol   <= 1'b0;
      vout_alpha <= '0;
      sof_q      <= 1'b0;
    end else begin
      vout_valid <= valid[TILES];
      vout_eol   <= 1'b0;
      vout_alpha <= '0;
      sof_q      <= vin_valid ? vin_sof : sof_q;
    end
  end
  assign vout_sof = sof_q;

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req;
    end
  end

  assign vout_data = vin_data;
  assign cfg_rdata = '0;
  assign scan_out  = scan_in;

endmodule
