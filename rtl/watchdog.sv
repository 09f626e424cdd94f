// Pause watchdog

module watchdog (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  paused,
  input  logic [15:0] threshold,

  // Driven from flops: wire to the wd pins
  output logic [7:0]  storm,
  output logic        rec_valid,
  output logic [2:0]  rec_queue,
  output logic [15:0] rec_duration
);

  logic [9:0]  prescaler;
  logic        tick;
  logic [7:0]  paused_last;
  logic [7:0]  episode_end;
  logic [15:0] ended_duration [8];
  logic [7:0]  pending;
  logic [2:0]  spacing;
  logic [2:0]  next_queue;
  logic        send;
  logic [2:0]  send_queue;

  // Count core cycles in units of 1,024
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= '0;
    end else begin
      prescaler <= prescaler + 10'd1;
    end
  end

  assign tick = (prescaler == 10'h3ff);

  // Find the end of each pause episode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paused_last <= '0;
    end else begin
      paused_last <= paused;
    end
  end

  assign episode_end = paused_last & ~paused;

  // Time each episode and keep its duration until the record is sent
  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic [15:0] count;
    logic        count_enable;
    logic        count_clk;
    logic [15:0] ended;
    logic        ended_clk;

    assign count_enable = (tick && paused[q]) || episode_end[q] || !rst_n;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || !paused[q]) begin
        count <= '0;
      end else if (count != 16'hffff) begin
        count <= count + 16'd1;
      end
    end

    clock_gate u_ended_gate (
      .clk         (clk),
      .enable      (episode_end[q]),
      .test_enable (scan_en),
      .gated_clk   (ended_clk)
    );

    always_ff @(posedge ended_clk) begin
      ended <= count;
    end

    assign ended_duration[q] = ended;

    // Flag a storm while the count is at or above the threshold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        storm[q] <= 1'b0;
      end else begin
        storm[q] <= paused[q] && (threshold != 16'd0) && (count >= threshold);
      end
    end
  end

  // Queue records, a newer episode replacing an unsent one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (episode_end[q]) begin
          pending[q] <= 1'b1;
        end else if (send && (send_queue == 3'(q))) begin
          pending[q] <= 1'b0;
        end
      end
    end
  end

  // Pick the first pending queue at or after the rotating pointer
  always_comb begin
    send_queue = next_queue;
    for (int offset = 7; offset >= 0; offset--) begin
      if (pending[3'(next_queue + 3'(offset))]) begin
        send_queue = 3'(next_queue + 3'(offset));
      end
    end
  end

  assign send = (pending != 8'd0) && (spacing == 3'd0);

  // Send at most one record every eight cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing    <= '0;
      next_queue <= '0;
      rec_valid  <= 1'b0;
    end else begin
      rec_valid <= send;
      if (send) begin
        spacing    <= 3'd7;
        next_queue <= send_queue + 3'd1;
      end else if (spacing != 3'd0) begin
        spacing <= spacing - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rec_queue    <= send_queue;
      rec_duration <= ended_duration[send_queue];
    end
  end

endmodule
