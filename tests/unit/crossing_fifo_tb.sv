// Crossing FIFO unit test

`timescale 1ns/1ps

module crossing_fifo_tb;

  parameter int DEPTH = 8;

  localparam real CORE_HALF = 0.588;
  localparam real PORT_HALF = 0.640;

  logic core_clk = 1'b0;
  logic port_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic port_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(PORT_HALF) port_clk = !port_clk;

  // Core to port, as on transmit
  logic        tx_wr_valid;
  logic [31:0] tx_wr_data;
  logic        tx_wr_ready;
  logic        tx_rd_valid;
  logic [31:0] tx_rd_data;
  logic        tx_rd_ready;

  crossing_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (32)
  ) u_tx (
    .scan_en  (1'b0),
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (tx_wr_valid),
    .wr_data  (tx_wr_data),
    .wr_ready (tx_wr_ready),
    .rd_clk   (port_clk),
    .rd_rst_n (port_rst_n),
    .rd_valid (tx_rd_valid),
    .rd_data  (tx_rd_data),
    .rd_ready (tx_rd_ready)
  );

  // Port to core, as on receive
  logic        rx_wr_valid;
  logic [31:0] rx_wr_data;
  logic        rx_wr_ready;
  logic        rx_rd_valid;
  logic [31:0] rx_rd_data;

  crossing_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (32)
  ) u_rx (
    .scan_en  (1'b0),
    .wr_clk   (port_clk),
    .wr_rst_n (port_rst_n),
    .wr_valid (rx_wr_valid),
    .wr_data  (rx_wr_data),
    .wr_ready (rx_wr_ready),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (rx_rd_valid),
    .rd_data  (rx_rd_data),
    .rd_ready (1'b1)
  );

  int errors = 0;
  int tx_sent = 0;
  int tx_seen = 0;
  int rx_sent = 0;
  int rx_seen = 0;
  int rx_stalls = 0;
  int tx_reads = 0;
  int port_cycles = 0;
  bit random_mode = 1'b0;
  bit measure = 1'b0;

  // Drive the transmit writer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_wr_valid <= 1'b0;
      tx_wr_data <= '0;
    end else begin
      if (tx_wr_valid && tx_wr_ready) begin
        tx_sent <= tx_sent + 1;
        tx_wr_data <= tx_wr_data + 1;
      end
      if (!tx_wr_valid || tx_wr_ready) begin
        tx_wr_valid <= random_mode ? ($urandom_range(0, 3) != 0) : 1'b1;
      end
    end
  end

  // Check the transmit reader
  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      tx_rd_ready <= 1'b0;
      tx_seen <= 0;
    end else begin
      tx_rd_ready <= random_mode ? ($urandom_range(0, 2) != 0) : 1'b1;
      if (tx_rd_valid && tx_rd_ready) begin
        if (tx_rd_data != 32'(tx_seen)) begin
          errors++;
          $display("FAIL tx data %0d expected %0d", tx_rd_data, tx_seen);
        end
        tx_seen <= tx_seen + 1;
        if (measure) begin
          tx_reads <= tx_reads + 1;
        end
      end
      if (measure) begin
        port_cycles <= port_cycles + 1;
      end
    end
  end

  // Drive the receive writer at one beat every port cycle
  always_ff @(posedge port_clk) begin
    if (!port_rst_n) begin
      rx_wr_valid <= 1'b0;
      rx_wr_data <= '0;
    end else begin
      if (rx_wr_valid) begin
        if (!rx_wr_ready) begin
          rx_stalls <= rx_stalls + 1;
        end else begin
          rx_sent <= rx_sent + 1;
          rx_wr_data <= rx_wr_data + 1;
        end
      end
      rx_wr_valid <= random_mode ? ($urandom_range(0, 1) != 0) : 1'b1;
    end
  end

  // Check the receive reader
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_seen <= 0;
    end else if (rx_rd_valid) begin
      if (rx_rd_data != 32'(rx_seen)) begin
        errors++;
        $display("FAIL rx data %0d expected %0d", rx_rd_data, rx_seen);
      end
      rx_seen <= rx_seen + 1;
    end
  end

  task automatic reset_both();
    core_rst_n = 1'b0;
    port_rst_n = 1'b0;
    repeat (4) @(posedge port_clk);
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
  endtask

  initial begin
    $display("crossing_fifo_tb: depth %0d", DEPTH);
    reset_both();

    // Measure full rate in both directions
    repeat (50) @(posedge port_clk);
    measure = 1'b1;
    repeat (1000) @(posedge port_clk);
    measure = 1'b0;
    $display("full rate: %0d transmit reads in %0d port cycles, %0d receive stalls", tx_reads, port_cycles, rx_stalls);
    if (tx_reads < port_cycles - 1) begin
      errors++;
      $display("FAIL transmit reader starved");
    end
    if (rx_stalls != 0) begin
      errors++;
      $display("FAIL receive writer found the FIFO full");
    end

    // Run random valid and ready with a reset in the middle
    random_mode = 1'b1;
    repeat (2000) @(posedge port_clk);
    $display("random: %0d transmit and %0d receive words so far", tx_seen, rx_seen);
    reset_both();
    repeat (2000) @(posedge port_clk);
    random_mode = 1'b0;
    repeat (100) @(posedge port_clk);
    $display("after reset: %0d transmit and %0d receive words", tx_seen, rx_seen);
    if (tx_seen < 500 || rx_seen < 500) begin
      errors++;
      $display("FAIL too little traffic after reset");
    end

    if (errors == 0) begin
      $display("PASS crossing_fifo_tb depth %0d", DEPTH);
    end else begin
      $display("FAIL crossing_fifo_tb depth %0d: %0d errors", DEPTH, errors);
    end
    $finish;
  end

endmodule
