// Top register node

module top_registers (
  input  logic              ring_clk,
  input  logic              core_clk,
  input  logic              rst_ring_n,
  input  logic              rst_core_n,
  input  logic              rst_core_ring_n,
  input  logic              scan_en,

  // Ring pins, registered inside
  input  logic              ring_in_valid,
  input  logic [15:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic [15:0]       ring_out_data,

  // Core domain control
  output logic              reclaim_enable,
  output logic              storm_irq_enable,
  output logic              reclaim_irq_enable,
  output logic              irq_clear,
  output logic              start_irq_enable,
  output logic              start_clear,

  // Core domain status from the reclaim controller
  input  logic              storm_pending,
  input  logic              reclaim_done,
  input  logic              storm_started,
  input  logic [15:0]       reclaim_count,
  input  logic              last_valid,
  input  logic [2:0]        last_port,
  input  logic [2:0]        last_queue,
  input  logic [8:0]        last_cells,
  input  logic [8:0]        last_packets,

  // Core domain status from the columns
  input  logic [7:0][8:0]   free_cells,
  input  logic [7:0][15:0]  dropped_cells
);

  localparam logic [15:0] BLOCK_ID = 16'h4D51;

  logic [7:0]  reg_address;
  logic        reg_write;
  // Registers are at most 16 bits wide, and most take no write
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] reg_write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] reg_read_data;
  logic        write_ready;

  logic        control_write;
  logic [7:0]  control_write_data;
  logic [7:0]  control_ring;
  logic [7:0]  control_core;
  logic [1:0]  clear_seen;
  logic [1:0]  start_clear_seen;

  logic [43:0] reclaim_status;
  logic [43:0] reclaim_status_ring;
  logic [7:0][24:0] column_status_ring;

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

  // Merge CONTROL and both sticky clears into one crossing
  // A write of 1 to IRQ_STATUS bit 1 or bit 2 steps that bit's two-bit count,
  // which the core side watches for a change. Two clears could only cancel
  // after four writes within one transfer, which the ring cannot deliver.
  // CONTROL bit 3 sits at bit 5, so that the release 1.0 bits keep their place.
  assign control_write = reg_write && (reg_address == 8'h01 || (reg_address == 8'h02 && (reg_write_data[1] || reg_write_data[2])));

  always_comb begin
    control_write_data = control_ring;
    if (reg_address == 8'h01) begin
      control_write_data[2:0] = reg_write_data[2:0];
      control_write_data[5] = reg_write_data[3];
    end else begin
      control_write_data[4:3] = control_ring[4:3] + 2'(reg_write_data[1]);
      control_write_data[7:6] = control_ring[7:6] + 2'(reg_write_data[2]);
    end
  end

  cdc_control #(
    .WIDTH       (8),
    .RESET_VALUE (8'b00000001)
  ) u_control (
    .src_clk        (ring_clk),
    .src_rst_n      (rst_core_ring_n),
    .src_write      (control_write),
    .src_write_data (control_write_data),
    .src_value      (control_ring),
    .src_ready      (write_ready),
    .dst_clk        (core_clk),
    .dst_rst_n      (rst_core_n),
    .dst_value      (control_core)
  );

  assign reclaim_enable = control_core[0];
  assign storm_irq_enable = control_core[1];
  assign reclaim_irq_enable = control_core[2];
  assign start_irq_enable = control_core[5];

  // Turn a count step into a clear pulse
  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      clear_seen <= '0;
      irq_clear <= 1'b0;
    end else begin
      clear_seen <= control_core[4:3];
      irq_clear <= clear_seen != control_core[4:3];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      start_clear_seen <= '0;
      start_clear <= 1'b0;
    end else begin
      start_clear_seen <= control_core[7:6];
      start_clear <= start_clear_seen != control_core[7:6];
    end
  end

  // Copy the reclaim status into the ring domain
  assign reclaim_status = {storm_started, storm_pending, reclaim_done, reclaim_count, last_valid, last_port, last_queue, last_cells, last_packets};

  cdc_status #(
    .WIDTH (44)
  ) u_reclaim_status (
    .scan_en   (scan_en),
    .src_clk   (core_clk),
    .src_rst_n (rst_core_n),
    .src_value (reclaim_status),
    .dst_clk   (ring_clk),
    .dst_rst_n (rst_core_ring_n),
    .dst_value (reclaim_status_ring)
  );

  // Copy each column's counters beside the column
  for (genvar n = 0; n < 8; n++) begin : g_column
    cdc_status #(
      .WIDTH       (25),
      .RESET_VALUE ({9'd256, 16'd0})
    ) u_column_status (
      .scan_en   (scan_en),
      .src_clk   (core_clk),
      .src_rst_n (rst_core_n),
      .src_value ({free_cells[n], dropped_cells[n]}),
      .dst_clk   (ring_clk),
      .dst_rst_n (rst_core_ring_n),
      .dst_value (column_status_ring[n])
    );
  end

  // Select the read value
  always_comb begin
    reg_read_data = '0;
    case (reg_address)
      8'h00: reg_read_data = BLOCK_ID;
      8'h01: reg_read_data = {12'd0, control_ring[5], control_ring[2:0]};
      8'h02: reg_read_data = {13'd0, reclaim_status_ring[43], reclaim_status_ring[41], reclaim_status_ring[42]};
      8'h03: reg_read_data = reclaim_status_ring[40:25];
      8'h04: reg_read_data = {reclaim_status_ring[24], 9'd0, reclaim_status_ring[23:18]};
      8'h05: reg_read_data = {7'd0, reclaim_status_ring[17:9]};
      8'h06: reg_read_data = {7'd0, reclaim_status_ring[8:0]};
      default: begin
        if (reg_address[7:3] == 5'b00010) begin
          reg_read_data = {7'd0, column_status_ring[reg_address[2:0]][24:16]};
        end else if (reg_address[7:3] == 5'b00011) begin
          reg_read_data = column_status_ring[reg_address[2:0]][15:0];
        end
      end
    endcase
  end

endmodule
