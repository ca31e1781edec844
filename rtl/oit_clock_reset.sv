// Clock and reset unit

module oit_clock_reset
  import merlin_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              scan_en,
  input  logic              scan_mode,

  // slice activity
  input  logic [SLICES-1:0] slice_send,
  input  logic [SLICES-1:0] slice_busy,

  // synchronised resets
  output logic              core_reset_n,
  output logic              core_gate_open,
  output logic              ring_reset_n,
  output logic              ring_gate_open,

  // slice clocks and resets
  output logic [SLICES-1:0] slice_clk,
  output logic [SLICES-1:0] slice_rst_n
);

  // cycles a slice clock stays on after a value was sent to the slice
  localparam int HOLD_CYCLES = 3;

  logic [2:0]              reset_history;
  logic [SLICES-1:0]       busy_q;
  logic [SLICES-1:0][1:0]  hold;
  logic [SLICES-1:0]       slice_enable;

  // synchronise both resets
  merlin_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  merlin_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_reset_n)
  );

  // Keep the core gates open for three cycles after the release, so that the
  // slice reset register and the slice's own reset register both see it.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], core_reset_n};
  end

  assign core_gate_open = !core_reset_n || !(&reset_history);
  assign ring_gate_open = !ring_reset_n;

  // register the reset of each slice
  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{core_reset_n}};
  end

  // register the busy flags
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= slice_busy;
    end
  end

  // Hold each slice clock on after a send until the slice's busy flag has
  // made the round trip back to the spine.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!core_reset_n) begin
        hold[s] <= '0;
      end else if (slice_send[s]) begin
        hold[s] <= 2'(HOLD_CYCLES);
      end else if (hold[s] != '0) begin
        hold[s] <= hold[s] - 2'd1;
      end
    end
  end

  // gate each slice root clock
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign slice_enable[s] = core_gate_open || slice_send[s] || hold[s] != '0 || busy_q[s];

    merlin_clock_gate u_root_gate (
      .clk        (clk),
      .enable     (slice_enable[s]),
      .test_enable(scan_en),
      .gclk       (slice_clk[s])
    );
  end

endmodule
