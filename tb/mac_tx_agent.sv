// MAC transmit model and scoreboard

module mac_tx_agent
  import bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_core_n,
  input  logic         valid,
  output logic         ready,
  input  logic [127:0] data,
  input  logic         sop,
  input  logic         eop,
  input  logic [15:0]  bv,
  input  logic         err,
  input  logic         core_rst_recent
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAM = 8 + PORT;

  tx_packet_t packet;
  bit in_packet;
  int beat;
  int beats;
  bit waiting;
  logic [127:0] held_data;
  logic [15:0] held_bv;
  logic [2:0] held_flags;
  bit dropped_last;
  int reset_edges;
  int core_reset_edges;

  function automatic string where();
    return $sformatf("mac_tx%0d", PORT);
  endfunction

  // Find the packet that a start beat belongs to
  function automatic bit claim(logic [31:0] id);
    int queue;
    int skipped;
    queue = id_queue(id);
    skipped = 0;
    if (id_port(id) != PORT) begin
      fail($sformatf("%s: packet id %h belongs to another port", where(), id));
      return 0;
    end
    while (expected[PORT][queue].size() != 0) begin
      if (expected[PORT][queue][0].id == id) begin
        packet = expected[PORT][queue].pop_front();
        skipped_packets[PORT] += skipped;
        return 1;
      end
      if (!expected[PORT][queue][0].may_drop) begin
        fail($sformatf("%s: packet %h sent before %h of queue %0d, which may not be lost", where(), id, expected[PORT][queue][0].id, queue));
        return 0;
      end
      void'(expected[PORT][queue].pop_front());
      skipped++;
    end

    // The port side learns of a core reset through its synchronizer, so a packet whose first beat was already
    // crossing may still start in the first port cycles of the reset
    if (!rst_core_n && core_reset_edges <= 8) begin
      for (int index = 0; index < reset_window[PORT][queue].size(); index++) begin
        if (reset_window[PORT][queue][index].id == id) begin
          packet = reset_window[PORT][queue][index];
          reset_window[PORT][queue].delete(index);
          return 1;
        end
      end
    end
    fail($sformatf("%s: packet %h of queue %0d was never offered or was sent twice", where(), id, queue));
    return 0;
  endfunction

  initial begin
    ready = 1'b0;
    in_packet = 0;
    beat = 0;
    beats = 0;
    waiting = 0;
    dropped_last = 0;
    reset_edges = 0;
    core_reset_edges = 0;
    packet = '0;
    held_data = '0;
    held_bv = '0;
    held_flags = '0;
  end

  always @(posedge clk) begin
    bit next_ready;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;

    // Port reset: the packet in flight is lost and valid must be low
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 2 && valid) begin
        fail($sformatf("%s: valid during port reset", where()));
      end
      if (in_packet) begin
        cut_packets[PORT]++;
      end
      in_packet = 0;
      waiting = 0;
    end else begin
      reset_edges = 0;

      // A beat that was offered and not taken must hold
      if (waiting) begin
        if (!valid) begin
          fail($sformatf("%s: valid dropped before the beat was taken", where()));
        end else if (data != held_data || bv != held_bv || {sop, eop, err} != held_flags) begin
          fail($sformatf("%s: beat changed before it was taken", where()));
        end
      end

      // No gap inside a packet at full rate
      if (check_no_gaps && in_packet && !valid && ready) begin
        tx_gaps_seen[PORT]++;
        fail($sformatf("%s: valid low inside packet %h", where(), packet.id));
      end

      // Measure over the steady window
      if (measure_on) begin
        if (host_packets_done[PORT] - mac_packets_done[PORT] >= 2) begin
          measure_cycles[PORT]++;
          if (valid && ready) begin
            measure_beats[PORT]++;
          end
        end else begin
          measure_skipped[PORT]++;
        end
      end

      if (valid && ready) begin
        waiting = 0;
        mac_beat[PORT]++;
        if (ready_mode[PORT] == READY_BEATS && ready_beats[PORT] > 0) begin
          ready_beats[PORT]--;
        end
        if (beat_log_on[PORT]) begin
          beat_log[PORT].push_back({data, bv, sop, eop, err});
        end
        if (!in_packet && core_reset_edges > 8) begin
          fail($sformatf("%s: packet started while the core side is in reset", where()));
        end
        if (!in_packet) begin
          if (!sop) begin
            fail($sformatf("%s: beat without sop outside a packet", where()));
          end else if (err && eop) begin
            fail($sformatf("%s: packet cut at its first beat", where()));
          end else if (claim(data[31:0])) begin
            in_packet = 1;
            mac_beat[PORT] = 0;
            beat = 0;
            beats = beats_of(int'(packet.length));
            mac_starts[PORT][id_queue(packet.id)]++;
            if (order_log_on[PORT]) begin
              order_log[PORT].push_back(id_queue(packet.id));
            end
          end
        end else if (sop) begin
          fail($sformatf("%s: sop inside packet %h", where(), packet.id));
        end

        if (in_packet) begin
          if (err && eop && beat != 0) begin
            // Cut by a core reset: data 0, bv 0x0001
            if (!(allow_cut[PORT] && core_rst_recent)) begin
              fail($sformatf("%s: packet %h cut with err outside a core reset", where(), packet.id));
            end
            if (data != '0 || bv != 16'h0001) begin
              fail($sformatf("%s: cut beat has data %h bv %h", where(), data, bv));
            end
            ended_with_err[PORT]++;
            mac_packets_done[PORT]++;
            in_packet = 0;
          end else begin
            if (err) begin
              fail($sformatf("%s: err on beat %0d of packet %h", where(), beat, packet.id));
            end
            if (bv != beat_bv(int'(packet.length), beat)) begin
              fail($sformatf("%s: bv %h on beat %0d of packet %h (%0d bytes)", where(), bv, beat, packet.id, packet.length));
            end
            if (((data ^ tx_beat_data(packet.id, int'(packet.length), beat)) & byte_mask(bv)) != '0) begin
              fail($sformatf("%s: data wrong on beat %0d of packet %h", where(), beat, packet.id));
            end
            if (eop != (beat == beats - 1)) begin
              fail($sformatf("%s: eop %0b on beat %0d of %0d, packet %h", where(), eop, beat, beats, packet.id));
            end
            beat++;
            if (eop || beat == beats) begin
              delivered_cells[PORT][packet.group] += cells_of(int'(packet.length));
              mac_packets_done[PORT]++;
              in_packet = 0;
            end
          end
        end
      end else if (valid) begin
        waiting = 1;
        held_data = data;
        held_bv = bv;
        held_flags = {sop, eop, err};
      end else begin
        waiting = 0;
      end
    end

    mac_in_packet[PORT] = in_packet;

    // Ready for the next cycle
    case (ready_mode[PORT])
      READY_STALL: next_ready = 0;
      READY_DROPS: next_ready = dropped_last || random_range(STREAM, 0, 999) >= ready_drop_permille[PORT];
      READY_BEATS: next_ready = ready_beats[PORT] > 0;
      default: next_ready = 1;
    endcase
    dropped_last = !next_ready;
    ready <= next_ready;
  end

endmodule
