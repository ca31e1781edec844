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

  // slice ports
  logic [SLICES-1:0]                 slice_clk;
  logic [SLICES-1:0]                 slice_rst_n;
  logic [SLICES-1:0]                 slice_frag_valid;
  logic [SLICES-1:0][5:0]            slice_frag_pixel;
  logic [SLICES-1:0][DEPTH_BITS-1:0] slice_frag_depth;
  logic [SLICES-1:0][COLOR_BITS-1:0] slice_frag_color;
  logic [SLICES-1:0][7:0]            slice_frag_coverage;
  logic [SLICES-1:0]                 slice_frag_end;
  logic [SLICES-1:0]                 slice_frag_credit;
  logic [SLICES-1:0]                 slice_fill_req_valid;
  logic [SLICES-1:0][5:0]            slice_fill_req_pixel;
  logic [SLICES-1:0][5:0]            slice_fill_req_victim;
  logic [SLICES-1:0]                 slice_fill_req_dirty;
  logic [SLICES-1:0]                 slice_fill_req_read;
  logic [SLICES-1:0]                 slice_fill_req_credit;
  logic [SLICES-1:0]                 slice_fill_valid;
  logic [SLICES-1:0][BEAT_BITS-1:0]  slice_fill_data;
  logic [SLICES-1:0]                 slice_evict_grant;
  logic [SLICES-1:0]                 slice_evict_valid;
  logic [SLICES-1:0][BEAT_BITS-1:0]  slice_evict_data;
  logic [SLICES-1:0]                 slice_resolve_valid;
  logic [SLICES-1:0]                 slice_result_valid;
  logic [SLICES-1:0][COLOR_BITS-1:0] slice_result_color;
  logic                              slice_greater_nearer;
  logic [SLICES-1:0]                 slice_event_merge;
  logic [SLICES-1:0]                 slice_event_fill;
  logic [SLICES-1:0]                 slice_event_evict;
  logic [SLICES-1:0]                 slice_status_busy;
  logic [SLICES-1:0]                 slice_status_drained;
  logic [SLICES-1:0]                 slice_status_resolved;
  logic [SLICES-1:0]                 slice_send;

  // clocks and resets
  logic                              core_reset_n;
  logic                              core_gate_open;
  logic                              ring_reset_n;
  logic                              ring_gate_open;

  // tile control
  logic                              config_greater_nearer;
  logic [SLICES-1:0]                 tile_touched;
  logic                              ends_delivered;
  logic                              tile_done;
  logic                              tile_open;
  logic                              tile_closed;
  logic                              collector_room;
  logic                              resolve_start;
  logic [SLICES-1:0]                 resolve_mask;
  logic                              group_reserve;
  logic                              resolve_busy;
  logic                              collector_busy;
  logic                              port_ready;

  // events
  logic [2:0]                        event_fragments;
  logic [2:0]                        event_dropped;
  logic                              event_stall;
  logic                              event_tile;

  // Keep each slice clock running while the spine drives any of its inputs.
  assign slice_send = slice_frag_valid | slice_frag_end | slice_fill_valid | slice_evict_grant
                      | slice_fill_req_credit | slice_resolve_valid;

  oit_clock_reset u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .slice_send    (slice_send),
    .slice_busy    (slice_status_busy),
    .core_reset_n  (core_reset_n),
    .core_gate_open(core_gate_open),
    .ring_reset_n  (ring_reset_n),
    .ring_gate_open(ring_gate_open),
    .slice_clk     (slice_clk),
    .slice_rst_n   (slice_rst_n)
  );

  oit_distributor u_distributor (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .gate_open            (core_gate_open),
    .test_enable          (scan_en),
    .frag_valid           (frag_valid),
    .frag_ready           (port_ready),
    .frag_pixel           (frag_pixel),
    .frag_depth           (frag_depth),
    .frag_color           (frag_color),
    .frag_coverage        (frag_coverage),
    .frag_end_valid       (frag_end_valid),
    .slice_frag_valid     (slice_frag_valid),
    .slice_frag_pixel     (slice_frag_pixel),
    .slice_frag_depth     (slice_frag_depth),
    .slice_frag_color     (slice_frag_color),
    .slice_frag_coverage  (slice_frag_coverage),
    .slice_frag_end       (slice_frag_end),
    .slice_frag_credit    (slice_frag_credit),
    .slice_greater_nearer (slice_greater_nearer),
    .config_greater_nearer(config_greater_nearer),
    .tile_touched         (tile_touched),
    .ends_delivered       (ends_delivered),
    .tile_done            (tile_done),
    .tile_open            (tile_open),
    .tile_closed          (tile_closed),
    .event_fragments      (event_fragments),
    .event_dropped        (event_dropped),
    .event_stall          (event_stall)
  );

  // Every lane takes the one ready register.
  assign frag_ready = {LANES{port_ready}};
  assign frag_end_ready = port_ready;

  oit_layer_store u_layer_store (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .gate_open      (core_gate_open),
    .test_enable    (scan_en),
    .fill_req_valid (slice_fill_req_valid),
    .fill_req_pixel (slice_fill_req_pixel),
    .fill_req_victim(slice_fill_req_victim),
    .fill_req_dirty (slice_fill_req_dirty),
    .fill_req_read  (slice_fill_req_read),
    .fill_req_credit(slice_fill_req_credit),
    .fill_valid     (slice_fill_valid),
    .fill_data      (slice_fill_data),
    .evict_grant    (slice_evict_grant),
    .evict_valid    (slice_evict_valid),
    .evict_data     (slice_evict_data),
    .resolve_valid  (slice_resolve_valid),
    .status_drained (slice_status_drained),
    .status_resolved(slice_status_resolved),
    .tile_touched   (tile_touched),
    .ends_delivered (ends_delivered),
    .tile_done      (tile_done),
    .collector_room (collector_room),
    .resolve_start  (resolve_start),
    .resolve_mask   (resolve_mask),
    .group_reserve  (group_reserve),
    .resolve_busy   (resolve_busy)
  );

  oit_result_collector u_collector (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .gate_open         (core_gate_open),
    .test_enable       (scan_en),
    .slice_result_valid(slice_result_valid),
    .slice_result_color(slice_result_color),
    .resolve_start     (resolve_start),
    .resolve_mask      (resolve_mask),
    .group_reserve     (group_reserve),
    .room              (collector_room),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_last       (result_last),
    .result_data       (result_data),
    .event_tile        (event_tile),
    .busy              (collector_busy)
  );

  oit_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_reset_n         (ring_reset_n),
    .ring_gate_open       (ring_gate_open),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .core_gate_open       (core_gate_open),
    .test_enable          (scan_en),
    .config_greater_nearer(config_greater_nearer),
    .status_open          (tile_open),
    .status_busy          (tile_closed || resolve_busy || collector_busy),
    .event_fragments      (event_fragments),
    .event_dropped        (event_dropped),
    .event_stall          (event_stall),
    .event_tile           (event_tile),
    .slice_event_merge    (slice_event_merge),
    .slice_event_fill     (slice_event_fill),
    .slice_event_evict    (slice_event_evict)
  );

  // slices, north row 0 to 3 and south row 4 to 7
  merlin_slice u_slice0 (
    .clk               (slice_clk[0]),
    .rst_n             (slice_rst_n[0]),
    .frag_valid        (slice_frag_valid[0]),
    .frag_pixel        (slice_frag_pixel[0]),
    .frag_depth        (slice_frag_depth[0]),
    .frag_color        (slice_frag_color[0]),
    .frag_coverage     (slice_frag_coverage[0]),
    .frag_end          (slice_frag_end[0]),
    .frag_credit       (slice_frag_credit[0]),
    .fill_req_valid    (slice_fill_req_valid[0]),
    .fill_req_pixel    (slice_fill_req_pixel[0]),
    .fill_req_victim   (slice_fill_req_victim[0]),
    .fill_req_dirty    (slice_fill_req_dirty[0]),
    .fill_req_read     (slice_fill_req_read[0]),
    .fill_req_credit   (slice_fill_req_credit[0]),
    .fill_valid        (slice_fill_valid[0]),
    .fill_data         (slice_fill_data[0]),
    .evict_grant       (slice_evict_grant[0]),
    .evict_valid       (slice_evict_valid[0]),
    .evict_data        (slice_evict_data[0]),
    .resolve_valid     (slice_resolve_valid[0]),
    .result_valid      (slice_result_valid[0]),
    .result_color      (slice_result_color[0]),
    .cfg_greater_nearer(slice_greater_nearer),
    .event_merge       (slice_event_merge[0]),
    .event_fill        (slice_event_fill[0]),
    .event_evict       (slice_event_evict[0]),
    .status_busy       (slice_status_busy[0]),
    .status_drained    (slice_status_drained[0]),
    .status_resolved   (slice_status_resolved[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  merlin_slice u_slice1 (
    .clk               (slice_clk[1]),
    .rst_n             (slice_rst_n[1]),
    .frag_valid        (slice_frag_valid[1]),
    .frag_pixel        (slice_frag_pixel[1]),
    .frag_depth        (slice_frag_depth[1]),
    .frag_color        (slice_frag_color[1]),
    .frag_coverage     (slice_frag_coverage[1]),
    .frag_end          (slice_frag_end[1]),
    .frag_credit       (slice_frag_credit[1]),
    .fill_req_valid    (slice_fill_req_valid[1]),
    .fill_req_pixel    (slice_fill_req_pixel[1]),
    .fill_req_victim   (slice_fill_req_victim[1]),
    .fill_req_dirty    (slice_fill_req_dirty[1]),
    .fill_req_read     (slice_fill_req_read[1]),
    .fill_req_credit   (slice_fill_req_credit[1]),
    .fill_valid        (slice_fill_valid[1]),
    .fill_data         (slice_fill_data[1]),
    .evict_grant       (slice_evict_grant[1]),
    .evict_valid       (slice_evict_valid[1]),
    .evict_data        (slice_evict_data[1]),
    .resolve_valid     (slice_resolve_valid[1]),
    .result_valid      (slice_result_valid[1]),
    .result_color      (slice_result_color[1]),
    .cfg_greater_nearer(slice_greater_nearer),
    .event_merge       (slice_event_merge[1]),
    .event_fill        (slice_event_fill[1]),
    .event_evict       (slice_event_evict[1]),
    .status_busy       (slice_status_busy[1]),
    .status_drained    (slice_status_drained[1]),
    .status_resolved   (slice_status_resolved[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  merlin_slice u_slice2 (
    .clk               (slice_clk[2]),
    .rst_n             (slice_rst_n[2]),
    .frag_valid        (slice_frag_valid[2]),
    .frag_pixel        (slice_frag_pixel[2]),
    .frag_depth        (slice_frag_depth[2]),
    .frag_color        (slice_frag_color[2]),
    .frag_coverage     (slice_frag_coverage[2]),
    .frag_end          (slice_frag_end[2]),
    .frag_credit       (slice_frag_credit[2]),
    .fill_req_valid    (slice_fill_req_valid[2]),
    .fill_req_pixel    (slice_fill_req_pixel[2]),
    .fill_req_victim   (slice_fill_req_victim[2]),
    .fill_req_dirty    (slice_fill_req_dirty[2]),
    .fill_req_read     (slice_fill_req_read[2]),
    .fill_req_credit   (slice_fill_req_credit[2]),
    .fill_valid        (slice_fill_valid[2]),
    .fill_data         (slice_fill_data[2]),
    .evict_grant       (slice_evict_grant[2]),
    .evict_valid       (slice_evict_valid[2]),
    .evict_data        (slice_evict_data[2]),
    .resolve_valid     (slice_resolve_valid[2]),
    .result_valid      (slice_result_valid[2]),
    .result_color      (slice_result_color[2]),
    .cfg_greater_nearer(slice_greater_nearer),
    .event_merge       (slice_event_merge[2]),
    .event_fill        (slice_event_fill[2]),
    .event_evict       (slice_event_evict[2]),
    .status_busy       (slice_status_busy[2]),
    .status_drained    (slice_status_drained[2]),
    .status_resolved   (slice_status_resolved[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  merlin_slice u_slice3 (
    .clk               (slice_clk[3]),
    .rst_n             (slice_rst_n[3]),
    .frag_valid        (slice_frag_valid[3]),
    .frag_pixel        (slice_frag_pixel[3]),
    .frag_depth        (slice_frag_depth[3]),
    .frag_color        (slice_frag_color[3]),
    .frag_coverage     (slice_frag_coverage[3]),
    .frag_end          (slice_frag_end[3]),
    .frag_credit       (slice_frag_credit[3]),
    .fill_req_valid    (slice_fill_req_valid[3]),
    .fill_req_pixel    (slice_fill_req_pixel[3]),
    .fill_req_victim   (slice_fill_req_victim[3]),
    .fill_req_dirty    (slice_fill_req_dirty[3]),
    .fill_req_read     (slice_fill_req_read[3]),
    .fill_req_credit   (slice_fill_req_credit[3]),
    .fill_valid        (slice_fill_valid[3]),
    .fill_data         (slice_fill_data[3]),
    .evict_grant       (slice_evict_grant[3]),
    .evict_valid       (slice_evict_valid[3]),
    .evict_data        (slice_evict_data[3]),
    .resolve_valid     (slice_resolve_valid[3]),
    .result_valid      (slice_result_valid[3]),
    .result_color      (slice_result_color[3]),
    .cfg_greater_nearer(slice_greater_nearer),
    .event_merge       (slice_event_merge[3]),
    .event_fill        (slice_event_fill[3]),
    .event_evict       (slice_event_evict[3]),
    .status_busy       (slice_status_busy[3]),
    .status_drained    (slice_status_drained[3]),
    .status_resolved   (slice_status_resolved[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  merlin_slice u_slice4 (
    .clk               (slice_clk[4]),
    .rst_n             (slice_rst_n[4]),
    .frag_valid        (slice_frag_valid[4]),
    .frag_pixel        (slice_frag_pixel[4]),
    .frag_depth        (slice_frag_depth[4]),
    .frag_color        (slice_frag_color[4]),
    .frag_coverage     (slice_frag_coverage[4]),
    .frag_end          (slice_frag_end[4]),
    .frag_credit       (slice_frag_credit[4]),
    .fill_req_valid    (slice_fill_req_valid[4]),
    .fill_req_pixel    (slice_fill_req_pixel[4]),
    .fill_req_victim   (slice_fill_req_victim[4]),
    .fill_req_dirty    (slice_fill_req_dirty[4]),
    .fill_req_read     (slice_fill_req_read[4]),
    .fill_req_credit   (slice_fill_req_credit[4]),
    .fill_valid        (slice_fill_valid[4]),
    .fill_data         (slice_fill_data[4]),
    .evict_grant       (slice_evict_grant[4]),
    .evict_valid       (slice_evict_valid[4]),
    .evict_data        (slice_evict_data[4]),
    .resolve_valid     (slice_resolve_valid[4]),
    .result_valid      (slice_result_valid[4]),
    .result_color      (slice_result_color[4]),
    .cfg_greater_nearer(slice_greater_nearer),
    .event_merge       (slice_event_merge[4]),
    .event_fill        (slice_event_fill[4]),
    .event_evict       (slice_event_evict[4]),
    .status_busy       (slice_status_busy[4]),
    .status_drained    (slice_status_drained[4]),
    .status_resolved   (slice_status_resolved[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
  );

  merlin_slice u_slice5 (
    .clk               (slice_clk[5]),
    .rst_n             (slice_rst_n[5]),
    .frag_valid        (slice_frag_valid[5]),
    .frag_pixel        (slice_frag_pixel[5]),
    .frag_depth        (slice_frag_depth[5]),
    .frag_color        (slice_frag_color[5]),
    .frag_coverage     (slice_frag_coverage[5]),
    .frag_end          (slice_frag_end[5]),
    .frag_credit       (slice_frag_credit[5]),
    .fill_req_valid    (slice_fill_req_valid[5]),
    .fill_req_pixel    (slice_fill_req_pixel[5]),
    .fill_req_victim   (slice_fill_req_victim[5]),
    .fill_req_dirty    (slice_fill_req_dirty[5]),
    .fill_req_read     (slice_fill_req_read[5]),
    .fill_req_credit   (slice_fill_req_credit[5]),
    .fill_valid        (slice_fill_valid[5]),
    .fill_data         (slice_fill_data[5]),
    .evict_grant       (slice_evict_grant[5]),
    .evict_valid       (slice_evict_valid[5]),
    .evict_data        (slice_evict_data[5]),
    .resolve_valid     (slice_resolve_valid[5]),
    .result_valid      (slice_result_valid[5]),
    .result_color      (slice_result_color[5]),
    .cfg_greater_nearer(slice_greater_nearer),
    .event_merge       (slice_event_merge[5]),
    .event_fill        (slice_event_fill[5]),
    .event_evict       (slice_event_evict[5]),
    .status_busy       (slice_status_busy[5]),
    .status_drained    (slice_status_drained[5]),
    .status_resolved   (slice_status_resolved[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20])
  );

  merlin_slice u_slice6 (
    .clk               (slice_clk[6]),
    .rst_n             (slice_rst_n[6]),
    .frag_valid        (slice_frag_valid[6]),
    .frag_pixel        (slice_frag_pixel[6]),
    .frag_depth        (slice_frag_depth[6]),
    .frag_color        (slice_frag_color[6]),
    .frag_coverage     (slice_frag_coverage[6]),
    .frag_end          (slice_frag_end[6]),
    .frag_credit       (slice_frag_credit[6]),
    .fill_req_valid    (slice_fill_req_valid[6]),
    .fill_req_pixel    (slice_fill_req_pixel[6]),
    .fill_req_victim   (slice_fill_req_victim[6]),
    .fill_req_dirty    (slice_fill_req_dirty[6]),
    .fill_req_read     (slice_fill_req_read[6]),
    .fill_req_credit   (slice_fill_req_credit[6]),
    .fill_valid        (slice_fill_valid[6]),
    .fill_data         (slice_fill_data[6]),
    .evict_grant       (slice_evict_grant[6]),
    .evict_valid       (slice_evict_valid[6]),
    .evict_data        (slice_evict_data[6]),
    .resolve_valid     (slice_resolve_valid[6]),
    .result_valid      (slice_result_valid[6]),
    .result_color      (slice_result_color[6]),
    .cfg_greater_nearer(slice_greater_nearer),
    .event_merge       (slice_event_merge[6]),
    .event_fill        (slice_event_fill[6]),
    .event_evict       (slice_event_evict[6]),
    .status_busy       (slice_status_busy[6]),
    .status_drained    (slice_status_drained[6]),
    .status_resolved   (slice_status_resolved[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24])
  );

  merlin_slice u_slice7 (
    .clk               (slice_clk[7]),
    .rst_n             (slice_rst_n[7]),
    .frag_valid        (slice_frag_valid[7]),
    .frag_pixel        (slice_frag_pixel[7]),
    .frag_depth        (slice_frag_depth[7]),
    .frag_color        (slice_frag_color[7]),
    .frag_coverage     (slice_frag_coverage[7]),
    .frag_end          (slice_frag_end[7]),
    .frag_credit       (slice_frag_credit[7]),
    .fill_req_valid    (slice_fill_req_valid[7]),
    .fill_req_pixel    (slice_fill_req_pixel[7]),
    .fill_req_victim   (slice_fill_req_victim[7]),
    .fill_req_dirty    (slice_fill_req_dirty[7]),
    .fill_req_read     (slice_fill_req_read[7]),
    .fill_req_credit   (slice_fill_req_credit[7]),
    .fill_valid        (slice_fill_valid[7]),
    .fill_data         (slice_fill_data[7]),
    .evict_grant       (slice_evict_grant[7]),
    .evict_valid       (slice_evict_valid[7]),
    .evict_data        (slice_evict_data[7]),
    .resolve_valid     (slice_resolve_valid[7]),
    .result_valid      (slice_result_valid[7]),
    .result_color      (slice_result_color[7]),
    .cfg_greater_nearer(slice_greater_nearer),
    .event_merge       (slice_event_merge[7]),
    .event_fill        (slice_event_fill[7]),
    .event_evict       (slice_event_evict[7]),
    .status_busy       (slice_status_busy[7]),
    .status_drained    (slice_status_drained[7]),
    .status_resolved   (slice_status_resolved[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // Checks sample on the falling edge, where every register and clock gate
  // enable has settled.

  // check the fragment port
  ready_equal: assert property (@(negedge clk) frag_ready == {LANES{frag_end_ready}});

endmodule
