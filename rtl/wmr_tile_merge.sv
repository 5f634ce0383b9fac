// ============================================================================
// wmr_tile_merge.sv : per-window minimum and parity of a tile
// ============================================================================

module wmr_tile_merge
  import wmr_pkg::*;
(
  input  logic                                          clk_core,
  input  logic                                          reset,
  input  logic                                          scan_en,

  // evaluator results
  input  logic [EVALS_PER_TILE-1:0]                     s6_valid,
  input  logic [EVALS_PER_TILE-1:0][SQ_W-1:0]           s6_sq,
  input  logic [EVALS_PER_TILE-1:0][COEF_CROSS_BIT-COEF_WIN_LSB-1:0] s6_window,
  input  logic [EVALS_PER_TILE-1:0]                     s6_cross,

  // running minimum and parity from the west
  input  logic [WINDOWS-1:0][SQ_W-1:0]                  s9_lag_min,
  input  logic [WINDOWS-1:0]                            s9_lag_parity,
  output logic [WINDOWS-1:0][SQ_W-1:0]                  merged_min,
  output logic [WINDOWS-1:0]                            merged_parity
);

  localparam int WINDOW_W = COEF_CROSS_BIT - COEF_WIN_LSB;

  // Stage 7 pairs the evaluators, stage 8 pairs those nodes and stage 9
  // takes the rest at once, which is one node for up to eight evaluators
  // and at most three for up to twelve.
  localparam int NODES7 = (EVALS_PER_TILE + 1) / 2;
  localparam int NODES8 = (NODES7 + 1) / 2;

  logic [WINDOWS-1:0][NODES7-1:0]            s7_found;
  logic [WINDOWS-1:0][NODES7-1:0][SQ_W-1:0]  s7_min;
  logic [WINDOWS-1:0][NODES8-1:0]            s8_found;
  logic [WINDOWS-1:0][NODES8-1:0][SQ_W-1:0]  s8_min;
  logic [WINDOWS-1:0]                        s9_found;
  logic [WINDOWS-1:0][SQ_W-1:0]              s9_min;
  logic [WINDOWS-1:0]                        s7_parity;
  logic [WINDOWS-1:0]                        s8_parity;
  logic [WINDOWS-1:0]                        s9_parity;

  // --------------------------------------------------------------------------
  // Stage 7: pairs of evaluators
  // --------------------------------------------------------------------------
  // One compare serves all windows of a pair, because each evaluator
  // belongs to one window.
  for (genvar p = 0; p < NODES7; p++) begin : g_pair
    localparam int FIRST  = 2 * p;
    localparam int SECOND = 2 * p + 1;

    for (genvar w = 0; w < WINDOWS; w++) begin : g_window
      logic            match_first;
      logic            found;
      logic            clk_node;
      logic            s7_node_found;
      logic [SQ_W-1:0] s7_node_min;

      assign match_first = s6_valid[FIRST] & (s6_window[FIRST] == WINDOW_W'(w));

      wmr_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (found),
        .test_enable (scan_en),
        .gated_clk   (clk_node)
      );

      if (SECOND < EVALS_PER_TILE) begin : g_two
        logic match_second;
        logic not_above;

        assign match_second = s6_valid[SECOND] & (s6_window[SECOND] == WINDOW_W'(w));
        assign not_above    = s6_sq[FIRST] <= s6_sq[SECOND];
        assign found        = match_first | match_second;

        always_ff @(posedge clk_node) begin
          if (match_first & (~match_second | not_above)) begin
            s7_node_min <= s6_sq[FIRST];
          end else begin
            s7_node_min <= s6_sq[SECOND];
          end
        end
      end else begin : g_one
        assign found = match_first;

        always_ff @(posedge clk_node) begin
          s7_node_min <= s6_sq[FIRST];
        end
      end

      always_ff @(posedge clk_core) begin
        if (reset) begin
          s7_node_found <= 1'b0;
        end else begin
          s7_node_found <= found;
        end
      end

      assign s7_found[w][p] = s7_node_found;
      assign s7_min[w][p]   = s7_node_min;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: pairs of nodes, per window
  // --------------------------------------------------------------------------
  for (genvar w = 0; w < WINDOWS; w++) begin : g_window8
    for (genvar q = 0; q < NODES8; q++) begin : g_node
      localparam int FIRST  = 2 * q;
      localparam int SECOND = 2 * q + 1;
      logic            found;
      logic            clk_node;
      logic            s8_node_found;
      logic [SQ_W-1:0] s8_node_min;

      wmr_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (found),
        .test_enable (scan_en),
        .gated_clk   (clk_node)
      );

      if (SECOND < NODES7) begin : g_two
        logic not_above;

        assign not_above = s7_min[w][FIRST] <= s7_min[w][SECOND];
        assign found     = s7_found[w][FIRST] | s7_found[w][SECOND];

        always_ff @(posedge clk_node) begin
          if (s7_found[w][FIRST] & (~s7_found[w][SECOND] | not_above)) begin
            s8_node_min <= s7_min[w][FIRST];
          end else begin
            s8_node_min <= s7_min[w][SECOND];
          end
        end
      end else begin : g_one
        assign found = s7_found[w][FIRST];

        always_ff @(posedge clk_node) begin
          s8_node_min <= s7_min[w][FIRST];
        end
      end

      always_ff @(posedge clk_core) begin
        if (reset) begin
          s8_node_found <= 1'b0;
        end else begin
          s8_node_found <= found;
        end
      end

      assign s8_found[w][q] = s8_node_found;
      assign s8_min[w][q]   = s8_node_min;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: all remaining nodes, per window
  // --------------------------------------------------------------------------
  // Every pair of nodes is compared at once. A node is picked when it is
  // below every earlier node and not above every later one, so exactly one
  // found node is picked.
  for (genvar w = 0; w < WINDOWS; w++) begin : g_window9
    logic [NODES8-1:0][NODES8-1:0] not_above;
    logic [NODES8-1:0]             pick;
    logic [SQ_W-1:0]               lowest;
    logic                          found;
    logic                          clk_node;
    logic                          s9_node_found;
    logic [SQ_W-1:0]               s9_node_min;

    for (genvar i = 0; i < NODES8; i++) begin : g_row
      for (genvar j = 0; j < NODES8; j++) begin : g_column
        if (i < j) begin : g_compare
          assign not_above[i][j] = s8_min[w][i] <= s8_min[w][j];
        end else if (i > j) begin : g_mirror
          assign not_above[i][j] = ~not_above[j][i];
        end else begin : g_self
          assign not_above[i][j] = 1'b1;
        end
      end
    end

    always_comb begin
      lowest = '0;
      for (int i = 0; i < NODES8; i++) begin
        pick[i] = s8_found[w][i];
        for (int j = 0; j < NODES8; j++) begin
          if (j != i) begin
            pick[i] = pick[i] & (~s8_found[w][j] | not_above[i][j]);
          end
        end
        lowest = lowest | ({SQ_W{pick[i]}} & s8_min[w][i]);
      end
    end

    assign found = |s8_found[w];

    wmr_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (found),
      .test_enable (scan_en),
      .gated_clk   (clk_node)
    );

    always_ff @(posedge clk_node) begin
      s9_node_min <= lowest;
    end

    always_ff @(posedge clk_core) begin
      if (reset) begin
        s9_node_found <= 1'b0;
      end else begin
        s9_node_found <= found;
      end
    end

    assign s9_found[w] = s9_node_found;
    assign s9_min[w]   = s9_node_min;
  end

  // --------------------------------------------------------------------------
  // Parity, stages 7 to 9
  // --------------------------------------------------------------------------
  logic [WINDOWS-1:0] crossings;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      crossings[w] = 1'b0;
      for (int e = 0; e < EVALS_PER_TILE; e++) begin
        crossings[w] = crossings[w] ^ (s6_valid[e] & s6_cross[e] & (s6_window[e] == WINDOW_W'(w)));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    s7_parity <= crossings;
    s8_parity <= s7_parity;
    s9_parity <= s8_parity;
  end

  // --------------------------------------------------------------------------
  // Merge with the west, into the lag output register
  // --------------------------------------------------------------------------
  for (genvar w = 0; w < WINDOWS; w++) begin : g_merge
    logic below_west;

    assign below_west    = s9_found[w] & (s9_min[w] < s9_lag_min[w]);
    assign merged_min[w] = below_west ? s9_min[w] : s9_lag_min[w];
  end

  assign merged_parity = s9_lag_parity ^ s9_parity;

endmodule
