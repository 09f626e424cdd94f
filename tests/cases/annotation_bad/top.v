module bad_top (clk, d, spare_in, q);
  input clk;
  input d;
  input spare_in;
  output q;
  wire hop;
  bad_port u_port0 (.clk(clk), .d(d), .q(hop));
  bad_port u_port1 (.clk(clk), .d(hop), .q(q));
endmodule
