// ============================================================================
// wmr_video_in.sv : video input port, input stage and lag delay
// ============================================================================

module wmr_video_in
  import wmr_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // video in
  input  logic                        vin_valid,
  input  logic                        vin_sof,
  input  logic                        vin_eol,
  input  logic [VIDEO_W-1:0]          vin_data,

  // frame height
  input  logic [LINE_W-1:0]           frame_lines,

  // prepared line from the scheduler
  input  logic                        prepared,
  input  logic [LINE_W-1:0]           prepared_line,
  input  logic [WINDOWS-1:0]          prepared_enable,
  input  logic [WINDOWS*REACH_W-1:0]  prepared_reach,

  // line events to the scheduler, stage 1
  output logic                        line_start,
  output logic                        line_known,
  output logic [LINE_W-1:0]           line_number,

  // valid of the pixel that enters stage 1 at the next edge
  output logic                        pixel_valid,

  // status pulses
  output logic                        event_sof_early,
  output logic                        event_line_extra,
  output logic                        event_unprepared,

  // lead group to tile 0, stage 1
  output logic                        lead_valid,
  output logic                        lead_start,

  // lag group to tile 0, stage 10
  output logic                        lag_valid,
  output logic                        lag_sof,
  output logic                        lag_eol,
  output logic [VIDEO_W-1:0]          lag_data,
  output logic [WINDOWS-1:0]          lag_enable,
  output logic [WINDOWS*REACH_W-1:0]  lag_reach
);

  // --------------------------------------------------------------------------
  // Video input port, stage 0
  // --------------------------------------------------------------------------
  logic               s0_valid;
  logic               s0_sof;
  logic               s0_eol;
  logic [VIDEO_W-1:0] s0_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= vin_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s0_sof  <= vin_sof;
    s0_eol  <= vin_eol;
    s0_data <= vin_data;
  end

  assign pixel_valid = s0_valid;

  // --------------------------------------------------------------------------
  // Line start and line number
  // --------------------------------------------------------------------------
  localparam logic [LINE_W-1:0] LINE_MAX = '1;

  logic              start_due;
  logic              start;
  logic              frame_start;
  logic              line_counted;
  logic [LINE_W-1:0] line_current;
  logic [LINE_W-1:0] line_following;
  logic              frame_last;
  logic              next_known;
  logic [LINE_W-1:0] next_number;

  assign start       = s0_valid & (s0_sof | start_due);
  assign frame_start = s0_valid & s0_sof;

  assign line_following = (line_current == LINE_MAX) ? LINE_MAX : line_current + 1'b1;
  assign frame_last     = ({1'b0, line_current} + 1'b1) >= {1'b0, frame_lines};

  assign next_known  = frame_start | line_counted;
  assign next_number = frame_start ? '0 : line_following;

  // A line starts at the first valid pixel after an end of line, and at the
  // first valid pixel after a core reset.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      start_due <= 1'b1;
    end else if (s0_valid) begin
      start_due <= s0_eol;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      line_counted <= 1'b0;
      line_current <= '0;
    end else if (start) begin
      line_counted <= next_known;
      line_current <= next_number;
    end
  end

  // --------------------------------------------------------------------------
  // Line on or off, stage 1
  // --------------------------------------------------------------------------
  logic line_on;
  logic sof_early;
  logic line_extra;

  assign line_on    = prepared & next_known & (prepared_line == next_number);
  assign sof_early  = s0_sof & line_counted & ~frame_last;
  assign line_extra = ~s0_sof & line_counted & frame_last;

  logic                       s1_start;
  logic [WINDOWS-1:0]         s1_enable;
  logic [WINDOWS*REACH_W-1:0] s1_reach;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s1_start         <= 1'b0;
      s1_enable        <= '0;
      event_sof_early  <= 1'b0;
      event_line_extra <= 1'b0;
      event_unprepared <= 1'b0;
    end else begin
      s1_start         <= start;
      event_sof_early  <= start & ~line_on & sof_early;
      event_line_extra <= start & ~line_on & line_extra;
      event_unprepared <= start & ~line_on & ~sof_early & ~line_extra;
      if (start) begin
        s1_enable <= line_on ? prepared_enable : '0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      s1_reach <= prepared_reach;
    end
  end

  assign line_start  = s1_start;
  assign line_known  = line_counted;
  assign line_number = line_current;

  // --------------------------------------------------------------------------
  // Pixel, stage 1
  // --------------------------------------------------------------------------
  logic               s1_valid;
  logic               s1_sof;
  logic               s1_eol;
  logic [VIDEO_W-1:0] s1_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sof   <= 1'b0;
      s1_eol   <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_sof   <= s0_valid & s0_sof;
      s1_eol   <= s0_valid & s0_eol;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_data <= s0_data;
  end

  assign lead_valid = s1_valid;
  assign lead_start = s1_start;

  // --------------------------------------------------------------------------
  // Lag delay, stages 2 to 10
  // --------------------------------------------------------------------------
  localparam int LAG_FIRST = 2;
  localparam int LAG_LAST  = 1 + EVAL_DEPTH;
  localparam int LAG_W     = VIDEO_W + WINDOWS + WINDOWS * REACH_W;

  // Valid, start of frame and end of line are reset, so the chain never
  // carries an unknown frame flag. The rest loads only with a valid pixel.
  for (genvar s = LAG_FIRST; s <= LAG_LAST; s++) begin : g_lag
    logic             prior_valid;
    logic             prior_sof;
    logic             prior_eol;
    logic [LAG_W-1:0] prior_pixel;
    logic             stage_clk;
    logic             stage_valid;
    logic             stage_sof;
    logic             stage_eol;
    logic [LAG_W-1:0] stage_pixel;

    if (s == LAG_FIRST) begin : g_head
      assign prior_valid = s1_valid;
      assign prior_sof   = s1_sof;
      assign prior_eol   = s1_eol;
      assign prior_pixel = {s1_data, s1_enable, s1_reach};
    end else begin : g_body
      assign prior_valid = g_lag[s-1].stage_valid;
      assign prior_sof   = g_lag[s-1].stage_sof;
      assign prior_eol   = g_lag[s-1].stage_eol;
      assign prior_pixel = g_lag[s-1].stage_pixel;
    end

    wmr_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (prior_valid),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
        stage_sof   <= 1'b0;
        stage_eol   <= 1'b0;
      end else begin
        stage_valid <= prior_valid;
        stage_sof   <= prior_sof;
        stage_eol   <= prior_eol;
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_pixel <= prior_pixel;
    end
  end

  assign lag_valid = g_lag[LAG_LAST].stage_valid;
  assign lag_sof   = g_lag[LAG_LAST].stage_sof;
  assign lag_eol   = g_lag[LAG_LAST].stage_eol;
  assign {lag_data, lag_enable, lag_reach} = g_lag[LAG_LAST].stage_pixel;

endmodule
