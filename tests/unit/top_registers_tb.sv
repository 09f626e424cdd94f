// Top register node unit bench

`timescale 1ns/1ps

module top_registers_tb;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_ring_pin_n = 1'b0;
  logic rst_core_pin_n = 1'b0;

  logic              rst_ring_n;
  logic              rst_core_n;
  logic              rst_core_ring_n;
  logic              ring_in_valid;
  logic [15:0]       ring_in_data;
  logic              ring_out_valid;
  logic [15:0]       ring_out_data;
  logic              reclaim_enable;
  logic              storm_irq_enable;
  logic              reclaim_irq_enable;
  logic              irq_clear;
  logic              storm_pending;
  logic              reclaim_done;
  logic [15:0]       reclaim_count;
  logic              last_valid;
  logic [2:0]        last_port;
  logic [2:0]        last_queue;
  logic [8:0]        last_cells;
  logic [8:0]        last_packets;
  logic [7:0][8:0]   free_cells;
  logic [7:0][15:0]  dropped_cells;

  int errors = 0;
  int clears = 0;
  logic [15:0] out_beats [$];

  always #4.0 ring_clk = ~ring_clk;
  always #0.588 core_clk = ~core_clk;

  reset_sync u_ring_reset (.clk(ring_clk), .rst_in_n(rst_ring_pin_n), .test_mode(1'b0), .rst_out_n(rst_ring_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_in_n(rst_core_pin_n), .test_mode(1'b0), .rst_out_n(rst_core_n));
  reset_sync u_core_ring_reset (.clk(ring_clk), .rst_in_n(rst_core_pin_n), .test_mode(1'b0), .rst_out_n(rst_core_ring_n));

  top_registers u_dut (.*, .scan_en(1'b0));

  // Collect the ring output and count clear pulses
  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_beats.push_back(ring_out_data);
    end
  end

  always @(posedge core_clk) begin
    if (rst_core_n && irq_clear) begin
      clears++;
    end
  end

  task automatic check(input logic condition, input string label);
    if (!condition) begin
      $display("FAIL %s", label);
      errors++;
    end else begin
      $display("ok   %s", label);
    end
  endtask

  // Send one frame and return its two beats from the ring output
  task automatic frame(input logic write, input logic [3:0] hops, input logic [7:0] address,
                       input logic [15:0] data, output logic [15:0] header_out, output logic [15:0] data_out);
    out_beats.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 1'b0, hops, 2'b00, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (3) @(negedge ring_clk);
    header_out = out_beats[0];
    data_out = out_beats[1];
  endtask

  task automatic read_check(input logic [7:0] address, input logic [15:0] expected, input string label);
    logic [15:0] header;
    logic [15:0] data;
    frame(1'b0, 4'd0, address, 16'hDEAD, header, data);
    check(header[14] && data == expected, $sformatf("%s: read 0x%02h = 0x%04h", label, address, data));
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] header;
    logic [15:0] data;
    frame(1'b1, 4'd0, address, value, header, data);
    check(header[14] && data == value, $sformatf("write 0x%02h = 0x%04h marked done", address, value));
  endtask

  initial begin
    logic [15:0] header;
    logic [15:0] data;

    ring_in_valid = 1'b0;
    ring_in_data = '0;
    storm_pending = 1'b0;
    reclaim_done = 1'b0;
    reclaim_count = '0;
    last_valid = 1'b0;
    last_port = '0;
    last_queue = '0;
    last_cells = '0;
    last_packets = '0;
    for (int n = 0; n < 8; n++) begin
      free_cells[n] = 9'd256;
      dropped_cells[n] = '0;
    end
    repeat (3) @(negedge ring_clk);
    rst_ring_pin_n = 1'b1;
    rst_core_pin_n = 1'b1;
    repeat (20) @(negedge ring_clk);

    $display("phase 1: reset values");
    read_check(8'h00, 16'h4D51, "ID");
    read_check(8'h01, 16'h0001, "CONTROL");
    read_check(8'h02, 16'h0000, "IRQ_STATUS");
    read_check(8'h04, 16'h0000, "LAST_VICTIM");
    read_check(8'h13, 16'd256, "FREE_CELLS_3");
    read_check(8'h40, 16'h0000, "unmapped");
    check(reclaim_enable && !storm_irq_enable && !reclaim_irq_enable, "core control at reset");

    $display("phase 2: control");
    write(8'h01, 16'hFFF6);
    read_check(8'h01, 16'h0006, "CONTROL read back");
    repeat (16) @(negedge ring_clk);
    check(!reclaim_enable && storm_irq_enable && reclaim_irq_enable, "control reached the core");
    write(8'h00, 16'h1234);
    read_check(8'h00, 16'h4D51, "ID after write");

    $display("phase 3: status");
    @(negedge core_clk);
    storm_pending = 1'b1;
    reclaim_done = 1'b1;
    reclaim_count = 16'd513;
    last_valid = 1'b1;
    last_port = 3'd6;
    last_queue = 3'd2;
    last_cells = 9'd256;
    last_packets = 9'd77;
    free_cells[5] = 9'd123;
    dropped_cells[2] = 16'hBEEF;
    dropped_cells[7] = 16'h0102;
    repeat (16) @(negedge ring_clk);
    read_check(8'h02, 16'h0003, "IRQ_STATUS");
    read_check(8'h03, 16'd513, "RECLAIM_COUNT");
    read_check(8'h04, 16'h8032, "LAST_VICTIM");
    read_check(8'h05, 16'd256, "LAST_CELLS");
    read_check(8'h06, 16'd77, "LAST_PACKETS");
    read_check(8'h15, 16'd123, "FREE_CELLS_5");
    read_check(8'h1A, 16'hBEEF, "DROPPED_CELLS_2");
    read_check(8'h1F, 16'h0102, "DROPPED_CELLS_7");

    $display("phase 4: write one to clear");
    write(8'h02, 16'h0001);
    repeat (16) @(negedge ring_clk);
    check(clears == 0, "bit 0 write clears nothing");
    write(8'h02, 16'h0002);
    repeat (16) @(negedge ring_clk);
    check(clears == 1, "bit 1 write gives one clear");
    write(8'h02, 16'h0002);
    write(8'h02, 16'h0002);
    write(8'h02, 16'h0002);
    repeat (16) @(negedge ring_clk);
    check(clears >= 2, $sformatf("back to back clears seen (%0d)", clears));
    read_check(8'h01, 16'h0006, "CONTROL unchanged by clears");

    $display("phase 5: frames for other nodes");
    frame(1'b0, 4'd3, 8'h00, 16'h5A5A, header, data);
    check(!header[14] && header[13:10] == 4'd2 && data == 16'h5A5A, "hop count decremented");
    frame(1'b1, 4'd9, 8'h01, 16'h0000, header, data);
    check(!header[14] && header[13:10] == 4'd8, "far frame passed");
    read_check(8'h01, 16'h0006, "CONTROL not written by a passing frame");

    $display("phase 6: resets");
    @(negedge ring_clk);
    rst_ring_pin_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    rst_ring_pin_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    read_check(8'h01, 16'h0006, "CONTROL kept through a ring reset");
    check(!reclaim_enable && storm_irq_enable, "core control kept through a ring reset");
    rst_core_pin_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    rst_core_pin_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    read_check(8'h01, 16'h0001, "CONTROL reset with the core");
    check(reclaim_enable && !storm_irq_enable, "core control reset");

    if (errors == 0) begin
      $display("PASS top_registers");
    end else begin
      $display("FAIL top_registers: %0d errors", errors);
    end
    $finish;
  end

endmodule
