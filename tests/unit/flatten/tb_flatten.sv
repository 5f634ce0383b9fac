// ============================================================================
// tb_flatten.sv : flattener passes against the reference model's records
// ============================================================================

`timescale 1ps/1ps

module tb_flatten;
  import wmr_pkg::*;

  logic                         clk_core = 1'b0;
  logic                         core_rst_n;
  logic                         pass_start;
  logic                         pass_swap;
  logic [WINDOWS-1:0]           pass_enable;
  logic [WINDOWS*REACH_W-1:0]   pass_reach;
  logic [WINDOWS*9*HOMOG_W-1:0] homography;
  logic                         point_req;
  logic [6:0]                   point_index;
  logic [2*VERTEX_W-1:0]        point_data;
  logic                         point_ack;
  logic                         flatten_ready;
  logic                         flatten_busy;
  logic                         table_waiting;
  logic                         table_active;
  logic                         seg_write;
  logic [7:0]                   seg_address;
  logic [RECORD_W-1:0]          seg_data;
  logic                         active_bank;
  logic [WINDOWS-1:0]           active_enable;
  logic [WINDOWS*REACH_W-1:0]   active_reach;
  logic                         boundary;

  always #337 clk_core = ~clk_core;

  wmr_flatten dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .pass_start    (pass_start),
    .pass_swap     (pass_swap),
    .pass_enable   (pass_enable),
    .pass_reach    (pass_reach),
    .homography    (homography),
    .point_req     (point_req),
    .point_index   (point_index),
    .point_data    (point_data),
    .point_ack     (point_ack),
    .flatten_ready (flatten_ready),
    .flatten_busy  (flatten_busy),
    .table_waiting (table_waiting),
    .table_active  (table_active),
    .seg_write     (seg_write),
    .seg_address   (seg_address),
    .seg_data      (seg_data),
    .active_bank   (active_bank),
    .active_enable (active_enable),
    .active_reach  (active_reach),
    .boundary      (boundary)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [47:0]  points_a  [96];
  logic [55:0]  extra     [5];
  logic [31:0]  homog_a   [36];
  logic [31:0]  homog_b   [36];
  logic [191:0] records_a [256];
  logic [191:0] records_b [256];
  logic [191:0] records_c [256];

  // ==========================================================================
  // Record capture
  // ==========================================================================
  logic [191:0] captured [256];
  int           written;
  int           out_of_order;

  always @(posedge clk_core) begin
    if (seg_write) begin
      if (seg_address != 8'(written)) begin
        out_of_order++;
      end
      captured[seg_address] <= seg_data;
      written               <= written + 1;
      if (!flatten_busy) begin
        fail("record written outside a pass");
      end
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  task automatic tick(input int cycles = 1);
    repeat (cycles) @(posedge clk_core);
    #1;
  endtask

  task automatic write_point(input logic [6:0] index, input logic [47:0] value, output int waited);
    point_req   = 1'b1;
    point_index = index;
    point_data  = value;
    waited      = 0;
    tick();
    while (!point_ack) begin
      tick();
      waited++;
      if (waited > 40000) begin
        fail("point write not acknowledged");
        break;
      end
    end
    point_req = 1'b0;
    tick();
  endtask

  task automatic load_homography(input logic [31:0] words [36]);
    for (int n = 0; n < 36; n++) begin
      homography[32*n +: 32] = words[n];
    end
  endtask

  task automatic run_pass(input bit swap, input logic [3:0] enable, input logic [15:0] reach,
                          input logic [191:0] expected [256], input string name,
                          input bit write_during = 0);
    int cycles;
    int waited;
    written      = 0;
    out_of_order = 0;
    if (!flatten_ready) begin
      fail($sformatf("%s: flattener not ready", name));
    end
    pass_start  = 1'b1;
    pass_swap   = swap;
    pass_enable = enable;
    pass_reach  = reach;
    tick();
    pass_start  = 1'b0;
    pass_swap   = 1'bx;
    pass_enable = 'x;
    pass_reach  = 'x;
    cycles      = 1;
    if (write_during) begin
      tick(20);
      write_point(extra[0][54:48], extra[0][47:0], waited);
      if (table_waiting !== 1'b1 || waited < 1000) begin
        fail($sformatf("%s: point write did not wait for the pass (%0d cycles)", name, waited));
      end
    end
    while (!table_waiting) begin
      if (!flatten_busy || flatten_ready) begin
        fail($sformatf("%s: busy %b ready %b during the pass", name, flatten_busy, flatten_ready));
      end
      tick();
      cycles++;
      if (cycles > 40000) begin
        fail($sformatf("%s: pass did not end", name));
        break;
      end
    end
    if (write_during) begin
      $display("%s: pass of more than 1000 cycles, with a point write waiting", name);
    end else begin
      $display("%s: pass length %0d cycles", name, cycles);
    end
    if (flatten_busy || flatten_ready) begin
      fail($sformatf("%s: state after the pass", name));
    end
    if (written != 256 || out_of_order != 0) begin
      fail($sformatf("%s: %0d records, %0d out of order", name, written, out_of_order));
    end
    for (int r = 0; r < 256; r++) begin
      if (captured[r] !== expected[r]) begin
        fail($sformatf("%s: record %0d is %h, expected %h", name, r, captured[r], expected[r]));
      end
    end
  endtask

  task automatic take_boundary(input logic expected_bank, input logic [3:0] enable, input logic [15:0] reach);
    boundary = 1'b1;
    tick();
    boundary = 1'b0;
    if (table_waiting || !table_active || active_bank !== expected_bank ||
        active_enable !== enable || active_reach !== reach) begin
      fail("table not taken at the boundary");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  string folder;
  int    waited;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "build/rtl_west_a/flat_case";
    end
    $readmemh({folder, "/points_a.hex"}, points_a);
    $readmemh({folder, "/extra.hex"}, extra);
    $readmemh({folder, "/homog_a.hex"}, homog_a);
    $readmemh({folder, "/homog_b.hex"}, homog_b);
    $readmemh({folder, "/records_a.hex"}, records_a);
    $readmemh({folder, "/records_b.hex"}, records_b);
    $readmemh({folder, "/records_c.hex"}, records_c);

    core_rst_n  = 1'b0;
    pass_start  = 1'b0;
    pass_swap   = 1'b0;
    pass_enable = '0;
    pass_reach  = '0;
    point_req   = 1'b0;
    point_index = '0;
    point_data  = '0;
    boundary    = 1'b0;
    homography  = 'x;
    tick(8);
    core_rst_n = 1'b1;
    tick();
    if (!flatten_ready || flatten_busy || table_waiting || table_active ||
        active_enable !== 4'd0 || active_reach !== 16'h4444 || active_bank !== 1'b0) begin
      fail("state after reset");
    end

    // A boundary without a waiting table changes nothing
    boundary = 1'b1;
    tick();
    boundary = 1'b0;
    if (table_active) fail("boundary took a table that was not there");

    // Points into the shadow bank, then a POINTS pass
    for (int i = 0; i < 96; i++) begin
      write_point(7'(i), points_a[i], waited);
      if (waited != 0) fail("point write waited with no pass");
    end
    load_homography(homog_a);
    run_pass(1'b1, 4'b1011, 16'h17A4, records_a, "pass A", 1'b1);

    // A new pass waits for the boundary
    if (flatten_ready) fail("ready while a table waits");
    tick(5);
    take_boundary(1'b1, 4'b1011, 16'h17A4);

    // HOMOGRAPHY pass on the same points
    load_homography(homog_b);
    run_pass(1'b0, 4'b0110, 16'h3322, records_b, "pass B");
    take_boundary(1'b0, 4'b0110, 16'h3322);

    // A core reset in mid-pass leaves no pass, no table and the banks as they were
    for (int i = 1; i < 5; i++) begin
      write_point(extra[i][54:48], extra[i][47:0], waited);
    end
    pass_start = 1'b1;
    pass_swap  = 1'b1;
    tick();
    pass_start = 1'b0;
    tick(3000);
    core_rst_n = 1'b0;
    tick(32);
    core_rst_n = 1'b1;
    tick();
    if (!flatten_ready || flatten_busy || table_waiting || table_active ||
        active_enable !== 4'd0 || active_bank !== 1'b0) begin
      fail("state after a reset in mid-pass");
    end

    // The interrupted pass swapped nothing, so its POINTS pass now runs on the
    // same banks: bank 1 holds the shadow with every later write.
    run_pass(1'b1, 4'b1111, 16'hAAAA, records_c, "pass C");
    take_boundary(1'b1, 4'b1111, 16'hAAAA);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
