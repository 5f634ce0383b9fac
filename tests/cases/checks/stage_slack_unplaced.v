// ============================================================================
// stage_slack_unplaced.v : falloff register without a stage
// ============================================================================

module stage_test (clk, d, q);
  input clk;
  input d;
  output q;
  wire a;
  wire n0;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R \u_falloff.g_lane[0].u_lane.s47_sum[0]  (.CLK(clk), .D(d), .QN(n0));
  INVx1_ASAP7_75t_R u_inv1 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_R u_inv2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \u_falloff.g_lane[0].u_lane.level[0]  (.CLK(clk), .D(n2), .QN(a));
  DFFHQNx1_ASAP7_75t_R \u_falloff.g_lane[0].u_lane.s49_active  (.CLK(clk), .D(a), .QN(q));
endmodule
