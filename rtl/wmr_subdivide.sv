// ============================================================================
// wmr_subdivide.sv : chord vertices of one cubic span
// ============================================================================

module wmr_subdivide
  import wmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // span points P0 to P3, {y, x}
  input  logic                  point_write,
  input  logic [1:0]            point_slot,
  input  logic [2*VERTEX_W-1:0] point_value,
  input  logic                  start,
  input  logic [1:0]            start_window,
  output logic                  busy,

  // vertices Q0 to Q7
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [VERTEX_W-1:0]   out_x,
  output logic [VERTEX_W-1:0]   out_y,
  output logic [1:0]            out_window
);

  localparam int SUM_W = VERTEX_W + 9;

  logic [VERTEX_W-1:0] point_x [4];
  logic [VERTEX_W-1:0] point_y [4];
  logic [2:0]          vertex;
  logic [3:0]          bit_index;
  logic                computing;
  logic [SUM_W-1:0]    sum_x;
  logic [SUM_W-1:0]    sum_y;
  logic [9:0]          weight [4];

  // Point registers
  for (genvar j = 0; j < 4; j++) begin : g_point
    logic point_clk;

    wmr_clock_gate u_point_gate (
      .clk         (clk),
      .enable      (point_write && point_slot == 2'(j)),
      .test_enable (scan_en),
      .gated_clk   (point_clk)
    );

    logic [VERTEX_W-1:0] stored_x;
    logic [VERTEX_W-1:0] stored_y;

    always_ff @(posedge point_clk) begin
      stored_x <= point_value[VERTEX_W-1:0];
      stored_y <= point_value[2*VERTEX_W-1:VERTEX_W];
    end

    assign point_x[j] = stored_x;
    assign point_y[j] = stored_y;
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      out_window <= start_window;
    end
  end

  // Bernstein weights of Q(k) at t = k/8, scaled by 512. Three levels of
  // midpoint subdivision on operands with nine spare fraction bits are exact,
  // so Q(k) = (sum of weight times point + 256) >> 9 gives the same vertices.
  always_comb begin
    case (vertex)
      3'd0:    weight = '{10'd512, 10'd0,   10'd0,   10'd0};
      3'd1:    weight = '{10'd343, 10'd147, 10'd21,  10'd1};
      3'd2:    weight = '{10'd216, 10'd216, 10'd72,  10'd8};
      3'd3:    weight = '{10'd125, 10'd225, 10'd135, 10'd27};
      3'd4:    weight = '{10'd64,  10'd192, 10'd192, 10'd64};
      3'd5:    weight = '{10'd27,  10'd135, 10'd225, 10'd125};
      3'd6:    weight = '{10'd8,   10'd72,  10'd216, 10'd216};
      default: weight = '{10'd1,   10'd21,  10'd147, 10'd343};
    endcase
  end

  // Weighted sums, one weight bit a cycle from the top. The rounding half
  // enters at the weight of 2^8.
  logic [3:0]       select;
  logic [15:0]      weight_bits [4];
  logic [SUM_W-1:0] next_x;
  logic [SUM_W-1:0] next_y;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      weight_bits[j] = {6'd0, weight[j]};
      select[j]      = weight_bits[j][bit_index];
    end
  end

  assign next_x = {sum_x[SUM_W-2:0], 1'b0}
                  + (select[0] ? SUM_W'(signed'(point_x[0])) : '0)
                  + (select[1] ? SUM_W'(signed'(point_x[1])) : '0)
                  + (select[2] ? SUM_W'(signed'(point_x[2])) : '0)
                  + (select[3] ? SUM_W'(signed'(point_x[3])) : '0)
                  + SUM_W'(bit_index == 4'd8);
  assign next_y = {sum_y[SUM_W-2:0], 1'b0}
                  + (select[0] ? SUM_W'(signed'(point_y[0])) : '0)
                  + (select[1] ? SUM_W'(signed'(point_y[1])) : '0)
                  + (select[2] ? SUM_W'(signed'(point_y[2])) : '0)
                  + (select[3] ? SUM_W'(signed'(point_y[3])) : '0)
                  + SUM_W'(bit_index == 4'd8);

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      computing <= 1'b0;
      out_valid <= 1'b0;
      vertex    <= '0;
      bit_index <= '0;
    end else if (start && !busy) begin
      busy      <= 1'b1;
      computing <= 1'b1;
      vertex    <= '0;
      bit_index <= 4'd9;
    end else if (computing) begin
      bit_index <= bit_index - 1'b1;
      if (bit_index == 4'd0) begin
        computing <= 1'b0;
        out_valid <= 1'b1;
      end
    end else if (out_valid && out_ready) begin
      out_valid <= 1'b0;
      if (vertex == 3'd7) begin
        busy <= 1'b0;
      end else begin
        computing <= 1'b1;
        vertex    <= vertex + 1'b1;
        bit_index <= 4'd9;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((start && !busy) || (out_valid && out_ready)) begin
      sum_x <= '0;
      sum_y <= '0;
    end else if (computing) begin
      sum_x <= next_x;
      sum_y <= next_y;
    end
  end

  assign out_x = sum_x[VERTEX_W+8:9];
  assign out_y = sum_y[VERTEX_W+8:9];

endmodule
