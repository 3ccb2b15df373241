// Kit cells and macros, kept as black boxes
module ICGx2_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
endmodule

module fakeram_256x64(output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule

module fakeram7_256x32(output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in);
endmodule
