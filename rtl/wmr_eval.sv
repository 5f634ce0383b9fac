// ============================================================================
// wmr_eval.sv : segment evaluator, squared distance per pixel
// ============================================================================

module wmr_eval
  import wmr_pkg::*;
(
  input  logic                clk_core,
  input  logic                reset,
  input  logic                scan_en,

  // shadow load from the spine
  input  logic                load,
  input  logic [SPINE_W-1:0]  load_data,

  // kept copies of the lead group
  input  logic                s1_pixel_valid,
  input  logic                s1_line_start,

  // result
  output logic                s7_valid,
  output logic [SQ_W-1:0]     s7_sq,
  output logic [COEF_CROSS_BIT-COEF_WIN_LSB-1:0] s7_window,
  output logic                s7_cross
);

  // --------------------------------------------------------------------------
  // Number formats
  // --------------------------------------------------------------------------
  localparam int WINDOW_W = COEF_CROSS_BIT - COEF_WIN_LSB;

  // Projection and offset carry 16 fraction bits, distances 6.
  localparam int SHIFT = 10;
  localparam int TOP   = SHIFT + DIST_W;

  // Partial products of one 16 x 16 square in column col of the result
  function automatic int square_terms(int col);
    int count;
    int low;
    count = 0;
    low   = (col > DIST_W) ? col - DIST_W : 0;
    if (col % 2 == 0 && col / 2 < DIST_W) begin
      count++;
    end
    if (col >= 2 && (col - 2) / 2 >= low) begin
      count += (col - 2) / 2 - low + 1;
    end
    return count;
  endfunction

  // Dadda plan for the sum of both squares: for each level and column the
  // height, and the full and half adders that take it to the next level
  localparam int LEVEL_BOUND = 8;
  localparam int HEIGHT      = 0;
  localparam int FULL        = 1;
  localparam int HALF        = 2;

  typedef bit [LEVEL_BOUND-1:0][SQ_W-1:0][2:0][7:0] tree_plan_t;

  function automatic tree_plan_t tree_plan();
    tree_plan_t plan;
    int         tallest;
    int         levels;
    int         target;
    int         height;
    int         carries;
    int         excess;
    plan    = '0;
    tallest = 0;
    for (int c = 0; c < SQ_W; c++) begin
      height           = 2 * square_terms(c);
      plan[0][c][HEIGHT] = 8'(height);
      if (height > tallest) begin
        tallest = height;
      end
    end
    levels = 0;
    target = 2;
    while (target < tallest) begin
      levels++;
      target = target * 3 / 2;
    end
    for (int l = 0; l < levels; l++) begin
      target = 2;
      for (int k = 1; k < levels - l; k++) begin
        target = target * 3 / 2;
      end
      carries = 0;
      for (int c = 0; c < SQ_W; c++) begin
        height = int'(plan[l][c][HEIGHT]);
        if (height + carries > target) begin
          excess           = height + carries - target;
          plan[l][c][FULL] = 8'(excess / 2);
          plan[l][c][HALF] = 8'(excess % 2);
        end
        plan[l+1][c][HEIGHT] = 8'(height + carries - 2 * int'(plan[l][c][FULL]) - int'(plan[l][c][HALF]));
        carries              = int'(plan[l][c][FULL]) + int'(plan[l][c][HALF]);
      end
    end
    return plan;
  endfunction

  function automatic int tree_levels(tree_plan_t plan);
    for (int l = 0; l < LEVEL_BOUND; l++) begin
      int tallest;
      tallest = 0;
      for (int c = 0; c < SQ_W; c++) begin
        if (int'(plan[l][c][HEIGHT]) > tallest) begin
          tallest = int'(plan[l][c][HEIGHT]);
        end
      end
      if (tallest <= 2) begin
        return l;
      end
    end
    return LEVEL_BOUND;
  endfunction

  localparam tree_plan_t PLAN   = tree_plan();
  localparam int         LEVELS = tree_levels(PLAN);
  // Adder levels ahead of the stage 5 register, the rest go to stage 6
  localparam int         SPLIT  = LEVELS - 2;

  // Accumulator step with a sign-extended increment. The upper part is
  // selected from its three possible values by the carry of the lower part
  // and the sign, so the loop holds only a LOW_W-bit add and a mux.
  localparam int LOW_W = UNIT_W - 1;

  function automatic logic [ACC_W-1:0] step(input logic [ACC_W-1:0] value, input logic [UNIT_W-1:0] increment);
    logic [LOW_W:0]         low;
    logic [ACC_W-1:LOW_W]   high;
    logic [ACC_W-1:LOW_W]   high_up;
    logic [ACC_W-1:LOW_W]   high_down;
    high      = value[ACC_W-1:LOW_W];
    high_up   = high + 1'b1;
    high_down = high - 1'b1;
    low       = {1'b0, value[LOW_W-1:0]} + {1'b0, increment[LOW_W-1:0]};
    case ({increment[UNIT_W-1], low[LOW_W]})
      2'b01:   return {high_up, low[LOW_W-1:0]};
      2'b10:   return {high_down, low[LOW_W-1:0]};
      default: return {high, low[LOW_W-1:0]};
    endcase
  endfunction

  // Magnitude of a negative value, shifted to a distance and clamped
  function automatic logic [DIST_W-1:0] negative_distance(input logic [ACC_W-1:0] value);
    logic              saturate;
    logic [DIST_W-1:0] magnitude;
    saturate  = ~&value[ACC_W-1:TOP] | (value[TOP-1:0] == '0);
    magnitude = ~value[TOP-1:SHIFT] + DIST_W'(value[SHIFT-1:0] == '0);
    return saturate ? '1 : magnitude;
  endfunction

  // --------------------------------------------------------------------------
  // Shadow coefficients
  // --------------------------------------------------------------------------
  logic                clk_shadow;
  logic [ACC_W-1:0]    shadow_t;
  logic [ACC_W-1:0]    shadow_d;
  logic [UNIT_W-1:0]   shadow_ux;
  logic [UNIT_W-1:0]   shadow_uy;
  logic [LEN_W-1:0]    shadow_len;
  logic [WINDOW_W-1:0] shadow_window;
  logic                shadow_crossing;
  logic                shadow_use;

  wmr_clock_gate u_gate_shadow (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (clk_shadow)
  );

  always_ff @(posedge clk_shadow) begin
    shadow_t        <= load_data[COEF_T_LSB +: ACC_W];
    shadow_d        <= load_data[COEF_D_LSB +: ACC_W];
    shadow_ux       <= load_data[COEF_UX_LSB +: UNIT_W];
    shadow_uy       <= load_data[COEF_UY_LSB +: UNIT_W];
    shadow_len      <= load_data[COEF_LEN_LSB +: LEN_W];
    shadow_window   <= load_data[COEF_WIN_LSB +: WINDOW_W];
    shadow_crossing <= load_data[COEF_CROSS_BIT];
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      shadow_use <= 1'b0;
    end else if (load) begin
      shadow_use <= load_data[COEF_USE_BIT];
    end
  end

  // --------------------------------------------------------------------------
  // Active coefficients, swapped at line start
  // --------------------------------------------------------------------------
  logic                clk_active;
  logic [UNIT_W-1:0]   active_ux;
  logic [UNIT_W-1:0]   active_uy_negated;
  logic [LEN_W-1:0]    active_len;
  logic [WINDOW_W-1:0] active_window;
  logic                active_crossing;
  logic                active_use;

  wmr_clock_gate u_gate_active (
    .clk         (clk_core),
    .enable      (s1_line_start),
    .test_enable (scan_en),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_active) begin
    active_ux         <= shadow_ux;
    active_uy_negated <= -shadow_uy;
    active_len        <= shadow_len;
    active_window     <= shadow_window;
    active_crossing   <= shadow_crossing;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      active_use <= 1'b0;
    end else if (s1_line_start) begin
      active_use <= shadow_use;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: projection and offset accumulators
  // --------------------------------------------------------------------------
  logic             clk_s2;
  logic             s2_enable;
  logic             s2_valid;
  logic [ACC_W-1:0] s2_t;
  logic [ACC_W-1:0] s2_d;

  assign s2_enable = s1_pixel_valid & (s1_line_start ? shadow_use : active_use);

  wmr_clock_gate u_gate_s2 (
    .clk         (clk_core),
    .enable      (s2_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    if (s1_line_start) begin
      s2_t <= shadow_t;
      s2_d <= shadow_d;
    end else begin
      s2_t <= step(s2_t, active_ux);
      s2_d <= step(s2_d, active_uy_negated);
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_pixel_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: distance before the start, past the end and across
  // --------------------------------------------------------------------------
  logic                 clk_s3;
  logic                 s3_enable;
  logic [ACC_W:SHIFT]   past_end;
  logic                 uy_positive;
  logic                 d_positive;
  logic                 s3_valid;
  logic                 s3_t_negative;
  logic [DIST_W-1:0]    s3_before_start;
  logic [ACC_W:SHIFT]   s3_past_end;
  logic [DIST_W-1:0]    s3_b;
  logic [WINDOW_W-1:0]  s3_window;
  logic                 s3_cross;

  assign s3_enable   = s2_valid & active_use;
  assign past_end    = {s2_t[ACC_W-1], s2_t[ACC_W-1:SHIFT]} - {2'b00, active_len[LEN_W-1:SHIFT]}
                       - (ACC_W+1-SHIFT)'(s2_t[SHIFT-1:0] < active_len[SHIFT-1:0]);
  assign uy_positive = active_uy_negated[UNIT_W-1];
  assign d_positive  = ~s2_d[ACC_W-1] & (|s2_d);

  wmr_clock_gate u_gate_s3 (
    .clk         (clk_core),
    .enable      (s3_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    s3_t_negative   <= s2_t[ACC_W-1];
    s3_before_start <= negative_distance(s2_t);
    s3_past_end     <= past_end;
    if (s2_d[ACC_W-1]) begin
      s3_b <= negative_distance(s2_d);
    end else if (|s2_d[ACC_W-1:TOP]) begin
      s3_b <= '1;
    end else begin
      s3_b <= s2_d[TOP-1:SHIFT];
    end
    s3_window <= active_window;
    s3_cross  <= active_crossing & (uy_positive ? s2_d[ACC_W-1] : d_positive);
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s3_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: clamped distance components
  // --------------------------------------------------------------------------
  logic                clk_s4;
  logic                s4_valid;
  logic [DIST_W-1:0]   s4_a;
  logic [DIST_W-1:0]   s4_b;
  logic [WINDOW_W-1:0] s4_window;
  logic                s4_cross;

  wmr_clock_gate u_gate_s4 (
    .clk         (clk_core),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    if (s3_t_negative) begin
      s4_a <= s3_before_start;
    end else if (s3_past_end[ACC_W]) begin
      s4_a <= '0;
    end else if (|s3_past_end[ACC_W-1:TOP]) begin
      s4_a <= '1;
    end else begin
      s4_a <= s3_past_end[TOP-1:SHIFT];
    end
    s4_b      <= s3_b;
    s4_window <= s3_window;
    s4_cross  <= s3_cross;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stages 5 and 6: partial products of both squares, reduced to two rows
  // --------------------------------------------------------------------------
  logic                clk_s5;
  logic                clk_s6;
  logic                s5_valid;
  logic                s6_valid;
  logic [WINDOW_W-1:0] s5_window;
  logic [WINDOW_W-1:0] s6_window;
  logic                s5_cross;
  logic                s6_cross;

  wmr_clock_gate u_gate_s5 (
    .clk         (clk_core),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_s5)
  );

  wmr_clock_gate u_gate_s6 (
    .clk         (clk_core),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_s6)
  );

  // Level 0 holds the product bits of each column, a first and b above.
  // Each later level holds the sums of the adders on the level below, the
  // bits they left and the carries of the column below. Carries out of the
  // top column are dropped because the sum of both squares fits SQ_W bits.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    for (genvar c = 0; c < SQ_W; c++) begin : g_column
      localparam int BITS = int'(PLAN[l][c][HEIGHT]);

      if (BITS > 0 && l == 0) begin : g_bits
        localparam int DIAGONAL = (c % 2 == 0 && c / 2 < DIST_W) ? 1 : 0;
        localparam int TERMS    = square_terms(c);
        localparam int LOW      = (c > DIST_W) ? c - DIST_W : 0;
        logic [BITS-1:0] bits;

        if (DIAGONAL == 1) begin : g_diagonal
          assign bits[0]     = s4_a[c / 2];
          assign bits[TERMS] = s4_b[c / 2];
        end
        for (genvar i = 0; i < DIST_W; i++) begin : g_pair
          if (i >= LOW && 2 * i < c - 1) begin : g_term
            assign bits[DIAGONAL + i - LOW]         = s4_a[i] & s4_a[c - 1 - i];
            assign bits[TERMS + DIAGONAL + i - LOW] = s4_b[i] & s4_b[c - 1 - i];
          end
        end
      end else if (BITS > 0) begin : g_bits
        localparam int FULLS       = int'(PLAN[l-1][c][FULL]);
        localparam int HALVES      = int'(PLAN[l-1][c][HALF]);
        localparam int REST        = int'(PLAN[l-1][c][HEIGHT]) - 3 * FULLS - 2 * HALVES;
        localparam int FULLS_BELOW = (c > 0) ? int'(PLAN[l-1][c-1][FULL]) : 0;
        localparam int HALVES_BELOW = (c > 0) ? int'(PLAN[l-1][c-1][HALF]) : 0;
        localparam int CARRY_BASE  = FULLS + HALVES + REST;
        logic [BITS-1:0] reduced;
        logic [BITS-1:0] bits;

        // sums
        for (genvar f = 0; f < FULLS; f++) begin : g_full_sum
          assign reduced[f] = ^g_level[l-1].g_column[c].g_bits.bits[3*f +: 3];
        end
        for (genvar h = 0; h < HALVES; h++) begin : g_half_sum
          assign reduced[FULLS + h] = ^g_level[l-1].g_column[c].g_bits.bits[3*FULLS + 2*h +: 2];
        end
        for (genvar r = 0; r < REST; r++) begin : g_rest
          assign reduced[FULLS + HALVES + r] = g_level[l-1].g_column[c].g_bits.bits[3*FULLS + 2*HALVES + r];
        end

        // carries from the column below
        for (genvar f = 0; f < FULLS_BELOW; f++) begin : g_full_carry
          logic [2:0] below;
          assign below = g_level[l-1].g_column[c-1].g_bits.bits[3*f +: 3];
          assign reduced[CARRY_BASE + f] = (below[0] & below[1]) | (below[0] & below[2]) | (below[1] & below[2]);
        end
        for (genvar h = 0; h < HALVES_BELOW; h++) begin : g_half_carry
          logic [1:0] below;
          assign below = g_level[l-1].g_column[c-1].g_bits.bits[3*FULLS_BELOW + 2*h +: 2];
          assign reduced[CARRY_BASE + FULLS_BELOW + h] = &below;
        end

        if (l == SPLIT) begin : g_stage5
          logic [BITS-1:0] s5_sum;
          always_ff @(posedge clk_s5) begin
            s5_sum <= reduced;
          end
          assign bits = s5_sum;
        end else if (l == LEVELS) begin : g_stage6
          logic [BITS-1:0] s6_sum;
          always_ff @(posedge clk_s6) begin
            s6_sum <= reduced;
          end
          assign bits = s6_sum;
        end else begin : g_wire
          assign bits = reduced;
        end
      end
    end
  end

  always_ff @(posedge clk_s5) begin
    s5_window <= s4_window;
    s5_cross  <= s4_cross;
  end

  always_ff @(posedge clk_s6) begin
    s6_window <= s5_window;
    s6_cross  <= s5_cross;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: squared distance
  // --------------------------------------------------------------------------
  logic            clk_s7;
  logic [SQ_W-1:0] sum_row;
  logic [SQ_W-1:0] carry_row;

  for (genvar c = 0; c < SQ_W; c++) begin : g_rows
    localparam int BITS = int'(PLAN[LEVELS][c][HEIGHT]);
    if (BITS > 0) begin : g_sum
      assign sum_row[c] = g_level[LEVELS].g_column[c].g_bits.bits[0];
    end else begin : g_no_sum
      assign sum_row[c] = 1'b0;
    end
    if (BITS > 1) begin : g_carry
      assign carry_row[c] = g_level[LEVELS].g_column[c].g_bits.bits[1];
    end else begin : g_no_carry
      assign carry_row[c] = 1'b0;
    end
  end

  wmr_clock_gate u_gate_s7 (
    .clk         (clk_core),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_s7)
  );

  always_ff @(posedge clk_s7) begin
    s7_sq     <= sum_row + carry_row;
    s7_window <= s6_window;
    s7_cross  <= s6_cross;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

endmodule
