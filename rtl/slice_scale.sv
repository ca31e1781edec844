// Rounded product with saturating sum

module slice_scale (
  input  logic [7:0] value,
  input  logic [7:0] factor,
  input  logic [7:0] base,
  output logic [7:0] result
);

  logic [24:0] sum;

  // Form base + (value * factor + 127) / 255 as one sum of rows. The division
  // with rounding equals (value * 257 * factor + 32896) >> 16 for 8-bit operands,
  // and 257 * factor is factor written twice, so value only selects rows.
  assign sum = {1'b0, base, 16'd0} + (25'(value) * 25'({factor, factor})) + 25'd32896;
  assign result = sum[24] ? 8'd255 : sum[23:16];

endmodule
