// Core clocks of the select proofs, one edge each solver step, and their free inputs
module select_proof (
  input         reset,
  input         lookup_valid,
  input  [59:0] lookup_key,
  input   [7:0] lookup_tag,
  input         list_valid,
  input [349:0] list_data,
  input         bist_mode,
  input         bist_write,
  input         bist_read,
  input   [7:0] bist_addr,
  input         bist_data,
  input         bist_clear,
  input         bist_inject,
  input   [3:0] scan_in
);
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  select_harness harness (
    .clk          (clk),
    .reset        (reset),
    .lookup_valid (lookup_valid),
    .lookup_key   (lookup_key),
    .lookup_tag   (lookup_tag),
    .list_valid   (list_valid),
    .list_data    (list_data),
    .bist_mode    (bist_mode),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_inject  (bist_inject),
    .scan_in      (scan_in)
  );
endmodule

module select_pins_proof (input rst_n);
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  select_pins_harness harness (.clk(clk), .rst_n(rst_n));
endmodule
