// Slice netlist whose gated spare flops would lift the share over the limit

module merlin_slice (clk, enable, d, q);
  input clk;
  input enable;
  input [8:0] d;
  output [8:0] q;
  wire gated_clk;
  wire lookalike_q;
  wire spare_open;

  // eight used flops behind the gate
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R \state_reg[0]$_DFF_P_  (.CLK(gated_clk), .D(d[0]), .SE(1'b0), .SI(1'b0), .QN(q[0]));
  SDFHx1_ASAP7_75t_R \state_reg[1]$_DFF_P_  (.CLK(gated_clk), .D(d[1]), .SE(1'b0), .SI(1'b0), .QN(q[1]));
  SDFHx1_ASAP7_75t_R \state_reg[2]$_DFF_P_  (.CLK(gated_clk), .D(d[2]), .SE(1'b0), .SI(1'b0), .QN(q[2]));
  SDFHx1_ASAP7_75t_R \state_reg[3]$_DFF_P_  (.CLK(gated_clk), .D(d[3]), .SE(1'b0), .SI(1'b0), .QN(q[3]));
  SDFHx1_ASAP7_75t_R \state_reg[4]$_DFF_P_  (.CLK(gated_clk), .D(d[4]), .SE(1'b0), .SI(1'b0), .QN(q[4]));
  SDFHx1_ASAP7_75t_R \state_reg[5]$_DFF_P_  (.CLK(gated_clk), .D(d[5]), .SE(1'b0), .SI(1'b0), .QN(q[5]));
  SDFHx1_ASAP7_75t_R \state_reg[6]$_DFF_P_  (.CLK(gated_clk), .D(d[6]), .SE(1'b0), .SI(1'b0), .QN(q[6]));
  SDFHx1_ASAP7_75t_R \state_reg[7]$_DFF_P_  (.CLK(gated_clk), .D(d[7]), .SE(1'b0), .SI(1'b0), .QN(q[7]));

  // a used flop on the port, named like a spare, whose output drives a gate
  SDFHx1_ASAP7_75t_R \u_spare0.flop  (.CLK(clk), .D(d[8]), .SE(1'b0), .SI(1'b0), .QN(lookalike_q));
  INVx1_ASAP7_75t_R u_lookalike_load (.A(lookalike_q), .Y(q[8]));

  // three spare flops behind the gate, outputs open or on a net with no load
  SDFHx1_ASAP7_75t_R \u_eco0.c9  (.CLK(gated_clk), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());
  SDFHx1_ASAP7_75t_R \u_eco1.c9  (.CLK(gated_clk), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN(spare_open));
  SDFHx1_ASAP7_75t_R \u_eco2.c9  (.CLK(gated_clk), .D(1'b0), .SE(1'b0), .SI(1'b0));
endmodule
