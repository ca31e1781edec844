// Slice with an unreset busy flag

module merlin_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frag_valid,
  input  logic [5:0]   frag_pixel,
  input  logic [23:0]  frag_depth,
  input  logic [31:0]  frag_color,
  input  logic [7:0]   frag_coverage,
  input  logic         frag_end,
  output logic         frag_credit,
  output logic         fill_req_valid,
  output logic [5:0]   fill_req_pixel,
  output logic [5:0]   fill_req_victim,
  output logic         fill_req_dirty,
  output logic         fill_req_read,
  input  logic         fill_req_credit,
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic         evict_grant,
  output logic         evict_valid,
  output logic [255:0] evict_data,
  input  logic         resolve_valid,
  output logic         result_valid,
  output logic [31:0]  result_color,
  input  logic         cfg_greater_nearer,
  output logic         event_merge,
  output logic         event_fill,
  output logic         event_evict,
  output logic         status_busy,
  output logic         status_drained,
  output logic         status_resolved,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // credit each fragment back at once
  always_ff @(posedge clk) begin
    if (!rst_n)
      frag_credit <= 1'b0;
    else
      frag_credit <= frag_valid;
  end

  // The busy flag misses its reset, so it stays unknown from power-up.
  always_ff @(posedge clk) begin
    status_busy <= status_busy | frag_valid;
  end

  assign fill_req_valid = 1'b0;
  assign fill_req_pixel = '0;
  assign fill_req_victim = '0;
  assign fill_req_dirty = 1'b0;
  assign fill_req_read = 1'b0;
  assign evict_valid = 1'b0;
  assign evict_data = '0;
  assign result_valid = 1'b0;
  assign result_color = '0;
  assign event_merge = 1'b0;
  assign event_fill = 1'b0;
  assign event_evict = 1'b0;
  assign status_drained = 1'b0;
  assign status_resolved = 1'b0;
  assign scan_out = '0;

endmodule
