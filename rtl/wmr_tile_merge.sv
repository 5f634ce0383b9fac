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
  input  logic [EVALS_PER_TILE-1:0]                     s7_valid,
  input  logic [EVALS_PER_TILE-1:0][SQ_W-1:0]           s7_sq,
  input  logic [EVALS_PER_TILE-1:0][COEF_CROSS_BIT-COEF_WIN_LSB-1:0] s7_window,
  input  logic [EVALS_PER_TILE-1:0]                     s7_cross,

  // running minimum and parity from the west
  input  logic [WINDOWS-1:0][SQ_W-1:0]                  s9_lag_min,
  input  logic [WINDOWS-1:0]                            s9_lag_parity,
  output logic [WINDOWS-1:0][SQ_W-1:0]                  merged_min,
  output logic [WINDOWS-1:0]                            merged_parity
);

  localparam int WINDOW_W = COEF_CROSS_BIT - COEF_WIN_LSB;

  // Stage 8 pairs the evaluators and stage 9 pairs those nodes. The merge
  // into the lag output register then compares the west minimum and the
  // remaining nodes all at once: two nodes for up to eight evaluators, at
  // most three for up to twelve.
  localparam int NODES8 = (EVALS_PER_TILE + 1) / 2;
  localparam int NODES9 = (NODES8 + 1) / 2;
  localparam int INPUTS = NODES9 + 1;

  logic [WINDOWS-1:0][NODES8-1:0]            s8_found;
  logic [WINDOWS-1:0][NODES8-1:0][SQ_W-1:0]  s8_min;
  logic [WINDOWS-1:0][NODES9-1:0]            s9_found;
  logic [WINDOWS-1:0][NODES9-1:0][SQ_W-1:0]  s9_min;
  logic [WINDOWS-1:0]                        crossings;
  logic [WINDOWS-1:0]                        s8_parity;
  logic [WINDOWS-1:0]                        s9_parity;

  // --------------------------------------------------------------------------
  // Stage 8: pairs of evaluators
  // --------------------------------------------------------------------------
  // One compare serves all windows of a pair, because each evaluator
  // belongs to one window.
  for (genvar p = 0; p < NODES8; p++) begin : g_pair
    localparam int FIRST  = 2 * p;
    localparam int SECOND = 2 * p + 1;

    for (genvar w = 0; w < WINDOWS; w++) begin : g_window
      logic            match_first;
      logic            found;
      logic            clk_node;
      logic            s8_node_found;
      logic [SQ_W-1:0] s8_node_min;

      assign match_first = s7_valid[FIRST] & (s7_window[FIRST] == WINDOW_W'(w));

      wmr_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (found),
        .test_enable (scan_en),
        .gated_clk   (clk_node)
      );

      if (SECOND < EVALS_PER_TILE) begin : g_two
        logic match_second;
        logic not_above;

        assign match_second = s7_valid[SECOND] & (s7_window[SECOND] == WINDOW_W'(w));
        assign not_above    = s7_sq[FIRST] <= s7_sq[SECOND];
        assign found        = match_first | match_second;

        always_ff @(posedge clk_node) begin
          if (match_first & (~match_second | not_above)) begin
            s8_node_min <= s7_sq[FIRST];
          end else begin
            s8_node_min <= s7_sq[SECOND];
          end
        end
      end else begin : g_one
        assign found = match_first;

        always_ff @(posedge clk_node) begin
          s8_node_min <= s7_sq[FIRST];
        end
      end

      always_ff @(posedge clk_core) begin
        if (reset) begin
          s8_node_found <= 1'b0;
        end else begin
          s8_node_found <= found;
        end
      end

      assign s8_found[w][p] = s8_node_found;
      assign s8_min[w][p]   = s8_node_min;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: pairs of nodes, per window
  // --------------------------------------------------------------------------
  for (genvar w = 0; w < WINDOWS; w++) begin : g_window9
    for (genvar q = 0; q < NODES9; q++) begin : g_node
      localparam int FIRST  = 2 * q;
      localparam int SECOND = 2 * q + 1;
      logic            found;
      logic            clk_node;
      logic            s9_node_found;
      logic [SQ_W-1:0] s9_node_min;

      wmr_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (found),
        .test_enable (scan_en),
        .gated_clk   (clk_node)
      );

      if (SECOND < NODES8) begin : g_two
        logic not_above;

        assign not_above = s8_min[w][FIRST] <= s8_min[w][SECOND];
        assign found     = s8_found[w][FIRST] | s8_found[w][SECOND];

        always_ff @(posedge clk_node) begin
          if (s8_found[w][FIRST] & (~s8_found[w][SECOND] | not_above)) begin
            s9_node_min <= s8_min[w][FIRST];
          end else begin
            s9_node_min <= s8_min[w][SECOND];
          end
        end
      end else begin : g_one
        assign found = s8_found[w][FIRST];

        always_ff @(posedge clk_node) begin
          s9_node_min <= s8_min[w][FIRST];
        end
      end

      always_ff @(posedge clk_core) begin
        if (reset) begin
          s9_node_found <= 1'b0;
        end else begin
          s9_node_found <= found;
        end
      end

      assign s9_found[w][q] = s9_node_found;
      assign s9_min[w][q]   = s9_node_min;
    end
  end

  // --------------------------------------------------------------------------
  // Parity, stages 8 and 9
  // --------------------------------------------------------------------------
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      crossings[w] = 1'b0;
      for (int e = 0; e < EVALS_PER_TILE; e++) begin
        crossings[w] = crossings[w] ^ (s7_valid[e] & s7_cross[e] & (s7_window[e] == WINDOW_W'(w)));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    s8_parity <= crossings;
    s9_parity <= s8_parity;
  end

  // --------------------------------------------------------------------------
  // Merge with the west, into the lag output register
  // --------------------------------------------------------------------------
  // Every pair of inputs is compared at once. Input 0 is the west minimum,
  // which is always present. An input is picked when it is below every
  // earlier present input and not above every later one, so exactly one is
  // picked.
  for (genvar w = 0; w < WINDOWS; w++) begin : g_merge
    logic [INPUTS-1:0]                  present;
    logic [INPUTS-1:0][SQ_W-1:0]        value;
    logic [INPUTS-1:0][INPUTS-1:0]      not_above;
    logic [INPUTS-1:0]                  pick;

    assign present = {s9_found[w], 1'b1};
    assign value   = {s9_min[w], s9_lag_min[w]};

    for (genvar i = 0; i < INPUTS; i++) begin : g_row
      for (genvar j = 0; j < INPUTS; j++) begin : g_column
        if (i < j) begin : g_compare
          assign not_above[i][j] = value[i] <= value[j];
        end else if (i > j) begin : g_mirror
          assign not_above[i][j] = ~not_above[j][i];
        end else begin : g_self
          assign not_above[i][j] = 1'b1;
        end
      end
    end

    always_comb begin
      merged_min[w] = '0;
      for (int i = 0; i < INPUTS; i++) begin
        pick[i] = present[i];
        for (int j = 0; j < INPUTS; j++) begin
          if (j != i) begin
            pick[i] = pick[i] & (~present[j] | not_above[i][j]);
          end
        end
        merged_min[w] = merged_min[w] | ({SQ_W{pick[i]}} & value[i]);
      end
    end
  end

  assign merged_parity = s9_lag_parity ^ s9_parity;

endmodule
