// ============================================================================
// tb_regs.sv : register port handshake, map, commits and resets
// ============================================================================

`timescale 1ps/1ps

module tb_regs;
  import wmr_pkg::*;

  localparam int CORE_HALF = 337;
  localparam int CFG_HALF  = 2500;

  logic                         clk_core = 1'b0;
  logic                         clk_cfg  = 1'b0;
  logic                         rst_core_n;
  logic                         rst_cfg_n;
  logic                         core_rst_n;
  logic                         cfg_rst_n;
  logic                         cfg_req;
  logic                         cfg_ack;
  logic                         cfg_we;
  logic [15:0]                  cfg_addr;
  logic [31:0]                  cfg_wdata;
  logic [31:0]                  cfg_rdata;
  logic [LINE_W-1:0]            frame_lines;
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
  logic                         curve_req;
  logic [1:0]                   curve_window;
  logic [7:0]                   curve_entry;
  logic [31:0]                  curve_value;
  logic                         curve_ack;
  logic                         event_sof_early;
  logic                         event_line_extra;
  logic                         event_unprepared;
  logic                         event_slot_drop;
  logic                         event_cross_drop;

  int errors = 0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(CFG_HALF)  clk_cfg  = ~clk_cfg;

  wmr_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  wmr_reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .rst_n       (cfg_rst_n)
  );

  wmr_regs dut (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .clk_cfg          (clk_cfg),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (1'b0),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .frame_lines      (frame_lines),
    .pass_start       (pass_start),
    .pass_swap        (pass_swap),
    .pass_enable      (pass_enable),
    .pass_reach       (pass_reach),
    .homography       (homography),
    .point_req        (point_req),
    .point_index      (point_index),
    .point_data       (point_data),
    .point_ack        (point_ack),
    .flatten_ready    (flatten_ready),
    .flatten_busy     (flatten_busy),
    .table_waiting    (table_waiting),
    .table_active     (table_active),
    .curve_req        (curve_req),
    .curve_window     (curve_window),
    .curve_entry      (curve_entry),
    .curve_value      (curve_value),
    .curve_ack        (curve_ack),
    .event_sof_early  (event_sof_early),
    .event_line_extra (event_line_extra),
    .event_unprepared (event_unprepared),
    .event_slot_drop  (event_slot_drop),
    .event_cross_drop (event_cross_drop)
  );

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // ==========================================================================
  // Flattener and scheduler stand-ins
  // ==========================================================================
  int  pass_length    = 400;
  int  pass_remaining = 0;
  int  pass_count     = 0;
  bit  last_swap;
  bit  hold_points    = 0;
  bit  hold_curves    = 0;
  int  curve_delay    = 3;
  int  curve_wait     = 0;
  int  points_written = 0;
  int  curves_written = 0;
  logic [6:0]  last_point_index;
  logic [47:0] last_point_data;
  logic [1:0]  last_curve_window;
  logic [7:0]  last_curve_entry;
  logic [31:0] last_curve_value;

  assign flatten_busy  = pass_remaining != 0;
  assign flatten_ready = !flatten_busy && !table_waiting;

  // A pass runs for pass_length cycles, then its table waits for a boundary.
  always @(posedge clk_core) begin
    point_ack <= 1'b0;
    curve_ack <= 1'b0;
    if (core_rst_n !== 1'b1) begin
      pass_remaining <= 0;
      table_waiting  <= 1'b0;
      table_active   <= 1'b0;
      curve_wait     <= 0;
    end else begin
      if (pass_start) begin
        if (!flatten_ready) begin
          fail("pass_start while the flattener is not ready");
        end
        pass_remaining <= pass_length;
        pass_count     <= pass_count + 1;
        last_swap      <= pass_swap;
      end else if (pass_remaining == 1) begin
        pass_remaining <= 0;
        table_waiting  <= 1'b1;
      end else if (pass_remaining != 0) begin
        pass_remaining <= pass_remaining - 1;
      end

      if (boundary_request && table_waiting) begin
        table_waiting <= 1'b0;
        table_active  <= 1'b1;
      end

      if (point_req && !point_ack && !flatten_busy && !hold_points) begin
        point_ack        <= 1'b1;
        points_written   <= points_written + 1;
        last_point_index <= point_index;
        last_point_data  <= point_data;
      end

      if (curve_req && !curve_ack && !hold_curves) begin
        if (curve_wait == curve_delay) begin
          curve_ack         <= 1'b1;
          curve_wait        <= 0;
          curves_written    <= curves_written + 1;
          last_curve_window <= curve_window;
          last_curve_entry  <= curve_entry;
          last_curve_value  <= curve_value;
        end else begin
          curve_wait <= curve_wait + 1;
        end
      end else begin
        curve_wait <= 0;
      end
    end
  end

  bit boundary_request = 0;

  task automatic boundary();
    boundary_request = 1;
    @(posedge clk_core);
    #1;
    boundary_request = 0;
  endtask

  task automatic wait_idle();
    while (flatten_busy) begin
      @(posedge clk_core);
    end
  endtask

  // ==========================================================================
  // Register port master
  // ==========================================================================
  // The master is reset with the port and withdraws its request at once.
  bit abort_transfer = 0;

  task automatic transfer(input bit we, input logic [15:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output bit done);
    int wait_cycles = 0;
    done = 0;
    rdata = '0;
    @(posedge clk_cfg); #1;
    while (cfg_ack) begin
      @(posedge clk_cfg); #1;
    end
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    @(posedge clk_cfg); #1;
    while (!cfg_ack && !abort_transfer) begin
      @(posedge clk_cfg); #1;
      wait_cycles++;
      if (wait_cycles > 20000) begin
        fail($sformatf("no acknowledge for address %h", addr));
        break;
      end
    end
    if (cfg_ack) begin
      rdata = cfg_rdata;
      done  = 1;
    end
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 16'hxxxx;
    cfg_wdata = 32'hxxxxxxxx;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    transfer(1'b1, addr, data, unused, done);
    if (unused != 0) begin
      fail($sformatf("write of %h returned data %h", addr, unused));
    end
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    bit done;
    transfer(1'b0, addr, 32'h0, data, done);
  endtask

  task automatic check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("read %h gave %h, expected %h", addr, value, expected));
    end
  endtask

  // Port rules seen at the pins
  always @(posedge clk_cfg) begin
    if (cfg_rst_n === 1'b1 && !cfg_ack && cfg_rdata != 0) begin
      fail("cfg_rdata is not 0 while cfg_ack is low");
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  logic [31:0] shadow_model    [36];
  logic [31:0] committed_model [36];

  function automatic logic [31:0] identity(input int n);
    return (n % 9 == 0 || n % 9 == 4 || n % 9 == 8) ? 32'h0010_0000 : 32'h0;
  endfunction

  function automatic logic [15:0] homography_address(input int n);
    return 16'(32'h20 + 16 * (n / 9) + n % 9);
  endfunction

  task automatic check_committed(input string where);
    for (int n = 0; n < 36; n++) begin
      if (homography[32*n +: 32] !== committed_model[n]) begin
        fail($sformatf("%s: committed word %0d is %h, expected %h", where, n, homography[32*n +: 32], committed_model[n]));
      end
    end
  endtask

  task automatic reset_core(input int cycles);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core); #1;
    rst_core_n = 1'b1;
  endtask

  task automatic reset_cfg(input int cycles);
    rst_cfg_n = 1'b0;
    repeat (cycles) @(posedge clk_cfg); #1;
    rst_cfg_n = 1'b1;
  endtask

  task automatic pulse_event(input int which);
    @(posedge clk_core); #1;
    case (which)
      0: event_sof_early = 1'b1;
      1: event_line_extra = 1'b1;
      2: event_unprepared = 1'b1;
      4: event_slot_drop = 1'b1;
      default: event_cross_drop = 1'b1;
    endcase
    @(posedge clk_core); #1;
    event_sof_early = 1'b0;
    event_line_extra = 1'b0;
    event_unprepared = 1'b0;
    event_slot_drop = 1'b0;
    event_cross_drop = 1'b0;
  endtask

  task automatic check_reset_values(input string where);
    check(16'h0000, 32'h574D5201);
    check(16'h0001, {8'd0, 8'(SLOTS), 8'(TILES), 8'(EVALS_PER_TILE)});
    check(16'h0002, 32'd0);
    check(16'h0003, 32'd2160);
    check(16'h0005, 32'd0);
    check(16'h0006, 32'd0);
    for (int w = 0; w < 4; w++) begin
      check(16'(32'h10 + w), 32'd4);
    end
    for (int n = 0; n < 36; n++) begin
      shadow_model[n]    = identity(n);
      committed_model[n] = identity(n);
      check(homography_address(n), identity(n));
    end
    check_committed(where);
    if (frame_lines !== 12'd2160 || pass_enable !== 4'd0 || pass_reach !== 16'h4444) begin
      fail($sformatf("%s: settings outputs after reset", where));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  logic [31:0] value;
  bit          done;
  int          seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cfg_req          = 1'b0;
    cfg_we           = 1'b0;
    cfg_addr         = 16'h0;
    cfg_wdata        = 32'h0;
    event_sof_early  = 1'b0;
    event_line_extra = 1'b0;
    event_unprepared = 1'b0;
    event_slot_drop  = 1'b0;
    event_cross_drop = 1'b0;
    rst_core_n       = 1'b0;
    rst_cfg_n        = 1'b0;
    fork
      reset_core(32);
      reset_cfg(4);
    join

    // ------------------------------------------------------------------------
    // Reset values and unlisted addresses
    // ------------------------------------------------------------------------
    check_reset_values("first reset");
    check(16'h0004, 32'd0);
    check(16'h0007, 32'd0);
    check(16'h0029, 32'd0);
    check(16'h0101, 32'd0);
    check(16'h1000, 32'd0);
    check(16'hFFFF, 32'd0);
    write(16'h0007, 32'hFFFFFFFF);
    write(16'h01C1, 32'h00123456);
    if (points_written != 0) begin
      fail("a point write past index 95 was performed");
    end

    // ------------------------------------------------------------------------
    // Settings registers
    // ------------------------------------------------------------------------
    write(16'h0002, 32'hFFFFFFF5);
    check(16'h0002, 32'h5);
    write(16'h0003, 32'h00012345);
    check(16'h0003, 32'h345);
    if (frame_lines !== 12'h345) fail("frame_lines output");
    write(16'h0010, 32'd0);
    write(16'h0011, 32'd15);
    write(16'h0012, 32'd7);
    write(16'h0013, 32'd10);
    check(16'h0010, 32'd1);
    check(16'h0011, 32'd10);
    check(16'h0012, 32'd7);
    check(16'h0013, 32'd10);
    if (pass_reach !== 16'hA7A1) fail($sformatf("pass_reach %h", pass_reach));
    if (pass_enable !== 4'h5) fail("pass_enable");
    for (int n = 0; n < 36; n++) begin
      shadow_model[n] = $urandom();
      write(homography_address(n), shadow_model[n]);
    end
    for (int n = 0; n < 36; n++) begin
      check(homography_address(n), shadow_model[n]);
    end
    for (int n = 0; n < 36; n++) begin
      if (homography[32*n +: 32] !== identity(n)) fail("committed set changed without a commit");
    end

    // ------------------------------------------------------------------------
    // Homography commit with an idle flattener
    // ------------------------------------------------------------------------
    write(16'h0004, 32'h2);
    repeat (4) @(posedge clk_core); #1;
    if (pass_count != 1 || last_swap !== 1'b0) fail("homography commit did not start one pass without swap");
    committed_model = shadow_model;
    check_committed("homography commit");
    check(16'h0005, 32'h0002_0000, 32'h000F_0000);
    wait_idle();
    check(16'h0005, 32'h0004_0000, 32'h000F_0000);

    // ------------------------------------------------------------------------
    // Commit while a table waits: pending, rejection and joining bits
    // ------------------------------------------------------------------------
    write(16'h0004, 32'h1);
    check(16'h0005, 32'h0005_0000, 32'h000F_FFFF);
    write(16'h0002, 32'hA);
    write(16'h0010, 32'd3);
    write(homography_address(5), 32'h12345678);
    write(16'h0100, 32'h1);
    write(16'h0101, 32'h2);
    check(16'h0002, 32'h5);
    check(16'h0010, 32'd1);
    check(homography_address(5), shadow_model[5]);
    check(16'h0005, 32'h0005_0008, 32'h000F_FFFF);
    if (points_written != 0) fail("a point write was performed while a commit was pending");
    write(16'h0005, 32'h8);
    check(16'h0005, 32'h0005_0000, 32'h000F_FFFF);
    write(16'h0004, 32'h2);
    write(16'h0004, 32'h0);
    if (pass_count != 1) fail("a pass started while a table waited");
    boundary();
    repeat (4) @(posedge clk_core); #1;
    if (pass_count != 2 || last_swap !== 1'b1) fail("joined commit did not start one pass with swap");
    check(16'h0005, 32'h000A_0000, 32'h000F_0000);
    committed_model = shadow_model;
    check_committed("joined commit");
    wait_idle();
    boundary();

    // A points commit leaves the committed homographies as they are.
    shadow_model[3] = 32'h0BAD_F00D;
    write(homography_address(3), shadow_model[3]);
    write(16'h0004, 32'h1);
    repeat (4) @(posedge clk_core); #1;
    if (pass_count != 3 || last_swap !== 1'b1) fail("points commit did not start a pass with swap");
    check_committed("points commit");
    wait_idle();
    boundary();

    // ------------------------------------------------------------------------
    // Point write waits for the pass, then is performed
    // ------------------------------------------------------------------------
    pass_length = 3000;
    write(16'h0004, 32'h1);
    repeat (4) @(posedge clk_core); #1;
    if (!flatten_busy) fail("no pass for the point write to wait on");
    write(16'h0150, 32'h00ABCDEF);
    write(16'h0151, 32'hFF654321);
    if (flatten_busy) fail("the point write was acknowledged during the pass");
    if (points_written != 1 || last_point_index !== 7'h28 || last_point_data !== 48'h654321_ABCDEF) begin
      fail($sformatf("point write: %0d %h %h", points_written, last_point_index, last_point_data));
    end
    pass_length = 400;
    boundary();

    // ------------------------------------------------------------------------
    // Curve write
    // ------------------------------------------------------------------------
    curve_delay = 50;
    write(16'h12A7, 32'hCAFE1234);
    if (curves_written != 1 || last_curve_window !== 2'd2 || last_curve_entry !== 8'hA7 ||
        last_curve_value !== 32'hCAFE1234) begin
      fail("curve write");
    end
    curve_delay = 3;

    // ------------------------------------------------------------------------
    // Status events and drop count
    // ------------------------------------------------------------------------
    for (int b = 0; b < 6; b++) begin
      if (b != 3) begin
        pulse_event(b);
      end
    end
    check(16'h0005, 32'h37, 32'h3F);
    write(16'h0005, 32'h05);
    check(16'h0005, 32'h32, 32'h3F);
    write(16'h0005, 32'h3F);
    check(16'h0005, 32'h00, 32'h3F);
    check(16'h0006, 32'd1);
    for (int i = 0; i < 70000; i++) begin
      @(posedge clk_core); #1;
      event_slot_drop = 1'b1;
    end
    @(posedge clk_core); #1;
    event_slot_drop = 1'b0;
    check(16'h0006, 32'hFFFF);
    write(16'h0006, 32'h0);
    check(16'h0006, 32'h0);

    // Events in the cycle of a clearing write are kept.
    fork
      write(16'h0006, 32'h0);
      begin
        wait (dut.core_state == dut.CORE_EXECUTE);
        event_slot_drop = 1'b1;
        @(posedge clk_core); #1;
        event_slot_drop = 1'b0;

      end
    join
    check(16'h0006, 32'h1);
    fork
      write(16'h0005, 32'h3F);
      begin
        wait (dut.core_state == dut.CORE_EXECUTE);
        event_line_extra = 1'b1;
        @(posedge clk_core); #1;
        event_line_extra = 1'b0;
      end
    join
    check(16'h0005, 32'h02, 32'h3F);
    write(16'h0005, 32'h3F);
    write(16'h0006, 32'h0);

    // ------------------------------------------------------------------------
    // Register-port reset cancels a waiting point write
    // ------------------------------------------------------------------------
    begin
      int count_before;
      hold_points = 1;
      count_before      = points_written;
      write(16'h0100, 32'h111);
      fork
        begin
          transfer(1'b1, 16'h0101, 32'h222, value, done);
        end
        begin
          repeat (300) @(posedge clk_core); #1;
          if (!point_req) fail("point write is not waiting");
          abort_transfer = 1;
          reset_cfg(4);
        end
      join
      abort_transfer = 0;
      if (done) fail("the withdrawn point write was acknowledged");
      repeat (20) @(posedge clk_core); #1;
      if (point_req) fail("point_req stays after the register-port reset");
      hold_points = 0;
      repeat (20) @(posedge clk_core); #1;
      if (points_written != count_before) fail("the withdrawn point write was performed");
      check(16'h0000, 32'h574D5201);
    end

    // Register-port reset cancels a waiting curve write
    begin
      int count_before;
      hold_curves = 1;
      count_before      = curves_written;
      fork
        begin
          transfer(1'b1, 16'h1001, 32'h333, value, done);
        end
        begin
          repeat (300) @(posedge clk_core); #1;
          if (!curve_req) fail("curve write is not waiting");
          abort_transfer = 1;
          reset_cfg(4);
        end
      join
      abort_transfer = 0;
      repeat (20) @(posedge clk_core); #1;
      if (curve_req) fail("curve_req stays after the register-port reset");
      hold_curves = 0;
      repeat (20) @(posedge clk_core); #1;
      if (curves_written != count_before) fail("the withdrawn curve write was performed");
      check(16'h0000, 32'h574D5201);
    end

    // ------------------------------------------------------------------------
    // Core reset during an access: held off, then performed
    // ------------------------------------------------------------------------
    fork
      reset_core(32);
      begin
        repeat (2) @(posedge clk_cfg); #1;
        write(16'h0002, 32'h9);
      end
    join
    check(16'h0002, 32'h9);
    write(16'h0002, 32'h0);
    check_reset_values("core reset");
    if (table_active) fail("table_active after a core reset");

    // ------------------------------------------------------------------------
    // Resets at their minimum length, at random points of a transfer
    // ------------------------------------------------------------------------
    for (int round = 0; round < 60; round++) begin
      int which;
      int delay;
      which = $urandom_range(0, 2);
      delay = $urandom_range(0, 40);
      fork
        begin
          transfer(1'b1, 16'h0003, 32'(100 + round), value, done);
        end
        begin
          repeat (delay) @(posedge clk_core); #1;
          if (which == 0) begin
            reset_core(32);
          end else if (which == 1) begin
            abort_transfer = 1;
            reset_cfg(4);
          end else begin
            abort_transfer = 1;
            fork
              reset_core(32);
              reset_cfg(4);
            join
          end
        end
      join
      abort_transfer = 0;

      // The first access after the reset is performed normally.
      write(16'h0002, 32'(round & 15));
      check(16'h0002, 32'(round & 15));
      if (which == 0 && !done) begin
        fail($sformatf("round %0d: access across a core reset not acknowledged", round));
      end
      if (which == 0 && frame_lines !== 12'(100 + round) && frame_lines !== 12'd2160) begin
        fail($sformatf("round %0d: frame_lines %0d after a core reset", round, frame_lines));
      end
    end

    // ------------------------------------------------------------------------
    // Short register-port resets: no request before the acknowledge is low
    // ------------------------------------------------------------------------
    write(16'h0002, 32'h6);
    write(16'h0003, 32'd1234);
    for (int round = 0; round < 200; round++) begin
      int delay;
      delay = $urandom_range(0, 60);
      fork
        begin
          transfer(1'b0, 16'h0002, 32'h0, value, done);
        end
        begin
          repeat (delay) @(posedge clk_core); #1;
          abort_transfer = 1;
          reset_cfg(1);
        end
      join
      abort_transfer = 0;
      if (done && value !== 32'h6) fail($sformatf("round %0d: CONTROL read gave %h", round, value));
      check(16'h0003, 32'd1234);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
