// Core clock of the repair proof, one edge each solver step
module repair_proof (input rst_n);
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  repair_harness harness (.clk(clk), .rst_n(rst_n));
endmodule
