// Revision field

module merlin_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Drive each bit from a tie cell of its own, which the layout keeps beside
  // a tie cell of the other value, so that a metal-only change can flip it.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (VALUE[index]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (
        .H(revision[index])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (
        .L(revision[index])
      );
    end
  end

endmodule
