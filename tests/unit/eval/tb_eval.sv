// ============================================================================
// tb_eval.sv : evaluator against the reference model's squares
// ============================================================================

`timescale 1ps/1ps

module tb_eval;
  import wmr_pkg::*;

  localparam int WINDOW_W   = COEF_CROSS_BIT - COEF_WIN_LSB;
  localparam int MAX_LINES  = 20000;
  localparam int MAX_PIXELS = 200000;
  localparam int DEPTH      = 6;

  logic                clk_core = 1'b0;
  logic                reset;
  logic                load;
  logic [SPINE_W-1:0]  load_data;
  logic                s1_pixel_valid;
  logic                s1_line_start;
  logic                s7_valid;
  logic [SQ_W-1:0]     s7_sq;
  logic [WINDOW_W-1:0] s7_window;
  logic                s7_cross;

  always #337 clk_core = ~clk_core;

  wmr_eval dut (
    .clk_core       (clk_core),
    .reset          (reset),
    .scan_en        (1'b0),
    .load           (load),
    .load_data      (load_data),
    .s1_pixel_valid (s1_pixel_valid),
    .s1_line_start  (s1_line_start),
    .s7_valid       (s7_valid),
    .s7_sq          (s7_sq),
    .s7_window      (s7_window),
    .s7_cross       (s7_cross)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, text);
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  logic [151:0] lines    [MAX_LINES];
  logic [39:0]  expected [MAX_PIXELS];
  int           line_count;
  int           pixel_count;
  string        folder;

  task automatic read_case();
    int fd;
    if (!$value$plusargs("case=%s", folder)) folder = "build/unit/eval/case_1";
    fd = $fopen({folder, "/count.txt"}, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s/count.txt", folder);
      $display("BENCH FAIL");
      $finish;
    end
    void'($fscanf(fd, "%d %d", line_count, pixel_count));
    $fclose(fd);
    if (line_count < 1 || line_count > MAX_LINES || pixel_count < 1 || pixel_count > MAX_PIXELS) begin
      $display("ERROR case of %0d lines and %0d pixels does not fit", line_count, pixel_count);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "/lines.hex"}, lines, 0, line_count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, pixel_count - 1);
  endtask

  // --------------------------------------------------------------------------
  // Output check, in the order of the valid pixels
  // --------------------------------------------------------------------------
  int checked = 0;
  int seen    = 0;
  int crossed = 0;

  always @(negedge clk_core) begin
    if (reset === 1'b0 && s7_valid === 1'b1) begin
      if (seen >= pixel_count) begin
        fail("more valid results than pixels");
      end else if (expected[seen][36]) begin
        checked++;
        if (expected[seen][38:37] != 0 || s7_sq !== expected[seen][SQ_W-1:0]
            || s7_cross !== expected[seen][33] || s7_window !== expected[seen][35:34]) begin
          fail($sformatf("pixel %0d: square %h cross %b window %0d, expected %h %b %0d", seen,
                         s7_sq, s7_cross, s7_window, expected[seen][SQ_W-1:0], expected[seen][33],
                         expected[seen][35:34]));
        end
        crossed += int'(s7_cross);
      end
      seen++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Each line's beat is loaded into the shadow registers while the line
  // before it runs, and some pixels are followed by cycles without valid.
  int seed;

  task automatic drive(bit valid, bit start, bit do_load, logic [SPINE_W-1:0] data);
    @(negedge clk_core);
    s1_pixel_valid = valid;
    s1_line_start  = start;
    load           = do_load;
    load_data      = do_load ? data : SPINE_W'({$urandom, $urandom, $urandom, $urandom, $urandom});
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_case();
    reset          = 1'b1;
    load           = 1'b0;
    load_data      = '0;
    s1_pixel_valid = 1'b0;
    s1_line_start  = 1'b0;
    repeat (4) @(negedge clk_core);
    reset = 1'b0;
    drive(1'b0, 1'b0, 1'b1, lines[0][SPINE_W-1:0]);

    for (int n = 0; n < line_count; n++) begin
      int count;
      count = int'(lines[n][151:SPINE_W]);
      for (int x = 0; x < count; x++) begin
        bit next_load;
        next_load = n + 1 < line_count && x == count - 1;
        drive(1'b1, x == 0, next_load, next_load ? lines[n + 1][SPINE_W-1:0] : '0);
        if ($urandom_range(0, 7) == 0) drive(1'b0, 1'b0, 1'b0, '0);
      end
    end
    repeat (DEPTH + 4) drive(1'b0, 1'b0, 1'b0, '0);

    if (seen != pixel_count) fail($sformatf("%0d valid results for %0d pixels", seen, pixel_count));
    $display("evaluator: %0d lines, %0d pixels, %0d squares checked, %0d crossings, %0d errors",
             line_count, pixel_count, checked, crossed, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
