// Core clock of the bist_write proof, one edge each solver step
module bist_write_proof (input rst_n);
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  bist_write_harness harness (.clk(clk), .rst_n(rst_n));
endmodule
