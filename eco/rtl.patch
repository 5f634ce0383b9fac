diff --git a/rtl/wmr.sv b/rtl/wmr.sv
index 2a3d04a..06fd522 100644
--- a/rtl/wmr.sv
+++ b/rtl/wmr.sv
@@ -63,6 +63,7 @@ module wmr
   logic                         pass_start;
   logic                         pass_swap;
   logic [WINDOWS-1:0]           pass_enable;
+  logic [WINDOWS-1:0]           pass_invert;
   logic [WINDOWS*REACH_W-1:0]   pass_reach;
   logic [WINDOWS*9*HOMOG_W-1:0] homography;
   logic                         point_req;
@@ -100,6 +101,7 @@ module wmr
     .pass_start       (pass_start),
     .pass_swap        (pass_swap),
     .pass_enable      (pass_enable),
+    .pass_invert      (pass_invert),
     .pass_reach       (pass_reach),
     .homography       (homography),
     .point_req        (point_req),
@@ -130,6 +132,7 @@ module wmr
   logic [RECORD_W-1:0]        seg_data;
   logic                       active_bank;
   logic [WINDOWS-1:0]         active_enable;
+  logic [WINDOWS-1:0]         active_invert;
   logic [WINDOWS*REACH_W-1:0] active_reach;
   logic                       boundary;
 
@@ -140,6 +143,7 @@ module wmr
     .pass_start    (pass_start),
     .pass_swap     (pass_swap),
     .pass_enable   (pass_enable),
+    .pass_invert   (pass_invert),
     .pass_reach    (pass_reach),
     .homography    (homography),
     .point_req     (point_req),
@@ -155,6 +159,7 @@ module wmr
     .seg_data      (seg_data),
     .active_bank   (active_bank),
     .active_enable (active_enable),
+    .active_invert (active_invert),
     .active_reach  (active_reach),
     .boundary      (boundary)
   );
@@ -232,6 +237,7 @@ module wmr
     .seg_data         (seg_data),
     .active_bank      (active_bank),
     .active_enable    (active_enable),
+    .active_invert    (active_invert),
     .active_reach     (active_reach),
     .boundary         (boundary),
     .prepared         (prepared),
@@ -558,6 +564,8 @@ module wmr
   // East region, fed from tile 7
   // --------------------------------------------------------------------------
   logic [WINDOWS*ALPHA_W-1:0] alpha;
+  logic [WINDOWS-1:0]         lane_active;
+  logic [WINDOWS-1:0]         settings_invert;
 
   wmr_falloff u_falloff (
     .clk_core    (clk_core),
@@ -570,8 +578,10 @@ module wmr
     .lag_parity  (chain_lag_parity[TILES]),
     .spine_valid (chain_spine_valid[TILES]),
     .spine_curve (chain_spine_curve[TILES]),
-    .spine_data  (chain_spine_data[TILES][CURVE_WIN_LSB+1:0]),
-    .alpha       (alpha)
+    .spine_data  (chain_spine_data[TILES][SETTINGS_BIT:0]),
+    .alpha       (alpha),
+    .active      (lane_active),
+    .invert      (settings_invert)
   );
 
   wmr_video_out u_video_out (
@@ -583,6 +593,8 @@ module wmr
     .lag_eol    (chain_lag_eol[TILES]),
     .lag_data   (chain_lag_data[TILES]),
     .alpha      (alpha),
+    .active     (lane_active),
+    .invert     (settings_invert),
     .vout_valid (vout_valid),
     .vout_sof   (vout_sof),
     .vout_eol   (vout_eol),
@@ -596,12 +608,12 @@ module wmr
   logic                            unused_lead_valid;
   logic                            unused_lead_start;
   logic [SLOT_W-1:0]               unused_spine_slot;
-  logic [SPINE_W-CURVE_WIN_LSB-3:0] unused_spine_data;
+  logic [SPINE_W-SETTINGS_BIT-2:0]  unused_spine_data;
 
   assign unused_lead_valid = chain_lead_valid[TILES];
   assign unused_lead_start = chain_lead_start[TILES];
   assign unused_spine_slot = chain_spine_slot[TILES];
-  assign unused_spine_data = chain_spine_data[TILES][SPINE_W-1:CURVE_WIN_LSB+2];
+  assign unused_spine_data = chain_spine_data[TILES][SPINE_W-1:SETTINGS_BIT+1];
 
   // --------------------------------------------------------------------------
   // Top scan chains
diff --git a/rtl/wmr_falloff.sv b/rtl/wmr_falloff.sv
index e7d6123..af12484 100644
--- a/rtl/wmr_falloff.sv
+++ b/rtl/wmr_falloff.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// wmr_falloff.sv : four falloff lanes and the curve write delay
+// wmr_falloff.sv : falloff lanes, curve write delay and settings beat
 // ============================================================================
 
 module wmr_falloff
@@ -16,15 +16,37 @@ module wmr_falloff
   input  logic [WINDOWS*SQ_W-1:0]     lag_min,
   input  logic [WINDOWS-1:0]          lag_parity,
 
-  // spine from the last tile, stage 17, curve write fields only
+  // spine from the last tile, stage 17, curve write and settings fields only
   input  logic                        spine_valid,
   input  logic                        spine_curve,
-  input  logic [CURVE_WIN_LSB+1:0]    spine_data,
+  input  logic [SETTINGS_BIT:0]       spine_data,
 
-  // lane output registers, stage 49
-  output logic [WINDOWS*ALPHA_W-1:0]  alpha
+  // lane output registers and active bits, stage 49
+  output logic [WINDOWS*ALPHA_W-1:0]  alpha,
+  output logic [WINDOWS-1:0]          active,
+
+  // invert of the last settings beat, stage 18
+  output logic [WINDOWS-1:0]          invert
 );
 
+  // --------------------------------------------------------------------------
+  // Settings beat
+  // --------------------------------------------------------------------------
+  logic               settings_valid;
+  logic [WINDOWS-1:0] s18_invert;
+
+  assign settings_valid = spine_valid & spine_curve & spine_data[SETTINGS_BIT];
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      s18_invert <= '0;
+    end else if (settings_valid) begin
+      s18_invert <= spine_data[INVERT_LSB +: WINDOWS];
+    end
+  end
+
+  assign invert = s18_invert;
+
   // --------------------------------------------------------------------------
   // Curve write delay
   // --------------------------------------------------------------------------
@@ -39,8 +61,8 @@ module wmr_falloff
   logic              write_valid [WRITE_FIRST-1:WRITE_LAST];
   logic [BEAT_W-1:0] write_beat  [WRITE_FIRST-1:WRITE_LAST];
 
-  assign write_valid[WRITE_FIRST-1] = spine_valid & spine_curve;
-  assign write_beat[WRITE_FIRST-1]  = spine_data;
+  assign write_valid[WRITE_FIRST-1] = spine_valid & spine_curve & ~spine_data[SETTINGS_BIT];
+  assign write_beat[WRITE_FIRST-1]  = spine_data[BEAT_W-1:0];
 
   for (genvar s = WRITE_FIRST; s <= WRITE_LAST; s++) begin : g_write
     logic              stage_clk;
@@ -94,7 +116,8 @@ module wmr_falloff
       .write_enable (lane_write),
       .write_entry  (write_entry),
       .write_value  (write_value),
-      .alpha        (alpha[w*ALPHA_W +: ALPHA_W])
+      .alpha        (alpha[w*ALPHA_W +: ALPHA_W]),
+      .active       (active[w])
     );
   end
 
diff --git a/rtl/wmr_falloff_lane.sv b/rtl/wmr_falloff_lane.sv
index 6a30ac8..cee84e1 100644
--- a/rtl/wmr_falloff_lane.sv
+++ b/rtl/wmr_falloff_lane.sv
@@ -20,8 +20,9 @@ module wmr_falloff_lane
   input  logic [7:0]         write_entry,
   input  logic [31:0]        write_value,
 
-  // lane output register, stage 49
-  output logic [ALPHA_W-1:0] alpha
+  // lane output register and active bit, stage 49
+  output logic [ALPHA_W-1:0] alpha,
+  output logic               active
 );
 
   // --------------------------------------------------------------------------
@@ -488,4 +489,6 @@ module wmr_falloff_lane
     end
   end
 
+  assign active = s49_active;
+
 endmodule
diff --git a/rtl/wmr_flatten.sv b/rtl/wmr_flatten.sv
index 3fa1a4a..fb354ac 100644
--- a/rtl/wmr_flatten.sv
+++ b/rtl/wmr_flatten.sv
@@ -13,6 +13,7 @@ module wmr_flatten
   input  logic                         pass_start,
   input  logic                         pass_swap,
   input  logic [WINDOWS-1:0]           pass_enable,
+  input  logic [WINDOWS-1:0]           pass_invert,
   input  logic [WINDOWS*REACH_W-1:0]   pass_reach,
   input  logic [WINDOWS*9*HOMOG_W-1:0] homography,
 
@@ -34,6 +35,7 @@ module wmr_flatten
   output logic [RECORD_W-1:0]          seg_data,
   output logic                         active_bank,
   output logic [WINDOWS-1:0]           active_enable,
+  output logic [WINDOWS-1:0]           active_invert,
   output logic [WINDOWS*REACH_W-1:0]   active_reach,
   input  logic                         boundary
 );
@@ -50,6 +52,7 @@ module wmr_flatten
   logic                       copy_end;
   logic                       point_bank;
   logic [WINDOWS-1:0]         waiting_enable;
+  logic [WINDOWS-1:0]         waiting_invert;
   logic [WINDOWS*REACH_W-1:0] waiting_reach;
 
   assign flatten_ready = !flatten_busy && !table_waiting;
@@ -65,6 +68,7 @@ module wmr_flatten
       table_active  <= 1'b0;
       active_bank   <= 1'b0;
       active_enable <= '0;
+      active_invert <= '0;
       active_reach  <= {WINDOWS{4'd4}};
     end else begin
       // A POINTS pass swaps the banks and first copies the new active bank
@@ -91,6 +95,7 @@ module wmr_flatten
         table_active  <= 1'b1;
         active_bank   <= !active_bank;
         active_enable <= waiting_enable;
+        active_invert <= waiting_invert;
         active_reach  <= waiting_reach;
       end
     end
@@ -99,6 +104,7 @@ module wmr_flatten
   always_ff @(posedge clk_core) begin
     if (pass_start) begin
       waiting_enable <= pass_enable;
+      waiting_invert <= pass_invert;
       waiting_reach  <= pass_reach;
     end
   end
diff --git a/rtl/wmr_pkg.sv b/rtl/wmr_pkg.sv
index 4ef7a64..8af2802 100644
--- a/rtl/wmr_pkg.sv
+++ b/rtl/wmr_pkg.sv
@@ -63,6 +63,10 @@ package wmr_pkg;
   localparam int CURVE_ENTRY_LSB  = 32;
   localparam int CURVE_WIN_LSB    = 40;
 
+  // settings beat fields, a curve-type beat that writes no curve memory
+  localparam int INVERT_LSB       = 0;
+  localparam int SETTINGS_BIT     = CURVE_WIN_LSB + 2;
+
   // --------------------------------------------------------------------------
   // Segment record, 192 bits in three 64-bit words
   // --------------------------------------------------------------------------
diff --git a/rtl/wmr_regs.sv b/rtl/wmr_regs.sv
index 08eab85..c5b7cb5 100644
--- a/rtl/wmr_regs.sv
+++ b/rtl/wmr_regs.sv
@@ -25,6 +25,7 @@ module wmr_regs
   output logic                         pass_start,
   output logic                         pass_swap,
   output logic [WINDOWS-1:0]           pass_enable,
+  output logic [WINDOWS-1:0]           pass_invert,
   output logic [WINDOWS*REACH_W-1:0]   pass_reach,
   output logic [WINDOWS*9*HOMOG_W-1:0] homography,
 
@@ -291,6 +292,7 @@ module wmr_regs
   // Settings registers
   // --------------------------------------------------------------------------
   logic [WINDOWS-1:0]         control_enable;
+  logic [WINDOWS-1:0]         control_invert;
   logic [REACH_W-1:0]         reach [WINDOWS];
   logic [VERTEX_W-1:0]        staged_x;
   logic [REACH_W-1:0]         reach_written;
@@ -309,6 +311,7 @@ module wmr_regs
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
       control_enable <= '0;
+      control_invert <= '0;
       staged_x       <= '0;
       for (int w = 0; w < WINDOWS; w++) begin
         reach[w] <= 4'd4;
@@ -316,6 +319,7 @@ module wmr_regs
     end else if (execute_write && !commit_pending) begin
       if (select_control) begin
         control_enable <= access_wdata[WINDOWS-1:0];
+        control_invert <= access_wdata[2*WINDOWS-1:WINDOWS];
       end
       if (select_point_x) begin
         staged_x <= access_wdata[VERTEX_W-1:0];
@@ -370,6 +374,7 @@ module wmr_regs
   end
 
   assign pass_enable = control_enable;
+  assign pass_invert = control_invert;
 
   always_comb begin
     for (int w = 0; w < WINDOWS; w++) begin
@@ -470,7 +475,7 @@ module wmr_regs
       read_value = read_value | CONFIG_VALUE;
     end
     if (select_control) begin
-      read_value = read_value | 32'(control_enable);
+      read_value = read_value | 32'({control_invert, control_enable});
     end
     if (select_frame_lines) begin
       read_value = read_value | 32'(frame_lines);
diff --git a/rtl/wmr_sched.sv b/rtl/wmr_sched.sv
index 737f633..7f66da6 100644
--- a/rtl/wmr_sched.sv
+++ b/rtl/wmr_sched.sv
@@ -22,6 +22,7 @@ module wmr_sched
   input  logic [RECORD_W-1:0]         seg_data,
   input  logic                        active_bank,
   input  logic [WINDOWS-1:0]          active_enable,
+  input  logic [WINDOWS-1:0]          active_invert,
   input  logic [WINDOWS*REACH_W-1:0]  active_reach,
   output logic                        boundary,
 
@@ -83,6 +84,7 @@ module wmr_sched
   logic                       settle_first;
   logic                       read_bank;
   logic [WINDOWS-1:0]         prep_enable;
+  logic [WINDOWS-1:0]         prep_invert;
   logic [WINDOWS*REACH_W-1:0] prep_reach;
 
   logic                       frame_last;
@@ -603,11 +605,16 @@ module wmr_sched
   // record pipeline is flushed back to that record. A restart only clears
   // spine_valid, because the counters it leaves behind are set up again
   // before the next pass.
+  // The settings beat takes the first load cycle that no other beat uses, and
+  // the load phase does not end before it has left, so a line is never
+  // prepared without its settings beat on the spine.
   logic curve_sent;
   logic curve_take;
   logic coef_ready;
   logic coef_take;
   logic fill_take;
+  logic settings_sent;
+  logic settings_take;
   logic beat_take;
   logic spine_clk;
 
@@ -616,10 +623,13 @@ module wmr_sched
   assign flush      = coef_ready & curve_take;
   assign coef_take  = coef_ready & ~curve_take;
   assign fill_take  = in_load & ~fill_done & ~coef_ready & ~curve_take;
-  assign beat_take  = curve_take | coef_take | fill_take;
+  assign beat_take  = curve_take | coef_take | fill_take | settings_take;
+
+  assign settings_take = in_load & ~settings_sent & fill_done & ~coef_ready & ~curve_take;
 
   logic [SPINE_W-1:0] curve_beat;
   logic [SPINE_W-1:0] coef_beat;
+  logic [SPINE_W-1:0] settings_beat;
 
   always_comb begin
     curve_beat = '0;
@@ -640,6 +650,12 @@ module wmr_sched
     coef_beat[COEF_USE_BIT]           = 1'b1;
   end
 
+  always_comb begin
+    settings_beat = '0;
+    settings_beat[INVERT_LSB +: WINDOWS] = prep_invert;
+    settings_beat[SETTINGS_BIT]          = 1'b1;
+  end
+
   wmr_clock_gate u_gate_spine (.clk(clk_core), .enable(beat_take), .test_enable(scan_en), .gated_clk(spine_clk));
 
   always_ff @(posedge clk_core) begin
@@ -648,17 +664,25 @@ module wmr_sched
       curve_ack   <= 1'b0;
       curve_sent  <= 1'b0;
     end else begin
-      spine_valid <= curve_take | ((coef_take | fill_take) & ~restart);
+      spine_valid <= curve_take | ((coef_take | fill_take | settings_take) & ~restart);
       curve_ack   <= curve_take;
       curve_sent  <= curve_req & (curve_sent | curve_take);
     end
   end
 
+  always_ff @(posedge clk_core) begin
+    if (!rst_n || restart) begin
+      settings_sent <= 1'b0;
+    end else if (settings_take) begin
+      settings_sent <= 1'b1;
+    end
+  end
+
   // unused slots carry in-use 0 and zero coefficients
   always_ff @(posedge spine_clk) begin
-    spine_curve <= curve_take;
-    spine_slot  <= curve_take ? '0 : (coef_take ? slot_next : fill_slot);
-    spine_data  <= curve_take ? curve_beat : (coef_take ? coef_beat : '0);
+    spine_curve <= curve_take | settings_take;
+    spine_slot  <= (curve_take | settings_take) ? '0 : (coef_take ? slot_next : fill_slot);
+    spine_data  <= curve_take ? curve_beat : (coef_take ? coef_beat : (settings_take ? settings_beat : '0));
   end
 
   // --------------------------------------------------------------------------
@@ -670,7 +694,7 @@ module wmr_sched
 
   assign settle_end = settle_count == 3'(SETTLE_CYCLES - 1);
   assign count_end  = issue_done & ~pipeline_busy;
-  assign load_end   = issue_done & ~pipeline_busy & fill_done;
+  assign load_end   = issue_done & ~pipeline_busy & fill_done & settings_sent;
 
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
@@ -724,6 +748,7 @@ module wmr_sched
       if (settle_end) begin
         read_bank   <= active_bank;
         prep_enable <= active_enable;
+        prep_invert <= active_invert;
         prep_reach  <= active_reach;
       end
     end
diff --git a/rtl/wmr_video_out.sv b/rtl/wmr_video_out.sv
index 177e6d4..c4efa51 100644
--- a/rtl/wmr_video_out.sv
+++ b/rtl/wmr_video_out.sv
@@ -15,8 +15,12 @@ module wmr_video_out
   input  logic                        lag_eol,
   input  logic [VIDEO_W-1:0]          lag_data,
 
-  // lane output registers, stage 49
+  // lane output registers and active bits, stage 49
   input  logic [WINDOWS*ALPHA_W-1:0]  alpha,
+  input  logic [WINDOWS-1:0]          active,
+
+  // invert of the last settings beat, stage 18
+  input  logic [WINDOWS-1:0]          invert,
 
   // video and alphas out, stage 51
   output logic                        vout_valid,
@@ -63,18 +67,61 @@ module wmr_video_out
   end
 
   // --------------------------------------------------------------------------
-  // Output alignment, stage 50
+  // Line invert, stage 49
   // --------------------------------------------------------------------------
-  // Everything but valid is forced to 0 in a cycle without valid.
+  // A line starts here by the input stage's rule, and its first pixel takes
+  // the invert of the last settings beat. That beat was sent while the line
+  // was prepared, and the next line's beat leaves only after this line has
+  // passed its first pixel through this stage.
   logic                       s49_valid;
+  logic                       s49_sof;
+  logic                       s49_eol;
+  logic                       s49_start;
+  logic [WINDOWS-1:0]         s49_invert;
+  logic [WINDOWS*ALPHA_W-1:0] s49_flip;
+  logic                       s50_start_due;
+  logic [WINDOWS-1:0]         s50_invert;
+
+  assign s49_valid = delay_valid[DELAY_LAST];
+  assign s49_sof   = delay_pixel[DELAY_LAST][PIXEL_W-1];
+  assign s49_eol   = delay_pixel[DELAY_LAST][PIXEL_W-2];
+  assign s49_start = s49_valid & (s49_sof | s50_start_due);
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      s50_start_due <= 1'b1;
+    end else if (s49_valid) begin
+      s50_start_due <= s49_eol;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      s50_invert <= '0;
+    end else if (s49_start) begin
+      s50_invert <= invert;
+    end
+  end
+
+  assign s49_invert = s49_start ? invert : s50_invert;
+
+  // The flip is gated by the lane's active bit, so an inactive lane keeps
+  // its alpha of 0.
+  for (genvar w = 0; w < WINDOWS; w++) begin : g_flip
+    assign s49_flip[w*ALPHA_W +: ALPHA_W] = {ALPHA_W{s49_invert[w] & active[w]}};
+  end
+
+  // --------------------------------------------------------------------------
+  // Output alignment, stage 50
+  // --------------------------------------------------------------------------
+  // Everything but valid is forced to 0 in a cycle without valid. Alpha XOR
+  // all ones is 4095 minus alpha.
   logic                       s50_valid;
   logic                       s50_sof;
   logic                       s50_eol;
   logic [VIDEO_W-1:0]         s50_data;
   logic [WINDOWS*ALPHA_W-1:0] s50_alpha;
 
-  assign s49_valid = delay_valid[DELAY_LAST];
-
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       s50_valid <= 1'b0;
@@ -87,7 +134,7 @@ module wmr_video_out
     s50_sof   <= s49_valid & delay_pixel[DELAY_LAST][PIXEL_W-1];
     s50_eol   <= s49_valid & delay_pixel[DELAY_LAST][PIXEL_W-2];
     s50_data  <= s49_valid ? delay_pixel[DELAY_LAST][VIDEO_W-1:0] : '0;
-    s50_alpha <= s49_valid ? alpha : '0;
+    s50_alpha <= s49_valid ? (alpha ^ s49_flip) : '0;
   end
 
   // --------------------------------------------------------------------------
diff --git a/tests/unit/falloff/tb_falloff.sv b/tests/unit/falloff/tb_falloff.sv
index 9551172..bea1fe6 100644
--- a/tests/unit/falloff/tb_falloff.sv
+++ b/tests/unit/falloff/tb_falloff.sv
@@ -27,6 +27,8 @@ module tb_falloff;
   logic                        spine_curve;
   logic [CURVE_WIN_LSB+1:0]    spine_data;
   logic [WINDOWS*ALPHA_W-1:0]  alpha;
+  logic [WINDOWS-1:0]          lane_active;
+  logic [WINDOWS-1:0]          settings_invert;
   logic                        vout_valid;
   logic                        vout_sof;
   logic                        vout_eol;
@@ -46,8 +48,10 @@ module tb_falloff;
     .lag_parity  (lag_parity),
     .spine_valid (spine_valid),
     .spine_curve (spine_curve),
-    .spine_data  (spine_data),
-    .alpha       (alpha)
+    .spine_data  ({1'b0, spine_data}),
+    .alpha       (alpha),
+    .active      (lane_active),
+    .invert      (settings_invert)
   );
 
   wmr_video_out u_video_out (
@@ -59,6 +63,8 @@ module tb_falloff;
     .lag_eol    (lag_eol),
     .lag_data   (lag_data),
     .alpha      (alpha),
+    .active     (lane_active),
+    .invert     (settings_invert),
     .vout_valid (vout_valid),
     .vout_sof   (vout_sof),
     .vout_eol   (vout_eol),
diff --git a/tests/unit/flatten/tb_flatten.sv b/tests/unit/flatten/tb_flatten.sv
index a49b2e7..3ff4cc3 100644
--- a/tests/unit/flatten/tb_flatten.sv
+++ b/tests/unit/flatten/tb_flatten.sv
@@ -12,6 +12,7 @@ module tb_flatten;
   logic                         pass_start;
   logic                         pass_swap;
   logic [WINDOWS-1:0]           pass_enable;
+  logic [WINDOWS-1:0]           pass_invert;
   logic [WINDOWS*REACH_W-1:0]   pass_reach;
   logic [WINDOWS*9*HOMOG_W-1:0] homography;
   logic                         point_req;
@@ -27,6 +28,7 @@ module tb_flatten;
   logic [RECORD_W-1:0]          seg_data;
   logic                         active_bank;
   logic [WINDOWS-1:0]           active_enable;
+  logic [WINDOWS-1:0]           active_invert;
   logic [WINDOWS*REACH_W-1:0]   active_reach;
   logic                         boundary;
 
@@ -39,6 +41,7 @@ module tb_flatten;
     .pass_start    (pass_start),
     .pass_swap     (pass_swap),
     .pass_enable   (pass_enable),
+    .pass_invert   (pass_invert),
     .pass_reach    (pass_reach),
     .homography    (homography),
     .point_req     (point_req),
@@ -54,6 +57,7 @@ module tb_flatten;
     .seg_data      (seg_data),
     .active_bank   (active_bank),
     .active_enable (active_enable),
+    .active_invert (active_invert),
     .active_reach  (active_reach),
     .boundary      (boundary)
   );
@@ -141,11 +145,13 @@ module tb_flatten;
     pass_start  = 1'b1;
     pass_swap   = swap;
     pass_enable = enable;
+    pass_invert = ~enable;
     pass_reach  = reach;
     tick();
     pass_start  = 1'b0;
     pass_swap   = 1'bx;
     pass_enable = 'x;
+    pass_invert = 'x;
     pass_reach  = 'x;
     cycles      = 1;
     if (write_during) begin
@@ -189,7 +195,7 @@ module tb_flatten;
     tick();
     boundary = 1'b0;
     if (table_waiting || !table_active || active_bank !== expected_bank ||
-        active_enable !== enable || active_reach !== reach) begin
+        active_enable !== enable || active_invert !== ~enable || active_reach !== reach) begin
       fail("table not taken at the boundary");
     end
   endtask
@@ -216,6 +222,7 @@ module tb_flatten;
     pass_start  = 1'b0;
     pass_swap   = 1'b0;
     pass_enable = '0;
+    pass_invert = '0;
     pass_reach  = '0;
     point_req   = 1'b0;
     point_index = '0;
@@ -226,7 +233,7 @@ module tb_flatten;
     core_rst_n = 1'b1;
     tick();
     if (!flatten_ready || flatten_busy || table_waiting || table_active ||
-        active_enable !== 4'd0 || active_reach !== 16'h4444 || active_bank !== 1'b0) begin
+        active_enable !== 4'd0 || active_invert !== 4'd0 || active_reach !== 16'h4444 || active_bank !== 1'b0) begin
       fail("state after reset");
     end
 
@@ -268,7 +275,7 @@ module tb_flatten;
     core_rst_n = 1'b1;
     tick();
     if (!flatten_ready || flatten_busy || table_waiting || table_active ||
-        active_enable !== 4'd0 || active_bank !== 1'b0) begin
+        active_enable !== 4'd0 || active_invert !== 4'd0 || active_bank !== 1'b0) begin
       fail("state after a reset in mid-pass");
     end
 
diff --git a/tests/unit/regs/tb_regs.sv b/tests/unit/regs/tb_regs.sv
index 9324c3e..d36c78f 100644
--- a/tests/unit/regs/tb_regs.sv
+++ b/tests/unit/regs/tb_regs.sv
@@ -26,6 +26,7 @@ module tb_regs;
   logic                         pass_start;
   logic                         pass_swap;
   logic [WINDOWS-1:0]           pass_enable;
+  logic [WINDOWS-1:0]           pass_invert;
   logic [WINDOWS*REACH_W-1:0]   pass_reach;
   logic [WINDOWS*9*HOMOG_W-1:0] homography;
   logic                         point_req;
@@ -80,6 +81,7 @@ module tb_regs;
     .pass_start       (pass_start),
     .pass_swap        (pass_swap),
     .pass_enable      (pass_enable),
+    .pass_invert      (pass_invert),
     .pass_reach       (pass_reach),
     .homography       (homography),
     .point_req        (point_req),
@@ -331,7 +333,7 @@ module tb_regs;
       check(homography_address(n), identity(n));
     end
     check_committed(where);
-    if (frame_lines !== 12'd2160 || pass_enable !== 4'd0 || pass_reach !== 16'h4444) begin
+    if (frame_lines !== 12'd2160 || pass_enable !== 4'd0 || pass_invert !== 4'd0 || pass_reach !== 16'h4444) begin
       fail($sformatf("%s: settings outputs after reset", where));
     end
   endtask
@@ -383,8 +385,8 @@ module tb_regs;
     // ------------------------------------------------------------------------
     // Settings registers
     // ------------------------------------------------------------------------
-    write(16'h0002, 32'hFFFFFFF5);
-    check(16'h0002, 32'h5);
+    write(16'h0002, 32'hFFFFFF35);
+    check(16'h0002, 32'h35);
     write(16'h0003, 32'h00012345);
     check(16'h0003, 32'h345);
     if (frame_lines !== 12'h345) fail("frame_lines output");
@@ -398,6 +400,7 @@ module tb_regs;
     check(16'h0013, 32'd10);
     if (pass_reach !== 16'hA7A1) fail($sformatf("pass_reach %h", pass_reach));
     if (pass_enable !== 4'h5) fail("pass_enable");
+    if (pass_invert !== 4'h3) fail("pass_invert");
     for (int n = 0; n < 36; n++) begin
       shadow_model[n] = $urandom();
       write(homography_address(n), shadow_model[n]);
@@ -426,12 +429,12 @@ module tb_regs;
     // ------------------------------------------------------------------------
     write(16'h0004, 32'h1);
     check(16'h0005, 32'h0005_0000, 32'h000F_FFFF);
-    write(16'h0002, 32'hA);
+    write(16'h0002, 32'hCA);
     write(16'h0010, 32'd3);
     write(homography_address(5), 32'h12345678);
     write(16'h0100, 32'h1);
     write(16'h0101, 32'h2);
-    check(16'h0002, 32'h5);
+    check(16'h0002, 32'h35);
     check(16'h0010, 32'd1);
     check(homography_address(5), shadow_model[5]);
     check(16'h0005, 32'h0005_0008, 32'h000F_FFFF);
diff --git a/tests/unit/sched/tb_sched.sv b/tests/unit/sched/tb_sched.sv
index 1377cbb..8452c69 100644
--- a/tests/unit/sched/tb_sched.sv
+++ b/tests/unit/sched/tb_sched.sv
@@ -24,6 +24,7 @@ module tb_sched;
   logic [RECORD_W-1:0]         seg_data;
   logic                        active_bank;
   logic [WINDOWS-1:0]          active_enable;
+  logic [WINDOWS-1:0]          active_invert;
   logic [WINDOWS*REACH_W-1:0]  active_reach;
   logic                        boundary;
   logic                        prepared;
@@ -58,6 +59,7 @@ module tb_sched;
     .seg_data         (seg_data),
     .active_bank      (active_bank),
     .active_enable    (active_enable),
+    .active_invert    (active_invert),
     .active_reach     (active_reach),
     .boundary         (boundary),
     .prepared         (prepared),
@@ -83,6 +85,7 @@ module tb_sched;
   logic [RECORD_W-1:0]        table_bank [2][RECORDS];
   logic                       table_waiting;
   logic [WINDOWS-1:0]         waiting_enable;
+  logic [WINDOWS-1:0]         waiting_invert;
   logic [WINDOWS*REACH_W-1:0] waiting_reach;
   int                         boundaries;
 
@@ -90,6 +93,7 @@ module tb_sched;
     if (!rst_n) begin
       active_bank   <= 1'b0;
       active_enable <= '0;
+      active_invert <= '0;
       active_reach  <= '0;
       table_waiting <= 1'b0;
       boundaries    <= 0;
@@ -98,6 +102,7 @@ module tb_sched;
       if (table_waiting) begin
         active_bank   <= ~active_bank;
         active_enable <= waiting_enable;
+        active_invert <= waiting_invert;
         active_reach  <= waiting_reach;
         table_waiting <= 1'b0;
       end
@@ -146,6 +151,7 @@ module tb_sched;
     seg_write      = 1'b0;
     table_waiting  = 1'b1;
     waiting_enable = enable;
+    waiting_invert = 4'($urandom);
     waiting_reach  = reach;
   endtask
 
@@ -256,6 +262,8 @@ module tb_sched;
   logic               curve_before;
   logic [41:0]        curve_fields_before;
   int                 prep_cycles;
+  int                 prep_settings;
+  logic [SPINE_W-1:0] got_settings;
   int                 prep_length;
   int                 prep_curves;
   int                 prep_flushes;
@@ -284,6 +292,10 @@ module tb_sched;
         prep_length = -1;
       end else if (prepared && prep_length < 0 && prep_cycles > 2) begin
         prep_length = prep_cycles - 1;
+        if (prep_settings != 1) begin
+          $display("ERROR line prepared after %0d settings beats", prep_settings);
+          errors++;
+        end
       end
       if (u_sched.flush) begin
         prep_flushes++;
@@ -294,11 +306,18 @@ module tb_sched;
       if (event_cross_drop) begin
         cross_drop_seen = 1'b1;
       end
-      if (curve_ack !== (spine_valid && spine_curve)) begin
+      if (curve_ack !== (spine_valid && spine_curve && !spine_data[SETTINGS_BIT])) begin
         $display("ERROR curve_ack %b without a curve beat", curve_ack);
         errors++;
       end
-      if (spine_valid && spine_curve) begin
+      if (spine_valid && spine_curve && spine_data[SETTINGS_BIT]) begin
+        prep_settings++;
+        got_settings = spine_data;
+        if (spine_slot !== '0) begin
+          $display("ERROR settings beat for slot %0d", spine_slot);
+          errors++;
+        end
+      end else if (spine_valid && spine_curve) begin
         curve_sent_count++;
         prep_curves++;
         if (pixel_before || !curve_before) begin
@@ -324,6 +343,7 @@ module tb_sched;
       if (start_before) begin
         got_count       = '{default: 0};
         prep_curves     = 0;
+        prep_settings   = 0;
         slot_drop_seen  = 1'b0;
         cross_drop_seen = 1'b0;
       end
@@ -386,7 +406,9 @@ module tb_sched;
     int  target;
     logic bank;
     logic [WINDOWS-1:0]         enable;
+    logic [WINDOWS-1:0]         invert;
     logic [WINDOWS*REACH_W-1:0] reach;
+    logic [SPINE_W-1:0]         settings;
     int  waited;
 
     @(negedge clk_core);
@@ -420,8 +442,16 @@ module tb_sched;
     end else begin
       bank   = active_bank;
       enable = active_enable;
+      invert = active_invert;
       reach  = active_reach;
       reference(target, bank, enable, reach);
+      settings = '0;
+      settings[INVERT_LSB +: WINDOWS] = invert;
+      settings[SETTINGS_BIT]          = 1'b1;
+      if (prep_settings != 1 || got_settings !== settings) begin
+        $display("ERROR line %0d settings beats %0d, last %h expected %h", target, prep_settings, got_settings, settings);
+        errors++;
+      end
       if (prepared_line != LINE_W'(target) || prepared_enable != enable || prepared_reach != reach) begin
         $display("ERROR prepared line %0d settings %h %h, expected %0d %h %h", prepared_line,
                  prepared_enable, prepared_reach, target, enable, reach);
