// Reclaim controller

module reclaim_controller (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Control from the top registers
  input  logic              reclaim_enable,
  input  logic              storm_irq_enable,
  input  logic              reclaim_irq_enable,
  input  logic              irq_clear,
  input  logic              start_irq_enable,
  input  logic              start_clear,

  // Storm flags, queues indexed by 8 x port + priority
  input  logic [63:0]       storm,

  // Victim from the selector
  input  logic              victim_valid,
  input  logic [5:0]        victim_queue,

  // Drain commands to the ingress of each port
  output logic [7:0]        drain_valid,
  output logic [2:0]        drain_queue,

  // Walk completions from the link units
  input  logic [7:0]        done_valid,
  input  logic [7:0][2:0]   done_queue,
  input  logic [7:0][8:0]   done_cells,
  input  logic [7:0][8:0]   done_packets,

  // Drain exits from the partitions
  input  logic [7:0]        leave_valid,
  input  logic [7:0][2:0]   leave_queue,

  // Candidate state for the selector
  output logic [63:0]       drain_mask,
  output logic [7:0]        port_busy,

  // Status and interrupt
  output logic              storm_pending,
  output logic              reclaim_done,
  output logic              storm_started,
  output logic [15:0]       reclaim_count,
  output logic              last_valid,
  output logic [2:0]        last_port,
  output logic [2:0]        last_queue,
  output logic [8:0]        last_cells,
  output logic [8:0]        last_packets,
  output logic              host_irq
);

  logic       accept;
  logic [2:0] victim_port;
  logic       any_done;
  logic [2:0] done_port;
  logic [3:0] done_count;
  logic       stats_enable;
  logic       stats_clk;

  // Check the victim against the current flags
  // The selector works from flags a few cycles old, so a storm that ended or
  // a disable that arrived meanwhile must still stop the drain here.
  assign victim_port = victim_queue[5:3];
  assign accept = victim_valid & storm[victim_queue] & ~drain_mask[victim_queue] & ~port_busy[victim_port] & reclaim_enable;

  // Send the drain command to the victim's port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        drain_valid[p] <= accept && victim_port == 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_queue <= '0;
    end else if (accept) begin
      drain_queue <= victim_queue[2:0];
    end
  end

  // Mask the queue until it leaves drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_mask <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (leave_valid[p]) begin
          drain_mask[{3'(p), leave_queue[p]}] <= 1'b0;
        end
      end
      if (accept) begin
        drain_mask[victim_queue] <= 1'b1;
      end
    end
  end

  // Hold the port until its walk completes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_busy <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (accept && victim_port == 3'(p)) begin
          port_busy[p] <= 1'b1;
        end else if (done_valid[p]) begin
          port_busy[p] <= 1'b0;
        end
      end
    end
  end

  // Pick the completion to record
  // Completions on several ports in one cycle all count, and the highest
  // port number is recorded as the last reclaim.
  always_comb begin
    any_done = 1'b0;
    done_port = '0;
    done_count = '0;
    for (int p = 0; p < 8; p++) begin
      if (done_valid[p]) begin
        any_done = 1'b1;
        done_port = 3'(p);
      end
      done_count = done_count + 4'(done_valid[p]);
    end
  end

  // Record completed reclaims
  assign stats_enable = any_done | ~rst_n;

  clock_gate u_stats_gate (
    .clk         (clk),
    .enable      (stats_enable),
    .test_enable (scan_en),
    .gated_clk   (stats_clk)
  );

  always_ff @(posedge stats_clk) begin
    if (!rst_n) begin
      reclaim_count <= '0;
      last_valid <= 1'b0;
      last_port <= '0;
      last_queue <= '0;
      last_cells <= '0;
      last_packets <= '0;
    end else begin
      reclaim_count <= reclaim_count + 16'(done_count);
      last_valid <= 1'b1;
      last_port <= done_port;
      last_queue <= done_queue[done_port];
      last_cells <= done_cells[done_port];
      last_packets <= done_packets[done_port];
    end
  end

  // Raise the interrupt level
  // A storm start is the storm set leaving empty, seen against the registered
  // level, and it wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      storm_pending <= 1'b0;
      reclaim_done <= 1'b0;
      storm_started <= 1'b0;
      host_irq <= 1'b0;
    end else begin
      storm_pending <= |storm;
      if (any_done) begin
        reclaim_done <= 1'b1;
      end else if (irq_clear) begin
        reclaim_done <= 1'b0;
      end
      if ((|storm) && !storm_pending) begin
        storm_started <= 1'b1;
      end else if (start_clear) begin
        storm_started <= 1'b0;
      end
      host_irq <= (storm_pending & storm_irq_enable) | (reclaim_done & reclaim_irq_enable) | (storm_started & start_irq_enable);
    end
  end

endmodule
