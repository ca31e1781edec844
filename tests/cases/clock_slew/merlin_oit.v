// Block netlist with a root gate for each slice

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
  wire clk_root;
  wire [7:0] slice_clk;
  wire [7:0] credit;
  wire lane_q;

  BUFx12f_ASAP7_75t_R clkbuf_root (.A(clk), .Y(clk_root));
  SDFHx1_ASAP7_75t_R lane_reg (.CLK(clk_root), .D(frag_valid[0]), .SE(scan_en), .SI(scan_in[32]), .QN(lane_q));
  SDFHx1_ASAP7_75t_R ring_reg (.CLK(ring_clk), .D(ring_in_valid), .SE(scan_en), .SI(scan_in[39]), .QN(ring_out_valid));
  ICGx1_ASAP7_75t_R u_root_gate0 (.CLK(clk_root), .ENA(lane_q), .SE(scan_en), .GCLK(slice_clk[0]));
  ICGx1_ASAP7_75t_R u_root_gate1 (.CLK(clk_root), .ENA(lane_q), .SE(scan_en), .GCLK(slice_clk[1]));
  ICGx1_ASAP7_75t_R u_root_gate2 (.CLK(clk_root), .ENA(lane_q), .SE(scan_en), .GCLK(slice_clk[2]));
  ICGx1_ASAP7_75t_R u_root_gate3 (.CLK(clk_root), .ENA(lane_q), .SE(scan_en), .GCLK(slice_clk[3]));
  ICGx1_ASAP7_75t_R u_root_gate4 (.CLK(clk_root), .ENA(lane_q), .SE(scan_en), .GCLK(slice_clk[4]));
  ICGx1_ASAP7_75t_R u_root_gate5 (.CLK(clk_root), .ENA(lane_q), .SE(scan_en), .GCLK(slice_clk[5]));
  ICGx1_ASAP7_75t_R u_root_gate6 (.CLK(clk_root), .ENA(lane_q), .SE(scan_en), .GCLK(slice_clk[6]));
  ICGx1_ASAP7_75t_R u_root_gate7 (.CLK(clk_root), .ENA(lane_q), .SE(scan_en), .GCLK(slice_clk[7]));
  merlin_slice u_slice0 (.clk(slice_clk[0]), .frag_valid(lane_q), .frag_credit(credit[0]));
  merlin_slice u_slice1 (.clk(slice_clk[1]), .frag_valid(lane_q), .frag_credit(credit[1]));
  merlin_slice u_slice2 (.clk(slice_clk[2]), .frag_valid(lane_q), .frag_credit(credit[2]));
  merlin_slice u_slice3 (.clk(slice_clk[3]), .frag_valid(lane_q), .frag_credit(credit[3]));
  merlin_slice u_slice4 (.clk(slice_clk[4]), .frag_valid(lane_q), .frag_credit(credit[4]));
  merlin_slice u_slice5 (.clk(slice_clk[5]), .frag_valid(lane_q), .frag_credit(credit[5]));
  merlin_slice u_slice6 (.clk(slice_clk[6]), .frag_valid(lane_q), .frag_credit(credit[6]));
  merlin_slice u_slice7 (.clk(slice_clk[7]), .frag_valid(lane_q), .frag_credit(credit[7]));
endmodule
