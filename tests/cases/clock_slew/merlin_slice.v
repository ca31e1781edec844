// Slice netlist whose gated clock net is overloaded

module merlin_slice (clk, rst_n, frag_valid, frag_pixel, frag_depth, frag_color, frag_coverage, frag_end,
    frag_credit, fill_req_valid, fill_req_pixel, fill_req_victim, fill_req_dirty, fill_req_read,
    fill_req_credit, fill_valid, fill_data, evict_grant, evict_valid, evict_data, resolve_valid,
    result_valid, result_color, cfg_greater_nearer, event_merge, event_fill, event_evict,
    status_busy, status_drained, status_resolved, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input frag_valid;
  input [5:0] frag_pixel;
  input [23:0] frag_depth;
  input [31:0] frag_color;
  input [7:0] frag_coverage;
  input frag_end;
  output frag_credit;
  output fill_req_valid;
  output [5:0] fill_req_pixel;
  output [5:0] fill_req_victim;
  output fill_req_dirty;
  output fill_req_read;
  input fill_req_credit;
  input fill_valid;
  input [255:0] fill_data;
  input evict_grant;
  output evict_valid;
  output [255:0] evict_data;
  input resolve_valid;
  output result_valid;
  output [31:0] result_color;
  input cfg_greater_nearer;
  output event_merge;
  output event_fill;
  output event_evict;
  output status_busy;
  output status_drained;
  output status_resolved;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire clk_root;
  wire clk_gated;
  wire first_q;

  BUFx4_ASAP7_75t_R clkbuf_root (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_root), .ENA(frag_valid), .SE(scan_en), .GCLK(clk_gated));
  SDFHx1_ASAP7_75t_R first_reg (.CLK(clk_gated), .D(frag_valid), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
  SDFHx1_ASAP7_75t_R second_reg (.CLK(clk_gated), .D(first_q), .SE(scan_en), .SI(scan_in[1]), .QN(frag_credit));
  SDFHx1_ASAP7_75t_R status_reg (.CLK(clk_root), .D(first_q), .SE(scan_en), .SI(scan_in[2]), .QN(status_busy));
endmodule
