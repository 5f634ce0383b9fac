// ============================================================================
// wmr_divider.sv : iterative unsigned divider, one quotient bit a cycle
// ============================================================================

module wmr_divider #(
  parameter int NUM_W = 64,
  parameter int DEN_W = 56,
  parameter int QUO_W = 23
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [NUM_W-1:0] numerator,
  input  logic [DEN_W-1:0] denominator,
  output logic             busy,
  output logic             done,
  output logic [QUO_W-1:0] quotient,
  output logic             overflow
);

  localparam int COUNT_W = $clog2(QUO_W + 1);

  logic               checking;
  logic [COUNT_W-1:0] steps;
  logic [DEN_W-1:0]   remainder;
  logic [QUO_W-1:0]   shift;
  logic [DEN_W:0]     trial;
  logic [DEN_W+1:0]   difference;
  logic               fits;

  // The first step compares the upper numerator with the divisor to detect a
  // quotient of QUO_W bits or more. Each later step brings down one
  // numerator bit and shifts in one quotient bit.
  assign trial      = checking ? {1'b0, remainder} : {remainder, shift[QUO_W-1]};
  assign difference = {1'b0, trial} - {2'b00, denominator};
  assign fits       = !difference[DEN_W+1];

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      checking <= 1'b0;
      steps    <= '0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy     <= 1'b1;
        checking <= 1'b1;
        steps    <= COUNT_W'(QUO_W);
      end else if (busy && checking) begin
        checking <= 1'b0;
      end else if (busy) begin
        steps <= steps - 1'b1;
        if (steps == COUNT_W'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Remainder and quotient
  always_ff @(posedge clk) begin
    if (start && !busy) begin
      remainder <= DEN_W'(numerator >> QUO_W);
      shift     <= numerator[QUO_W-1:0];
      overflow  <= 1'b0;
    end else if (busy && checking) begin
      overflow <= fits;
    end else if (busy) begin
      remainder <= fits ? difference[DEN_W-1:0] : trial[DEN_W-1:0];
      shift     <= {shift[QUO_W-2:0], fits};
    end
  end

  assign quotient = shift;

endmodule
