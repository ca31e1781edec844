// Slice netlist with half of its cells SLVT

module merlin_slice (clk, a, b, y, q);
  input clk;
  input a;
  input b;
  output y;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire d;

  TAPCELL_ASAP7_75t_R tap_1 ();
  TAPCELL_ASAP7_75t_R tap_2 ();
  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  NOR2xp33_ASAP7_75t_SL u_nor (.A(n2), .B(a), .Y(n3));
  \XOR2xp5_ASAP7_75t_SL  \u_xor[0]  (.A(n3), .B(b), .Y(n4));
  BUFx2_ASAP7_75t_SL u_buf (.A(n4), .Y(y));
  AND2x2_ASAP7_75t_L u_and (.A(n4), .B(n2), .Y(n5));
  OR2x2_ASAP7_75t_L u_or (.A(n5), .B(n1), .Y(d));
  INVx2_ASAP7_75t_L u_inv2 (.A(clk), .Y());
  DFFHQNx1_ASAP7_75t_R \state_reg$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
  TIELOx1_ASAP7_75t_R u_tie (.L());
endmodule
