// ============================================================================
// tb_sched.sv : line scheduler against its slot selection rule
// ============================================================================

module tb_sched;
  import wmr_pkg::*;

  localparam int RECORDS      = 256;
  localparam int PREP_LIMIT   = 2 * RECORDS + SLOTS + 32;
  localparam int FLUSH_CYCLES = 16;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                        clk_core = 1'b0;
  logic                        rst_n;
  logic                        line_start;
  logic                        line_known;
  logic [LINE_W-1:0]           line_number;
  logic                        pixel_valid;
  logic [LINE_W-1:0]           frame_lines;
  logic                        seg_write;
  logic [7:0]                  seg_address;
  logic [RECORD_W-1:0]         seg_data;
  logic                        active_bank;
  logic [WINDOWS-1:0]          active_enable;
  logic [WINDOWS*REACH_W-1:0]  active_reach;
  logic                        boundary;
  logic                        prepared;
  logic [LINE_W-1:0]           prepared_line;
  logic [WINDOWS-1:0]          prepared_enable;
  logic [WINDOWS*REACH_W-1:0]  prepared_reach;
  logic                        event_slot_drop;
  logic                        event_cross_drop;
  logic                        curve_req;
  logic [1:0]                  curve_window;
  logic [7:0]                  curve_entry;
  logic [31:0]                 curve_value;
  logic                        curve_ack;
  logic                        spine_valid;
  logic                        spine_curve;
  logic [SLOT_W-1:0]           spine_slot;
  logic [SPINE_W-1:0]          spine_data;

  always #1 clk_core = ~clk_core;

  wmr_sched u_sched (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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
    .spine_valid      (spine_valid),
    .spine_curve      (spine_curve),
    .spine_slot       (spine_slot),
    .spine_data       (spine_data)
  );

  // --------------------------------------------------------------------------
  // Table model of the flattener
  // --------------------------------------------------------------------------
  logic [RECORD_W-1:0]        table_bank [2][RECORDS];
  logic                       table_waiting;
  logic [WINDOWS-1:0]         waiting_enable;
  logic [WINDOWS*REACH_W-1:0] waiting_reach;
  int                         boundaries;

  always @(posedge clk_core) begin
    if (!rst_n) begin
      active_bank   <= 1'b0;
      active_enable <= '0;
      active_reach  <= '0;
      table_waiting <= 1'b0;
      boundaries    <= 0;
    end else if (boundary) begin
      boundaries <= boundaries + 1;
      if (table_waiting) begin
        active_bank   <= ~active_bank;
        active_enable <= waiting_enable;
        active_reach  <= waiting_reach;
        table_waiting <= 1'b0;
      end
    end
  end

  function automatic logic [RECORD_W-1:0] make_record(int line, int spread, int crossing);
    logic [RECORD_W-1:0] record;
    int                  y;
    int                  a;
    int                  b;

    y = 256 * line;
    if (crossing != 0) begin
      a = y - $urandom_range(spread);
      b = y + 1 + $urandom_range(spread);
    end else begin
      a = y - spread + int'($urandom_range(2 * spread));
      b = a + int'($urandom_range(spread / 4));
    end
    record = '0;
    record[REC_T0_LSB   +: ACC_W]    = {$urandom, $urandom};
    record[REC_D0_LSB   +: ACC_W]    = {$urandom, $urandom};
    record[REC_UX_LSB   +: UNIT_W]   = $urandom;
    record[REC_UY_LSB   +: UNIT_W]   = $urandom;
    record[REC_LEN_LSB  +: LEN_W]    = $urandom;
    record[REC_YMIN_LSB +: VERTEX_W] = VERTEX_W'(a);
    record[REC_YMAX_LSB +: VERTEX_W] = VERTEX_W'(b);
    return record;
  endfunction

  // fills the bank that is not active, as a flattener pass does
  task automatic write_table(int line, int spread, int cross_share, logic [WINDOWS-1:0] enable,
                             logic [WINDOWS*REACH_W-1:0] reach);
    logic bank;

    bank = ~active_bank;
    for (int r = 0; r < RECORDS; r++) begin
      table_bank[bank][r] = make_record(line, spread, int'($urandom_range(99) < cross_share));
      @(negedge clk_core);
      seg_write   = 1'b1;
      seg_address = 8'(r);
      seg_data    = table_bank[bank][r];
    end
    @(negedge clk_core);
    seg_write      = 1'b0;
    table_waiting  = 1'b1;
    waiting_enable = enable;
    waiting_reach  = reach;
  endtask

  // --------------------------------------------------------------------------
  // Reference selection
  // --------------------------------------------------------------------------
  logic [SPINE_W-1:0] expect_beat [SLOTS];
  int                 expect_threshold;

  function automatic int band_of(logic [RECORD_W-1:0] record, int line, int reach);
    longint y;
    longint ymin;
    longint ymax;
    longint dv;

    y    = 256 * line;
    ymin = longint'($signed(record[REC_YMIN_LSB +: VERTEX_W]));
    ymax = longint'($signed(record[REC_YMAX_LSB +: VERTEX_W]));
    if (ymin <= y && y < ymax) begin
      return 0;
    end
    dv = (y < ymin) ? ymin - y : y - ymax;
    if (dv < (longint'(1) << (reach + 8))) begin
      return 1 + int'(dv >> (reach + 4));
    end
    return -1;
  endfunction

  task automatic reference(int line, logic bank, logic [WINDOWS-1:0] enable,
                           logic [WINDOWS*REACH_W-1:0] reach);
    int     bands [RECORDS];
    int     counts [17];
    int     total;
    int     quota;
    int     slot;
    longint t_line;
    longint d_line;
    logic [RECORD_W-1:0] record;

    counts = '{default: 0};
    for (int r = 0; r < RECORDS; r++) begin
      bands[r] = -1;
      if (enable[r >> 6]) begin
        bands[r] = band_of(table_bank[bank][r], line, int'(reach[(r >> 6) * REACH_W +: REACH_W]));
        if (bands[r] >= 0) begin
          counts[bands[r]]++;
        end
      end
    end

    expect_threshold = 17;
    total = 0;
    for (int b = 0; b < 17; b++) begin
      total += counts[b];
      if (total > SLOTS) begin
        expect_threshold = b;
        break;
      end
    end
    quota = 0;
    if (expect_threshold <= 16) begin
      quota = SLOTS;
      for (int b = 0; b < expect_threshold; b++) begin
        quota -= counts[b];
      end
    end

    slot = 0;
    for (int r = 0; r < RECORDS; r++) begin
      if (bands[r] < 0 || bands[r] > expect_threshold) begin
        continue;
      end
      if (bands[r] == expect_threshold) begin
        if (quota == 0) begin
          continue;
        end
        quota--;
      end
      record = table_bank[bank][r];
      t_line = longint'($signed(record[REC_T0_LSB +: ACC_W])) + longint'(line) * longint'($signed(record[REC_UY_LSB +: UNIT_W]));
      d_line = longint'($signed(record[REC_D0_LSB +: ACC_W])) + longint'(line) * longint'($signed(record[REC_UX_LSB +: UNIT_W]));
      expect_beat[slot] = '0;
      expect_beat[slot][COEF_T_LSB   +: ACC_W]  = ACC_W'(t_line);
      expect_beat[slot][COEF_D_LSB   +: ACC_W]  = ACC_W'(d_line);
      expect_beat[slot][COEF_UX_LSB  +: UNIT_W] = record[REC_UX_LSB +: UNIT_W];
      expect_beat[slot][COEF_UY_LSB  +: UNIT_W] = record[REC_UY_LSB +: UNIT_W];
      expect_beat[slot][COEF_LEN_LSB +: LEN_W]  = record[REC_LEN_LSB +: LEN_W];
      expect_beat[slot][COEF_WIN_LSB +: 2]      = 2'(r >> 6);
      expect_beat[slot][COEF_CROSS_BIT]         = bands[r] == 0;
      expect_beat[slot][COEF_USE_BIT]           = 1'b1;
      slot++;
    end
    for (; slot < SLOTS; slot++) begin
      expect_beat[slot] = '0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Spine monitor
  // --------------------------------------------------------------------------
  logic [SPINE_W-1:0] got_beat  [SLOTS];
  int                 got_count [SLOTS];
  int                 errors;
  int                 curve_sent_count;
  int                 curve_acked;
  logic               start_before;
  logic               pixel_before;
  logic               curve_before;
  logic [41:0]        curve_fields_before;
  int                 prep_cycles;
  int                 prep_length;
  int                 prep_curves;
  int                 prep_flushes;
  int                 prep_worst;
  logic               slot_drop_seen;
  logic               cross_drop_seen;

  // inputs seen in the cycle before each edge
  always @(posedge clk_core) begin
    start_before        <= line_start;
    pixel_before        <= pixel_valid;
    curve_before        <= curve_req;
    curve_fields_before <= {curve_window, curve_entry, curve_value};
  end

  // Outputs are read at the clock edge, before the edge updates them, so each
  // beat is seen one cycle after the edge that loaded it.
  always @(posedge clk_core) begin
    if (rst_n) begin
      // Edges from the one that raised line_start to the one that raised
      // prepared. The previous line's prepared flag is still seen at the
      // first two edges.
      prep_cycles++;
      if (line_start) begin
        prep_cycles = 1;
        prep_length = -1;
      end else if (prepared && prep_length < 0 && prep_cycles > 2) begin
        prep_length = prep_cycles - 1;
      end
      if (u_sched.flush) begin
        prep_flushes++;
      end
      if (event_slot_drop) begin
        slot_drop_seen = 1'b1;
      end
      if (event_cross_drop) begin
        cross_drop_seen = 1'b1;
      end
      if (curve_ack !== (spine_valid && spine_curve)) begin
        $display("ERROR curve_ack %b without a curve beat", curve_ack);
        errors++;
      end
      if (spine_valid && spine_curve) begin
        curve_sent_count++;
        prep_curves++;
        if (pixel_before || !curve_before) begin
          $display("ERROR curve beat in a cycle with pixel %b request %b", pixel_before, curve_before);
          errors++;
        end
        if (spine_data[41:0] !== curve_fields_before || spine_data[SPINE_W-1:42] !== '0) begin
          $display("ERROR curve beat data %h", spine_data);
          errors++;
        end
      end else if (spine_valid) begin
        if (spine_slot >= SLOT_W'(SLOTS)) begin
          $display("ERROR beat for slot %0d", spine_slot);
          errors++;
        end else begin
          got_beat[spine_slot] = spine_data;
          got_count[spine_slot]++;
        end
      end

      // The scheduler registers the line start, so beats loaded from the edge
      // after the next one on belong to the new preparation.
      if (start_before) begin
        got_count       = '{default: 0};
        prep_curves     = 0;
        slot_drop_seen  = 1'b0;
        cross_drop_seen = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Curve write source
  // --------------------------------------------------------------------------
  int  curve_rate;
  int  curve_withdraw_rate;
  int  curve_requested;
  int  curve_withdrawn;

  initial begin
    curve_req    = 1'b0;
    curve_window = '0;
    curve_entry  = '0;
    curve_value  = '0;
    curve_requested = 0;
    curve_withdrawn = 0;
    forever begin
      @(negedge clk_core);
      if (!rst_n) begin
        curve_req = 1'b0;
      end else if (!curve_req) begin
        if (int'($urandom_range(999)) < curve_rate) begin
          curve_req    = 1'b1;
          curve_window = 2'($urandom);
          curve_entry  = 8'($urandom);
          curve_value  = $urandom;
          curve_requested++;
        end
      end else if (curve_ack) begin
        curve_req = 1'b0;
        curve_acked++;
        repeat (int'($urandom_range(3))) @(negedge clk_core);
      end else if (int'($urandom_range(999)) < curve_withdraw_rate) begin
        curve_req = 1'b0;
        curve_withdrawn++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line driver
  // --------------------------------------------------------------------------
  int pixel_rate;

  initial begin
    pixel_valid = 1'b0;
    forever begin
      @(negedge clk_core);
      pixel_valid = int'($urandom_range(99)) < pixel_rate;
    end
  end

  // one line start, then the preparation result is checked when it is held
  task automatic run_line(int number, logic known, int length, logic expect_done);
    int  target;
    logic bank;
    logic [WINDOWS-1:0]         enable;
    logic [WINDOWS*REACH_W-1:0] reach;
    int  waited;

    @(negedge clk_core);
    line_start  = 1'b1;
    line_known  = known;
    line_number = LINE_W'(number);
    target = (number + 1 < int'(frame_lines)) ? number + 1 : 0;
    @(negedge clk_core);
    line_start = 1'b0;

    // the previous line's prepared flag clears two edges after the line start
    repeat (2) @(negedge clk_core);
    waited = 3;
    while (!prepared && waited < length) begin
      @(negedge clk_core);
      waited++;
    end

    // one more cycle, so that the monitor has seen the drop events
    @(negedge clk_core);
    waited++;

    if (!known || !expect_done) begin
      if (prepared) begin
        $display("ERROR line %0d prepared when it should not be", number);
        errors++;
      end
    end else if (!prepared) begin
      $display("ERROR line %0d not prepared after %0d cycles", number, length);
      errors++;
    end else begin
      bank   = active_bank;
      enable = active_enable;
      reach  = active_reach;
      reference(target, bank, enable, reach);
      if (prepared_line != LINE_W'(target) || prepared_enable != enable || prepared_reach != reach) begin
        $display("ERROR prepared line %0d settings %h %h, expected %0d %h %h", prepared_line,
                 prepared_enable, prepared_reach, target, enable, reach);
        errors++;
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (got_count[k] != 1 || got_beat[k] !== expect_beat[k]) begin
          $display("ERROR line %0d slot %0d loaded %0d times, %h expected %h", target, k, got_count[k],
                   got_beat[k], expect_beat[k]);
          errors++;
        end
      end
      if (slot_drop_seen != (expect_threshold <= 16) || cross_drop_seen != (expect_threshold == 0)) begin
        $display("ERROR line %0d drop events %b %b for T = %0d", target, slot_drop_seen, cross_drop_seen,
                 expect_threshold);
        errors++;
      end
      if (prep_curves == 0 && prep_length > PREP_LIMIT) begin
        $display("ERROR line %0d took %0d cycles", target, prep_length);
        errors++;
      end
      if (prep_curves == 0 && prep_length > prep_worst) begin
        prep_worst = prep_length;
      end
      $display("line %0d T %0d cycles %0d curve beats %0d", target, expect_threshold, prep_length, prep_curves);
    end

    while (waited < length) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  initial begin
    int seed;
    int line;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    errors = 0;
    curve_sent_count = 0;
    curve_acked = 0;
    prep_flushes = 0;
    prep_worst = 0;
    curve_rate = 0;
    curve_withdraw_rate = 0;
    pixel_rate = 100;
    line_start = 1'b0;
    line_known = 1'b0;
    line_number = '0;
    frame_lines = 12'd2160;
    seg_write = 1'b0;
    seg_address = '0;
    seg_data = '0;
    rst_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;

    // no table yet: every slot unused
    run_line(0, 1'b0, 700, 1'b0);
    run_line(5, 1'b1, 700, 1'b1);

    // first table, taken at the boundary before line 0
    frame_lines = 12'd40;
    write_table(0, 4096, 10, 4'b1111, {4'd3, 4'd5, 4'd1, 4'd10});
    run_line(39, 1'b1, 700, 1'b1);
    if (boundaries != 1 || table_waiting) begin
      $display("ERROR table not taken at the boundary");
      errors++;
    end

    // fewer segments in reach than slots, more, and more crossing
    for (int k = 0; k < 3; k++) begin
      write_table(20 + k, (k == 0) ? 6000 : 2000, (k == 2) ? 40 : 5, 4'b1111, {4'd4, 4'd4, 4'd4, 4'd4});
      run_line(39, 1'b1, 700, 1'b1);
      for (line = 0; line < 3; line++) begin
        run_line(19 + k + line, 1'b1, 700, 1'b1);
      end
    end

    // few segments in reach, and a threshold in the outer bands
    write_table(300, 100000, 2, 4'b1111, {4'd4, 4'd4, 4'd4, 4'd4});
    run_line(39, 1'b1, 700, 1'b1);
    run_line(299, 1'b1, 700, 1'b1);
    write_table(300, 40000, 2, 4'b1111, {4'd6, 4'd6, 4'd6, 4'd6});
    run_line(39, 1'b1, 700, 1'b1);
    run_line(299, 1'b1, 700, 1'b1);
    write_table(300, 30000, 0, 4'b1110, {4'd6, 4'd6, 4'd6, 4'd6});
    run_line(39, 1'b1, 700, 1'b1);
    run_line(299, 1'b1, 700, 1'b1);

    // disabled windows and the largest line numbers
    frame_lines = 12'd4095;
    write_table(4090, 3000, 10, 4'b0101, {4'd2, 4'd7, 4'd9, 4'd6});
    run_line(4094, 1'b1, 700, 1'b1);
    run_line(4089, 1'b1, 700, 1'b1);
    run_line(4093, 1'b1, 700, 1'b1);

    // abandoned preparations
    frame_lines = 12'd100;
    write_table(50, 2000, 10, 4'b1111, {4'd5, 4'd5, 4'd5, 4'd5});
    run_line(99, 1'b1, 300, 1'b0);
    run_line(49, 1'b1, 20, 1'b0);
    run_line(49, 1'b1, 450, 1'b0);
    run_line(50, 1'b0, 100, 1'b0);
    run_line(49, 1'b1, 700, 1'b1);

    // paced pixels and curve writes, some withdrawn
    pixel_rate = 80;
    curve_rate = 100;
    curve_withdraw_rate = 20;
    for (line = 40; line < 70; line++) begin
      if (line % 10 == 0) begin
        write_table(line + 5, 1500 + 100 * (line % 7), 5 + line % 3 * 15, 4'(line), {4'd4, 4'd3, 4'd6, 4'd5});
        run_line(99, 1'b1, 1600, 1'b1);
      end
      run_line(line, 1'b1, 1600, 1'b1);
    end

    // gap-free pixels hold curve writes back
    pixel_rate = 100;
    run_line(70, 1'b1, 700, 1'b1);
    pixel_rate = 50;
    run_line(71, 1'b1, 1600, 1'b1);
    curve_rate = 0;
    repeat (20) @(negedge clk_core);

    $display("curve writes requested %0d sent %0d acknowledged %0d withdrawn %0d flushes %0d",
             curve_requested, curve_sent_count, curve_acked, curve_withdrawn, prep_flushes);
    $display("longest preparation without curve writes %0d cycles, limit %0d", prep_worst, PREP_LIMIT);
    if (curve_sent_count != curve_acked || curve_sent_count == 0 || prep_flushes == 0) begin
      $display("ERROR curve writes not exercised or not acknowledged once each");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_sched");
    end else begin
      $display("FAIL tb_sched with %0d errors", errors);
      $error("tb_sched failed");
    end
    $finish;
  end

endmodule
