// Link unit unit bench

`timescale 1ns/1ps

module link_unit_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #1 clk = !clk;

  logic        qm_cmd_valid = 1'b0;
  logic [1:0]  qm_cmd_op = 2'd0;
  logic [7:0]  qm_cmd_cell = 8'd0;
  logic [7:0]  qm_cmd_next = 8'd0;
  logic        qm_cmd_eop = 1'b0;
  logic [4:0]  qm_cmd_bytes = 5'd0;
  logic        engine_request = 1'b0;
  logic        engine_from_link = 1'b0;
  logic [7:0]  engine_cell = 8'd0;
  logic        reclaim_request = 1'b0;
  logic        pop_request = 1'b0;
  logic        push_valid = 1'b0;

  logic        read_enable, write_enable;
  logic [5:0]  read_address, write_address;
  logic [63:0] read_data, write_data, write_mask;
  logic        engine_grant, engine_return, pop_return, reclaim_return, reclaim_grant, write_busy;
  logic [7:0]  entry_next;
  logic        entry_eop;
  logic [4:0]  entry_bytes;

  link_unit dut (
    .clk(clk), .rst_n(rst_n),
    .qm_cmd_valid, .qm_cmd_op, .qm_cmd_queue(3'd0), .qm_cmd_tag(3'd0), .qm_cmd_head(1'b0),
    .qm_cmd_cell, .qm_cmd_next, .qm_cmd_eop, .qm_cmd_bytes,
    .read_enable, .read_address, .read_data, .write_enable, .write_address, .write_data, .write_mask,
    .grant_valid(), .grant_queue(), .grant_tag(), .grant_head(), .grant_cell(), .grant_eop(), .grant_bytes(),
    .segment_valid(), .segment_queue(), .segment_head(), .segment_first(), .segment_eop(), .segment_last(),
    .write_busy, .push_valid, .push_cell(8'd0), .push_next(8'd0),
    .reclaim_request, .reclaim_grant, .reclaim_from_link(1'b0), .reclaim_cell(8'd0),
    .engine_request, .engine_grant, .engine_from_link, .engine_cell,
    .pop_request, .pop_cell(8'd0),
    .engine_return, .pop_return, .reclaim_return, .entry_next, .entry_eop, .entry_bytes
  );

  link_bank u_bank (
    .clk(clk), .read_enable, .read_address, .read_data,
    .write_enable, .write_address, .write_data, .write_mask
  );

  // Move to the middle of the next cycle
  task automatic step();
    @(posedge clk);
    #0.5;
  endtask

  // Offer a link command at the pins for one cycle
  task automatic link(int cell_number, int next, bit eop, int bytes);
    qm_cmd_valid = 1'b1;
    qm_cmd_op = 2'd0;
    qm_cmd_cell = 8'(cell_number);
    qm_cmd_next = 8'(next);
    qm_cmd_eop = eop;
    qm_cmd_bytes = 5'(bytes);
    step();
    qm_cmd_valid = 1'b0;
  endtask

  task automatic expect_entry(string label, int next, bit eop, int bytes);
    if (!engine_return || entry_next != 8'(next) || entry_eop != eop || entry_bytes != 5'(bytes)) begin
      $display("ERROR %s: returned %0d next %0d eop %0d bytes %0d, expected %0d %0d %0d",
               label, engine_return, entry_next, entry_eop, entry_bytes, next, eop, bytes);
      errors++;
    end else begin
      $display("  %s: next %0d eop %0d bytes %0d", label, entry_next, entry_eop, entry_bytes);
    end
  endtask

  initial begin
    $display("link_unit_tb: forwarding and the one-cycle walk");
    repeat (3) step();
    rst_n = 1'b1;
    step();

    // Fill cells 8 to 11 (one word) and a chain 20, 33, 46, 59
    link(8, 100, 0, 31);
    link(9, 101, 0, 31);
    link(10, 102, 1, 7);
    link(11, 103, 0, 31);
    link(20, 33, 0, 31);
    link(33, 46, 0, 31);
    link(46, 59, 1, 3);
    repeat (2) step();

    // Rewrite cell 9 while reading it at the same edge
    link(9, 200, 1, 12);
    engine_request = 1'b1;
    engine_cell = 8'd9;
    step();
    engine_request = 1'b0;
    expect_entry("read during write of the same entry", 200, 1, 12);

    // Rewrite cell 10 while reading cell 11 of the same word
    link(10, 201, 0, 31);
    engine_request = 1'b1;
    engine_cell = 8'd11;
    step();
    engine_request = 1'b0;
    expect_entry("read of another entry in the written word", 103, 0, 31);

    // Walk 20, 33, 46 one step a cycle
    engine_request = 1'b1;
    engine_cell = 8'd20;
    step();
    engine_from_link = 1'b1;
    expect_entry("walk step 1", 33, 0, 31);
    step();
    expect_entry("walk step 2", 46, 0, 31);
    step();
    engine_request = 1'b0;
    engine_from_link = 1'b0;
    expect_entry("walk step 3", 59, 1, 3);

    // Give the engine the slot before a reclaim read
    engine_request = 1'b1;
    reclaim_request = 1'b1;
    #0.1;
    if (!engine_grant || reclaim_grant) begin
      $display("ERROR reclaim read granted beside the engine");
      errors++;
    end
    step();
    engine_request = 1'b0;
    #0.1;
    if (!reclaim_grant) begin
      $display("ERROR reclaim read not granted on a free port");
      errors++;
    end
    step();
    reclaim_request = 1'b0;

    repeat (3) step();
    if (errors == 0) $display("PASS link_unit_tb");
    else $display("FAIL link_unit_tb: %0d errors", errors);
    $finish;
  end

endmodule
