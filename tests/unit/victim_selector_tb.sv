// Victim selector unit bench

`timescale 1ns/1ps

module victim_selector_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [7:0]        rec_valid;
  logic [7:0][2:0]   rec_queue;
  logic [7:0][15:0]  rec_duration;
  logic              read_enable;
  logic [6:0]        read_address;
  logic [63:0]       read_data;
  logic [63:0][2:0]  slot_ptr;
  logic [63:0]       slot_full;

  logic [63:0]       storm;
  logic [63:0]       drain_mask;
  logic [7:0]        port_busy;
  logic              reclaim_enable;
  logic              victim_valid;
  logic [5:0]        victim_queue;

  int errors = 0;
  int history [64][$];

  always #0.588 clk = ~clk;

  history_writer u_history (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .rec_valid    (rec_valid),
    .rec_queue    (rec_queue),
    .rec_duration (rec_duration),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .slot_ptr     (slot_ptr),
    .slot_full    (slot_full)
  );

  victim_selector u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .storm          (storm),
    .drain_mask     (drain_mask),
    .port_busy      (port_busy),
    .reclaim_enable (reclaim_enable),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .slot_ptr       (slot_ptr),
    .slot_full      (slot_full),
    .victim_valid   (victim_valid),
    .victim_queue   (victim_queue)
  );

  // Send one record on every port that has one, eight cycles apart
  task automatic send_round(input logic [7:0] ports, input logic [7:0][2:0] queues,
                            input logic [7:0][15:0] durations);
    @(negedge clk);
    rec_valid = ports;
    rec_queue = queues;
    rec_duration = durations;
    for (int p = 0; p < 8; p++) begin
      if (ports[p]) begin
        history[8 * p + queues[p]].push_back(durations[p]);
        if (history[8 * p + queues[p]].size() > 8) begin
          void'(history[8 * p + queues[p]].pop_front());
        end
      end
    end
    @(negedge clk);
    rec_valid = '0;
    repeat (7) @(negedge clk);
  endtask

  function automatic int history_sum(int q);
    int sum = 0;
    for (int i = 0; i < history[q].size(); i++) begin
      sum += history[q][i];
    end
    return sum;
  endfunction

  // Expected winner among the current candidates
  function automatic int expected_victim();
    int best = -1;
    int best_sum = -1;
    for (int q = 0; q < 64; q++) begin
      if (storm[q] && !drain_mask[q] && !port_busy[q / 8] && reclaim_enable) begin
        if (history_sum(q) > best_sum) begin
          best = q;
          best_sum = history_sum(q);
        end
      end
    end
    return best;
  endfunction

  // Wait for a victim, check it, and drain it as the controller would
  task automatic expect_victim(input string label);
    int expected = expected_victim();
    int waited = 0;
    while (!victim_valid && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (expected < 0) begin
      $display("FAIL %s: victim %0d with no candidate", label, victim_queue);
      errors++;
    end else if (!victim_valid) begin
      $display("FAIL %s: no victim, expected %0d", label, expected);
      errors++;
    end else if (int'(victim_queue) != expected) begin
      $display("FAIL %s: victim %0d (sum %0d), expected %0d (sum %0d)", label, victim_queue,
               history_sum(victim_queue), expected, history_sum(expected));
      errors++;
    end else begin
      $display("ok   %s: victim %0d, sum %0d, after %0d cycles", label, victim_queue,
               history_sum(victim_queue), waited);
    end
    drain_mask[victim_queue] = 1'b1;
    port_busy[victim_queue / 8] = 1'b1;
    @(negedge clk);
  endtask

  task automatic expect_quiet(input int cycles, input string label);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (victim_valid) begin
        $display("FAIL %s: unexpected victim %0d", label, victim_queue);
        errors++;
      end
    end
    $display("ok   %s: quiet for %0d cycles", label, cycles);
  endtask

  initial begin
    logic [7:0][2:0]  queues;
    logic [7:0][15:0] durations;

    rec_valid = '0;
    rec_queue = '0;
    rec_duration = '0;
    storm = '0;
    drain_mask = '0;
    port_busy = '0;
    reclaim_enable = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Storm on queues with no history at all
    $display("phase 1: no history written");
    storm[13] = 1'b1;
    storm[40] = 1'b1;
    expect_victim("empty history, lowest queue");
    expect_victim("empty history, second queue");
    storm = '0;
    drain_mask = '0;
    port_busy = '0;
    expect_quiet(20, "no storm");

    // Fill the history, some queues past eight episodes
    $display("phase 2: random history");
    for (int round = 0; round < 24; round++) begin
      for (int p = 0; p < 8; p++) begin
        queues[p] = 3'($urandom_range(0, 7));
        durations[p] = 16'($urandom_range(0, 65535));
      end
      send_round(8'($urandom), queues, durations);
    end

    for (int trial = 0; trial < 6; trial++) begin
      storm = {$urandom, $urandom} & {$urandom, $urandom};
      drain_mask = '0;
      port_busy = '0;
      for (int k = 0; k < 4 && expected_victim() >= 0; k++) begin
        expect_victim($sformatf("trial %0d pick %0d", trial, k));
      end
    end

    // Equal sums go to the lower queue number
    $display("phase 3: ties");
    storm = '0;
    drain_mask = '0;
    port_busy = '0;
    repeat (10) @(negedge clk);
    for (int round = 0; round < 8; round++) begin
      send_round(8'b1000_0100, {3'd5, 12'd0, 3'd1, 6'd0}, {16'd100, 64'd0, 16'd100, 32'd0});
    end
    storm[61] = 1'b1;
    storm[17] = 1'b1;
    if (history_sum(17) != 800 || history_sum(61) != 800) begin
      $display("FAIL tie setup: sums %0d and %0d", history_sum(17), history_sum(61));
      errors++;
    end
    expect_victim("tie between queues 17 and 61");

    // A change of the set during the walk restarts it
    $display("phase 4: set changes mid walk");
    storm = '0;
    drain_mask = '0;
    port_busy = '0;
    repeat (10) @(negedge clk);
    storm = 64'h00F0_0F00_F00F_000F;
    repeat (3) @(negedge clk);
    storm[61] = 1'b1;
    expect_victim("storm added mid walk");
    reclaim_enable = 1'b0;
    expect_quiet(60, "reclaim disabled");
    reclaim_enable = 1'b1;
    expect_victim("reclaim enabled again");

    repeat (10) @(negedge clk);
    if (errors == 0) begin
      $display("PASS victim_selector");
    end else begin
      $display("FAIL victim_selector: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL victim_selector: timeout");
    $finish;
  end

endmodule
