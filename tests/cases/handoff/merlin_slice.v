module merlin_slice (clk);
  input clk;
endmodule
