// MAC transmit output stage

module mac_tx_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // High while the core side is in reset, a level synchronized to clk
  input  logic         core_reset,

  // Transmit FIFO read register, fields {count, eop, sop, data}
  input  logic         fifo_valid,
  input  logic [133:0] fifo_data,
  output logic         fifo_ready,

  // MAC transmit pins
  output logic         mac_tx_valid,
  input  logic         mac_tx_ready,
  output logic [127:0] mac_tx_data,
  output logic         mac_tx_sop,
  output logic         mac_tx_eop,
  output logic [15:0]  mac_tx_bv,
  output logic         mac_tx_err,

  // One pulse per packet completed on the MAC, and one per packet taken
  // from the FIFO since the core side left reset and completed
  output logic         packet_done,
  output logic         packet_sent
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic [3:0]   skid_count;
  logic         in_packet;
  logic         cut;
  logic         out_fresh;
  logic         skid_fresh;

  logic         source_eop;
  logic [3:0]   source_count;
  logic [15:0]  source_bv;
  logic         take;
  logic         close;
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;

  // Expand the byte count of the next eop beat
  assign source_eop = skid_valid ? skid_eop : fifo_data[129];
  assign source_count = skid_valid ? skid_count : fifo_data[133:130];
  assign source_bv = source_eop ? ~(16'hFFFE << source_count) : 16'hFFFF;

  // Take from the FIFO only into an empty skid register, so that the
  // FIFO side never waits on mac_tx_ready. A packet cut by a core reset
  // holds the FIFO until its closing beat is out.
  assign fifo_ready = !skid_valid && !core_reset && !cut;
  assign take = fifo_valid && fifo_ready;

  // Close a packet cut by a core reset once the beats before it are out,
  // even when the core side has left reset by then
  assign close = (core_reset || cut) && in_packet && !skid_valid;

  // mac_tx_ready reaches these enables straight from the pin
  assign out_free = !mac_tx_valid || mac_tx_ready;
  assign out_load = out_free && (skid_valid || take || close);
  assign skid_load = take && !out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_tx_valid <= 1'b0;
      mac_tx_sop <= 1'b0;
      mac_tx_eop <= 1'b0;
      mac_tx_bv <= '0;
      mac_tx_err <= 1'b0;
      skid_valid <= 1'b0;
      in_packet <= 1'b0;
      cut <= 1'b0;
    end else begin
      if (out_free) begin
        mac_tx_valid <= skid_valid || take || close;
      end

      if (out_load) begin
        if (skid_valid) begin
          mac_tx_sop <= skid_sop;
          mac_tx_eop <= skid_eop;
          mac_tx_bv <= source_bv;
          mac_tx_err <= 1'b0;
        end else if (take) begin
          mac_tx_sop <= fifo_data[128];
          mac_tx_eop <= fifo_data[129];
          mac_tx_bv <= source_bv;
          mac_tx_err <= 1'b0;
        end else begin
          mac_tx_sop <= 1'b0;
          mac_tx_eop <= 1'b1;
          mac_tx_bv <= 16'h0001;
          mac_tx_err <= 1'b1;
        end
      end

      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (out_free) begin
        skid_valid <= 1'b0;
      end

      if (take) begin
        in_packet <= !fifo_data[129];
      end else if (close && out_free) begin
        in_packet <= 1'b0;
      end

      if (close && out_free) begin
        cut <= 1'b0;
      end else if (core_reset && in_packet) begin
        cut <= 1'b1;
      end
    end
  end

  // Load the data lanes through clock gates
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      mac_tx_data <= skid_data;
    end else if (take) begin
      mac_tx_data <= fifo_data[127:0];
    end else begin
      mac_tx_data <= '0;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= fifo_data[127:0];
    skid_sop <= fifo_data[128];
    skid_eop <= fifo_data[129];
    skid_count <= fifo_data[133:130];
  end

  // Mark the beats taken since the core side left reset. Beats held from
  // before a core reset and closing beats were counted by no staging buffer
  // count, so they must not return one.
  always_ff @(posedge clk) begin
    if (!rst_n || core_reset) begin
      out_fresh <= 1'b0;
      skid_fresh <= 1'b0;
    end else begin
      if (out_load) begin
        out_fresh <= skid_valid ? skid_fresh : take;
      end
      if (skid_load) begin
        skid_fresh <= 1'b1;
      end
    end
  end

  assign packet_done = mac_tx_valid && mac_tx_ready && mac_tx_eop;
  assign packet_sent = packet_done && out_fresh;

endmodule
