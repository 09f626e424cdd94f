// Host transmit driver

module host_tx_agent
  import bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         valid,
  input  logic         ready,
  output logic [255:0] data,
  output logic         last,
  output logic [2:0]   queue,
  output logic [5:0]   bytes
);

  timeunit 1ns;
  timeprecision 1ps;

  tx_packet_t packet;
  bit active;
  int cell_index;
  int cells;
  longint unsigned last_done_cycle;
  bit withheld;

  function automatic logic [255:0] cell_data(tx_packet_t item, int index);
    return {tx_beat_data(item.id, int'(item.length), 2 * index + 1), tx_beat_data(item.id, int'(item.length), 2 * index)};
  endfunction

  // Present one cell of the current packet
  task automatic present();
    valid <= 1'b1;
    data <= cell_data(packet, cell_index);
    last <= cell_index == cells - 1;
    queue <= 3'(id_queue(packet.id));
    bytes <= 6'(int'(packet.length) - 32 * (cells - 1));
  endtask

  // Start the next packet of the plan, or a generated one
  task automatic take_next();
    int stream_queue;
    if (host_plan[PORT].size() == 0 && host_stream[PORT]) begin
      do begin
        stream_queue = random_range(PORT, 0, 7);
      end while (!host_stream_queues[PORT][stream_queue]);
      host_plan[PORT].push_back(new_packet(PORT, stream_queue, pick_length(PORT, host_stream_mix[PORT]), 0, int'(host_stream_group[PORT])));
    end
    if (host_plan[PORT].size() != 0 && host_plan[PORT][0].start_cycle <= core_cycle
        && last_done_cycle + host_plan[PORT][0].gap <= core_cycle) begin
      packet = host_plan[PORT].pop_front();
      packet.may_drop = lossy[PORT][id_queue(packet.id)];
      active = 1;
      cell_index = 0;
      cells = cells_of(int'(packet.length));
    end
  endtask

  initial begin
    valid = 1'b0;
    data = '0;
    last = 1'b0;
    queue = '0;
    bytes = '0;
    active = 0;
    cell_index = 0;
    cells = 0;
    last_done_cycle = 0;
    withheld = 0;
    packet = '0;
  end

  // Drop the offer at once when the core reset is asserted
  always @(negedge rst_n) begin
    valid <= 1'b0;
    active = 0;
    withheld = 0;
  end

  // Offer a beat in the first cycle after the reset ends
  always @(posedge rst_n) begin
    take_next();
    if (active) begin
      present();
    end
  end

  always @(posedge clk) begin
    bit new_beat;
    new_beat = 0;
    if (!rst_n) begin
      valid <= 1'b0;
      active = 0;
      withheld = 0;
      host_idle[PORT] = 1;

      // Restart the gap count, because a run that restarts its sections also sets core_cycle back to 0
      last_done_cycle = 0;
    end else begin

      // Record the beat taken at this edge
      if (valid && ready && active) begin
        accepted_cells[PORT][packet.group]++;
        host_accept_count[PORT]++;
        if (accept_log_on[PORT]) begin
          accept_log[PORT].push_back({64'(core_cycle), 3'(id_queue(packet.id)), packet.group, packet.id, 8'(cell_index), 1'(cell_index == cells - 1)});
        end
        cell_index++;
        new_beat = 1;
        if (cell_index == cells) begin
          expected[PORT][id_queue(packet.id)].push_back(packet);
          host_packets_done[PORT]++;
          last_done_cycle = core_cycle;
          active = 0;
        end
      end

      // Take the next packet
      if (!active) begin
        take_next();
        new_beat = active;
      end

      // With gaps on, withhold some beats until one cycle with ready high has passed. Ingress ready is low in the
      // cycle after every beat taken, so a gap of that cycle alone would cost nothing.
      if (active && new_beat && host_gap_permille[PORT] != 0 && random_range(24 + PORT, 0, 999) < host_gap_permille[PORT]) begin
        withheld = 1;
        host_gaps[PORT]++;
      end else if (withheld && ready) begin
        withheld = 0;
      end

      // Hold the beat until it is taken
      if (active && !withheld) begin
        present();
      end else begin
        valid <= 1'b0;
      end
      host_idle[PORT] = !active;
    end
  end

endmodule
