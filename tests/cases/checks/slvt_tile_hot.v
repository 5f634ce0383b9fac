// ============================================================================
// slvt_tile_hot.v : SLVT share test netlist
// ============================================================================

module wmr_tile (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_R u_0 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_1 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_2 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_3 (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_4 (.A(a), .Y(n));
  INVx1_ASAP7_75t_L u_5 (.A(a), .Y(n));
  INVx1_ASAP7_75t_L u_6 (.A(a), .Y(n));
  INVx1_ASAP7_75t_L u_7 (.A(a), .Y(n));
  INVx1_ASAP7_75t_SL u_8 (.A(a), .Y(n));
  INVx1_ASAP7_75t_SL u_9 (.A(a), .Y(n));
  INVx1_ASAP7_75t_SL u_10 (.A(a), .Y(n));
  INVx1_ASAP7_75t_SL u_11 (.A(a), .Y(n));
  TAPCELL_ASAP7_75t_SL u_tap0 ();
  TAPCELL_ASAP7_75t_SL u_tap1 ();
endmodule
