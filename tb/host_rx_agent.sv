// Host receive monitor

module host_rx_agent
  import bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  input  logic [127:0] data,
  input  logic         sop,
  input  logic         eop,
  input  logic [15:0]  bv,
  input  logic         err
);

  timeunit 1ns;
  timeprecision 1ps;

  bit in_frame;
  bit frame_droppable;
  logic [31:0] frame;
  int reset_edges;

  function automatic string where();
    return $sformatf("host_rx%0d", PORT);
  endfunction

  function automatic bit beat_matches(rx_expect_t entry);
    return entry.bv == bv && entry.sop == sop && entry.eop == eop && entry.err == err
        && ((entry.data ^ data) & byte_mask(bv)) == '0;
  endfunction

  // Drop what is left of one expected frame
  function automatic void drop_frame(logic [31:0] victim);
    while (rx_expected[PORT].size() != 0 && rx_expected[PORT][0].frame == victim) begin
      void'(rx_expected[PORT].pop_front());
    end
  endfunction

  // Receive latency: the edge that launched the beat on host_rx less the edge that sampled it at mac_rx
  function automatic void check_latency(rx_expect_t entry);
    real launched;
    real latency;
    real bound;
    launched = $realtime - core_period;
    latency = launched - real'(entry.time_ps) / 1000.0;
    bound = 3.0 * PORT_PERIOD + 6.0 * core_period + 0.001;
    if (latency > rx_latency_max) begin
      rx_latency_max = latency;
    end
    if (latency > bound) begin
      fail($sformatf("%s: receive latency %0.3f ns above %0.3f ns", where(), latency, bound));
    end
    if (entry.time_ps >= rx_window_start_ps && entry.time_ps <= rx_window_end_ps) begin
      rx_window_delivered[PORT]++;
    end
  endfunction

  function automatic void accept(rx_expect_t entry);
    check_latency(entry);
    void'(rx_expected[PORT].pop_front());
    if (eop) begin
      rx_frames_delivered[PORT]++;
      in_frame = 0;
    end
  endfunction

  // First beat of a frame: find its frame among the expected ones
  function automatic void start_frame();
    while (rx_expected[PORT].size() != 0) begin
      rx_expect_t head;
      head = rx_expected[PORT][0];
      if (head.sop && beat_matches(head)) begin
        in_frame = 1;
        frame = head.frame;
        frame_droppable = head.droppable;
        accept(head);
        return;
      end
      if (!head.droppable) begin
        fail($sformatf("%s: frame start does not match the next expected frame %h", where(), head.frame));
        drop_frame(head.frame);
        return;
      end
      rx_frames_skipped[PORT]++;
      drop_frame(head.frame);
    end
    fail($sformatf("%s: frame start with no frame expected", where()));
  endfunction

  function automatic void continue_frame();
    rx_expect_t head;
    bit cut_beat;
    cut_beat = eop && err && data == '0 && bv == 16'h0001;
    if (rx_expected[PORT].size() != 0 && rx_expected[PORT][0].frame == frame && beat_matches(rx_expected[PORT][0])) begin
      accept(rx_expected[PORT][0]);
      return;
    end
    if (rx_expected[PORT].size() != 0 && rx_expected[PORT][0].frame == frame && rx_expected[PORT][0].droppable) begin
      frame_droppable = 1;
    end
    if (cut_beat && frame_droppable) begin
      rx_frames_cut[PORT]++;
      drop_frame(frame);
      in_frame = 0;
      return;
    end
    fail($sformatf("%s: beat does not match expected frame %h (droppable %0b)", where(), frame, frame_droppable));
    drop_frame(frame);
    in_frame = 0;
  endfunction

  initial begin
    in_frame = 0;
    frame_droppable = 0;
    frame = '0;
    reset_edges = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 2 && valid) begin
        fail($sformatf("%s: valid during core reset", where()));
      end
      in_frame = 0;
    end else begin
      reset_edges = 0;
      if (valid) begin

        // Stream format
        if (!bv_contiguous(bv) || (!eop && bv != 16'hFFFF)) begin
          fail($sformatf("%s: bv %h with eop %0b", where(), bv, eop));
        end
        if (err && !eop) begin
          fail($sformatf("%s: err without eop", where()));
        end
        if (sop && is_pfc_start(data)) begin
          fail($sformatf("%s: a PFC frame reached the host", where()));
        end

        if (!in_frame) begin
          if (!sop) begin
            fail($sformatf("%s: beat without sop outside a frame", where()));
          end else begin
            start_frame();
          end
        end else if (sop) begin
          fail($sformatf("%s: sop inside frame %h", where(), frame));
          in_frame = 0;
          start_frame();
        end else begin
          continue_frame();
        end
      end
    end
  end

endmodule
