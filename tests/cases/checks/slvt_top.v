// ============================================================================
// slvt_top.v : SLVT share test netlist
// ============================================================================

module wmr (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_R u_0 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_1 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_2 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_3 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_4 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_5 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_6 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_7 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_8 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_9 (.A(a), .Y(n));
  TAPCELL_ASAP7_75t_SL u_tap0 ();
  TAPCELL_ASAP7_75t_SL u_tap1 ();
  wmr_tile u_tile0 (.a(a), .y(n));
  wmr_tile u_tile1 (.a(a), .y(n));
  fakeram7_256x32 u_curve (.clk(a));
endmodule
