// Partition datapath unit test

`timescale 1ns/1ps

module port_datapath_tb;

  parameter int DEPTH = 8;

  localparam real CORE_HALF = 0.588;
  localparam real PORT_HALF = 0.640;
  localparam real LATENCY_LIMIT = 3.0 * 1.280 + 5.0 * 1.176;

  logic core_clk = 1'b0;
  logic port_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_port_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(PORT_HALF) port_clk = !port_clk;
  always #4.0 ring_clk = !ring_clk;

  logic         cell_valid = 1'b0;
  logic [127:0] cell_data = '0;
  logic         cell_half = 1'b0;
  logic         cell_sop = 1'b0;
  logic         cell_eop = 1'b0;
  logic [4:0]   cell_bytes = '0;
  logic         cell_credit;

  logic         hrx_valid;
  logic [127:0] hrx_data;
  logic         hrx_sop;
  logic         hrx_eop;
  logic [15:0]  hrx_bv;
  logic         hrx_err;

  logic         mac_tx_valid;
  logic         mac_tx_ready = 1'b1;
  logic [127:0] mac_tx_data;
  logic         mac_tx_sop;
  logic         mac_tx_eop;
  logic [15:0]  mac_tx_bv;
  logic         mac_tx_err;

  logic         mac_rx_valid = 1'b0;
  logic [127:0] mac_rx_data = '0;
  logic         mac_rx_sop = 1'b0;
  logic         mac_rx_eop = 1'b0;
  logic [15:0]  mac_rx_bv = '0;
  logic         mac_rx_err = 1'b0;

  mesquite_port #(
    .CROSSING_DEPTH (DEPTH)
  ) dut (
    .core_clk          (core_clk),
    .port_clk          (port_clk),
    .ring_clk          (ring_clk),
    .rst_core_n        (rst_core_n),
    .rst_port_n        (rst_port_n),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (),
    .cell_valid        (cell_valid),
    .cell_data         (cell_data),
    .cell_half         (cell_half),
    .cell_sop          (cell_sop),
    .cell_eop          (cell_eop),
    .cell_bytes        (cell_bytes),
    .cell_credit       (cell_credit),
    .qm_enq_valid      (1'b0),
    .qm_enq_drain      (1'b0),
    .qm_enq_queue      (3'd0),
    .qm_enq_cell       (8'd0),
    .qm_enq_eop        (1'b0),
    .qm_enq_bytes      (5'd0),
    .qm_rpt_valid      (1'b0),
    .qm_rpt_queue      (3'd0),
    .qm_rpt_tag        (3'd0),
    .qm_rpt_next_cell  (8'd0),
    .qm_rpt_next_eop   (1'b0),
    .qm_rpt_next_bytes (5'd0),
    .qm_rpt_cells      (8'd0),
    .qm_cmd_valid      (),
    .qm_cmd_op         (),
    .qm_cmd_queue      (),
    .qm_cmd_tag        (),
    .qm_cmd_head       (),
    .qm_cmd_cell       (),
    .qm_cmd_next       (),
    .qm_cmd_eop        (),
    .qm_cmd_bytes      (),
    .rc_leave_valid    (),
    .rc_leave_queue    (),
    .rc_done_valid     (1'b0),
    .rc_done_queue     (3'd0),
    .rc_done_cells     (9'd0),
    .hrx_valid         (hrx_valid),
    .hrx_data          (hrx_data),
    .hrx_sop           (hrx_sop),
    .hrx_eop           (hrx_eop),
    .hrx_bv            (hrx_bv),
    .hrx_err           (hrx_err),
    .wd_rec_valid      (),
    .wd_rec_queue      (),
    .wd_rec_duration   (),
    .wd_storm          (),
    .mac_tx_valid      (mac_tx_valid),
    .mac_tx_ready      (mac_tx_ready),
    .mac_tx_data       (mac_tx_data),
    .mac_tx_sop        (mac_tx_sop),
    .mac_tx_eop        (mac_tx_eop),
    .mac_tx_bv         (mac_tx_bv),
    .mac_tx_err        (mac_tx_err),
    .mac_rx_valid      (mac_rx_valid),
    .mac_rx_data       (mac_rx_data),
    .mac_rx_sop        (mac_rx_sop),
    .mac_rx_eop        (mac_rx_eop),
    .mac_rx_bv         (mac_rx_bv),
    .mac_rx_err        (mac_rx_err),
    .ring_in_valid     (1'b0),
    .ring_in_data      (16'd0),
    .ring_out_valid    (),
    .ring_out_data     ()
  );

  int errors = 0;
  bit resets_on = 1'b0;

  function automatic logic [127:0] beat_pattern(int id, int index);
    return {32'(id * 32'h9E3779B1 + index), 32'(index * 40503) ^ 32'(id), 32'(index), 32'(id)};
  endfunction

  function automatic logic [15:0] byte_mask(int count);
    return 16'((17'd1 << count) - 17'd1);
  endfunction

  // ---------------------------------------------------------------
  // Receive stimulus

  typedef enum int {NORMAL, PFC_GOOD, PFC_ERRORED, PFC_SHORT} frame_kind_t;

  typedef struct {
    int          id;
    int          beats;
    int          last_bytes;
    bit          err;
  } rx_frame_t;

  rx_frame_t    rx_expected[$];
  int           rx_next_id = 1;
  int           rx_gap_percent = 30;
  bit           rx_enable = 1'b0;
  int           rx_frames_sent = 0;
  int           rx_pfc_applied = 0;
  int           rx_pfc_dropped = 0;
  real          rx_sop_time[int];

  // Current frame being driven
  frame_kind_t  rx_kind;
  int           rx_id;
  int           rx_beats;
  int           rx_last_bytes;
  bit           rx_err;
  int           rx_index = -1;
  logic [7:0]   pfc_enable;
  logic [15:0]  pfc_time [8];
  int           forced_kind = -1;

  // Pause reference: loads reach the timers three port edges after the
  // last beat is driven (pin register, parser, timer)
  int           ref_timer [8];
  bit           load_pipe [3];
  logic [7:0]   enable_pipe [3];
  logic [15:0]  time_pipe [3][8];

  task automatic start_rx_frame();
    int pick;
    pick = (forced_kind >= 0) ? forced_kind : $urandom_range(0, 9);
    rx_err = 1'b0;
    if (forced_kind < 0) begin
      rx_kind = (pick < 6) ? NORMAL : (pick < 8) ? PFC_GOOD : (pick == 8) ? PFC_ERRORED : PFC_SHORT;
    end else begin
      rx_kind = frame_kind_t'(forced_kind);
    end
    rx_id = rx_next_id;
    rx_next_id++;
    case (rx_kind)
      NORMAL: begin
        rx_beats = $urandom_range(1, 20);
        rx_last_bytes = $urandom_range(1, 16);
        rx_err = $urandom_range(0, 9) == 0;
      end
      PFC_GOOD, PFC_ERRORED: begin
        rx_beats = ($urandom_range(0, 3) == 0) ? 3 : 4;
        rx_last_bytes = (rx_beats == 3) ? $urandom_range(2, 16) : 16;
        rx_err = rx_kind == PFC_ERRORED;
      end
      default: begin
        rx_beats = $urandom_range(1, 3);
        rx_last_bytes = (rx_beats == 3) ? 1 : $urandom_range(1, 16);
      end
    endcase
    pfc_enable = 8'($urandom);
    for (int i = 0; i < 8; i++) begin
      pfc_time[i] = 16'($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 60));
    end
    rx_index = 0;
  endtask

  function automatic logic [127:0] rx_beat(int index);
    logic [127:0] data;
    if (rx_kind == NORMAL) begin
      return beat_pattern(rx_id, index);
    end
    data = beat_pattern(rx_id, index);
    if (index == 0) begin
      data[47:0] = 48'h01_00_00_C2_80_01;
      data[127:96] = 32'h01_01_08_88;
    end else if (index == 1) begin
      data[15:0] = {pfc_enable, 8'h00};
      for (int i = 0; i < 7; i++) begin
        data[16*i+16 +: 16] = {pfc_time[i][7:0], pfc_time[i][15:8]};
      end
    end else if (index == 2) begin
      data[15:0] = {pfc_time[7][7:0], pfc_time[7][15:8]};
    end
    return data;
  endfunction

  always @(posedge port_clk) begin
    bit           last;
    bit           applied;

    // Apply matured pause loads after counting down
    applied = load_pipe[2];
    for (int i = 0; i < 8; i++) begin
      if (!rst_port_n) begin
        ref_timer[i] = 0;
      end else if (applied && enable_pipe[2][i]) begin
        ref_timer[i] = 4 * int'(time_pipe[2][i]);
      end else if (ref_timer[i] != 0) begin
        ref_timer[i]--;
      end
    end
    load_pipe[2] = load_pipe[1];
    enable_pipe[2] = enable_pipe[1];
    time_pipe[2] = time_pipe[1];
    load_pipe[1] = load_pipe[0];
    enable_pipe[1] = enable_pipe[0];
    time_pipe[1] = time_pipe[0];
    load_pipe[0] = 1'b0;

    mac_rx_valid <= 1'b0;
    if (rx_enable && rx_index < 0 && $urandom_range(0, 99) >= rx_gap_percent) begin
      start_rx_frame();
    end
    if (rx_index >= 0 && ($urandom_range(0, 99) >= rx_gap_percent / 3 || rx_gap_percent == 0)) begin
      last = rx_index == rx_beats - 1;
      mac_rx_valid <= 1'b1;
      mac_rx_data <= rx_beat(rx_index);
      mac_rx_sop <= rx_index == 0;
      mac_rx_eop <= last;
      mac_rx_bv <= last ? byte_mask(rx_last_bytes) : 16'hFFFF;
      mac_rx_err <= last && rx_err;
      if (rx_index == 0 && rx_kind == NORMAL) begin
        rx_sop_time[rx_id] = $realtime;
        rx_expected.push_back('{rx_id, rx_beats, rx_last_bytes, rx_err});
      end
      if (last) begin
        if (rx_kind == NORMAL) begin
          rx_frames_sent++;
        end else if (rx_kind == PFC_GOOD && !(rx_beats == 3 && rx_last_bytes < 2)) begin
          rx_pfc_applied++;
          load_pipe[0] = 1'b1;
          enable_pipe[0] = pfc_enable;
          for (int i = 0; i < 8; i++) begin
            time_pipe[0][i] = pfc_time[i];
          end
        end else begin
          rx_pfc_dropped++;
        end
        rx_index = -1;
      end else begin
        rx_index++;
      end
    end
  end

  // Check the paused vector against the reference, between edges
  always @(negedge port_clk) begin
    if (rst_port_n && !resets_on) begin
      for (int i = 0; i < 8; i++) begin
        if (dut.paused[i] != (ref_timer[i] != 0)) begin
          errors++;
          if (errors < 10) begin
            $display("FAIL paused[%0d] = %0d, reference timer %0d at %0t", i, dut.paused[i], ref_timer[i], $realtime);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Receive checker

  int  hrx_id = -1;
  int  hrx_index;
  int  hrx_beats;
  int  hrx_last_bytes;
  bit  hrx_last_err;
  int  hrx_frames = 0;
  int  hrx_closed = 0;
  real latency_max = 0.0;

  always @(posedge core_clk) begin
    rx_frame_t frame;
    logic [15:0] bv;
    real latency;
    if (rst_core_n && hrx_valid) begin
      if (hrx_sop) begin
        if (hrx_id >= 0) begin
          errors++;
          $display("FAIL hrx sop inside frame %0d", hrx_id);
        end
        frame.id = -1;
        while (rx_expected.size() > 0) begin
          frame = rx_expected.pop_front();
          if (frame.id == int'(hrx_data[31:0]) || !resets_on) begin
            break;
          end
        end
        if (frame.id != int'(hrx_data[31:0])) begin
          errors++;
          $display("FAIL hrx frame %0d, expected %0d", hrx_data[31:0], frame.id);
        end
        hrx_id = frame.id;
        hrx_index = 0;
        hrx_beats = frame.beats;
        hrx_last_bytes = frame.last_bytes;
        hrx_last_err = frame.err;
        latency = $realtime - rx_sop_time[frame.id] - 2.0 * CORE_HALF;
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end

      if (hrx_id < 0) begin
        errors++;
        $display("FAIL hrx beat outside a frame at %0t", $realtime);
      end else if (resets_on && hrx_err && hrx_eop && !hrx_sop && hrx_data == '0 && hrx_bv == 16'h0001) begin
        hrx_closed++;
        hrx_id = -1;
      end else begin
        bv = (hrx_index == hrx_beats - 1) ? byte_mask(hrx_last_bytes) : 16'hFFFF;
        if (hrx_data != beat_pattern(hrx_id, hrx_index) || hrx_bv != bv
            || hrx_eop != (hrx_index == hrx_beats - 1)
            || hrx_err != (hrx_eop && hrx_last_err)) begin
          errors++;
          $display("FAIL hrx frame %0d beat %0d: data %h bv %h eop %0d err %0d", hrx_id, hrx_index, hrx_data, hrx_bv, hrx_eop, hrx_err);
        end
        if (hrx_eop) begin
          hrx_frames++;
          hrx_id = -1;
        end
        hrx_index++;
      end
    end
  end

  // ---------------------------------------------------------------
  // Transmit read engine model

  int  tx_lengths[int];
  int  tx_next_id = 1000000;
  int  tx_cur_id = -1;
  int  tx_cur_length;
  int  tx_cur_beat;
  int  tx_fixed_length = 0;
  bit  tx_enable = 1'b0;
  int  credits;
  logic [1:0] credit_pipe;
  logic [1:0] column_reset_n = '0;

  // The column has a reset synchronizer of its own
  always @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      column_reset_n <= '0;
    end else begin
      column_reset_n <= {column_reset_n[0], 1'b1};
    end
  end

  always @(posedge core_clk) begin
    int cells;
    int cell_index;
    int cell_bytes_valid;
    if (!column_reset_n[1]) begin
      credits = 8;
      credit_pipe = '0;
      cell_valid <= 1'b0;
      tx_cur_id = -1;
    end else begin
      // The column registers the credit pin, then counts it
      if (credit_pipe[1]) begin
        credits++;
      end
      credit_pipe = {credit_pipe[0], cell_credit};

      cell_valid <= 1'b0;
      if (tx_cur_id < 0 && tx_enable) begin
        tx_cur_id = tx_next_id;
        tx_next_id++;
        tx_cur_length = (tx_fixed_length != 0) ? tx_fixed_length
                      : ($urandom_range(0, 3) == 0) ? 32 * $urandom_range(2, 6) + $urandom_range(1, 16)
                      : $urandom_range(64, 400);
        tx_lengths[tx_cur_id] = tx_cur_length;
        tx_cur_beat = 0;
      end
      if (tx_cur_id >= 0 && credits > 0) begin
        cells = (tx_cur_length + 31) / 32;
        cell_index = tx_cur_beat / 2;
        cell_bytes_valid = (cell_index == cells - 1) ? tx_cur_length - 32 * cell_index : 32;
        cell_valid <= 1'b1;
        cell_data <= beat_pattern(tx_cur_id, tx_cur_beat);
        cell_half <= tx_cur_beat[0];
        cell_sop <= cell_index == 0;
        cell_eop <= cell_index == cells - 1;
        cell_bytes <= 5'(cell_bytes_valid - 1);
        credits--;
        tx_cur_beat++;
        if (tx_cur_beat == 2 * cells) begin
          tx_cur_id = -1;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // MAC transmit checker

  int  mac_id = -1;
  int  mac_last_id = 999999;
  int  mac_index;
  int  mac_beats;
  int  mac_length;
  int  mac_packets = 0;
  int  mac_closed = 0;
  int  mac_transfers = 0;
  int  port_cycles = 0;
  bit  measure = 1'b0;
  int  ready_percent = 100;

  always @(posedge port_clk) begin
    logic [15:0] bv;
    if (!rst_port_n) begin
      mac_id = -1;
      mac_tx_ready <= 1'b1;
    end else begin
      if (measure) begin
        port_cycles++;
      end
      if (mac_tx_valid && mac_tx_ready) begin
        if (measure) begin
          mac_transfers++;
        end
        if (mac_tx_sop) begin
          if (mac_id >= 0) begin
            errors++;
            $display("FAIL mac_tx sop inside packet %0d", mac_id);
          end
          mac_id = int'(mac_tx_data[31:0]);
          if (!tx_lengths.exists(mac_id) || (!resets_on && mac_id != mac_last_id + 1)) begin
            errors++;
            $display("FAIL mac_tx packet %0d after %0d", mac_id, mac_last_id);
          end
          mac_last_id = mac_id;
          mac_length = tx_lengths[mac_id];
          mac_beats = (mac_length + 15) / 16;
          mac_index = 0;
        end
        if (mac_id < 0) begin
          errors++;
          $display("FAIL mac_tx beat outside a packet at %0t", $realtime);
        end else if (resets_on && mac_tx_err && mac_tx_eop && !mac_tx_sop && mac_tx_data == '0 && mac_tx_bv == 16'h0001) begin
          mac_closed++;
          mac_id = -1;
        end else begin
          bv = (mac_index == mac_beats - 1) ? byte_mask(mac_length - 16 * (mac_beats - 1)) : 16'hFFFF;
          if (mac_tx_data != beat_pattern(mac_id, mac_index) || mac_tx_bv != bv || mac_tx_err
              || mac_tx_eop != (mac_index == mac_beats - 1)) begin
            errors++;
            $display("FAIL mac_tx packet %0d beat %0d: bv %h eop %0d err %0d", mac_id, mac_index, mac_tx_bv, mac_tx_eop, mac_tx_err);
          end
          if (mac_tx_eop) begin
            mac_packets++;
            mac_id = -1;
          end
          mac_index++;
        end
      end
      mac_tx_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // A held beat must not change until taken
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  always @(posedge port_clk) begin
    if (rst_port_n && held_valid && (!mac_tx_valid || mac_tx_data != held_data)) begin
      errors++;
      $display("FAIL mac_tx beat changed before it was taken at %0t", $realtime);
    end
    held_valid <= rst_port_n && mac_tx_valid && !mac_tx_ready;
    held_data <= mac_tx_data;
  end

  // ---------------------------------------------------------------
  // Sequence

  task automatic drain(int cycles);
    rx_enable = 1'b0;
    tx_enable = 1'b0;
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic check_equal(string name, int actual, int expected);
    if (actual != expected) begin
      errors++;
      $display("FAIL %s = %0d, expected %0d", name, actual, expected);
    end
  endtask

  int frames_before;
  int sent_before;

  initial begin
    $display("port_datapath_tb: depth %0d", DEPTH);
    repeat (5) @(posedge port_clk);
    rst_core_n = 1'b1;
    rst_port_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // No control output may be unknown once reset has acted
    if ($isunknown({cell_credit, hrx_valid, hrx_sop, hrx_eop, hrx_bv, hrx_err,
                    mac_tx_valid, mac_tx_sop, mac_tx_eop, mac_tx_bv, mac_tx_err})) begin
      errors++;
      $display("FAIL unknown control output after reset");
    end

    // Mixed receive frames and transmit packets with random MAC stalls
    $display("phase 1: random traffic");
    ready_percent = 70;
    rx_enable = 1'b1;
    tx_enable = 1'b1;
    repeat (6000) @(posedge core_clk);
    drain(300);
    $display("  hrx frames %0d of %0d, mac packets %0d, max receive latency %0.3f ns (limit %0.3f)",
             hrx_frames, rx_frames_sent, mac_packets, latency_max, LATENCY_LIMIT);
    check_equal("hrx frames", hrx_frames, rx_frames_sent);
    check_equal("rx_frames", int'(dut.rx_frames), rx_frames_sent);
    check_equal("rx_pfc", int'(dut.rx_pfc), rx_pfc_applied);
    check_equal("rx_pfc_dropped", int'(dut.rx_pfc_dropped), rx_pfc_dropped);
    check_equal("tx_packets", int'(dut.tx_packets), mac_packets);
    check_equal("mac packets", mac_packets, tx_next_id - 1000000);
    if (latency_max > LATENCY_LIMIT) begin
      errors++;
      $display("FAIL receive latency above the limit");
    end
    $display("  pfc applied %0d, dropped %0d", rx_pfc_applied, rx_pfc_dropped);

    // Full rate in both directions
    $display("phase 2: full rate");
    ready_percent = 100;
    rx_gap_percent = 0;
    forced_kind = NORMAL;
    tx_fixed_length = 256;
    rx_enable = 1'b1;
    tx_enable = 1'b1;
    repeat (200) @(posedge port_clk);
    measure = 1'b1;
    repeat (2000) @(posedge port_clk);
    measure = 1'b0;
    $display("  %0d mac_tx beats in %0d port cycles", mac_transfers, port_cycles);
    if (mac_transfers < port_cycles - 2) begin
      errors++;
      $display("FAIL transmit below full rate");
    end
    drain(300);
    check_equal("hrx frames", hrx_frames, rx_frames_sent);
    tx_fixed_length = 0;
    forced_kind = -1;
    rx_gap_percent = 30;

    // Port reset in mid-traffic
    $display("phase 3: port reset in mid-traffic");
    resets_on = 1'b1;
    ready_percent = 80;
    rx_enable = 1'b1;
    tx_enable = 1'b1;
    repeat (500) @(posedge core_clk);
    wait (hrx_id >= 0 && hrx_beats - hrx_index > 4 && mac_id >= 0);
    @(posedge port_clk);
    rst_port_n <= 1'b0;
    repeat (12) @(posedge port_clk);
    rst_port_n <= 1'b1;
    repeat (1500) @(posedge core_clk);
    $display("  hrx frames closed %0d, mac packets %0d", hrx_closed, mac_packets);
    if (hrx_closed == 0) begin
      errors++;
      $display("FAIL no closing beat on hrx after the port reset");
    end

    // Core reset in mid-traffic
    $display("phase 4: core reset in mid-traffic");
    ready_percent = 100;
    repeat (200) @(posedge core_clk);
    wait (mac_id >= 0 && mac_beats - mac_index > 6);
    @(posedge core_clk);
    rst_core_n <= 1'b0;
    repeat (12) @(posedge core_clk);
    rst_core_n <= 1'b1;
    hrx_id = -1;
    repeat (1500) @(posedge core_clk);
    $display("  mac packets closed %0d", mac_closed);
    drain(400);
    resets_on = 1'b0;

    // Clean traffic after both resets
    $display("phase 5: traffic after resets");
    rx_expected.delete();
    frames_before = hrx_frames;
    sent_before = rx_frames_sent;
    mac_last_id = tx_next_id - 1;
    rx_enable = 1'b1;
    tx_enable = 1'b1;
    ready_percent = 90;
    repeat (3000) @(posedge core_clk);
    drain(400);
    $display("  hrx frames %0d, mac packets %0d", hrx_frames, mac_packets);
    check_equal("hrx frames after resets", hrx_frames - frames_before, rx_frames_sent - sent_before);
    if (mac_closed == 0) begin
      errors++;
      $display("FAIL no closing beat on mac_tx after the core reset");
    end

    if (errors == 0) begin
      $display("PASS port_datapath_tb depth %0d", DEPTH);
    end else begin
      $display("FAIL port_datapath_tb depth %0d: %0d errors", DEPTH, errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL port_datapath_tb: watchdog");
    $finish;
  end

endmodule
