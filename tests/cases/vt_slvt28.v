// 25 logic cells, 7 of them SLVT (28%, at the limit), over two levels
module vt_slvt28_leaf (input a, output y);
  wire n1, n2;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_inv1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf0 (.A(n2), .Y(y));
endmodule

module vt_slvt28 (input [4:0] a, input b, output [4:0] y, output z);
  wire m1, m2, m3, m4, m5, m6, m7, m8, m9;
  vt_slvt28_leaf u_leaf0 (.a(a[0]), .y(y[0]));
  vt_slvt28_leaf u_leaf1 (.a(a[1]), .y(y[1]));
  vt_slvt28_leaf u_leaf2 (.a(a[2]), .y(y[2]));
  vt_slvt28_leaf u_leaf3 (.a(a[3]), .y(y[3]));
  vt_slvt28_leaf u_leaf4 (.a(a[4]), .y(y[4]));
  NAND2xp5_ASAP7_75t_SL u_nand0 (.A(a[0]), .B(b), .Y(m1));
  NOR2xp33_ASAP7_75t_SL u_nor0 (.A(m1), .B(b), .Y(m2));
  INVx2_ASAP7_75t_L u_inv0 (.A(m2), .Y(m3));
  INVx2_ASAP7_75t_L u_inv1 (.A(m3), .Y(m4));
  INVx2_ASAP7_75t_L u_inv2 (.A(m4), .Y(m5));
  INVx2_ASAP7_75t_L u_inv3 (.A(m5), .Y(m6));
  INVx2_ASAP7_75t_L u_inv4 (.A(m6), .Y(m7));
  BUFx2_ASAP7_75t_R u_buf0 (.A(m7), .Y(m8));
  BUFx2_ASAP7_75t_R u_buf1 (.A(m8), .Y(m9));
  BUFx2_ASAP7_75t_R u_buf2 (.A(m9), .Y(z));
  TAPCELL_ASAP7_75t_L u_tap0 ();
endmodule
