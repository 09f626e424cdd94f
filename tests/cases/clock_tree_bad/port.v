module bad_port (clk, d, q);
  input clk;
  input d;
  output q;
  wire c1, c2, c3, c4, c5, c6, mid;
  DFFHQNx1_ASAP7_75t_R early (.CLK(clk), .D(d), .QN(mid));
  BUFx2_ASAP7_75t_R branch1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R branch2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R branch3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R branch4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R branch5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R branch6 (.A(c5), .Y(c6));
  DFFHQNx1_ASAP7_75t_R late (.CLK(c6), .D(mid), .QN(q));
endmodule
