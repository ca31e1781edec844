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

  // bypass in test mode
  assign rst_n_out = scan_mode ? rst_n_in : second;

endmodule
