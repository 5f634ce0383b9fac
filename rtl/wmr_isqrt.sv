// ============================================================================
// wmr_isqrt.sv : iterative integer square root, one root bit a cycle
// ============================================================================

module wmr_isqrt #(
  parameter int ROOT_W = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [1:0]        radicand_bits,
  output logic              busy,
  output logic              done,
  output logic [ROOT_W-1:0] root
);

  localparam int COUNT_W = $clog2(ROOT_W + 1);

  logic [COUNT_W-1:0] steps;
  logic [ROOT_W+1:0]  remainder;
  logic [ROOT_W+3:0]  brought_down;
  logic [ROOT_W+3:0]  trial;
  logic [ROOT_W+4:0]  difference;
  logic               fits;

  // The caller presents the next two radicand bits, from the top, in each
  // cycle of busy. Each step brings them down and tries the next root bit.
  assign brought_down = {remainder, radicand_bits};
  assign trial        = {2'b00, root, 2'b01};
  assign difference   = {1'b0, brought_down} - {1'b0, trial};
  assign fits         = !difference[ROOT_W+4];

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      steps <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy  <= 1'b1;
        steps <= COUNT_W'(ROOT_W);
      end else if (busy) begin
        steps <= steps - 1'b1;
        if (steps == COUNT_W'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Remainder and root
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      remainder <= '0;
      root      <= '0;
    end else if (busy) begin
      remainder <= fits ? difference[ROOT_W+1:0] : brought_down[ROOT_W+1:0];
      root      <= {root[ROOT_W-2:0], fits};
    end
  end

endmodule
