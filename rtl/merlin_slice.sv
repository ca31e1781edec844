// Merlin-OIT slice

module merlin_slice
  import merlin_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // fragments from the distributor
  input  logic         frag_valid,
  input  logic [5:0]   frag_pixel,
  input  logic [23:0]  frag_depth,
  input  logic [31:0]  frag_color,
  input  logic [7:0]   frag_coverage,
  input  logic         frag_end,
  output logic         frag_credit,

  // miss requests to the bank
  output logic         fill_req_valid,
  output logic [5:0]   fill_req_pixel,
  output logic [5:0]   fill_req_victim,
  output logic         fill_req_dirty,
  output logic         fill_req_read,
  input  logic         fill_req_credit,

  // fill and evict beats
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic         evict_grant,
  output logic         evict_valid,
  output logic [255:0] evict_data,

  // resolve
  input  logic         resolve_valid,
  output logic         result_valid,
  output logic [31:0]  result_color,

  // control
  input  logic         cfg_greater_nearer,
  output logic         event_merge,
  output logic         event_fill,
  output logic         event_evict,
  output logic         status_busy,
  output logic         status_drained,
  output logic         status_resolved,

  // test
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  assign scan_out = '0;

endmodule
