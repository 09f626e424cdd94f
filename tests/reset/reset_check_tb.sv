// Four-state reset check

module reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam real CORE_PERIOD = 1.176;
  localparam real PORT_PERIOD = 1.28;
  localparam real RING_PERIOD = 8.0;
  localparam real SCAN_PERIOD = 10.0;

  // Every reset is held for 12 ring cycles, beyond the 8 the interface asks.
  // The domain released last follows 40 ring cycles later, once the others
  // run. Releases fall between clock edges on purpose.
  localparam real RELEASE_NS = 12 * RING_PERIOD + 0.313;
  localparam real LAST_RELEASE_NS = RELEASE_NS + 40 * RING_PERIOD;

  // Register crossings settle within 16 ring cycles and the reset
  // synchronizers within 2 of their slowest clock. The free stores and the
  // history counts start from reset with no initialization walk. 64 ring
  // cycles pass before the first check.
  localparam real SETTLE_NS = 64 * RING_PERIOD;

  // The window spans four watchdog prescaler periods of 1,024 core cycles
  localparam int CHECK_CYCLES = 4096;

  // Clocks, resets and test pins
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic port_clk [PORTS];
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_port_n [PORTS] = '{default: 1'b0};
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  // Host streams
  logic         host_tx_valid [PORTS];
  logic         host_tx_ready [PORTS];
  logic [255:0] host_tx_data [PORTS];
  logic         host_tx_last [PORTS];
  logic [2:0]   host_tx_queue [PORTS];
  logic [5:0]   host_tx_bytes [PORTS];
  logic         host_rx_valid [PORTS];
  logic [127:0] host_rx_data [PORTS];
  logic         host_rx_sop [PORTS];
  logic         host_rx_eop [PORTS];
  logic [15:0]  host_rx_bv [PORTS];
  logic         host_rx_err [PORTS];
  logic         host_irq;

  // MAC streams
  logic         mac_tx_valid [PORTS];
  logic         mac_tx_ready [PORTS];
  logic [127:0] mac_tx_data [PORTS];
  logic         mac_tx_sop [PORTS];
  logic         mac_tx_eop [PORTS];
  logic [15:0]  mac_tx_bv [PORTS];
  logic         mac_tx_err [PORTS];
  logic         mac_rx_valid [PORTS];
  logic [127:0] mac_rx_data [PORTS];
  logic         mac_rx_sop [PORTS];
  logic         mac_rx_eop [PORTS];
  logic [15:0]  mac_rx_bv [PORTS];
  logic         mac_rx_err [PORTS];

  // Register ring
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  mesquite_top dut (
    .core_clk       (core_clk),
    .port_clk_0     (port_clk[0]),
    .port_clk_1     (port_clk[1]),
    .port_clk_2     (port_clk[2]),
    .port_clk_3     (port_clk[3]),
    .port_clk_4     (port_clk[4]),
    .port_clk_5     (port_clk[5]),
    .port_clk_6     (port_clk[6]),
    .port_clk_7     (port_clk[7]),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_port_n_0   (rst_port_n[0]),
    .rst_port_n_1   (rst_port_n[1]),
    .rst_port_n_2   (rst_port_n[2]),
    .rst_port_n_3   (rst_port_n[3]),
    .rst_port_n_4   (rst_port_n[4]),
    .rst_port_n_5   (rst_port_n[5]),
    .rst_port_n_6   (rst_port_n[6]),
    .rst_port_n_7   (rst_port_n[7]),
    .rst_ring_n     (rst_ring_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .host_tx0_valid (host_tx_valid[0]),
    .host_tx0_ready (host_tx_ready[0]),
    .host_tx0_data  (host_tx_data[0]),
    .host_tx0_last  (host_tx_last[0]),
    .host_tx0_queue (host_tx_queue[0]),
    .host_tx0_bytes (host_tx_bytes[0]),
    .host_tx1_valid (host_tx_valid[1]),
    .host_tx1_ready (host_tx_ready[1]),
    .host_tx1_data  (host_tx_data[1]),
    .host_tx1_last  (host_tx_last[1]),
    .host_tx1_queue (host_tx_queue[1]),
    .host_tx1_bytes (host_tx_bytes[1]),
    .host_tx2_valid (host_tx_valid[2]),
    .host_tx2_ready (host_tx_ready[2]),
    .host_tx2_data  (host_tx_data[2]),
    .host_tx2_last  (host_tx_last[2]),
    .host_tx2_queue (host_tx_queue[2]),
    .host_tx2_bytes (host_tx_bytes[2]),
    .host_tx3_valid (host_tx_valid[3]),
    .host_tx3_ready (host_tx_ready[3]),
    .host_tx3_data  (host_tx_data[3]),
    .host_tx3_last  (host_tx_last[3]),
    .host_tx3_queue (host_tx_queue[3]),
    .host_tx3_bytes (host_tx_bytes[3]),
    .host_tx4_valid (host_tx_valid[4]),
    .host_tx4_ready (host_tx_ready[4]),
    .host_tx4_data  (host_tx_data[4]),
    .host_tx4_last  (host_tx_last[4]),
    .host_tx4_queue (host_tx_queue[4]),
    .host_tx4_bytes (host_tx_bytes[4]),
    .host_tx5_valid (host_tx_valid[5]),
    .host_tx5_ready (host_tx_ready[5]),
    .host_tx5_data  (host_tx_data[5]),
    .host_tx5_last  (host_tx_last[5]),
    .host_tx5_queue (host_tx_queue[5]),
    .host_tx5_bytes (host_tx_bytes[5]),
    .host_tx6_valid (host_tx_valid[6]),
    .host_tx6_ready (host_tx_ready[6]),
    .host_tx6_data  (host_tx_data[6]),
    .host_tx6_last  (host_tx_last[6]),
    .host_tx6_queue (host_tx_queue[6]),
    .host_tx6_bytes (host_tx_bytes[6]),
    .host_tx7_valid (host_tx_valid[7]),
    .host_tx7_ready (host_tx_ready[7]),
    .host_tx7_data  (host_tx_data[7]),
    .host_tx7_last  (host_tx_last[7]),
    .host_tx7_queue (host_tx_queue[7]),
    .host_tx7_bytes (host_tx_bytes[7]),
    .host_rx0_valid (host_rx_valid[0]),
    .host_rx0_data  (host_rx_data[0]),
    .host_rx0_sop   (host_rx_sop[0]),
    .host_rx0_eop   (host_rx_eop[0]),
    .host_rx0_bv    (host_rx_bv[0]),
    .host_rx0_err   (host_rx_err[0]),
    .host_rx1_valid (host_rx_valid[1]),
    .host_rx1_data  (host_rx_data[1]),
    .host_rx1_sop   (host_rx_sop[1]),
    .host_rx1_eop   (host_rx_eop[1]),
    .host_rx1_bv    (host_rx_bv[1]),
    .host_rx1_err   (host_rx_err[1]),
    .host_rx2_valid (host_rx_valid[2]),
    .host_rx2_data  (host_rx_data[2]),
    .host_rx2_sop   (host_rx_sop[2]),
    .host_rx2_eop   (host_rx_eop[2]),
    .host_rx2_bv    (host_rx_bv[2]),
    .host_rx2_err   (host_rx_err[2]),
    .host_rx3_valid (host_rx_valid[3]),
    .host_rx3_data  (host_rx_data[3]),
    .host_rx3_sop   (host_rx_sop[3]),
    .host_rx3_eop   (host_rx_eop[3]),
    .host_rx3_bv    (host_rx_bv[3]),
    .host_rx3_err   (host_rx_err[3]),
    .host_rx4_valid (host_rx_valid[4]),
    .host_rx4_data  (host_rx_data[4]),
    .host_rx4_sop   (host_rx_sop[4]),
    .host_rx4_eop   (host_rx_eop[4]),
    .host_rx4_bv    (host_rx_bv[4]),
    .host_rx4_err   (host_rx_err[4]),
    .host_rx5_valid (host_rx_valid[5]),
    .host_rx5_data  (host_rx_data[5]),
    .host_rx5_sop   (host_rx_sop[5]),
    .host_rx5_eop   (host_rx_eop[5]),
    .host_rx5_bv    (host_rx_bv[5]),
    .host_rx5_err   (host_rx_err[5]),
    .host_rx6_valid (host_rx_valid[6]),
    .host_rx6_data  (host_rx_data[6]),
    .host_rx6_sop   (host_rx_sop[6]),
    .host_rx6_eop   (host_rx_eop[6]),
    .host_rx6_bv    (host_rx_bv[6]),
    .host_rx6_err   (host_rx_err[6]),
    .host_rx7_valid (host_rx_valid[7]),
    .host_rx7_data  (host_rx_data[7]),
    .host_rx7_sop   (host_rx_sop[7]),
    .host_rx7_eop   (host_rx_eop[7]),
    .host_rx7_bv    (host_rx_bv[7]),
    .host_rx7_err   (host_rx_err[7]),
    .host_irq       (host_irq),
    .mac_tx0_valid  (mac_tx_valid[0]),
    .mac_tx0_ready  (mac_tx_ready[0]),
    .mac_tx0_data   (mac_tx_data[0]),
    .mac_tx0_sop    (mac_tx_sop[0]),
    .mac_tx0_eop    (mac_tx_eop[0]),
    .mac_tx0_bv     (mac_tx_bv[0]),
    .mac_tx0_err    (mac_tx_err[0]),
    .mac_rx0_valid  (mac_rx_valid[0]),
    .mac_rx0_data   (mac_rx_data[0]),
    .mac_rx0_sop    (mac_rx_sop[0]),
    .mac_rx0_eop    (mac_rx_eop[0]),
    .mac_rx0_bv     (mac_rx_bv[0]),
    .mac_rx0_err    (mac_rx_err[0]),
    .mac_tx1_valid  (mac_tx_valid[1]),
    .mac_tx1_ready  (mac_tx_ready[1]),
    .mac_tx1_data   (mac_tx_data[1]),
    .mac_tx1_sop    (mac_tx_sop[1]),
    .mac_tx1_eop    (mac_tx_eop[1]),
    .mac_tx1_bv     (mac_tx_bv[1]),
    .mac_tx1_err    (mac_tx_err[1]),
    .mac_rx1_valid  (mac_rx_valid[1]),
    .mac_rx1_data   (mac_rx_data[1]),
    .mac_rx1_sop    (mac_rx_sop[1]),
    .mac_rx1_eop    (mac_rx_eop[1]),
    .mac_rx1_bv     (mac_rx_bv[1]),
    .mac_rx1_err    (mac_rx_err[1]),
    .mac_tx2_valid  (mac_tx_valid[2]),
    .mac_tx2_ready  (mac_tx_ready[2]),
    .mac_tx2_data   (mac_tx_data[2]),
    .mac_tx2_sop    (mac_tx_sop[2]),
    .mac_tx2_eop    (mac_tx_eop[2]),
    .mac_tx2_bv     (mac_tx_bv[2]),
    .mac_tx2_err    (mac_tx_err[2]),
    .mac_rx2_valid  (mac_rx_valid[2]),
    .mac_rx2_data   (mac_rx_data[2]),
    .mac_rx2_sop    (mac_rx_sop[2]),
    .mac_rx2_eop    (mac_rx_eop[2]),
    .mac_rx2_bv     (mac_rx_bv[2]),
    .mac_rx2_err    (mac_rx_err[2]),
    .mac_tx3_valid  (mac_tx_valid[3]),
    .mac_tx3_ready  (mac_tx_ready[3]),
    .mac_tx3_data   (mac_tx_data[3]),
    .mac_tx3_sop    (mac_tx_sop[3]),
    .mac_tx3_eop    (mac_tx_eop[3]),
    .mac_tx3_bv     (mac_tx_bv[3]),
    .mac_tx3_err    (mac_tx_err[3]),
    .mac_rx3_valid  (mac_rx_valid[3]),
    .mac_rx3_data   (mac_rx_data[3]),
    .mac_rx3_sop    (mac_rx_sop[3]),
    .mac_rx3_eop    (mac_rx_eop[3]),
    .mac_rx3_bv     (mac_rx_bv[3]),
    .mac_rx3_err    (mac_rx_err[3]),
    .mac_tx4_valid  (mac_tx_valid[4]),
    .mac_tx4_ready  (mac_tx_ready[4]),
    .mac_tx4_data   (mac_tx_data[4]),
    .mac_tx4_sop    (mac_tx_sop[4]),
    .mac_tx4_eop    (mac_tx_eop[4]),
    .mac_tx4_bv     (mac_tx_bv[4]),
    .mac_tx4_err    (mac_tx_err[4]),
    .mac_rx4_valid  (mac_rx_valid[4]),
    .mac_rx4_data   (mac_rx_data[4]),
    .mac_rx4_sop    (mac_rx_sop[4]),
    .mac_rx4_eop    (mac_rx_eop[4]),
    .mac_rx4_bv     (mac_rx_bv[4]),
    .mac_rx4_err    (mac_rx_err[4]),
    .mac_tx5_valid  (mac_tx_valid[5]),
    .mac_tx5_ready  (mac_tx_ready[5]),
    .mac_tx5_data   (mac_tx_data[5]),
    .mac_tx5_sop    (mac_tx_sop[5]),
    .mac_tx5_eop    (mac_tx_eop[5]),
    .mac_tx5_bv     (mac_tx_bv[5]),
    .mac_tx5_err    (mac_tx_err[5]),
    .mac_rx5_valid  (mac_rx_valid[5]),
    .mac_rx5_data   (mac_rx_data[5]),
    .mac_rx5_sop    (mac_rx_sop[5]),
    .mac_rx5_eop    (mac_rx_eop[5]),
    .mac_rx5_bv     (mac_rx_bv[5]),
    .mac_rx5_err    (mac_rx_err[5]),
    .mac_tx6_valid  (mac_tx_valid[6]),
    .mac_tx6_ready  (mac_tx_ready[6]),
    .mac_tx6_data   (mac_tx_data[6]),
    .mac_tx6_sop    (mac_tx_sop[6]),
    .mac_tx6_eop    (mac_tx_eop[6]),
    .mac_tx6_bv     (mac_tx_bv[6]),
    .mac_tx6_err    (mac_tx_err[6]),
    .mac_rx6_valid  (mac_rx_valid[6]),
    .mac_rx6_data   (mac_rx_data[6]),
    .mac_rx6_sop    (mac_rx_sop[6]),
    .mac_rx6_eop    (mac_rx_eop[6]),
    .mac_rx6_bv     (mac_rx_bv[6]),
    .mac_rx6_err    (mac_rx_err[6]),
    .mac_tx7_valid  (mac_tx_valid[7]),
    .mac_tx7_ready  (mac_tx_ready[7]),
    .mac_tx7_data   (mac_tx_data[7]),
    .mac_tx7_sop    (mac_tx_sop[7]),
    .mac_tx7_eop    (mac_tx_eop[7]),
    .mac_tx7_bv     (mac_tx_bv[7]),
    .mac_tx7_err    (mac_tx_err[7]),
    .mac_rx7_valid  (mac_rx_valid[7]),
    .mac_rx7_data   (mac_rx_data[7]),
    .mac_rx7_sop    (mac_rx_sop[7]),
    .mac_rx7_eop    (mac_rx_eop[7]),
    .mac_rx7_bv     (mac_rx_bv[7]),
    .mac_rx7_err    (mac_rx_err[7]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Hold the inputs idle
  initial begin
    for (int n = 0; n < PORTS; n++) begin
      host_tx_valid[n] = 1'b0;
      host_tx_data[n] = '0;
      host_tx_last[n] = 1'b0;
      host_tx_queue[n] = '0;
      host_tx_bytes[n] = '0;
      mac_tx_ready[n] = 1'b1;
      mac_rx_valid[n] = 1'b0;
      mac_rx_data[n] = '0;
      mac_rx_sop[n] = 1'b0;
      mac_rx_eop[n] = 1'b0;
      mac_rx_bv[n] = '0;
      mac_rx_err[n] = 1'b0;
    end
  end

  // Run every clock at its own period
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // Start the port clocks at spread phases, as from eight separate lanes
  for (genvar n = 0; n < PORTS; n++) begin : g_port_clock
    initial begin
      port_clk[n] = 1'b0;
      #(0.137 * n);
      forever #(PORT_PERIOD / 2.0) port_clk[n] = ~port_clk[n];
    end
  end

  // Count samples and unknowns
  bit checking = 1'b0;
  longint control_samples = 0;
  longint payload_samples = 0;
  longint unknown_samples = 0;
  int signals_seen [string];
  longint unknown_count [string];
  realtime unknown_first [string];

  function automatic void note_unknown(string name, logic [127:0] value);
    unknown_samples++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $realtime;
      $error("unknown after reset: %s = %h at %0.3f ns", name, value, $realtime);
    end
    unknown_count[name]++;
  endfunction

  // Check strobes, levels and framing marks on every cycle
  function automatic void control(string name, logic [127:0] value);
    control_samples++;
    signals_seen[name] = 1;
    if ($isunknown(value)) note_unknown(name, value);
  endfunction

  // Payload rides with a strobe. A beat, command, notice, report or record
  // is taken only at an edge where its valid is 1 (and its ready, where it
  // has one), so its data and fields are don't-care in every other cycle and
  // are checked only while valid is 1. A strobe that is itself unknown fails
  // as control.
  function automatic void payload(string name, logic strobe, logic [127:0] value);
    signals_seen[name] = 1;
    if (strobe === 1'b1) begin
      payload_samples++;
      if ($isunknown(value)) note_unknown(name, value);
    end
  endfunction

  // Check one partition's pins, both directions
  // The drain marker (qm_enq_valid, qm_enq_drain, qm_enq_queue) and the leave
  // and done messages are checked in full on every cycle. An idle run never
  // raises their strobes, so a check gated by them would assert nothing on
  // the drain command.
  `define CHECK_PARTITION(n) \
    always @(negedge core_clk) begin \
      if (checking) begin \
        control(`"u_port``n.cell_credit`", dut.u_port``n.cell_credit); \
        control(`"u_port``n.qm_cmd_valid`", dut.u_port``n.qm_cmd_valid); \
        payload(`"u_port``n.qm_cmd_op`", dut.u_port``n.qm_cmd_valid, dut.u_port``n.qm_cmd_op); \
        payload(`"u_port``n.qm_cmd_queue`", dut.u_port``n.qm_cmd_valid, dut.u_port``n.qm_cmd_queue); \
        payload(`"u_port``n.qm_cmd_tag`", dut.u_port``n.qm_cmd_valid, dut.u_port``n.qm_cmd_tag); \
        payload(`"u_port``n.qm_cmd_head`", dut.u_port``n.qm_cmd_valid, dut.u_port``n.qm_cmd_head); \
        payload(`"u_port``n.qm_cmd_cell`", dut.u_port``n.qm_cmd_valid, dut.u_port``n.qm_cmd_cell); \
        payload(`"u_port``n.qm_cmd_next`", dut.u_port``n.qm_cmd_valid, dut.u_port``n.qm_cmd_next); \
        payload(`"u_port``n.qm_cmd_eop`", dut.u_port``n.qm_cmd_valid, dut.u_port``n.qm_cmd_eop); \
        payload(`"u_port``n.qm_cmd_bytes`", dut.u_port``n.qm_cmd_valid, dut.u_port``n.qm_cmd_bytes); \
        control(`"u_port``n.hrx_valid`", dut.u_port``n.hrx_valid); \
        payload(`"u_port``n.hrx_data`", dut.u_port``n.hrx_valid, dut.u_port``n.hrx_data); \
        control(`"u_port``n.hrx_sop`", dut.u_port``n.hrx_sop); \
        control(`"u_port``n.hrx_eop`", dut.u_port``n.hrx_eop); \
        control(`"u_port``n.hrx_bv`", dut.u_port``n.hrx_bv); \
        control(`"u_port``n.hrx_err`", dut.u_port``n.hrx_err); \
        control(`"u_port``n.wd_rec_valid`", dut.u_port``n.wd_rec_valid); \
        payload(`"u_port``n.wd_rec_queue`", dut.u_port``n.wd_rec_valid, dut.u_port``n.wd_rec_queue); \
        payload(`"u_port``n.wd_rec_duration`", dut.u_port``n.wd_rec_valid, dut.u_port``n.wd_rec_duration); \
        control(`"u_port``n.wd_storm`", dut.u_port``n.wd_storm); \
        control(`"u_port``n.scan_out`", dut.u_port``n.scan_out); \
        control(`"u_port``n.cell_valid`", dut.u_port``n.cell_valid); \
        control(`"u_port``n.cell_half`", dut.u_port``n.cell_half); \
        control(`"u_port``n.cell_sop`", dut.u_port``n.cell_sop); \
        control(`"u_port``n.cell_eop`", dut.u_port``n.cell_eop); \
        payload(`"u_port``n.cell_bytes`", dut.u_port``n.cell_valid, dut.u_port``n.cell_bytes); \
        payload(`"u_port``n.cell_data`", dut.u_port``n.cell_valid, dut.u_port``n.cell_data); \
        control(`"u_port``n.qm_enq_valid`", dut.u_port``n.qm_enq_valid); \
        control(`"u_port``n.qm_enq_drain`", dut.u_port``n.qm_enq_drain); \
        control(`"u_port``n.qm_enq_queue`", dut.u_port``n.qm_enq_queue); \
        payload(`"u_port``n.qm_enq_cell`", dut.u_port``n.qm_enq_valid, dut.u_port``n.qm_enq_cell); \
        payload(`"u_port``n.qm_enq_eop`", dut.u_port``n.qm_enq_valid, dut.u_port``n.qm_enq_eop); \
        payload(`"u_port``n.qm_enq_bytes`", dut.u_port``n.qm_enq_valid, dut.u_port``n.qm_enq_bytes); \
        control(`"u_port``n.qm_rpt_valid`", dut.u_port``n.qm_rpt_valid); \
        payload(`"u_port``n.qm_rpt_queue`", dut.u_port``n.qm_rpt_valid, dut.u_port``n.qm_rpt_queue); \
        payload(`"u_port``n.qm_rpt_tag`", dut.u_port``n.qm_rpt_valid, dut.u_port``n.qm_rpt_tag); \
        payload(`"u_port``n.qm_rpt_next_cell`", dut.u_port``n.qm_rpt_valid, dut.u_port``n.qm_rpt_next_cell); \
        payload(`"u_port``n.qm_rpt_next_eop`", dut.u_port``n.qm_rpt_valid, dut.u_port``n.qm_rpt_next_eop); \
        payload(`"u_port``n.qm_rpt_next_bytes`", dut.u_port``n.qm_rpt_valid, dut.u_port``n.qm_rpt_next_bytes); \
        payload(`"u_port``n.qm_rpt_cells`", dut.u_port``n.qm_rpt_valid, dut.u_port``n.qm_rpt_cells); \
        control(`"u_port``n.rc_leave_valid`", dut.u_port``n.rc_leave_valid); \
        control(`"u_port``n.rc_leave_queue`", dut.u_port``n.rc_leave_queue); \
        control(`"u_port``n.rc_done_valid`", dut.u_port``n.rc_done_valid); \
        control(`"u_port``n.rc_done_queue`", dut.u_port``n.rc_done_queue); \
        control(`"u_port``n.rc_done_cells`", dut.u_port``n.rc_done_cells); \
      end \
    end \
    always @(negedge ring_clk) begin \
      if (checking) begin \
        control(`"u_port``n.ring_out_valid`", dut.u_port``n.ring_out_valid); \
        payload(`"u_port``n.ring_out_data`", dut.u_port``n.ring_out_valid, dut.u_port``n.ring_out_data); \
      end \
    end

  `CHECK_PARTITION(0)
  `CHECK_PARTITION(1)
  `CHECK_PARTITION(2)
  `CHECK_PARTITION(3)
  `CHECK_PARTITION(4)
  `CHECK_PARTITION(5)
  `CHECK_PARTITION(6)
  `CHECK_PARTITION(7)

  // Check the top's core-clock outputs
  always @(negedge core_clk) begin
    if (checking) begin
      for (int n = 0; n < PORTS; n++) begin
        control($sformatf("host_tx%0d_ready", n), host_tx_ready[n]);
        control($sformatf("host_rx%0d_valid", n), host_rx_valid[n]);
        payload($sformatf("host_rx%0d_data", n), host_rx_valid[n], host_rx_data[n]);
        control($sformatf("host_rx%0d_sop", n), host_rx_sop[n]);
        control($sformatf("host_rx%0d_eop", n), host_rx_eop[n]);
        control($sformatf("host_rx%0d_bv", n), host_rx_bv[n]);
        control($sformatf("host_rx%0d_err", n), host_rx_err[n]);
      end
      control("host_irq", host_irq);
      control("scan_out", scan_out);
    end
  end

  // Check the drain path inside the top, in full like the partition's
  always @(negedge core_clk) begin
    if (checking) begin
      control("victim_valid", dut.victim_valid);
      control("victim_queue", dut.victim_queue);
      control("centre_drain_valid", dut.centre_drain_valid);
      control("centre_drain_queue", dut.centre_drain_queue);
      control("drain_mask", dut.drain_mask);
      control("port_busy", dut.port_busy);
      control("storm", dut.storm);
      for (int n = 0; n < PORTS; n++) begin
        control($sformatf("drain_valid[%0d]", n), dut.drain_valid[n]);
        control($sformatf("drain_queue[%0d]", n), dut.drain_queue[n]);
        control($sformatf("column_leave_valid[%0d]", n), dut.column_leave_valid[n]);
        control($sformatf("column_leave_queue[%0d]", n), dut.column_leave_queue[n]);
        control($sformatf("centre_leave_valid[%0d]", n), dut.centre_leave_valid[n]);
        control($sformatf("centre_leave_queue[%0d]", n), dut.centre_leave_queue[n]);
        control($sformatf("centre_done_valid[%0d]", n), dut.centre_done_valid[n]);
        control($sformatf("centre_done_queue[%0d]", n), dut.centre_done_queue[n]);
        control($sformatf("centre_done_cells[%0d]", n), dut.centre_done_cells[n]);
        control($sformatf("centre_done_packets[%0d]", n), dut.centre_done_packets[n]);
      end
    end
  end

  // Check the MAC transmit outputs on their own clocks
  for (genvar n = 0; n < PORTS; n++) begin : g_mac_check
    always @(negedge port_clk[n]) begin
      if (checking) begin
        control($sformatf("mac_tx%0d_valid", n), mac_tx_valid[n]);
        payload($sformatf("mac_tx%0d_data", n), mac_tx_valid[n], mac_tx_data[n]);
        control($sformatf("mac_tx%0d_sop", n), mac_tx_sop[n]);
        control($sformatf("mac_tx%0d_eop", n), mac_tx_eop[n]);
        control($sformatf("mac_tx%0d_bv", n), mac_tx_bv[n]);
        control($sformatf("mac_tx%0d_err", n), mac_tx_err[n]);
      end
    end
  end

  // Check the ring output and the top node's link to partition 0
  always @(negedge ring_clk) begin
    if (checking) begin
      control("ring_out_valid", ring_out_valid);
      payload("ring_out_data", ring_out_valid, ring_out_data);
      control("u_registers.ring_out_valid", dut.ring_valid[0]);
      payload("u_registers.ring_out_data", dut.ring_valid[0], dut.ring_data[0]);
    end
  end

  // Drive one domain's reset
  function automatic void drive_reset(string domain, logic value);
    if (domain == "core") rst_core_n = value;
    if (domain == "ring") rst_ring_n = value;
    for (int n = 0; n < PORTS; n++) begin
      if (domain == $sformatf("port%0d", n)) rst_port_n[n] = value;
    end
  endfunction

  string domains [$];
  string last_domain = "";
  string never_domain = "";
  int stuck_ports = 0;

  initial begin
    domains.push_back("core");
    domains.push_back("ring");
    for (int n = 0; n < PORTS; n++) domains.push_back($sformatf("port%0d", n));

    void'($value$plusargs("last=%s", last_domain));
    void'($value$plusargs("never=%s", never_domain));
    if (last_domain != "" && !(last_domain inside {domains})) $fatal(1, "unknown domain %s", last_domain);
    if (never_domain != "" && !(never_domain inside {domains})) $fatal(1, "unknown domain %s", never_domain);
    $display("reset check: release %s%s", last_domain == "" ? "all together" : {last_domain, " last"},
             never_domain == "" ? "" : {", ", never_domain, " reset never asserted"});

    // Hold a left-out reset high from time zero
    if (never_domain != "") drive_reset(never_domain, 1'b1);

    // Release the resets, the chosen domain last
    #(RELEASE_NS);
    foreach (domains[i]) begin
      if (domains[i] != last_domain && domains[i] != never_domain) drive_reset(domains[i], 1'b1);
    end
    $display("reset check: %s released at %0.3f ns", last_domain == "" ? "every reset" : "all but one reset", $realtime);
    if (last_domain != "") begin
      #(LAST_RELEASE_NS - RELEASE_NS);
      drive_reset(last_domain, 1'b1);
      $display("reset check: %s reset released at %0.3f ns", last_domain, $realtime);
    end

    // Wait out the synchronizers and register crossings
    #(SETTLE_NS);
    $display("reset check: settled at %0.3f ns, checking %0d core cycles", $realtime, CHECK_CYCLES);
    checking = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (cycle % 1024 == 0) begin
        $display("reset check: %0d core cycles, %0d control and %0d payload samples, %0d unknown",
                 cycle, control_samples, payload_samples, unknown_samples);
      end
    end
    checking = 1'b0;

    // Confirm the core left reset, since a design held in reset shows no unknowns
    for (int n = 0; n < PORTS; n++) begin
      if (host_tx_ready[n] !== 1'b1) begin
        stuck_ports++;
        $error("host_tx%0d_ready is %b after the window, so the core is not running", n, host_tx_ready[n]);
      end
    end

    // Report every signal that was ever unknown
    $display("reset check: %0d signals, %0d control samples, %0d payload samples",
             signals_seen.num(), control_samples, payload_samples);
    foreach (unknown_count[name]) begin
      $display("reset check: unknown %s, first at %0.3f ns, %0d samples", name, unknown_first[name], unknown_count[name]);
    end
    if (control_samples > 0 && unknown_samples == 0 && stuck_ports == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL: %0d signals unknown after reset", unknown_count.num());
    end
    $finish;
  end

endmodule
