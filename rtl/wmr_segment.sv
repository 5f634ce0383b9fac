// ============================================================================
// wmr_segment.sv : segment record setup for one chord
// ============================================================================

module wmr_segment
  import wmr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [VERTEX_W-1:0] in_ax,
  input  logic [VERTEX_W-1:0] in_ay,
  input  logic [VERTEX_W-1:0] in_bx,
  input  logic [VERTEX_W-1:0] in_by,
  input  logic [7:0]          in_record,

  output logic                seg_write,
  output logic [7:0]          seg_address,
  output logic [RECORD_W-1:0] seg_data
);

  // Mapped vertices lie within 2^22, so chord components fit 24 bits, their
  // magnitudes 23 and the sum of squares 47.
  localparam int DELTA_W  = VERTEX_W;
  localparam int SQUARE_W = 48;
  localparam int TERM_W   = ACC_W + 8;

  // ==========================================================================
  // Front: chord components, sum of squares and length
  // ==========================================================================
  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_MAGNITUDE,
    FRONT_SQUARE,
    FRONT_ROOT_START,
    FRONT_ROOT,
    FRONT_HOLD
  } front_state_t;

  front_state_t        front_state;
  logic [4:0]          square_bit;
  logic [VERTEX_W-1:0] front_ax;
  logic [VERTEX_W-1:0] front_ay;
  logic [VERTEX_W-1:0] front_ymin;
  logic [VERTEX_W-1:0] front_ymax;
  logic [7:0]          front_record;
  logic [DELTA_W-1:0]  front_dx;
  logic [DELTA_W-1:0]  front_dy;
  logic                front_negative_x;
  logic                front_negative_y;
  logic [SQUARE_W-1:0] square_sum;
  logic                root_done;
  logic                root_busy;
  logic [31:0]         root;
  logic                back_take;

  assign in_ready = front_state == FRONT_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_state <= FRONT_IDLE;
      square_bit  <= '0;
    end else begin
      case (front_state)
        FRONT_IDLE: begin
          if (in_valid) begin
            front_state <= FRONT_MAGNITUDE;
          end
        end
        FRONT_MAGNITUDE: begin
          front_state <= FRONT_SQUARE;
          square_bit  <= 5'(DELTA_W - 2);
        end
        FRONT_SQUARE: begin
          square_bit <= square_bit - 1'b1;
          if (square_bit == 5'd0) begin
            front_state <= FRONT_ROOT_START;
          end
        end
        FRONT_ROOT_START: begin
          front_state <= FRONT_ROOT;
        end
        FRONT_ROOT: begin
          if (root_done) begin
            front_state <= FRONT_HOLD;
          end
        end
        default: begin
          if (back_take) begin
            front_state <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  // Chord capture
  logic front_clk;

  wmr_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (in_valid && in_ready),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_ax     <= in_ax;
    front_ay     <= in_ay;
    front_ymin   <= ($signed(in_ay) < $signed(in_by)) ? in_ay : in_by;
    front_ymax   <= ($signed(in_ay) < $signed(in_by)) ? in_by : in_ay;
    front_record <= in_record;
  end

  // Chord components, then their magnitudes in place
  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      front_dx         <= in_bx - in_ax;
      front_dy         <= in_by - in_ay;
    end else if (front_state == FRONT_MAGNITUDE) begin
      front_negative_x <= front_dx[DELTA_W-1];
      front_negative_y <= front_dy[DELTA_W-1];
      front_dx         <= front_dx[DELTA_W-1] ? -front_dx : front_dx;
      front_dy         <= front_dy[DELTA_W-1] ? -front_dy : front_dy;
    end
  end

  // Sum of squares, one bit of each magnitude a cycle from the top
  logic [31:0] dx_bits;
  logic [31:0] dy_bits;

  assign dx_bits = 32'(front_dx);
  assign dy_bits = 32'(front_dy);

  // The same register then feeds the square root two bits a cycle. The
  // root of (dx^2 + dy^2) << 16 takes 32 steps, the last eight on zeros.
  always_ff @(posedge clk) begin
    if (front_state == FRONT_MAGNITUDE) begin
      square_sum <= '0;
    end else if (front_state == FRONT_SQUARE) begin
      square_sum <= {square_sum[SQUARE_W-2:0], 1'b0}
                    + (dx_bits[square_bit] ? SQUARE_W'(front_dx) : '0)
                    + (dy_bits[square_bit] ? SQUARE_W'(front_dy) : '0);
    end else if (root_busy) begin
      square_sum <= {square_sum[SQUARE_W-3:0], 2'b00};
    end
  end

  wmr_isqrt #(
    .ROOT_W (LEN_W)
  ) u_length (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (front_state == FRONT_ROOT_START),
    .radicand_bits (square_sum[SQUARE_W-1 -: 2]),
    .busy          (root_busy),
    .done          (root_done),
    .root          (root)
  );

  // ==========================================================================
  // Back: direction, projection and offset, record
  // ==========================================================================
  typedef enum logic [2:0] {
    BACK_IDLE,
    BACK_DIVIDE,
    BACK_DIRECTION,
    BACK_PRODUCT,
    BACK_WRITE
  } back_state_t;

  back_state_t         back_state;
  logic [4:0]          product_bit;
  logic [VERTEX_W-1:0] back_ax;
  logic [VERTEX_W-1:0] back_ay;
  logic [VERTEX_W-1:0] back_ymin;
  logic [VERTEX_W-1:0] back_ymax;
  logic [7:0]          back_record;
  logic                back_negative_x;
  logic                back_negative_y;
  logic [LEN_W-1:0]    back_length;
  logic [UNIT_W-1:0]   unit_x;
  logic [UNIT_W-1:0]   unit_y;
  logic [TERM_W-1:0]   projection;
  logic [TERM_W-1:0]   offset;
  logic                divide_done;
  logic [16:0]         quotient_x;
  logic [16:0]         quotient_y;

  assign back_take = front_state == FRONT_HOLD && back_state == BACK_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_state  <= BACK_IDLE;
      product_bit <= '0;
    end else begin
      case (back_state)
        BACK_IDLE: begin
          if (back_take) begin
            back_state <= BACK_DIVIDE;
          end
        end
        BACK_DIVIDE: begin
          if (divide_done) begin
            back_state <= BACK_DIRECTION;
          end
        end
        BACK_DIRECTION: begin
          back_state  <= BACK_PRODUCT;
          product_bit <= 5'(UNIT_W - 1);
        end
        BACK_PRODUCT: begin
          product_bit <= product_bit - 1'b1;
          if (product_bit == 5'd0) begin
            back_state <= BACK_WRITE;
          end
        end
        default: begin
          back_state <= BACK_IDLE;
        end
      endcase
    end
  end

  logic back_clk;

  wmr_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_take),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_ax         <= front_ax;
    back_ay         <= front_ay;
    back_ymin       <= front_ymin;
    back_ymax       <= front_ymax;
    back_record     <= front_record;
    back_negative_x <= front_negative_x;
    back_negative_y <= front_negative_y;
    back_length     <= root;
  end

  // |dx| 2^24 / len and |dy| 2^24 / len, at most 2^16 because len is at
  // least 256 |dx| and 256 |dy|
  logic unused_busy_x;
  logic unused_busy_y;
  logic unused_done_y;
  logic unused_overflow_x;
  logic unused_overflow_y;

  wmr_divider #(
    .NUM_W (48),
    .DEN_W (LEN_W),
    .QUO_W (17)
  ) u_divider_x (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (back_take),
    .numerator   ({front_dx, 24'd0}),
    .denominator (back_length),
    .busy        (unused_busy_x),
    .done        (divide_done),
    .quotient    (quotient_x),
    .overflow    (unused_overflow_x)
  );

  wmr_divider #(
    .NUM_W (48),
    .DEN_W (LEN_W),
    .QUO_W (17)
  ) u_divider_y (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (back_take),
    .numerator   ({front_dy, 24'd0}),
    .denominator (back_length),
    .busy        (unused_busy_y),
    .done        (unused_done_y),
    .quotient    (quotient_y),
    .overflow    (unused_overflow_y)
  );

  // A chord of length 0 takes the direction (1, 0).
  logic unit_clk;

  wmr_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (back_state == BACK_DIRECTION),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (back_length == '0) begin
      unit_x <= UNIT_W'(18'h10000);
      unit_y <= '0;
    end else begin
      unit_x <= back_negative_x ? -{1'b0, quotient_x} : {1'b0, quotient_x};
      unit_y <= back_negative_y ? -{1'b0, quotient_y} : {1'b0, quotient_y};
    end
  end

  // -(ax ux + ay uy) and ax uy - ay ux, one bit of ux and uy a cycle from the
  // top. The sign bits have negative weight, which flips each term's sign.
  logic              sign_step;
  logic              ux_bit;
  logic              uy_bit;
  logic [TERM_W-1:0] ax_wide;
  logic [TERM_W-1:0] ay_wide;
  logic [31:0]       unit_x_bits;
  logic [31:0]       unit_y_bits;

  assign unit_x_bits = 32'(unit_x);
  assign unit_y_bits = 32'(unit_y);

  assign sign_step = product_bit == 5'(UNIT_W - 1);
  assign ux_bit    = unit_x_bits[product_bit];
  assign uy_bit    = unit_y_bits[product_bit];
  assign ax_wide   = TERM_W'(signed'(back_ax));
  assign ay_wide   = TERM_W'(signed'(back_ay));

  always_ff @(posedge clk) begin
    if (back_state == BACK_DIRECTION) begin
      projection <= '0;
      offset     <= '0;
    end else if (back_state == BACK_PRODUCT) begin
      projection <= {projection[TERM_W-2:0], 1'b0}
                    + (ux_bit ? (ax_wide ^ {TERM_W{!sign_step}}) : '0)
                    + (uy_bit ? (ay_wide ^ {TERM_W{!sign_step}}) : '0)
                    + TERM_W'(ux_bit && !sign_step) + TERM_W'(uy_bit && !sign_step);
      offset     <= {offset[TERM_W-2:0], 1'b0}
                    + (uy_bit ? (ax_wide ^ {TERM_W{sign_step}}) : '0)
                    + (ux_bit ? (ay_wide ^ {TERM_W{!sign_step}}) : '0)
                    + TERM_W'(uy_bit && sign_step) + TERM_W'(ux_bit && !sign_step);
    end
  end

  // Record
  assign seg_write   = back_state == BACK_WRITE;
  assign seg_address = back_record;
  assign seg_data    = {10'd0, back_ymax, back_ymin, back_length, unit_y, unit_x,
                        offset[ACC_W+7:8], projection[ACC_W+7:8]};

endmodule
