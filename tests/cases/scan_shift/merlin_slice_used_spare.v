// Slice netlist with a spare flop and a used flop that no chain reaches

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
  wire chain0_middle;
  wire chain1_flop;
  wire chain2_first;
  wire chain2_inverted;
  wire chain3_middle;
  wire lookalike_q;
  wire spare_open;

  // chain 0: two flops
  SDFHx1_ASAP7_75t_R \chain0_reg[0]  (.CLK(clk), .D(frag_valid), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_middle));
  SDFHx1_ASAP7_75t_R \chain0_reg[1]  (.CLK(clk), .D(frag_end), .SE(scan_en), .SI(chain0_middle), .QN(scan_out[0]));

  // chain 1: one flop and a buffer
  SDFHx1_ASAP7_75t_L chain1_reg (.CLK(clk), .D(frag_valid), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_flop));
  BUFx2_ASAP7_75t_R chain1_buffer (.A(chain1_flop), .Y(scan_out[1]));

  // chain 2: two flops with an inverter between them
  SDFHx2_ASAP7_75t_SL \chain2_reg[0]  (.CLK(clk), .D(frag_valid), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_first));
  INVx1_ASAP7_75t_R chain2_inverter (.A(chain2_first), .Y(chain2_inverted));
  SDFHx1_ASAP7_75t_R \chain2_reg[1]  (.CLK(clk), .D(frag_end), .SE(scan_en), .SI(chain2_inverted), .QN(scan_out[2]));

  // chain 3: two flops
  SDFHx1_ASAP7_75t_R \chain3_reg[0]  (.CLK(clk), .D(frag_valid), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_middle));
  SDFHx1_ASAP7_75t_R \chain3_reg[1]  (.CLK(clk), .D(frag_end), .SE(scan_en), .SI(chain3_middle), .QN(scan_out[3]));

  // a spare flop with its inputs tied and its output open, off the chains
  SDFHx1_ASAP7_75t_R \u_eco0.c9  (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN(spare_open));

  // a used flop, named like a spare, whose output drives a gate but no chain
  SDFHx1_ASAP7_75t_R \u_spare0.flop  (.CLK(clk), .D(frag_valid), .SE(scan_en), .SI(1'b0), .QN(lookalike_q));
  INVx1_ASAP7_75t_R u_lookalike_load (.A(lookalike_q), .Y(event_merge));
endmodule
