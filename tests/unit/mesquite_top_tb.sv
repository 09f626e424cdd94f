// Top assembly smoke bench

`timescale 1ns/1ps

module mesquite_top_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [7:0] port_clk = '0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [7:0] rst_port_n = '0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [37:0] scan_out;
  logic host_irq;
  logic [7:0] host_tx_ready;
  logic [7:0] host_rx_valid;
  logic [7:0] mac_tx_valid;
  logic [7:0] host_rx_sop;
  logic [7:0] host_rx_eop;
  logic [7:0] host_rx_err;
  logic [7:0][15:0] host_rx_bv;
  logic [7:0] mac_tx_sop;
  logic [7:0] mac_tx_eop;
  logic [7:0] mac_tx_err;
  logic [7:0][15:0] mac_tx_bv;

  logic tx_valid = 1'b0;
  logic [255:0] tx_data = '0;
  logic tx_last = 1'b0;
  logic [2:0] tx_queue = '0;
  logic [5:0] tx_bytes = '0;
  logic rx_valid = 1'b0;
  logic [127:0] rx_data = '0;
  logic rx_sop = 1'b0;
  logic rx_eop = 1'b0;
  logic [15:0] rx_bv = '0;
  logic [15:0] last_read;

  int errors = 0;
  int ring_cycle = 0;
  int out_cycle [$];
  logic [15:0] out_beats [$];

  always #0.588 core_clk = ~core_clk;
  always #4.0 ring_clk = ~ring_clk;
  always #0.64 port_clk = ~port_clk;

  mesquite_top u_dut (
    .core_clk       (core_clk),
    .port_clk_0     (port_clk[0]),
    .port_clk_1     (port_clk[1]),
    .port_clk_2     (port_clk[2]),
    .port_clk_3     (port_clk[3]),
    .port_clk_4     (port_clk[4]),
    .port_clk_5     (port_clk[5]),
    .port_clk_6     (port_clk[6]),
    .port_clk_7     (port_clk[7]),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_port_n_0   (rst_port_n[0]),
    .rst_port_n_1   (rst_port_n[1]),
    .rst_port_n_2   (rst_port_n[2]),
    .rst_port_n_3   (rst_port_n[3]),
    .rst_port_n_4   (rst_port_n[4]),
    .rst_port_n_5   (rst_port_n[5]),
    .rst_port_n_6   (rst_port_n[6]),
    .rst_port_n_7   (rst_port_n[7]),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('1),
    .scan_out       (scan_out),
    .host_tx0_valid (1'b0), .host_tx0_ready (host_tx_ready[0]), .host_tx0_data ('0), .host_tx0_last (1'b0), .host_tx0_queue ('0), .host_tx0_bytes ('0),
    .host_tx1_valid (1'b0), .host_tx1_ready (host_tx_ready[1]), .host_tx1_data ('0), .host_tx1_last (1'b0), .host_tx1_queue ('0), .host_tx1_bytes ('0),
    .host_tx2_valid (tx_valid), .host_tx2_ready (host_tx_ready[2]), .host_tx2_data (tx_data), .host_tx2_last (tx_last), .host_tx2_queue (tx_queue), .host_tx2_bytes (tx_bytes),
    .host_tx3_valid (1'b0), .host_tx3_ready (host_tx_ready[3]), .host_tx3_data ('0), .host_tx3_last (1'b0), .host_tx3_queue ('0), .host_tx3_bytes ('0),
    .host_tx4_valid (1'b0), .host_tx4_ready (host_tx_ready[4]), .host_tx4_data ('0), .host_tx4_last (1'b0), .host_tx4_queue ('0), .host_tx4_bytes ('0),
    .host_tx5_valid (1'b0), .host_tx5_ready (host_tx_ready[5]), .host_tx5_data ('0), .host_tx5_last (1'b0), .host_tx5_queue ('0), .host_tx5_bytes ('0),
    .host_tx6_valid (1'b0), .host_tx6_ready (host_tx_ready[6]), .host_tx6_data ('0), .host_tx6_last (1'b0), .host_tx6_queue ('0), .host_tx6_bytes ('0),
    .host_tx7_valid (1'b0), .host_tx7_ready (host_tx_ready[7]), .host_tx7_data ('0), .host_tx7_last (1'b0), .host_tx7_queue ('0), .host_tx7_bytes ('0),
    .host_rx0_valid (host_rx_valid[0]), .host_rx0_data (), .host_rx0_sop (host_rx_sop[0]), .host_rx0_eop (host_rx_eop[0]), .host_rx0_bv (host_rx_bv[0]), .host_rx0_err (host_rx_err[0]),
    .host_rx1_valid (host_rx_valid[1]), .host_rx1_data (), .host_rx1_sop (host_rx_sop[1]), .host_rx1_eop (host_rx_eop[1]), .host_rx1_bv (host_rx_bv[1]), .host_rx1_err (host_rx_err[1]),
    .host_rx2_valid (host_rx_valid[2]), .host_rx2_data (), .host_rx2_sop (host_rx_sop[2]), .host_rx2_eop (host_rx_eop[2]), .host_rx2_bv (host_rx_bv[2]), .host_rx2_err (host_rx_err[2]),
    .host_rx3_valid (host_rx_valid[3]), .host_rx3_data (), .host_rx3_sop (host_rx_sop[3]), .host_rx3_eop (host_rx_eop[3]), .host_rx3_bv (host_rx_bv[3]), .host_rx3_err (host_rx_err[3]),
    .host_rx4_valid (host_rx_valid[4]), .host_rx4_data (), .host_rx4_sop (host_rx_sop[4]), .host_rx4_eop (host_rx_eop[4]), .host_rx4_bv (host_rx_bv[4]), .host_rx4_err (host_rx_err[4]),
    .host_rx5_valid (host_rx_valid[5]), .host_rx5_data (), .host_rx5_sop (host_rx_sop[5]), .host_rx5_eop (host_rx_eop[5]), .host_rx5_bv (host_rx_bv[5]), .host_rx5_err (host_rx_err[5]),
    .host_rx6_valid (host_rx_valid[6]), .host_rx6_data (), .host_rx6_sop (host_rx_sop[6]), .host_rx6_eop (host_rx_eop[6]), .host_rx6_bv (host_rx_bv[6]), .host_rx6_err (host_rx_err[6]),
    .host_rx7_valid (host_rx_valid[7]), .host_rx7_data (), .host_rx7_sop (host_rx_sop[7]), .host_rx7_eop (host_rx_eop[7]), .host_rx7_bv (host_rx_bv[7]), .host_rx7_err (host_rx_err[7]),
    .host_irq       (host_irq),
    .mac_tx0_valid (mac_tx_valid[0]), .mac_tx0_ready (1'b1), .mac_tx0_data (), .mac_tx0_sop (mac_tx_sop[0]), .mac_tx0_eop (mac_tx_eop[0]), .mac_tx0_bv (mac_tx_bv[0]), .mac_tx0_err (mac_tx_err[0]),
    .mac_tx1_valid (mac_tx_valid[1]), .mac_tx1_ready (1'b1), .mac_tx1_data (), .mac_tx1_sop (mac_tx_sop[1]), .mac_tx1_eop (mac_tx_eop[1]), .mac_tx1_bv (mac_tx_bv[1]), .mac_tx1_err (mac_tx_err[1]),
    .mac_tx2_valid (mac_tx_valid[2]), .mac_tx2_ready (1'b1), .mac_tx2_data (), .mac_tx2_sop (mac_tx_sop[2]), .mac_tx2_eop (mac_tx_eop[2]), .mac_tx2_bv (mac_tx_bv[2]), .mac_tx2_err (mac_tx_err[2]),
    .mac_tx3_valid (mac_tx_valid[3]), .mac_tx3_ready (1'b1), .mac_tx3_data (), .mac_tx3_sop (mac_tx_sop[3]), .mac_tx3_eop (mac_tx_eop[3]), .mac_tx3_bv (mac_tx_bv[3]), .mac_tx3_err (mac_tx_err[3]),
    .mac_tx4_valid (mac_tx_valid[4]), .mac_tx4_ready (1'b1), .mac_tx4_data (), .mac_tx4_sop (mac_tx_sop[4]), .mac_tx4_eop (mac_tx_eop[4]), .mac_tx4_bv (mac_tx_bv[4]), .mac_tx4_err (mac_tx_err[4]),
    .mac_tx5_valid (mac_tx_valid[5]), .mac_tx5_ready (1'b1), .mac_tx5_data (), .mac_tx5_sop (mac_tx_sop[5]), .mac_tx5_eop (mac_tx_eop[5]), .mac_tx5_bv (mac_tx_bv[5]), .mac_tx5_err (mac_tx_err[5]),
    .mac_tx6_valid (mac_tx_valid[6]), .mac_tx6_ready (1'b1), .mac_tx6_data (), .mac_tx6_sop (mac_tx_sop[6]), .mac_tx6_eop (mac_tx_eop[6]), .mac_tx6_bv (mac_tx_bv[6]), .mac_tx6_err (mac_tx_err[6]),
    .mac_tx7_valid (mac_tx_valid[7]), .mac_tx7_ready (1'b1), .mac_tx7_data (), .mac_tx7_sop (mac_tx_sop[7]), .mac_tx7_eop (mac_tx_eop[7]), .mac_tx7_bv (mac_tx_bv[7]), .mac_tx7_err (mac_tx_err[7]),
    .mac_rx0_valid (1'b0), .mac_rx0_data ('0), .mac_rx0_sop (1'b0), .mac_rx0_eop (1'b0), .mac_rx0_bv ('0), .mac_rx0_err (1'b0),
    .mac_rx1_valid (1'b0), .mac_rx1_data ('0), .mac_rx1_sop (1'b0), .mac_rx1_eop (1'b0), .mac_rx1_bv ('0), .mac_rx1_err (1'b0),
    .mac_rx2_valid (rx_valid), .mac_rx2_data (rx_data), .mac_rx2_sop (rx_sop), .mac_rx2_eop (rx_eop), .mac_rx2_bv (rx_bv), .mac_rx2_err (1'b0),
    .mac_rx3_valid (1'b0), .mac_rx3_data ('0), .mac_rx3_sop (1'b0), .mac_rx3_eop (1'b0), .mac_rx3_bv ('0), .mac_rx3_err (1'b0),
    .mac_rx4_valid (1'b0), .mac_rx4_data ('0), .mac_rx4_sop (1'b0), .mac_rx4_eop (1'b0), .mac_rx4_bv ('0), .mac_rx4_err (1'b0),
    .mac_rx5_valid (1'b0), .mac_rx5_data ('0), .mac_rx5_sop (1'b0), .mac_rx5_eop (1'b0), .mac_rx5_bv ('0), .mac_rx5_err (1'b0),
    .mac_rx6_valid (1'b0), .mac_rx6_data ('0), .mac_rx6_sop (1'b0), .mac_rx6_eop (1'b0), .mac_rx6_bv ('0), .mac_rx6_err (1'b0),
    .mac_rx7_valid (1'b0), .mac_rx7_data ('0), .mac_rx7_sop (1'b0), .mac_rx7_eop (1'b0), .mac_rx7_bv ('0), .mac_rx7_err (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Record the ring output with its cycle
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_out_valid) begin
      out_beats.push_back(ring_out_data);
      out_cycle.push_back(ring_cycle);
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

  // Read one register over the whole ring
  task automatic ring_read(input logic [3:0] hops, input logic [7:0] address, input logic [15:0] expected);
    int start;
    out_beats.delete();
    out_cycle.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b0, hops, 2'b00, address};
    start = ring_cycle;
    @(negedge ring_clk);
    ring_in_data = 16'hFFFF;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (24) @(negedge ring_clk);
    last_read = out_beats.size() == 2 ? out_beats[1] : 16'hXXXX;
    if (out_beats.size() != 2) begin
      check(1'b0, $sformatf("hop %0d address 0x%02h: %0d beats out", hops, address, out_beats.size()));
    end else begin
      check(out_beats[0][14] && out_beats[1] == expected && out_cycle[0] - (start + 1) == 18,
            $sformatf("hop %0d address 0x%02h = 0x%04h, %0d ring cycles", hops, address, out_beats[1],
                      out_cycle[0] - (start + 1)));
    end
  endtask

  // Write one register over the whole ring
  task automatic ring_write(input logic [3:0] hops, input logic [7:0] address, input logic [15:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 1'b0, hops, 2'b00, address};
    @(negedge ring_clk);
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (24) @(negedge ring_clk);
  endtask

  // Read a register and return its value
  task automatic ring_value(input logic [3:0] hops, input logic [7:0] address, output logic [15:0] value);
    out_beats.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b0, hops, 2'b00, address};
    @(negedge ring_clk);
    ring_in_data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (24) @(negedge ring_clk);
    value = out_beats[1];
  endtask

  // Send one packet of whole cells on host_tx2
  task automatic host_packet(input int cells, input logic [2:0] queue);
    for (int c = 0; c < cells; c++) begin
      @(negedge core_clk);
      tx_valid = 1'b1;
      tx_data = {8{32'(c)}};
      tx_last = (c == cells - 1);
      tx_queue = queue;
      tx_bytes = 6'd32;
      @(posedge core_clk);
      while (!host_tx_ready[2]) begin
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    tx_valid = 1'b0;
    tx_last = 1'b0;
  endtask

  // Send a PFC frame on mac_rx2 for one priority
  task automatic pfc_frame(input int priority_number, input logic [15:0] quanta);
    logic [63:0][7:0] frame_bytes;
    frame_bytes = '0;
    frame_bytes[0] = 8'h01;
    frame_bytes[1] = 8'h80;
    frame_bytes[2] = 8'hC2;
    frame_bytes[5] = 8'h01;
    frame_bytes[12] = 8'h88;
    frame_bytes[13] = 8'h08;
    frame_bytes[15] = 8'h01;
    frame_bytes[14] = 8'h01;
    frame_bytes[17] = 8'(1 << priority_number);
    frame_bytes[18 + 2 * priority_number] = quanta[15:8];
    frame_bytes[19 + 2 * priority_number] = quanta[7:0];
    for (int b = 0; b < 4; b++) begin
      @(negedge port_clk[2]);
      rx_valid = 1'b1;
      rx_data = frame_bytes[16 * b +: 16];
      rx_sop = (b == 0);
      rx_eop = (b == 3);
      rx_bv = '1;
    end
    @(negedge port_clk[2]);
    rx_valid = 1'b0;
    rx_sop = 1'b0;
    rx_eop = 1'b0;
  endtask

  initial begin
    logic [15:0] value;
    repeat (4) @(negedge ring_clk);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    rst_port_n = '1;
    repeat (20) @(negedge ring_clk);

    $display("phase 1: ring through every node");
    ring_read(4'd0, 8'h00, 16'h4D51);
    ring_read(4'd0, 8'h01, 16'h0001);
    ring_read(4'd0, 8'h17, 16'd256);
    for (int n = 0; n < 8; n++) begin
      ring_read(4'(n + 1), 8'h00, 16'h5051);
      ring_read(4'(n + 1), 8'h01, 16'h0040);
    end

    $display("phase 2: outputs at rest");
    check(!$isunknown({host_irq, ring_out_valid, scan_out, host_tx_ready}), "top control outputs known");
    check(!$isunknown({host_rx_valid, host_rx_sop, host_rx_eop, host_rx_err, host_rx_bv}), "host receive framing known");
    check(!$isunknown({mac_tx_valid, mac_tx_sop, mac_tx_eop, mac_tx_err, mac_tx_bv}), "MAC transmit framing known");
    check(scan_out == '0, "scan outputs low");
    check(!host_irq && host_rx_valid == '0 && mac_tx_valid == '0, "no interrupt or traffic");
    check(host_tx_ready != '0, $sformatf("host ready 0b%08b", host_tx_ready));

    // Pause a queue with packets on it past the threshold
    $display("phase 3: storm and reclaim on port 2 queue 3");
    ring_write(4'd3, 8'h01, 16'd2);
    ring_write(4'd0, 8'h01, 16'h0005);
    pfc_frame(3, 16'hFFFF);
    repeat (20) @(negedge core_clk);
    host_packet(2, 3'd3);
    host_packet(3, 3'd3);
    host_packet(2, 3'd3);
    repeat (400) @(negedge ring_clk);
    ring_value(4'd3, 8'h0B, value);
    check(value == 16'd0, $sformatf("QUEUE_DEPTH_3 of port 2 after reclaim = %0d", value));
    ring_value(4'd0, 8'h03, value);
    check(value == 16'd1, $sformatf("RECLAIM_COUNT = %0d", value));
    ring_value(4'd0, 8'h04, value);
    check(value == 16'h8013, $sformatf("LAST_VICTIM = 0x%04h", value));
    ring_value(4'd0, 8'h05, value);
    check(value == 16'd7, $sformatf("LAST_CELLS = %0d", value));
    ring_value(4'd0, 8'h06, value);
    check(value == 16'd3, $sformatf("LAST_PACKETS = %0d", value));
    ring_value(4'd0, 8'h12, value);
    check(value == 16'd256, $sformatf("FREE_CELLS_2 = %0d", value));
    ring_value(4'd0, 8'h02, value);
    check(value == 16'h0003, $sformatf("IRQ_STATUS = 0x%04h", value));
    check(host_irq, "interrupt raised");

    // End the pause, then clear the interrupt
    pfc_frame(3, 16'h0000);
    repeat (30) @(negedge ring_clk);
    ring_value(4'd3, 8'h11, value);
    check(value == 16'h0000, $sformatf("port 2 STORM = 0x%04h", value));
    ring_write(4'd0, 8'h02, 16'h0002);
    repeat (20) @(negedge ring_clk);
    ring_value(4'd0, 8'h02, value);
    check(value == 16'h0000, $sformatf("IRQ_STATUS after clear = 0x%04h", value));
    check(!host_irq, "interrupt cleared");

    // The queue takes traffic again
    host_packet(2, 3'd3);
    repeat (30) @(negedge ring_clk);
    ring_value(4'd0, 8'h12, value);
    check(value == 16'd256, $sformatf("FREE_CELLS_2 after a sent packet = %0d", value));
    ring_value(4'd0, 8'h03, value);
    check(value == 16'd1, $sformatf("RECLAIM_COUNT unchanged = %0d", value));

    if (errors == 0) begin
      $display("PASS mesquite_top");
    end else begin
      $display("FAIL mesquite_top: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL mesquite_top: timeout");
    $finish;
  end

endmodule
