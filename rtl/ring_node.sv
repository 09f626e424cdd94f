// Register ring node

module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  // Ring pins, registered here
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Register side. The data beat cycle is the cycle after the header beat
  // was registered. In it reg_address holds the served address, reg_write
  // pulses for a served write, and reg_read_data is sampled at its end.
  output logic [7:0]  reg_address,
  output logic        reg_write,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data,

  // Low while the register side cannot take a write (its core side is in
  // reset). A write frame that arrives then is passed on unserved.
  input  logic        write_ready
);

  logic        in_valid;
  logic [15:0] in_data;
  logic        data_phase;
  logic        drop_frame;
  logic        serving;
  logic        serving_write;

  logic        header_beat;
  logic        data_beat;
  logic        header_done;
  logic [3:0]  header_hops;
  logic        serve;
  logic        refused;
  logic [15:0] header_out;

  // Register the ring pins with no logic in front, so no reset either
  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid;
    in_data  <= ring_in_data;
  end

  // Track header and data beats, in reset too. A frame whose header came
  // while the node was in reset is dropped whole, because its data beat may
  // arrive after the reset ends.
  always_ff @(posedge clk) begin
    if (!in_valid) begin
      data_phase <= 1'b0;
    end else begin
      data_phase <= !data_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_frame <= 1'b1;
    end else if (header_beat) begin
      drop_frame <= 1'b0;
    end
  end

  assign header_beat = in_valid && !data_phase;
  assign data_beat   = in_valid && data_phase;

  // Serve or pass the header
  assign header_done = in_data[14];
  assign header_hops = in_data[13:10];
  assign refused     = in_data[15] && !write_ready;
  assign serve       = !header_done && (header_hops == 4'd0) && !refused;

  always_comb begin
    header_out = in_data;
    if (serve) begin
      header_out[14] = 1'b1;
    end else if (!header_done) begin
      header_out[13:10] = header_hops - 4'd1;
    end
  end

  // Remember the served frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving <= 1'b0;
    end else if (header_beat) begin
      serving <= serve;
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat) begin
      serving_write <= in_data[15];
      reg_address   <= in_data[7:0];
    end
  end

  // Register access in the data beat cycle
  assign reg_write      = data_beat && serving && serving_write && !drop_frame;
  assign reg_write_data = in_data;

  // Drive the ring output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid && !(data_beat && drop_frame);
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat) begin
      ring_out_data <= header_out;
    end else if (data_beat && serving && !serving_write) begin
      ring_out_data <= reg_read_data;
    end else begin
      ring_out_data <= in_data;
    end
  end

endmodule
