// Root clock gate checks

// The checks read the slice ports inside the top, which the sign-off bench
// may not do, so only tb/run_bench.sh binds them in.
module root_gate_checks
  import merlin_pkg::*;
(
  input logic              clk,
  input logic              core_reset_n,
  input logic              scan_en,
  input logic              scan_mode,
  input logic [SLICES-1:0] slice_clk,
  input logic [SLICES-1:0] slice_status_busy,
  input logic [SLICES-1:0] slice_frag_valid,
  input logic [SLICES-1:0] slice_frag_end,
  input logic [SLICES-1:0] slice_fill_valid,
  input logic [SLICES-1:0] slice_evict_grant,
  input logic [SLICES-1:0] slice_fill_req_credit,
  input logic [SLICES-1:0] slice_resolve_valid
);

  // cycles the gate stays open after a send or the end of the core reset
  localparam int HOLD_CYCLES = 3;
  localparam int ERROR_LIMIT = 20;

  int unsigned edges [SLICES];
  int unsigned edges_seen [SLICES];

  // what each negedge saw, bit 0 the latest
  bit [HOLD_CYCLES:0] sends [SLICES];
  bit [HOLD_CYCLES:0] busy [SLICES];
  bit [HOLD_CYCLES:0] in_reset = '0;

  bit armed = 1'b0;
  int unsigned checked_cycles = 0;
  int unsigned open_cycles = 0;
  int errors = 0;

  initial
    for (int s = 0; s < SLICES; s++) begin
      edges[s] = 0;
      edges_seen[s] = 0;
      sends[s] = '0;
      busy[s] = '0;
    end

  // count the edges that each root gate lets through
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always @(posedge slice_clk[s])
      edges[s]++;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("%0.3f ns: root gate: %s", $realtime, message);
  endfunction

  // The test mode is left out, since its resets bypass the synchroniser and
  // act in the middle of a cycle.
  //
  // The edge after a negedge must pass if that negedge or one of the three
  // before it saw a send to the slice or the core in reset, or if the slice's
  // status_busy was high at the negedge before. It may also pass for a busy
  // flag at that negedge itself, and must not pass otherwise.
  always @(negedge clk) begin
    bit edge_now;
    bit allowed;
    bit required;

    for (int s = 0; s < SLICES; s++) begin
      edge_now = edges[s] != edges_seen[s];
      edges_seen[s] = edges[s];
      if (armed && scan_en === 1'b0 && scan_mode === 1'b0) begin
        allowed = |sends[s] || |in_reset || |busy[s][1:0];
        required = |sends[s] || |in_reset || busy[s][1];
        checked_cycles++;
        if (edge_now)
          open_cycles++;
        if (edge_now && !allowed)
          report($sformatf("slice %0d clocked with no work (sends %b, busy %b)", s, sends[s], busy[s]));
        if (!edge_now && required)
          report($sformatf("slice %0d not clocked (sends %b, busy %b, reset %b)", s, sends[s], busy[s],
                           in_reset));
      end
    end

    // take this negedge's values
    if (core_reset_n === 1'b0)
      armed = 1'b1;
    in_reset = {in_reset[HOLD_CYCLES-1:0], core_reset_n !== 1'b1};
    for (int s = 0; s < SLICES; s++) begin
      sends[s] = {sends[s][HOLD_CYCLES-1:0], slice_frag_valid[s] || slice_frag_end[s] || slice_fill_valid[s]
                  || slice_evict_grant[s] || slice_fill_req_credit[s] || slice_resolve_valid[s]};
      busy[s] = {busy[s][HOLD_CYCLES-1:0], slice_status_busy[s] === 1'b1};
    end
  end

  final begin
    if (!armed)
      $error("root gate: the core reset was never seen, so no gate was checked");
    $display("root gates: %0d slice cycles checked, %0d with an edge, %0d errors", checked_cycles, open_cycles,
             errors);
  end

endmodule

bind merlin_oit root_gate_checks u_root_gate_checks (
  .clk                  (clk),
  .core_reset_n         (core_reset_n),
  .scan_en              (scan_en),
  .scan_mode            (scan_mode),
  .slice_clk            (slice_clk),
  .slice_status_busy    (slice_status_busy),
  .slice_frag_valid     (slice_frag_valid),
  .slice_frag_end       (slice_frag_end),
  .slice_fill_valid     (slice_fill_valid),
  .slice_evict_grant    (slice_evict_grant),
  .slice_fill_req_credit(slice_fill_req_credit),
  .slice_resolve_valid  (slice_resolve_valid)
);
