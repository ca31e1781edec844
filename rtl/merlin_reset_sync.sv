// Reset synchroniser

module merlin_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  // Clear both stages synchronously, since no scan flop of the library has an
  // asynchronous reset. The raw reset must last long enough to be sampled.
  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Bypass in test mode with library cells, so that the functional mode's
  // case analysis on scan_mode cuts every path from the raw reset pin beyond
  // the two stages. A merged gate would keep that path timed.
  logic mode_n;
  logic bypass;
  logic functional;

  INVx1_ASAP7_75t_R u_mode_n (
    .A(scan_mode),
    .Y(mode_n)
  );

  AND2x2_ASAP7_75t_R u_bypass (
    .A(scan_mode),
    .B(rst_n_in),
    .Y(bypass)
  );

  AND2x2_ASAP7_75t_R u_functional (
    .A(mode_n),
    .B(second),
    .Y(functional)
  );

  OR2x2_ASAP7_75t_R u_select (
    .A(bypass),
    .B(functional),
    .Y(rst_n_out)
  );

endmodule
