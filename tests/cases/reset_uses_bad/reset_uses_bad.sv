// Reset-use check bad case

module reset_uses_bad (
  input  logic clk,
  input  logic rst_in_n,
  input  logic data_in,
  output logic cleared,
  output logic gated
);

  logic rst_n;

  reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // Cleared by the reset: allowed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else begin
      cleared <= data_in;
    end
  end

  // Holds while in reset, so it takes the reset as an enable without being
  // cleared by it: a finding
  always_ff @(posedge clk) begin
    if (rst_n) begin
      gated <= data_in;
    end
  end

endmodule
