// Result bank of one way, 256 x 32 macro with its BIST collar
module mts_result_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [31:0] macro_data;
  logic        check;
  logic        expected;

  // macro inputs
  assign macro_enable = bist_mode ? (bist_write | bist_read) : enable;
  assign macro_write = bist_mode ? bist_write : write;
  assign macro_address = bist_mode ? bist_addr : address;
  assign macro_data = bist_mode ? {32{bist_data}} : write_data;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

  // collar compare
  always_ff @(posedge clk) begin
    check <= bist_mode & bist_read;
    expected <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (check && read_data != {32{expected}})
      bist_fail <= 1'b1;
  end

endmodule
