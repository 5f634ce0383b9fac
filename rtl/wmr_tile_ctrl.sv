// ============================================================================
// wmr_tile_ctrl.sv : tile chain registers, spine decode, control copies
// ============================================================================

module wmr_tile_ctrl
  import wmr_pkg::*;
(
  input  logic                        clk_core,

  // core reset chain
  input  logic                        west_rst_n,
  output logic                        east_rst_n,
  output logic                        reset,

  // lead group
  input  logic                        west_lead_valid,
  input  logic                        west_lead_start,
  output logic                        east_lead_valid,
  output logic                        east_lead_start,

  // coefficient spine
  input  logic                        west_spine_valid,
  input  logic                        west_spine_curve,
  input  logic [SLOT_W-1:0]           west_spine_slot,
  input  logic [SPINE_W-1:0]          west_spine_data,
  output logic                        east_spine_valid,
  output logic                        east_spine_curve,
  output logic [SLOT_W-1:0]           east_spine_slot,
  output logic [SPINE_W-1:0]          east_spine_data,

  // lag group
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

  // evaluators
  output logic [EVALS_PER_TILE-1:0]   s1_pixel_valid,
  output logic [EVALS_PER_TILE-1:0]   s1_line_start,
  output logic [EVALS_PER_TILE-1:0]   load,
  output logic [SPINE_W-1:0]          load_data,

  // merge
  output logic [WINDOWS*SQ_W-1:0]     s9_lag_min,
  output logic [WINDOWS-1:0]          s9_lag_parity,
  input  logic [WINDOWS*SQ_W-1:0]     merged_min,
  input  logic [WINDOWS-1:0]          merged_parity
);

  // --------------------------------------------------------------------------
  // Reset chain
  // --------------------------------------------------------------------------
  logic rst_chain_n;

  always_ff @(posedge clk_core) begin
    rst_chain_n <= west_rst_n;
  end

  assign east_rst_n = rst_chain_n;
  assign reset      = ~rst_chain_n;

  // --------------------------------------------------------------------------
  // Lead group, stages 0 and 1
  // --------------------------------------------------------------------------
  logic s0_lead_valid;
  logic s0_lead_start;
  logic s1_lead_valid;
  logic s1_lead_start;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s0_lead_valid <= 1'b0;
      s0_lead_start <= 1'b0;
      s1_lead_valid <= 1'b0;
      s1_lead_start <= 1'b0;
    end else begin
      s0_lead_valid <= west_lead_valid;
      s0_lead_start <= west_lead_start;
      s1_lead_valid <= s0_lead_valid;
      s1_lead_start <= s0_lead_start;
    end
  end

  assign east_lead_valid = s1_lead_valid;
  assign east_lead_start = s1_lead_start;

  // Each evaluator gets its own copy of pixel valid and line start, so
  // that one register drives only that evaluator's clock gates and muxes.
  // Synthesis must keep the copies apart.
  for (genvar e = 0; e < EVALS_PER_TILE; e++) begin : g_copy
    (* keep *) logic s1_copy_valid;
    (* keep *) logic s1_copy_start;

    always_ff @(posedge clk_core) begin
      if (reset) begin
        s1_copy_valid <= 1'b0;
        s1_copy_start <= 1'b0;
      end else begin
        s1_copy_valid <= s0_lead_valid;
        s1_copy_start <= s0_lead_valid & s0_lead_start;
      end
    end

    assign s1_pixel_valid[e] = s1_copy_valid;
    assign s1_line_start[e]  = s1_copy_start;
  end

  // --------------------------------------------------------------------------
  // Coefficient spine, stages 0 and 1
  // --------------------------------------------------------------------------
  logic                s0_spine_valid;
  logic                s0_spine_curve;
  logic [SLOT_W-1:0]   s0_spine_slot;
  logic [SPINE_W-1:0]  s0_spine_data;
  logic                s1_spine_valid;
  logic                s1_spine_curve;
  logic [SLOT_W-1:0]   s1_spine_slot;
  logic [SPINE_W-1:0]  s1_spine_data;
  logic                local_load;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s0_spine_valid <= 1'b0;
    end else begin
      s0_spine_valid <= west_spine_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s0_spine_curve <= west_spine_curve;
    s0_spine_slot  <= west_spine_slot;
    s0_spine_data  <= west_spine_data;
  end

  // slot decode
  assign local_load = s0_spine_valid & ~s0_spine_curve & (s0_spine_slot < SLOT_W'(EVALS_PER_TILE));

  for (genvar e = 0; e < EVALS_PER_TILE; e++) begin : g_load
    assign load[e] = s0_spine_valid & ~s0_spine_curve & (s0_spine_slot == SLOT_W'(e));
  end

  assign load_data = s0_spine_data;

  // pass east
  always_ff @(posedge clk_core) begin
    if (reset) begin
      s1_spine_valid <= 1'b0;
    end else begin
      s1_spine_valid <= s0_spine_valid & ~local_load;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_spine_curve <= s0_spine_curve;
    s1_spine_slot  <= s0_spine_curve ? s0_spine_slot : s0_spine_slot - SLOT_W'(EVALS_PER_TILE);
    s1_spine_data  <= s0_spine_data;
  end

  assign east_spine_valid = s1_spine_valid;
  assign east_spine_curve = s1_spine_curve;
  assign east_spine_slot  = s1_spine_slot;
  assign east_spine_data  = s1_spine_data;

  // --------------------------------------------------------------------------
  // Lag group, stages 9 and 10
  // --------------------------------------------------------------------------
  logic                        s9_lag_valid;
  logic                        s9_lag_sof;
  logic                        s9_lag_eol;
  logic [VIDEO_W-1:0]          s9_lag_data;
  logic [WINDOWS-1:0]          s9_lag_enable;
  logic [WINDOWS*REACH_W-1:0]  s9_lag_reach;
  logic                        s10_lag_valid;
  logic                        s10_lag_sof;
  logic                        s10_lag_eol;
  logic [VIDEO_W-1:0]          s10_lag_data;
  logic [WINDOWS-1:0]          s10_lag_enable;
  logic [WINDOWS*REACH_W-1:0]  s10_lag_reach;
  logic [WINDOWS*SQ_W-1:0]     s10_lag_min;
  logic [WINDOWS-1:0]          s10_lag_parity;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s9_lag_valid  <= 1'b0;
      s10_lag_valid <= 1'b0;
    end else begin
      s9_lag_valid  <= west_lag_valid;
      s10_lag_valid <= s9_lag_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s9_lag_sof     <= west_lag_sof;
    s9_lag_eol     <= west_lag_eol;
    s9_lag_data    <= west_lag_data;
    s9_lag_enable  <= west_lag_enable;
    s9_lag_reach   <= west_lag_reach;
    s9_lag_min     <= west_lag_min;
    s9_lag_parity  <= west_lag_parity;
    s10_lag_sof    <= s9_lag_sof;
    s10_lag_eol    <= s9_lag_eol;
    s10_lag_data   <= s9_lag_data;
    s10_lag_enable <= s9_lag_enable;
    s10_lag_reach  <= s9_lag_reach;
    s10_lag_min    <= merged_min;
    s10_lag_parity <= merged_parity;
  end

  assign east_lag_valid  = s10_lag_valid;
  assign east_lag_sof    = s10_lag_sof;
  assign east_lag_eol    = s10_lag_eol;
  assign east_lag_data   = s10_lag_data;
  assign east_lag_enable = s10_lag_enable;
  assign east_lag_reach  = s10_lag_reach;
  assign east_lag_min    = s10_lag_min;
  assign east_lag_parity = s10_lag_parity;

endmodule
