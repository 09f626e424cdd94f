module bad_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire c1, c2, c3, c4, c5, c6, c7, c8, hop;
  bad_port u_port0 (.clk(clk), .d(d), .q(hop));
  BUFx2_ASAP7_75t_R skew0 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R skew1 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R skew2 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R skew3 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R skew4 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R skew5 (.A(c5), .Y(c6));
  BUFx2_ASAP7_75t_R skew6 (.A(c6), .Y(c7));
  BUFx2_ASAP7_75t_R skew7 (.A(c7), .Y(c8));
  bad_port u_port1 (.clk(c8), .d(hop), .q(q));
endmodule
