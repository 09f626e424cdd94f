// Register ring master

module ring_agent
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NODES = 9;

  longint unsigned edge_count;
  ring_request_t sending;
  bit send_data;
  bit have_header;
  logic [15:0] header;
  longint unsigned header_edge;
  longint unsigned release_edge;
  int reset_edges;

  function automatic logic [15:0] header_of(ring_request_t request);
    return {request.write, 1'b0, request.hop, 2'b00, request.addr};
  endfunction

  // Drive the next beat: the data word of a started frame, else a new header
  task automatic drive_next();
    if (send_data) begin
      in_valid <= 1'b1;
      in_data <= sending.data;
      send_data = 0;
    end else if (ring_pending.size() != 0) begin
      ring_flight_t flight;
      sending = ring_pending.pop_front();
      flight.request = sending;
      flight.entry_edge = edge_count + 1;
      flight.may_drop = flight.entry_edge <= release_edge + 2;
      ring_flight.push_back(flight);
      in_valid <= 1'b1;
      in_data <= header_of(sending);
      send_data = 1;
    end else begin
      in_valid <= 1'b0;
      in_data <= '0;
    end
  endtask

  // Lose every frame in flight
  function automatic void lose_flights();
    while (ring_flight.size() != 0) begin
      ring_flight_t flight;
      flight = ring_flight.pop_front();
      ring_result[int'(flight.request.tag)] = '0;
      ring_lost[int'(flight.request.tag)] = 1;
    end
  endfunction

  function automatic logic [15:0] expected_header(ring_request_t request);
    logic done;
    logic [3:0] hop;
    done = !request.unserved && request.hop < NODES;
    hop = done ? 4'd0 : request.hop - 4'(NODES);
    return {request.write, done, hop, 2'b00, request.addr};
  endfunction

  // Match a frame on ring_out with the oldest frame sent
  function automatic void complete(logic [15:0] word);
    ring_flight_t flight;
    ring_request_t request;
    logic [15:0] expect_header;

    // A header that entered while the top node was still in reset may have been dropped whole.
    // Such a frame is matched only by its header and its exact transit time, because reads of
    // one register at different hops leave the ring with the same header.
    while (ring_flight.size() != 0 && ring_flight[0].may_drop
           && !(header == expected_header(ring_flight[0].request) && header_edge - ring_flight[0].entry_edge == 2 * NODES)) begin
      flight = ring_flight.pop_front();
      ring_result[int'(flight.request.tag)] = '0;
      ring_lost[int'(flight.request.tag)] = 1;
    end
    if (ring_flight.size() == 0) begin
      fail($sformatf("ring: frame %h %h left the ring with none in flight", header, word));
      return;
    end

    flight = ring_flight.pop_front();
    request = flight.request;
    expect_header = expected_header(request);
    if (header != expect_header) begin
      fail($sformatf("ring: header %h returned for hop %0d address %h, expected %h%s", header, request.hop, request.addr, expect_header,
                     request.unserved ? " (not to be served)" : ""));
    end
    if (header_edge - flight.entry_edge != 2 * NODES) begin
      fail($sformatf("ring: frame took %0d ring cycles", header_edge - flight.entry_edge));
    end
    if ((request.write || !expect_header[14]) && word != request.data) begin
      fail($sformatf("ring: data word changed from %h to %h", request.data, word));
    end
    ring_result[int'(request.tag)] = word;
  endfunction

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    edge_count = 0;
    sending = '0;
    send_data = 0;
    have_header = 0;
    header = '0;
    header_edge = 0;
    release_edge = 0;
    reset_edges = 0;
  end

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 3 && out_valid) begin
        fail("ring: ring_out valid during ring reset");
      end
      have_header = 0;
      send_data = 0;
      lose_flights();
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      reset_edges = 0;

      // Collect frames leaving the ring
      if (have_header) begin
        if (!out_valid) begin
          fail("ring: data word missing after a header");
        end else begin
          complete(out_data);
        end
        have_header = 0;
      end else if (out_valid) begin
        header = out_data;
        header_edge = edge_count;
        have_header = 1;
      end

      drive_next();
    end
  end

  // Send a frame in the first cycle after the ring reset ends
  always @(posedge rst_n) begin
    release_edge = edge_count;
    drive_next();
  end

endmodule
