// 10 logic cells, 3 of them SLVT (30%), with a macro and physical cells
module vt_slvt30 (input a, input b, input clk, output y);
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand0 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv1 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_L u_and0 (.A(n4), .B(a), .Y(n5));
  OR2x2_ASAP7_75t_L u_or0 (.A(n5), .B(b), .Y(n6));
  XOR2xp5_ASAP7_75t_L u_xor0 (.A(n6), .B(a), .Y(n7));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(n7), .QN(n8));
  INVx1_ASAP7_75t_R u_inv2 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R u_buf1 (.A(n9), .Y(y));
  fakeram_256x128 u_ram (.clk(clk));
  TAPCELL_ASAP7_75t_L u_tap0 ();
  TAPCELL_ASAP7_75t_L u_tap1 ();
  FILLERxp5_ASAP7_75t_R u_fill0 ();
  DECAPx2_ASAP7_75t_R u_decap0 ();
endmodule
