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
  logic [2:0] queue;
  logic [7:0] current_cell;
  logic       current_eop;
  logic [7:0] last_cell;
  logic       next_known;
  logic [7:0] next_cell;
  logic       next_eop;
  logic [8:0] cells;
  logic [8:0] packets;
  logic       at_end;
  logic [8:0] cells_after;
  logic [8:0] packets_after;

  // Stop after the last cell, or after 256 cells on a broken chain
  assign at_end = (current_cell == last_cell) || (cells == 9'd255);

  // Read the entry, then free the cell
  assign read_request = active && !at_end && !next_known && !entry_valid;
  assign read_cell = current_cell;
  assign free_valid = active && (at_end || next_known || entry_valid);
  assign free_cell = current_cell;

  assign cells_after = cells + 9'd1;
  assign packets_after = packets + {8'd0, current_eop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_known <= 1'b0;
    end else if (segment_valid) begin
      active <= segment_head;
      next_known <= 1'b0;
    end else if (free_grant) begin
      active <= !at_end;
      next_known <= 1'b0;
    end else if (entry_valid) begin
      next_known <= 1'b1;
    end
  end

  // Step to the next cell
  always_ff @(posedge clk) begin
    if (segment_valid) begin
      queue <= segment_queue;
      current_cell <= segment_first;
      current_eop <= segment_eop;
      last_cell <= segment_last;
    end else if (free_grant && entry_valid) begin
      current_cell <= entry_next;
      current_eop <= entry_eop;
    end else if (free_grant) begin
      current_cell <= next_cell;
      current_eop <= next_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      next_cell <= entry_next;
      next_eop <= entry_eop;
    end
  end

  // Count cells and packets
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
      done_valid <= (segment_valid && !segment_head) || (free_grant && at_end);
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
    end else if (free_grant && at_end) begin
      done_queue <= queue;
      done_cells <= cells_after;
      done_packets <= packets_after;
    end
  end

  // Check one segment at a time
  assert property (@(posedge clk) disable iff (!rst_n) !segment_valid || !active);
  assert property (@(posedge clk) disable iff (!rst_n) !free_grant || free_valid);

endmodule
