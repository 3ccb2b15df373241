// Routed netlist of the metal ECO test: a flush removes the dynamic entries of two ways
module metal_case (clk, flush, key0, valid, fixed, remove_n, age_n, want_n);
  input clk;
  input flush;
  input key0;
  input [1:0] valid;
  input [1:0] fixed;
  output [1:0] remove_n;
  output [1:0] age_n;
  output want_n;
  wire [1:0] fixed_n;
  wire [1:0] dynamic;
  wire dynamic0_buffered;
  wire [1:0] remove;
  wire any_dynamic;
  wire want;

  INVx1_ASAP7_75t_L g_fixed_n0 (.A(fixed[0]), .Y(fixed_n[0]));
  INVx1_ASAP7_75t_L g_fixed_n1 (.A(fixed[1]), .Y(fixed_n[1]));
  AND2x2_ASAP7_75t_L g_dynamic0 (.A(valid[0]), .B(fixed_n[0]), .Y(dynamic[0]));
  AND2x2_ASAP7_75t_L g_dynamic1 (.A(valid[1]), .B(fixed_n[1]), .Y(dynamic[1]));
  BUFx2_ASAP7_75t_L g_buffer0 (.A(dynamic[0]), .Y(dynamic0_buffered));
  AND2x2_ASAP7_75t_L g_remove0 (.A(flush), .B(dynamic0_buffered), .Y(remove[0]));
  AND2x2_ASAP7_75t_L g_remove1 (.A(flush), .B(dynamic[1]), .Y(remove[1]));
  OR2x2_ASAP7_75t_L g_any (.A(dynamic[0]), .B(dynamic[1]), .Y(any_dynamic));
  AND2x2_ASAP7_75t_L g_want (.A(flush), .B(any_dynamic), .Y(want));
  DFFHQNx1_ASAP7_75t_L \remove_q[0]$_DFF_P_ (.CLK(clk), .D(remove[0]), .QN(remove_n[0]));
  DFFHQNx1_ASAP7_75t_L \remove_q[1]$_DFF_P_ (.CLK(clk), .D(remove[1]), .QN(remove_n[1]));
  DFFHQNx1_ASAP7_75t_L \age_q[0]$_DFF_P_ (.CLK(clk), .D(dynamic[0]), .QN(age_n[0]));
  DFFHQNx1_ASAP7_75t_L \age_q[1]$_DFF_P_ (.CLK(clk), .D(dynamic[1]), .QN(age_n[1]));
  DFFHQNx1_ASAP7_75t_L \want_q$_DFF_P_ (.CLK(clk), .D(want), .QN(want_n));
endmodule
