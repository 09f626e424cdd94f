// Port partition

module mesquite_port #(
  parameter int CROSSING_DEPTH = 12
) (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         port_clk,
  input  logic         ring_clk,
  // Each of these two resets also feeds a plain synchronizer in the other
  // domain, so that logic there can use it as a level
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_core_n,
  input  logic         rst_port_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Cell bus from the transmit read engine
  input  logic         cell_valid,
  input  logic [127:0] cell_data,
  input  logic         cell_half,
  input  logic         cell_sop,
  input  logic         cell_eop,
  input  logic [4:0]   cell_bytes,
  output logic         cell_credit,

  // Enqueue notices from the host ingress
  input  logic         qm_enq_valid,
  input  logic         qm_enq_drain,
  input  logic [2:0]   qm_enq_queue,
  input  logic [7:0]   qm_enq_cell,
  input  logic         qm_enq_eop,
  input  logic [4:0]   qm_enq_bytes,

  // Packet reports from the transmit read engine
  input  logic         qm_rpt_valid,
  input  logic [2:0]   qm_rpt_queue,
  input  logic [2:0]   qm_rpt_tag,
  input  logic [7:0]   qm_rpt_next_cell,
  input  logic         qm_rpt_next_eop,
  input  logic [4:0]   qm_rpt_next_bytes,
  input  logic [7:0]   qm_rpt_cells,

  // Ordered command channel to the link unit
  output logic         qm_cmd_valid,
  output logic [1:0]   qm_cmd_op,
  output logic [2:0]   qm_cmd_queue,
  output logic [2:0]   qm_cmd_tag,
  output logic         qm_cmd_head,
  output logic [7:0]   qm_cmd_cell,
  output logic [7:0]   qm_cmd_next,
  output logic         qm_cmd_eop,
  output logic [4:0]   qm_cmd_bytes,

  // Drain exit and reclaim completion
  output logic         rc_leave_valid,
  output logic [2:0]   rc_leave_queue,
  input  logic         rc_done_valid,
  input  logic [2:0]   rc_done_queue,
  input  logic [8:0]   rc_done_cells,

  // Receive stream to the host receive register
  output logic         hrx_valid,
  output logic [127:0] hrx_data,
  output logic         hrx_sop,
  output logic         hrx_eop,
  output logic [15:0]  hrx_bv,
  output logic         hrx_err,

  // Watchdog episode records and storm flags
  output logic         wd_rec_valid,
  output logic [2:0]   wd_rec_queue,
  output logic [15:0]  wd_rec_duration,
  output logic [7:0]   wd_storm,

  // MAC transmit stream
  output logic         mac_tx_valid,
  input  logic         mac_tx_ready,
  output logic [127:0] mac_tx_data,
  output logic         mac_tx_sop,
  output logic         mac_tx_eop,
  output logic [15:0]  mac_tx_bv,
  output logic         mac_tx_err,

  // MAC receive stream
  input  logic         mac_rx_valid,
  input  logic [127:0] mac_rx_data,
  input  logic         mac_rx_sop,
  input  logic         mac_rx_eop,
  input  logic [15:0]  mac_rx_bv,
  input  logic         mac_rx_err,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  // Synchronize each domain's reset
  logic core_rst_n;
  logic port_rst_n;
  logic ring_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (port_clk),
    .rst_in_n  (rst_port_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // Each side's reset in the other side's domain. The synchronizers below
  // assert at once and only reset the crossing FIFO halves; logic of the
  // other domain sees each reset as a level through a two-stage synchronizer
  // of its own, with no asynchronous clear.
  logic port_side_rst_n;
  logic core_side_rst_n;
  logic port_level_n;
  logic core_level_n;
  logic port_reset;
  logic core_reset;

  reset_sync u_port_reset_core (
    .clk       (core_clk),
    .rst_in_n  (rst_port_n),
    .test_mode (test_mode),
    .rst_out_n (port_side_rst_n)
  );

  reset_sync u_core_reset_port (
    .clk       (port_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_side_rst_n)
  );

  // Ring halves of the register crossings
  logic core_ring_rst_n;
  logic port_ring_rst_n;

  reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_ring_rst_n)
  );

  reset_sync u_port_reset_ring (
    .clk       (ring_clk),
    .rst_in_n  (rst_port_n),
    .test_mode (test_mode),
    .rst_out_n (port_ring_rst_n)
  );

  sync_2ff u_port_level_core (
    .clk      (core_clk),
    .async_in (rst_port_n),
    .sync_out (port_level_n)
  );

  sync_2ff u_core_level_port (
    .clk      (port_clk),
    .async_in (rst_core_n),
    .sync_out (core_level_n)
  );

  assign port_reset = !port_level_n;
  assign core_reset = !core_level_n;

  // Hold both halves of each crossing FIFO while either domain is in reset
  logic core_fifo_rst_n;
  logic port_fifo_rst_n;

  assign core_fifo_rst_n = core_rst_n && port_side_rst_n;
  assign port_fifo_rst_n = port_rst_n && core_side_rst_n;

  // Register the top-side notice pins
  logic         enq_valid;
  logic         enq_drain;
  logic [2:0]   enq_queue;
  logic [7:0]   enq_cell;
  logic         enq_eop;
  logic [4:0]   enq_bytes;
  logic         rpt_valid;
  logic [2:0]   rpt_queue;
  logic [2:0]   rpt_tag;
  logic [7:0]   rpt_next_cell;
  logic         rpt_next_eop;
  logic [4:0]   rpt_next_bytes;
  logic [7:0]   rpt_cells;
  logic         done_valid;
  logic [2:0]   done_queue;
  logic [8:0]   done_cells;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enq_valid <= 1'b0;
      rpt_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      enq_valid <= qm_enq_valid;
      rpt_valid <= qm_rpt_valid;
      done_valid <= rc_done_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    enq_drain <= qm_enq_drain;
    enq_queue <= qm_enq_queue;
    enq_cell <= qm_enq_cell;
    enq_eop <= qm_enq_eop;
    enq_bytes <= qm_enq_bytes;
    rpt_queue <= qm_rpt_queue;
    rpt_tag <= qm_rpt_tag;
    rpt_next_cell <= qm_rpt_next_cell;
    rpt_next_eop <= qm_rpt_next_eop;
    rpt_next_bytes <= qm_rpt_next_bytes;
    rpt_cells <= qm_rpt_cells;
    done_queue <= rc_done_queue;
    done_cells <= rc_done_cells;
  end

  // Bring the paused vector into the core domain
  logic [7:0] paused;
  logic [7:0] paused_core;

  sync_2ff #(
    .WIDTH (8)
  ) u_paused_sync (
    .clk      (core_clk),
    .async_in (paused),
    .sync_out (paused_core)
  );

  // Queue state and scheduler
  logic [71:0] depth;
  logic [7:0]  draining;

  queue_state u_queue_state (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .qm_enq_valid      (enq_valid),
    .qm_enq_drain      (enq_drain),
    .qm_enq_queue      (enq_queue),
    .qm_enq_cell       (enq_cell),
    .qm_enq_eop        (enq_eop),
    .qm_enq_bytes      (enq_bytes),
    .qm_rpt_valid      (rpt_valid),
    .qm_rpt_queue      (rpt_queue),
    .qm_rpt_tag        (rpt_tag),
    .qm_rpt_next_cell  (rpt_next_cell),
    .qm_rpt_next_eop   (rpt_next_eop),
    .qm_rpt_next_bytes (rpt_next_bytes),
    .qm_rpt_cells      (rpt_cells),
    .rc_done_valid     (done_valid),
    .rc_done_queue     (done_queue),
    .rc_done_cells     (done_cells),
    .paused            (paused_core),
    .port_reset        (port_reset),
    .cmd_valid         (qm_cmd_valid),
    .cmd_op            (qm_cmd_op),
    .cmd_queue         (qm_cmd_queue),
    .cmd_tag           (qm_cmd_tag),
    .cmd_head          (qm_cmd_head),
    .cmd_cell          (qm_cmd_cell),
    .cmd_next          (qm_cmd_next),
    .cmd_eop           (qm_cmd_eop),
    .cmd_bytes         (qm_cmd_bytes),
    .leave_valid       (rc_leave_valid),
    .leave_queue       (rc_leave_queue),
    .depth             (depth),
    .draining          (draining)
  );

  // Pause watchdog
  logic [15:0] threshold;

  watchdog u_watchdog (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .paused       (paused_core),
    .threshold    (threshold),
    .storm        (wd_storm),
    .rec_valid    (wd_rec_valid),
    .rec_queue    (wd_rec_queue),
    .rec_duration (wd_rec_duration)
  );

  // Receive input and PFC removal
  logic [127:0] rx_beat_data;
  logic         rx_beat_eop;
  logic         rx_beat_two_bytes;
  logic         rx_beat_err;
  logic         pfc_start;
  logic         pfc_beat;
  logic         rx_write;
  logic [146:0] rx_write_data;
  logic         rx_write_ready;
  logic         rx_write_open;
  logic         frame_passed;

  mac_rx_input u_mac_rx_input (
    .clk          (port_clk),
    .rst_n        (port_rst_n),
    .core_reset   (core_reset),
    .mac_rx_valid (mac_rx_valid),
    .mac_rx_data  (mac_rx_data),
    .mac_rx_sop   (mac_rx_sop),
    .mac_rx_eop   (mac_rx_eop),
    .mac_rx_bv    (mac_rx_bv),
    .mac_rx_err   (mac_rx_err),
    .beat_data    (rx_beat_data),
    .beat_eop     (rx_beat_eop),
    .beat_two_bytes (rx_beat_two_bytes),
    .beat_err     (rx_beat_err),
    .pfc_start    (pfc_start),
    .pfc_beat     (pfc_beat),
    .fifo_write   (rx_write),
    .fifo_data    (rx_write_data),
    .fifo_ready   (rx_write_ready),
    .fifo_open    (rx_write_open),
    .frame_passed (frame_passed)
  );

  // PFC parser and pause timers
  logic         pfc_apply;
  logic [7:0]   pfc_class_enable;
  logic [127:0] pfc_pause_time;
  logic         pfc_dropped;

  pfc_parser u_pfc_parser (
    .clk           (port_clk),
    .rst_n         (port_rst_n),
    .scan_en       (scan_en),
    .beat_data     (rx_beat_data),
    .beat_eop      (rx_beat_eop),
    .beat_two_bytes (rx_beat_two_bytes),
    .beat_err      (rx_beat_err),
    .pfc_start     (pfc_start),
    .pfc_beat      (pfc_beat),
    .apply         (pfc_apply),
    .class_enable  (pfc_class_enable),
    .pause_time    (pfc_pause_time),
    .frame_dropped (pfc_dropped)
  );

  pause_timers u_pause_timers (
    .clk          (port_clk),
    .rst_n        (port_rst_n),
    .scan_en      (scan_en),
    .apply        (pfc_apply),
    .class_enable (pfc_class_enable),
    .pause_time   (pfc_pause_time),
    .paused       (paused)
  );

  // Receive crossing FIFO
  logic         rx_read_valid;
  logic [146:0] rx_read_data;

  crossing_fifo #(
    .DEPTH (CROSSING_DEPTH),
    .WIDTH (147)
  ) u_rx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (port_clk),
    .wr_rst_n (port_fifo_rst_n),
    .wr_valid (rx_write),
    .wr_data  (rx_write_data),
    .wr_ready (rx_write_ready),
    .wr_open  (rx_write_open),
    .rd_clk   (core_clk),
    .rd_rst_n (core_fifo_rst_n),
    .rd_valid (rx_read_valid),
    .rd_data  (rx_read_data),
    .rd_ready (1'b1)
  );

  // Receive output register
  rx_core_output u_rx_core_output (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .port_reset (port_reset),
    .fifo_valid (rx_read_valid),
    .fifo_data  (rx_read_data),
    .hrx_valid  (hrx_valid),
    .hrx_data   (hrx_data),
    .hrx_sop    (hrx_sop),
    .hrx_eop    (hrx_eop),
    .hrx_bv     (hrx_bv),
    .hrx_err    (hrx_err)
  );

  // Count the packets ended on the MAC in Gray code, for the staging buffer
  logic [2:0] tx_sent;
  logic [2:0] tx_sent_gray;
  logic [2:0] tx_sent_gray_core;
  logic [2:0] tx_sent_count;
  logic       packet_done;
  logic       packet_sent;

  always_ff @(posedge port_clk) begin
    if (!port_fifo_rst_n) begin
      tx_sent <= '0;
      tx_sent_gray <= '0;
    end else if (packet_sent) begin
      tx_sent <= tx_sent + 3'd1;
      tx_sent_gray <= (tx_sent + 3'd1) ^ ((tx_sent + 3'd1) >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (3)
  ) u_tx_sent_sync (
    .clk      (core_clk),
    .async_in (tx_sent_gray),
    .sync_out (tx_sent_gray_core)
  );

  assign tx_sent_count = {tx_sent_gray_core[2],
                          tx_sent_gray_core[2] ^ tx_sent_gray_core[1],
                          tx_sent_gray_core[2] ^ tx_sent_gray_core[1] ^ tx_sent_gray_core[0]};

  // Transmit staging buffer
  logic         tx_write;
  logic [133:0] tx_write_data;
  logic         tx_write_ready;
  logic         tx_write_open;

  tx_staging_buffer u_tx_staging_buffer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .port_reset  (port_reset),
    .fifo_rst_n  (core_fifo_rst_n),
    .sent_count  (tx_sent_count),
    .cell_valid  (cell_valid),
    .cell_data   (cell_data),
    .cell_half   (cell_half),
    .cell_sop    (cell_sop),
    .cell_eop    (cell_eop),
    .cell_bytes  (cell_bytes),
    .cell_credit (cell_credit),
    .fifo_write  (tx_write),
    .fifo_data   (tx_write_data),
    .fifo_ready  (tx_write_ready)
  );

  // Transmit crossing FIFO
  logic         tx_read_valid;
  logic [133:0] tx_read_data;
  logic         tx_read_ready;

  crossing_fifo #(
    .DEPTH (CROSSING_DEPTH),
    .WIDTH (134)
  ) u_tx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (core_clk),
    .wr_rst_n (core_fifo_rst_n),
    .wr_valid (tx_write),
    .wr_data  (tx_write_data),
    .wr_ready (tx_write_ready),
    .wr_open  (tx_write_open),
    .rd_clk   (port_clk),
    .rd_rst_n (port_fifo_rst_n),
    .rd_valid (tx_read_valid),
    .rd_data  (tx_read_data),
    .rd_ready (tx_read_ready)
  );

  // MAC transmit output stage

  mac_tx_output u_mac_tx_output (
    .clk          (port_clk),
    .rst_n        (port_rst_n),
    .scan_en      (scan_en),
    .core_reset   (core_reset),
    .fifo_valid   (tx_read_valid),
    .fifo_data    (tx_read_data),
    .fifo_ready   (tx_read_ready),
    .mac_tx_valid (mac_tx_valid),
    .mac_tx_ready (mac_tx_ready),
    .mac_tx_data  (mac_tx_data),
    .mac_tx_sop   (mac_tx_sop),
    .mac_tx_eop   (mac_tx_eop),
    .mac_tx_bv    (mac_tx_bv),
    .mac_tx_err   (mac_tx_err),
    .packet_done  (packet_done),
    .packet_sent  (packet_sent)
  );

  // Port-domain counters
  logic [15:0] rx_frames;
  logic [15:0] rx_pfc;
  logic [15:0] rx_pfc_dropped;
  logic [15:0] tx_packets;

  event_counter u_rx_frames (
    .clk       (port_clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .increment (frame_passed),
    .count     (rx_frames)
  );

  event_counter u_rx_pfc (
    .clk       (port_clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .increment (pfc_apply),
    .count     (rx_pfc)
  );

  event_counter u_rx_pfc_dropped (
    .clk       (port_clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .increment (pfc_dropped),
    .count     (rx_pfc_dropped)
  );

  event_counter u_tx_packets (
    .clk       (port_clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .increment (packet_done),
    .count     (tx_packets)
  );

  // Register node
  port_registers u_port_registers (
    .ring_clk       (ring_clk),
    .core_clk       (core_clk),
    .port_clk       (port_clk),
    .rst_ring_n     (ring_rst_n),
    .rst_core_n     (core_rst_n),
    .rst_port_n     (port_rst_n),
    .rst_core_ring_n (core_ring_rst_n),
    .rst_port_ring_n (port_ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .depth          (depth),
    .storm          (wd_storm),
    .draining       (draining),
    .paused         (paused),
    .rx_frames      (rx_frames),
    .rx_pfc         (rx_pfc),
    .rx_pfc_dropped (rx_pfc_dropped),
    .tx_packets     (tx_packets),
    .threshold      (threshold)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
