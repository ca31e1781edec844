// Block netlist that clocks eight slices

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
  wire [7:0] credit;
  wire lane_q;

  SDFHx1_ASAP7_75t_R lane_reg (.CLK(clk), .D(frag_valid[0]), .SE(scan_en), .SI(scan_in[32]), .QN(lane_q));
  merlin_slice u_slice0 (.clk(clk), .rst_n(rst_n), .frag_valid(lane_q), .frag_credit(credit[0]), .scan_en(scan_en), .scan_in(scan_in[3:0]));
  merlin_slice u_slice1 (.clk(clk), .rst_n(rst_n), .frag_valid(lane_q), .frag_credit(credit[1]), .scan_en(scan_en), .scan_in(scan_in[7:4]));
  merlin_slice u_slice2 (.clk(clk), .rst_n(rst_n), .frag_valid(lane_q), .frag_credit(credit[2]), .scan_en(scan_en), .scan_in(scan_in[11:8]));
  merlin_slice u_slice3 (.clk(clk), .rst_n(rst_n), .frag_valid(lane_q), .frag_credit(credit[3]), .scan_en(scan_en), .scan_in(scan_in[15:12]));
  merlin_slice u_slice4 (.clk(clk), .rst_n(rst_n), .frag_valid(lane_q), .frag_credit(credit[4]), .scan_en(scan_en), .scan_in(scan_in[19:16]));
  merlin_slice u_slice5 (.clk(clk), .rst_n(rst_n), .frag_valid(lane_q), .frag_credit(credit[5]), .scan_en(scan_en), .scan_in(scan_in[23:20]));
  merlin_slice u_slice6 (.clk(clk), .rst_n(rst_n), .frag_valid(lane_q), .frag_credit(credit[6]), .scan_en(scan_en), .scan_in(scan_in[27:24]));
  merlin_slice u_slice7 (.clk(clk), .rst_n(rst_n), .frag_valid(lane_q), .frag_credit(credit[7]), .scan_en(scan_en), .scan_in(scan_in[31:28]));
endmodule
