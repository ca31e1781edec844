// Register ring node

module oit_ring_node
  import merlin_pkg::*;
(
  // ring domain
  input  logic              ring_clk,
  input  logic              ring_reset_n,
  input  logic              ring_gate_open,
  input  logic              ring_in_valid,
  input  logic [15:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic [15:0]       ring_out_data,

  // core domain
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic              core_gate_open,
  input  logic              test_enable,
  output logic              config_greater_nearer,
  input  logic              status_open,
  input  logic              status_busy,
  input  logic [2:0]        event_fragments,
  input  logic [2:0]        event_dropped,
  input  logic              event_stall,
  input  logic              event_tile,
  input  logic [SLICES-1:0] slice_event_merge,
  input  logic [SLICES-1:0] slice_event_fill,
  input  logic [SLICES-1:0] slice_event_evict
);

  // ring side of the handshake
  logic        ring_request;
  logic        ring_ack;
  logic        ring_core_ready;
  logic        access_write;
  logic [7:0]  access_register;
  logic [31:0] access_data;

  // core side of the handshake
  logic        core_request;
  logic        core_ack;
  logic        core_ready;
  logic [1:0]  access_status;
  logic [31:0] access_result;

  oit_ring_stop u_stop (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .gate_open      (ring_gate_open),
    .test_enable    (test_enable),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_request (ring_request),
    .access_write   (access_write),
    .access_register(access_register),
    .access_data    (access_data),
    .access_ack     (ring_ack),
    .access_status  (access_status),
    .access_result  (access_result),
    .core_ready     (ring_core_ready)
  );

  // synchronise the request into the core domain
  merlin_sync u_request_sync (
    .clk  (clk),
    .rst_n(core_reset_n),
    .d    (ring_request),
    .q    (core_request)
  );

  // synchronise the acknowledge and the core state into the ring domain
  merlin_sync u_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_reset_n),
    .d    (core_ack),
    .q    (ring_ack)
  );

  merlin_sync u_ready_sync (
    .clk  (ring_clk),
    .rst_n(ring_reset_n),
    .d    (core_ready),
    .q    (ring_core_ready)
  );

  oit_registers u_registers (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .gate_open            (core_gate_open),
    .test_enable          (test_enable),
    .access_request       (core_request),
    .access_write         (access_write),
    .access_register      (access_register),
    .access_data          (access_data),
    .access_ack           (core_ack),
    .access_status        (access_status),
    .access_result        (access_result),
    .core_ready           (core_ready),
    .config_greater_nearer(config_greater_nearer),
    .status_open          (status_open),
    .status_busy          (status_busy),
    .event_fragments      (event_fragments),
    .event_dropped        (event_dropped),
    .event_stall          (event_stall),
    .event_tile           (event_tile),
    .slice_event_merge    (slice_event_merge),
    .slice_event_fill     (slice_event_fill),
    .slice_event_evict    (slice_event_evict)
  );

endmodule
