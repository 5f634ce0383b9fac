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

  localparam int BANDS         = 17;
  localparam int COUNT_W       = 9;
  localparam int GAP_W         = VERTEX_W + 1;
  localparam int VERTICAL_W    = VERTEX_W;
  localparam int RECORD_USED   = REC_YMAX_LSB + VERTEX_W;
  localparam int SETTLE_CYCLES = 4;

  // preparation phases, one flag each; none is set while idle or prepared
  logic in_settle;
  logic in_count;
  logic in_threshold;
  logic in_load;

  // full adder row: {carry word, sum word}
  function automatic logic [2*ACC_W-1:0] compress(logic [ACC_W-1:0] a, logic [ACC_W-1:0] b, logic [ACC_W-1:0] c);
    logic [ACC_W-1:0] sum;
    logic [ACC_W-1:0] carry;

    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // --------------------------------------------------------------------------
  // Line to prepare
  // --------------------------------------------------------------------------
  // The line number is registered at the line start, and the line to prepare
  // follows in the first settling cycle.
  logic [LINE_W-1:0]          line_started;
  logic [LINE_W:0]            line_following;
  logic [LINE_W-1:0]          line_next;
  logic [LINE_W-1:0]          line_target;
  logic [2:0]                 settle_count;
  logic                       settle_first;
  logic                       read_bank;
  logic [WINDOWS-1:0]         prep_enable;
  logic [WINDOWS*REACH_W-1:0] prep_reach;

  logic                       frame_last;

  // y + 1 is never 0, so line 0 is prepared exactly when the frame ends
  assign line_following = {1'b0, line_started} + 1'b1;
  assign frame_last     = line_following >= {1'b0, frame_lines};
  assign line_next      = frame_last ? '0 : line_following[LINE_W-1:0];
  assign settle_first   = in_settle & (settle_count == '0);

  // The line start is registered once here, so that its fanout into the
  // pipeline starts from a local register.
  logic restart;
  logic restart_known;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= line_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (line_start) begin
      line_started  <= line_number;
      restart_known <= line_known;
    end
  end

  always_ff @(posedge clk_core) begin
    if (settle_first) begin
      line_target <= line_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      boundary <= 1'b0;
    end else begin
      boundary <= settle_first & ~restart & frame_last;
    end
  end

  // --------------------------------------------------------------------------
  // Record pipeline control
  // --------------------------------------------------------------------------
  // r0 is the memory request, r2 the wrapper's read data, r8 the last stage.
  logic [8:0] issue_address;
  logic       issue;
  logic       issue_done;
  logic       flush;
  logic       pipeline_busy;

  logic       r0_valid, r1_valid, r2_valid, r3_valid, r4_valid, r5_valid, r6_valid, r7_valid, r8_valid;
  logic [7:0] r0_address, r1_address, r2_address, r3_address, r4_address, r5_address, r6_address, r7_address, r8_address;

  assign issue_done    = issue_address[8];
  assign issue         = (in_count | in_load) & ~issue_done & ~flush & ~restart;
  assign pipeline_busy = r0_valid | r1_valid | r2_valid | r3_valid | r4_valid | r5_valid | r6_valid | r7_valid | r8_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n || restart || flush) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
      r7_valid <= 1'b0;
      r8_valid <= 1'b0;
    end else begin
      r0_valid <= issue;
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
      r6_valid <= r5_valid;
      r7_valid <= r6_valid;
      r8_valid <= r7_valid;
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
    r8_address <= r7_address;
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
  // Stage clocks
  // --------------------------------------------------------------------------
  logic r4_clk;
  logic r5_clk;
  logic r6_clk;
  logic r7_clk;
  logic r8_clk;

  wmr_clock_gate u_gate_r4 (.clk(clk_core), .enable(r3_valid), .test_enable(scan_en), .gated_clk(r4_clk));
  wmr_clock_gate u_gate_r5 (.clk(clk_core), .enable(r4_valid), .test_enable(scan_en), .gated_clk(r5_clk));
  wmr_clock_gate u_gate_r6 (.clk(clk_core), .enable(r5_valid), .test_enable(scan_en), .gated_clk(r6_clk));
  wmr_clock_gate u_gate_r7 (.clk(clk_core), .enable(r6_valid), .test_enable(scan_en), .gated_clk(r7_clk));
  wmr_clock_gate u_gate_r8 (.clk(clk_core), .enable(r7_valid), .test_enable(scan_en), .gated_clk(r8_clk));

  // --------------------------------------------------------------------------
  // Line coefficients, stages r4 to r8
  // --------------------------------------------------------------------------
  // t_line = t0 + p * uy and d_line = d0 + p * ux, modulo 2^33. The line
  // number is Booth recoded once a preparation into seven radix-4 digits.
  // Each digit selects 0, 1 or 2 times the step, inverted for a negative
  // digit, and the ones that complete those negations form one more row.
  // Full adder rows reduce the nine rows to four words in r4 and to a sum
  // and a carry word in r5. Stages r6 to r8 add the two words eleven bits a
  // stage, because a full-width carry chain does not fit one cycle.
  localparam int DIGITS = LINE_W / 2 + 1;
  localparam int ROWS   = DIGITS + 2;
  localparam int CHUNK  = ACC_W / 3;

  logic [DIGITS-1:0] booth_one;
  logic [DIGITS-1:0] booth_two;
  logic [DIGITS-1:0] booth_negative;
  logic [ACC_W-1:0]  booth_ones;
  logic [LINE_W+2:0] booth_bits;

  // p with a 0 below bit 0 and two 0s above bit 11
  assign booth_bits = {2'b00, line_target, 1'b0};

  always_ff @(posedge clk_core) begin
    if (in_settle) begin
      for (int j = 0; j < DIGITS; j++) begin
        booth_one[j]      <= booth_bits[2*j+1] ^ booth_bits[2*j];
        booth_two[j]      <= (booth_bits[2*j+2] & ~booth_bits[2*j+1] & ~booth_bits[2*j])
                           | (~booth_bits[2*j+2] & booth_bits[2*j+1] & booth_bits[2*j]);
        booth_negative[j] <= booth_bits[2*j+2] & ~(booth_bits[2*j+1] & booth_bits[2*j]);
      end
    end
  end

  always_comb begin
    booth_ones = '0;
    for (int j = 0; j < DIGITS; j++) begin
      booth_ones[2*j] = booth_negative[j];
    end
  end

  logic [ACC_W-1:0]  coef_base [2];
  logic [UNIT_W-1:0] coef_step [2];
  logic [ACC_W-1:0]  r8_line_word [2];

  assign coef_base[0] = r3_t0;
  assign coef_base[1] = r3_d0;
  assign coef_step[0] = r3_uy;
  assign coef_step[1] = r3_ux;

  for (genvar c = 0; c < 2; c++) begin : g_coef
    logic [ACC_W-1:0] row    [ROWS];
    logic [ACC_W-1:0] second [6];
    logic [ACC_W-1:0] third  [4];
    logic [ACC_W-1:0] fourth [3];
    logic [ACC_W-1:0] step_wide;

    logic [ACC_W-1:0]       r4_word [4];
    logic [ACC_W-1:0]       r5_sum;
    logic [ACC_W-1:0]       r5_carry;
    logic [CHUNK:0]         r6_low;
    logic [ACC_W-1:CHUNK]   r6_sum;
    logic [ACC_W-1:CHUNK]   r6_carry;
    logic [CHUNK-1:0]       r7_low;
    logic [CHUNK:0]         r7_middle;
    logic [ACC_W-1:2*CHUNK] r7_sum;
    logic [ACC_W-1:2*CHUNK] r7_carry;

    assign step_wide = ACC_W'($signed(coef_step[c]));

    // digit rows, the negation ones and the base
    for (genvar j = 0; j < DIGITS; j++) begin : g_row
      logic [ACC_W-1:0] multiple;

      assign multiple = booth_two[j] ? (step_wide << 1) : (booth_one[j] ? step_wide : '0);
      assign row[j]   = (multiple ^ {ACC_W{booth_negative[j]}}) << (2 * j);
    end
    assign row[DIGITS]     = booth_ones;
    assign row[DIGITS + 1] = coef_base[c];

    // 9 rows to 6 and 4
    always_comb begin
      for (int i = 0; i < 3; i++) begin
        {second[2*i+1], second[2*i]} = compress(row[3*i], row[3*i+1], row[3*i+2]);
      end
      for (int i = 0; i < 2; i++) begin
        {third[2*i+1], third[2*i]} = compress(second[3*i], second[3*i+1], second[3*i+2]);
      end
    end

    always_ff @(posedge r4_clk) begin
      r4_word <= third;
    end

    // 4 words to 3 and 2
    always_comb begin
      {fourth[1], fourth[0]} = compress(r4_word[0], r4_word[1], r4_word[2]);
      fourth[2] = r4_word[3];
    end

    always_ff @(posedge r5_clk) begin
      {r5_carry, r5_sum} <= compress(fourth[0], fourth[1], fourth[2]);
    end

    // carry chain in three pieces
    always_ff @(posedge r6_clk) begin
      r6_low   <= {1'b0, r5_sum[CHUNK-1:0]} + {1'b0, r5_carry[CHUNK-1:0]};
      r6_sum   <= r5_sum[ACC_W-1:CHUNK];
      r6_carry <= r5_carry[ACC_W-1:CHUNK];
    end

    always_ff @(posedge r7_clk) begin
      r7_low    <= r6_low[CHUNK-1:0];
      r7_middle <= {1'b0, r6_sum[2*CHUNK-1:CHUNK]} + {1'b0, r6_carry[2*CHUNK-1:CHUNK]} + (CHUNK + 1)'(r6_low[CHUNK]);
      r7_sum    <= r6_sum[ACC_W-1:2*CHUNK];
      r7_carry  <= r6_carry[ACC_W-1:2*CHUNK];
    end

    always_ff @(posedge r8_clk) begin
      r8_line_word[c] <= {r7_sum + r7_carry + CHUNK'(r7_middle[CHUNK]), r7_middle[CHUNK-1:0], r7_low};
    end
  end

  // --------------------------------------------------------------------------
  // Stage r4, vertical gaps and reach
  // --------------------------------------------------------------------------
  logic                      r4_take;
  logic [REACH_W-1:0]        r4_reach;
  logic signed [GAP_W-1:0]   r4_ymin_gap;
  logic signed [GAP_W-1:0]   r4_ymax_gap;
  logic [UNIT_W-1:0]         r4_ux;
  logic [UNIT_W-1:0]         r4_uy;
  logic [LEN_W-1:0]          r4_len;

  logic signed [GAP_W-1:0]   line_y;
  logic [1:0]                r3_window;

  assign line_y    = $signed({5'b0, line_target, 8'b0});
  assign r3_window = r3_address[7:6];

  always_ff @(posedge r4_clk) begin
    r4_ymin_gap <= $signed({r3_ymin[VERTEX_W-1], r3_ymin}) - line_y;
    r4_ymax_gap <= line_y - $signed({r3_ymax[VERTEX_W-1], r3_ymax});
    r4_take     <= prep_enable[r3_window];
    r4_reach    <= prep_reach[r3_window*REACH_W +: REACH_W];
    r4_ux       <= r3_ux;
    r4_uy       <= r3_uy;
    r4_len      <= r3_len;
  end

  // --------------------------------------------------------------------------
  // Stage r5, vertical distance and reach decode
  // --------------------------------------------------------------------------
  logic                      r5_cross;
  logic [VERTICAL_W-1:0]     r5_distance;
  logic                      r5_take;
  logic [(1<<REACH_W)-1:0]   r5_reach_select;
  logic [VERTICAL_W-1:0]     r5_reach_mask;
  logic [UNIT_W-1:0]         r5_ux;
  logic [UNIT_W-1:0]         r5_uy;
  logic [LEN_W-1:0]          r5_len;

  logic line_above_ymin;
  logic line_below_ymax;

  // line_above_ymin: ymin <= Y, line_below_ymax: Y < ymax
  assign line_above_ymin = r4_ymin_gap[GAP_W-1] | (r4_ymin_gap == '0);
  assign line_below_ymax = r4_ymax_gap[GAP_W-1];

  always_ff @(posedge r5_clk) begin
    r5_cross    <= line_above_ymin & line_below_ymax;
    r5_distance <= line_above_ymin ? VERTICAL_W'(r4_ymax_gap) : VERTICAL_W'(r4_ymin_gap);
    r5_take     <= r4_take;
    r5_ux       <= r4_ux;
    r5_uy       <= r4_uy;
    r5_len      <= r4_len;
  end

  // one-hot reach and the distance bits at or above 2^(R + 8)
  for (genvar i = 0; i < (1 << REACH_W); i++) begin : g_reach_select
    always_ff @(posedge r5_clk) begin
      r5_reach_select[i] <= r4_reach == REACH_W'(i);
    end
  end

  for (genvar i = 0; i < VERTICAL_W; i++) begin : g_reach_mask
    always_ff @(posedge r5_clk) begin
      r5_reach_mask[i] <= i >= int'(r4_reach) + 8;
    end
  end

  // --------------------------------------------------------------------------
  // Stage r6, reach test and band index
  // --------------------------------------------------------------------------
  logic              r6_cross;
  logic              r6_take;
  logic              r6_in_reach;
  logic [3:0]        r6_band_index;
  logic [UNIT_W-1:0] r6_ux;
  logic [UNIT_W-1:0] r6_uy;
  logic [LEN_W-1:0]  r6_len;

  // band index (dv >> (R + 4)) & 15, selected by the one-hot reach
  logic [3:0] band_index;

  always_comb begin
    band_index = '0;
    for (int i = 0; i < (1 << REACH_W); i++) begin
      band_index = band_index | ({4{r5_reach_select[i]}} & r5_distance[i+4 +: 4]);
    end
  end

  always_ff @(posedge r6_clk) begin
    r6_cross      <= r5_cross;
    r6_take       <= r5_take;
    r6_in_reach   <= (r5_distance & r5_reach_mask) == '0;
    r6_band_index <= band_index;
    r6_ux         <= r5_ux;
    r6_uy         <= r5_uy;
    r6_len        <= r5_len;
  end

  // --------------------------------------------------------------------------
  // Stage r7, band and band test
  // --------------------------------------------------------------------------
  logic              r7_cross;
  logic              r7_take;
  logic [4:0]        r7_band;
  logic              r7_below;
  logic              r7_at;
  logic [UNIT_W-1:0] r7_ux;
  logic [UNIT_W-1:0] r7_uy;
  logic [LEN_W-1:0]  r7_len;

  logic [4:0] threshold;
  logic [4:0] band;

  assign band = r6_cross ? 5'd0 : {1'b0, r6_band_index} + 5'd1;

  always_ff @(posedge r7_clk) begin
    r7_cross <= r6_cross;
    r7_take  <= r6_take & (r6_cross | r6_in_reach);
    r7_band  <= band;
    r7_below <= band < threshold;
    r7_at    <= band == threshold;
    r7_ux    <= r6_ux;
    r7_uy    <= r6_uy;
    r7_len   <= r6_len;
  end

  // --------------------------------------------------------------------------
  // Stage r8, beat candidate
  // --------------------------------------------------------------------------
  logic               r8_cross;
  logic               r8_take;
  logic [4:0]         r8_band;
  logic               r8_below;
  logic               r8_at;
  logic [ACC_W-1:0]   r8_t_line;
  logic [ACC_W-1:0]   r8_d_line;
  logic [UNIT_W-1:0]  r8_ux;
  logic [UNIT_W-1:0]  r8_uy;
  logic [LEN_W-1:0]   r8_len;

  assign r8_t_line = r8_line_word[0];
  assign r8_d_line = r8_line_word[1];

  always_ff @(posedge r8_clk) begin
    r8_cross <= r7_cross;
    r8_take  <= r7_take;
    r8_band  <= r7_band;
    r8_below <= r7_below;
    r8_at    <= r7_at;
    r8_ux    <= r7_ux;
    r8_uy    <= r7_uy;
    r8_len   <= r7_len;
  end

  // --------------------------------------------------------------------------
  // Band counts and threshold search
  // --------------------------------------------------------------------------
  // The search shifts the counts down one band a cycle, so it only ever reads
  // count[0]. It keeps the slots still free, so that the test for T is a
  // compare and the quota is the free count at T.
  logic [COUNT_W-1:0] count [BANDS];
  logic [4:0]         search_band;
  logic [SLOT_W-1:0]  search_room;
  logic [COUNT_W-1:0] search_total;
  logic [COUNT_W-1:0] search_next;
  logic               search_over;
  logic               search_last;
  logic [SLOT_W-1:0]  quota_left;
  logic [SLOT_W-1:0]  slot_next;
  logic [SLOT_W-1:0]  fill_slot;
  logic               fill_done;

  assign search_next = search_total + count[0];
  assign search_over = count[0] > COUNT_W'(search_room);
  assign search_last = search_over | (search_band == 5'(BANDS - 1));
  assign fill_done   = fill_slot == SLOT_W'(SLOTS);

  for (genvar b = 0; b < BANDS; b++) begin : g_count
    always_ff @(posedge clk_core) begin
      if (in_settle) begin
        count[b] <= '0;
      end else if (in_threshold) begin
        count[b] <= (b == BANDS - 1) ? '0 : count[(b + 1) % BANDS];
      end else if (in_count && r8_valid && r8_take && r8_band == 5'(b)) begin
        count[b] <= count[b] + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Spine injector
  // --------------------------------------------------------------------------
  // A curve write takes a cycle whose pixel is not valid and has priority. A
  // coefficient beat that it displaces is read again from the memory, so the
  // record pipeline is flushed back to that record. A restart only clears
  // spine_valid, because the counters it leaves behind are set up again
  // before the next pass.
  logic curve_sent;
  logic curve_take;
  logic coef_ready;
  logic coef_take;
  logic fill_take;
  logic beat_take;
  logic spine_clk;

  assign curve_take = curve_req & ~curve_sent & ~pixel_valid;
  assign coef_ready = in_load & r8_valid & r8_take & (r8_below | (r8_at & (quota_left != '0)));
  assign flush      = coef_ready & curve_take;
  assign coef_take  = coef_ready & ~curve_take;
  assign fill_take  = in_load & ~fill_done & ~coef_ready & ~curve_take;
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
    coef_beat[COEF_T_LSB   +: ACC_W]  = r8_t_line;
    coef_beat[COEF_D_LSB   +: ACC_W]  = r8_d_line;
    coef_beat[COEF_UX_LSB  +: UNIT_W] = r8_ux;
    coef_beat[COEF_UY_LSB  +: UNIT_W] = r8_uy;
    coef_beat[COEF_LEN_LSB +: LEN_W]  = r8_len;
    coef_beat[COEF_WIN_LSB +: 2]      = r8_address[7:6];
    coef_beat[COEF_CROSS_BIT]         = r8_cross;
    coef_beat[COEF_USE_BIT]           = 1'b1;
  end

  wmr_clock_gate u_gate_spine (.clk(clk_core), .enable(beat_take), .test_enable(scan_en), .gated_clk(spine_clk));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
      curve_ack   <= 1'b0;
      curve_sent  <= 1'b0;
    end else begin
      spine_valid <= curve_take | ((coef_take | fill_take) & ~restart);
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
  logic settle_end;
  logic count_end;
  logic load_end;

  assign settle_end = settle_count == 3'(SETTLE_CYCLES - 1);
  assign count_end  = issue_done & ~pipeline_busy;
  assign load_end   = issue_done & ~pipeline_busy & fill_done;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_settle    <= 1'b0;
      in_count     <= 1'b0;
      in_threshold <= 1'b0;
      in_load      <= 1'b0;
    end else if (restart) begin
      in_settle    <= restart_known;
      in_count     <= 1'b0;
      in_threshold <= 1'b0;
      in_load      <= 1'b0;
    end else begin
      in_settle    <= in_settle & ~settle_end;
      in_count     <= (in_count & ~count_end) | (in_settle & settle_end);
      in_threshold <= (in_threshold & ~search_last) | (in_count & count_end);
      in_load      <= (in_load & ~load_end) | (in_threshold & search_last);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      prepared         <= 1'b0;
      prepared_line    <= '0;
      prepared_enable  <= '0;
      prepared_reach   <= '0;
      event_slot_drop  <= 1'b0;
      event_cross_drop <= 1'b0;
    end else begin
      event_slot_drop  <= 1'b0;
      event_cross_drop <= 1'b0;
      if (restart) begin
        prepared <= 1'b0;
      end else if (in_load && load_end) begin
        prepared         <= 1'b1;
        prepared_line    <= line_target;
        prepared_enable  <= prep_enable;
        prepared_reach   <= prep_reach;
        event_slot_drop  <= threshold < 5'(BANDS);
        event_cross_drop <= threshold == '0;
      end
    end
  end

  // settings and bank of the active table, after the boundary has settled
  always_ff @(posedge clk_core) begin
    if (restart) begin
      settle_count <= '0;
    end else if (in_settle) begin
      settle_count <= settle_count + 1'b1;
      if (settle_end) begin
        read_bank   <= active_bank;
        prep_enable <= active_enable;
        prep_reach  <= active_reach;
      end
    end
  end

  // read address, rolled back by a flush
  always_ff @(posedge clk_core) begin
    if (in_settle || in_threshold) begin
      issue_address <= '0;
    end else if (flush) begin
      issue_address <= {1'b0, r8_address};
    end else if (issue) begin
      issue_address <= issue_address + 1'b1;
    end
  end

  // threshold T, quota and slot counters
  always_ff @(posedge clk_core) begin
    if (in_count) begin
      search_band  <= '0;
      search_room  <= SLOT_W'(SLOTS);
      search_total <= '0;
    end else if (in_threshold) begin
      search_band  <= search_band + 1'b1;
      search_room  <= search_room - SLOT_W'(count[0]);
      search_total <= search_next;
      slot_next    <= '0;
      if (search_over) begin
        threshold  <= search_band;
        quota_left <= search_room;
        fill_slot  <= SLOT_W'(SLOTS);
      end else if (search_band == 5'(BANDS - 1)) begin
        threshold  <= 5'(BANDS);
        quota_left <= '0;
        fill_slot  <= SLOT_W'(search_next);
      end
    end else if (coef_take) begin
      slot_next <= slot_next + 1'b1;
      if (!r8_below) begin
        quota_left <= quota_left - 1'b1;
      end
    end else if (fill_take) begin
      fill_slot <= fill_slot + 1'b1;
    end
  end

endmodule
