// Core clock of the read_valid proof, one edge each solver step
module read_valid_proof (input rst_n);
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  read_valid_harness harness (.clk(clk), .rst_n(rst_n));
endmodule
