// ============================================================================
// wmr_falloff.sv : four falloff lanes and the curve write delay
// ============================================================================

module wmr_falloff
  import wmr_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // lag group from the last tile, stage 26
  input  logic                        lag_valid,
  input  logic [WINDOWS-1:0]          lag_enable,
  input  logic [WINDOWS*REACH_W-1:0]  lag_reach,
  input  logic [WINDOWS*SQ_W-1:0]     lag_min,
  input  logic [WINDOWS-1:0]          lag_parity,

  // spine from the last tile, stage 17, curve write fields only
  input  logic                        spine_valid,
  input  logic                        spine_curve,
  input  logic [CURVE_WIN_LSB+1:0]    spine_data,

  // lane output registers, stage 49
  output logic [WINDOWS*ALPHA_W-1:0]  alpha
);

  // --------------------------------------------------------------------------
  // Curve write delay
  // --------------------------------------------------------------------------
  // A curve beat leaves the last tile with the lead group of its input cycle,
  // EVAL_DEPTH cycles before that cycle's lag group. Register s of the delay
  // holds the beat while the same input cycle is at stage s, and the last one
  // (stage 43) drives the memory request for the read slot of that cycle.
  localparam int WRITE_FIRST = 27 - EVAL_DEPTH;
  localparam int WRITE_LAST  = 43;
  localparam int BEAT_W      = CURVE_WIN_LSB + 2;

  logic              write_valid [WRITE_FIRST-1:WRITE_LAST];
  logic [BEAT_W-1:0] write_beat  [WRITE_FIRST-1:WRITE_LAST];

  assign write_valid[WRITE_FIRST-1] = spine_valid & spine_curve;
  assign write_beat[WRITE_FIRST-1]  = spine_data;

  for (genvar s = WRITE_FIRST; s <= WRITE_LAST; s++) begin : g_write
    logic              stage_clk;
    logic              valid;
    logic [BEAT_W-1:0] beat;

    wmr_clock_gate u_gate (.clk(clk_core), .enable(write_valid[s-1]), .test_enable(scan_en), .gated_clk(stage_clk));

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= write_valid[s-1];
      end
    end

    always_ff @(posedge stage_clk) begin
      beat <= write_beat[s-1];
    end

    assign write_valid[s] = valid;
    assign write_beat[s]  = beat;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [1:0]  write_window;
  logic [7:0]  write_entry;
  logic [31:0] write_value;

  assign write_window = write_beat[WRITE_LAST][CURVE_WIN_LSB+1:CURVE_WIN_LSB];
  assign write_entry  = write_beat[WRITE_LAST][CURVE_ENTRY_LSB+7:CURVE_ENTRY_LSB];
  assign write_value  = write_beat[WRITE_LAST][CURVE_VALUE_LSB+31:CURVE_VALUE_LSB];

  for (genvar w = 0; w < WINDOWS; w++) begin : g_lane
    logic lane_active;
    logic lane_write;

    assign lane_active = lag_valid & lag_enable[w];
    assign lane_write  = write_valid[WRITE_LAST] & (write_window == 2'(w));

    wmr_falloff_lane u_lane (
      .clk_core     (clk_core),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .lag_active   (lane_active),
      .lag_min      (lag_min[w*SQ_W +: SQ_W]),
      .lag_parity   (lag_parity[w]),
      .lag_reach    (lag_reach[w*REACH_W +: REACH_W]),
      .write_enable (lane_write),
      .write_entry  (write_entry),
      .write_value  (write_value),
      .alpha        (alpha[w*ALPHA_W +: ALPHA_W])
    );
  end

endmodule
