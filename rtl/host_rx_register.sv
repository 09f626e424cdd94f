// Host receive register

module host_rx_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Receive stream from the partition
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [15:0]  in_bv,
  input  logic         in_err,

  // Receive stream to the host pins
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [15:0]  out_bv,
  output logic         out_err
);

  logic beat_enable;
  logic beat_clk;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Load the beat only when one arrives
  assign beat_enable = in_valid | ~rst_n;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // Load the data lanes only with a beat, since they have no reset
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

  // Keep the framing bits known from reset on
  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_bv <= '0;
      out_err <= 1'b0;
    end else begin
      out_sop <= in_sop;
      out_eop <= in_eop;
      out_bv <= in_bv;
      out_err <= in_err;
    end
  end

endmodule
