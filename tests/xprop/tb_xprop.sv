// ============================================================================
// tb_xprop.sv : control outputs known after reset, inputs idle
// ============================================================================

module tb_xprop;
  import wmr_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES  = 4;
  localparam int CHECK_CYCLES      = 4 * LATENCY + 64;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // clk_core period in ps from +period_ns, 673 ps without it
  function automatic int core_period_ps();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.673;
    end
    return int'(period_ns * 1000.0);
  endfunction

  int   core_period = core_period_ps();
  logic clk_core    = 1'b0;
  logic clk_cfg     = 1'b0;

  always begin
    #(core_period - core_period / 2) clk_core = 1'b1;
    #(core_period / 2) clk_core = 1'b0;
  end

  always begin
    #2500 clk_cfg = ~clk_cfg;
  end

  // --------------------------------------------------------------------------
  // Design, inputs idle
  // --------------------------------------------------------------------------
  logic                       rst_core_n = 1'b0;
  logic                       rst_cfg_n  = 1'b0;
  logic                       vout_valid;
  logic                       vout_sof;
  logic                       vout_eol;
  logic [VIDEO_W-1:0]         vout_data;
  logic [WINDOWS*ALPHA_W-1:0] vout_alpha;
  logic                       cfg_ack;
  logic [31:0]                cfg_rdata;
  logic [SCAN_CHAINS-1:0]     scan_out;

  wmr dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .vin_valid  (1'b0),
    .vin_sof    (1'b0),
    .vin_eol    (1'b0),
    .vin_data   ('0),
    .vout_valid (vout_valid),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .vout_data  (vout_data),
    .vout_alpha (vout_alpha),
    .cfg_req    (1'b0),
    .cfg_ack    (cfg_ack),
    .cfg_we     (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Tile chain control outputs, tile 0 in bit 0
  // --------------------------------------------------------------------------
  logic [TILES-1:0] tile_rst_n;
  logic [TILES-1:0] tile_lead_valid;
  logic [TILES-1:0] tile_lead_start;
  logic [TILES-1:0] tile_spine_valid;
  logic [TILES-1:0] tile_lag_valid;
  logic [TILES-1:0] tile_lag_sof;
  logic [TILES-1:0] tile_lag_eol;

  assign tile_rst_n = {dut.u_tile7.east_rst_n, dut.u_tile6.east_rst_n, dut.u_tile5.east_rst_n,
                       dut.u_tile4.east_rst_n, dut.u_tile3.east_rst_n, dut.u_tile2.east_rst_n,
                       dut.u_tile1.east_rst_n, dut.u_tile0.east_rst_n};
  assign tile_lead_valid = {dut.u_tile7.east_lead_valid, dut.u_tile6.east_lead_valid,
                            dut.u_tile5.east_lead_valid, dut.u_tile4.east_lead_valid,
                            dut.u_tile3.east_lead_valid, dut.u_tile2.east_lead_valid,
                            dut.u_tile1.east_lead_valid, dut.u_tile0.east_lead_valid};
  assign tile_lead_start = {dut.u_tile7.east_lead_start, dut.u_tile6.east_lead_start,
                            dut.u_tile5.east_lead_start, dut.u_tile4.east_lead_start,
                            dut.u_tile3.east_lead_start, dut.u_tile2.east_lead_start,
                            dut.u_tile1.east_lead_start, dut.u_tile0.east_lead_start};
  assign tile_spine_valid = {dut.u_tile7.east_spine_valid, dut.u_tile6.east_spine_valid,
                             dut.u_tile5.east_spine_valid, dut.u_tile4.east_spine_valid,
                             dut.u_tile3.east_spine_valid, dut.u_tile2.east_spine_valid,
                             dut.u_tile1.east_spine_valid, dut.u_tile0.east_spine_valid};
  assign tile_lag_valid = {dut.u_tile7.east_lag_valid, dut.u_tile6.east_lag_valid,
                           dut.u_tile5.east_lag_valid, dut.u_tile4.east_lag_valid,
                           dut.u_tile3.east_lag_valid, dut.u_tile2.east_lag_valid,
                           dut.u_tile1.east_lag_valid, dut.u_tile0.east_lag_valid};
  assign tile_lag_sof = {dut.u_tile7.east_lag_sof, dut.u_tile6.east_lag_sof,
                         dut.u_tile5.east_lag_sof, dut.u_tile4.east_lag_sof,
                         dut.u_tile3.east_lag_sof, dut.u_tile2.east_lag_sof,
                         dut.u_tile1.east_lag_sof, dut.u_tile0.east_lag_sof};
  assign tile_lag_eol = {dut.u_tile7.east_lag_eol, dut.u_tile6.east_lag_eol,
                         dut.u_tile5.east_lag_eol, dut.u_tile4.east_lag_eol,
                         dut.u_tile3.east_lag_eol, dut.u_tile2.east_lag_eol,
                         dut.u_tile1.east_lag_eol, dut.u_tile0.east_lag_eol};

  // --------------------------------------------------------------------------
  // Checked outputs
  // --------------------------------------------------------------------------
  // vout_alpha is checked too, because it is 0 in every cycle without valid.
  localparam int OUTPUTS = 12;
  string names [OUTPUTS] = '{"vout_valid", "vout_sof", "vout_eol", "vout_alpha", "cfg_ack",
                             "east_rst_n", "east_lead_valid", "east_lead_start",
                             "east_spine_valid", "east_lag_valid", "east_lag_sof", "east_lag_eol"};
  logic [OUTPUTS-1:0] unknown;
  int                 first_cycle [OUTPUTS];
  int                 unknown_cycles [OUTPUTS];

  assign unknown = {$isunknown(tile_lag_eol), $isunknown(tile_lag_sof), $isunknown(tile_lag_valid),
                    $isunknown(tile_spine_valid), $isunknown(tile_lead_start),
                    $isunknown(tile_lead_valid), $isunknown(tile_rst_n), $isunknown(cfg_ack),
                    $isunknown(vout_alpha), $isunknown(vout_eol), $isunknown(vout_sof),
                    $isunknown(vout_valid)};

  // --------------------------------------------------------------------------
  // Reset at its minimum length, then idle cycles
  // --------------------------------------------------------------------------
  initial begin
    int failures;

    for (int k = 0; k < OUTPUTS; k++) begin
      first_cycle[k] = -1;
      unknown_cycles[k] = 0;
    end

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int k = 0; k < OUTPUTS; k++) begin
        if (unknown[k]) begin
          unknown_cycles[k]++;
          if (first_cycle[k] < 0) begin
            first_cycle[k] = cycle;
          end
        end
      end
    end

    failures = 0;
    for (int k = 0; k < OUTPUTS; k++) begin
      if (unknown_cycles[k] > 0) begin
        failures++;
        $error("xprop: %s unknown in %0d of %0d cycles after reset, first in cycle %0d",
               names[k], unknown_cycles[k], CHECK_CYCLES, first_cycle[k]);
      end else begin
        $display("xprop: %-16s known in all %0d cycles after reset", names[k], CHECK_CYCLES);
      end
    end
    $display("xprop: tile 7 to 0 at the end: rst_n %b lead_valid %b lead_start %b spine_valid %b lag_valid %b lag_sof %b lag_eol %b",
             tile_rst_n, tile_lead_valid, tile_lead_start, tile_spine_valid, tile_lag_valid, tile_lag_sof,
             tile_lag_eol);
    $display("xprop: %0d of %0d control outputs unknown after reset (core reset %0d cycles, cfg reset %0d cycles, clk_core %0d ps)",
             failures, OUTPUTS, CORE_RESET_CYCLES, CFG_RESET_CYCLES, core_period);
    $finish;
  end

endmodule
