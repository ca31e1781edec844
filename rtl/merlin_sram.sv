// Layer store macro wrapper

module merlin_sram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic gclk;

  // Clock the macro only in cycles that access it.
  merlin_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  fakeram_256x128 u_macro (
    .clk    (gclk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
