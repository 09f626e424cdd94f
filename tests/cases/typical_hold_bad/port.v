module bad_port (clk, d, q);
  input clk;
  input d;
  output q;
  wire c1, c2, c3, c4, c5, c6, n0;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(n0));
  BUFx2_ASAP7_75t_R skew0 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R skew1 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R skew2 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R skew3 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R skew4 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R skew5 (.A(c5), .Y(c6));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(c6), .D(n0), .QN(q));
endmodule
