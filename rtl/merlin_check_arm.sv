// Assertion arming

module merlin_check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // Arm after eight cycles of reset in a row. From a random start the reset
  // pipeline holds noise for its first cycles.
  logic [3:0] reset_cycles = 4'd0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= armed ? reset_cycles : 4'd0;
    end else if (!armed) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  assign armed = reset_cycles[3];

endmodule
