// Host transmit ingress of one port

module host_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Host transmit stream
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [255:0] host_data,
  input  logic         host_last,
  input  logic [2:0]   host_queue,
  // Bit 5 is set only for 32 bytes, which bits 4:0 already give as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   host_bytes,
  /* verilator lint_on UNUSEDSIGNAL */

  // Drain commands and drain exits
  input  logic         drain_valid,
  input  logic [2:0]   drain_queue,
  input  logic         rc_leave_valid,
  input  logic [2:0]   rc_leave_queue,
  output logic         leave_valid,
  output logic [2:0]   leave_queue,

  // Free store
  input  logic         alloc_valid,
  input  logic [7:0]   alloc_cell,
  input  logic [8:0]   free_cells,

  // Data bank write
  output logic         write_request,
  output logic [7:0]   write_cell,
  output logic [255:0] write_data,
  input  logic         write_grant,

  // Enqueue notices
  output logic         qm_enq_valid,
  output logic         qm_enq_drain,
  output logic [2:0]   qm_enq_queue,
  output logic [7:0]   qm_enq_cell,
  output logic         qm_enq_eop,
  output logic [4:0]   qm_enq_bytes,

  output logic [15:0]  dropped_cells
);

  logic         beat_write_ptr;
  logic         beat_read_ptr;
  logic [1:0]   beat_count;
  logic         accept;
  logic         pop;
  logic         discard;

  logic [264:0] first;
  logic [255:0] first_data;
  logic         first_last;
  logic [2:0]   first_queue;
  logic [4:0]   first_bytes;
  logic         first_valid;
  logic         starts_packet;
  logic [2:0]   beat_queue;
  logic         beat_discard;

  logic         in_packet;
  logic [2:0]   packet_queue;
  logic         packet_discard;
  logic [7:0]   draining;

  logic         drain_seen;
  logic [2:0]   drain_seen_queue;
  logic         leave_seen;
  logic [2:0]   leave_seen_queue;
  logic         dropped_clk;

  // Take a beat into one of two pin registers
  assign accept = host_valid && host_ready;

  for (genvar i = 0; i < 2; i++) begin : g_beat
    logic         beat_clk;
    logic [264:0] beat;

    clock_gate u_beat_gate (
      .clk        (clk),
      .enable     (accept && (beat_write_ptr == i[0])),
      .test_enable(scan_en),
      .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= {host_data, host_last, host_queue, host_bytes[4:0]};
    end
  end

  // Classify the oldest beat
  assign first = beat_read_ptr ? g_beat[1].beat : g_beat[0].beat;
  assign first_data = first[264:9];
  assign first_last = first[8];
  assign first_queue = first[7:5];
  assign first_bytes = first[4:0];
  assign first_valid = (beat_count != 2'd0);

  assign starts_packet = !in_packet;
  assign beat_queue = starts_packet ? first_queue : packet_queue;
  assign beat_discard = starts_packet ? draining[first_queue] : packet_discard;

  // Write a cell, or drop a beat of a draining queue. Nothing moves in the
  // cycle of a drain command, so its marker follows every notice of a cell
  // already taken for that queue.
  assign write_request = first_valid && !beat_discard && alloc_valid && !drain_seen;
  assign write_cell = alloc_cell;
  assign write_data = first_data;
  assign discard = first_valid && beat_discard && !drain_seen;
  assign pop = write_grant || discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_ptr <= 1'b0;
      beat_read_ptr <= 1'b0;
      beat_count <= 2'd0;
    end else begin
      if (accept) begin
        beat_write_ptr <= !beat_write_ptr;
      end
      if (pop) begin
        beat_read_ptr <= !beat_read_ptr;
      end
      beat_count <= beat_count + {1'b0, accept} - {1'b0, pop};
    end
  end

  // Pace to one beat in two cycles, with room and a free cell for it.
  // Ready is decided from this cycle's counts, which can only be
  // conservative because a cell is never taken without a beat leaving.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_ready <= 1'b0;
    end else begin
      host_ready <= !accept && !((beat_count == 2'd2) && !pop) && (free_cells > {7'd0, beat_count});
    end
  end

  // Register drain commands and exits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_seen <= 1'b0;
      leave_seen <= 1'b0;
    end else begin
      drain_seen <= drain_valid;
      leave_seen <= rc_leave_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_seen_queue <= drain_queue;
    leave_seen_queue <= rc_leave_queue;
  end

  // Pass the leave on to the reclaim controller. It reaches the controller
  // only after the queue has reopened here, so a new drain command for the
  // queue can never arrive ahead of its leave.
  assign leave_valid = leave_seen;
  assign leave_queue = leave_seen_queue;

  // Track the packet in progress and the draining queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_discard <= 1'b0;
    end else if (pop) begin
      in_packet <= !first_last;
      packet_discard <= beat_discard;
    end else if (drain_seen && in_packet && (packet_queue == drain_seen_queue)) begin
      packet_discard <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      packet_queue <= beat_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 8'd0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (drain_seen && (drain_seen_queue == q[2:0])) begin
          draining[q] <= 1'b1;
        end else if (leave_seen && (leave_seen_queue == q[2:0])) begin
          draining[q] <= 1'b0;
        end
      end
    end
  end

  // Send a notice per cell, or the drain marker

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_enq_valid <= 1'b0;
    end else begin
      qm_enq_valid <= write_grant || drain_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_enq_drain <= 1'b0;
      qm_enq_queue <= '0;
    end else if (drain_seen) begin
      qm_enq_drain <= 1'b1;
      qm_enq_queue <= drain_seen_queue;
    end else if (write_grant) begin
      qm_enq_drain <= 1'b0;
      qm_enq_queue <= beat_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_seen) begin
      qm_enq_cell <= 8'd0;
      qm_enq_eop <= 1'b0;
      qm_enq_bytes <= 5'd0;
    end else if (write_grant) begin
      qm_enq_cell <= alloc_cell;
      qm_enq_eop <= first_last;
      qm_enq_bytes <= first_last ? first_bytes - 5'd1 : 5'd31;
    end
  end

  // Count dropped beats
  clock_gate u_dropped_gate (
    .clk        (clk),
    .enable     (discard || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!rst_n) begin
      dropped_cells <= 16'd0;
    end else begin
      dropped_cells <= dropped_cells + 16'd1;
    end
  end

  // Check pacing and the beat registers
  assert property (@(posedge clk) disable iff (!rst_n) !accept || (beat_count < 2'd2) || pop);
  assert property (@(posedge clk) disable iff (!rst_n) !write_grant || write_request);
  assert property (@(posedge clk) disable iff (!rst_n) !(drain_seen && leave_seen && (drain_seen_queue == leave_seen_queue)));

endmodule
