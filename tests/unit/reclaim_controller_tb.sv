// Reclaim controller unit bench

`timescale 1ns/1ps

module reclaim_controller_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic              reclaim_enable;
  logic              storm_irq_enable;
  logic              reclaim_irq_enable;
  logic              irq_clear;
  logic [63:0]       storm;
  logic              victim_valid;
  logic [5:0]        victim_queue;
  logic [7:0]        drain_valid;
  logic [2:0]        drain_queue;
  logic [7:0]        done_valid;
  logic [7:0][2:0]   done_queue;
  logic [7:0][8:0]   done_cells;
  logic [7:0][8:0]   done_packets;
  logic [7:0]        leave_valid;
  logic [7:0][2:0]   leave_queue;
  logic [63:0]       drain_mask;
  logic [7:0]        port_busy;
  logic              storm_pending;
  logic              reclaim_done;
  logic [15:0]       reclaim_count;
  logic              last_valid;
  logic [2:0]        last_port;
  logic [2:0]        last_queue;
  logic [8:0]        last_cells;
  logic [8:0]        last_packets;
  logic              host_irq;

  int errors = 0;
  int drains_seen = 0;

  always #0.588 clk = ~clk;

  reclaim_controller u_dut (.*, .clk(clk), .rst_n(rst_n), .scan_en(1'b0));

  task automatic check(input logic condition, input string label);
    if (!condition) begin
      $display("FAIL %s", label);
      errors++;
    end else begin
      $display("ok   %s", label);
    end
  endtask

  // Count drain pulses
  always @(posedge clk) begin
    if (rst_n && |drain_valid) begin
      drains_seen++;
    end
  end

  task automatic offer(input int queue);
    @(negedge clk);
    victim_valid = 1'b1;
    victim_queue = 6'(queue);
    @(negedge clk);
    victim_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic complete(input int port, input int queue, input int cells, input int packets);
    @(negedge clk);
    done_valid[port] = 1'b1;
    done_queue[port] = 3'(queue);
    done_cells[port] = 9'(cells);
    done_packets[port] = 9'(packets);
    @(negedge clk);
    done_valid = '0;
  endtask

  task automatic leave(input int port, input int queue);
    @(negedge clk);
    leave_valid[port] = 1'b1;
    leave_queue[port] = 3'(queue);
    @(negedge clk);
    leave_valid = '0;
  endtask

  initial begin
    reclaim_enable = 1'b1;
    storm_irq_enable = 1'b0;
    reclaim_irq_enable = 1'b0;
    irq_clear = 1'b0;
    storm = '0;
    victim_valid = 1'b0;
    victim_queue = '0;
    done_valid = '0;
    done_queue = '0;
    done_cells = '0;
    done_packets = '0;
    leave_valid = '0;
    leave_queue = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!host_irq && !storm_pending && !reclaim_done && reclaim_count == 0 && !last_valid, "reset values");

    // Drain port 2 queue 3
    $display("phase 1: one reclaim");
    storm[19] = 1'b1;
    @(negedge clk);
    victim_valid = 1'b1;
    victim_queue = 6'd19;
    @(posedge clk);
    #0.1;
    victim_valid = 1'b0;
    check(drain_valid == 8'b0000_0100 && drain_queue == 3'd3, "drain command to port 2 queue 3");
    check(drain_mask[19] && port_busy == 8'b0000_0100, "mask and busy set");
    repeat (2) @(negedge clk);
    check(drain_valid == 0 && drains_seen == 1, "drain is one pulse");
    check(storm_pending, "storm pending");

    // A second victim on the busy port is refused
    offer(18);
    check(drains_seen == 1 && !drain_mask[18], "second victim on a busy port refused");
    offer(19);
    check(drains_seen == 1, "masked victim refused");
    storm[18] = 1'b0;
    offer(45);
    check(drains_seen == 1, "victim without storm refused");

    complete(2, 3, 37, 5);
    @(negedge clk);
    check(port_busy == 0 && drain_mask[19], "port freed at done, mask kept");
    check(reclaim_count == 1 && last_valid && last_port == 2 && last_queue == 3, "reclaim recorded");
    check(last_cells == 37 && last_packets == 5, "last cells and packets");
    check(reclaim_done && !host_irq, "reclaim done without interrupt");

    leave(2, 3);
    @(negedge clk);
    check(drain_mask == 0, "mask cleared at leave");

    // Interrupt enables and clear
    $display("phase 2: interrupt");
    reclaim_irq_enable = 1'b1;
    repeat (2) @(negedge clk);
    check(host_irq, "reclaim interrupt");
    irq_clear = 1'b1;
    @(negedge clk);
    irq_clear = 1'b0;
    repeat (2) @(negedge clk);
    check(!reclaim_done && !host_irq, "reclaim done cleared");
    storm_irq_enable = 1'b1;
    repeat (3) @(negedge clk);
    check(host_irq, "storm interrupt");
    storm = '0;
    repeat (3) @(negedge clk);
    check(!host_irq && !storm_pending, "storm interrupt ends with the storm");

    // Two ports drain at once and complete together
    $display("phase 3: two ports");
    storm[5] = 1'b1;
    storm[62] = 1'b1;
    offer(5);
    offer(62);
    @(negedge clk);
    check(drains_seen == 3 && port_busy == 8'b1000_0001, "both ports draining");
    @(negedge clk);
    done_valid = 8'b1000_0001;
    done_queue[0] = 3'd5;
    done_queue[7] = 3'd6;
    done_cells[0] = 9'd10;
    done_cells[7] = 9'd256;
    done_packets[0] = 9'd1;
    done_packets[7] = 9'd128;
    @(negedge clk);
    done_valid = '0;
    @(negedge clk);
    check(reclaim_count == 3 && port_busy == 0, "both completions counted");
    check(last_port == 7 && last_queue == 6 && last_cells == 256 && last_packets == 128, "highest port recorded");

    // Disabled reclaim refuses victims
    reclaim_enable = 1'b0;
    storm[33] = 1'b1;
    offer(33);
    check(drains_seen == 3, "disabled reclaim refuses");

    if (errors == 0) begin
      $display("PASS reclaim_controller");
    end else begin
      $display("FAIL reclaim_controller: %0d errors", errors);
    end
    $finish;
  end

endmodule
