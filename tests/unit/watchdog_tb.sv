// Watchdog unit testbench

`timescale 1ns/1ps

module watchdog_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  paused = '0;
  logic [15:0] threshold = 16'd3;
  logic [7:0]  storm;
  logic        rec_valid;
  logic [2:0]  rec_queue;
  logic [15:0] rec_duration;

  watchdog dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .paused       (paused),
    .threshold    (threshold),
    .storm        (storm),
    .rec_valid    (rec_valid),
    .rec_queue    (rec_queue),
    .rec_duration (rec_duration)
  );

  always #0.588 clk = !clk;

  int unsigned seed;
  int          errors = 0;
  int          cycle = 0;
  bit          active = 1'b0;
  int          pause_rate = 3000;

  // Reference model
  int          prescaler = 0;
  int          count [8];
  bit          last [8];
  logic [7:0]  storm_expected = '0;
  int          ended [8][$];
  int          episodes = 0;
  int          records = 0;
  int          storms_seen = 0;
  int          last_record = -100;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Step the model and check the design after each edge
  always @(negedge clk) begin
    if (active) begin
      bit tick;
      cycle++;
      tick = (prescaler == 1023);
      prescaler = (prescaler + 1) % 1024;
      for (int q = 0; q < 8; q++) begin
        storm_expected[q] = paused[q] && (threshold != 0) && (count[q] >= int'(threshold));
        if (last[q] && !paused[q]) begin
          ended[q].push_back(count[q]);
          episodes++;
        end
        if (!paused[q]) begin
          count[q] = 0;
        end else if (tick && count[q] != 16'hffff) begin
          count[q]++;
        end
        last[q] = paused[q];
      end

      if (storm != storm_expected) begin
        fail($sformatf("storm %02x, expected %02x", storm, storm_expected));
      end
      if (storm != 0) begin
        storms_seen++;
      end

      if (rec_valid) begin
        int q;
        int position;
        q = int'(rec_queue);
        records++;
        if (cycle - last_record < 8) begin
          fail($sformatf("records %0d cycles apart", cycle - last_record));
        end
        last_record = cycle;
        position = -1;
        for (int i = 0; i < ended[q].size(); i++) begin
          if (position < 0 && ended[q][i] == int'(rec_duration)) begin
            position = i;
          end
        end
        if (position < 0) begin
          fail($sformatf("record of queue %0d with duration %0d matches no episode", q, rec_duration));
        end else begin
          repeat (position + 1) void'(ended[q].pop_front());
          if (position > 0) begin
            $display("note: %0d records of queue %0d replaced by a newer one", position, q);
          end
        end
      end
    end
  end

  task automatic check_all_recorded();
    for (int q = 0; q < 8; q++) begin
      if (ended[q].size() != 0) begin
        fail($sformatf("queue %0d has %0d episodes without a record", q, ended[q].size()));
      end
    end
  endtask

  // Change inputs just after the falling edge, once the model has stepped
  task automatic settle();
    @(negedge clk);
    #0.1;
  endtask

  // Random pauses on each priority
  task automatic random_pauses(int cycles);
    repeat (cycles) begin
      settle();
      // Draw into a variable, because the simulator may hoist a call out of
      // an unrolled loop
      for (int q = 0; q < 8; q++) begin
        int unsigned draw;
        draw = $urandom;
        if ((draw % pause_rate) == 0) begin
          paused[q] = !paused[q];
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("watchdog_tb: seed %0d", seed);

    repeat (4) settle();
    rst_n = 1'b1;
    active = 1'b1;

    $display("random pauses, threshold 3");
    random_pauses(60000);

    $display("all pauses end together");
    paused = 8'hff;
    repeat (5000) settle();
    paused = 8'h00;
    repeat (100) settle();

    $display("threshold 0 disables the storm flags");
    threshold = 16'd0;
    paused = 8'h81;
    repeat (6000) settle();
    paused = 8'h00;
    threshold = 16'd1;

    check_all_recorded();

    // Eight queues with pauses this short end more episodes than one record
    // every eight cycles can carry, so unsent records are replaced here.
    $display("short pauses, threshold 1");
    pause_rate = 20;
    random_pauses(20000);
    pause_rate = 3000;
    paused = 8'h00;
    repeat (200) settle();

    $display("episodes %0d, records %0d, cycles with a storm %0d", episodes, records, storms_seen);
    if (storms_seen == 0) begin
      fail("no storm was flagged");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
