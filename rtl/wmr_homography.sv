// ============================================================================
// wmr_homography.sv : vertex transform through a window's homography
// ============================================================================

module wmr_homography
  import wmr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [WINDOWS*9*HOMOG_W-1:0] homography,

  // The vertex is read in place and taken when in_ready pulses.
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
  localparam int PRODUCT_W = 57;
  localparam int QUO_W     = 23;
  localparam int NUM_W     = 64;
  localparam int DEN_W     = 56;
  localparam logic [VERTEX_W-1:0] MAPPED_MAX = 24'h3F_FFFF;
  localparam logic [VERTEX_W-1:0] MAPPED_MIN = 24'hC0_0000;

  // The products, the divisions and the result follow one another. The
  // segment setup of a chord takes longer than all three, so overlapping
  // them would gain nothing.
  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    DIVIDE_START,
    DIVIDE,
    RESULT
  } state_t;

  state_t              state;
  logic [4:0]          product_bit;
  logic [PRODUCT_W-1:0] acc [3];
  logic                div_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      product_bit <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (in_valid) begin
            state       <= MULTIPLY;
            product_bit <= 5'd23;
          end
        end
        MULTIPLY: begin
          product_bit <= product_bit - 1'b1;
          if (product_bit == 5'd0) begin
            state <= DIVIDE_START;
          end
        end
        DIVIDE_START: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (div_done) begin
            state <= RESULT;
          end
        end
        default: begin
          if (out_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign in_ready  = state == MULTIPLY && product_bit == 5'd0;
  assign out_valid = state == RESULT;

  // ==========================================================================
  // Products, one bit of x and y a cycle from the top
  // ==========================================================================
  // Coefficients of the vertex's window, selected by a one-hot code
  logic [HOMOG_W-1:0] coefficient [9];
  logic [WINDOWS-1:0] window_select;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      for (int w = 0; w < WINDOWS; w++) begin
        window_select[w] <= in_window == 2'(w);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      coefficient[k] = '0;
      for (int w = 0; w < WINDOWS; w++) begin
        coefficient[k] = coefficient[k]
                         | ({HOMOG_W{window_select[w]}} & homography[HOMOG_W*(9*w+k) +: HOMOG_W]);
      end
    end
  end

  // The sign bits have negative weight, so their products are subtracted as
  // inverted operands plus one. The offset row enters at the weight of 2^8.
  // The bits of the next step are selected a cycle ahead.
  logic                 sign_step;
  logic                 offset_step;
  logic [31:0]          x_bits;
  logic [31:0]          y_bits;
  logic                 x_bit;
  logic                 y_bit;
  logic [4:0]           next_bit;
  logic [PRODUCT_W-1:0] acc_next [3];

  assign x_bits   = 32'(in_x);
  assign y_bits   = 32'(in_y);
  assign next_bit = (state == IDLE) ? 5'd23 : product_bit - 1'b1;

  always_ff @(posedge clk) begin
    x_bit       <= x_bits[next_bit];
    y_bit       <= y_bits[next_bit];
    sign_step   <= state == IDLE;
    offset_step <= next_bit == 5'd8;
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      logic [PRODUCT_W-1:0] x_term;
      logic [PRODUCT_W-1:0] y_term;
      logic [PRODUCT_W-1:0] offset_term;
      x_term      = x_bit ? (PRODUCT_W'(signed'(coefficient[3*r])) ^ {PRODUCT_W{sign_step}}) : '0;
      y_term      = y_bit ? (PRODUCT_W'(signed'(coefficient[3*r+1])) ^ {PRODUCT_W{sign_step}}) : '0;
      offset_term = offset_step ? PRODUCT_W'(signed'(coefficient[3*r+2])) : '0;
      acc_next[r] = {acc[r][PRODUCT_W-2:0], 1'b0} + x_term + y_term + offset_term
                    + PRODUCT_W'(x_bit && sign_step) + PRODUCT_W'(y_bit && sign_step);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      for (int r = 0; r < 3; r++) begin
        acc[r] <= '0;
      end
    end else if (state == MULTIPLY) begin
      for (int r = 0; r < 3; r++) begin
        acc[r] <= acc_next[r];
      end
    end
  end

  // ==========================================================================
  // Divisions by W
  // ==========================================================================
  // A negative X is divided as 256 (~X) + 255, whose quotient q gives
  // floor(256 X / W) = ~q, so no negation is needed. X, Y and W stay in the
  // accumulators until the result has been taken.
  logic             div_start;
  logic [1:0]       negative;
  logic             w_positive;
  logic [QUO_W-1:0] quotient [2];
  logic [1:0]       overflow;
  logic [NUM_W-1:0] numerator [2];

  assign div_start  = state == DIVIDE_START;
  assign negative   = {acc[1][PRODUCT_W-1], acc[0][PRODUCT_W-1]};
  assign w_positive = !acc[2][PRODUCT_W-1] && acc[2] != '0;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      numerator[r] = {acc[r][DEN_W-1:0] ^ {DEN_W{negative[r]}}, {8{negative[r]}}};
    end
  end

  logic unused_busy_x;
  logic unused_busy_y;
  logic unused_done_y;

  wmr_divider #(
    .NUM_W (NUM_W),
    .DEN_W (DEN_W),
    .QUO_W (QUO_W)
  ) u_divider_x (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (div_start),
    .numerator   (numerator[0]),
    .denominator (acc[2][DEN_W-1:0]),
    .busy        (unused_busy_x),
    .done        (div_done),
    .quotient    (quotient[0]),
    .overflow    (overflow[0])
  );

  // Runs in step with the x divider
  wmr_divider #(
    .NUM_W (NUM_W),
    .DEN_W (DEN_W),
    .QUO_W (QUO_W)
  ) u_divider_y (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (div_start),
    .numerator   (numerator[1]),
    .denominator (acc[2][DEN_W-1:0]),
    .busy        (unused_busy_y),
    .done        (unused_done_y),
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

  assign out_x = mapped[0];
  assign out_y = mapped[1];

endmodule
