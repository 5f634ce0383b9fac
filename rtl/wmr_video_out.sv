// ============================================================================
// wmr_video_out.sv : video delay, output alignment and port registers
// ============================================================================

module wmr_video_out
  import wmr_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // lag group from the last tile, stage 26
  input  logic                        lag_valid,
  input  logic                        lag_sof,
  input  logic                        lag_eol,
  input  logic [VIDEO_W-1:0]          lag_data,

  // lane output registers, stage 49
  input  logic [WINDOWS*ALPHA_W-1:0]  alpha,

  // video and alphas out, stage 51
  output logic                        vout_valid,
  output logic                        vout_sof,
  output logic                        vout_eol,
  output logic [VIDEO_W-1:0]          vout_data,
  output logic [WINDOWS*ALPHA_W-1:0]  vout_alpha
);

  // --------------------------------------------------------------------------
  // Video delay, stages 27 to 49
  // --------------------------------------------------------------------------
  localparam int DELAY_FIRST = 27;
  localparam int DELAY_LAST  = 49;
  localparam int PIXEL_W     = VIDEO_W + 2;

  logic               delay_valid [DELAY_FIRST-1:DELAY_LAST];
  logic [PIXEL_W-1:0] delay_pixel [DELAY_FIRST-1:DELAY_LAST];

  assign delay_valid[DELAY_FIRST-1] = lag_valid;
  assign delay_pixel[DELAY_FIRST-1] = {lag_sof, lag_eol, lag_data};

  for (genvar s = DELAY_FIRST; s <= DELAY_LAST; s++) begin : g_delay
    logic               stage_clk;
    logic               valid;
    logic [PIXEL_W-1:0] pixel;

    wmr_clock_gate u_gate (.clk(clk_core), .enable(delay_valid[s-1]), .test_enable(scan_en), .gated_clk(stage_clk));

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= delay_valid[s-1];
      end
    end

    always_ff @(posedge stage_clk) begin
      pixel <= delay_pixel[s-1];
    end

    assign delay_valid[s] = valid;
    assign delay_pixel[s] = pixel;
  end

  // --------------------------------------------------------------------------
  // Output alignment, stage 50
  // --------------------------------------------------------------------------
  // Everything but valid is forced to 0 in a cycle without valid.
  logic                       s49_valid;
  logic                       s50_valid;
  logic                       s50_sof;
  logic                       s50_eol;
  logic [VIDEO_W-1:0]         s50_data;
  logic [WINDOWS*ALPHA_W-1:0] s50_alpha;

  assign s49_valid = delay_valid[DELAY_LAST];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s50_valid <= 1'b0;
    end else begin
      s50_valid <= s49_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s50_sof   <= s49_valid & delay_pixel[DELAY_LAST][PIXEL_W-1];
    s50_eol   <= s49_valid & delay_pixel[DELAY_LAST][PIXEL_W-2];
    s50_data  <= s49_valid ? delay_pixel[DELAY_LAST][VIDEO_W-1:0] : '0;
    s50_alpha <= s49_valid ? alpha : '0;
  end

  // --------------------------------------------------------------------------
  // Output port registers, stage 51
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      vout_valid <= 1'b0;
    end else begin
      vout_valid <= s50_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    vout_sof   <= s50_sof;
    vout_eol   <= s50_eol;
    vout_data  <= s50_data;
    vout_alpha <= s50_alpha;
  end

endmodule
