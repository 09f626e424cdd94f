// Transmit column of one port

module tx_column (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Host transmit stream
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [255:0] host_data,
  input  logic         host_last,
  input  logic [2:0]   host_queue,
  input  logic [5:0]   host_bytes,

  // Cell bus to the partition
  output logic         cell_valid,
  output logic [127:0] cell_data,
  output logic         cell_half,
  output logic         cell_sop,
  output logic         cell_eop,
  output logic [4:0]   cell_bytes,
  input  logic         cell_credit,

  // Enqueue notices to the partition
  output logic         qm_enq_valid,
  output logic         qm_enq_drain,
  output logic [2:0]   qm_enq_queue,
  output logic [7:0]   qm_enq_cell,
  output logic         qm_enq_eop,
  output logic [4:0]   qm_enq_bytes,

  // Packet reports to the partition
  output logic         qm_rpt_valid,
  output logic [2:0]   qm_rpt_queue,
  output logic [2:0]   qm_rpt_tag,
  output logic [7:0]   qm_rpt_next_cell,
  output logic         qm_rpt_next_eop,
  output logic [4:0]   qm_rpt_next_bytes,
  output logic [7:0]   qm_rpt_cells,

  // Ordered command channel from the partition
  input  logic         qm_cmd_valid,
  input  logic [1:0]   qm_cmd_op,
  input  logic [2:0]   qm_cmd_queue,
  input  logic [2:0]   qm_cmd_tag,
  input  logic         qm_cmd_head,
  input  logic [7:0]   qm_cmd_cell,
  input  logic [7:0]   qm_cmd_next,
  input  logic         qm_cmd_eop,
  input  logic [4:0]   qm_cmd_bytes,

  // Reclaim completion to the partition, drain exit from it
  output logic         rc_done_valid,
  output logic [2:0]   rc_done_queue,
  output logic [8:0]   rc_done_cells,
  input  logic         rc_leave_valid,
  input  logic [2:0]   rc_leave_queue,

  // Reclaim controller
  input  logic         drain_valid,
  input  logic [2:0]   drain_queue,
  output logic         done_valid,
  output logic [2:0]   done_queue,
  output logic [8:0]   done_cells,
  output logic [8:0]   done_packets,
  output logic         leave_valid,
  output logic [2:0]   leave_queue,

  // Status
  output logic [8:0]   free_cells,
  output logic [15:0]  dropped_cells
);

  // Free store
  logic         alloc_valid;
  logic [7:0]   alloc_cell;
  logic         engine_free_ready;
  logic         engine_free_valid;
  logic [7:0]   engine_free_cell;
  logic         reclaim_free_valid;
  logic [7:0]   reclaim_free_cell;
  logic         reclaim_free_grant;
  logic         write_busy;
  logic         push_valid;
  logic [7:0]   push_cell;
  logic [7:0]   push_next;
  logic         pop_request;
  logic [7:0]   pop_cell;

  // Data bank
  logic         write_request;
  logic [7:0]   write_cell;
  logic [255:0] write_data;
  logic         write_grant;
  logic         bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [255:0] bank_read_data;

  // Link bank and walk loop
  logic         link_read_enable;
  logic [5:0]   link_read_address;
  logic [63:0]  link_read_data;
  logic         link_write_enable;
  logic [5:0]   link_write_address;
  logic [63:0]  link_write_data;
  logic [63:0]  link_write_mask;
  logic         engine_request;
  logic         engine_grant;
  logic         engine_from_link;
  logic [7:0]   engine_cell;
  logic         reclaim_request;
  logic [7:0]   reclaim_cell;
  logic         reclaim_grant;
  logic         reclaim_from_link;
  logic         engine_return;
  logic         pop_return;
  logic         reclaim_return;
  logic [7:0]   entry_next;
  logic         entry_eop;
  logic [4:0]   entry_bytes;

  // Grants and segments
  logic         grant_valid;
  logic [2:0]   grant_queue;
  logic [2:0]   grant_tag;
  logic         grant_head;
  logic [7:0]   grant_cell;
  logic         grant_eop;
  logic [4:0]   grant_bytes;
  logic         segment_valid;
  logic [2:0]   segment_queue;
  logic         segment_head;
  logic [7:0]   segment_first;
  logic         segment_eop;
  logic [7:0]   segment_last;

  host_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .host_valid     (host_valid),
    .host_ready     (host_ready),
    .host_data      (host_data),
    .host_last      (host_last),
    .host_queue     (host_queue),
    .host_bytes     (host_bytes),
    .drain_valid    (drain_valid),
    .drain_queue    (drain_queue),
    .rc_leave_valid (rc_leave_valid),
    .rc_leave_queue (rc_leave_queue),
    .leave_valid    (leave_valid),
    .leave_queue    (leave_queue),
    .alloc_valid    (alloc_valid),
    .alloc_cell     (alloc_cell),
    .free_cells     (free_cells),
    .write_request  (write_request),
    .write_cell     (write_cell),
    .write_data     (write_data),
    .write_grant    (write_grant),
    .qm_enq_valid   (qm_enq_valid),
    .qm_enq_drain   (qm_enq_drain),
    .qm_enq_queue   (qm_enq_queue),
    .qm_enq_cell    (qm_enq_cell),
    .qm_enq_eop     (qm_enq_eop),
    .qm_enq_bytes   (qm_enq_bytes),
    .dropped_cells  (dropped_cells)
  );

  free_store u_free_store (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_cell        (alloc_cell),
    .alloc_take        (write_grant),
    .reclaim_free_valid(reclaim_free_valid),
    .reclaim_free_cell (reclaim_free_cell),
    .reclaim_free_grant(reclaim_free_grant),
    .engine_free_ready (engine_free_ready),
    .engine_free_valid (engine_free_valid),
    .engine_free_cell  (engine_free_cell),
    .write_busy        (write_busy),
    .push_valid        (push_valid),
    .push_cell         (push_cell),
    .push_next         (push_next),
    .pop_request       (pop_request),
    .pop_cell          (pop_cell),
    .pop_return        (pop_return),
    .pop_next          (entry_next),
    .free_cells        (free_cells)
  );

  link_unit u_link_unit (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .qm_cmd_valid    (qm_cmd_valid),
    .qm_cmd_op       (qm_cmd_op),
    .qm_cmd_queue    (qm_cmd_queue),
    .qm_cmd_tag      (qm_cmd_tag),
    .qm_cmd_head     (qm_cmd_head),
    .qm_cmd_cell     (qm_cmd_cell),
    .qm_cmd_next     (qm_cmd_next),
    .qm_cmd_eop      (qm_cmd_eop),
    .qm_cmd_bytes    (qm_cmd_bytes),
    .read_enable     (link_read_enable),
    .read_address    (link_read_address),
    .read_data       (link_read_data),
    .write_enable    (link_write_enable),
    .write_address   (link_write_address),
    .write_data      (link_write_data),
    .write_mask      (link_write_mask),
    .grant_valid     (grant_valid),
    .grant_queue     (grant_queue),
    .grant_tag       (grant_tag),
    .grant_head      (grant_head),
    .grant_cell      (grant_cell),
    .grant_eop       (grant_eop),
    .grant_bytes     (grant_bytes),
    .segment_valid   (segment_valid),
    .segment_queue   (segment_queue),
    .segment_head    (segment_head),
    .segment_first   (segment_first),
    .segment_eop     (segment_eop),
    .segment_last    (segment_last),
    .write_busy      (write_busy),
    .push_valid      (push_valid),
    .push_cell       (push_cell),
    .push_next       (push_next),
    .reclaim_request (reclaim_request),
    .reclaim_grant   (reclaim_grant),
    .reclaim_from_link(reclaim_from_link),
    .reclaim_cell    (reclaim_cell),
    .engine_request  (engine_request),
    .engine_grant    (engine_grant),
    .engine_from_link(engine_from_link),
    .engine_cell     (engine_cell),
    .pop_request     (pop_request),
    .pop_cell        (pop_cell),
    .engine_return   (engine_return),
    .pop_return      (pop_return),
    .reclaim_return  (reclaim_return),
    .entry_next      (entry_next),
    .entry_eop       (entry_eop),
    .entry_bytes     (entry_bytes)
  );

  reclaim_walker u_reclaim (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .segment_valid(segment_valid),
    .segment_queue(segment_queue),
    .segment_head (segment_head),
    .segment_first(segment_first),
    .segment_eop  (segment_eop),
    .segment_last (segment_last),
    .read_request (reclaim_request),
    .read_grant   (reclaim_grant),
    .read_from_link(reclaim_from_link),
    .read_cell    (reclaim_cell),
    .entry_valid  (reclaim_return),
    .entry_next   (entry_next),
    .entry_eop    (entry_eop),
    .free_valid   (reclaim_free_valid),
    .free_cell    (reclaim_free_cell),
    .free_grant   (reclaim_free_grant),
    .done_valid   (done_valid),
    .done_queue   (done_queue),
    .done_cells   (done_cells),
    .done_packets (done_packets)
  );

  // The partition and the reclaim controller see the same completion
  assign rc_done_valid = done_valid;
  assign rc_done_queue = done_queue;
  assign rc_done_cells = done_cells;

  read_engine u_engine (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .grant_valid      (grant_valid),
    .grant_queue      (grant_queue),
    .grant_tag        (grant_tag),
    .grant_head       (grant_head),
    .grant_cell       (grant_cell),
    .grant_eop        (grant_eop),
    .grant_bytes      (grant_bytes),
    .walk_request     (engine_request),
    .walk_grant       (engine_grant),
    .walk_from_link   (engine_from_link),
    .walk_cell        (engine_cell),
    .entry_valid      (engine_return),
    .entry_next       (entry_next),
    .entry_eop        (entry_eop),
    .entry_bytes      (entry_bytes),
    .write_request    (write_request),
    .write_cell       (write_cell),
    .write_grant      (write_grant),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_read_data   (bank_read_data),
    .free_ready       (engine_free_ready),
    .free_valid       (engine_free_valid),
    .free_cell        (engine_free_cell),
    .cell_valid       (cell_valid),
    .cell_data        (cell_data),
    .cell_half        (cell_half),
    .cell_sop         (cell_sop),
    .cell_eop         (cell_eop),
    .cell_bytes       (cell_bytes),
    .cell_credit      (cell_credit),
    .qm_rpt_valid     (qm_rpt_valid),
    .qm_rpt_queue     (qm_rpt_queue),
    .qm_rpt_tag       (qm_rpt_tag),
    .qm_rpt_next_cell (qm_rpt_next_cell),
    .qm_rpt_next_eop  (qm_rpt_next_eop),
    .qm_rpt_next_bytes(qm_rpt_next_bytes),
    .qm_rpt_cells     (qm_rpt_cells)
  );

  data_bank u_data_bank (
    .clk       (core_clk),
    .enable    (bank_enable),
    .write     (bank_write),
    .address   (bank_address),
    .write_data(write_data),
    .read_data (bank_read_data)
  );

  link_bank u_link_bank (
    .clk          (core_clk),
    .read_enable  (link_read_enable),
    .read_address (link_read_address),
    .read_data    (link_read_data),
    .write_enable (link_write_enable),
    .write_address(link_write_address),
    .write_data   (link_write_data),
    .write_mask   (link_write_mask)
  );

endmodule
