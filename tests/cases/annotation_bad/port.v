module bad_port (clk, d, q);
  input clk;
  input d;
  output q;
  wire n0, n1, n2, n3, one, zero, unused;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(n0));
  INVx1_ASAP7_75t_R chain0 (.A(n0), .Y(n1));
  INVx1_ASAP7_75t_R chain1 (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_R gate (.A(n2), .B(one), .Y(n3));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n3), .QN(q));
  TIEHIx1_ASAP7_75t_R tie_hi (.H(one));
  TIELOx1_ASAP7_75t_R tie_lo (.L(zero));
  BUFx2_ASAP7_75t_R spare (.A(n1), .Y(unused));
endmodule
