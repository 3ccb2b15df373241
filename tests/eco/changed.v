// Changed netlist of the difference test: r is cleared when c is 20'h5a5a5,
// which random patterns almost never give
module eco_case (clk, a, b, c, q);
  input clk;
  input a;
  input b;
  input [19:0] c;
  output q;
  wire d;
  wire match;
  wire clear_n;
  wire q_n;
  wire [19:0] bit_match;
  wire [4:0] group;

  // c[19:0] = 0101 1010 0101 1010 0101
  BUFx2_ASAP7_75t_L b0 (.A(c[0]), .Y(bit_match[0]));
  INVx1_ASAP7_75t_L i1 (.A(c[1]), .Y(bit_match[1]));
  BUFx2_ASAP7_75t_L b2 (.A(c[2]), .Y(bit_match[2]));
  INVx1_ASAP7_75t_L i3 (.A(c[3]), .Y(bit_match[3]));
  INVx1_ASAP7_75t_L i4 (.A(c[4]), .Y(bit_match[4]));
  BUFx2_ASAP7_75t_L b5 (.A(c[5]), .Y(bit_match[5]));
  INVx1_ASAP7_75t_L i6 (.A(c[6]), .Y(bit_match[6]));
  BUFx2_ASAP7_75t_L b7 (.A(c[7]), .Y(bit_match[7]));
  BUFx2_ASAP7_75t_L b8 (.A(c[8]), .Y(bit_match[8]));
  INVx1_ASAP7_75t_L i9 (.A(c[9]), .Y(bit_match[9]));
  BUFx2_ASAP7_75t_L b10 (.A(c[10]), .Y(bit_match[10]));
  INVx1_ASAP7_75t_L i11 (.A(c[11]), .Y(bit_match[11]));
  INVx1_ASAP7_75t_L i12 (.A(c[12]), .Y(bit_match[12]));
  BUFx2_ASAP7_75t_L b13 (.A(c[13]), .Y(bit_match[13]));
  INVx1_ASAP7_75t_L i14 (.A(c[14]), .Y(bit_match[14]));
  BUFx2_ASAP7_75t_L b15 (.A(c[15]), .Y(bit_match[15]));
  BUFx2_ASAP7_75t_L b16 (.A(c[16]), .Y(bit_match[16]));
  INVx1_ASAP7_75t_L i17 (.A(c[17]), .Y(bit_match[17]));
  BUFx2_ASAP7_75t_L b18 (.A(c[18]), .Y(bit_match[18]));
  INVx1_ASAP7_75t_L i19 (.A(c[19]), .Y(bit_match[19]));
  AND4x1_ASAP7_75t_L m0 (.A(bit_match[0]), .B(bit_match[1]), .C(bit_match[2]), .D(bit_match[3]), .Y(group[0]));
  AND4x1_ASAP7_75t_L m1 (.A(bit_match[4]), .B(bit_match[5]), .C(bit_match[6]), .D(bit_match[7]), .Y(group[1]));
  AND4x1_ASAP7_75t_L m2 (.A(bit_match[8]), .B(bit_match[9]), .C(bit_match[10]), .D(bit_match[11]), .Y(group[2]));
  AND4x1_ASAP7_75t_L m3 (.A(bit_match[12]), .B(bit_match[13]), .C(bit_match[14]), .D(bit_match[15]), .Y(group[3]));
  AND4x1_ASAP7_75t_L m4 (.A(bit_match[16]), .B(bit_match[17]), .C(bit_match[18]), .D(bit_match[19]), .Y(group[4]));
  AND5x1_ASAP7_75t_L m (.A(group[0]), .B(group[1]), .C(group[2]), .D(group[3]), .E(group[4]), .Y(match));
  INVx1_ASAP7_75t_L n (.A(match), .Y(clear_n));
  AND3x1_ASAP7_75t_L g_and (.A(a), .B(b), .C(clear_n), .Y(d));
  DFFHQNx1_ASAP7_75t_L \r$_DFF_P_ (.CLK(clk), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_L g_out (.A(q_n), .Y(q));
endmodule
