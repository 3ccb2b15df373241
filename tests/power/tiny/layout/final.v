// Hand-made for tests/power/run.sh: a gated register, a data buffer, a gate, an SRAM and a partition.
module tiny (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clk_root;
 wire clk_gated;
 wire enable;
 wire stored;
 wire next;
 wire [1:0] address;

 assign address[1] = stored;
 BUFx4_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_L \u_gate.u_cell  (.GCLK(clk_gated),
    .CLK(clk_root),
    .ENA(enable),
    .SE(1'b0));
 DFFHQNx1_ASAP7_75t_L \stored$_DFF_P_  (.CLK(clk_gated),
    .D(next),
    .QN(stored));
 BUFx2_ASAP7_75t_L output_buffer (.A(stored),
    .Y(q));
 NAND2xp5_ASAP7_75t_R \u_logic.nand  (.A(d),
    .B(stored),
    .Y(next));
 TIEHIx1_ASAP7_75t_L tie_enable (.H(enable));
 ram_tiny \u_ram.u_macro  (.clk(clk_root),
    .ce_in(d),
    .addr_in({address[1], d}),
    .rd_out());
 part_tiny u_part (.clk(clk_root),
    .din(d));
endmodule
