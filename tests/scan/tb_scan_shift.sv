// ============================================================================
// tb_scan_shift.sv : scan shift through every chain of a netlist
// ============================================================================

module tb_scan_shift;
  timeunit 1ps;
  timeprecision 1ps;

  import scan_plan::*;

  localparam int HALF_PERIOD = 5000;   // 100 MHz shift clock
  localparam int MARGIN      = 32;
  localparam int CYCLES      = 2 * MAX_LENGTH + 2 * MARGIN;

  // --------------------------------------------------------------------------
  // Netlist
  // --------------------------------------------------------------------------
  logic              clk;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_dut u_scan_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Each chain gets its own pseudo-random sequence, so a chain one flop
  // short or long, or joined to another chain's input, gives a mismatch.
  bit   [CYCLES-1:0] pattern  [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];

  initial begin
    bit [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1 + 32'h9E37_79B9 * (c + 1);
      for (int n = 0; n < CYCLES; n++) begin
        pattern[c][n] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000000 : 32'h0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // observed[c][n] is sampled after n rising edges.  A chain of L flops shows
  // pattern[c][n - L] then, inverted when INVERT[c].
  initial begin
    int failures;
    int mismatches;
    int unknown;
    int first;
    int latency;

    // The clock leaves its unknown start only once every model waits on
    // it, so that no register takes the first change for a rising edge.
    scan_in = '0;
    #1 clk = 1'b0;
    #1;
    for (int n = 0; n < CYCLES; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][n] = scan_out[c];
        scan_in[c]     = pattern[c][n];
      end
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    // Compare
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      mismatches = 0;
      unknown    = 0;
      first      = -1;
      for (int n = LENGTH[c]; n < CYCLES; n++) begin
        if ($isunknown(observed[c][n])) begin
          unknown++;
        end
        if (observed[c][n] !== (pattern[c][n - LENGTH[c]] ^ INVERT[c])) begin
          mismatches++;
          if (first < 0) first = n;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d: %0d flip-flops, %0s, %0d bits shifted through, pass",
                 c, LENGTH[c], INVERT[c] ? "inverted" : "true", CYCLES - LENGTH[c]);
      end else begin
        failures++;
        latency = find_latency(c);
        $display("chain %0d: %0d flip-flops, %0s, fail: %0d of %0d bits wrong (%0d unknown), first after %0d edges; %0s",
                 c, LENGTH[c], INVERT[c] ? "inverted" : "true", mismatches, CYCLES - LENGTH[c],
                 unknown, first, latency < 0 ? "the pattern appears at no latency"
                 : $sformatf("the pattern appears after %0d edges, %0s", latency >> 1,
                             latency[0] ? "inverted" : "true"));
      end
    end

    if (failures != 0) begin
      $error("SCAN SHIFT FAIL %s: %0d of %0d chains", LEVEL, failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS %s: %0d chains, longest %0d flip-flops, %0d cycles at 10 ns",
               LEVEL, CHAINS, MAX_LENGTH, CYCLES);
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Diagnosis
  // --------------------------------------------------------------------------
  // Latency and polarity at which a failing chain's output follows its
  // input, as latency * 2 + inverted, or -1.
  function automatic int find_latency(int c);
    for (int latency = 1; latency < CYCLES - MARGIN; latency++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit matched = 1'b1;
        for (int n = latency; n < CYCLES && matched; n++) begin
          if (observed[c][n] !== (pattern[c][n - latency] ^ polarity[0])) matched = 1'b0;
        end
        if (matched) return latency * 2 + polarity;
      end
    end
    return -1;
  endfunction

endmodule
