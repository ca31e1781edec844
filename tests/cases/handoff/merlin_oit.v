module merlin_oit (clk);
  input clk;
endmodule
