// Status snapshot crossing

module cdc_status #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             scan_en,

  // Source side
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_value,

  // Destination side (ring domain). dst_rst_n is the source's reset
  // synchronized to dst_clk.
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_value
);

  logic             request;
  logic             acknowledge_sync;
  logic             sample;
  logic             held_clk;
  logic [WIDTH-1:0] held_value;

  logic             request_sync;
  logic             acknowledge;
  logic             capture;
  logic             copy_enable;
  logic             copy_clk;

  // Take a new snapshot whenever the last one was acknowledged
  sync_2ff u_acknowledge_sync (
    .clk      (src_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign sample = (request == acknowledge_sync);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (sample) begin
      request <= !request;
    end
  end

  clock_gate u_held_gate (
    .clk         (src_clk),
    .enable      (sample),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_value <= src_value;
  end

  // Copy the snapshot on each new request
  sync_2ff u_request_sync (
    .clk      (dst_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture     = (request_sync != acknowledge);
  assign copy_enable = capture || !dst_rst_n;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= request_sync;
    end
  end

  clock_gate u_copy_gate (
    .clk         (dst_clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!dst_rst_n) begin
      dst_value <= RESET_VALUE;
    end else begin
      dst_value <= held_value;
    end
  end

endmodule
