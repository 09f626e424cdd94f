// Partition register node unit testbench

`timescale 1ns/1ps

module port_registers_tb;

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        port_clk = 1'b0;
  logic        ring_reset_n = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        port_reset_n = 1'b0;
  logic        rst_ring_n;
  logic        rst_core_n;
  logic        rst_port_n;
  logic        rst_core_ring_n;
  logic        rst_port_ring_n;

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  logic [71:0] depth = '0;
  logic [7:0]  storm = '0;
  logic [7:0]  draining = '0;
  logic [7:0]  paused = '0;
  logic [15:0] rx_frames = '0;
  logic [15:0] rx_pfc = '0;
  logic [15:0] rx_pfc_dropped = '0;
  logic [15:0] tx_packets = '0;
  logic [15:0] threshold;

  always #4.0 ring_clk = !ring_clk;
  always #0.588 core_clk = !core_clk;
  always #0.64 port_clk = !port_clk;

  reset_sync u_ring_reset (.clk(ring_clk), .rst_in_n(ring_reset_n), .test_mode(1'b0), .rst_out_n(rst_ring_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_reset_n), .test_mode(1'b0), .rst_out_n(rst_core_n));
  reset_sync u_port_reset (.clk(port_clk), .rst_in_n(port_reset_n), .test_mode(1'b0), .rst_out_n(rst_port_n));
  reset_sync u_core_ring_reset (.clk(ring_clk), .rst_in_n(core_reset_n), .test_mode(1'b0), .rst_out_n(rst_core_ring_n));
  reset_sync u_port_ring_reset (.clk(ring_clk), .rst_in_n(port_reset_n), .test_mode(1'b0), .rst_out_n(rst_port_ring_n));

  port_registers dut (
    .ring_clk        (ring_clk),
    .core_clk        (core_clk),
    .port_clk        (port_clk),
    .rst_ring_n      (rst_ring_n),
    .rst_core_n      (rst_core_n),
    .rst_port_n      (rst_port_n),
    .rst_core_ring_n (rst_core_ring_n),
    .rst_port_ring_n (rst_port_ring_n),
    .scan_en         (1'b0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .depth           (depth),
    .storm           (storm),
    .draining        (draining),
    .paused          (paused),
    .rx_frames       (rx_frames),
    .rx_pfc          (rx_pfc),
    .rx_pfc_dropped  (rx_pfc_dropped),
    .tx_packets      (tx_packets),
    .threshold       (threshold)
  );

  int unsigned seed;
  int          errors = 0;
  int          ring_cycle = 0;
  int          frames_checked = 0;

  // Frames sent, with the cycle of their header beat
  logic [15:0] sent_header [$];
  logic [15:0] sent_data [$];
  int          sent_cycle [$];
  logic [15:0] expected_header [$];
  logic [15:0] expected_data [$];
  logic        check_data [$];
  int          out_beat = 0;
  logic [15:0] out_header;

  // Status history, for the freshness check of rx_frames
  int          frames_time [$];
  logic [15:0] frames_value [$];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR ring cycle %0d: %s", ring_cycle, text);
    end
  endfunction

  function automatic logic [15:0] header(bit write, bit done, int hops, int address);
    return {write, done, 4'(hops), 2'b00, 8'(address)};
  endfunction

  // Check every frame at the ring output, two cycles after its input
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_out_valid && rst_ring_n) begin
      if (sent_cycle.size() == 0) begin
        fail("frame out that was never sent");
      end else if (out_beat == 0) begin
        if (ring_cycle - sent_cycle[0] != 2) begin
          fail($sformatf("node delay %0d ring cycles", ring_cycle - sent_cycle[0]));
        end
        out_header = ring_out_data;
        if (ring_out_data != expected_header[0]) begin
          fail($sformatf("header %04x, expected %04x", ring_out_data, expected_header[0]));
        end
        out_beat = 1;
      end else begin
        if (check_data[0] && ring_out_data != expected_data[0]) begin
          fail($sformatf("data %04x for header %04x, expected %04x", ring_out_data, out_header, expected_data[0]));
        end
        if (!check_data[0]) begin
          // A fresh status value: no older than 16 ring cycles
          bit found;
          found = 1'b0;
          for (int i = 0; i < frames_time.size(); i++) begin
            if (frames_value[i] == ring_out_data
                && (i == frames_time.size() - 1 || frames_time[i + 1] >= ring_cycle - 16)) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("RX_FRAMES read %04x is older than 16 ring cycles", ring_out_data));
          end
        end
        void'(sent_cycle.pop_front());
        void'(expected_header.pop_front());
        void'(expected_data.pop_front());
        void'(check_data.pop_front());
        out_beat = 0;
        frames_checked++;
      end
    end
  end

  // Send one frame, optionally back to back with the next
  task automatic send(logic [15:0] head, logic [15:0] data, logic [15:0] result_header,
                      logic [15:0] result_data, bit exact = 1'b1, int gap = 0);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = head;
    sent_cycle.push_back(ring_cycle + 1);
    expected_header.push_back(result_header);
    expected_data.push_back(result_data);
    check_data.push_back(exact);
    @(negedge ring_clk);
    ring_in_data = data;
    repeat (gap) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'hdead;
    end
  endtask

  task automatic idle(int cycles);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'hdead;
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic read(int address, logic [15:0] value, int gap = 0);
    send(header(0, 0, 0, address), 16'h1234, header(0, 1, 0, address), value, 1'b1, gap);
  endtask

  task automatic write(int address, logic [15:0] value, int gap = 0);
    send(header(1, 0, 0, address), value, header(1, 1, 0, address), value, 1'b1, gap);
  endtask

  // Count received frames on the port clock and note each value
  bit counting = 1'b0;
  always @(posedge port_clk) begin
    if (counting) begin
      rx_frames <= rx_frames + 16'd1;
      frames_time.push_back(ring_cycle);
      frames_value.push_back(rx_frames + 16'd1);
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("port_registers_tb: seed %0d", seed);

    repeat (3) @(negedge ring_clk);
    ring_reset_n = 1'b1;
    core_reset_n = 1'b1;
    port_reset_n = 1'b1;
    idle(4);

    $display("identifier and reset values");
    read(8'h00, 16'h5051);
    read(8'h01, 16'h0040);
    if (threshold != 16'h0040) begin
      fail($sformatf("threshold %04x after reset", threshold));
    end

    $display("status registers, back to back");
    for (int q = 0; q < 8; q++) begin
      depth[9*q +: 9] = 9'(17 * q + 3);
    end
    storm = 8'h5a;
    draining = 8'h81;
    paused = 8'hc3;
    rx_frames = 16'h1111;
    rx_pfc = 16'h2222;
    rx_pfc_dropped = 16'h3333;
    tx_packets = 16'h4444;
    frames_time.push_back(0);
    frames_value.push_back(16'h1111);
    idle(16);
    for (int q = 0; q < 8; q++) begin
      read(8'h08 + q, 16'(17 * q + 3));
    end
    read(8'h10, 16'h00c3);
    read(8'h11, 16'h815a);
    read(8'h12, 16'h1111);
    read(8'h13, 16'h2222);
    read(8'h14, 16'h3333);
    read(8'h15, 16'h4444);
    read(8'h02, 16'h0000);
    read(8'h16, 16'h0000);
    read(8'hff, 16'h0000);

    $display("threshold write reaches the core within 16 ring cycles");
    write(8'h01, 16'h0123);
    read(8'h01, 16'h0123);
    fork
      begin
        int waited;
        waited = 0;
        while (threshold != 16'h0123 && waited < 16) begin
          @(posedge ring_clk);
          waited++;
        end
        if (threshold != 16'h0123) begin
          fail("threshold did not reach the core");
        end else begin
          $display("threshold seen after %0d ring cycles", waited);
        end
      end
      idle(20);
    join

    $display("writes to read-only and unmapped addresses");
    write(8'h00, 16'hffff);
    write(8'h12, 16'hffff);
    write(8'h40, 16'hffff);
    read(8'h00, 16'h5051);
    read(8'h12, 16'h1111);

    $display("frames for other nodes and done frames pass");
    send(header(0, 0, 3, 8'h00), 16'h1234, header(0, 0, 2, 8'h00), 16'h1234);
    send(header(1, 0, 9, 8'h01), 16'h7777, header(1, 0, 8, 8'h01), 16'h7777);
    send(header(0, 1, 0, 8'h00), 16'h4321, header(0, 1, 0, 8'h00), 16'h4321);
    send(header(1, 1, 0, 8'h01), 16'h5555, header(1, 1, 0, 8'h01), 16'h5555);
    send(header(0, 0, 15, 8'h00), 16'h0000, header(0, 0, 14, 8'h00), 16'h0000, 1'b1, 2);
    read(8'h01, 16'h0123);

    $display("back-to-back writes and reads");
    begin
      logic [15:0] value;
      for (int i = 0; i < 20; i++) begin
        value = 16'($urandom);
        write(8'h01, value, $urandom % 2);
        read(8'h01, value, $urandom % 2);
      end
      idle(12);
      if (threshold != value) begin
        fail($sformatf("threshold %04x 16 ring cycles after the last write of %04x", threshold, value));
      end
    end
    idle(8);

    $display("a counter that changes on every port cycle");
    counting = 1'b1;
    idle(20);
    for (int i = 0; i < 30; i++) begin
      send(header(0, 0, 0, 8'h12), 16'h0000, header(0, 1, 0, 8'h12), 16'h0000, 1'b0, $urandom % 3);
    end
    idle(4);
    counting = 1'b0;

    $display("a ring reset alone keeps the registers");
    write(8'h01, 16'h0abc);
    idle(20);
    ring_reset_n = 1'b0;
    idle(3);
    ring_reset_n = 1'b1;
    idle(4);
    read(8'h01, 16'h0abc);
    if (threshold != 16'h0abc) begin
      fail($sformatf("threshold %04x after a ring reset", threshold));
    end

    $display("a core reset restores the threshold");
    idle(4);
    core_reset_n = 1'b0;
    idle(3);
    core_reset_n = 1'b1;
    idle(6);
    read(8'h01, 16'h0040);
    if (threshold != 16'h0040) begin
      fail($sformatf("threshold %04x after a core reset", threshold));
    end
    write(8'h01, 16'h0077);
    idle(20);
    if (threshold != 16'h0077) begin
      fail($sformatf("threshold %04x after a write that follows a core reset", threshold));
    end
    idle(10);

    if (sent_cycle.size() != 0) begin
      fail($sformatf("%0d frames never came out", sent_cycle.size()));
    end
    $display("frames checked %0d", frames_checked);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
