// Link unit of one port

module link_unit (
  input  logic        clk,
  input  logic        rst_n,

  // Ordered command channel pins
  input  logic        qm_cmd_valid,
  input  logic [1:0]  qm_cmd_op,
  input  logic [2:0]  qm_cmd_queue,
  input  logic [2:0]  qm_cmd_tag,
  input  logic        qm_cmd_head,
  input  logic [7:0]  qm_cmd_cell,
  input  logic [7:0]  qm_cmd_next,
  input  logic        qm_cmd_eop,
  input  logic [4:0]  qm_cmd_bytes,

  // Link bank
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,

  // Grants to the read engine
  output logic        grant_valid,
  output logic [2:0]  grant_queue,
  output logic [2:0]  grant_tag,
  output logic        grant_head,
  output logic [7:0]  grant_cell,
  output logic        grant_eop,
  output logic [4:0]  grant_bytes,

  // Segments to the reclaim walker
  output logic        segment_valid,
  output logic [2:0]  segment_queue,
  output logic        segment_head,
  output logic [7:0]  segment_first,
  output logic        segment_eop,
  output logic [7:0]  segment_last,

  // Free chain writes
  output logic        write_busy,
  input  logic        push_valid,
  input  logic [7:0]  push_cell,
  input  logic [7:0]  push_next,

  // Walk requests
  input  logic        reclaim_request,
  output logic        reclaim_grant,
  input  logic        reclaim_from_link,
  input  logic [7:0]  reclaim_cell,
  input  logic        engine_request,
  output logic        engine_grant,
  input  logic        engine_from_link,
  input  logic [7:0]  engine_cell,
  input  logic        pop_request,
  input  logic [7:0]  pop_cell,

  // Entry read in the previous cycle
  output logic        engine_return,
  output logic        pop_return,
  output logic        reclaim_return,
  output logic [7:0]  entry_next,
  output logic        entry_eop,
  output logic [4:0]  entry_bytes
);

  logic        command_valid;
  logic [1:0]  command_op;
  logic [2:0]  command_queue;
  logic [2:0]  command_tag;
  logic        command_head;
  logic [7:0]  command_cell;
  logic [7:0]  command_next;
  logic        command_eop;
  logic [4:0]  command_bytes;
  logic        command_link;

  logic [7:0]  write_cell;
  logic [15:0] write_entry;
  logic        forward_valid;
  logic [7:0]  forward_cell;
  logic [13:0] forward_entry;

  logic        pop_grant;
  logic [7:0]  read_cell;
  logic [7:0]  read_cell_last;
  logic [13:0] bank_entry;
  logic [13:0] entry;

  // Register the command channel at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= qm_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op <= qm_cmd_op;
    command_queue <= qm_cmd_queue;
    command_tag <= qm_cmd_tag;
    command_head <= qm_cmd_head;
    command_cell <= qm_cmd_cell;
    command_next <= qm_cmd_next;
    command_eop <= qm_cmd_eop;
    command_bytes <= qm_cmd_bytes;
  end

  // Dispatch the command
  assign command_link = command_valid && (command_op == 2'd0);

  assign grant_valid = command_valid && (command_op == 2'd1);
  assign grant_queue = command_queue;
  assign grant_tag = command_tag;
  assign grant_head = command_head;
  assign grant_cell = command_cell;
  assign grant_eop = command_eop;
  assign grant_bytes = command_bytes;

  assign segment_valid = command_valid && (command_op == 2'd2);
  assign segment_queue = command_queue;
  assign segment_head = command_head;
  assign segment_first = command_cell;
  assign segment_eop = command_eop;
  assign segment_last = command_next;

  // Write port, link commands before chain pushes
  assign write_busy = command_link;
  assign write_enable = command_link || push_valid;
  assign write_cell = command_link ? command_cell : push_cell;
  assign write_entry = command_link ? {2'b00, command_bytes, command_eop, command_next} : {8'd0, push_next};
  assign write_address = write_cell[7:2];
  assign write_data = {4{write_entry}};
  assign write_mask = {48'd0, 16'hffff} << {write_cell[1:0], 4'd0};

  // Keep the last write for a read of the same entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    forward_cell <= write_cell;
    forward_entry <= write_entry[13:0];
  end

  // Select the entry read in the previous cycle.
  // The macro returns the old word when the word is written at the same
  // edge, so the entry written there replaces the one read.
  assign bank_entry = read_data[{read_cell_last[1:0], 4'd0} +: 14];
  assign entry = (forward_valid && (forward_cell == read_cell_last)) ? forward_entry : bank_entry;
  assign entry_next = entry[7:0];
  assign entry_eop = entry[8];
  assign entry_bytes = entry[13:9];

  // Arbitrate the walk loop: engine, reclaim walk, chain pop. The engine
  // goes first, because a slot that it loses can starve a packet already on
  // the MAC. The walker reads from the returned entry and can take every
  // slot that the engine leaves, so it makes up the slots that it loses.
  assign engine_grant = engine_request;
  assign reclaim_grant = reclaim_request && !engine_request;
  assign pop_grant = pop_request && !reclaim_request && !engine_request;

  always_comb begin
    if (engine_request ? engine_from_link : (reclaim_request && reclaim_from_link)) begin
      read_cell = entry_next;
    end else if (engine_request) begin
      read_cell = engine_cell;
    end else if (reclaim_request) begin
      read_cell = reclaim_cell;
    end else begin
      read_cell = pop_cell;
    end
  end

  assign read_enable = engine_request || pop_request || reclaim_request;
  assign read_address = read_cell[7:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_return <= 1'b0;
      pop_return <= 1'b0;
      reclaim_return <= 1'b0;
    end else begin
      reclaim_return <= reclaim_grant;
      engine_return <= engine_grant;
      pop_return <= pop_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_cell_last <= read_cell;
    end
  end

  // Check the channel and the loop
  assert property (@(posedge clk) disable iff (!rst_n) !(command_valid && (command_op == 2'd3)));
  assert property (@(posedge clk) disable iff (!rst_n) !(command_link && push_valid));
  assert property (@(posedge clk) disable iff (!rst_n)
    ({2'd0, reclaim_grant} + {2'd0, engine_grant} + {2'd0, pop_grant}) <= 3'd1);

endmodule
