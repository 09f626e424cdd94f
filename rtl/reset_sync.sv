// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // In scan shift the reset pin drives the domain directly, so that the
  // tester controls it and the synchronizer stays off the chains. The select
  // is two kit cells that synthesis keeps: with test_mode low the AND term of
  // the raw reset is held at 0, so the pin reaches no register but the
  // synchronizer's own.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (stage2_n),
    .Y  (rst_out_n)
  );

endmodule
