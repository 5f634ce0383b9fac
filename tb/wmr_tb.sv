// ============================================================================
// wmr_tb.sv : self-checking top-level testbench
// ============================================================================

module wmr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wmr_pkg::*;
  import wmr_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  localparam int HISTORY       = 64;
  localparam int RESET_SETTLE  = 4;       // idle input cycles after a core reset
  localparam int STALL_CYCLES  = 60000;
  localparam int ERROR_LIMIT   = 10;
  localparam real ACK_LIMIT_NS  = 40000.0;
  localparam real POLL_LIMIT_NS = 100000.0;

  string test_name  = "";
  string case_path  = "";
  string pace_name  = "full";
  int    pace_mode  = 0;                  // 0 full, 1 four in five, 2 random
  int    seed       = 1;
  real   period_ns  = 0.673;
  real   cfg_period_ns = 5.0;
  int    timeout_us = 2000;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  int   core_edge = 0;
  int   cfg_edge  = 0;

  // rst_cfg_n is asserted alone by the register side, or with rst_core_n by
  // the video side, so each side drives its own term.
  logic rst_core_n      = 1'b0;
  logic rst_cfg_port_n  = 1'b0;
  logic rst_cfg_video_n = 1'b0;
  wire  rst_cfg_n       = rst_cfg_port_n & rst_cfg_video_n;

  logic                         vin_valid = 1'b0;
  logic                         vin_sof   = 1'b0;
  logic                         vin_eol   = 1'b0;
  logic [VIDEO_W-1:0]           vin_data  = '0;
  logic                         vout_valid;
  logic                         vout_sof;
  logic                         vout_eol;
  logic [VIDEO_W-1:0]           vout_data;
  logic [WINDOWS*ALPHA_W-1:0]   vout_alpha;

  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [15:0] cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  wmr dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .vin_valid  (vin_valid),
    .vin_sof    (vin_sof),
    .vin_eol    (vin_eol),
    .vin_data   (vin_data),
    .vout_valid (vout_valid),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .vout_data  (vout_data),
    .vout_alpha (vout_alpha),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always @(posedge clk_core) core_edge <= core_edge + 1;
  always @(posedge clk_cfg)  cfg_edge  <= cfg_edge + 1;

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  // directed frames: lines a frame, pixels a line, idle cycles after a line
  localparam int DIRECTED_LINES = 2;
  localparam int DIRECTED_WIDTH = 700;
  localparam int DIRECTED_GAP   = 60;

  int error_count         = 0;
  int progress            = 0;
  bit finishing           = 1'b0;
  int input_pixels        = 0;
  int output_pixels       = 0;
  int alphas_checked      = 0;
  int latency_count       = 0;
  int latency_min         = 0;
  int latency_max         = 0;
  int first_output_edge   = 0;
  int last_output_edge    = 0;
  real first_output_ns    = 0.0;
  real last_output_ns     = 0.0;
  int transfers           = 0;
  int core_reset_edge     = 0;
  int core_release_edge   = 0;
  bit core_in_reset       = 1'b1;
  int settle_until        = 0;
  int four_count          = 0;
  bit video_done          = 1'b0;
  bit register_done       = 1'b0;
  int cfg_reset_requests[$];
  int cfg_resets_done     = 0;
  int cfg_reset_edge      = 0;
  int video_barriers      = 0;
  int register_barriers   = 0;
  int barriers_done       = 0;
  int lines_started       = 0;
  int frames_sent         = 0;
  real last_ack_ns        = 0.0;
  real core_release_ns    = 0.0;

  // Alphas of the directed rectangle: window 0 inside and outside, others 0.
  localparam int          RECT_LEFT   = 100;       // pixels 101 to 400 inside
  localparam int          RECT_RIGHT  = 400;
  localparam logic [11:0] INNER_ALPHA = 12'hA00;
  localparam logic [11:0] OUTER_ALPHA = 12'h155;

  function automatic logic [WINDOWS*ALPHA_W-1:0] rectangle_alpha(int x);
    logic [WINDOWS*ALPHA_W-1:0] alpha;
    alpha = '0;
    alpha[ALPHA_W-1:0] = (x > RECT_LEFT && x <= RECT_RIGHT) ? INNER_ALPHA : OUTER_ALPHA;
    return alpha;
  endfunction

  // --------------------------------------------------------------------------
  // Errors and progress
  // --------------------------------------------------------------------------

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    $display("SUMMARY test %s pace %s seed %0d: %0d input pixels, %0d output pixels, %0d alphas checked, %0d register transfers, %0d errors",
             test_name, pace_name, seed, input_pixels, output_pixels, alphas_checked, transfers, error_count);
    if (latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        $display("NOTE latency ranged from %0d to %0d cycles", latency_min, latency_max);
    end else begin
      $display("ERROR no output pixel was measured");
      error_count++;
    end
    if (output_pixels > 1) begin
      real span_ns;
      span_ns = real'(last_output_edge - first_output_edge + 1) * period_ns;
      $display("FIGURE pixel_rate_mpps %0.1f", real'(output_pixels) * 1000.0 / span_ns);
      $display("FIGURE video_start_ns %0d", int'(first_output_ns));
      $display("FIGURE video_end_ns %0d", int'(last_output_ns));
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void report_error(string message);
    if (finishing) return;
    error_count++;
    $display("ERROR %0t core cycle %0d cfg cycle %0d: %s", $realtime, core_edge, cfg_edge, message);
  endfunction

  always @(negedge clk_core) begin
    if (error_count >= ERROR_LIMIT) begin
      $display("ERROR limit of %0d errors reached, run stopped", ERROR_LIMIT);
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // Separate generators keep the video data independent of register pacing.
  logic [31:0] video_state    = 32'h1;
  logic [31:0] register_state = 32'h2;

  function automatic logic [31:0] step_random(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] video_random();
    video_state = step_random(video_state);
    return video_state;
  endfunction

  function automatic logic [31:0] register_random();
    register_state = step_random(register_state);
    return register_state;
  endfunction

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------
  command_t video_commands[$];
  command_t register_commands[$];
  expect_t  expected[$];
  bit       video_mark[int];
  bit       register_mark[int];

  function automatic command_t make_command(byte kind, logic [63:0] a = 0, logic [63:0] b = 0,
                                            logic [63:0] c = 0, logic [47:0] alpha = 0);
    command_t command;
    command.kind  = kind;
    command.a     = a[31:0];
    command.b     = b[31:0];
    command.c     = c[31:0];
    command.alpha = alpha;
    return command;
  endfunction

  task automatic read_case(string path);
    int    fd;
    int    line_number;
    string line;
    string words[$];
    logic [63:0] n [4];
    bit    ok;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("case file %s cannot be opened", path));
      finish_run();
    end
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      line_number++;
      split_words(line, words);
      if (words.size() == 0) continue;
      ok = 1'b1;
      for (int i = 0; i < 4; i++) n[i] = '0;

      // numeric fields follow one keyword (EXP, RST, END) or two (REG, VID)
      if (words[0] == "REG" || words[0] == "VID") begin
        if (words.size() < 2 || words[1].len() != 1) ok = 1'b0;
        for (int i = 2; i < words.size() && i < 6; i++) ok &= parse_hex(words[i], n[i-2]);
      end else begin
        for (int i = 1; i < words.size() && i < 5; i++) ok &= parse_hex(words[i], n[i-1]);
      end

      if (!ok) begin
        report_error($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
      end else if (words[0] == "REG" && words[1] == "W" && words.size() == 4) begin
        register_commands.push_back(make_command("W", n[0], n[1]));
      end else if (words[0] == "REG" && words[1] == "C" && words.size() == 5) begin
        register_commands.push_back(make_command("C", n[0], n[1], n[2]));
      end else if (words[0] == "REG" && words[1] == "P" && words.size() == 5) begin
        register_commands.push_back(make_command("P", n[0], n[1], n[2]));
      end else if (words[0] == "REG" && words[1] == "M" && words.size() == 3) begin
        register_commands.push_back(make_command("M", n[0]));
      end else if (words[0] == "REG" && words[1] == "A" && words.size() == 3) begin
        register_commands.push_back(make_command("A", n[0]));
      end else if (words[0] == "VID" && (words[1] == "L" || words[1] == "X" || words[1] == "N") && words.size() == 5) begin
        video_commands.push_back(make_command(words[1].getc(0), n[0], n[1], n[2]));
      end else if (words[0] == "VID" && words[1] == "G" && words.size() == 3) begin
        video_commands.push_back(make_command("G", n[0]));
      end else if (words[0] == "VID" && words[1] == "M" && words.size() == 3) begin
        video_commands.push_back(make_command("M", n[0]));
      end else if (words[0] == "VID" && words[1] == "A" && words.size() == 3) begin
        video_commands.push_back(make_command("A", n[0]));
      end else if (words[0] == "EXP" && words.size() == 3) begin
        expected.push_back('{count: n[0][31:0], alpha: n[1][47:0]});
      end else if (words[0] == "RST" && words.size() == 4) begin
        video_commands.push_back(make_command("R", n[0], n[1], n[2]));
        register_commands.push_back(make_command("R", n[0], n[1], n[2]));
      end else if (words[0] == "END" && words.size() == 1) begin
        video_commands.push_back(make_command("E"));
        register_commands.push_back(make_command("E"));
        break;
      end else begin
        report_error($sformatf("%s line %0d is not a command: %s", path, line_number, line));
      end
    end
    $fclose(fd);
    if (video_commands.size() == 0 || video_commands[$].kind != "E")
      report_error($sformatf("%s has no END", path));
  endtask

  // --------------------------------------------------------------------------
  // Video driver
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0]              sample_edge;
    logic                     valid;
    logic                     sof;
    logic                     eol;
    logic [VIDEO_W-1:0]       data;
    logic                     check;
    logic [WINDOWS*ALPHA_W-1:0] alpha;
  } sample_t;

  typedef struct packed {
    logic [31:0]        sample_edge;
    logic [VIDEO_W-1:0] data;
  } sent_t;

  sample_t history [HISTORY];
  sent_t   sent[$];

  real core_reset_ns = 0.0;

  typedef struct packed {
    logic [31:0] cycles;
    logic        core;
    logic        cfg;
  } reset_request_t;

  reset_request_t reset_requests[$];
  int             resets_done = 0;

  // Sets the input port for the next rising edge and records it.
  function automatic void drive_now(bit valid, bit sof, bit eol, logic [VIDEO_W-1:0] data,
                                    bit check, logic [WINDOWS*ALPHA_W-1:0] alpha);
    int sample;
    logic [31:0] junk;

    sample = core_edge + 1;
    junk   = video_random();
    if (valid) begin
      vin_valid = 1'b1;
      vin_sof   = sof;
      vin_eol   = eol;
      vin_data  = data;
      sent.push_back('{sample_edge: sample, data: data});
      input_pixels++;
      progress++;
    end else begin
      // sof, eol and data carry noise where valid is 0
      vin_valid = 1'b0;
      vin_sof   = junk[0];
      vin_eol   = junk[1];
      vin_data  = {junk[31:28], junk};
    end
    history[sample % HISTORY] = '{sample_edge: sample, valid: valid, sof: sof & valid, eol: eol & valid,
                                  data: valid ? data : '0, check: check, alpha: alpha};
  endfunction

  // Core reset, alone or with the register-port reset, or the register-port
  // reset alone, counted in cycles of the clock of the reset domain.
  task automatic do_reset(reset_request_t request);
    drive_now(1'b0, 1'b0, 1'b0, '0, 1'b0, '0);
    if (request.core) begin
      rst_core_n          = 1'b0;
      core_in_reset       = 1'b1;
      core_reset_edge     = core_edge;
      core_reset_ns       = $realtime;
      if (request.cfg) rst_cfg_video_n = 1'b0;
      repeat (request.cycles) begin
        @(negedge clk_core);
        drive_now(1'b0, 1'b0, 1'b0, '0, 1'b0, '0);
      end
      rst_core_n        = 1'b1;
      rst_cfg_video_n   = 1'b1;
      core_in_reset     = 1'b0;
      core_release_edge = core_edge;
      core_release_ns   = $realtime;
      settle_until      = core_edge + 1 + RESET_SETTLE;
    end else if (request.cfg) begin
      int done_before;
      done_before = cfg_resets_done;
      cfg_reset_requests.push_back(request.cycles);
      while (cfg_resets_done == done_before) begin
        @(negedge clk_core);
        drive_now(1'b0, 1'b0, 1'b0, '0, 1'b0, '0);
      end
    end
    resets_done++;
    progress++;
  endtask

  // Drives one input cycle, sampled by the block on the next rising edge. A
  // requested reset is applied first, and a valid pixel waits out a core
  // reset's settling time.
  task automatic drive_cycle(bit valid, bit sof, bit eol, logic [VIDEO_W-1:0] data,
                             bit check, logic [WINDOWS*ALPHA_W-1:0] alpha);
    forever begin
      @(negedge clk_core);
      if (reset_requests.size() > 0) begin
        do_reset(reset_requests.pop_front());
      end else if (valid && core_edge + 1 < settle_until) begin
        drive_now(1'b0, 1'b0, 1'b0, '0, 1'b0, '0);
      end else begin
        drive_now(valid, sof, eol, data, check, alpha);
        break;
      end
    end
  endtask

  task automatic drive_idle();
    drive_cycle(1'b0, 1'b0, 1'b0, '0, 1'b0, '0);
  endtask

  // Sends one valid pixel, after the idle cycles that the pacing asks for.
  task automatic drive_pixel(bit paced, bit sof, bit eol, bit check, logic [WINDOWS*ALPHA_W-1:0] alpha);
    logic [31:0] r;
    logic [VIDEO_W-1:0] data;

    if (paced && pace_mode == 1) begin
      if (four_count == 4) begin
        drive_idle();
        four_count = 0;
      end
      four_count++;
    end else if (paced && pace_mode == 2) begin
      r = video_random();
      if (r[2:0] == 3'd0) repeat (1 + int'(r[5:4])) drive_idle();
    end
    r = video_random();
    data = {r[3:0], video_random()};
    drive_cycle(1'b1, sof, eol, data, check, alpha);
  endtask

  function automatic logic [WINDOWS*ALPHA_W-1:0] next_expected(output bit ok);
    ok = 1'b0;
    while (expected.size() > 0 && expected[0].count == 0) void'(expected.pop_front());
    if (expected.size() == 0) return '0;
    ok = 1'b1;
    expected[0].count--;
    return expected[0].alpha;
  endfunction

  // Check modes: 0 none, 1 EXP values, 2 one fixed value, 3 the directed
  // rectangle of window 0.
  task automatic send_line(int count, bit sof, bit eol, bit paced, int check_mode,
                           logic [WINDOWS*ALPHA_W-1:0] fixed_alpha);
    logic [WINDOWS*ALPHA_W-1:0] alpha;
    bit ok;
    lines_started++;
    for (int i = 0; i < count; i++) begin
      alpha = fixed_alpha;
      if (check_mode == 1) begin
        alpha = next_expected(ok);
        if (!ok) report_error("the case file has fewer EXP pixels than checked pixels");
      end else if (check_mode == 3) begin
        alpha = rectangle_alpha(i);
      end
      drive_pixel(paced, sof && i == 0, eol && i == count - 1, check_mode != 0, alpha);
    end
  endtask

  // A reset of the case file is a barrier: both streams reach it first.
  task automatic reset_barrier_video(command_t command);
    int done_before;
    video_barriers++;
    while (register_barriers < video_barriers) drive_idle();
    done_before = resets_done;
    reset_requests.push_back('{cycles: command.c, core: command.a[0], cfg: command.b[0]});
    while (resets_done == done_before) drive_idle();
    barriers_done = video_barriers;
  endtask

  task automatic run_video();
    command_t command;
    while (video_commands.size() > 0) begin
      command = video_commands.pop_front();
      case (command.kind)
        "L": send_line(command.a, command.b[0], 1'b1, command.c[0], 1, '0);
        "N": send_line(command.a, command.b[0], 1'b0, command.c[0], 1, '0);
        "X": send_line(command.a, command.b[0], 1'b1, command.c[0], 0, '0);
        "K": send_line(command.a, command.b[0], 1'b1, command.c[0], 2, command.alpha);
        "G": repeat (command.a) drive_idle();
        "M": video_mark[command.a] = 1'b1;
        "A": while (!register_mark.exists(command.a)) drive_idle();
        "R": reset_barrier_video(command);
        "B", "U": begin
          // lines until a register mark, alphas held to the command's value
          // (B) or not checked (U)
          while (!register_mark.exists(command.a)) begin
            send_line(command.b, 1'b0, 1'b1, 1'b1, command.kind == "B" ? 2 : 0, command.alpha);
            repeat (command.c) drive_idle();
          end
        end
        "F": begin
          // frames of directed lines until a register mark, each frame whole
          while (!register_mark.exists(command.a)) begin
            for (int line = 0; line < DIRECTED_LINES; line++) begin
              send_line(DIRECTED_WIDTH, line == 0, 1'b1, 1'b0, command.b, '0);
              repeat (DIRECTED_GAP) drive_idle();
            end
            frames_sent++;
          end
        end
        "E": break;
        default: report_error($sformatf("unknown video command %0d", command.kind));
      endcase
      progress++;
    end
    video_done = 1'b1;
    forever drive_idle();
  endtask

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------
  int   flushed_reset     = -1;

  always @(negedge clk_core) begin
    int      now;
    int      source;
    sample_t sample;
    sent_t   pixel;
    int      latency;
    bit      expect_idle;
    string   where;

    now    = core_edge;
    source = now - LATENCY_CYCLES;

    // pixels in flight at a core reset are dropped
    if (core_in_reset && flushed_reset != core_reset_edge) begin
      sent.delete();
      flushed_reset = core_reset_edge;
    end

    if (now >= core_reset_edge + CORE_RESET_MIN && !finishing) begin
      expect_idle = core_in_reset || now <= core_release_edge + LATENCY_CYCLES;
      where       = expect_idle ? " in or after a core reset" : "";
      sample = history[source % HISTORY];
      if (!expect_idle && sample.sample_edge != source) begin
        report_error($sformatf("no input record for edge %0d", source));
      end else if (expect_idle || !sample.valid) begin
        if (vout_valid !== 1'b0 || vout_sof !== 1'b0 || vout_eol !== 1'b0 || vout_data !== '0 || vout_alpha !== '0)
          report_error($sformatf("output not idle%s: valid %b sof %b eol %b data %h alpha %h",
                                 where, vout_valid, vout_sof, vout_eol, vout_data, vout_alpha));
      end else begin
        if (vout_valid !== 1'b1)
          report_error($sformatf("pixel sampled at edge %0d missing: valid %b", source, vout_valid));
        else if (vout_sof !== sample.sof || vout_eol !== sample.eol || vout_data !== sample.data)
          report_error($sformatf("pixel sampled at edge %0d: sof %b eol %b data %h, expected %b %b %h",
                                 source, vout_sof, vout_eol, vout_data, sample.sof, sample.eol, sample.data));
        else if (sample.check) begin
          alphas_checked++;
          if (vout_alpha !== sample.alpha)
            report_error($sformatf("pixel sampled at edge %0d: alpha %h, expected %h", source, vout_alpha, sample.alpha));
        end
      end

      // latency of each valid output, matched to the inputs in order
      if (vout_valid === 1'b1) begin
        if (sent.size() == 0) begin
          report_error("valid output with no pixel in flight");
        end else begin
          pixel   = sent.pop_front();
          latency = now - int'(pixel.sample_edge);
          if (latency_count == 0 || latency < latency_min) latency_min = latency;
          if (latency_count == 0 || latency > latency_max) latency_max = latency;
          latency_count++;
          if (latency != LATENCY_CYCLES)
            report_error($sformatf("pixel sampled at edge %0d left after %0d cycles", pixel.sample_edge, latency));
          if (vout_data !== pixel.data)
            report_error($sformatf("pixel sampled at edge %0d: data %h, expected %h", pixel.sample_edge, vout_data, pixel.data));
        end
        if (output_pixels == 0) begin
          first_output_edge = now;
          first_output_ns   = $realtime;
        end
        last_output_edge = now;
        last_output_ns   = $realtime;
        output_pixels++;
        progress++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------

  task automatic drive_port_noise();
    logic [31:0] r;
    r = register_random();
    cfg_we    = r[0];
    cfg_addr  = r[31:16];
    cfg_wdata = register_random();
  endtask

  // One four-phase transfer. A register-port reset withdraws the request and
  // ends the transfer, with done 0 unless the acknowledge was already seen.
  task automatic cfg_access(bit we, logic [15:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, output bit acked);
    real start_ns;
    done  = 1'b0;
    acked = 1'b0;
    rdata = '0;
    if (rst_cfg_n !== 1'b1) return;
    if (cfg_ack !== 1'b0) report_error("cfg_ack is not low at the start of a transfer");
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    start_ns  = $realtime;
    forever begin
      @(negedge clk_cfg or negedge rst_cfg_n);
      if (rst_cfg_n !== 1'b1) begin
        cfg_req = 1'b0;
        drive_port_noise();
        return;
      end
      if (cfg_ack === 1'b1) break;
      if ($realtime - start_ns > ACK_LIMIT_NS) begin
        report_error($sformatf("no acknowledge for %s of address %h", we ? "write" : "read", addr));
        finish_run();
      end
    end
    acked = 1'b1;
    last_ack_ns = $realtime;
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    drive_port_noise();
    forever begin
      @(negedge clk_cfg or negedge rst_cfg_n);
      if (rst_cfg_n !== 1'b1) break;
      if (cfg_ack === 1'b0) break;
      if ($realtime - start_ns > 2.0 * ACK_LIMIT_NS) begin
        report_error($sformatf("acknowledge of address %h never fell", addr));
        finish_run();
      end
    end
    done = 1'b1;
    transfers++;
    progress++;
  endtask

  // Waits for the register-port reset to end. The next transfer then starts
  // at once, in the first clk_cfg cycle after the reset.
  task automatic wait_cfg_ready();
    while (rst_cfg_n !== 1'b1) @(rst_cfg_n);
  endtask

  task automatic cfg_write(logic [15:0] addr, logic [31:0] wdata, output bit done);
    logic [31:0] rdata;
    bit acked;
    wait_cfg_ready();
    cfg_access(1'b1, addr, wdata, rdata, done, acked);
  endtask

  task automatic cfg_read(logic [15:0] addr, output logic [31:0] rdata, output bit done);
    bit acked;
    wait_cfg_ready();
    cfg_access(1'b0, addr, '0, rdata, done, acked);
  endtask

  task automatic register_pace();
    logic [31:0] r;
    if (pace_mode == 2) begin
      r = register_random();
      repeat (int'(r[1:0])) @(negedge clk_cfg);
    end
  endtask

  task automatic run_registers();
    command_t    command;
    logic [31:0] rdata;
    bit          done;
    real         start_ns;

    while (register_commands.size() > 0) begin
      command = register_commands.pop_front();
      case (command.kind)
        "W": begin
          cfg_write(command.a[15:0], command.b, done);
          if (!done) $display("NOTE %0t: write of %h to %h withdrawn by a register-port reset", $realtime, command.b, command.a[15:0]);
          register_pace();
        end
        "C": begin
          cfg_read(command.a[15:0], rdata, done);
          if (!done) $display("NOTE %0t: read of %h withdrawn by a register-port reset", $realtime, command.a[15:0]);
          else if ((rdata & command.c) !== command.b)
            report_error($sformatf("read of %h gave %h, expected %h under mask %h", command.a[15:0], rdata, command.b, command.c));
          register_pace();
        end
        "P": begin
          start_ns = $realtime;
          forever begin
            cfg_read(command.a[15:0], rdata, done);
            if (done && (rdata & command.b) === command.c) break;
            if ($realtime - start_ns > POLL_LIMIT_NS) begin
              report_error($sformatf("poll of %h: %h under mask %h never reached %h", command.a[15:0], rdata, command.b, command.c));
              finish_run();
            end
          end
          register_pace();
        end
        "M": register_mark[command.a] = 1'b1;
        "A": while (!video_mark.exists(command.a)) @(negedge clk_cfg);
        "R": begin
          register_barriers++;
          while (barriers_done < register_barriers) @(negedge clk_cfg);
          wait_cfg_ready();
        end
        "E": break;
        default: report_error($sformatf("unknown register command %0d", command.kind));
      endcase
    end
    register_done = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Directed reset checks
  // --------------------------------------------------------------------------
  localparam logic [15:0] SWEEP_ADDR  = REG_HOMOGRAPHY + 16'd48;   // window 3, h0
  localparam logic [31:0] SWEEP_RESET = 32'h0010_0000;

  task automatic expect_read(logic [15:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] rdata;
    bit done;
    cfg_read(addr, rdata, done);
    if (!done)
      report_error($sformatf("%s: read of %h was withdrawn", what, addr));
    else if ((rdata & mask) !== (value & mask))
      report_error($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, addr, rdata, value, mask));
  endtask

  task automatic must_write(logic [15:0] addr, logic [31:0] value, string what);
    bit done;
    cfg_write(addr, value, done);
    if (!done) report_error($sformatf("%s: write of %h was withdrawn", what, addr));
  endtask

  task automatic poll_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] rdata;
    bit done;
    real start_ns;
    start_ns = $realtime;
    forever begin
      cfg_read(REG_STATUS, rdata, done);
      if (done && (rdata & mask) === value) break;
      if ($realtime - start_ns > POLL_LIMIT_NS) begin
        report_error($sformatf("%s: STATUS %h under mask %h never reached %h", what, rdata, mask, value));
        finish_run();
      end
    end
  endtask

  // Requested of the video driver, which owns rst_core_n; returns at the
  // release, so that the caller can start an access in the same cycle.
  task automatic request_reset(int cycles, bit core, bit cfg);
    int done_before;
    done_before = resets_done;
    reset_requests.push_back('{cycles: cycles, core: core, cfg: cfg});
    if (core) begin
      wait (rst_core_n === 1'b0);
      wait (rst_core_n === 1'b1);
    end else begin
      wait (resets_done != done_before);
    end
  endtask

  task automatic check_reset_values(string what);
    logic [31:0] config_value;
    config_value = {8'd0, 8'(SLOTS), 8'(TILES), 8'(EVALS_PER_TILE)};
    expect_read(REG_ID,          ID_VALUE,     32'hFFFF_FFFF, what);
    expect_read(REG_CONFIG,      config_value, 32'h00FF_FFFF, what);
    expect_read(REG_CONTROL,     32'd0,        32'h0000_000F, what);
    expect_read(REG_FRAME_LINES, 32'd2160,     32'h0000_0FFF, what);
    expect_read(REG_COMMIT,      32'd0,        32'hFFFF_FFFF, what);
    // lines after a core reset are off, so LINE_UNPREPARED may be set
    expect_read(REG_STATUS,      32'd0,        32'h000F_003B, what);
    expect_read(REG_DROP_COUNT,  32'd0,        32'h0000_FFFF, what);
    for (int w = 0; w < WINDOWS; w++)
      expect_read(REG_REACH + 16'(w), 32'd4, 32'h0000_000F, what);
    for (int w = 0; w < WINDOWS; w++)
      for (int k = 0; k < 9; k++)
        expect_read(REG_HOMOGRAPHY + 16'(16 * w + k), (k % 4 == 0) ? 32'h0010_0000 : 32'd0, 32'hFFFF_FFFF, what);
    expect_read(16'h0007,        32'd0,        32'hFFFF_FFFF, {what, ", unlisted address"});
    expect_read(REG_POINT,       32'd0,        32'hFFFF_FFFF, {what, ", write-only POINT_X"});
    expect_read(REG_CURVE,       32'd0,        32'hFFFF_FFFF, {what, ", write-only CURVE"});
  endtask

  task automatic write_changed_values();
    must_write(REG_CONTROL,     32'h0000_000F, "changed values");
    must_write(REG_FRAME_LINES, 32'd5,         "changed values");
    for (int w = 0; w < WINDOWS; w++) must_write(REG_REACH + 16'(w), 32'd7, "changed values");
    for (int w = 0; w < WINDOWS; w++) must_write(REG_HOMOGRAPHY + 16'(16 * w + 2), 32'h1234_5678, "changed values");
  endtask

  // Accesses in the first clk_cfg cycle after a reset ends, and a read
  // started while the core is in reset.
  task automatic first_cycle_accesses(bit core, bit cfg);
    logic [31:0] rdata;
    bit done;
    string what;
    what = core && cfg ? "after both resets" : core ? "after a core reset" : "after a register-port reset";

    if (core) request_reset(CORE_RESET_MIN, 1'b1, cfg);
    else cfg_reset(CFG_RESET_MIN);
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ", first cycle"});

    if (core) request_reset(CORE_RESET_MIN, 1'b1, cfg);
    else cfg_reset(CFG_RESET_MIN);
    must_write(SWEEP_ADDR, 32'h5A5A_0001, {what, ", first cycle"});
    expect_read(SWEEP_ADDR, 32'h5A5A_0001, 32'hFFFF_FFFF, {what, ", write in the first cycle"});

    if (core) begin
      // no acknowledge while the core is in reset; the access completes after
      fork
        request_reset(CORE_RESET_MIN, 1'b1, 1'b0);
        begin
          wait (rst_core_n === 1'b0);
          repeat (CORE_RESET_MIN / 4) @(negedge clk_core);
          cfg_read(REG_ID, rdata, done);
          if (!done || rdata !== ID_VALUE)
            report_error($sformatf("read started in a core reset gave %h", rdata));
          if (last_ack_ns < core_release_ns)
            report_error("read started in a core reset was acknowledged before the reset ended");
        end
      join
    end
  endtask

  // A reset asserted in each cycle of one write. At every point the write is
  // performed exactly once or, where the outcome is open, not at all.
  task automatic sweep_transfer(bit core, bit cfg);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] previous;
    bit done;
    bit acked;
    int start_edge;
    int length;
    int points;
    string what;
    what = core && cfg ? "both resets" : core ? "core reset" : "register-port reset";

    // length of one transfer, in the clock of the swept reset
    start_edge = core ? core_edge : cfg_edge;
    must_write(SWEEP_ADDR, 32'h0BAD_0000, "sweep calibration");
    length = (core ? core_edge : cfg_edge) - start_edge;
    points = length + (core ? 8 : 2);
    previous = 32'h0BAD_0000;
    $display("NOTE %0t: %s swept over %0d cycles of a %0d-cycle write", $realtime, what, points, length);

    for (int k = 0; k < points; k++) begin
      real assert_ns;
      real write_ack_ns;
      value = 32'hC0DE_0000 + 32'(k);
      @(negedge clk_cfg);
      fork
        cfg_access(1'b1, SWEEP_ADDR, value, rdata, done, acked);
        begin
          if (core) begin
            repeat (k) @(negedge clk_core);
            assert_ns = $realtime;
            request_reset(CORE_RESET_MIN, 1'b1, cfg);
          end else begin
            repeat (k) @(negedge clk_cfg);
            assert_ns = $realtime;
            cfg_reset(CFG_RESET_MIN);
          end
        end
      join
      write_ack_ns = last_ack_ns;
      wait_cfg_ready();
      cfg_read(SWEEP_ADDR, rdata, done);
      if (!done) begin
        report_error($sformatf("%s at cycle %0d of a write: the next read was withdrawn", what, k));
      end else if (core && cfg) begin
        if (rdata !== SWEEP_RESET)
          report_error($sformatf("%s at cycle %0d of a write: read %h, expected the reset value %h", what, k, rdata, SWEEP_RESET));
      end else if (core) begin
        // performed after the reset unless acknowledged before its release
        if (acked && write_ack_ns < core_release_ns) begin
          if (rdata !== SWEEP_RESET)
            report_error($sformatf("%s at cycle %0d of a write acknowledged before the release: read %h, expected %h", what, k, rdata, SWEEP_RESET));
        end else if (rdata !== value) begin
          report_error($sformatf("%s at cycle %0d of a write, acknowledged %s: read %h, expected %h",
                                 what, k, acked ? $sformatf("at %0t after the release at %0t", write_ack_ns, core_release_ns) : "never",
                                 rdata, value));
        end
      end else begin
        if (acked && write_ack_ns <= assert_ns) begin
          if (rdata !== value)
            report_error($sformatf("%s at cycle %0d of an acknowledged write: read %h, expected %h", what, k, rdata, value));
        end else if (rdata !== value && rdata !== previous) begin
          report_error($sformatf("%s at cycle %0d of a write: read %h, expected %h or %h", what, k, rdata, value, previous));
        end
      end
      // a register-port reset also needs the next read's own data and a
      // settled value
      if (cfg && !core) begin
        expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("%s at cycle %0d, read after", what, k));
        cfg_read(SWEEP_ADDR, previous, done);
        if (rdata !== previous)
          report_error($sformatf("%s at cycle %0d: second read %h differs from the first %h", what, k, previous, rdata));
      end
    end
  endtask

  // Directed rectangle of window 0: corners at half pixels, so that the
  // inside parity of every pixel is plain.
  task automatic write_rectangle_points();
    int corner_x [8];
    int corner_y [8];
    corner_x = '{25728, 64128, 102528, 102528, 102528, 64128, 25728, 25728};
    corner_y = '{ -128,  -128,   -128,    384,    896,   896,   896,   384};
    for (int span = 0; span < 8; span++) begin
      int next;
      next = (span + 1) % 8;
      for (int point = 0; point < 3; point++) begin
        int x;
        int y;
        int index;
        x = corner_x[span] + (corner_x[next] - corner_x[span]) * point / 3;
        y = corner_y[span] + (corner_y[next] - corner_y[span]) * point / 3;
        index = 3 * span + point;
        must_write(REG_POINT + 16'(2 * index),     32'(x) & 32'h00FF_FFFF, "rectangle");
        must_write(REG_POINT + 16'(2 * index + 1), 32'(y) & 32'h00FF_FFFF, "rectangle");
      end
    end
  endtask

  task automatic wait_frames(int count);
    int target;
    target = frames_sent + count;
    while (frames_sent < target) @(negedge clk_cfg);
  endtask

  // A write that waits in the core is cancelled by a register-port reset:
  // it must not be performed, and the next read gets its own acknowledge.
  task automatic cancel_waiting_write(logic [15:0] addr, logic [31:0] value, string what);
    logic [31:0] rdata;
    bit done;
    bit acked;
    fork
      cfg_access(1'b1, addr, value, rdata, done, acked);
      begin
        repeat (20) @(negedge clk_cfg);
        if (cfg_ack !== 1'b0 || cfg_req !== 1'b1)
          report_error($sformatf("%s was acknowledged without waiting", what));
        cfg_reset(CFG_RESET_MIN);
      end
    join
    if (done) report_error($sformatf("%s completed before the register-port reset", what));
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ", first read after the reset"});
    expect_read(REG_STATUS, 32'd0, 32'h0000_0008, {what, ", WRITE_REJECTED"});
  endtask

  localparam logic [31:0] BUSY = 32'h0007_0000;   // COMMIT_PENDING, FLATTEN_BUSY, TABLE_WAITING

  task automatic directed_cfg();
    // sweep and first-cycle accesses in mid-traffic, with no table active
    sweep_transfer(1'b0, 1'b1);
    first_cycle_accesses(1'b0, 1'b1);
    register_mark[-5] = 1'b1;
    $display("NOTE %0t: rectangle set-up begins", $realtime);

    // Rectangle, written while the video is idle. Had the held control point
    // write been performed, the second table would move the top edge's
    // middle point. Its x is staged before the commit, because a commit
    // pending rejects point writes.
    must_write(REG_FRAME_LINES, DIRECTED_LINES, "rectangle");
    write_rectangle_points();
    must_write(REG_CONTROL, 32'd1, "rectangle");
    must_write(REG_POINT + 16'd6, 32'd64128, "moved point");
    must_write(REG_COMMIT, 32'd3, "rectangle");
    $display("NOTE %0t: control point write held by a pass", $realtime);
    cancel_waiting_write(REG_POINT + 16'd7, 32'd640, "control point write during a pass");

    // constant curves, written while the pass runs
    for (int entry = 0; entry < 256; entry++)
      must_write(REG_CURVE + 16'(entry), {entry < 128 ? INNER_ALPHA : OUTER_ALPHA, 20'd0}, "curves");
    poll_status(BUSY, 32'h0004_0000, "first table");

    // A POINTS commit left pending by the waiting table, and both kept
    // across a register-port reset
    must_write(REG_COMMIT, 32'd1, "points commit");
    expect_read(REG_STATUS, 32'h0005_0000, 32'h000F_0000, "commit pending");
    cfg_reset(CFG_RESET_MIN);
    expect_read(REG_STATUS, 32'h0005_0000, 32'h000F_0000, "after a register-port reset, first cycle");
    expect_read(REG_FRAME_LINES, DIRECTED_LINES, 32'hFFFF_FFFF, "after a register-port reset");
    expect_read(REG_CONTROL, 32'd1, 32'hFFFF_FFFF, "after a register-port reset");
    register_mark[-4] = 1'b1;

    // The first frame takes the waiting table and starts the pending pass.
    poll_status(32'h0009_0000, 32'h0008_0000, "first table taken");
    register_mark[-2] = 1'b1;
    $display("NOTE %0t: first table taken", $realtime);
    poll_status(BUSY, 32'd0, "table after the cancelled point write");
    $display("NOTE %0t: table after the cancelled point write taken", $realtime);
    wait_frames(1);

    // curve write held by a gap-free line
    begin
      int line;
      line = lines_started;
      while (lines_started == line) @(negedge clk_cfg);
    end
    $display("NOTE %0t: curve write held by a gap-free line", $realtime);
    cancel_waiting_write(REG_CURVE + 16'd255, 32'hFFF0_0000, "curve write during a gap-free line");
    wait_frames(1);
    expect_read(REG_STATUS, 32'd0, SLOTS >= 64 ? 32'h0000_0038 : 32'h0000_0008, "rectangle frames");

    // The closing reset of both domains meets a running pass and a pending
    // commit, with lines under way.
    must_write(REG_COMMIT, 32'd2, "pass before the closing reset");
    must_write(REG_COMMIT, 32'd1, "commit before the closing reset");
    expect_read(REG_STATUS, 32'h000B_0000, 32'h000F_0000, "pass and commit before the closing reset");
  endtask

  task automatic directed_core();
    check_reset_values("after the first core reset");
    sweep_transfer(1'b1, 1'b0);
    first_cycle_accesses(1'b1, 1'b0);
    write_changed_values();
    request_reset(CORE_RESET_MIN, 1'b1, 1'b0);
    check_reset_values("after a core reset");

    sweep_transfer(1'b1, 1'b1);
    first_cycle_accesses(1'b1, 1'b1);
    write_changed_values();
    request_reset(CORE_RESET_MIN, 1'b1, 1'b1);
    check_reset_values("after both resets");
  endtask

  // The directed part runs first. A core reset, with the register-port
  // reset except in reset_core, then clears the block for the case file.
  task automatic run_directed();
    $display("NOTE %0t: directed reset checks of %s begin", $realtime, test_name);
    case (test_name)
      "reset_core": directed_core();
      "reset_cfg":  directed_cfg();
      default: ;
    endcase
    register_mark[-1] = 1'b1;
    while (!video_mark.exists(-1)) @(negedge clk_cfg);
    request_reset(2 * CORE_RESET_MIN, 1'b1, test_name != "reset_core");
    register_mark[-6] = 1'b1;
    $display("NOTE %0t: directed reset checks end, %0d errors", $realtime, error_count);
  endtask

  function automatic bit directed_run();
    return test_name == "reset_core" || test_name == "reset_cfg";
  endfunction

  // Video of the directed part: lines with every alpha 0 while no table is
  // active, and for reset_cfg frames of the rectangle, then unchecked lines
  // through the closing reset.
  function automatic void queue_directed_video();
    command_t prefix[$];
    if (test_name == "reset_cfg") begin
      prefix.push_back(make_command("B", -5, DIRECTED_WIDTH, DIRECTED_GAP, 0));
      prefix.push_back(make_command("A", -4));
      prefix.push_back(make_command("F", -2, 0));
      prefix.push_back(make_command("F", -1, 3));
      prefix.push_back(make_command("M", -1));
      prefix.push_back(make_command("U", -6, DIRECTED_WIDTH, DIRECTED_GAP, 0));
    end else begin
      prefix.push_back(make_command("B", -1, DIRECTED_WIDTH, DIRECTED_GAP, 0));
      prefix.push_back(make_command("M", -1));
      prefix.push_back(make_command("A", -6));
    end
    video_commands = {prefix, video_commands};
  endfunction

  // --------------------------------------------------------------------------
  // Register-port reset
  // --------------------------------------------------------------------------

  task automatic cfg_reset(int cycles);
    rst_cfg_port_n = 1'b0;
    cfg_reset_edge = cfg_edge;
    repeat (cycles) @(negedge clk_cfg);
    rst_cfg_port_n = 1'b1;
    progress++;
  endtask

  initial begin
    forever begin
      @(negedge clk_cfg);
      if (cfg_reset_requests.size() > 0) begin
        cfg_reset(cfg_reset_requests.pop_front());
        cfg_resets_done++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register port monitor
  // --------------------------------------------------------------------------
  bit          port_checks  = 1'b0;
  logic        ack_before   = 1'b0;
  logic        req_before   = 1'b0;
  logic [31:0] rdata_before = '0;
  int          cfg_low_edges = 0;

  // An acknowledge may still rise until the core reset has passed its
  // synchronizer and the cleared acknowledge has crossed back to clk_cfg.
  real ack_clear_ns = 20.0;

  always @(negedge clk_cfg) begin
    if (rst_cfg_n !== 1'b1) cfg_low_edges++;
    else cfg_low_edges = 0;

    if (port_checks && !finishing) begin
      if (cfg_low_edges >= CFG_RESET_MIN && cfg_ack !== 1'b0)
        report_error("cfg_ack high during a register-port reset");
      if (cfg_ack === 1'b1 && ack_before === 1'b0) begin
        if (req_before !== 1'b1)
          report_error("cfg_ack rose without a request");
        if (core_in_reset && $realtime - core_reset_ns > ack_clear_ns)
          report_error("cfg_ack rose while the core is in reset");
      end
      if (cfg_ack === 1'b0 && ack_before === 1'b1 && req_before === 1'b1 && rst_cfg_n === 1'b1)
        report_error("cfg_ack fell while the request was held");
      if (cfg_ack === 1'b0 && cfg_rdata !== '0)
        report_error($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      if (cfg_ack === 1'b1 && ack_before === 1'b1 && cfg_rdata !== rdata_before)
        report_error($sformatf("cfg_rdata changed from %h to %h while cfg_ack is high", rdata_before, cfg_rdata));
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        report_error("cfg_ack is unknown");
    end
    ack_before   = cfg_ack;
    req_before   = cfg_req;
    rdata_before = cfg_rdata;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  int progress_seen = 0;
  int stalled       = 0;

  always @(negedge clk_core) begin
    if (progress != progress_seen) begin
      progress_seen = progress;
      stalled       = 0;
    end else begin
      stalled++;
    end
    if (stalled > STALL_CYCLES && !finishing) begin
      report_error($sformatf("watchdog: no progress for %0d cycles (video commands left %0d, register commands left %0d)",
                             STALL_CYCLES, video_commands.size(), register_commands.size()));
      finish_run();
    end
    if ($realtime > real'(timeout_us) * 1000.0 && !finishing) begin
      report_error($sformatf("watchdog: run longer than %0d us", timeout_us));
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------
  initial begin
    int period_ps;
    int high_ps;
    int cfg_period_ps;
    int cfg_high_ps;
    real cfg_phase_ns;

    for (int i = 0; i < HISTORY; i++) history[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_path)) case_path = {"tests/cases/", test_name, ".case"};
    if (!$value$plusargs("pace=%s", pace_name)) pace_name = "full";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.673;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns)) cfg_period_ns = 5.0;
    ack_clear_ns = real'(CFG_RESET_MIN) * cfg_period_ns;
    if (ack_clear_ns < 4.0 * period_ns + 3.0 * cfg_period_ns)
      ack_clear_ns = 4.0 * period_ns + 3.0 * cfg_period_ns;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 2000;
    case (pace_name)
      "full":   pace_mode = 0;
      "four":   pace_mode = 1;
      "random": pace_mode = 2;
      default: begin
        report_error($sformatf("unknown pace %s", pace_name));
        finish_run();
      end
    endcase
    video_state    = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    register_state = 32'hC2B2AE35 ^ (seed * 32'h27D4EB2F);
    if (video_state == 0) video_state = 1;
    if (register_state == 0) register_state = 2;

    period_ps    = int'(period_ns * 1000.0);
    high_ps      = period_ps / 2;
    cfg_period_ps = int'(cfg_period_ns * 1000.0);
    cfg_high_ps   = cfg_period_ps / 2;
    cfg_phase_ns  = 0.5 + real'(register_random() % 32'(cfg_period_ps)) / 1000.0;
    $display("RUN test %s case %s pace %s seed %0d clk_core %0d ps clk_cfg %0d ps phase %0.3f ns",
             test_name, case_path, pace_name, seed, period_ps, cfg_period_ps, cfg_phase_ns);

    read_case(case_path);
    if (directed_run()) queue_directed_video();

    // clocks: clk_cfg starts at a seeded phase and drifts against clk_core
    fork
      forever begin
        #(real'(period_ps - high_ps) / 1000.0) clk_core = 1'b1;
        #(real'(high_ps) / 1000.0) clk_core = 1'b0;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #(real'(cfg_period_ps - cfg_high_ps) / 1000.0) clk_cfg = 1'b1;
          #(real'(cfg_high_ps) / 1000.0) clk_cfg = 1'b0;
        end
      end
    join_none

    // both resets from time 0, longer than their minimum
    fork
      begin
        repeat (2 * CFG_RESET_MIN) @(negedge clk_cfg);
        rst_cfg_port_n = 1'b1;
      end
      begin
        reset_requests.push_back('{cycles: 2 * CORE_RESET_MIN, core: 1'b1, cfg: 1'b1});
        run_video();
      end
      begin
        wait (rst_cfg_n === 1'b1 && rst_core_n === 1'b1);
        @(negedge clk_cfg);
        port_checks = 1'b1;
        if (directed_run()) run_directed();
        run_registers();
      end
    join_none

    wait (video_done && register_done);
    repeat (4 * LATENCY_CYCLES) @(negedge clk_core);
    if (sent.size() > 0) report_error($sformatf("%0d pixels never left the block", sent.size()));
    while (expected.size() > 0 && expected[0].count == 0) void'(expected.pop_front());
    if (expected.size() > 0) report_error("the case file has more EXP pixels than L pixels");
    finish_run();
  end

endmodule
