// ============================================================================
// eval_miter.sv : evaluator against a mutated copy, same inputs
// ============================================================================

module eval_miter
  import wmr_pkg::*;
(
  input  logic               clk_core,
  input  logic               reset,
  input  logic               load,
  input  logic [SPINE_W-1:0] load_data,
  input  logic               s1_pixel_valid,
  input  logic               s1_line_start
);

  localparam int WINDOW_W = COEF_CROSS_BIT - COEF_WIN_LSB;

  logic                original_valid;
  logic [SQ_W-1:0]     original_sq;
  logic [WINDOW_W-1:0] original_window;
  logic                original_cross;
  logic                mutant_valid;
  logic [SQ_W-1:0]     mutant_sq;
  logic [WINDOW_W-1:0] mutant_window;
  logic                mutant_cross;

  wmr_eval u_original (
    .clk_core       (clk_core),
    .reset          (reset),
    .scan_en        (1'b0),
    .load           (load),
    .load_data      (load_data),
    .s1_pixel_valid (s1_pixel_valid),
    .s1_line_start  (s1_line_start),
    .s7_valid       (original_valid),
    .s7_sq          (original_sq),
    .s7_window      (original_window),
    .s7_cross       (original_cross)
  );

  wmr_eval_mutant u_mutant (
    .clk_core       (clk_core),
    .reset          (reset),
    .scan_en        (1'b0),
    .load           (load),
    .load_data      (load_data),
    .s1_pixel_valid (s1_pixel_valid),
    .s1_line_start  (s1_line_start),
    .s7_valid       (mutant_valid),
    .s7_sq          (mutant_sq),
    .s7_window      (mutant_window),
    .s7_cross       (mutant_cross)
  );

  // every output in every cycle, from a start of zeros in both copies
  always_comb begin
    assert ({original_valid, original_sq, original_window, original_cross}
            == {mutant_valid, mutant_sq, mutant_window, mutant_cross});
  end

endmodule
