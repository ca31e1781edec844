// Block netlist with one flop on each of its own chains

module merlin_oit (clk, rst_n, ring_clk, ring_rst_n, frag_valid, frag_ready, frag_pixel, frag_depth,
    frag_color, frag_coverage, frag_end_valid, frag_end_ready, result_valid, result_ready, result_last, result_data,
    ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input [3:0] frag_valid;
  output [3:0] frag_ready;
  input [35:0] frag_pixel;
  input [95:0] frag_depth;
  input [127:0] frag_color;
  input [31:0] frag_coverage;
  input frag_end_valid;
  output frag_end_ready;
  output result_valid;
  input result_ready;
  output result_last;
  output [127:0] result_data;
  input ring_in_valid;
  input [15:0] ring_in_data;
  output ring_out_valid;
  output [15:0] ring_out_data;
  input scan_en;
  input scan_mode;
  input [39:0] scan_in;
  output [39:0] scan_out;

  // slices, chains 0 to 31
  merlin_slice u_slice0 (.clk(clk), .rst_n(rst_n), .frag_valid(frag_valid[0]), .frag_end(frag_end_valid),
    .scan_en(scan_en), .scan_in(scan_in[3:0]), .scan_out({ scan_out[3], scan_out[2], scan_out[1], scan_out[0] }));
  merlin_slice u_slice1 (.clk(clk), .rst_n(rst_n), .frag_valid(frag_valid[1]), .frag_end(frag_end_valid),
    .scan_en(scan_en), .scan_in(scan_in[7:4]), .scan_out({ scan_out[7], scan_out[6], scan_out[5], scan_out[4] }));
  merlin_slice u_slice2 (.clk(clk), .rst_n(rst_n), .frag_valid(frag_valid[2]), .frag_end(frag_end_valid),
    .scan_en(scan_en), .scan_in(scan_in[11:8]), .scan_out({ scan_out[11], scan_out[10], scan_out[9], scan_out[8] }));
  merlin_slice u_slice3 (.clk(clk), .rst_n(rst_n), .frag_valid(frag_valid[3]), .frag_end(frag_end_valid),
    .scan_en(scan_en), .scan_in(scan_in[15:12]), .scan_out({ scan_out[15], scan_out[14], scan_out[13], scan_out[12] }));
  merlin_slice u_slice4 (.clk(clk), .rst_n(rst_n), .frag_valid(frag_valid[0]), .frag_end(frag_end_valid),
    .scan_en(scan_en), .scan_in(scan_in[19:16]), .scan_out({ scan_out[19], scan_out[18], scan_out[17], scan_out[16] }));
  merlin_slice u_slice5 (.clk(clk), .rst_n(rst_n), .frag_valid(frag_valid[1]), .frag_end(frag_end_valid),
    .scan_en(scan_en), .scan_in(scan_in[23:20]), .scan_out({ scan_out[23], scan_out[22], scan_out[21], scan_out[20] }));
  merlin_slice u_slice6 (.clk(clk), .rst_n(rst_n), .frag_valid(frag_valid[2]), .frag_end(frag_end_valid),
    .scan_en(scan_en), .scan_in(scan_in[27:24]), .scan_out({ scan_out[27], scan_out[26], scan_out[25], scan_out[24] }));
  merlin_slice u_slice7 (.clk(clk), .rst_n(rst_n), .frag_valid(frag_valid[3]), .frag_end(frag_end_valid),
    .scan_en(scan_en), .scan_in(scan_in[31:28]), .scan_out({ scan_out[31], scan_out[30], scan_out[29], scan_out[28] }));

  // own chains, 32 to 38 on the core clock and 39 on the ring clock
  SDFHx1_ASAP7_75t_R \chain_reg[32]  (.CLK(clk), .D(frag_valid[0]), .SE(scan_en), .SI(scan_in[32]), .QN(scan_out[32]));
  SDFHx1_ASAP7_75t_R \chain_reg[33]  (.CLK(clk), .D(frag_valid[0]), .SE(scan_en), .SI(scan_in[33]), .QN(scan_out[33]));
  SDFHx1_ASAP7_75t_R \chain_reg[34]  (.CLK(clk), .D(frag_valid[0]), .SE(scan_en), .SI(scan_in[34]), .QN(scan_out[34]));
  SDFHx1_ASAP7_75t_R \chain_reg[35]  (.CLK(clk), .D(frag_valid[0]), .SE(scan_en), .SI(scan_in[35]), .QN(scan_out[35]));
  SDFHx1_ASAP7_75t_R \chain_reg[36]  (.CLK(clk), .D(frag_valid[0]), .SE(scan_en), .SI(scan_in[36]), .QN(scan_out[36]));
  SDFHx1_ASAP7_75t_R \chain_reg[37]  (.CLK(clk), .D(frag_valid[0]), .SE(scan_en), .SI(scan_in[37]), .QN(scan_out[37]));
  SDFHx1_ASAP7_75t_R \chain_reg[38]  (.CLK(clk), .D(frag_valid[0]), .SE(scan_en), .SI(scan_in[38]), .QN(scan_out[38]));
  SDFHx1_ASAP7_75t_R \chain_reg[39]  (.CLK(ring_clk), .D(ring_in_valid), .SE(scan_en), .SI(scan_in[39]), .QN(scan_out[39]));
endmodule
