// MAC receive input and frame filter

module mac_rx_input (
  input  logic         clk,
  input  logic         rst_n,

  // High while the core side is in reset, a level synchronized to clk
  input  logic         core_reset,

  // MAC receive pins
  input  logic         mac_rx_valid,
  input  logic [127:0] mac_rx_data,
  input  logic         mac_rx_sop,
  input  logic         mac_rx_eop,
  input  logic [15:0]  mac_rx_bv,
  input  logic         mac_rx_err,

  // Registered beat, with its PFC marks, to the parser
  output logic [127:0] beat_data,
  output logic         beat_eop,
  output logic         beat_two_bytes,
  output logic         beat_err,
  output logic         pfc_start,
  output logic         pfc_beat,

  // Receive FIFO write, fields {err, bv, eop, sop, data}
  output logic         fifo_write,
  output logic [146:0] fifo_data,
  input  logic         fifo_ready,
  input  logic         fifo_open,

  // One pulse per frame written whole
  output logic         frame_passed
);

  logic        beat_valid;
  logic        beat_sop;
  logic [15:0] beat_bv;
  logic        pfc_match;
  logic        in_pfc;
  logic        forwarding;

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mac_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= mac_rx_data;
    beat_sop <= mac_rx_sop;
    beat_eop <= mac_rx_eop;
    beat_bv <= mac_rx_bv;
    beat_err <= mac_rx_err;
  end

  // Match destination, EtherType and opcode of a PFC frame
  assign pfc_match = beat_data[47:0] == 48'h01_00_00_C2_80_01
                  && beat_data[111:96] == 16'h08_88
                  && beat_data[127:112] == 16'h01_01;

  assign beat_two_bytes = beat_bv[1];
  assign pfc_start = beat_valid && beat_sop && pfc_match;
  assign pfc_beat = beat_valid && (beat_sop ? pfc_match : in_pfc);

  // Pass other frames from their first beat while the core side and the
  // FIFO are out of reset
  assign fifo_write = beat_valid && fifo_open && !core_reset && (beat_sop ? !pfc_match : forwarding);
  assign fifo_data = {beat_err, beat_bv, beat_eop, beat_sop, beat_data};
  assign frame_passed = fifo_write && beat_eop;

  // Track the frame in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pfc <= 1'b0;
      forwarding <= 1'b0;
    end else begin
      if (beat_valid && beat_sop) begin
        in_pfc <= pfc_match && !beat_eop;
      end else if (beat_valid && beat_eop) begin
        in_pfc <= 1'b0;
      end

      if (core_reset || !fifo_open) begin
        forwarding <= 1'b0;
      end else if (beat_valid && beat_sop) begin
        forwarding <= !pfc_match && !beat_eop;
      end else if (beat_valid && beat_eop) begin
        forwarding <= 1'b0;
      end
    end
  end

  // Check the FIFO never fills, since receive has no backpressure
  assert property (@(posedge clk) disable iff (!rst_n) !fifo_open || fifo_ready);

endmodule
