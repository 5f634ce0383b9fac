// ============================================================================
// wmr_regs.sv : register port, register map and commit control
// ============================================================================

module wmr_regs
  import wmr_pkg::*;
(
  // clocks and resets
  input  logic                         clk_core,
  input  logic                         core_rst_n,
  input  logic                         clk_cfg,
  input  logic                         cfg_rst_n,
  input  logic                         scan_en,

  // register port, clk_cfg
  input  logic                         cfg_req,
  output logic                         cfg_ack,
  input  logic                         cfg_we,
  input  logic [15:0]                  cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic [31:0]                  cfg_rdata,

  // frame and pass settings
  output logic [LINE_W-1:0]            frame_lines,
  output logic                         pass_start,
  output logic                         pass_swap,
  output logic [WINDOWS-1:0]           pass_enable,
  output logic [WINDOWS*REACH_W-1:0]   pass_reach,
  output logic [WINDOWS*9*HOMOG_W-1:0] homography,

  // control point writes
  output logic                         point_req,
  output logic [6:0]                   point_index,
  output logic [2*VERTEX_W-1:0]        point_data,
  input  logic                         point_ack,

  // flattener state
  input  logic                         flatten_ready,
  input  logic                         flatten_busy,
  input  logic                         table_waiting,
  input  logic                         table_active,

  // curve writes
  output logic                         curve_req,
  output logic [1:0]                   curve_window,
  output logic [7:0]                   curve_entry,
  output logic [31:0]                  curve_value,
  input  logic                         curve_ack,

  // status events
  input  logic                         event_sof_early,
  input  logic                         event_line_extra,
  input  logic                         event_unprepared,
  input  logic                         event_slot_drop,
  input  logic                         event_cross_drop
);

  localparam logic [31:0] ID_VALUE     = 32'h574D5201;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(SLOTS), 8'(TILES), 8'(EVALS_PER_TILE)};
  localparam int          WORDS        = WINDOWS * 9;

  // ==========================================================================
  // Port side, clk_cfg
  // ==========================================================================
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACKNOWLEDGE
  } port_state_t;

  port_state_t port_state;
  logic        request_to_core;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_core;
  logic        ack_synced;
  logic [31:0] core_rdata;

  wmr_sync u_ack_sync (
    .clk (clk_cfg),
    .d   (ack_core),
    .q   (ack_synced)
  );

  // Handshake control
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      port_state      <= PORT_IDLE;
      request_to_core <= 1'b0;
      cfg_ack         <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (cfg_req && !ack_synced) begin
            port_state      <= PORT_REQUEST;
            request_to_core <= 1'b1;
          end
        end
        // A request that the master withdraws, as its own reset does, is
        // withdrawn from the core side and not acknowledged. The core side
        // sees the low request within three clk_core cycles, well inside the
        // clk_cfg cycle before a new request can rise.
        PORT_REQUEST: begin
          if (!cfg_req) begin
            port_state      <= PORT_IDLE;
            request_to_core <= 1'b0;
          end else if (ack_synced) begin
            port_state      <= PORT_ACKNOWLEDGE;
            request_to_core <= 1'b0;
            cfg_ack         <= 1'b1;
          end
        end
        default: begin
          if (!cfg_req && !ack_synced) begin
            port_state <= PORT_IDLE;
            cfg_ack    <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held request words
  always_ff @(posedge clk_cfg) begin
    if (port_state == PORT_IDLE && cfg_req && !ack_synced) begin
      held_we    <= cfg_we;
      held_addr  <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // Read data, captured behind the synchronized acknowledge
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (port_state == PORT_REQUEST && cfg_req && ack_synced) begin
      cfg_rdata <= core_rdata;
    end else if (port_state == PORT_ACKNOWLEDGE && !cfg_req && !ack_synced) begin
      cfg_rdata <= 32'd0;
    end
  end

  // ==========================================================================
  // Core side, clk_core
  // ==========================================================================
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_EXECUTE,
    CORE_POINT,
    CORE_CURVE,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        request_synced;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  wmr_sync u_request_sync (
    .clk (clk_core),
    .d   (request_to_core),
    .q   (request_synced)
  );

  // Access capture, behind the synchronized request
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE && request_synced) begin
      access_we    <= held_we;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic             select_id;
  logic             select_config;
  logic             select_control;
  logic             select_frame_lines;
  logic             select_commit;
  logic             select_status;
  logic             select_drop_count;
  logic [WINDOWS-1:0] select_reach;
  logic [WORDS-1:0] select_homography;
  logic             select_point_x;
  logic             select_point_y;
  logic             select_curve;

  always_ff @(posedge clk_core) begin
    if (core_state == CORE_DECODE) begin
      select_id          <= access_addr == 16'h0000;
      select_config      <= access_addr == 16'h0001;
      select_control     <= access_addr == 16'h0002;
      select_frame_lines <= access_addr == 16'h0003;
      select_commit      <= access_addr == 16'h0004;
      select_status      <= access_addr == 16'h0005;
      select_drop_count  <= access_addr == 16'h0006;
      for (int w = 0; w < WINDOWS; w++) begin
        select_reach[w] <= access_addr == 16'(32'h0010 + w);
        for (int k = 0; k < 9; k++) begin
          select_homography[9*w+k] <= access_addr == 16'(32'h0020 + 16*w + k);
        end
      end
      select_point_x     <= access_addr[15:8] == 8'h01 && access_addr[7:6] != 2'b11 && !access_addr[0];
      select_point_y     <= access_addr[15:8] == 8'h01 && access_addr[7:6] != 2'b11 && access_addr[0];
      select_curve       <= access_addr[15:10] == 6'b000100;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  logic execute_write;
  logic pending_points;
  logic pending_homography;
  logic commit_pending;
  logic window_write;
  logic rejected;

  assign execute_write  = core_state == CORE_EXECUTE && access_we;
  assign commit_pending = pending_points | pending_homography;

  // Writes to window settings and points are refused while a commit waits.
  assign window_write = execute_write && (select_control || select_reach != '0 ||
                        select_homography != '0 || select_point_x || select_point_y);
  assign rejected     = window_write && commit_pending;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      ack_core   <= 1'b0;
      point_req  <= 1'b0;
      curve_req  <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_synced) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          core_state <= CORE_EXECUTE;
        end
        CORE_EXECUTE: begin
          if (execute_write && select_point_y && !commit_pending) begin
            core_state <= CORE_POINT;
            point_req  <= 1'b1;
          end else if (execute_write && select_curve) begin
            core_state <= CORE_CURVE;
            curve_req  <= 1'b1;
          end else begin
            core_state <= CORE_ACKNOWLEDGE;
            ack_core   <= 1'b1;
          end
        end
        CORE_POINT: begin
          if (point_ack) begin
            core_state <= CORE_ACKNOWLEDGE;
            point_req  <= 1'b0;
            ack_core   <= 1'b1;
          end else if (!request_synced) begin
            core_state <= CORE_IDLE;
            point_req  <= 1'b0;
          end
        end
        CORE_CURVE: begin
          if (curve_ack) begin
            core_state <= CORE_ACKNOWLEDGE;
            curve_req  <= 1'b0;
            ack_core   <= 1'b1;
          end else if (!request_synced) begin
            core_state <= CORE_IDLE;
            curve_req  <= 1'b0;
          end
        end
        default: begin
          if (!request_synced) begin
            core_state <= CORE_IDLE;
            ack_core   <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Settings registers
  // --------------------------------------------------------------------------
  logic [WINDOWS-1:0]         control_enable;
  logic [REACH_W-1:0]         reach [WINDOWS];
  logic [VERTEX_W-1:0]        staged_x;
  logic [REACH_W-1:0]         reach_written;

  // Reach exponents outside 1 to 10 are clamped to the nearest end.
  always_comb begin
    if (access_wdata[3:0] == 4'd0) begin
      reach_written = 4'd1;
    end else if (access_wdata[3:0] > 4'd10) begin
      reach_written = 4'd10;
    end else begin
      reach_written = access_wdata[3:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      control_enable <= '0;
      staged_x       <= '0;
      for (int w = 0; w < WINDOWS; w++) begin
        reach[w] <= 4'd4;
      end
    end else if (execute_write && !commit_pending) begin
      if (select_control) begin
        control_enable <= access_wdata[WINDOWS-1:0];
      end
      if (select_point_x) begin
        staged_x <= access_wdata[VERTEX_W-1:0];
      end
      for (int w = 0; w < WINDOWS; w++) begin
        if (select_reach[w]) begin
          reach[w] <= reach_written;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      frame_lines <= 12'd2160;
    end else if (execute_write && select_frame_lines) begin
      frame_lines <= access_wdata[LINE_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Commit and pass start
  // --------------------------------------------------------------------------
  logic commit_write;
  logic start_now;
  logic pass_homography;

  // A pass is not started in the cycle of a COMMIT write, so that bits
  // written then join the commit that is pending.
  assign commit_write = execute_write && select_commit;
  assign start_now    = commit_pending && flatten_ready && !commit_write;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pending_points     <= 1'b0;
      pending_homography <= 1'b0;
      pass_start         <= 1'b0;
      pass_swap          <= 1'b0;
      pass_homography    <= 1'b0;
    end else begin
      pass_start <= start_now;
      if (start_now) begin
        pass_swap          <= pending_points;
        pass_homography    <= pending_homography;
        pending_points     <= 1'b0;
        pending_homography <= 1'b0;
      end else if (commit_write) begin
        pending_points     <= pending_points | access_wdata[0];
        pending_homography <= pending_homography | access_wdata[1];
      end
    end
  end

  assign pass_enable = control_enable;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      pass_reach[REACH_W*w +: REACH_W] = reach[w];
    end
  end

  // --------------------------------------------------------------------------
  // Homography shadow and committed sets
  // --------------------------------------------------------------------------
  logic [HOMOG_W-1:0] shadow [WORDS];
  logic [WORDS-1:0]   shadow_clk;
  logic [WORDS-1:0]   committed_clk;
  logic               commit_copy;

  // The committed set has no reset of its own: it copies the shadow set in
  // every reset cycle, which gives the identity after two cycles.
  assign commit_copy = (pass_start && pass_homography) || !core_rst_n;

  for (genvar n = 0; n < WORDS; n++) begin : g_word
    localparam logic [HOMOG_W-1:0] IDENTITY = (n % 9 == 0 || n % 9 == 4 || n % 9 == 8) ? 32'h0010_0000 : 32'h0;

    wmr_clock_gate u_shadow_gate (
      .clk         (clk_core),
      .enable      ((execute_write && select_homography[n] && !commit_pending) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[n])
    );

    logic [HOMOG_W-1:0] shadow_word;
    logic [HOMOG_W-1:0] committed_word;

    always_ff @(posedge shadow_clk[n]) begin
      if (!core_rst_n) begin
        shadow_word <= IDENTITY;
      end else begin
        shadow_word <= access_wdata;
      end
    end

    wmr_clock_gate u_committed_gate (
      .clk         (clk_core),
      .enable      (commit_copy),
      .test_enable (scan_en),
      .gated_clk   (committed_clk[n])
    );

    always_ff @(posedge committed_clk[n]) begin
      committed_word <= shadow_word;
    end

    assign shadow[n]                        = shadow_word;
    assign homography[HOMOG_W*n +: HOMOG_W] = committed_word;
  end

  // --------------------------------------------------------------------------
  // Status and drop count
  // --------------------------------------------------------------------------
  logic [5:0]  sticky;
  logic [5:0]  sticky_events;
  logic [5:0]  sticky_clear;
  logic [15:0] drop_count;

  assign sticky_events = {event_cross_drop, event_slot_drop, rejected,
                          event_unprepared, event_line_extra, event_sof_early};
  assign sticky_clear  = (execute_write && select_status) ? access_wdata[5:0] : 6'd0;

  // An event in the cycle of a clearing write is kept.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_events;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      drop_count <= '0;
    end else if (execute_write && select_drop_count) begin
      drop_count <= {15'd0, event_slot_drop};
    end else if (event_slot_drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = read_value | ID_VALUE;
    end
    if (select_config) begin
      read_value = read_value | CONFIG_VALUE;
    end
    if (select_control) begin
      read_value = read_value | 32'(control_enable);
    end
    if (select_frame_lines) begin
      read_value = read_value | 32'(frame_lines);
    end
    if (select_status) begin
      read_value = read_value | {12'd0, table_active, table_waiting, flatten_busy, commit_pending, 10'd0, sticky};
    end
    if (select_drop_count) begin
      read_value = read_value | 32'(drop_count);
    end
    for (int w = 0; w < WINDOWS; w++) begin
      if (select_reach[w]) begin
        read_value = read_value | 32'(reach[w]);
      end
    end
    for (int n = 0; n < WORDS; n++) begin
      if (select_homography[n]) begin
        read_value = read_value | shadow[n];
      end
    end
  end

  // Held until the acknowledge falls; writes return 0
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_EXECUTE) begin
      core_rdata <= access_we ? 32'd0 : read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Point and curve write words
  // --------------------------------------------------------------------------
  assign point_index  = access_addr[7:1];
  assign point_data   = {access_wdata[VERTEX_W-1:0], staged_x};
  assign curve_window = access_addr[9:8];
  assign curve_entry  = access_addr[7:0];
  assign curve_value  = access_wdata;

endmodule
