// Transmit column unit bench

`timescale 1ns/1ps

module tx_column_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  string test_name;

  always #0.588 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Column pins
  logic         host_valid = 1'b0;
  logic         host_ready;
  logic [255:0] host_data = '0;
  logic         host_last = 1'b0;
  logic [2:0]   host_queue = 3'd0;
  logic [5:0]   host_bytes = 6'd0;
  logic         cell_valid;
  logic [127:0] cell_data;
  logic         cell_half;
  logic         cell_sop;
  logic         cell_eop;
  logic [4:0]   cell_bytes;
  logic         cell_credit;
  logic         qm_enq_valid;
  logic         qm_enq_drain;
  logic [2:0]   qm_enq_queue;
  logic [7:0]   qm_enq_cell;
  logic         qm_enq_eop;
  logic [4:0]   qm_enq_bytes;
  logic         qm_rpt_valid;
  logic [2:0]   qm_rpt_queue;
  logic [2:0]   qm_rpt_tag;
  logic [7:0]   qm_rpt_next_cell;
  logic         qm_rpt_next_eop;
  logic [4:0]   qm_rpt_next_bytes;
  logic [7:0]   qm_rpt_cells;
  logic         qm_cmd_valid;
  logic [1:0]   qm_cmd_op;
  logic [2:0]   qm_cmd_queue;
  logic [2:0]   qm_cmd_tag;
  logic         qm_cmd_head;
  logic [7:0]   qm_cmd_cell;
  logic [7:0]   qm_cmd_next;
  logic         qm_cmd_eop;
  logic [4:0]   qm_cmd_bytes;
  logic         rc_done_valid;
  logic [2:0]   rc_done_queue;
  logic [8:0]   rc_done_cells;
  logic         rc_leave_valid;
  logic [2:0]   rc_leave_queue;
  logic         drain_valid = 1'b0;
  logic [2:0]   drain_queue = 3'd0;
  logic         done_valid;
  logic [2:0]   done_queue;
  logic [8:0]   done_cells;
  logic [8:0]   done_packets;
  logic [8:0]   free_cells;
  logic [15:0]  dropped_cells;

  tx_column dut (
    .core_clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .host_valid, .host_ready, .host_data, .host_last, .host_queue, .host_bytes,
    .cell_valid, .cell_data, .cell_half, .cell_sop, .cell_eop, .cell_bytes, .cell_credit,
    .qm_enq_valid, .qm_enq_drain, .qm_enq_queue, .qm_enq_cell, .qm_enq_eop, .qm_enq_bytes,
    .qm_rpt_valid, .qm_rpt_queue, .qm_rpt_tag, .qm_rpt_next_cell, .qm_rpt_next_eop,
    .qm_rpt_next_bytes, .qm_rpt_cells,
    .qm_cmd_valid, .qm_cmd_op, .qm_cmd_queue, .qm_cmd_tag, .qm_cmd_head, .qm_cmd_cell,
    .qm_cmd_next, .qm_cmd_eop, .qm_cmd_bytes,
    .rc_done_valid, .rc_done_queue, .rc_done_cells, .rc_leave_valid, .rc_leave_queue,
    .drain_valid, .drain_queue, .done_valid, .done_queue, .done_cells, .done_packets,
    .free_cells, .dropped_cells
  );

  // Partition pin registers and queue state
  logic        enq_valid_q, enq_drain_q, enq_eop_q;
  logic [2:0]  enq_queue_q;
  logic [7:0]  enq_cell_q;
  logic [4:0]  enq_bytes_q;
  logic        rpt_valid_q, rpt_next_eop_q;
  logic [2:0]  rpt_queue_q, rpt_tag_q;
  logic [7:0]  rpt_next_cell_q, rpt_cells_q;
  logic [4:0]  rpt_next_bytes_q;
  logic        done_valid_q;
  logic [2:0]  done_queue_q;
  logic [8:0]  done_cells_q;
  logic [7:0]  paused = 8'd0;
  logic [71:0] depth;
  logic [7:0]  draining;

  always_ff @(posedge clk) begin
    enq_valid_q <= rst_n && qm_enq_valid;
    enq_drain_q <= qm_enq_drain;
    enq_queue_q <= qm_enq_queue;
    enq_cell_q <= qm_enq_cell;
    enq_eop_q <= qm_enq_eop;
    enq_bytes_q <= qm_enq_bytes;
    rpt_valid_q <= rst_n && qm_rpt_valid;
    rpt_queue_q <= qm_rpt_queue;
    rpt_tag_q <= qm_rpt_tag;
    rpt_next_cell_q <= qm_rpt_next_cell;
    rpt_next_eop_q <= qm_rpt_next_eop;
    rpt_next_bytes_q <= qm_rpt_next_bytes;
    rpt_cells_q <= qm_rpt_cells;
    done_valid_q <= rst_n && rc_done_valid;
    done_queue_q <= rc_done_queue;
    done_cells_q <= rc_done_cells;
  end

  queue_state u_queue_state (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .qm_enq_valid(enq_valid_q), .qm_enq_drain(enq_drain_q), .qm_enq_queue(enq_queue_q),
    .qm_enq_cell(enq_cell_q), .qm_enq_eop(enq_eop_q), .qm_enq_bytes(enq_bytes_q),
    .qm_rpt_valid(rpt_valid_q), .qm_rpt_queue(rpt_queue_q), .qm_rpt_tag(rpt_tag_q),
    .qm_rpt_next_cell(rpt_next_cell_q), .qm_rpt_next_eop(rpt_next_eop_q),
    .qm_rpt_next_bytes(rpt_next_bytes_q), .qm_rpt_cells(rpt_cells_q),
    .rc_done_valid(done_valid_q), .rc_done_queue(done_queue_q), .rc_done_cells(done_cells_q),
    .paused(paused), .port_reset(1'b0),
    .cmd_valid(qm_cmd_valid), .cmd_op(qm_cmd_op), .cmd_queue(qm_cmd_queue), .cmd_tag(qm_cmd_tag),
    .cmd_head(qm_cmd_head), .cmd_cell(qm_cmd_cell), .cmd_next(qm_cmd_next), .cmd_eop(qm_cmd_eop),
    .cmd_bytes(qm_cmd_bytes), .leave_valid(rc_leave_valid), .leave_queue(rc_leave_queue),
    .depth(depth), .draining(draining)
  );

  // Staging buffer and MAC model
  logic         bus_valid_q;
  logic [127:0] bus_data_q;
  logic         bus_half_q, bus_sop_q, bus_eop_q;
  logic [4:0]   bus_bytes_q;
  typedef struct { logic [127:0] data; logic half; logic sop; logic eop; logic [4:0] bytes; } beat_t;
  beat_t        staging [$];
  int           mac_permille = 919;
  int           mac_credit = 0;
  logic         credit_pulse = 1'b0;
  int           credits_owed = 0;
  longint       mac_beats = 0;
  longint       mac_starved = 0;
  bit           measuring = 0;

  assign cell_credit = credit_pulse;

  // Receiver state
  byte unsigned rx_bytes [$];
  int           rx_cells = 0;
  int           rx_half_expected = 0;
  int           expect_queue [8][$];
  int           expect_length [int];
  int           expect_q [int];
  bit           queue_drained [8];
  longint       packets_received = 0;
  longint       packets_skipped = 0;

  function automatic byte unsigned pattern(int id, int index);
    return byte'((id * 7 + index * 13 + (index >> 8)) & 8'hff);
  endfunction

  task automatic check_packet();
    int id;
    int queue;
    int length;
    id = {rx_bytes[3], rx_bytes[2], rx_bytes[1], rx_bytes[0]};
    queue = rx_bytes[4];
    if (!expect_length.exists(id)) begin
      $display("ERROR cycle %0d: unknown packet id %0d", cycle, id);
      errors++;
      return;
    end
    length = expect_length[id];
    if (rx_bytes.size() != length || expect_q[id] != queue) begin
      $display("ERROR cycle %0d: packet %0d length %0d expected %0d", cycle, id, rx_bytes.size(), length);
      errors++;
    end
    for (int k = 5; k < rx_bytes.size() && k < length; k++) begin
      if (rx_bytes[k] != pattern(id, k)) begin
        $display("ERROR cycle %0d: packet %0d byte %0d is %02x", cycle, id, k, rx_bytes[k]);
        errors++;
        break;
      end
    end
    while (expect_queue[queue].size() != 0 && expect_queue[queue][0] != id) begin
      if (!queue_drained[queue]) begin
        $display("ERROR cycle %0d: queue %0d skipped packet %0d before %0d", cycle, queue, expect_queue[queue][0], id);
        errors++;
      end
      void'(expect_queue[queue].pop_front());
      packets_skipped++;
    end
    if (expect_queue[queue].size() == 0) begin
      $display("ERROR cycle %0d: packet %0d on queue %0d out of order", cycle, id, queue);
      errors++;
    end else begin
      void'(expect_queue[queue].pop_front());
    end
    packets_received++;
  endtask

  always @(posedge clk) begin
    bus_valid_q <= rst_n && cell_valid;
    bus_data_q <= cell_data;
    bus_half_q <= cell_half;
    bus_sop_q <= cell_sop;
    bus_eop_q <= cell_eop;
    bus_bytes_q <= cell_bytes;
    if (rst_n && bus_valid_q) begin
      if (bus_half_q != rx_half_expected[0]) begin
        $display("ERROR cycle %0d: half %0d out of turn", cycle, bus_half_q);
        errors++;
      end
      rx_half_expected = !bus_half_q;
      if (bus_sop_q && !bus_half_q && rx_bytes.size() != 0) begin
        $display("ERROR cycle %0d: sop inside a packet", cycle);
        errors++;
        rx_bytes.delete();
      end
      for (int k = 0; k < 16; k++) begin
        if (!(bus_eop_q && (16 * bus_half_q + k > bus_bytes_q))) begin
          rx_bytes.push_back(bus_data_q[8*k +: 8]);
        end
      end
      if (bus_eop_q && bus_half_q) begin
        check_packet();
        rx_bytes.delete();
      end
      // An empty second beat is dropped and its credit returned at once
      if (bus_half_q && bus_eop_q && bus_bytes_q < 5'd16) begin
        credits_owed++;
      end else begin
        staging.push_back('{bus_data_q, bus_half_q, bus_sop_q, bus_eop_q, bus_bytes_q});
        if (staging.size() > 8) begin
          $display("ERROR cycle %0d: staging buffer overflow", cycle);
          errors++;
        end
      end
    end
    mac_credit += mac_permille;
    if (mac_credit >= 1000) begin
      mac_credit -= 1000;
      if (staging.size() != 0) begin
        void'(staging.pop_front());
        credits_owed++;
        if (measuring) mac_beats++;
      end else if (measuring) begin
        mac_starved++;
      end
    end
    credit_pulse <= (credits_owed != 0);
    if (credits_owed != 0) credits_owed--;
  end

  // Free map check
  bit free_map [256];
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 256; c++) free_map[c] = 1'b1;
    end else begin
      if (dut.u_free_store.alloc_take) begin
        if (!free_map[dut.u_free_store.alloc_cell]) begin
          $display("ERROR cycle %0d: cell %0d allocated while in use", cycle, dut.u_free_store.alloc_cell);
          errors++;
        end
        free_map[dut.u_free_store.alloc_cell] = 1'b0;
      end
      if (dut.u_free_store.free_valid) begin
        if (free_map[dut.u_free_store.free_cell]) begin
          $display("ERROR cycle %0d: cell %0d freed twice", cycle, dut.u_free_store.free_cell);
          errors++;
        end
        free_map[dut.u_free_store.free_cell] = 1'b1;
      end
    end
  end

  // Host driver
  int  next_id = 1;
  int  host_gap_permille = 0;
  longint beats_accepted = 0;
  typedef struct { logic [255:0] data; logic last; logic [2:0] queue; logic [5:0] bytes; } host_beat_t;
  host_beat_t host_beats [$];

  task automatic queue_packet(int queue, int length);
    int id = next_id++;
    int cells = (length + 31) / 32;
    expect_queue[queue].push_back(id);
    expect_length[id] = length;
    expect_q[id] = queue;
    for (int c = 0; c < cells; c++) begin
      host_beat_t b;
      for (int k = 0; k < 32; k++) begin
        int index = 32 * c + k;
        byte unsigned value;
        if (index < 4) value = byte'(id >> (8 * index));
        else if (index == 4) value = byte'(queue);
        else value = pattern(id, index);
        b.data[8*k +: 8] = (index < length) ? value : 8'h00;
      end
      b.last = (c == cells - 1);
      b.queue = 3'(queue);
      b.bytes = b.last ? 6'(length - 32 * c) : 6'd0;
      host_beats.push_back(b);
    end
  endtask

  always @(posedge clk) begin
    if (host_valid && host_ready) begin
      void'(host_beats.pop_front());
      beats_accepted++;
      host_valid <= 1'b0;
    end
    if ((!host_valid || host_ready) && host_beats.size() != 0 && rst_n) begin
      if ($urandom_range(999) >= host_gap_permille) begin
        host_valid <= 1'b1;
        host_data <= host_beats[0].data;
        host_last <= host_beats[0].last;
        host_queue <= host_beats[0].queue;
        host_bytes <= host_beats[0].bytes;
      end
    end
  end

  // Watch cycles per reclaimed cell
  int segment_cycle = 0;
  int last_reclaim_cycles = 0;
  int last_reclaim_cells = 0;
  longint enqueued_cells = 0;
  longint reported_cells = 0;
  longint reclaimed_cells = 0;
  always @(posedge clk) begin
    if (rst_n && qm_cmd_valid && qm_cmd_op == 2'd2) segment_cycle = cycle;
    if (rst_n && qm_enq_valid && !qm_enq_drain) enqueued_cells++;
    if (rst_n && qm_rpt_valid) reported_cells += qm_rpt_cells;
    if (rst_n && done_valid) begin
      reclaimed_cells += done_cells;
      last_reclaim_cycles = cycle - segment_cycle;
      last_reclaim_cells = done_cells;
      $display("  cycle %0d: reclaim of queue %0d done, %0d cells, %0d packets, %0d cycles",
               cycle, done_queue, done_cells, done_packets, last_reclaim_cycles);
    end
  end

  task automatic wait_idle(int limit);
    int quiet = 0;
    for (int i = 0; i < limit && quiet < 64; i++) begin
      @(posedge clk);
      if (host_beats.size() == 0 && !host_valid && !cell_valid && staging.size() == 0) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic dump_state();
    $display("  engine: grants %0d walk_busy %0d from_link %0d cells %0d credits %0d read_last %0d free_ready %0d stage %0d; qs outstanding %0d chain_valid %0d chain_q %0d head_valid %b linkable %b", dut.u_engine.grant_count, dut.u_engine.walk_busy, dut.u_engine.walk_from_link, dut.u_engine.cell_count, dut.u_engine.credits, dut.u_engine.read_last, dut.u_engine.free_ready, staging.size(), u_queue_state.outstanding, u_queue_state.chain_valid, u_queue_state.chain_queue, u_queue_state.head_valid, u_queue_state.linkable);
    for (int q = 0; q < 8; q++) $display("   q%0d packets %0d cells %0d", q, u_queue_state.packets[q], u_queue_state.cells[q]);
  endtask

  task automatic check_idle(string label);
    int total = 0;
    dump_state();
    for (int q = 0; q < 8; q++) total += depth[9*q +: 9];
    if (free_cells + total != 256) begin
      $display("ERROR %s: free %0d plus queued %0d is not 256", label, free_cells, total);
      errors++;
    end
    for (int q = 0; q < 8; q++) begin
      if (!queue_drained[q] && expect_queue[q].size() != 0 && paused[q] == 1'b0) begin
        $display("ERROR %s: queue %0d still expects %0d packets", label, q, expect_queue[q].size());
        errors++;
      end
    end
    if (enqueued_cells != reported_cells + reclaimed_cells + total) begin
      $display("ERROR %s: enqueued %0d, sent %0d, reclaimed %0d, queued %0d", label,
               enqueued_cells, reported_cells, reclaimed_cells, total);
      errors++;
    end
    $display("  %s: free %0d, queued %0d, received %0d packets, skipped %0d, dropped %0d",
             label, free_cells, total, packets_received, packets_skipped, dropped_cells);
  endtask

  task automatic random_packets(int count, int min_length, int max_length, bit whole_cells, int avoid = -1);
    for (int i = 0; i < count; i++) begin
      int length = $urandom_range(max_length, min_length);
      int queue = $urandom_range(7);
      if (queue == avoid) queue = (queue + 1) % 8;
      if (whole_cells) length = 32 * ((length + 31) / 32);
      queue_packet(queue, length);
    end
  endtask

  task automatic drain(int queue);
    @(posedge clk);
    drain_valid <= 1'b1;
    drain_queue <= 3'(queue);
    queue_drained[queue] = 1'b1;
    @(posedge clk);
    drain_valid <= 1'b0;
  endtask



  int rc_read_lost = 0, rc_free_lost = 0, rc_active = 0, rc_by_engine = 0, rc_by_pop = 0;
  always @(posedge clk) if (rst_n && dut.u_reclaim.active) begin
    rc_active++;
    if (dut.u_reclaim.read_request && !dut.u_link_unit.reclaim_grant) begin
      rc_read_lost++;
      
    end
    if (dut.u_reclaim.free_valid && !dut.u_reclaim.free_grant) rc_free_lost++;
  end
  int stall_empty = 0, stall_credit = 0, stall_free = 0, stall_bank = 0, stall_spacing = 0, engine_reads = 0, queued_other = 0, samples = 0;
  always @(posedge clk) if (rst_n && measuring) begin
    samples++;
    for (int q = 0; q < 8; q++) if (q != 3) queued_other += u_queue_state.packets[q];
    if (dut.u_engine.read_go) engine_reads++;
    else if (dut.u_engine.cell_count == 0) stall_empty++;
    else if (dut.u_engine.read_last) stall_spacing++;
    else if (!dut.u_engine.credit_ok) stall_credit++;
    else if (!dut.u_engine.free_ready) stall_free++;
    else stall_bank++;
  end
  final $display("engine while measuring: reads %0d, empty %0d, spacing %0d, credit %0d, free %0d, bank %0d, mean whole packets queued elsewhere %0.1f",
                 engine_reads, stall_empty, stall_spacing, stall_credit, stall_free, stall_bank, real'(queued_other) / real'(samples + 1));
  int forward_hits = 0, chain_pushes = 0, chain_pops = 0, empty_segments = 0, write_waits = 0;
  always @(posedge clk) if (rst_n) begin
    if (dut.u_link_unit.forward_valid && dut.u_link_unit.forward_cell == dut.u_link_unit.read_cell_last
        && (dut.u_link_unit.engine_return || dut.u_link_unit.reclaim_return || dut.u_link_unit.pop_return)) forward_hits++;
    if (dut.u_free_store.push_valid) chain_pushes++;
    if (dut.u_free_store.pop_return) chain_pops++;
    if (dut.u_link_unit.segment_valid && !dut.u_link_unit.segment_head) empty_segments++;
    if (dut.u_ingress.write_request && !dut.u_engine.write_grant) write_waits++;
  end
  final $display("corner cases: forward hits %0d, chain pushes %0d, chain pops %0d, empty segments %0d, write waits %0d, reclaim read lost %0d, free lost %0d",
                 forward_hits, chain_pushes, chain_pops, empty_segments, write_waits, rc_read_lost, rc_free_lost);

  // Runs
  initial begin
    int seed = 1;
    longint start_beats;
    longint start_cycle;
    real rate_in;
    real rate_out;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    void'($urandom(seed));
    $display("tx_column_tb: test %s, seed %0d", test_name, seed);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    if (test_name == "all" || test_name == "traffic") begin
      $display("traffic: random lengths on eight queues, host gaps");
      host_gap_permille = 300;
      random_packets(300, 64, 700, 0);
      wait_idle(200000);
      check_idle("traffic");
    end

    if (test_name == "all" || test_name == "rate") begin
      int max_length = 1024;
      void'($value$plusargs("max_length=%d", max_length));
      $display("rate: whole-cell packets of 64 to %0d bytes at full MAC rate", max_length);
      host_gap_permille = 0;
      random_packets(2 * 2600 * 32 / (64 + max_length), 64, max_length, 1);
      repeat (600) @(posedge clk);
      measuring = 1;
      start_beats = beats_accepted;
      start_cycle = cycle;
      repeat (4000) @(posedge clk);
      measuring = 0;
      rate_in = real'(beats_accepted - start_beats) / real'(cycle - start_cycle);
      rate_out = real'(mac_beats) / real'(mac_beats + mac_starved);
      $display("  cells in per cycle %0.3f, MAC slots used %0.3f", rate_in, rate_out);
      if (rate_out < 0.999) begin
        $display("ERROR rate: MAC starved in %0d of %0d slots", mac_starved, mac_beats + mac_starved);
        errors++;
      end
      wait_idle(400000);
      check_idle("rate");
    end

    if (test_name == "all" || test_name == "fill") begin
      $display("fill: all 256 cells on a paused queue, then release");
      paused[2] = 1'b1;
      for (int i = 0; i < 64; i++) queue_packet(2, 128);
      queue_packet(5, 128);
      repeat (3000) @(posedge clk);
      if (free_cells != 0 || host_ready) begin
        $display("ERROR fill: free %0d, ready %0d with the store full", free_cells, host_ready);
        errors++;
      end
      paused[2] = 1'b0;
      wait_idle(100000);
      check_idle("fill");
    end

    if (test_name == "all" || test_name == "drain") begin
      $display("drain: reclaim a paused queue while the others run at full rate");
      host_gap_permille = 0;
      paused[3] = 1'b1;
      for (int i = 0; i < 20; i++) queue_packet(3, 96 + 32 * (i % 5));
      repeat (900) @(posedge clk);
      random_packets(200, 64, 512, 1, 3);
      repeat (400) @(posedge clk);
      mac_beats = 0;
      mac_starved = 0;
      measuring = 1;
      drain(3);
      for (int i = 0; i < 5; i++) queue_packet(3, 200);
      wait (done_valid);
      measuring = 0;
      $display("  MAC slots used during the reclaim %0.3f", real'(mac_beats) / real'(mac_beats + mac_starved));
      if (mac_starved != 0) begin
        $display("ERROR drain: MAC starved in %0d slots during the reclaim", mac_starved);
        errors++;
      end
      repeat (1500) @(posedge clk);
      $display("  reclaim took %0d cycles for %0d cells", last_reclaim_cycles, last_reclaim_cells);
      if (last_reclaim_cells == 0 || last_reclaim_cycles > 2 * last_reclaim_cells + 16) begin
        $display("ERROR drain: reclaim slower than one cell per two cycles");
        errors++;
      end
      paused[3] = 1'b0;
      for (int i = 0; i < 5; i++) queue_packet(3, 160);
      wait_idle(200000);
      check_idle("drain");
    end

    if (test_name == "all" || test_name == "race") begin
      $display("race: drains swept around a packet in progress");
      host_gap_permille = 200;
      for (int offset = 0; offset < 12; offset++) begin
        int queue = offset % 8;
        queue_drained[queue] = 1'b1;
        paused[queue] = 1'b1;
        for (int i = 0; i < 4; i++) queue_packet(queue, 64 + 32 * i);
        random_packets(6, 64, 256, 0);
        repeat (20 + offset) @(posedge clk);
        drain(queue);
        wait (done_valid);
        repeat (20) @(posedge clk);
        paused[queue] = 1'b0;
        queue_packet(queue, 100);
        wait_idle(100000);
      end
      $display("race: drain of an empty queue");
      queue_drained[6] = 1'b1;
      drain(6);
      wait (done_valid);
      if (done_cells != 0) begin
        $display("ERROR race: empty drain freed %0d cells", done_cells);
        errors++;
      end
      queue_packet(6, 64);
      wait_idle(100000);
      check_idle("race");
    end

    repeat (10) @(posedge clk);
    if (errors == 0) $display("PASS tx_column_tb");
    else $display("FAIL tx_column_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tx_column_tb: watchdog");
    $finish;
  end

endmodule
