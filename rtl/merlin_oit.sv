// Merlin-OIT block top

module merlin_oit
  import merlin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // fragments, west edge
  input  logic [3:0]             frag_valid,
  output logic [3:0]             frag_ready,
  input  logic [35:0]            frag_pixel,
  input  logic [95:0]            frag_depth,
  input  logic [127:0]           frag_color,
  input  logic [31:0]            frag_coverage,
  input  logic                   frag_end_valid,
  output logic                   frag_end_ready,

  // results, east edge
  output logic                   result_valid,
  input  logic                   result_ready,
  output logic                   result_last,
  output logic [127:0]           result_data,

  // register ring
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
