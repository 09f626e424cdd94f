// Scan clock select at a tree root

module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Two kit cells that synthesis keeps, with no consensus term: with
  // test_mode held, the deselected clock has no arc to the output
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (scan_clk),
    .B1 (test_mode_n),
    .B2 (func_clk),
    .Y  (clk_out)
  );

endmodule
