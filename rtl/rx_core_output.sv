// Receive north output register

module rx_core_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // High while the port side, seen in the core domain, is in reset
  input  logic         port_reset,

  // Receive FIFO read register, fields {err, bv, eop, sop, data}
  input  logic         fifo_valid,
  input  logic [146:0] fifo_data,

  // Receive stream pins
  output logic         hrx_valid,
  output logic [127:0] hrx_data,
  output logic         hrx_sop,
  output logic         hrx_eop,
  output logic [15:0]  hrx_bv,
  output logic         hrx_err
);

  logic in_frame;
  logic close;
  logic load;
  logic data_clk;

  // End a frame cut by a port reset with an errored beat
  assign close = port_reset && in_frame;
  assign load = port_reset ? in_frame : fifo_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrx_valid <= 1'b0;
      hrx_sop <= 1'b0;
      hrx_eop <= 1'b0;
      hrx_bv <= '0;
      hrx_err <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      hrx_valid <= load;
      if (close) begin
        hrx_sop <= 1'b0;
        hrx_eop <= 1'b1;
        hrx_bv <= 16'h0001;
        hrx_err <= 1'b1;
        in_frame <= 1'b0;
      end else if (load) begin
        hrx_sop <= fifo_data[128];
        hrx_eop <= fifo_data[129];
        hrx_bv <= fifo_data[145:130];
        hrx_err <= fifo_data[146];
        in_frame <= !fifo_data[129];
      end
    end
  end

  // Load the data lanes only with a beat
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    hrx_data <= close ? '0 : fifo_data[127:0];
  end

endmodule
