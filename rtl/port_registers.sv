// Partition register node

module port_registers (
  // Clocks and synchronized resets. The core and port resets are also
  // synchronized to ring_clk from their pins, for the ring halves of the
  // crossings.
  input  logic        ring_clk,
  input  logic        core_clk,
  input  logic        port_clk,
  input  logic        rst_ring_n,
  input  logic        rst_core_n,
  input  logic        rst_port_n,
  input  logic        rst_core_ring_n,
  input  logic        rst_port_ring_n,
  input  logic        scan_en,

  // Ring pins, registered inside
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Core domain status, queue q in depth[9*q +: 9]
  input  logic [71:0] depth,
  input  logic [7:0]  storm,
  input  logic [7:0]  draining,

  // Port domain status
  input  logic [7:0]  paused,
  input  logic [15:0] rx_frames,
  input  logic [15:0] rx_pfc,
  input  logic [15:0] rx_pfc_dropped,
  input  logic [15:0] tx_packets,

  // Core domain control
  output logic [15:0] threshold
);

  localparam logic [15:0] PARTITION_ID      = 16'h5051;
  localparam logic [15:0] THRESHOLD_DEFAULT = 16'h0040;

  logic [7:0]  reg_address;
  logic        reg_write;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        write_ready;

  logic        threshold_write;
  logic [15:0] threshold_ring;
  logic [87:0] core_status;
  logic [71:0] port_status;
  logic [71:0] depth_ring;
  logic [7:0]  storm_ring;
  logic [7:0]  draining_ring;
  logic [7:0]  paused_ring;
  logic [15:0] rx_frames_ring;
  logic [15:0] rx_pfc_ring;
  logic [15:0] rx_pfc_dropped_ring;
  logic [15:0] tx_packets_ring;

  // Ring node
  ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_address    (reg_address),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .write_ready    (write_ready)
  );

  // Storm threshold
  assign threshold_write = reg_write && (reg_address == 8'h01);

  cdc_control #(
    .WIDTH       (16),
    .RESET_VALUE (THRESHOLD_DEFAULT)
  ) u_threshold (
    .src_clk        (ring_clk),
    .src_rst_n      (rst_core_ring_n),
    .src_write      (threshold_write),
    .src_write_data (reg_write_data),
    .src_value      (threshold_ring),
    .src_ready      (write_ready),
    .dst_clk        (core_clk),
    .dst_rst_n      (rst_core_n),
    .dst_value      (threshold)
  );

  // Core status
  assign core_status = {draining, storm, depth};

  cdc_status #(
    .WIDTH (88)
  ) u_core_status (
    .scan_en   (scan_en),
    .src_clk   (core_clk),
    .src_rst_n (rst_core_n),
    .src_value (core_status),
    .dst_clk   (ring_clk),
    .dst_rst_n (rst_core_ring_n),
    .dst_value ({draining_ring, storm_ring, depth_ring})
  );

  // Port status
  assign port_status = {tx_packets, rx_pfc_dropped, rx_pfc, rx_frames, paused};

  cdc_status #(
    .WIDTH (72)
  ) u_port_status (
    .scan_en   (scan_en),
    .src_clk   (port_clk),
    .src_rst_n (rst_port_n),
    .src_value (port_status),
    .dst_clk   (ring_clk),
    .dst_rst_n (rst_port_ring_n),
    .dst_value ({tx_packets_ring, rx_pfc_dropped_ring, rx_pfc_ring, rx_frames_ring, paused_ring})
  );

  // Read mux
  always_comb begin
    reg_read_data = 16'h0000;
    case (reg_address)
      8'h00: reg_read_data = PARTITION_ID;
      8'h01: reg_read_data = threshold_ring;
      8'h08, 8'h09, 8'h0a, 8'h0b,
      8'h0c, 8'h0d, 8'h0e, 8'h0f: reg_read_data = {7'd0, depth_ring[9*reg_address[2:0] +: 9]};
      8'h10: reg_read_data = {8'd0, paused_ring};
      8'h11: reg_read_data = {draining_ring, storm_ring};
      8'h12: reg_read_data = rx_frames_ring;
      8'h13: reg_read_data = rx_pfc_ring;
      8'h14: reg_read_data = rx_pfc_dropped_ring;
      8'h15: reg_read_data = tx_packets_ring;
      default: reg_read_data = 16'h0000;
    endcase
  end

endmodule
