// ============================================================================
// wmr_falloff_lane.sv : square root, curve and alpha of one window
// ============================================================================

module wmr_falloff_lane
  import wmr_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               scan_en,

  // lag group of this window, stage 26
  input  logic               lag_active,
  input  logic [SQ_W-1:0]    lag_min,
  input  logic               lag_parity,
  input  logic [REACH_W-1:0] lag_reach,

  // curve write, in the cycle of stage 43
  input  logic               write_enable,
  input  logic [7:0]         write_entry,
  input  logic [31:0]        write_value,

  // lane output register, stage 49
  output logic [ALPHA_W-1:0] alpha
);

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  logic               s27_clk,  s27_active, s27_parity;
  logic               s28_clk,  s28_active, s28_parity;
  logic               s29_clk,  s29_active, s29_parity;
  logic               s30_clk,  s30_active, s30_parity;
  logic               s31_clk,  s31_active, s31_parity;
  logic               s32_clk,  s32_active, s32_parity;
  logic               s33_clk,  s33_active, s33_parity;
  logic               s34_clk,  s34_active, s34_parity;
  logic               s35_clk,  s35_active, s35_parity;
  logic               s36_clk,  s36_active, s36_parity;
  logic               s37_clk,  s37_active, s37_parity;
  logic               s38_clk,  s38_active, s38_parity;
  logic               s39_clk,  s39_active, s39_parity;
  logic               s40_clk,  s40_active, s40_parity;
  logic               s41_clk,  s41_active, s41_parity;
  logic               s42_clk,  s42_active, s42_parity;
  logic               s43_clk,  s43_active, s43_parity;
  logic               s44_clk,  s44_active;
  logic               s45_clk,  s45_active;
  logic               s46_clk,  s46_active;
  logic               s47_clk,  s47_active;
  logic               s48_clk,  s48_active;
  logic               s49_clk,  s49_active;

  logic [REACH_W-1:0] s27_reach, s28_reach, s29_reach, s30_reach;
  logic [REACH_W-1:0] s31_reach, s32_reach, s33_reach, s34_reach;
  logic [REACH_W-1:0] s35_reach, s36_reach, s37_reach, s38_reach;
  logic [REACH_W-1:0] s39_reach, s40_reach, s41_reach, s42_reach;

  // partial root, remainder and unused radicand bits
  logic [0:0]         s27_root;
  logic [1:0]         s27_remainder;
  logic [29:0]        s27_radicand;
  logic [1:0]         s28_root;
  logic [2:0]         s28_remainder;
  logic [27:0]        s28_radicand;
  logic [2:0]         s29_root;
  logic [3:0]         s29_remainder;
  logic [25:0]        s29_radicand;
  logic [3:0]         s30_root;
  logic [4:0]         s30_remainder;
  logic [23:0]        s30_radicand;
  logic [4:0]         s31_root;
  logic [5:0]         s31_remainder;
  logic [21:0]        s31_radicand;
  logic [5:0]         s32_root;
  logic [6:0]         s32_remainder;
  logic [19:0]        s32_radicand;
  logic [6:0]         s33_root;
  logic [7:0]         s33_remainder;
  logic [17:0]        s33_radicand;
  logic [7:0]         s34_root;
  logic [8:0]         s34_remainder;
  logic [15:0]        s34_radicand;
  logic [8:0]         s35_root;
  logic [9:0]         s35_remainder;
  logic [13:0]        s35_radicand;
  logic [9:0]         s36_root;
  logic [10:0]        s36_remainder;
  logic [11:0]        s36_radicand;
  logic [10:0]        s37_root;
  logic [11:0]        s37_remainder;
  logic [9:0]         s37_radicand;
  logic [11:0]        s38_root;
  logic [12:0]        s38_remainder;
  logic [7:0]         s38_radicand;
  logic [12:0]        s39_root;
  logic [13:0]        s39_remainder;
  logic [5:0]         s39_radicand;
  logic [13:0]        s40_root;
  logic [14:0]        s40_remainder;
  logic [3:0]         s40_radicand;
  logic [14:0]        s41_root;
  logic [15:0]        s41_remainder;
  logic [1:0]         s41_radicand;
  logic [15:0]        s42_root;

  // curve position, read and interpolation
  logic [12:0]        s43_position;
  logic [5:0]         s44_fraction;
  logic [5:0]         s45_fraction;
  logic [5:0]         s46_fraction;
  logic [23:0]        s47_sum;
  logic [23:5]        s47_carry;
  logic [23:0]        s48_value;

  // --------------------------------------------------------------------------
  // Stage clocks and active bits
  // --------------------------------------------------------------------------
  // Each stage is clocked only for a valid pixel of an enabled window. The
  // active bit that follows the pixel is the AND of the two.
  wmr_clock_gate u_gate_s27 (.clk(clk_core), .enable(lag_active), .test_enable(scan_en), .gated_clk(s27_clk));
  wmr_clock_gate u_gate_s28 (.clk(clk_core), .enable(s27_active), .test_enable(scan_en), .gated_clk(s28_clk));
  wmr_clock_gate u_gate_s29 (.clk(clk_core), .enable(s28_active), .test_enable(scan_en), .gated_clk(s29_clk));
  wmr_clock_gate u_gate_s30 (.clk(clk_core), .enable(s29_active), .test_enable(scan_en), .gated_clk(s30_clk));
  wmr_clock_gate u_gate_s31 (.clk(clk_core), .enable(s30_active), .test_enable(scan_en), .gated_clk(s31_clk));
  wmr_clock_gate u_gate_s32 (.clk(clk_core), .enable(s31_active), .test_enable(scan_en), .gated_clk(s32_clk));
  wmr_clock_gate u_gate_s33 (.clk(clk_core), .enable(s32_active), .test_enable(scan_en), .gated_clk(s33_clk));
  wmr_clock_gate u_gate_s34 (.clk(clk_core), .enable(s33_active), .test_enable(scan_en), .gated_clk(s34_clk));
  wmr_clock_gate u_gate_s35 (.clk(clk_core), .enable(s34_active), .test_enable(scan_en), .gated_clk(s35_clk));
  wmr_clock_gate u_gate_s36 (.clk(clk_core), .enable(s35_active), .test_enable(scan_en), .gated_clk(s36_clk));
  wmr_clock_gate u_gate_s37 (.clk(clk_core), .enable(s36_active), .test_enable(scan_en), .gated_clk(s37_clk));
  wmr_clock_gate u_gate_s38 (.clk(clk_core), .enable(s37_active), .test_enable(scan_en), .gated_clk(s38_clk));
  wmr_clock_gate u_gate_s39 (.clk(clk_core), .enable(s38_active), .test_enable(scan_en), .gated_clk(s39_clk));
  wmr_clock_gate u_gate_s40 (.clk(clk_core), .enable(s39_active), .test_enable(scan_en), .gated_clk(s40_clk));
  wmr_clock_gate u_gate_s41 (.clk(clk_core), .enable(s40_active), .test_enable(scan_en), .gated_clk(s41_clk));
  wmr_clock_gate u_gate_s42 (.clk(clk_core), .enable(s41_active), .test_enable(scan_en), .gated_clk(s42_clk));
  wmr_clock_gate u_gate_s43 (.clk(clk_core), .enable(s42_active), .test_enable(scan_en), .gated_clk(s43_clk));
  wmr_clock_gate u_gate_s44 (.clk(clk_core), .enable(s43_active), .test_enable(scan_en), .gated_clk(s44_clk));
  wmr_clock_gate u_gate_s45 (.clk(clk_core), .enable(s44_active), .test_enable(scan_en), .gated_clk(s45_clk));
  wmr_clock_gate u_gate_s46 (.clk(clk_core), .enable(s45_active), .test_enable(scan_en), .gated_clk(s46_clk));
  wmr_clock_gate u_gate_s47 (.clk(clk_core), .enable(s46_active), .test_enable(scan_en), .gated_clk(s47_clk));
  wmr_clock_gate u_gate_s48 (.clk(clk_core), .enable(s47_active), .test_enable(scan_en), .gated_clk(s48_clk));

  // The output register is also clocked for the first inactive pixel and in
  // reset, so that it returns to 0 and never holds a stale alpha.
  logic s49_enable;

  assign s49_enable = s48_active | s49_active | ~rst_n;

  wmr_clock_gate u_gate_s49 (.clk(clk_core), .enable(s49_enable), .test_enable(scan_en), .gated_clk(s49_clk));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      s27_active <= 1'b0;
      s28_active <= 1'b0;
      s29_active <= 1'b0;
      s30_active <= 1'b0;
      s31_active <= 1'b0;
      s32_active <= 1'b0;
      s33_active <= 1'b0;
      s34_active <= 1'b0;
      s35_active <= 1'b0;
      s36_active <= 1'b0;
      s37_active <= 1'b0;
      s38_active <= 1'b0;
      s39_active <= 1'b0;
      s40_active <= 1'b0;
      s41_active <= 1'b0;
      s42_active <= 1'b0;
      s43_active <= 1'b0;
      s44_active <= 1'b0;
      s45_active <= 1'b0;
      s46_active <= 1'b0;
      s47_active <= 1'b0;
      s48_active <= 1'b0;
      s49_active <= 1'b0;
    end else begin
      s27_active <= lag_active;
      s28_active <= s27_active;
      s29_active <= s28_active;
      s30_active <= s29_active;
      s31_active <= s30_active;
      s32_active <= s31_active;
      s33_active <= s32_active;
      s34_active <= s33_active;
      s35_active <= s34_active;
      s36_active <= s35_active;
      s37_active <= s36_active;
      s38_active <= s37_active;
      s39_active <= s38_active;
      s40_active <= s39_active;
      s41_active <= s40_active;
      s42_active <= s41_active;
      s43_active <= s42_active;
      s44_active <= s43_active;
      s45_active <= s44_active;
      s46_active <= s45_active;
      s47_active <= s46_active;
      s48_active <= s47_active;
      s49_active <= s48_active;
    end
  end

  // --------------------------------------------------------------------------
  // Square root, one result bit a stage
  // --------------------------------------------------------------------------
  // Each step subtracts {root, 01} from {remainder, next radicand pair}. The
  // difference is one bit wider than the new remainder, and its top bit is set
  // exactly when the difference is negative, so it serves as the borrow.
  logic [31:0] s26_radicand;
  logic [2:0]  s27_trial;
  logic [3:0]  s28_trial;
  logic [4:0]  s29_trial;
  logic [5:0]  s30_trial;
  logic [6:0]  s31_trial;
  logic [7:0]  s32_trial;
  logic [8:0]  s33_trial;
  logic [9:0]  s34_trial;
  logic [10:0] s35_trial;
  logic [11:0] s36_trial;
  logic [12:0] s37_trial;
  logic [13:0] s38_trial;
  logic [14:0] s39_trial;
  logic [15:0] s40_trial;
  logic [16:0] s41_trial;
  logic        s42_bit;

  // Saturate to 2^32 - 1, whose root is 65535, the clamp value.
  assign s26_radicand = lag_min[32] ? 32'hFFFF_FFFF : lag_min[31:0];

  assign s27_trial = {1'b0, s26_radicand[31:30]} - 3'd1;
  assign s28_trial = {s27_remainder, s27_radicand[29:28]} - {1'b0, s27_root, 2'b01};
  assign s29_trial = {s28_remainder, s28_radicand[27:26]} - {1'b0, s28_root, 2'b01};
  assign s30_trial = {s29_remainder, s29_radicand[25:24]} - {1'b0, s29_root, 2'b01};
  assign s31_trial = {s30_remainder, s30_radicand[23:22]} - {1'b0, s30_root, 2'b01};
  assign s32_trial = {s31_remainder, s31_radicand[21:20]} - {1'b0, s31_root, 2'b01};
  assign s33_trial = {s32_remainder, s32_radicand[19:18]} - {1'b0, s32_root, 2'b01};
  assign s34_trial = {s33_remainder, s33_radicand[17:16]} - {1'b0, s33_root, 2'b01};
  assign s35_trial = {s34_remainder, s34_radicand[15:14]} - {1'b0, s34_root, 2'b01};
  assign s36_trial = {s35_remainder, s35_radicand[13:12]} - {1'b0, s35_root, 2'b01};
  assign s37_trial = {s36_remainder, s36_radicand[11:10]} - {1'b0, s36_root, 2'b01};
  assign s38_trial = {s37_remainder, s37_radicand[9:8]}   - {1'b0, s37_root, 2'b01};
  assign s39_trial = {s38_remainder, s38_radicand[7:6]}   - {1'b0, s38_root, 2'b01};
  assign s40_trial = {s39_remainder, s39_radicand[5:4]}   - {1'b0, s39_root, 2'b01};
  assign s41_trial = {s40_remainder, s40_radicand[3:2]}   - {1'b0, s40_root, 2'b01};

  // The last remainder is not needed, so only the comparison is made.
  assign s42_bit = {s41_remainder, s41_radicand[1:0]} >= {1'b0, s41_root, 2'b01};

  always_ff @(posedge s27_clk) begin
    s27_root      <= ~s27_trial[2];
    s27_remainder <= s27_trial[2] ? s26_radicand[31:30] : s27_trial[1:0];
    s27_radicand  <= s26_radicand[29:0];
    s27_parity    <= lag_parity;
    s27_reach     <= lag_reach;
  end

  always_ff @(posedge s28_clk) begin
    s28_root      <= {s27_root, ~s28_trial[3]};
    s28_remainder <= s28_trial[3] ? {s27_remainder[0:0], s27_radicand[29:28]} : s28_trial[2:0];
    s28_radicand  <= s27_radicand[27:0];
    s28_parity    <= s27_parity;
    s28_reach     <= s27_reach;
  end

  always_ff @(posedge s29_clk) begin
    s29_root      <= {s28_root, ~s29_trial[4]};
    s29_remainder <= s29_trial[4] ? {s28_remainder[1:0], s28_radicand[27:26]} : s29_trial[3:0];
    s29_radicand  <= s28_radicand[25:0];
    s29_parity    <= s28_parity;
    s29_reach     <= s28_reach;
  end

  always_ff @(posedge s30_clk) begin
    s30_root      <= {s29_root, ~s30_trial[5]};
    s30_remainder <= s30_trial[5] ? {s29_remainder[2:0], s29_radicand[25:24]} : s30_trial[4:0];
    s30_radicand  <= s29_radicand[23:0];
    s30_parity    <= s29_parity;
    s30_reach     <= s29_reach;
  end

  always_ff @(posedge s31_clk) begin
    s31_root      <= {s30_root, ~s31_trial[6]};
    s31_remainder <= s31_trial[6] ? {s30_remainder[3:0], s30_radicand[23:22]} : s31_trial[5:0];
    s31_radicand  <= s30_radicand[21:0];
    s31_parity    <= s30_parity;
    s31_reach     <= s30_reach;
  end

  always_ff @(posedge s32_clk) begin
    s32_root      <= {s31_root, ~s32_trial[7]};
    s32_remainder <= s32_trial[7] ? {s31_remainder[4:0], s31_radicand[21:20]} : s32_trial[6:0];
    s32_radicand  <= s31_radicand[19:0];
    s32_parity    <= s31_parity;
    s32_reach     <= s31_reach;
  end

  always_ff @(posedge s33_clk) begin
    s33_root      <= {s32_root, ~s33_trial[8]};
    s33_remainder <= s33_trial[8] ? {s32_remainder[5:0], s32_radicand[19:18]} : s33_trial[7:0];
    s33_radicand  <= s32_radicand[17:0];
    s33_parity    <= s32_parity;
    s33_reach     <= s32_reach;
  end

  always_ff @(posedge s34_clk) begin
    s34_root      <= {s33_root, ~s34_trial[9]};
    s34_remainder <= s34_trial[9] ? {s33_remainder[6:0], s33_radicand[17:16]} : s34_trial[8:0];
    s34_radicand  <= s33_radicand[15:0];
    s34_parity    <= s33_parity;
    s34_reach     <= s33_reach;
  end

  always_ff @(posedge s35_clk) begin
    s35_root      <= {s34_root, ~s35_trial[10]};
    s35_remainder <= s35_trial[10] ? {s34_remainder[7:0], s34_radicand[15:14]} : s35_trial[9:0];
    s35_radicand  <= s34_radicand[13:0];
    s35_parity    <= s34_parity;
    s35_reach     <= s34_reach;
  end

  always_ff @(posedge s36_clk) begin
    s36_root      <= {s35_root, ~s36_trial[11]};
    s36_remainder <= s36_trial[11] ? {s35_remainder[8:0], s35_radicand[13:12]} : s36_trial[10:0];
    s36_radicand  <= s35_radicand[11:0];
    s36_parity    <= s35_parity;
    s36_reach     <= s35_reach;
  end

  always_ff @(posedge s37_clk) begin
    s37_root      <= {s36_root, ~s37_trial[12]};
    s37_remainder <= s37_trial[12] ? {s36_remainder[9:0], s36_radicand[11:10]} : s37_trial[11:0];
    s37_radicand  <= s36_radicand[9:0];
    s37_parity    <= s36_parity;
    s37_reach     <= s36_reach;
  end

  always_ff @(posedge s38_clk) begin
    s38_root      <= {s37_root, ~s38_trial[13]};
    s38_remainder <= s38_trial[13] ? {s37_remainder[10:0], s37_radicand[9:8]} : s38_trial[12:0];
    s38_radicand  <= s37_radicand[7:0];
    s38_parity    <= s37_parity;
    s38_reach     <= s37_reach;
  end

  always_ff @(posedge s39_clk) begin
    s39_root      <= {s38_root, ~s39_trial[14]};
    s39_remainder <= s39_trial[14] ? {s38_remainder[11:0], s38_radicand[7:6]} : s39_trial[13:0];
    s39_radicand  <= s38_radicand[5:0];
    s39_parity    <= s38_parity;
    s39_reach     <= s38_reach;
  end

  always_ff @(posedge s40_clk) begin
    s40_root      <= {s39_root, ~s40_trial[15]};
    s40_remainder <= s40_trial[15] ? {s39_remainder[12:0], s39_radicand[5:4]} : s40_trial[14:0];
    s40_radicand  <= s39_radicand[3:0];
    s40_parity    <= s39_parity;
    s40_reach     <= s39_reach;
  end

  always_ff @(posedge s41_clk) begin
    s41_root      <= {s40_root, ~s41_trial[16]};
    s41_remainder <= s41_trial[16] ? {s40_remainder[13:0], s40_radicand[3:2]} : s41_trial[15:0];
    s41_radicand  <= s40_radicand[1:0];
    s41_parity    <= s40_parity;
    s41_reach     <= s40_reach;
  end

  always_ff @(posedge s42_clk) begin
    s42_root      <= {s41_root, s42_bit};
    s42_parity    <= s41_parity;
    s42_reach     <= s41_reach;
  end

  // --------------------------------------------------------------------------
  // Curve position
  // --------------------------------------------------------------------------
  // Shifting {root, 7 zeros} right by R gives root << (7 - R) for R <= 7 and
  // root >> (R - 7) above, without losing a bit.
  logic [22:0] s43_shifted;

  assign s43_shifted = {s42_root, 7'd0} >> s42_reach;

  always_ff @(posedge s43_clk) begin
    s43_position <= (|s43_shifted[22:13]) ? 13'h1FFF : s43_shifted[12:0];
    s43_parity   <= s42_parity;
  end

  // --------------------------------------------------------------------------
  // Curve read, stages 44 to 46
  // --------------------------------------------------------------------------
  logic        curve_ce;
  logic [7:0]  curve_addr;
  logic [31:0] curve_rdata;

  // inner curve at 0 to 127, outer at 128 to 255
  assign curve_ce   = s43_active | write_enable;
  assign curve_addr = write_enable ? write_entry : {~s43_parity, s43_position[12:6]};

  wmr_sram_256x32 u_curve (
    .clk   (clk_core),
    .ce    (curve_ce),
    .we    (write_enable),
    .addr  (curve_addr),
    .wdata (write_value),
    .rdata (curve_rdata)
  );

  always_ff @(posedge s44_clk) begin
    s44_fraction <= s43_position[5:0];
  end

  always_ff @(posedge s45_clk) begin
    s45_fraction <= s44_fraction;
  end

  always_ff @(posedge s46_clk) begin
    s46_fraction <= s45_fraction;
  end

  // --------------------------------------------------------------------------
  // Interpolation, base * 64 + slope * fraction
  // --------------------------------------------------------------------------
  // Seven rows are reduced to a sum and a carry in stage 47 and added in
  // stage 48. Rows are sign-extended to 24 bits, enough for every value. The
  // zero low bits of the rows leave the final carry at 0 below bit 5.
  logic [23:0] s46_slope;
  logic [23:0] s46_row0, s46_row1, s46_row2, s46_row3;
  logic [23:0] s46_row4, s46_row5, s46_row6;
  logic [23:0] s46_sum_a, s46_carry_a;
  logic [23:0] s46_sum_b, s46_carry_b;
  logic [23:0] s46_sum_c, s46_carry_c;
  logic [23:0] s46_sum_d, s46_carry_d;
  logic [23:0] s46_sum_e;
  logic [23:5] s46_carry_e;

  assign s46_slope = {{8{curve_rdata[15]}}, curve_rdata[15:0]};

  // partial products
  assign s46_row0 = {2'b00, curve_rdata[31:16], 6'd0};
  assign s46_row1 = s46_fraction[0] ? s46_slope                 : 24'd0;
  assign s46_row2 = s46_fraction[1] ? {s46_slope[22:0], 1'b0}   : 24'd0;
  assign s46_row3 = s46_fraction[2] ? {s46_slope[21:0], 2'b00}  : 24'd0;
  assign s46_row4 = s46_fraction[3] ? {s46_slope[20:0], 3'b000} : 24'd0;
  assign s46_row5 = s46_fraction[4] ? {s46_slope[19:0], 4'h0}   : 24'd0;
  assign s46_row6 = s46_fraction[5] ? {s46_slope[18:0], 5'h00}  : 24'd0;

  // carry-save reduction, seven rows to two
  assign s46_sum_a   = s46_row0 ^ s46_row1 ^ s46_row2;
  assign s46_carry_a = {(s46_row0[22:0] & s46_row1[22:0]) | (s46_row0[22:0] & s46_row2[22:0]) | (s46_row1[22:0] & s46_row2[22:0]), 1'b0};
  assign s46_sum_b   = s46_row3 ^ s46_row4 ^ s46_row5;
  assign s46_carry_b = {(s46_row3[22:0] & s46_row4[22:0]) | (s46_row3[22:0] & s46_row5[22:0]) | (s46_row4[22:0] & s46_row5[22:0]), 1'b0};
  assign s46_sum_c   = s46_sum_a ^ s46_carry_a ^ s46_sum_b;
  assign s46_carry_c = {(s46_sum_a[22:0] & s46_carry_a[22:0]) | (s46_sum_a[22:0] & s46_sum_b[22:0]) | (s46_carry_a[22:0] & s46_sum_b[22:0]), 1'b0};
  assign s46_sum_d   = s46_sum_c ^ s46_carry_c ^ s46_carry_b;
  assign s46_carry_d = {(s46_sum_c[22:0] & s46_carry_c[22:0]) | (s46_sum_c[22:0] & s46_carry_b[22:0]) | (s46_carry_c[22:0] & s46_carry_b[22:0]), 1'b0};
  assign s46_sum_e   = s46_sum_d ^ s46_carry_d ^ s46_row6;
  assign s46_carry_e = (s46_sum_d[22:4] & s46_carry_d[22:4]) | (s46_sum_d[22:4] & s46_row6[22:4]) | (s46_carry_d[22:4] & s46_row6[22:4]);

  always_ff @(posedge s47_clk) begin
    s47_sum   <= s46_sum_e;
    s47_carry <= s46_carry_e;
  end

  always_ff @(posedge s48_clk) begin
    s48_value <= s47_sum + {s47_carry, 5'd0};
  end

  // --------------------------------------------------------------------------
  // Rounding and clamp
  // --------------------------------------------------------------------------
  // s48_value is in 2^-10 alpha steps and lies within -2^21 to 2^23, so bit 23
  // is the sign and bit 22 marks an integer part of 4096 or more.
  logic              s48_round_up;
  logic [12:0]       s48_rounded;
  logic [ALPHA_W-1:0] s48_alpha;

  assign s48_round_up = s48_value[9] & (s48_value[10] | (|s48_value[8:0]));
  assign s48_rounded  = {1'b0, s48_value[21:10]} + {12'd0, s48_round_up};
  assign s48_alpha    = s48_value[23] ? '0 : (s48_value[22] | s48_rounded[12]) ? '1 : s48_rounded[11:0];

  always_ff @(posedge s49_clk) begin
    if (!rst_n || !s48_active) begin
      alpha <= '0;
    end else begin
      alpha <= s48_alpha;
    end
  end

endmodule
