// Resolve clock gate checks

// The checks read inside the slice, which the sign-off bench may not do, so
// only tb/run_bench.sh binds them in.
module resolve_gate_checks (
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic scan_mode,
  input logic ending,
  input logic resolving,
  input logic picked_valid,
  input logic effective_valid,
  input logic blend_valid,
  input logic gate_enable,
  input logic gated_clk
);

  localparam int ERROR_LIMIT = 5;

  string unit_name;
  int unsigned edges = 0;
  int unsigned edges_seen = 0;
  bit armed = 1'b0;
  bit idle_before = 1'b0;
  int unsigned idle_cycles = 0;
  int errors = 0;

  initial
    unit_name = $sformatf("%m");

  // count the edges that the gate lets through
  always @(posedge gated_clk)
    edges++;

  function automatic void report(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("%0.3f ns: resolve gate %s: %s", $realtime, unit_name, message);
  endfunction

  // The gate's latch follows the enable while the clock is low, so the
  // enable at a negedge decides the very next edge. Cycles in scan shift or
  // test mode are not judged, because scan_en opens every gate.
  always @(negedge clk) begin
    bit edge_now;
    bit test_quiet;
    bit idle;

    edge_now = edges != edges_seen;
    edges_seen = edges;
    test_quiet = test_enable === 1'b0 && scan_mode === 1'b0;

    // judge the edge after the last negedge
    if (idle_before && test_quiet && edge_now)
      report("the gated clock rose after an idle cycle");

    // judge the enable at this negedge
    idle = armed && test_quiet && rst_n === 1'b1 && ending === 1'b0 && resolving === 1'b0
           && picked_valid === 1'b0 && effective_valid === 1'b0 && blend_valid === 1'b0;
    if (idle) begin
      idle_cycles++;
      if (gate_enable !== 1'b0)
        report($sformatf("enable %b in an idle cycle", gate_enable));
    end
    idle_before = idle;

    // arm once the slice reset is seen
    if (rst_n === 1'b0)
      armed = 1'b1;
  end

  final begin
    if (!armed)
      $error("resolve gate %s: the slice reset was never seen, so the gate was not checked", unit_name);
    $display("resolve gate %s: %0d idle cycles checked, %0d errors", unit_name, idle_cycles, errors);
  end

endmodule

// Take the test mode from the top, because the slice has no scan_mode port.
bind slice_resolve resolve_gate_checks u_resolve_gate_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .test_enable    (test_enable),
  .scan_mode      (merlin_oit.scan_mode),
  .ending         (ending),
  .resolving      (resolving),
  .picked_valid   (picked_valid),
  .effective_valid(effective_valid),
  .blend_valid    (blend_valid),
  .gate_enable    (u_gate.enable),
  .gated_clk      (u_gate.gclk)
);
