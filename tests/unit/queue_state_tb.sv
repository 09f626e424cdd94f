// Queue state unit testbench

`timescale 1ns/1ps

module queue_state_tb;

  // Latencies of the paths through the top, in core cycles
  localparam int COMMAND_DELAY = 4;
  localparam int REPORT_DELAY  = 4;
  localparam int DONE_DELAY    = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        enq_valid = 1'b0;
  logic        enq_drain = 1'b0;
  logic [2:0]  enq_queue = '0;
  logic [7:0]  enq_cell = '0;
  logic        enq_eop = 1'b0;
  logic [4:0]  enq_bytes = '0;
  logic        rpt_valid = 1'b0;
  logic [2:0]  rpt_queue = '0;
  logic [2:0]  rpt_tag = '0;
  logic [7:0]  rpt_next_cell = '0;
  logic        rpt_next_eop = 1'b0;
  logic [4:0]  rpt_next_bytes = '0;
  logic [7:0]  rpt_cells = '0;
  logic        done_valid = 1'b0;
  logic [2:0]  done_queue = '0;
  logic [8:0]  done_cells = '0;
  logic [7:0]  paused = '0;
  logic        port_reset = 1'b0;

  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [2:0]  cmd_queue;
  logic [2:0]  cmd_tag;
  logic        cmd_head;
  logic [7:0]  cmd_cell;
  logic [7:0]  cmd_next;
  logic        cmd_eop;
  logic [4:0]  cmd_bytes;
  logic        leave_valid;
  logic [2:0]  leave_queue;
  logic [71:0] depth;
  logic [7:0]  draining;

  queue_state dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .paused            (paused),
    .port_reset        (port_reset),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_queue         (cmd_queue),
    .cmd_tag           (cmd_tag),
    .cmd_head          (cmd_head),
    .cmd_cell          (cmd_cell),
    .cmd_next          (cmd_next),
    .cmd_eop           (cmd_eop),
    .cmd_bytes         (cmd_bytes),
    .leave_valid       (leave_valid),
    .leave_queue       (leave_queue),
    .depth             (depth),
    .draining          (draining)
  );

  always #0.588 clk = !clk;

  // Cell descriptor
  typedef struct packed {
    logic       eop;
    logic [4:0] bytes;
    logic [7:0] index;
  } cell_t;

  typedef struct packed {
    logic [1:0] op;
    logic [2:0] queue;
    logic [2:0] tag;
    logic       head;
    logic [7:0] index;
    logic [7:0] next;
    logic       eop;
    logic [4:0] bytes;
  } command_t;

  typedef struct packed {
    logic [2:0] queue;
    logic [2:0] tag;
    logic [7:0] next_cell;
    logic       next_eop;
    logic [4:0] next_bytes;
    logic [7:0] cells;
  } report_t;

  typedef struct packed {
    logic [2:0] queue;
    logic [8:0] cells;
  } done_t;

  int unsigned seed;
  int          errors = 0;
  int          cycle = 0;
  int          run_cycles;
  int          choppy;
  bit          traffic_on = 1'b1;

  // Link bank and free cells
  cell_t       link_entry [256];
  bit          link_written [256];
  bit          cell_free [256];
  int          free_list [$];

  // Bench view of every queue
  cell_t       ungranted [8][$];
  int          queued_cells [8];
  cell_t       granted_cells [$];
  int          granted_lengths [$];
  int          granted_queues [$];

  // Ingress
  bit          packet_open;
  int          packet_queue;
  int          packet_left;
  bit          blocked [8];
  bit          marker_due [8];
  bit          drain_busy;
  bit          drain_mask [8];
  bit          segment_seen [8];

  // Delay lines
  command_t    command_line [$];
  int          command_time [$];
  report_t     report_line [$];
  int          report_time [$];
  done_t       done_line [$];
  int          done_time [$];

  // Read engine
  command_t    grant_fifo [$];
  bit          engine_busy;
  int          engine_wait;
  cell_t       engine_cell;
  int          engine_queue;
  int          engine_tag;
  int          engine_count;
  int          engine_left;
  cell_t       pointer;
  bit          pointer_valid;

  // Reclaim walker
  command_t    segment_fifo [$];
  bit          walker_busy;
  int          walker_wait;
  cell_t       walker_cell;
  int          walker_queue;
  int          walker_last;
  int          walker_count;
  cell_t       segment_expect [$];

  // Statistics
  int          packets_sent = 0;
  int          cells_sent = 0;
  int          segments_done = 0;
  int          cells_reclaimed = 0;
  int          links_applied = 0;
  int          headless_grants = 0;
  int          leaves = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void free_cell(int index);
    if (cell_free[index]) begin
      fail($sformatf("cell %0d freed twice", index));
    end
    cell_free[index] = 1'b1;
    link_written[index] = 1'b0;
    free_list.push_back(index);
  endfunction

  // Apply commands in order at the link unit
  task automatic apply_command(command_t command);
    if (command.op == 2'd0) begin
      if (cell_free[command.index]) begin
        fail($sformatf("link written behind free cell %0d", command.index));
      end
      link_entry[command.index] = '{eop: command.eop, bytes: command.bytes, index: command.next};
      link_written[command.index] = 1'b1;
      links_applied++;
    end else if (command.op == 2'd1) begin
      if (grant_fifo.size() == 4) begin
        fail("grant FIFO overflow");
      end
      grant_fifo.push_back(command);
    end else if (command.op == 2'd2) begin
      segment_fifo.push_back(command);
    end else begin
      fail("unknown command");
    end
  endtask

  // Check a command as it leaves the design
  task automatic observe_command();
    command_t command;
    int       q;
    int       length;
    command = '{op: cmd_op, queue: cmd_queue, tag: cmd_tag, head: cmd_head, index: cmd_cell,
                next: cmd_next, eop: cmd_eop, bytes: cmd_bytes};
    q = int'(cmd_queue);
    if (cmd_op == 2'd1) begin
      if (port_reset) begin
        fail("grant during port reset");
      end
      if (paused[q]) begin
        fail($sformatf("grant of paused queue %0d", q));
      end
      if (drain_mask[q] && segment_seen[q]) begin
        fail($sformatf("grant of drained queue %0d", q));
      end
      length = 0;
      while (length < ungranted[q].size() && !ungranted[q][length].eop) begin
        length++;
      end
      if (length == ungranted[q].size()) begin
        fail($sformatf("grant of queue %0d without a whole packet", q));
        return;
      end
      length++;
      if (cmd_head && (cmd_cell != ungranted[q][0].index || cmd_eop != ungranted[q][0].eop
                       || cmd_bytes != ungranted[q][0].bytes)) begin
        fail($sformatf("grant head %0d, expected %0d", cmd_cell, ungranted[q][0].index));
      end
      if (!cmd_head) begin
        headless_grants++;
      end
      for (int i = 0; i < length; i++) begin
        granted_cells.push_back(ungranted[q].pop_front());
      end
      granted_lengths.push_back(length);
      granted_queues.push_back(q);
    end else if (cmd_op == 2'd2) begin
      if (!drain_mask[q] || segment_seen[q]) begin
        fail($sformatf("unexpected segment of queue %0d", q));
      end
      segment_seen[q] = 1'b1;
      if (ungranted[q].size() == 0) begin
        if (cmd_head) begin
          fail("segment with a head on an empty queue");
        end
      end else begin
        if (!cmd_head || cmd_cell != ungranted[q][0].index
            || cmd_next != ungranted[q][ungranted[q].size() - 1].index) begin
          fail($sformatf("segment %0d..%0d head %0d, expected %0d..%0d", cmd_cell, cmd_next, cmd_head,
                         ungranted[q][0].index, ungranted[q][ungranted[q].size() - 1].index));
        end
      end
      while (ungranted[q].size() != 0) begin
        segment_expect.push_back(ungranted[q].pop_front());
      end
    end
    command_line.push_back(command);
    command_time.push_back(cycle + COMMAND_DELAY);
  endtask

  // Walk granted packets, two cycles a index
  task automatic step_engine();
    cell_t   expected;
    cell_t   entry;
    report_t report;
    if (engine_wait > 0) begin
      engine_wait--;
      return;
    end
    if (!engine_busy) begin
      if (grant_fifo.size() == 0) begin
        return;
      end
      begin
        command_t grant;
        grant = grant_fifo.pop_front();
        engine_busy = 1'b1;
        engine_queue = int'(grant.queue);
        engine_tag = int'(grant.tag);
        engine_count = 0;
        engine_left = granted_lengths.pop_front();
        if (granted_queues.pop_front() != engine_queue) begin
          fail("grant order mismatch");
        end
        if (grant.head) begin
          engine_cell = '{eop: grant.eop, bytes: grant.bytes, index: grant.index};
        end else begin
          if (!pointer_valid) begin
            fail("headless grant with no valid engine pointer");
          end
          engine_cell = pointer;
        end
      end
    end
    expected = granted_cells.pop_front();
    if (engine_cell != expected) begin
      fail($sformatf("queue %0d sent cell %0d eop %0d, expected %0d eop %0d", engine_queue,
                     engine_cell.index, engine_cell.eop, expected.index, expected.eop));
    end
    entry = link_entry[engine_cell.index];
    if (!engine_cell.eop && !link_written[engine_cell.index]) begin
      fail($sformatf("walk read unwritten link of cell %0d", engine_cell.index));
    end
    pointer_valid = link_written[engine_cell.index];
    free_cell(int'(engine_cell.index));
    engine_count++;
    engine_left--;
    cells_sent++;
    if (engine_cell.eop) begin
      if (engine_left != 0) begin
        fail("packet ended early");
      end
      report = '{queue: 3'(engine_queue), tag: 3'(engine_tag), next_cell: entry.index,
                 next_eop: entry.eop, next_bytes: entry.bytes, cells: 8'(engine_count)};
      report_line.push_back(report);
      report_time.push_back(cycle + REPORT_DELAY);
      pointer = entry;
      engine_busy = 1'b0;
      packets_sent++;
    end else begin
      engine_cell = entry;
    end
    engine_wait = 1;
  endtask

  // Walk handed-over segments, two cycles a index
  task automatic step_walker();
    cell_t expected;
    done_t done;
    if (walker_wait > 0) begin
      walker_wait--;
      return;
    end
    if (!walker_busy) begin
      command_t segment;
      if (segment_fifo.size() == 0) begin
        return;
      end
      segment = segment_fifo.pop_front();
      walker_queue = int'(segment.queue);
      walker_count = 0;
      if (!segment.head) begin
        done = '{queue: segment.queue, cells: 9'd0};
        done_line.push_back(done);
        done_time.push_back(cycle + DONE_DELAY);
        return;
      end
      walker_busy = 1'b1;
      walker_cell = '{eop: segment.eop, bytes: segment.bytes, index: segment.index};
      walker_last = int'(segment.next);
    end
    expected = segment_expect.pop_front();
    if (walker_cell != expected) begin
      fail($sformatf("reclaim walk cell %0d, expected %0d", walker_cell.index, expected.index));
    end
    if (int'(walker_cell.index) != walker_last && !link_written[walker_cell.index]) begin
      fail($sformatf("reclaim read unwritten link of cell %0d", walker_cell.index));
    end
    walker_count++;
    cells_reclaimed++;
    free_cell(int'(walker_cell.index));
    if (int'(walker_cell.index) == walker_last) begin
      walker_busy = 1'b0;
      done = '{queue: 3'(walker_queue), cells: 9'(walker_count)};
      done_line.push_back(done);
      done_time.push_back(cycle + DONE_DELAY);
    end else begin
      walker_cell = link_entry[walker_cell.index];
    end
    walker_wait = 1;
  endtask

  // Offer the next enqueue notice or drain marker
  task automatic drive_ingress();
    int    index;
    cell_t entry;
    enq_valid = 1'b0;
    enq_drain = 1'b0;
    for (int q = 0; q < 8; q++) begin
      if (marker_due[q]) begin
        marker_due[q] = 1'b0;
        enq_valid = 1'b1;
        enq_drain = 1'b1;
        enq_queue = 3'(q);
        return;
      end
    end
    // Finish an open packet after the traffic stops
    if ((!traffic_on && !packet_open) || free_list.size() == 0) begin
      return;
    end
    // Mostly one notice every two cycles, with bursts
    if (($urandom % 100) < 45) begin
      return;
    end
    if (!packet_open) begin
      int choice;
      choice = $urandom % 8;
      if (blocked[choice]) begin
        return;
      end
      packet_open = 1'b1;
      packet_queue = choice;
      packet_left = 2 + ($urandom % 5);
      if (($urandom % 20) == 0) begin
        packet_left = 12 + ($urandom % 20);
      end
    end
    index = free_list.pop_front();
    cell_free[index] = 1'b0;
    entry.index = 8'(index);
    entry.eop = (packet_left == 1);
    entry.bytes = entry.eop ? 5'($urandom % 32) : 5'd31;
    ungranted[packet_queue].push_back(entry);
    queued_cells[packet_queue]++;
    enq_valid = 1'b1;
    enq_queue = 3'(packet_queue);
    enq_cell = entry.index;
    enq_eop = entry.eop;
    enq_bytes = entry.bytes;
    packet_left--;
    if (packet_left == 0) begin
      packet_open = 1'b0;
    end
  endtask

  // Start a drain on a paused queue now and then
  task automatic drive_reclaim_controller();
    int q;
    if (drain_busy || !traffic_on || ($urandom % 300) != 0) begin
      return;
    end
    q = $urandom % 8;
    if (drain_mask[q] || (!paused[q] && ($urandom % 4) != 0)) begin
      return;
    end
    drain_busy = 1'b1;
    drain_mask[q] = 1'b1;
    segment_seen[q] = 1'b0;
    blocked[q] = 1'b1;
    marker_due[q] = 1'b1;
    // The ingress cuts a packet in progress on the queue
    if (packet_open && packet_queue == q) begin
      packet_open = 1'b0;
    end
  endtask

  // Deliver delayed reports and completions
  task automatic drive_returns();
    rpt_valid = 1'b0;
    done_valid = 1'b0;
    if (report_time.size() != 0 && report_time[0] <= cycle) begin
      report_t report;
      void'(report_time.pop_front());
      report = report_line.pop_front();
      rpt_valid = 1'b1;
      rpt_queue = report.queue;
      rpt_tag = report.tag;
      rpt_next_cell = report.next_cell;
      rpt_next_eop = report.next_eop;
      rpt_next_bytes = report.next_bytes;
      rpt_cells = report.cells;
      queued_cells[report.queue] -= int'(report.cells);
    end
    if (done_time.size() != 0 && done_time[0] <= cycle) begin
      done_t done;
      void'(done_time.pop_front());
      done = done_line.pop_front();
      done_valid = 1'b1;
      done_queue = done.queue;
      done_cells = done.cells;
      queued_cells[done.queue] -= int'(done.cells);
      drain_busy = 1'b0;
      segments_done++;
    end
  endtask

  // Change pauses and the port reset slowly
  task automatic drive_pauses();
    if (!traffic_on) begin
      paused = '0;
      port_reset = 1'b0;
      return;
    end
    // Draw into a variable, because the simulator may hoist a call out of
    // an unrolled loop
    for (int q = 0; q < 8; q++) begin
      int unsigned draw;
      draw = $urandom;
      if ((draw % (choppy ? 40 : 400)) == 0) begin
        paused[q] = !paused[q];
      end
    end
    // A choppy run blocks grants often, so that they meet reports
    if (choppy) begin
      port_reset = ($urandom % 3) == 0;
    end else if (port_reset) begin
      port_reset = ($urandom % 60) != 0;
    end else begin
      port_reset = ($urandom % 2000) == 0;
    end
  endtask

  // Run the model on the falling edge. Inputs driven here are the ones the
  // design used for the outputs seen at the next falling edge.
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // Check depth against the inputs given so far
      for (int q = 0; q < 8; q++) begin
        if (int'(depth[9*q +: 9]) != queued_cells[q]) begin
          fail($sformatf("depth of queue %0d is %0d, expected %0d", q, depth[9*q +: 9], queued_cells[q]));
        end
      end

      if (leave_valid) begin
        int q;
        q = int'(leave_queue);
        if (!drain_mask[q] || !segment_seen[q]) begin
          fail($sformatf("leave of queue %0d before its hand-over", q));
        end
        if (paused[q]) begin
          fail($sformatf("leave of paused queue %0d", q));
        end
        drain_mask[q] = 1'b0;
        blocked[q] = 1'b0;
        leaves++;
      end

      if (cmd_valid) begin
        observe_command();
      end

      while (command_time.size() != 0 && command_time[0] <= cycle) begin
        void'(command_time.pop_front());
        apply_command(command_line.pop_front());
      end

      step_engine();
      step_walker();
      drive_returns();
      drive_reclaim_controller();
      drive_ingress();
      drive_pauses();
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("choppy=%d", choppy)) begin
      choppy = 0;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 40000;
    end
    void'($urandom(seed));
    $display("queue_state_tb: seed %0d, choppy %0d, %0d cycles of traffic", seed, choppy, run_cycles);

    for (int c = 0; c < 256; c++) begin
      cell_free[c] = 1'b1;
      link_written[c] = 1'b0;
      free_list.push_back(c);
    end

    repeat (5) @(posedge clk);
    #0.2 rst_n = 1'b1;

    repeat (run_cycles) @(posedge clk);
    $display("traffic stopped at cycle %0d, draining the queues", cycle);
    traffic_on = 1'b0;
    repeat (6000) @(posedge clk);

    // Everything sent or reclaimed
    for (int q = 0; q < 8; q++) begin
      if (ungranted[q].size() != 0) begin
        fail($sformatf("queue %0d still holds %0d cells", q, ungranted[q].size()));
      end
      if (depth[9*q +: 9] != 0) begin
        fail($sformatf("queue %0d depth %0d at the end", q, depth[9*q +: 9]));
      end
      if (drain_mask[q]) begin
        fail($sformatf("queue %0d never left drain", q));
      end
    end
    if (free_list.size() != 256) begin
      fail($sformatf("%0d cells free at the end", free_list.size()));
    end
    if (packet_open) begin
      fail("packet still open at the end");
    end

    $display("packets %0d, cells %0d, headless grants %0d, links %0d, segments %0d, reclaimed cells %0d, leaves %0d",
             packets_sent, cells_sent, headless_grants, links_applied, segments_done, cells_reclaimed, leaves);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
