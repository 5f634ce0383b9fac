// ============================================================================
// wmr_sched.sv : segment table, line preparation and spine injector
// ============================================================================

module wmr_sched
  import wmr_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // line events from the input stage
  input  logic                        line_start,
  input  logic                        line_known,
  input  logic [LINE_W-1:0]           line_number,
  input  logic                        pixel_valid,
  input  logic [LINE_W-1:0]           frame_lines,

  // segment table writes and active table
  input  logic                        seg_write,
  input  logic [7:0]                  seg_address,
  input  logic [RECORD_W-1:0]         seg_data,
  input  logic                        active_bank,
  input  logic [WINDOWS-1:0]          active_enable,
  input  logic [WINDOWS*REACH_W-1:0]  active_reach,
  output logic                        boundary,

  // prepared line
  output logic                        prepared,
  output logic [LINE_W-1:0]           prepared_line,
  output logic [WINDOWS-1:0]          prepared_enable,
  output logic [WINDOWS*REACH_W-1:0]  prepared_reach,
  output logic                        event_slot_drop,
  output logic                        event_cross_drop,

  // curve writes
  input  logic                        curve_req,
  input  logic [1:0]                  curve_window,
  input  logic [7:0]                  curve_entry,
  input  logic [31:0]                 curve_value,
  output logic                        curve_ack,

  // spine to tile 0, stage 1
  output logic                        spine_valid,
  output logic                        spine_curve,
  output logic [SLOT_W-1:0]           spine_slot,
  output logic [SPINE_W-1:0]          spine_data
);

  localparam int RECORDS       = 256;
  localparam int BANDS         = 17;
  localparam int COUNT_W       = 9;
  localparam int GAP_W         = VERTEX_W + 1;
  localparam int VERTICAL_W    = VERTEX_W;
  localparam int RECORD_USED   = REC_YMAX_LSB + VERTEX_W;
  localparam int PART_W        = UNIT_W + 3;
  localparam int HALF_W        = UNIT_W + 6;
  localparam int PRODUCT_W     = UNIT_W + LINE_W;
  localparam int SETTLE_CYCLES = 3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETTLE,
    PHASE_COUNT,
    PHASE_THRESHOLD,
    PHASE_LOAD,
    PHASE_DONE
  } phase_t;

  phase_t phase;

  // --------------------------------------------------------------------------
  // Line to prepare
  // --------------------------------------------------------------------------
  logic [LINE_W:0]   line_following;
  logic [LINE_W-1:0] line_next;

  assign line_following = {1'b0, line_number} + 1'b1;
  assign line_next      = (line_following < {1'b0, frame_lines}) ? line_following[LINE_W-1:0] : '0;

  logic [LINE_W-1:0]          line_target;
  logic [1:0]                 settle_count;
  logic                       read_bank;
  logic [WINDOWS-1:0]         prep_enable;
  logic [WINDOWS*REACH_W-1:0] prep_reach;

  always_ff @(posedge clk_core) begin
    if (line_start) begin
      line_target <= line_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      boundary <= 1'b0;
    end else begin
      boundary <= line_start & line_known & (line_next == '0);
    end
  end

  // --------------------------------------------------------------------------
  // Record pipeline control
  // --------------------------------------------------------------------------
  // r0 is the memory request, r2 the wrapper's read data, r7 the last stage.
  logic [8:0] issue_address;
  logic       issue;
  logic       issue_done;
  logic       flush;
  logic       pipeline_busy;

  logic       r0_valid, r1_valid, r2_valid, r3_valid, r4_valid, r5_valid, r6_valid, r7_valid;
  logic [7:0] r0_address, r1_address, r2_address, r3_address, r4_address, r5_address, r6_address, r7_address;

  assign issue_done    = issue_address[8];
  assign issue         = ((phase == PHASE_COUNT) | (phase == PHASE_LOAD)) & ~issue_done & ~flush & ~line_start;
  assign pipeline_busy = r0_valid | r1_valid | r2_valid | r3_valid | r4_valid | r5_valid | r6_valid | r7_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n || line_start || flush) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
      r7_valid <= 1'b0;
    end else begin
      r0_valid <= issue;
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
      r6_valid <= r5_valid;
      r7_valid <= r6_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    r0_address <= issue_address[7:0];
    r1_address <= r0_address;
    r2_address <= r1_address;
    r3_address <= r2_address;
    r4_address <= r3_address;
    r5_address <= r4_address;
    r6_address <= r5_address;
    r7_address <= r6_address;
  end

  // --------------------------------------------------------------------------
  // Segment memories
  // --------------------------------------------------------------------------
  logic [1:0]          request_ce;
  logic [1:0]          request_we;
  logic [7:0]          request_address [2];
  logic [RECORD_W-1:0] request_wdata;
  logic [RECORD_W-1:0] bank_rdata      [2];
  logic                wdata_clk;

  wmr_clock_gate u_gate_wdata (
    .clk         (clk_core),
    .enable      (seg_write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    request_wdata <= seg_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    // The flattener writes only the bank that is not active.
    assign bank_write = seg_write & (active_bank != 1'(b));
    assign bank_read  = issue & (read_bank == 1'(b));

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        request_ce[b] <= 1'b0;
        request_we[b] <= 1'b0;
      end else begin
        request_ce[b] <= bank_write | bank_read;
        request_we[b] <= bank_write;
      end
    end

    always_ff @(posedge clk_core) begin
      request_address[b] <= bank_write ? seg_address : issue_address[7:0];
    end

    for (genvar k = 0; k < 3; k++) begin : g_word
      wmr_sram_256x64 u_sram (
        .clk   (clk_core),
        .ce    (request_ce[b]),
        .we    (request_we[b]),
        .addr  (request_address[b]),
        .wdata (request_wdata[64*k +: 64]),
        .rdata (bank_rdata[b][64*k +: 64])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Stage r3, record of the read bank
  // --------------------------------------------------------------------------
  logic               r3_clk;
  logic [ACC_W-1:0]   r3_t0;
  logic [ACC_W-1:0]   r3_d0;
  logic [UNIT_W-1:0]  r3_ux;
  logic [UNIT_W-1:0]  r3_uy;
  logic [LEN_W-1:0]   r3_len;
  logic [VERTEX_W-1:0] r3_ymin;
  logic [VERTEX_W-1:0] r3_ymax;
  logic [RECORD_W-1:0] read_record;

  assign read_record = read_bank ? bank_rdata[1] : bank_rdata[0];

  // record bits above ymax are always 0
  logic [RECORD_W-RECORD_USED-1:0] unused_record;

  assign unused_record = read_record[RECORD_W-1:RECORD_USED];

  wmr_clock_gate u_gate_r3 (.clk(clk_core), .enable(r2_valid), .test_enable(scan_en), .gated_clk(r3_clk));

  always_ff @(posedge r3_clk) begin
    r3_t0   <= read_record[REC_T0_LSB   +: ACC_W];
    r3_d0   <= read_record[REC_D0_LSB   +: ACC_W];
    r3_ux   <= read_record[REC_UX_LSB   +: UNIT_W];
    r3_uy   <= read_record[REC_UY_LSB   +: UNIT_W];
    r3_len  <= read_record[REC_LEN_LSB  +: LEN_W];
    r3_ymin <= read_record[REC_YMIN_LSB +: VERTEX_W];
    r3_ymax <= read_record[REC_YMAX_LSB +: VERTEX_W];
  end

  // --------------------------------------------------------------------------
  // Stage r4, vertical gaps, reach and partial products
  // --------------------------------------------------------------------------
  // The 12-bit line number is split into four 3-bit groups, so each partial
  // product is a sum of three shifted copies of the direction component.
  logic                      r4_clk;
  logic signed [GAP_W-1:0]   r4_ymin_gap;
  logic signed [GAP_W-1:0]   r4_ymax_gap;
  logic                      r4_take;
  logic [REACH_W-1:0]        r4_reach;
  logic signed [PART_W-1:0]  r4_t_part [4];
  logic signed [PART_W-1:0]  r4_d_part [4];
  logic [ACC_W-1:0]          r4_t0;
  logic [ACC_W-1:0]          r4_d0;
  logic [UNIT_W-1:0]         r4_ux;
  logic [UNIT_W-1:0]         r4_uy;
  logic [LEN_W-1:0]          r4_len;

  logic signed [GAP_W-1:0]   line_y;
  logic [1:0]                r3_window;

  assign line_y    = $signed({5'b0, line_target, 8'b0});
  assign r3_window = r3_address[7:6];

  wmr_clock_gate u_gate_r4 (.clk(clk_core), .enable(r3_valid), .test_enable(scan_en), .gated_clk(r4_clk));

  always_ff @(posedge r4_clk) begin
    r4_ymin_gap <= $signed({r3_ymin[VERTEX_W-1], r3_ymin}) - line_y;
    r4_ymax_gap <= line_y - $signed({r3_ymax[VERTEX_W-1], r3_ymax});
    r4_take     <= prep_enable[r3_window];
    r4_reach    <= prep_reach[r3_window*REACH_W +: REACH_W];
    r4_t0       <= r3_t0;
    r4_d0       <= r3_d0;
    r4_ux       <= r3_ux;
    r4_uy       <= r3_uy;
    r4_len      <= r3_len;
  end

  for (genvar g = 0; g < 4; g++) begin : g_part
    logic signed [3:0] group;

    assign group = $signed({1'b0, line_target[3*g +: 3]});

    always_ff @(posedge r4_clk) begin
      r4_t_part[g] <= PART_W'($signed(r3_uy) * group);
      r4_d_part[g] <= PART_W'($signed(r3_ux) * group);
    end
  end

  // --------------------------------------------------------------------------
  // Stage r5, vertical distance and half products
  // --------------------------------------------------------------------------
  logic                      r5_clk;
  logic                      r5_cross;
  logic [VERTICAL_W-1:0]         r5_distance;
  logic                      r5_take;
  logic [REACH_W-1:0]        r5_reach;
  logic signed [HALF_W-1:0]  r5_t_low;
  logic signed [HALF_W-1:0]  r5_t_high;
  logic signed [HALF_W-1:0]  r5_d_low;
  logic signed [HALF_W-1:0]  r5_d_high;
  logic [ACC_W-1:0]          r5_t0;
  logic [ACC_W-1:0]          r5_d0;
  logic [UNIT_W-1:0]         r5_ux;
  logic [UNIT_W-1:0]         r5_uy;
  logic [LEN_W-1:0]          r5_len;

  logic line_above_ymin;
  logic line_below_ymax;

  // line_above_ymin: ymin <= Y, line_below_ymax: Y < ymax
  assign line_above_ymin = r4_ymin_gap[GAP_W-1] | (r4_ymin_gap == '0);
  assign line_below_ymax = r4_ymax_gap[GAP_W-1];

  wmr_clock_gate u_gate_r5 (.clk(clk_core), .enable(r4_valid), .test_enable(scan_en), .gated_clk(r5_clk));

  always_ff @(posedge r5_clk) begin
    r5_cross    <= line_above_ymin & line_below_ymax;
    r5_distance <= line_above_ymin ? VERTICAL_W'(r4_ymax_gap) : VERTICAL_W'(r4_ymin_gap);
    r5_take     <= r4_take;
    r5_reach    <= r4_reach;
    r5_t_low    <= HALF_W'(r4_t_part[0]) + (HALF_W'(r4_t_part[1]) <<< 3);
    r5_t_high   <= HALF_W'(r4_t_part[2]) + (HALF_W'(r4_t_part[3]) <<< 3);
    r5_d_low    <= HALF_W'(r4_d_part[0]) + (HALF_W'(r4_d_part[1]) <<< 3);
    r5_d_high   <= HALF_W'(r4_d_part[2]) + (HALF_W'(r4_d_part[3]) <<< 3);
    r5_t0       <= r4_t0;
    r5_d0       <= r4_d0;
    r5_ux       <= r4_ux;
    r5_uy       <= r4_uy;
    r5_len      <= r4_len;
  end

  // --------------------------------------------------------------------------
  // Stage r6, band and products
  // --------------------------------------------------------------------------
  logic                        r6_clk;
  logic                        r6_cross;
  logic                        r6_take;
  logic [4:0]                  r6_band;
  logic signed [PRODUCT_W-1:0] r6_t_product;
  logic signed [PRODUCT_W-1:0] r6_d_product;
  logic [ACC_W-1:0]            r6_t0;
  logic [ACC_W-1:0]            r6_d0;
  logic [UNIT_W-1:0]           r6_ux;
  logic [UNIT_W-1:0]           r6_uy;
  logic [LEN_W-1:0]            r6_len;

  logic [4:0]        reach_shift;
  logic [4:0]        band_shift;
  logic              in_reach;
  logic [3:0]        band_bits;

  // in reach: dv < 2^(R + 8); band 1 + (dv >> (R + 4))
  assign reach_shift = {1'b0, r5_reach} + 5'd8;
  assign band_shift  = {1'b0, r5_reach} + 5'd4;
  assign in_reach    = (r5_distance >> reach_shift) == '0;
  assign band_bits   = 4'(r5_distance >> band_shift);

  wmr_clock_gate u_gate_r6 (.clk(clk_core), .enable(r5_valid), .test_enable(scan_en), .gated_clk(r6_clk));

  always_ff @(posedge r6_clk) begin
    r6_cross     <= r5_cross;
    r6_take      <= r5_take & (r5_cross | in_reach);
    r6_band      <= r5_cross ? 5'd0 : {1'b0, band_bits[3:0]} + 5'd1;
    r6_t_product <= PRODUCT_W'(r5_t_low) + (PRODUCT_W'(r5_t_high) <<< 6);
    r6_d_product <= PRODUCT_W'(r5_d_low) + (PRODUCT_W'(r5_d_high) <<< 6);
    r6_t0        <= r5_t0;
    r6_d0        <= r5_d0;
    r6_ux        <= r5_ux;
    r6_uy        <= r5_uy;
    r6_len       <= r5_len;
  end

  // --------------------------------------------------------------------------
  // Stage r7, line coefficients and band test
  // --------------------------------------------------------------------------
  logic               r7_clk;
  logic               r7_cross;
  logic               r7_take;
  logic [4:0]         r7_band;
  logic               r7_below;
  logic               r7_at;
  logic [ACC_W-1:0]   r7_t_line;
  logic [ACC_W-1:0]   r7_d_line;
  logic [UNIT_W-1:0]  r7_ux;
  logic [UNIT_W-1:0]  r7_uy;
  logic [LEN_W-1:0]   r7_len;

  logic [4:0] threshold;

  wmr_clock_gate u_gate_r7 (.clk(clk_core), .enable(r6_valid), .test_enable(scan_en), .gated_clk(r7_clk));

  always_ff @(posedge r7_clk) begin
    r7_cross  <= r6_cross;
    r7_take   <= r6_take;
    r7_band   <= r6_band;
    r7_below  <= r6_band < threshold;
    r7_at     <= r6_band == threshold;
    r7_t_line <= r6_t0 + ACC_W'(r6_t_product);
    r7_d_line <= r6_d0 + ACC_W'(r6_d_product);
    r7_ux     <= r6_ux;
    r7_uy     <= r6_uy;
    r7_len    <= r6_len;
  end

  // --------------------------------------------------------------------------
  // Band counts and threshold search
  // --------------------------------------------------------------------------
  // The search shifts the counts down one band a cycle, so it only ever adds
  // count[0].
  logic [COUNT_W-1:0] count [BANDS];
  logic [4:0]         search_band;
  logic [COUNT_W-1:0] search_total;
  logic [COUNT_W:0]   search_next;
  logic               search_over;
  logic [SLOT_W-1:0]  quota_left;
  logic [SLOT_W-1:0]  slot_next;
  logic [SLOT_W-1:0]  fill_slot;
  logic               fill_done;

  localparam logic [COUNT_W:0] SLOT_LIMIT = (COUNT_W + 1)'(SLOTS);

  assign search_next = {1'b0, search_total} + {1'b0, count[0]};
  assign search_over = search_next > SLOT_LIMIT;
  assign fill_done   = fill_slot == SLOT_W'(SLOTS);

  for (genvar b = 0; b < BANDS; b++) begin : g_count
    always_ff @(posedge clk_core) begin
      if (phase == PHASE_SETTLE) begin
        count[b] <= '0;
      end else if (phase == PHASE_THRESHOLD) begin
        count[b] <= (b == BANDS - 1) ? '0 : count[(b + 1) % BANDS];
      end else if (phase == PHASE_COUNT && r7_valid && r7_take && r7_band == 5'(b)) begin
        count[b] <= count[b] + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Spine injector
  // --------------------------------------------------------------------------
  // A curve write takes a cycle whose pixel is not valid and has priority. A
  // coefficient beat that it displaces is read again from the memory, so the
  // record pipeline is flushed back to that record.
  logic curve_sent;
  logic curve_take;
  logic coef_ready;
  logic coef_take;
  logic fill_take;
  logic beat_take;
  logic spine_clk;

  assign curve_take = curve_req & ~curve_sent & ~pixel_valid;
  assign coef_ready = (phase == PHASE_LOAD) & r7_valid & r7_take & (r7_below | (r7_at & (quota_left != '0))) & ~line_start;
  assign flush      = coef_ready & curve_take;
  assign coef_take  = coef_ready & ~curve_take;
  assign fill_take  = (phase == PHASE_LOAD) & ~fill_done & ~coef_ready & ~curve_take & ~line_start;
  assign beat_take  = curve_take | coef_take | fill_take;

  logic [SPINE_W-1:0] curve_beat;
  logic [SPINE_W-1:0] coef_beat;

  always_comb begin
    curve_beat = '0;
    curve_beat[CURVE_VALUE_LSB +: 32] = curve_value;
    curve_beat[CURVE_ENTRY_LSB +: 8]  = curve_entry;
    curve_beat[CURVE_WIN_LSB   +: 2]  = curve_window;
  end

  always_comb begin
    coef_beat = '0;
    coef_beat[COEF_T_LSB   +: ACC_W]  = r7_t_line;
    coef_beat[COEF_D_LSB   +: ACC_W]  = r7_d_line;
    coef_beat[COEF_UX_LSB  +: UNIT_W] = r7_ux;
    coef_beat[COEF_UY_LSB  +: UNIT_W] = r7_uy;
    coef_beat[COEF_LEN_LSB +: LEN_W]  = r7_len;
    coef_beat[COEF_WIN_LSB +: 2]      = r7_address[7:6];
    coef_beat[COEF_CROSS_BIT]         = r7_cross;
    coef_beat[COEF_USE_BIT]           = 1'b1;
  end

  wmr_clock_gate u_gate_spine (.clk(clk_core), .enable(beat_take), .test_enable(scan_en), .gated_clk(spine_clk));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
      curve_ack   <= 1'b0;
      curve_sent  <= 1'b0;
    end else begin
      spine_valid <= beat_take;
      curve_ack   <= curve_take;
      curve_sent  <= curve_req & (curve_sent | curve_take);
    end
  end

  // unused slots carry in-use 0 and zero coefficients
  always_ff @(posedge spine_clk) begin
    spine_curve <= curve_take;
    spine_slot  <= curve_take ? '0 : (coef_take ? slot_next : fill_slot);
    spine_data  <= curve_take ? curve_beat : (coef_take ? coef_beat : '0);
  end

  // --------------------------------------------------------------------------
  // Preparation sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase            <= PHASE_IDLE;
      prepared         <= 1'b0;
      prepared_line    <= '0;
      prepared_enable  <= '0;
      prepared_reach   <= '0;
      event_slot_drop  <= 1'b0;
      event_cross_drop <= 1'b0;
    end else begin
      event_slot_drop  <= 1'b0;
      event_cross_drop <= 1'b0;

      if (line_start) begin
        phase    <= line_known ? PHASE_SETTLE : PHASE_IDLE;
        prepared <= 1'b0;
      end else begin
        case (phase)
          PHASE_SETTLE: begin
            if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
              phase <= PHASE_COUNT;
            end
          end
          PHASE_COUNT: begin
            if (issue_done && !pipeline_busy) begin
              phase <= PHASE_THRESHOLD;
            end
          end
          PHASE_THRESHOLD: begin
            if (search_over || search_band == 5'(BANDS - 1)) begin
              phase <= PHASE_LOAD;
            end
          end
          PHASE_LOAD: begin
            if (issue_done && !pipeline_busy && fill_done) begin
              phase            <= PHASE_DONE;
              prepared         <= 1'b1;
              prepared_line    <= line_target;
              prepared_enable  <= prep_enable;
              prepared_reach   <= prep_reach;
              event_slot_drop  <= threshold < 5'(BANDS);
              event_cross_drop <= threshold == '0;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // settings and bank of the active table, after the boundary has settled
  always_ff @(posedge clk_core) begin
    if (line_start) begin
      settle_count <= '0;
    end else if (phase == PHASE_SETTLE) begin
      settle_count <= settle_count + 1'b1;
      if (settle_count == 2'(SETTLE_CYCLES - 1)) begin
        read_bank   <= active_bank;
        prep_enable <= active_enable;
        prep_reach  <= active_reach;
      end
    end
  end

  // read address, rolled back by a flush
  always_ff @(posedge clk_core) begin
    if (phase == PHASE_SETTLE || (phase == PHASE_THRESHOLD && (search_over || search_band == 5'(BANDS - 1)))) begin
      issue_address <= '0;
    end else if (flush) begin
      issue_address <= {1'b0, r7_address};
    end else if (issue) begin
      issue_address <= issue_address + 1'b1;
    end
  end

  // threshold T, quota and slot counters
  always_ff @(posedge clk_core) begin
    if (phase == PHASE_COUNT) begin
      search_band  <= '0;
      search_total <= '0;
    end else if (phase == PHASE_THRESHOLD) begin
      search_band  <= search_band + 1'b1;
      search_total <= search_next[COUNT_W-1:0];
      slot_next    <= '0;
      if (search_over) begin
        threshold  <= search_band;
        quota_left <= SLOT_W'(SLOT_LIMIT - {1'b0, search_total});
        fill_slot  <= SLOT_W'(SLOTS);
      end else if (search_band == 5'(BANDS - 1)) begin
        threshold  <= 5'(BANDS);
        quota_left <= '0;
        fill_slot  <= SLOT_W'(search_next);
      end
    end else if (coef_take) begin
      slot_next <= slot_next + 1'b1;
      if (!r7_below) begin
        quota_left <= quota_left - 1'b1;
      end
    end else if (fill_take) begin
      fill_slot <= fill_slot + 1'b1;
    end
  end

endmodule
