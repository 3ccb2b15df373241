// Kit cells for the proofs that keep a real partition

// Only the word at one address is kept, and the solver picks the address.
// A read gives the word held before the edge, also when it writes, as the
// kit's model does; a read of any other address gives a free word.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  logic [7:0]  tracked_address;
  logic [63:0] tracked_word;
  logic [63:0] free_word;

  always_ff @(posedge clk) begin
    tracked_address <= tracked_address;
    if (ce_in && we_in && addr_in == tracked_address)
      tracked_word <= wd_in;
    rd_out <= ce_in && addr_in == tracked_address ? tracked_word : free_word;
  end
endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
  logic [7:0]  tracked_address;
  logic [31:0] tracked_word;
  logic [31:0] free_word;

  always_ff @(posedge clk) begin
    tracked_address <= tracked_address;
    if (ce_in && we_in && addr_in == tracked_address)
      tracked_word <= wd_in;
    rd_out <= ce_in && addr_in == tracked_address ? tracked_word : free_word;
  end
endmodule

// kit clock gate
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
