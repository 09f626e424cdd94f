// Transmit read engine of one port

module read_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Grants from the link unit
  input  logic         grant_valid,
  input  logic [2:0]   grant_queue,
  input  logic [2:0]   grant_tag,
  input  logic         grant_head,
  input  logic [7:0]   grant_cell,
  input  logic         grant_eop,
  input  logic [4:0]   grant_bytes,

  // Walk loop
  output logic         walk_request,
  input  logic         walk_grant,
  output logic         walk_from_link,
  output logic [7:0]   walk_cell,
  input  logic         entry_valid,
  input  logic [7:0]   entry_next,
  input  logic         entry_eop,
  input  logic [4:0]   entry_bytes,

  // Data bank port, shared with the ingress writes
  input  logic         write_request,
  input  logic [7:0]   write_cell,
  output logic         write_grant,
  output logic         bank_enable,
  output logic         bank_write,
  output logic [7:0]   bank_address,
  input  logic [255:0] bank_read_data,

  // Cells sent
  input  logic         free_ready,
  output logic         free_valid,
  output logic [7:0]   free_cell,

  // Cell bus
  output logic         cell_valid,
  output logic [127:0] cell_data,
  output logic         cell_half,
  output logic         cell_sop,
  output logic         cell_eop,
  output logic [4:0]   cell_bytes,
  input  logic         cell_credit,

  // Packet reports
  output logic         qm_rpt_valid,
  output logic [2:0]   qm_rpt_queue,
  output logic [2:0]   qm_rpt_tag,
  output logic [7:0]   qm_rpt_next_cell,
  output logic         qm_rpt_next_eop,
  output logic [4:0]   qm_rpt_next_bytes,
  output logic [7:0]   qm_rpt_cells
);

  // Grant FIFO fields
  logic [20:0]  grant_fifo [4];
  logic [1:0]   grant_write_ptr;
  logic [1:0]   grant_read_ptr;
  logic [2:0]   grant_count;
  logic         grant_fifo_clk;
  logic [20:0]  grant_first;
  logic [2:0]   first_queue;
  logic [2:0]   first_tag;
  logic         first_head;
  logic [7:0]   first_cell;
  logic         first_eop;
  logic [4:0]   first_bytes;
  logic         grant_take;
  logic         grant_bypass;
  logic         grant_push;

  // Link walk ahead of the data reads
  logic         walk_busy;
  logic [7:0]   walk_cell_held;
  logic         walk_eop_held;
  logic [4:0]   walk_bytes_held;
  logic         walk_eop;
  logic [4:0]   walk_bytes;
  logic         walk_sop;
  logic [2:0]   walk_queue;
  logic [2:0]   walk_tag;
  logic [7:0]   flight_cell;
  logic         flight_eop;
  logic [4:0]   flight_bytes;
  logic         flight_sop;
  logic [7:0]   own_cell;
  logic         own_eop;
  logic [4:0]   own_bytes;
  logic         own_arriving;
  logic [7:0]   packet_cells;

  // Cells walked and waiting for their data read
  logic [14:0]  cell_fifo [4];
  logic [1:0]   cell_write_ptr;
  logic [1:0]   cell_read_ptr;
  logic [2:0]   cell_count;
  logic         cell_fifo_clk;
  logic         cell_room;
  logic [14:0]  cell_first;
  logic         packet_sop;
  logic         packet_eop;
  logic [4:0]   packet_bytes;
  logic [7:0]   packet_cell;

  // Data reads and the cell bus
  logic         credit_in;
  logic [3:0]   credits;
  logic         credit_ok;
  logic         read_last;
  logic         read_request;
  logic         read_go;
  logic         stage_valid;
  logic         stage_sop;
  logic         stage_eop;
  logic [4:0]   stage_bytes;
  logic         second_pending;
  logic [127:0] upper_half;
  logic         upper_clk;
  logic         cell_data_clk;

  // Store grants in order. An idle walker takes a grant straight from the
  // channel when none is waiting.
  assign grant_bypass = (grant_count == 3'd0);
  assign grant_take = !walk_busy && (!grant_bypass || grant_valid);
  assign grant_push = grant_valid && !(grant_bypass && grant_take);

  clock_gate u_grant_gate (
    .clk        (clk),
    .enable     (grant_push),
    .test_enable(scan_en),
    .gated_clk  (grant_fifo_clk)
  );

  always_ff @(posedge grant_fifo_clk) begin
    grant_fifo[grant_write_ptr] <= {grant_queue, grant_tag, grant_head, grant_cell, grant_eop, grant_bytes};
  end

  assign grant_first = grant_bypass ? {grant_queue, grant_tag, grant_head, grant_cell, grant_eop, grant_bytes}
                                    : grant_fifo[grant_read_ptr];
  assign first_queue = grant_first[20:18];
  assign first_tag = grant_first[17:15];
  assign first_head = grant_first[14];
  assign first_cell = grant_first[13:6];
  assign first_eop = grant_first[5];
  assign first_bytes = grant_first[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_write_ptr <= 2'd0;
      grant_read_ptr <= 2'd0;
      grant_count <= 3'd0;
    end else begin
      if (grant_push) begin
        grant_write_ptr <= grant_write_ptr + 2'd1;
      end
      if (grant_take && !grant_bypass) begin
        grant_read_ptr <= grant_read_ptr + 2'd1;
      end
      grant_count <= grant_count + {2'd0, grant_push} - {2'd0, grant_take && !grant_bypass};
    end
  end

  // Pick the cell to read. After a cell that does not end its packet the
  // next cell comes straight from the entry returned in this cycle, which
  // keeps one walk step within one cycle.
  assign walk_cell = walk_from_link ? entry_next : walk_cell_held;
  assign walk_eop = walk_from_link ? entry_eop : walk_eop_held;
  assign walk_bytes = walk_from_link ? entry_bytes : walk_bytes_held;

  assign cell_room = ({1'b0, cell_count} + {3'd0, entry_valid}) <= 4'd3;
  assign walk_request = walk_busy && cell_room;
  assign own_arriving = entry_valid && flight_eop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_from_link <= 1'b0;
    end else if (walk_grant) begin
      walk_busy <= !walk_eop;
      walk_from_link <= !walk_eop;
    end else if (grant_take) begin
      walk_busy <= 1'b1;
      walk_from_link <= 1'b0;
    end else begin
      walk_from_link <= 1'b0;
    end
  end

  // Hold the cell to read, or start a grant at its head or the own pointer
  always_ff @(posedge clk) begin
    if (walk_grant) begin
      walk_sop <= 1'b0;
    end else if (walk_from_link) begin
      walk_cell_held <= entry_next;
      walk_eop_held <= entry_eop;
      walk_bytes_held <= entry_bytes;
    end else if (grant_take) begin
      walk_sop <= 1'b1;
      walk_queue <= first_queue;
      walk_tag <= first_tag;
      if (first_head) begin
        walk_cell_held <= first_cell;
        walk_eop_held <= first_eop;
        walk_bytes_held <= first_bytes;
      end else if (own_arriving) begin
        walk_cell_held <= entry_next;
        walk_eop_held <= entry_eop;
        walk_bytes_held <= entry_bytes;
      end else begin
        walk_cell_held <= own_cell;
        walk_eop_held <= own_eop;
        walk_bytes_held <= own_bytes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_grant) begin
      flight_cell <= walk_cell;
      flight_eop <= walk_eop;
      flight_bytes <= walk_bytes;
      flight_sop <= walk_sop;
    end
  end

  // Keep the cell after the last packet walked
  always_ff @(posedge clk) begin
    if (own_arriving) begin
      own_cell <= entry_next;
      own_eop <= entry_eop;
      own_bytes <= entry_bytes;
    end
  end

  // Queue each walked cell with its entry
  clock_gate u_cell_gate (
    .clk        (clk),
    .enable     (entry_valid),
    .test_enable(scan_en),
    .gated_clk  (cell_fifo_clk)
  );

  always_ff @(posedge cell_fifo_clk) begin
    cell_fifo[cell_write_ptr] <= {flight_sop, flight_eop, flight_bytes, flight_cell};
  end

  assign cell_first = cell_fifo[cell_read_ptr];
  assign packet_sop = cell_first[14];
  assign packet_eop = cell_first[13];
  assign packet_bytes = cell_first[12:8];
  assign packet_cell = cell_first[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_write_ptr <= 2'd0;
      cell_read_ptr <= 2'd0;
      cell_count <= 3'd0;
    end else begin
      if (entry_valid) begin
        cell_write_ptr <= cell_write_ptr + 2'd1;
      end
      if (read_go) begin
        cell_read_ptr <= cell_read_ptr + 2'd1;
      end
      cell_count <= cell_count + {2'd0, entry_valid} - {2'd0, read_go};
    end
  end

  // Register the returned credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= cell_credit;
    end
  end

  // Read a cell every second cycle at most, with both credits in hand
  assign credit_ok = (credits[3:1] != 3'd0) || (credits[0] && credit_in);
  assign read_request = (cell_count != 3'd0) && credit_ok && !read_last && free_ready;

  // Give the read every slot it can take and the ingress the others. The
  // read needs 0.46 slots a cycle at full rate and gets at most 0.5, so a
  // slot lost to a write would starve a packet already on the MAC.
  assign read_go = read_request;
  assign write_grant = write_request && !read_request;

  assign bank_enable = write_grant || read_go;
  assign bank_write = write_grant;
  assign bank_address = write_grant ? write_cell : packet_cell;

  assign free_valid = read_go;
  assign free_cell = packet_cell;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd8;
      read_last <= 1'b0;
    end else begin
      credits <= credits + {3'd0, credit_in} - {2'd0, read_go, 1'b0};
      read_last <= read_go;
    end
  end

  // Report each packet once the entry of its last cell is read. The cell
  // after the packet is known then, and reporting before the data reads
  // shortens the loop through the partition's next grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_rpt_valid <= 1'b0;
      packet_cells <= 8'd0;
    end else begin
      qm_rpt_valid <= own_arriving;
      if (entry_valid) begin
        packet_cells <= flight_eop ? 8'd0 : packet_cells + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (own_arriving) begin
      qm_rpt_queue <= walk_queue;
      qm_rpt_tag <= walk_tag;
      qm_rpt_next_cell <= entry_next;
      qm_rpt_next_eop <= entry_eop;
      qm_rpt_next_bytes <= entry_bytes;
      qm_rpt_cells <= packet_cells + 8'd1;
    end
  end

  // Send the two halves of each cell read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      second_pending <= 1'b0;
      cell_valid <= 1'b0;
      cell_half <= 1'b0;
    end else begin
      stage_valid <= read_go;
      second_pending <= stage_valid;
      cell_valid <= stage_valid || second_pending;
      cell_half <= second_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      stage_sop <= packet_sop;
      stage_eop <= packet_eop;
      stage_bytes <= packet_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_sop <= 1'b0;
      cell_eop <= 1'b0;
    end else if (stage_valid) begin
      cell_sop <= stage_sop;
      cell_eop <= stage_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      cell_bytes <= stage_bytes;
    end
  end

  clock_gate u_upper_gate (
    .clk        (clk),
    .enable     (stage_valid),
    .test_enable(scan_en),
    .gated_clk  (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_half <= bank_read_data[255:128];
  end

  clock_gate u_cell_data_gate (
    .clk        (clk),
    .enable     (stage_valid || second_pending),
    .test_enable(scan_en),
    .gated_clk  (cell_data_clk)
  );

  always_ff @(posedge cell_data_clk) begin
    cell_data <= stage_valid ? bank_read_data[127:0] : upper_half;
  end

  // Check credits, grants and the walk
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 4'd8);
  assert property (@(posedge clk) disable iff (!rst_n) !read_go || ({1'b0, credits} + {4'd0, credit_in}) >= 5'd2);
  assert property (@(posedge clk) disable iff (!rst_n) !grant_push || (grant_count < 3'd4) || grant_take);
  assert property (@(posedge clk) disable iff (!rst_n) !walk_from_link || entry_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !entry_valid || (cell_count < 3'd4) || read_go);
  assert property (@(posedge clk) disable iff (!rst_n) !(stage_valid && second_pending));
  assert property (@(posedge clk) disable iff (!rst_n) free_ready || (cell_count == 3'd0) || !credit_ok || read_last);

endmodule
