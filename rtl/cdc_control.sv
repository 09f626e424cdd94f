// Control word crossing

module cdc_control #(
  parameter int               WIDTH       = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // Source side (ring domain). src_rst_n is the destination's reset
  // synchronized to src_clk, not the ring reset, so that a ring reset alone
  // keeps the register.
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_write,
  input  logic [WIDTH-1:0] src_write_data,
  output logic [WIDTH-1:0] src_value,
  output logic             src_ready,

  // Destination side
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_value
);

  logic             pending;
  logic             request;
  logic [WIDTH-1:0] held_value;
  logic             acknowledge_sync;
  logic             source_idle;
  logic             send;

  logic             request_sync;
  logic             acknowledge;
  logic             capture;

  // Take writes from the first source cycle after reset
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_ready <= 1'b0;
    end else begin
      src_ready <= 1'b1;
    end
  end

  // Hold the written value for read back
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_value <= RESET_VALUE;
    end else if (src_write) begin
      src_value <= src_write_data;
    end
  end

  // Send the latest value once the previous transfer is acknowledged
  sync_2ff u_acknowledge_sync (
    .clk      (src_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign source_idle = (request == acknowledge_sync);
  assign send        = source_idle && pending && !src_write;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (src_write) begin
        pending <= 1'b1;
      end else if (send) begin
        pending <= 1'b0;
      end
      if (send) begin
        request <= !request;
      end
    end
  end

  // The held value stays still while a request is in flight
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      held_value <= RESET_VALUE;
    end else if (send) begin
      held_value <= src_value;
    end
  end

  // Take the held value on each new request
  sync_2ff u_request_sync (
    .clk      (dst_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture = (request_sync != acknowledge);

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_value   <= RESET_VALUE;
    end else if (capture) begin
      acknowledge <= request_sync;
      dst_value   <= held_value;
    end
  end

endmodule
