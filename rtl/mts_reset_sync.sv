// Core reset synchronizer and the registered core reset
module mts_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic early_reset,
  output logic core_reset
);

  logic released;

  // Assertion goes through the synchronizer as well as release, so that the
  // whole core enters reset at one edge and no flop sees it at an arbitrary time.
  mts_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (released)
  );

  assign early_reset = !released;

  always_ff @(posedge clk)
    core_reset <= early_reset;

endmodule
