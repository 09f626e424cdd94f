// Queue state and scheduler

module queue_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Enqueue notices, registered at the pins
  input  logic        qm_enq_valid,
  input  logic        qm_enq_drain,
  input  logic [2:0]  qm_enq_queue,
  input  logic [7:0]  qm_enq_cell,
  input  logic        qm_enq_eop,
  input  logic [4:0]  qm_enq_bytes,

  // Packet reports, registered at the pins
  input  logic        qm_rpt_valid,
  input  logic [2:0]  qm_rpt_queue,
  input  logic [2:0]  qm_rpt_tag,
  input  logic [7:0]  qm_rpt_next_cell,
  input  logic        qm_rpt_next_eop,
  input  logic [4:0]  qm_rpt_next_bytes,
  input  logic [7:0]  qm_rpt_cells,

  // Reclaim completions, registered at the pins
  input  logic        rc_done_valid,
  input  logic [2:0]  rc_done_queue,
  input  logic [8:0]  rc_done_cells,

  // Pause and port state in the core domain
  input  logic [7:0]  paused,
  input  logic        port_reset,

  // Ordered command channel, driven from flops: wire to the qm_cmd pins
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [2:0]  cmd_queue,
  output logic [2:0]  cmd_tag,
  output logic        cmd_head,
  output logic [7:0]  cmd_cell,
  output logic [7:0]  cmd_next,
  output logic        cmd_eop,
  output logic [4:0]  cmd_bytes,

  // Drain exit, driven from flops: wire to the rc_leave pins
  output logic        leave_valid,
  output logic [2:0]  leave_queue,

  // Status for the registers, queue q in depth[9*q +: 9]
  output logic [71:0] depth,
  output logic [7:0]  draining
);

  localparam logic [1:0] OP_LINK    = 2'd0;
  localparam logic [1:0] OP_GRANT   = 2'd1;
  localparam logic [1:0] OP_SEGMENT = 2'd2;

  // Per-queue state
  logic [8:0]  cells [8];
  logic [7:0]  packets [8];
  logic [7:0]  tail [8];
  logic        tail_eop [8];
  logic [7:0]  linkable;
  logic [7:0]  head_valid;
  logic [7:0]  head_cell [8];
  logic        head_eop [8];
  logic [4:0]  head_bytes [8];
  logic [2:0]  newest_tag [8];
  logic [7:0]  newest_valid;
  logic [7:0]  newest_tail;
  logic [7:0]  handed;
  logic [7:0]  walked;

  // Shared state
  logic        chain_valid;
  logic [2:0]  chain_queue;
  logic [2:0]  outstanding;
  logic [2:0]  tag_count;

  // Events of this cycle
  logic        enq_cell;
  logic        enq_marker;
  logic        link_fire;
  logic [7:0]  enq_hit;
  logic [7:0]  enq_head;
  logic        rpt_newest;
  logic        rpt_head;
  logic [7:0]  rpt_hit;
  logic [7:0]  done_hit;

  logic [7:0]  segment_ready;
  logic        segment_any;
  logic [2:0]  segment_queue;
  logic        segment_fire;
  logic [7:0]  segment_hit;

  logic [7:0]  packet_waiting;
  logic [7:0]  eligible;
  logic        grant_open;
  logic        grant_any;
  logic [2:0]  grant_queue;
  logic        grant_fire;
  logic [7:0]  grant_hit;
  logic [7:0]  ends_on_tail;
  logic        grant_tail;

  logic [2:0]  other_queue;
  logic [7:0]  leave_ready;
  logic        leave_any;
  logic [2:0]  leave_pick;
  logic [7:0]  leave_hit;

  // Decode the enqueue notice
  assign enq_cell   = qm_enq_valid && !qm_enq_drain;
  assign enq_marker = qm_enq_valid && qm_enq_drain;
  assign link_fire  = enq_cell && linkable[qm_enq_queue];

  // Only the newest non-tail report supplies a head
  assign rpt_newest = qm_rpt_valid
                      && newest_valid[qm_rpt_queue]
                      && (qm_rpt_tag == newest_tag[qm_rpt_queue]);
  assign rpt_head   = rpt_newest
                      && !newest_tail[qm_rpt_queue]
                      && !head_valid[qm_rpt_queue]
                      && linkable[qm_rpt_queue];

  for (genvar q = 0; q < 8; q++) begin : g_hit
    assign enq_hit[q]  = enq_cell && (qm_enq_queue == 3'(q));
    assign enq_head[q] = enq_hit[q] && !linkable[q];
    assign rpt_hit[q]  = qm_rpt_valid && (qm_rpt_queue == 3'(q));
    assign done_hit[q] = rc_done_valid && (rc_done_queue == 3'(q));
  end

  // Find a draining queue whose first cell is known
  assign segment_ready = draining & ~handed & (head_valid | ~linkable);
  assign segment_any   = (segment_ready != 8'd0);
  assign segment_fire  = segment_any && !link_fire;

  always_comb begin
    segment_queue = 3'd0;
    for (int q = 0; q < 8; q++) begin
      if (segment_ready[q]) begin
        segment_queue = 3'(q);
      end
    end
  end

  // Pick the highest eligible queue
  for (genvar q = 0; q < 8; q++) begin : g_eligible
    assign packet_waiting[q] = (packets[q] != 8'd0);
    assign ends_on_tail[q]   = (packets[q] == 8'd1) && tail_eop[q];
    assign eligible[q]       = packet_waiting[q]
                               && !paused[q]
                               && !draining[q]
                               && (head_valid[q] || (chain_valid && (chain_queue == 3'(q))));
  end

  assign grant_open = (outstanding != 3'd4) && !port_reset;
  assign grant_any  = grant_open && (eligible != 8'd0);
  assign grant_fire = grant_any && !link_fire && !segment_any;

  always_comb begin
    grant_queue = 3'd0;
    for (int q = 0; q < 8; q++) begin
      if (eligible[q]) begin
        grant_queue = 3'(q);
      end
    end
  end

  assign grant_tail = ends_on_tail[grant_queue];

  for (genvar q = 0; q < 8; q++) begin : g_fire
    assign segment_hit[q] = segment_fire && (segment_queue == 3'(q));
    assign grant_hit[q]   = grant_fire && (grant_queue == 3'(q));
  end

  // Issue one command a cycle, enqueue links first
  assign other_queue = segment_any ? segment_queue : grant_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= link_fire || segment_fire || grant_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (link_fire) begin
      cmd_op    <= OP_LINK;
      cmd_queue <= qm_enq_queue;
      cmd_head  <= 1'b0;
      cmd_cell  <= tail[qm_enq_queue];
      cmd_next  <= qm_enq_cell;
      cmd_eop   <= qm_enq_eop;
      cmd_bytes <= qm_enq_bytes;
    end else if (segment_fire || grant_fire) begin
      cmd_op    <= segment_any ? OP_SEGMENT : OP_GRANT;
      cmd_queue <= other_queue;
      cmd_tag   <= tag_count;
      cmd_head  <= head_valid[other_queue];
      cmd_cell  <= head_cell[other_queue];
      cmd_next  <= tail[other_queue];
      cmd_eop   <= head_eop[other_queue];
      cmd_bytes <= head_bytes[other_queue];
    end
  end

  // Tail of each queue
  for (genvar q = 0; q < 8; q++) begin : g_tail
    logic       tail_clk;
    logic [7:0] tail_q;
    logic       tail_eop_q;

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (enq_hit[q]),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_q     <= qm_enq_cell;
      tail_eop_q <= qm_enq_eop;
    end

    assign tail[q]     = tail_q;
    assign tail_eop[q] = tail_eop_q;
  end

  // Head of each queue, from an enqueue or the newest report
  for (genvar q = 0; q < 8; q++) begin : g_head
    logic       head_load;
    logic       head_clk;
    logic [7:0] cell_q;
    logic       eop_q;
    logic [4:0] bytes_q;

    assign head_load = enq_head[q] || (rpt_head && rpt_hit[q]);

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (enq_head[q]) begin
        cell_q  <= qm_enq_cell;
        eop_q   <= qm_enq_eop;
        bytes_q <= qm_enq_bytes;
      end else begin
        cell_q  <= qm_rpt_next_cell;
        eop_q   <= qm_rpt_next_eop;
        bytes_q <= qm_rpt_next_bytes;
      end
    end

    assign head_cell[q]  = cell_q;
    assign head_eop[q]   = eop_q;
    assign head_bytes[q] = bytes_q;
  end

  // Update the control state of each queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      linkable     <= '0;
      head_valid   <= '0;
      newest_valid <= '0;
      draining     <= '0;
      handed       <= '0;
      walked       <= '0;
      for (int q = 0; q < 8; q++) begin
        cells[q]   <= '0;
        packets[q] <= '0;
      end
    end else begin
      for (int q = 0; q < 8; q++) begin
        // A grant or hand-over consumes the head after any report in the
        // same cycle, because that report came from an older grant.
        if (grant_hit[q] || segment_hit[q]) begin
          head_valid[q] <= 1'b0;
        end else if (enq_head[q] || (rpt_head && rpt_hit[q])) begin
          head_valid[q] <= 1'b1;
        end

        if (enq_hit[q]) begin
          linkable[q] <= 1'b1;
        end else if (segment_hit[q] || (grant_hit[q] && grant_tail)) begin
          linkable[q] <= 1'b0;
        end

        if (segment_hit[q]) begin
          packets[q] <= '0;
        end else if (enq_hit[q] && qm_enq_eop && !grant_hit[q]) begin
          packets[q] <= packets[q] + 8'd1;
        end else if (grant_hit[q] && !(enq_hit[q] && qm_enq_eop)) begin
          packets[q] <= packets[q] - 8'd1;
        end

        cells[q] <= cells[q]
                    + 9'(enq_hit[q])
                    - (rpt_hit[q] ? 9'(qm_rpt_cells) : 9'd0)
                    - (done_hit[q] ? rc_done_cells : 9'd0);

        if (grant_hit[q]) begin
          newest_valid[q] <= 1'b1;
        end else if (rpt_newest && rpt_hit[q]) begin
          newest_valid[q] <= 1'b0;
        end

        if (enq_marker && (qm_enq_queue == 3'(q))) begin
          draining[q] <= 1'b1;
        end else if (leave_hit[q]) begin
          draining[q] <= 1'b0;
        end

        if (segment_hit[q]) begin
          handed[q] <= 1'b1;
        end else if (leave_hit[q]) begin
          handed[q] <= 1'b0;
        end

        if (done_hit[q]) begin
          walked[q] <= 1'b1;
        end else if (leave_hit[q]) begin
          walked[q] <= 1'b0;
        end
      end
    end
  end

  // Tag and tail mark of the newest grant
  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      if (grant_hit[q]) begin
        newest_tag[q]  <= tag_count;
        newest_tail[q] <= grant_tail;
      end
    end
  end

  // Engine pointer, outstanding grants and tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      outstanding <= '0;
      tag_count   <= '0;
    end else begin
      if (grant_fire) begin
        chain_valid <= !grant_tail;
      end else if (segment_fire && (chain_queue == segment_queue)) begin
        chain_valid <= 1'b0;
      end

      if (grant_fire && !qm_rpt_valid) begin
        outstanding <= outstanding + 3'd1;
      end else if (qm_rpt_valid && !grant_fire) begin
        outstanding <= outstanding - 3'd1;
      end

      if (grant_fire) begin
        tag_count <= tag_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fire) begin
      chain_queue <= grant_queue;
    end
  end

  // Leave drain once the segment is walked and the pause has ended. Waiting
  // for the walk keeps the old segment out of the depth count of new cells.
  assign leave_ready = draining & handed & walked & ~paused;
  assign leave_any   = (leave_ready != 8'd0);

  always_comb begin
    leave_pick = 3'd0;
    for (int q = 0; q < 8; q++) begin
      if (leave_ready[q]) begin
        leave_pick = 3'(q);
      end
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_leave
    assign leave_hit[q] = leave_any && (leave_pick == 3'(q));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_valid <= 1'b0;
    end else begin
      leave_valid <= leave_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave_queue <= '0;
    end else if (leave_any) begin
      leave_queue <= leave_pick;
    end
  end

  // Depth for the registers
  for (genvar q = 0; q < 8; q++) begin : g_depth
    assign depth[9*q +: 9] = cells[q];
  end

  // Protocol invariants
  assert property (@(posedge clk) disable iff (!rst_n)
    outstanding <= 3'd4);

  assert property (@(posedge clk) disable iff (!rst_n)
    (32'(link_fire) + 32'(segment_fire) + 32'(grant_fire)) <= 1);

  assert property (@(posedge clk) disable iff (!rst_n)
    !link_fire || linkable[qm_enq_queue]);

  assert property (@(posedge clk) disable iff (!rst_n)
    (head_valid & ~linkable) == 8'd0);

  assert property (@(posedge clk) disable iff (!rst_n)
    !chain_valid || linkable[chain_queue]);

  assert property (@(posedge clk) disable iff (!rst_n)
    !qm_rpt_valid || (outstanding != 3'd0));

  assert property (@(posedge clk) disable iff (!rst_n)
    !qm_enq_valid || !draining[qm_enq_queue]);

  for (genvar q = 0; q < 8; q++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      linkable[q] || !packet_waiting[q]);
  end

endmodule
