// PFC frame parser

module pfc_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Registered receive beat with its PFC marks
  input  logic [127:0] beat_data,
  input  logic         beat_eop,
  input  logic         beat_two_bytes,
  input  logic         beat_err,
  input  logic         pfc_start,
  input  logic         pfc_beat,

  // Frame to apply, priority i in pause_time[16*i +: 16]
  output logic         apply,
  output logic [7:0]   class_enable,
  output logic [127:0] pause_time,

  // Counter pulses
  output logic         frame_dropped
);

  logic [1:0]   next_index;
  logic [1:0]   beat_index;
  logic         frame_end;
  logic         malformed;
  logic         fields_load;
  logic         fields_clk;
  logic [111:0] early_time;
  logic [15:0]  last_time;

  // Number the beats of a PFC frame, saturating at the fourth
  assign beat_index = pfc_start ? 2'd0 : next_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= 2'd0;
    end else if (pfc_beat && beat_index != 2'd3) begin
      next_index <= beat_index + 2'd1;
    end
  end

  // Capture the class-enable vector and times 0 to 6 from the second beat
  assign fields_load = pfc_beat && beat_index == 2'd1;

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (fields_load),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    class_enable <= beat_data[15:8];
    for (int i = 0; i < 7; i++) begin
      early_time[16*i +: 16] <= {beat_data[16*i+23 -: 8], beat_data[16*i+31 -: 8]};
    end
  end

  // Capture time 7 from the third beat
  always_ff @(posedge clk) begin
    if (pfc_beat && beat_index == 2'd2) begin
      last_time <= {beat_data[7:0], beat_data[15:8]};
    end
  end

  assign pause_time = {last_time, early_time};

  // Apply at the last beat unless errored or shorter than 34 bytes
  assign frame_end = pfc_beat && beat_eop;
  assign malformed = beat_index[1] == 1'b0 || (beat_index == 2'd2 && !beat_two_bytes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      apply <= frame_end && !beat_err && !malformed;
      frame_dropped <= frame_end && (beat_err || malformed);
    end
  end

endmodule
