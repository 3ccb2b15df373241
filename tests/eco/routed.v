// Released netlist of the difference test: r holds a & b
module eco_case (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input [19:0] c;
  output q;
  wire d;
  wire d_buffered;
  wire q_n;

  AND2x2_ASAP7_75t_L g_and (.A(a), .B(b), .Y(d));
  BUFx2_ASAP7_75t_L g_hold (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_L \r$_DFF_P_ (.CLK(clk), .D(d_buffered), .QN(q_n));
  INVx1_ASAP7_75t_L g_out (.A(q_n), .Y(q));
endmodule
