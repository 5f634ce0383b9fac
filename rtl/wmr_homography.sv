// ============================================================================
// wmr_homography.sv : vertex transform through a window's homography
// ============================================================================

module wmr_homography
  import wmr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [WINDOWS*9*HOMOG_W-1:0] homography,

  input  logic                         in_valid,
  output logic                         in_ready,
  input  logic [VERTEX_W-1:0]          in_x,
  input  logic [VERTEX_W-1:0]          in_y,
  input  logic [1:0]                   in_window,

  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [VERTEX_W-1:0]          out_x,
  output logic [VERTEX_W-1:0]          out_y
);

  // X, Y and W reach 2^56 in magnitude, and mapped vertices saturate at 2^22.
  localparam int PRODUCT_W   = 57;
  localparam int QUO_W   = 23;
  localparam int NUM_W   = 64;
  localparam int DEN_W   = 56;
  localparam logic [VERTEX_W-1:0] MAPPED_MAX = 24'h3F_FFFF;
  localparam logic [VERTEX_W-1:0] MAPPED_MIN = 24'hC0_0000;

  // ==========================================================================
  // Products, one bit of x and y a cycle from the top
  // ==========================================================================
  logic                mul_busy;
  logic                mul_done;
  logic [4:0]          mul_bit;
  logic [VERTEX_W-1:0] mul_x;
  logic [VERTEX_W-1:0] mul_y;
  logic [PRODUCT_W-1:0]    acc [3];
  logic [HOMOG_W-1:0]  coefficient [9];
  logic                div_take;

  assign in_ready = !mul_busy && !mul_done;

  // Coefficients of the vertex's window, selected by a one-hot code
  logic [WINDOWS-1:0] window_select;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      coefficient[k] = '0;
      for (int w = 0; w < WINDOWS; w++) begin
        coefficient[k] = coefficient[k] | ({HOMOG_W{window_select[w]}} & homography[HOMOG_W*(9*w+k) +: HOMOG_W]);
      end
    end
  end

  // The sign bits have negative weight, so their products are subtracted as
  // inverted operands plus one.
  logic             sign_step;
  logic             x_bit;
  logic             y_bit;
  logic [PRODUCT_W-1:0] acc_next [3];

  logic [31:0]      x_bits;
  logic [31:0]      y_bits;

  assign sign_step = mul_bit == 5'd23;
  assign x_bits    = 32'(mul_x);
  assign y_bits    = 32'(mul_y);
  assign x_bit     = x_bits[mul_bit];
  assign y_bit     = y_bits[mul_bit];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [PRODUCT_W-1:0] x_term;
      logic [PRODUCT_W-1:0] y_term;
      logic [PRODUCT_W-1:0] offset_term;
      x_term      = x_bit ? (PRODUCT_W'(signed'(coefficient[3*r])) ^ {PRODUCT_W{sign_step}}) : '0;
      y_term      = y_bit ? (PRODUCT_W'(signed'(coefficient[3*r+1])) ^ {PRODUCT_W{sign_step}}) : '0;
      offset_term = (mul_bit == 5'd8) ? PRODUCT_W'(signed'(coefficient[3*r+2])) : '0;
      acc_next[r] = {acc[r][PRODUCT_W-2:0], 1'b0} + x_term + y_term + offset_term
                    + PRODUCT_W'(x_bit && sign_step) + PRODUCT_W'(y_bit && sign_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_busy <= 1'b0;
      mul_done <= 1'b0;
      mul_bit  <= '0;
    end else if (in_valid && in_ready) begin
      mul_busy <= 1'b1;
      mul_bit  <= 5'd23;
    end else if (mul_busy) begin
      mul_bit <= mul_bit - 1'b1;
      if (mul_bit == 5'd0) begin
        mul_busy <= 1'b0;
        mul_done <= 1'b1;
      end
    end else if (div_take) begin
      mul_done <= 1'b0;
    end
  end

  logic mul_clk;

  wmr_clock_gate u_mul_gate (
    .clk         (clk),
    .enable      (in_valid && in_ready),
    .test_enable (scan_en),
    .gated_clk   (mul_clk)
  );

  always_ff @(posedge mul_clk) begin
    mul_x <= in_x;
    mul_y <= in_y;
    for (int w = 0; w < WINDOWS; w++) begin
      window_select[w] <= in_window == 2'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      for (int r = 0; r < 3; r++) begin
        acc[r] <= '0;
      end
    end else if (mul_busy) begin
      for (int r = 0; r < 3; r++) begin
        acc[r] <= acc_next[r];
      end
    end
  end

  // ==========================================================================
  // Divisions by W
  // ==========================================================================
  // A negative X is divided as 256 (~X) + 255, whose quotient q gives
  // floor(256 X / W) = ~q, so no negation is needed.
  logic             div_busy;
  logic             div_done;
  logic [DEN_W-1:0] divisor;
  logic             w_positive;
  logic [1:0]       negative;
  logic [QUO_W-1:0] quotient [2];
  logic [1:0]       overflow;
  logic [NUM_W-1:0] numerator [2];

  // A new division starts only when the last result has left.
  assign div_take = mul_done && !div_busy && !div_done && !out_valid;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic sign;
      sign         = acc[r][PRODUCT_W-1];
      numerator[r] = {acc[r][DEN_W-1:0] ^ {DEN_W{sign}}, {8{sign}}};
    end
  end

  logic div_clk;

  wmr_clock_gate u_div_gate (
    .clk         (clk),
    .enable      (div_take),
    .test_enable (scan_en),
    .gated_clk   (div_clk)
  );

  always_ff @(posedge div_clk) begin
    divisor    <= acc[2][DEN_W-1:0];
    w_positive <= !acc[2][PRODUCT_W-1] && acc[2] != '0;
    negative   <= {acc[1][PRODUCT_W-1], acc[0][PRODUCT_W-1]};
  end

  wmr_divider #(
    .NUM_W (NUM_W),
    .DEN_W (DEN_W),
    .QUO_W (QUO_W)
  ) u_divider_x (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (div_take),
    .numerator   (numerator[0]),
    .denominator (divisor),
    .busy        (div_busy),
    .done        (div_done),
    .quotient    (quotient[0]),
    .overflow    (overflow[0])
  );

  // Runs in step with the x divider
  logic unused_busy;
  logic unused_done;

  wmr_divider #(
    .NUM_W (NUM_W),
    .DEN_W (DEN_W),
    .QUO_W (QUO_W)
  ) u_divider_y (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (div_take),
    .numerator   (numerator[1]),
    .denominator (divisor),
    .busy        (unused_busy),
    .done        (unused_done),
    .quotient    (quotient[1]),
    .overflow    (overflow[1])
  );

  // Saturation and the result
  logic [VERTEX_W-1:0] mapped [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (!w_positive) begin
        mapped[r] = MAPPED_MIN;
      end else if (overflow[r] || quotient[r][QUO_W-1]) begin
        mapped[r] = negative[r] ? MAPPED_MIN : MAPPED_MAX;
      end else begin
        mapped[r] = {2'b00, quotient[r][QUO_W-2:0]} ^ {VERTEX_W{negative[r]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (div_done) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  logic out_clk;

  wmr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (div_done),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_x <= mapped[0];
    out_y <= mapped[1];
  end

endmodule
