// Behavioural stand-in for the kit clock gate cell, used by the engine bench
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA || SE;

  assign GCLK = CLK && enable_latched;

endmodule
