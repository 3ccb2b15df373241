// Core clock of the pin proof, one edge each solver step
module select_pins_proof (input rst_n);
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  select_pins_harness harness (.clk(clk), .rst_n(rst_n));
endmodule
