// Result bank for the bist_write miter: one edge of the kit's model at the
// address that it is given. The word stored there before the edge and the
// word that a disabled macro drives hold still, so that the miter cuts them
// into inputs, and the miter compares the word left there after the edge.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
  logic [31:0] stored_word;
  logic [31:0] idle_word;
  (* keep *) logic [31:0] written_word;
  (* keep *) logic [7:0]  written_address;

  assign written_word = ce_in && we_in ? wd_in : stored_word;
  assign written_address = addr_in;

  // A read gives the old word also when it writes.
  always_ff @(posedge clk) begin
    stored_word <= stored_word;
    idle_word <= idle_word;
    rd_out <= ce_in ? stored_word : idle_word;
  end
endmodule
