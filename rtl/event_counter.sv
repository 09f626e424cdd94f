// Wrapping event counter

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [15:0] count
);

  logic count_clk;

  // Keep the gate open during reset so that the clear reaches the flops
  clock_gate u_gate (
    .clk         (clk),
    .enable      (increment || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 16'd1;
    end
  end

endmodule
