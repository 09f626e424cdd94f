// Reclaim walker of one port

module reclaim_walker (
  input  logic       clk,
  input  logic       rst_n,

  // Segment from the link unit
  input  logic       segment_valid,
  input  logic [2:0] segment_queue,
  input  logic       segment_head,
  input  logic [7:0] segment_first,
  input  logic       segment_eop,
  input  logic [7:0] segment_last,

  // Walk loop
  output logic       read_request,
  input  logic       read_grant,
  output logic       read_from_link,
  output logic [7:0] read_cell,
  input  logic       entry_valid,
  input  logic [7:0] entry_next,
  input  logic       entry_eop,

  // Free port
  output logic       free_valid,
  output logic [7:0] free_cell,
  input  logic       free_grant,

  // Completion
  output logic       done_valid,
  output logic [2:0] done_queue,
  output logic [8:0] done_cells,
  output logic [8:0] done_packets
);

  logic       active;
  logic       walking;
  logic [2:0] queue;
  logic [7:0] last_cell;
  logic [8:0] issued;

  logic       held_valid;
  logic [7:0] held_cell;
  logic       held_eop;
  logic       read_eop;
  logic       read_last;
  logic       room;

  logic [7:0] flight_cell;
  logic       flight_eop;
  logic       flight_last;

  logic [8:0] free_fifo [4];
  logic [1:0] free_write_ptr;
  logic [1:0] free_read_ptr;
  logic [2:0] free_count;
  logic       free_eop;
  logic       last_queued;
  logic       final_free;

  logic [8:0] cells;
  logic [8:0] packets;
  logic [8:0] cells_after;
  logic [8:0] packets_after;

  // Pick the cell to read. The entry returned in this cycle names the next
  // cell, so the walk can read a cell a cycle while the engine leaves the
  // port free, and make up the slots that the engine takes first.
  assign read_cell = read_from_link ? entry_next : held_cell;
  assign read_eop = read_from_link ? entry_eop : held_eop;

  // Stop after the last cell, or after 256 cells on a broken chain
  assign read_last = (read_cell == last_cell) || (issued == 9'd255);

  // Keep every walked cell a place in the free FIFO
  assign room = ({1'b0, free_count} + {3'd0, entry_valid}) <= 4'd3;
  assign read_request = walking && (read_from_link || held_valid) && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      walking <= 1'b0;
      held_valid <= 1'b0;
      read_from_link <= 1'b0;
    end else if (segment_valid) begin
      active <= segment_head;
      walking <= segment_head;
      held_valid <= segment_head;
      read_from_link <= 1'b0;
    end else begin
      if (final_free) begin
        active <= 1'b0;
      end
      if (read_grant) begin
        walking <= !read_last;
        held_valid <= 1'b0;
        read_from_link <= !read_last;
      end else begin
        if (read_from_link) begin
          held_valid <= 1'b1;
        end
        read_from_link <= 1'b0;
      end
    end
  end

  // Hold the next cell while the port is taken
  always_ff @(posedge clk) begin
    if (segment_valid) begin
      queue <= segment_queue;
      last_cell <= segment_last;
      held_cell <= segment_first;
      held_eop <= segment_eop;
    end else if (read_from_link && !read_grant) begin
      held_cell <= entry_next;
      held_eop <= entry_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      issued <= 9'd0;
    end else if (read_grant) begin
      issued <= issued + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      flight_cell <= read_cell;
      flight_eop <= read_eop;
      flight_last <= read_last;
    end
  end

  // Queue each walked cell for its free
  always_ff @(posedge clk) begin
    if (entry_valid) begin
      free_fifo[free_write_ptr] <= {flight_eop, flight_cell};
    end
  end

  assign free_valid = (free_count != 3'd0);
  assign free_cell = free_fifo[free_read_ptr][7:0];
  assign free_eop = free_fifo[free_read_ptr][8];
  assign final_free = free_grant && last_queued && (free_count == 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_write_ptr <= 2'd0;
      free_read_ptr <= 2'd0;
      free_count <= 3'd0;
    end else begin
      if (entry_valid) begin
        free_write_ptr <= free_write_ptr + 2'd1;
      end
      if (free_grant) begin
        free_read_ptr <= free_read_ptr + 2'd1;
      end
      free_count <= free_count + {2'd0, entry_valid} - {2'd0, free_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_queued <= 1'b0;
    end else if (segment_valid) begin
      last_queued <= 1'b0;
    end else if (entry_valid && flight_last) begin
      last_queued <= 1'b1;
    end
  end

  // Count cells and packets
  assign cells_after = cells + 9'd1;
  assign packets_after = packets + {8'd0, free_eop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cells <= 9'd0;
      packets <= 9'd0;
    end else if (segment_valid) begin
      cells <= 9'd0;
      packets <= 9'd0;
    end else if (free_grant) begin
      cells <= cells_after;
      packets <= packets_after;
    end
  end

  // Report completion, at once for an empty segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= (segment_valid && !segment_head) || final_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_queue <= '0;
      done_cells <= '0;
      done_packets <= '0;
    end else if (segment_valid) begin
      done_queue <= segment_queue;
      done_cells <= 9'd0;
      done_packets <= 9'd0;
    end else if (final_free) begin
      done_queue <= queue;
      done_cells <= cells_after;
      done_packets <= packets_after;
    end
  end

  // Check one segment at a time and the walk loop
  assert property (@(posedge clk) disable iff (!rst_n) !segment_valid || !active);
  assert property (@(posedge clk) disable iff (!rst_n) !read_grant || read_request);
  assert property (@(posedge clk) disable iff (!rst_n) !read_from_link || entry_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !entry_valid || (free_count < 3'd4) || free_grant);
  assert property (@(posedge clk) disable iff (!rst_n) !free_grant || free_valid);

endmodule
