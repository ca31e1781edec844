// Slice netlist with most flops on the free clock

module merlin_slice (clk, rst_n, enable, d, q);
  input clk;
  input rst_n;
  input enable;
  input [4:0] d;
  output [4:0] q;
  wire gated_clk;
  wire gated_clk_buffered;
  wire clk_inverted;
  wire clk_restored;
  wire clk_alias;

  // two flops behind a gate and a buffer
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(gated_clk), .Y(gated_clk_buffered));
  DFFHQNx1_ASAP7_75t_R \state_reg[0]$_DFF_P_  (.CLK(gated_clk_buffered), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \state_reg[1]$_DFF_P_  (.CLK(gated_clk), .D(d[1]), .QN(q[1]));

  // three flops on the port, one through two inverters and an alias
  INVx2_ASAP7_75t_R u_clock_inverter (.A(clk), .Y(clk_inverted));
  CKINVDCx5p33_ASAP7_75t_R u_clock_restore (.A(clk_inverted), .Y(clk_restored));
  assign clk_alias = clk_restored;
  DFFHQNx1_ASAP7_75t_R \u_window.count_reg[0]$_DFF_P_  (.CLK(clk_alias), .D(d[2]), .QN(q[2]));
  SDFHx1_ASAP7_75t_R \u_window.count_reg[1]$_DFF_P_  (.CLK(clk), .D(d[3]), .SE(1'b0), .SI(1'b0), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R \u_merge.valid_reg$_DFF_P_  (.CLK(clk), .D(d[4]), .QN(q[4]));
endmodule
