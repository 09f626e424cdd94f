// MAC receive driver

module mac_rx_agent
  import bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         valid,
  output logic [127:0] data,
  output logic         sop,
  output logic         eop,
  output logic [15:0]  bv,
  output logic         err
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAM = 16 + PORT;

  rx_beat_t current;
  bit current_valid;
  bit from_urgent;
  bit tainted;
  bit unsure_frame;
  int gap;

  task automatic drive();
    valid <= current_valid;
    data <= current_valid ? current.data : '0;
    sop <= current_valid && current.sop;
    eop <= current_valid && current.eop;
    bv <= current_valid ? current.bv : '0;
    err <= current_valid && current.err;
  endtask

  // Next beat: the rest of this frame, else an urgent frame, else the plan
  task automatic advance();
    if (current_valid && !current.eop) begin
      if (from_urgent && rx_urgent[PORT].size() != 0) begin
        current = rx_urgent[PORT].pop_front();
      end else if (!from_urgent && rx_plan[PORT].size() != 0) begin
        current = rx_plan[PORT].pop_front();
      end else begin
        fail($sformatf("mac_rx%0d: frame plan ends inside a frame", PORT));
        current_valid = 0;
      end
      return;
    end
    current_valid = 0;
    if (gap > 0) begin
      gap--;
      return;
    end
    if (rx_urgent[PORT].size() != 0) begin
      current = rx_urgent[PORT].pop_front();
      from_urgent = 1;
    end else begin
      if (rx_plan[PORT].size() == 0 && rx_stream[PORT]) begin
        rx_push_frame(PORT, random_range(STREAM, 64, rx_stream_max[PORT]));
      end
      if (rx_plan[PORT].size() == 0) begin
        return;
      end
      current = rx_plan[PORT].pop_front();
      from_urgent = 0;
    end
    current_valid = 1;
    tainted = 0;
    unsure_frame = 0;
    gap = rx_stream_gap[PORT];
  endtask

  // Skip what is left of the frame in progress
  task automatic abandon_frame();
    while (current_valid && !current.eop) begin
      if (from_urgent && rx_urgent[PORT].size() != 0) begin
        current = rx_urgent[PORT].pop_front();
      end else if (!from_urgent && rx_plan[PORT].size() != 0) begin
        current = rx_plan[PORT].pop_front();
      end else begin
        current_valid = 0;
      end
    end
    current_valid = 0;
    gap = 0;
  endtask

  function automatic void mark_frame_droppable(logic [31:0] frame);
    for (int index = rx_expected[PORT].size() - 1; index >= 0; index--) begin
      if (rx_expected[PORT][index].frame != frame) begin
        break;
      end
      rx_expected[PORT][index].droppable = 1;
    end
  endfunction

  // Record the beat that the design samples at this edge
  function automatic void sample();
    rx_expect_t entry;
    if (!current_valid) begin
      return;
    end
    if (!rst_n) begin
      tainted = 1;
      mark_frame_droppable(current.frame);
      return;
    end
    if (current.pfc && current.eop) begin
      rx_pfc_sent[PORT]++;
      rx_pfc_last_time[PORT] = $realtime;
    end
    if (!current.to_host || tainted) begin
      return;
    end
    if (rx_unsure[PORT] && !unsure_frame) begin
      unsure_frame = 1;
      mark_frame_droppable(current.frame);
    end
    entry.data = current.data;
    entry.bv = current.bv;
    entry.sop = current.sop;
    entry.eop = current.eop;
    entry.err = current.err;
    entry.droppable = unsure_frame;
    entry.frame = current.frame;
    entry.time_ps = longint'($realtime * 1000.0);
    rx_expected[PORT].push_back(entry);
    if (in_window(entry.time_ps)) begin
      rx_window_offered[PORT]++;
    end
  endfunction

  function automatic bit in_window(longint unsigned time_ps);
    return time_ps >= rx_window_start_ps && time_ps <= rx_window_end_ps;
  endfunction

  initial begin
    valid = 1'b0;
    data = '0;
    sop = 1'b0;
    eop = 1'b0;
    bv = '0;
    err = 1'b0;
    current = '0;
    current_valid = 0;
    from_urgent = 0;
    tainted = 0;
    unsure_frame = 0;
    gap = 0;
  end

  always @(posedge clk) begin
    rx_in_frame[PORT] = current_valid && !current.eop;
    if (in_window(longint'($realtime * 1000.0))) begin
      rx_window_cycles[PORT]++;
    end
    sample();
    advance();
    drive();
  end

  // Start a new frame in the first cycle after the port reset ends
  always @(posedge rst_n) begin
    abandon_frame();
    advance();
    drive();
  end

endmodule
