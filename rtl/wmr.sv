// ============================================================================
// wmr.sv : window mask rasterizer top level
// ============================================================================

module wmr
  import wmr_pkg::*;
(
  // clocks and resets
  input  logic                      clk_core,
  input  logic                      clk_cfg,
  input  logic                      rst_core_n,
  input  logic                      rst_cfg_n,

  // video in
  input  logic                      vin_valid,
  input  logic                      vin_sof,
  input  logic                      vin_eol,
  input  logic [VIDEO_W-1:0]        vin_data,

  // video and alphas out
  output logic                      vout_valid,
  output logic                      vout_sof,
  output logic                      vout_eol,
  output logic [VIDEO_W-1:0]        vout_data,
  output logic [WINDOWS*ALPHA_W-1:0] vout_alpha,

  // register port
  input  logic                      cfg_req,
  output logic                      cfg_ack,
  input  logic                      cfg_we,
  input  logic [15:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,

  // scan
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic cfg_rst_n;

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

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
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

  wmr_regs u_regs (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .clk_cfg          (clk_cfg),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (scan_en),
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

  // --------------------------------------------------------------------------
  // Flattener
  // --------------------------------------------------------------------------
  logic                       seg_write;
  logic [7:0]                 seg_address;
  logic [RECORD_W-1:0]        seg_data;
  logic                       active_bank;
  logic [WINDOWS-1:0]         active_enable;
  logic [WINDOWS*REACH_W-1:0] active_reach;
  logic                       boundary;

  wmr_flatten u_flatten (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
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

  // --------------------------------------------------------------------------
  // Video input and line scheduler
  // --------------------------------------------------------------------------
  logic                       line_start;
  logic                       line_known;
  logic [LINE_W-1:0]          line_number;
  logic                       pixel_valid;
  logic                       prepared;
  logic [LINE_W-1:0]          prepared_line;
  logic [WINDOWS-1:0]         prepared_enable;
  logic [WINDOWS*REACH_W-1:0] prepared_reach;

  // chain boundaries, index t is the west side of tile t
  logic                         chain_rst_n       [0:TILES];
  logic                         chain_lead_valid  [0:TILES];
  logic                         chain_lead_start  [0:TILES];
  logic                         chain_spine_valid [0:TILES];
  logic                         chain_spine_curve [0:TILES];
  logic [SLOT_W-1:0]            chain_spine_slot  [0:TILES];
  logic [SPINE_W-1:0]           chain_spine_data  [0:TILES];
  logic                         chain_lag_valid   [0:TILES];
  logic                         chain_lag_sof     [0:TILES];
  logic                         chain_lag_eol     [0:TILES];
  logic [VIDEO_W-1:0]           chain_lag_data    [0:TILES];
  logic [WINDOWS-1:0]           chain_lag_enable  [0:TILES];
  logic [WINDOWS*REACH_W-1:0]   chain_lag_reach   [0:TILES];
  logic [WINDOWS*SQ_W-1:0]      chain_lag_min     [0:TILES];
  logic [WINDOWS-1:0]           chain_lag_parity  [0:TILES];

  wmr_video_in u_video_in (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .vin_valid        (vin_valid),
    .vin_sof          (vin_sof),
    .vin_eol          (vin_eol),
    .vin_data         (vin_data),
    .frame_lines      (frame_lines),
    .prepared         (prepared),
    .prepared_line    (prepared_line),
    .prepared_enable  (prepared_enable),
    .prepared_reach   (prepared_reach),
    .line_start       (line_start),
    .line_known       (line_known),
    .line_number      (line_number),
    .pixel_valid      (pixel_valid),
    .event_sof_early  (event_sof_early),
    .event_line_extra (event_line_extra),
    .event_unprepared (event_unprepared),
    .lead_valid       (chain_lead_valid[0]),
    .lead_start       (chain_lead_start[0]),
    .lag_valid        (chain_lag_valid[0]),
    .lag_sof          (chain_lag_sof[0]),
    .lag_eol          (chain_lag_eol[0]),
    .lag_data         (chain_lag_data[0]),
    .lag_enable       (chain_lag_enable[0]),
    .lag_reach        (chain_lag_reach[0])
  );

  wmr_sched u_sched (
    .clk_core         (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .line_start       (line_start),
    .line_known       (line_known),
    .line_number      (line_number),
    .pixel_valid      (pixel_valid),
    .frame_lines      (frame_lines),
    .seg_write        (seg_write),
    .seg_address      (seg_address),
    .seg_data         (seg_data),
    .active_bank      (active_bank),
    .active_enable    (active_enable),
    .active_reach     (active_reach),
    .boundary         (boundary),
    .prepared         (prepared),
    .prepared_line    (prepared_line),
    .prepared_enable  (prepared_enable),
    .prepared_reach   (prepared_reach),
    .event_slot_drop  (event_slot_drop),
    .event_cross_drop (event_cross_drop),
    .curve_req        (curve_req),
    .curve_window     (curve_window),
    .curve_entry      (curve_entry),
    .curve_value      (curve_value),
    .curve_ack        (curve_ack),
    .spine_valid      (chain_spine_valid[0]),
    .spine_curve      (chain_spine_curve[0]),
    .spine_slot       (chain_spine_slot[0]),
    .spine_data       (chain_spine_data[0])
  );

  // --------------------------------------------------------------------------
  // Tile chain, west to east
  // --------------------------------------------------------------------------
  assign chain_rst_n[0]      = core_rst_n;
  assign chain_lag_min[0]    = '1;
  assign chain_lag_parity[0] = '0;

  wmr_tile u_tile0 (
    .clk_core         (clk_core),
    .west_rst_n       (chain_rst_n[0]),
    .east_rst_n       (chain_rst_n[1]),
    .west_lead_valid  (chain_lead_valid[0]),
    .west_lead_start  (chain_lead_start[0]),
    .east_lead_valid  (chain_lead_valid[1]),
    .east_lead_start  (chain_lead_start[1]),
    .west_spine_valid (chain_spine_valid[0]),
    .west_spine_curve (chain_spine_curve[0]),
    .west_spine_slot  (chain_spine_slot[0]),
    .west_spine_data  (chain_spine_data[0]),
    .east_spine_valid (chain_spine_valid[1]),
    .east_spine_curve (chain_spine_curve[1]),
    .east_spine_slot  (chain_spine_slot[1]),
    .east_spine_data  (chain_spine_data[1]),
    .west_lag_valid   (chain_lag_valid[0]),
    .west_lag_sof     (chain_lag_sof[0]),
    .west_lag_eol     (chain_lag_eol[0]),
    .west_lag_data    (chain_lag_data[0]),
    .west_lag_enable  (chain_lag_enable[0]),
    .west_lag_reach   (chain_lag_reach[0]),
    .west_lag_min     (chain_lag_min[0]),
    .west_lag_parity  (chain_lag_parity[0]),
    .east_lag_valid   (chain_lag_valid[1]),
    .east_lag_sof     (chain_lag_sof[1]),
    .east_lag_eol     (chain_lag_eol[1]),
    .east_lag_data    (chain_lag_data[1]),
    .east_lag_enable  (chain_lag_enable[1]),
    .east_lag_reach   (chain_lag_reach[1]),
    .east_lag_min     (chain_lag_min[1]),
    .east_lag_parity  (chain_lag_parity[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  wmr_tile u_tile1 (
    .clk_core         (clk_core),
    .west_rst_n       (chain_rst_n[1]),
    .east_rst_n       (chain_rst_n[2]),
    .west_lead_valid  (chain_lead_valid[1]),
    .west_lead_start  (chain_lead_start[1]),
    .east_lead_valid  (chain_lead_valid[2]),
    .east_lead_start  (chain_lead_start[2]),
    .west_spine_valid (chain_spine_valid[1]),
    .west_spine_curve (chain_spine_curve[1]),
    .west_spine_slot  (chain_spine_slot[1]),
    .west_spine_data  (chain_spine_data[1]),
    .east_spine_valid (chain_spine_valid[2]),
    .east_spine_curve (chain_spine_curve[2]),
    .east_spine_slot  (chain_spine_slot[2]),
    .east_spine_data  (chain_spine_data[2]),
    .west_lag_valid   (chain_lag_valid[1]),
    .west_lag_sof     (chain_lag_sof[1]),
    .west_lag_eol     (chain_lag_eol[1]),
    .west_lag_data    (chain_lag_data[1]),
    .west_lag_enable  (chain_lag_enable[1]),
    .west_lag_reach   (chain_lag_reach[1]),
    .west_lag_min     (chain_lag_min[1]),
    .west_lag_parity  (chain_lag_parity[1]),
    .east_lag_valid   (chain_lag_valid[2]),
    .east_lag_sof     (chain_lag_sof[2]),
    .east_lag_eol     (chain_lag_eol[2]),
    .east_lag_data    (chain_lag_data[2]),
    .east_lag_enable  (chain_lag_enable[2]),
    .east_lag_reach   (chain_lag_reach[2]),
    .east_lag_min     (chain_lag_min[2]),
    .east_lag_parity  (chain_lag_parity[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  wmr_tile u_tile2 (
    .clk_core         (clk_core),
    .west_rst_n       (chain_rst_n[2]),
    .east_rst_n       (chain_rst_n[3]),
    .west_lead_valid  (chain_lead_valid[2]),
    .west_lead_start  (chain_lead_start[2]),
    .east_lead_valid  (chain_lead_valid[3]),
    .east_lead_start  (chain_lead_start[3]),
    .west_spine_valid (chain_spine_valid[2]),
    .west_spine_curve (chain_spine_curve[2]),
    .west_spine_slot  (chain_spine_slot[2]),
    .west_spine_data  (chain_spine_data[2]),
    .east_spine_valid (chain_spine_valid[3]),
    .east_spine_curve (chain_spine_curve[3]),
    .east_spine_slot  (chain_spine_slot[3]),
    .east_spine_data  (chain_spine_data[3]),
    .west_lag_valid   (chain_lag_valid[2]),
    .west_lag_sof     (chain_lag_sof[2]),
    .west_lag_eol     (chain_lag_eol[2]),
    .west_lag_data    (chain_lag_data[2]),
    .west_lag_enable  (chain_lag_enable[2]),
    .west_lag_reach   (chain_lag_reach[2]),
    .west_lag_min     (chain_lag_min[2]),
    .west_lag_parity  (chain_lag_parity[2]),
    .east_lag_valid   (chain_lag_valid[3]),
    .east_lag_sof     (chain_lag_sof[3]),
    .east_lag_eol     (chain_lag_eol[3]),
    .east_lag_data    (chain_lag_data[3]),
    .east_lag_enable  (chain_lag_enable[3]),
    .east_lag_reach   (chain_lag_reach[3]),
    .east_lag_min     (chain_lag_min[3]),
    .east_lag_parity  (chain_lag_parity[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  wmr_tile u_tile3 (
    .clk_core         (clk_core),
    .west_rst_n       (chain_rst_n[3]),
    .east_rst_n       (chain_rst_n[4]),
    .west_lead_valid  (chain_lead_valid[3]),
    .west_lead_start  (chain_lead_start[3]),
    .east_lead_valid  (chain_lead_valid[4]),
    .east_lead_start  (chain_lead_start[4]),
    .west_spine_valid (chain_spine_valid[3]),
    .west_spine_curve (chain_spine_curve[3]),
    .west_spine_slot  (chain_spine_slot[3]),
    .west_spine_data  (chain_spine_data[3]),
    .east_spine_valid (chain_spine_valid[4]),
    .east_spine_curve (chain_spine_curve[4]),
    .east_spine_slot  (chain_spine_slot[4]),
    .east_spine_data  (chain_spine_data[4]),
    .west_lag_valid   (chain_lag_valid[3]),
    .west_lag_sof     (chain_lag_sof[3]),
    .west_lag_eol     (chain_lag_eol[3]),
    .west_lag_data    (chain_lag_data[3]),
    .west_lag_enable  (chain_lag_enable[3]),
    .west_lag_reach   (chain_lag_reach[3]),
    .west_lag_min     (chain_lag_min[3]),
    .west_lag_parity  (chain_lag_parity[3]),
    .east_lag_valid   (chain_lag_valid[4]),
    .east_lag_sof     (chain_lag_sof[4]),
    .east_lag_eol     (chain_lag_eol[4]),
    .east_lag_data    (chain_lag_data[4]),
    .east_lag_enable  (chain_lag_enable[4]),
    .east_lag_reach   (chain_lag_reach[4]),
    .east_lag_min     (chain_lag_min[4]),
    .east_lag_parity  (chain_lag_parity[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  wmr_tile u_tile4 (
    .clk_core         (clk_core),
    .west_rst_n       (chain_rst_n[4]),
    .east_rst_n       (chain_rst_n[5]),
    .west_lead_valid  (chain_lead_valid[4]),
    .west_lead_start  (chain_lead_start[4]),
    .east_lead_valid  (chain_lead_valid[5]),
    .east_lead_start  (chain_lead_start[5]),
    .west_spine_valid (chain_spine_valid[4]),
    .west_spine_curve (chain_spine_curve[4]),
    .west_spine_slot  (chain_spine_slot[4]),
    .west_spine_data  (chain_spine_data[4]),
    .east_spine_valid (chain_spine_valid[5]),
    .east_spine_curve (chain_spine_curve[5]),
    .east_spine_slot  (chain_spine_slot[5]),
    .east_spine_data  (chain_spine_data[5]),
    .west_lag_valid   (chain_lag_valid[4]),
    .west_lag_sof     (chain_lag_sof[4]),
    .west_lag_eol     (chain_lag_eol[4]),
    .west_lag_data    (chain_lag_data[4]),
    .west_lag_enable  (chain_lag_enable[4]),
    .west_lag_reach   (chain_lag_reach[4]),
    .west_lag_min     (chain_lag_min[4]),
    .west_lag_parity  (chain_lag_parity[4]),
    .east_lag_valid   (chain_lag_valid[5]),
    .east_lag_sof     (chain_lag_sof[5]),
    .east_lag_eol     (chain_lag_eol[5]),
    .east_lag_data    (chain_lag_data[5]),
    .east_lag_enable  (chain_lag_enable[5]),
    .east_lag_reach   (chain_lag_reach[5]),
    .east_lag_min     (chain_lag_min[5]),
    .east_lag_parity  (chain_lag_parity[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  wmr_tile u_tile5 (
    .clk_core         (clk_core),
    .west_rst_n       (chain_rst_n[5]),
    .east_rst_n       (chain_rst_n[6]),
    .west_lead_valid  (chain_lead_valid[5]),
    .west_lead_start  (chain_lead_start[5]),
    .east_lead_valid  (chain_lead_valid[6]),
    .east_lead_start  (chain_lead_start[6]),
    .west_spine_valid (chain_spine_valid[5]),
    .west_spine_curve (chain_spine_curve[5]),
    .west_spine_slot  (chain_spine_slot[5]),
    .west_spine_data  (chain_spine_data[5]),
    .east_spine_valid (chain_spine_valid[6]),
    .east_spine_curve (chain_spine_curve[6]),
    .east_spine_slot  (chain_spine_slot[6]),
    .east_spine_data  (chain_spine_data[6]),
    .west_lag_valid   (chain_lag_valid[5]),
    .west_lag_sof     (chain_lag_sof[5]),
    .west_lag_eol     (chain_lag_eol[5]),
    .west_lag_data    (chain_lag_data[5]),
    .west_lag_enable  (chain_lag_enable[5]),
    .west_lag_reach   (chain_lag_reach[5]),
    .west_lag_min     (chain_lag_min[5]),
    .west_lag_parity  (chain_lag_parity[5]),
    .east_lag_valid   (chain_lag_valid[6]),
    .east_lag_sof     (chain_lag_sof[6]),
    .east_lag_eol     (chain_lag_eol[6]),
    .east_lag_data    (chain_lag_data[6]),
    .east_lag_enable  (chain_lag_enable[6]),
    .east_lag_reach   (chain_lag_reach[6]),
    .east_lag_min     (chain_lag_min[6]),
    .east_lag_parity  (chain_lag_parity[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  wmr_tile u_tile6 (
    .clk_core         (clk_core),
    .west_rst_n       (chain_rst_n[6]),
    .east_rst_n       (chain_rst_n[7]),
    .west_lead_valid  (chain_lead_valid[6]),
    .west_lead_start  (chain_lead_start[6]),
    .east_lead_valid  (chain_lead_valid[7]),
    .east_lead_start  (chain_lead_start[7]),
    .west_spine_valid (chain_spine_valid[6]),
    .west_spine_curve (chain_spine_curve[6]),
    .west_spine_slot  (chain_spine_slot[6]),
    .west_spine_data  (chain_spine_data[6]),
    .east_spine_valid (chain_spine_valid[7]),
    .east_spine_curve (chain_spine_curve[7]),
    .east_spine_slot  (chain_spine_slot[7]),
    .east_spine_data  (chain_spine_data[7]),
    .west_lag_valid   (chain_lag_valid[6]),
    .west_lag_sof     (chain_lag_sof[6]),
    .west_lag_eol     (chain_lag_eol[6]),
    .west_lag_data    (chain_lag_data[6]),
    .west_lag_enable  (chain_lag_enable[6]),
    .west_lag_reach   (chain_lag_reach[6]),
    .west_lag_min     (chain_lag_min[6]),
    .west_lag_parity  (chain_lag_parity[6]),
    .east_lag_valid   (chain_lag_valid[7]),
    .east_lag_sof     (chain_lag_sof[7]),
    .east_lag_eol     (chain_lag_eol[7]),
    .east_lag_data    (chain_lag_data[7]),
    .east_lag_enable  (chain_lag_enable[7]),
    .east_lag_reach   (chain_lag_reach[7]),
    .east_lag_min     (chain_lag_min[7]),
    .east_lag_parity  (chain_lag_parity[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  wmr_tile u_tile7 (
    .clk_core         (clk_core),
    .west_rst_n       (chain_rst_n[7]),
    .east_rst_n       (chain_rst_n[8]),
    .west_lead_valid  (chain_lead_valid[7]),
    .west_lead_start  (chain_lead_start[7]),
    .east_lead_valid  (chain_lead_valid[8]),
    .east_lead_start  (chain_lead_start[8]),
    .west_spine_valid (chain_spine_valid[7]),
    .west_spine_curve (chain_spine_curve[7]),
    .west_spine_slot  (chain_spine_slot[7]),
    .west_spine_data  (chain_spine_data[7]),
    .east_spine_valid (chain_spine_valid[8]),
    .east_spine_curve (chain_spine_curve[8]),
    .east_spine_slot  (chain_spine_slot[8]),
    .east_spine_data  (chain_spine_data[8]),
    .west_lag_valid   (chain_lag_valid[7]),
    .west_lag_sof     (chain_lag_sof[7]),
    .west_lag_eol     (chain_lag_eol[7]),
    .west_lag_data    (chain_lag_data[7]),
    .west_lag_enable  (chain_lag_enable[7]),
    .west_lag_reach   (chain_lag_reach[7]),
    .west_lag_min     (chain_lag_min[7]),
    .west_lag_parity  (chain_lag_parity[7]),
    .east_lag_valid   (chain_lag_valid[8]),
    .east_lag_sof     (chain_lag_sof[8]),
    .east_lag_eol     (chain_lag_eol[8]),
    .east_lag_data    (chain_lag_data[8]),
    .east_lag_enable  (chain_lag_enable[8]),
    .east_lag_reach   (chain_lag_reach[8]),
    .east_lag_min     (chain_lag_min[8]),
    .east_lag_parity  (chain_lag_parity[8]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // --------------------------------------------------------------------------
  // East region, fed from tile 7
  // --------------------------------------------------------------------------
  logic [WINDOWS*ALPHA_W-1:0] alpha;

  wmr_falloff u_falloff (
    .clk_core    (clk_core),
    .rst_n       (chain_rst_n[TILES]),
    .scan_en     (scan_en),
    .lag_valid   (chain_lag_valid[TILES]),
    .lag_enable  (chain_lag_enable[TILES]),
    .lag_reach   (chain_lag_reach[TILES]),
    .lag_min     (chain_lag_min[TILES]),
    .lag_parity  (chain_lag_parity[TILES]),
    .spine_valid (chain_spine_valid[TILES]),
    .spine_curve (chain_spine_curve[TILES]),
    .spine_data  (chain_spine_data[TILES][CURVE_WIN_LSB+1:0]),
    .alpha       (alpha)
  );

  wmr_video_out u_video_out (
    .clk_core   (clk_core),
    .rst_n      (chain_rst_n[TILES]),
    .scan_en    (scan_en),
    .lag_valid  (chain_lag_valid[TILES]),
    .lag_sof    (chain_lag_sof[TILES]),
    .lag_eol    (chain_lag_eol[TILES]),
    .lag_data   (chain_lag_data[TILES]),
    .alpha      (alpha),
    .vout_valid (vout_valid),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .vout_data  (vout_data),
    .vout_alpha (vout_alpha)
  );

  // --------------------------------------------------------------------------
  // Chain ends without a load
  // --------------------------------------------------------------------------
  logic                            unused_lead_valid;
  logic                            unused_lead_start;
  logic [SLOT_W-1:0]               unused_spine_slot;
  logic [SPINE_W-CURVE_WIN_LSB-3:0] unused_spine_data;

  assign unused_lead_valid = chain_lead_valid[TILES];
  assign unused_lead_start = chain_lead_start[TILES];
  assign unused_spine_slot = chain_spine_slot[TILES];
  assign unused_spine_data = chain_spine_data[TILES][SPINE_W-1:CURVE_WIN_LSB+2];

  // --------------------------------------------------------------------------
  // Top scan chains
  // --------------------------------------------------------------------------
  // The top's chains are stitched in layout, so their ports stay open here.
  localparam int TOP_SCAN_LSB = TILES * TILE_SCAN_CHAINS;

  logic [TOP_SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in[TOP_SCAN_LSB +: TOP_SCAN_CHAINS];
  assign scan_out[TOP_SCAN_LSB +: TOP_SCAN_CHAINS] = '0;

endmodule
