// Transmit staging buffer

module tx_staging_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // High while the port side is in reset, a level synchronized to clk, and
  // the reset of the transmit FIFO's write half
  input  logic         port_reset,
  input  logic         fifo_rst_n,

  // Packets ended on the MAC since the FIFO's reset, modulo 8
  input  logic [2:0]   sent_count,

  // Cell bus pins
  input  logic         cell_valid,
  input  logic [127:0] cell_data,
  input  logic         cell_half,
  input  logic         cell_sop,
  input  logic         cell_eop,
  input  logic [4:0]   cell_bytes,
  output logic         cell_credit,

  // Transmit FIFO write, fields {count, eop, sop, data} with count the
  // valid bytes of an eop beat minus one
  output logic         fifo_write,
  output logic [133:0] fifo_data,
  input  logic         fifo_ready
);

  logic         bus_valid;
  logic [127:0] bus_data;
  logic         bus_half;
  logic         bus_sop;
  logic         bus_eop;
  logic [4:0]   bus_bytes;

  logic [133:0] entry [8];
  logic [7:0]   entry_empty;
  logic [2:0]   wr_ptr;
  logic [2:0]   rd_ptr;
  logic [3:0]   fill;

  logic         head_valid;
  logic         head_empty;
  logic         head_first;
  logic         drop_packet;
  logic         discard;
  logic         leave;
  logic [2:0]   passed_count;
  logic [2:0]   passed_open;
  logic         passed_room;
  logic         send;

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_data <= cell_data;
    bus_half <= cell_half;
    bus_sop <= cell_sop;
    bus_eop <= cell_eop;
    bus_bytes <= cell_bytes;
  end

  // Write each beat with its MAC framing
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         entry_clk;
    logic [133:0] value;
    logic         value_empty;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bus_valid && wr_ptr == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // A second half after a last cell of 16 bytes or fewer holds no byte,
    // so it is marked empty and leaves without reaching the MAC.
    always_ff @(posedge entry_clk) begin
      value <= {bus_bytes[3:0],
                bus_eop && (bus_half || !bus_bytes[4]),
                bus_sop && !bus_half,
                bus_data};
      value_empty <= bus_half && bus_eop && !bus_bytes[4];
    end

    assign entry[i] = value;
    assign entry_empty[i] = value_empty;
  end

  // Select the head
  assign head_valid = fill != 4'd0;
  assign head_empty = entry_empty[rd_ptr];
  assign head_first = entry[rd_ptr][128];
  assign fifo_data = entry[rd_ptr];

  // Pass at most four packets into the FIFO that the MAC has not yet ended.
  // A port reset loses what the FIFO and the output stage hold, so it loses
  // at most four packets, and the beats still here wait for its end.
  assign passed_open = passed_count - sent_count;
  assign passed_room = passed_open < 3'd4;

  // Discard after a reset up to the next packet start, so that the MAC never
  // sees the tail of a cut packet. After a core reset this also covers the
  // column's reset synchronizer, which can release a cycle before this one.
  assign discard = drop_packet && !head_first;
  assign send = fifo_ready && !port_reset && (passed_room || !head_first);

  assign fifo_write = head_valid && !head_empty && !discard && send;
  assign leave = head_valid && (head_empty || discard || send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_packet <= 1'b1;
    end else if (port_reset) begin
      drop_packet <= 1'b1;
    end else if (fifo_write && head_first) begin
      drop_packet <= 1'b0;
    end
  end

  // Count the packets passed since the FIFO's reset
  always_ff @(posedge clk) begin
    if (!fifo_rst_n) begin
      passed_count <= '0;
    end else if (fifo_write && head_first) begin
      passed_count <= passed_count + 3'd1;
    end
  end

  // Move the pointers and return one credit per beat that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      fill <= '0;
      cell_credit <= 1'b0;
    end else begin
      if (bus_valid) begin
        wr_ptr <= wr_ptr + 3'd1;
      end
      if (leave) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
      fill <= fill + 4'(bus_valid) - 4'(leave);
      cell_credit <= leave;
    end
  end

  // Check the read engine keeps to its credits
  assert property (@(posedge clk) disable iff (!rst_n) !bus_valid || fill != 4'd8);
  assert property (@(posedge clk) disable iff (!fifo_rst_n) passed_open <= 3'd4);

endmodule
