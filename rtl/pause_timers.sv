// PFC pause timers

module pause_timers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Frame to apply, priority i in pause_time[16*i +: 16]
  input  logic         apply,
  input  logic [7:0]   class_enable,
  input  logic [127:0] pause_time,

  // Priority i paused while its timer is not zero
  output logic [7:0]   paused
);

  for (genvar i = 0; i < 8; i++) begin : g_timer
    logic        load;
    logic        timer_enable;
    logic        timer_clk;
    logic [17:0] timer;
    logic [17:0] timer_next;
    logic        active;

    assign load = apply && class_enable[i];

    // A quantum is four port cycles
    always_comb begin
      if (load) begin
        timer_next = {pause_time[16*i +: 16], 2'b00};
      end else if (active) begin
        timer_next = timer - 18'd1;
      end else begin
        timer_next = timer;
      end
    end

    // Clock the timer only while it loads, counts or resets
    assign timer_enable = load || active || !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (timer_enable),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    // Register paused from the next count, so it equals timer != 0 and
    // feeds the core-domain synchronizer from a flop.
    always_ff @(posedge timer_clk) begin
      if (!rst_n) begin
        timer <= '0;
        active <= 1'b0;
      end else begin
        timer <= timer_next;
        active <= timer_next != '0;
      end
    end

    assign paused[i] = active;
  end

endmodule
