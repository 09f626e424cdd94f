// Mesquite-PFCWD top-level testbench

module mesquite_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bench_pkg::*;

  // Clocks, resets and test pins
  logic core_clk;
  logic ring_clk;
  logic scan_clk;
  logic port_clk [PORTS];
  logic rst_core_n;
  logic rst_ring_n;
  logic rst_port_n [PORTS];
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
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
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  logic core_reset_recent;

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

  // Per-port agents
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    host_tx_agent #(.PORT(p)) u_host_tx (
      .clk   (core_clk),
      .rst_n (rst_core_n),
      .valid (host_tx_valid[p]),
      .ready (host_tx_ready[p]),
      .data  (host_tx_data[p]),
      .last  (host_tx_last[p]),
      .queue (host_tx_queue[p]),
      .bytes (host_tx_bytes[p])
    );

    host_rx_agent #(.PORT(p)) u_host_rx (
      .clk   (core_clk),
      .rst_n (rst_core_n),
      .valid (host_rx_valid[p]),
      .data  (host_rx_data[p]),
      .sop   (host_rx_sop[p]),
      .eop   (host_rx_eop[p]),
      .bv    (host_rx_bv[p]),
      .err   (host_rx_err[p])
    );

    mac_tx_agent #(.PORT(p)) u_mac_tx (
      .clk             (port_clk[p]),
      .rst_n           (rst_port_n[p]),
      .rst_core_n      (rst_core_n),
      .valid           (mac_tx_valid[p]),
      .ready           (mac_tx_ready[p]),
      .data            (mac_tx_data[p]),
      .sop             (mac_tx_sop[p]),
      .eop             (mac_tx_eop[p]),
      .bv              (mac_tx_bv[p]),
      .err             (mac_tx_err[p]),
      .core_rst_recent (core_reset_recent)
    );

    mac_rx_agent #(.PORT(p)) u_mac_rx (
      .clk   (port_clk[p]),
      .rst_n (rst_port_n[p]),
      .valid (mac_rx_valid[p]),
      .data  (mac_rx_data[p]),
      .sop   (mac_rx_sop[p]),
      .eop   (mac_rx_eop[p]),
      .bv    (mac_rx_bv[p]),
      .err   (mac_rx_err[p])
    );

    // Port clock with its own phase: port p starts 0.05 + p * step ns in,
    // the step 0.149 ns unless +port_phase_step_ns= gives another
    initial begin
      real phase_step;
      phase_step = 0.149;
      void'($value$plusargs("port_phase_step_ns=%f", phase_step));
      port_clk[p] = 1'b0;
      #(0.05 + phase_step * p);
      forever begin
        #(PORT_PERIOD / 2.0);
        port_clk[p] = ~port_clk[p];
      end
    end

    // Nothing is taken while the core side is in reset
    int core_reset_edges;
    initial core_reset_edges = 0;
    always @(posedge core_clk) begin
      core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
      if (!test_mode && core_reset_edges > 2 && host_tx_ready[p]) begin
        fail($sformatf("host_tx%0d: ready during core reset", p));
      end
    end
  end

  ring_agent u_ring (
    .clk       (ring_clk),
    .rst_n     (rst_ring_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // Core, ring and scan clocks
  initial begin
    read_period();
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Run storm_start may hold one low phase of the ring clock until core edge ring_align_cycle and let it rise
  // ring_align_delay after that edge, so that a frame enters the ring at a known phase to the core clock. The phase
  // only ever grows longer. No other run sets ring_align_cycle, and with it at 0 the clock is as before.
  longint unsigned ring_align_cycle;
  real ring_align_delay;
  bit ring_align_late;

  initial begin
    ring_align_cycle = 0;
    ring_align_delay = 0.0;
    ring_align_late = 0;
    ring_clk = 1'b0;
    #0.3;
    forever begin
      #(RING_PERIOD / 2.0);
      if (!ring_clk && ring_align_cycle != 0) begin
        ring_align_late = core_cycle >= ring_align_cycle;
        wait (core_cycle >= ring_align_cycle);
        #(ring_align_delay);
        ring_align_cycle = 0;
      end
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #0.7;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Interrupt edges
  logic irq_last;
  longint unsigned irq_rise_cycle;
  int irq_rises;

  initial begin
    irq_last = 1'b0;
    irq_rise_cycle = 0;
    irq_rises = 0;
  end

  always @(posedge core_clk) begin
    if (rst_core_n && host_irq === 1'b1 && irq_last !== 1'b1) begin
      irq_rise_cycle = core_cycle;
      irq_rises++;

    end
    irq_last = host_irq;
  end

  function automatic void read_period();
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period = value;
    end
  endfunction

  // Waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cycle(longint unsigned cycle);
    while (core_cycle < cycle) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // Ring accesses
  logic [15:0] batch_value [256];
  int batch_tag [256];
  int batch_size;

  task automatic ring_issue(bit write, int hop, logic [7:0] addr, logic [15:0] value, output int tag, input bit unserved = 0);
    ring_request_t request;
    tag = int'(ring_next_tag);
    ring_next_tag++;
    request.tag = 32'(tag);
    request.unserved = unserved;
    request.write = write;
    request.hop = 4'(hop);
    request.addr = addr;
    request.data = value;
    ring_pending.push_back(request);
  endtask

  task automatic ring_wait(int tag, output logic [15:0] value);
    int edges;
    edges = 0;
    while (!ring_result.exists(tag)) begin
      @(posedge ring_clk);
      edges++;
      if (edges > 120) begin
        fail($sformatf("ring: no answer to frame %0d", tag));
        value = '0;
        return;
      end
    end
    value = ring_result[tag];
    ring_result.delete(tag);
  endtask

  task automatic ring_read(int hop, logic [7:0] addr, output logic [15:0] value);
    int tag;
    ring_issue(0, hop, addr, 16'h0000, tag);
    ring_wait(tag, value);
  endtask

  task automatic ring_write(int hop, logic [7:0] addr, logic [15:0] value);
    int tag;
    logic [15:0] echo;
    ring_issue(1, hop, addr, value, tag);
    ring_wait(tag, echo);
  endtask

  task automatic batch_start();
    batch_size = 0;
  endtask

  task automatic batch_read(int hop, logic [7:0] addr);
    ring_issue(0, hop, addr, 16'h0000, batch_tag[batch_size]);
    batch_size++;
  endtask

  task automatic batch_write(int hop, logic [7:0] addr, logic [15:0] value);
    ring_issue(1, hop, addr, value, batch_tag[batch_size]);
    batch_size++;
  endtask

  task automatic batch_finish();
    for (int index = 0; index < batch_size; index++) begin
      ring_wait(batch_tag[index], batch_value[index]);
    end
  endtask

  task automatic expect_reg(int hop, logic [7:0] addr, logic [15:0] value, string name);
    logic [15:0] seen;
    ring_read(hop, addr, seen);
    if (seen !== value) begin
      fail($sformatf("ring: %s (hop %0d, address %h) reads %h, expected %h", name, hop, addr, seen, value));
    end
  endtask

  // Cell accounting: FREE_CELLS_N plus every QUEUE_DEPTH_q of port N is 256
  logic [15:0] free_cells [PORTS];
  logic [15:0] queue_depth [PORTS][QUEUES];

  task automatic read_cells();
    batch_start();
    for (int port = 0; port < PORTS; port++) begin
      batch_read(TOP_HOP, REG_FREE_CELLS + 8'(port));
      for (int queue = 0; queue < QUEUES; queue++) begin
        batch_read(port + 1, REG_QUEUE_DEPTH + 8'(queue));
      end
    end
    batch_finish();
    for (int port = 0; port < PORTS; port++) begin
      free_cells[port] = batch_value[9 * port];
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_depth[port][queue] = batch_value[9 * port + 1 + queue];
      end
    end
  endtask

  task automatic check_port_cells(int port);
    int sum;
    batch_start();
    batch_read(TOP_HOP, REG_FREE_CELLS + 8'(port));
    for (int queue = 0; queue < QUEUES; queue++) begin
      batch_read(port + 1, REG_QUEUE_DEPTH + 8'(queue));
    end
    batch_finish();
    sum = 0;
    for (int index = 0; index < 1 + QUEUES; index++) begin
      sum += int'(batch_value[index]);
    end
    if (sum != CELLS_PER_PORT) begin
      fail($sformatf("cells: port %0d has %0d free and %0d queued, sum %0d", port, batch_value[0], sum - int'(batch_value[0]), sum));
    end
  endtask

  function automatic bit cells_all_free();
    for (int port = 0; port < PORTS; port++) begin
      if (free_cells[port] != 16'(CELLS_PER_PORT)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Check at the end of a run that every queue has emptied and every cell is back in its free store, because every
  // packet was sent or reclaimed. A packet that a reset or a drain was allowed to lose may still be leaving, so the
  // registers are read again for a while before judging.
  task automatic check_cells();
    int sum;
    string line;
    longint unsigned deadline;
    deadline = core_cycle + 3000;
    read_cells();
    while (!cells_all_free() && core_cycle < deadline) begin
      wait_core(200);
      read_cells();
    end
    line = "";
    for (int port = 0; port < PORTS; port++) begin
      sum = int'(free_cells[port]);
      for (int queue = 0; queue < QUEUES; queue++) begin
        sum += int'(queue_depth[port][queue]);
        if (queue_depth[port][queue] != 0) begin
          fail($sformatf("cells: port %0d QUEUE_DEPTH_%0d reads %0d with every packet sent or reclaimed", port, queue, queue_depth[port][queue]));
        end
      end
      line = {line, $sformatf(" %0d+%0d", free_cells[port], sum - int'(free_cells[port]))};
      if (sum != CELLS_PER_PORT) begin
        fail($sformatf("cells: port %0d has %0d free and %0d queued, sum %0d", port, free_cells[port], sum - int'(free_cells[port]), sum));
      end
      if (free_cells[port] != 16'(CELLS_PER_PORT)) begin
        fail($sformatf("cells: port %0d FREE_CELLS reads %0d with every packet sent or reclaimed", port, free_cells[port]));
      end
    end
    note($sformatf("cells free+queued per port:%s", line));
  endtask

  // PFC frames and the pause model
  real pause_until [PORTS][8];
  int pfc_applied [PORTS];
  int pfc_dropped [PORTS];

  task automatic send_pfc(int port, logic [7:0] enable, logic [15:0] times [8], int length = 64, bit err = 0, logic [7:0] ignored = 8'h00);
    byte unsigned frame_bytes[$];
    int sent_before;
    real applied_at;
    pfc_bytes(frame_bytes, enable, times, length, ignored);
    sent_before = rx_pfc_sent[port];
    rx_push_beats(port, frame_bytes, err, 0, 1, 1);
    while (rx_pfc_sent[port] == sent_before) begin
      @(posedge core_clk);
    end
    applied_at = rx_pfc_last_time[port];
    if (err || length < 34) begin
      pfc_dropped[port]++;
      return;
    end
    pfc_applied[port]++;
    for (int index = 0; index < 8; index++) begin
      if (enable[index]) begin
        pause_until[port][index] = applied_at + 4.0 * real'(times[index]) * PORT_PERIOD;
      end
    end
  endtask

  task automatic pause(int port, logic [7:0] enable, logic [15:0] time_value = 16'hFFFF);
    logic [15:0] times [8];
    foreach (times[index]) begin
      times[index] = time_value;
    end
    send_pfc(port, enable, times);
  endtask

  task automatic unpause(int port, logic [7:0] enable);
    pause(port, enable, 16'h0000);
  endtask

  // Status may be 16 ring cycles old when the node serves the read, so bits that changed in the 40 ring cycles before the answer are skipped
  task automatic check_paused(int port);
    logic [15:0] seen;
    real now;
    real then;
    bit expect_now;
    bit expect_then;
    ring_read(port + 1, REG_PAUSED, seen);
    now = $realtime;
    then = now - 40.0 * RING_PERIOD;
    for (int index = 0; index < 8; index++) begin
      expect_now = now < pause_until[port][index];
      expect_then = then < pause_until[port][index];
      if (expect_now == expect_then && seen[index] != expect_now) begin
        fail($sformatf("pfc: port %0d PAUSED bit %0d reads %0b, expected %0b", port, index, seen[index], expect_now));
      end
    end
    if (seen[15:8] != 0) begin
      fail($sformatf("pfc: port %0d PAUSED upper bits %h", port, seen));
    end
  endtask

  // PAUSED of every port in one batch; a bit is checked only when the model holds it from 40 ring cycles before the first read on
  task automatic check_paused_all();
    real issued;
    real now;
    bit expect_now;
    bit expect_then;
    issued = $realtime;
    batch_start();
    for (int port = 0; port < PORTS; port++) begin
      batch_read(port + 1, REG_PAUSED);
    end
    batch_finish();
    now = $realtime;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 8; index++) begin
        expect_now = now < pause_until[port][index];
        expect_then = issued - 40.0 * RING_PERIOD < pause_until[port][index];
        if (expect_now == expect_then && batch_value[port][index] != expect_now) begin
          fail($sformatf("pfc: port %0d PAUSED bit %0d reads %0b, expected %0b", port, index, batch_value[port][index], expect_now));
        end
      end
      if (batch_value[port][15:8] != 0) begin
        fail($sformatf("pfc: port %0d PAUSED upper bits %h", port, batch_value[port]));
      end
    end
  endtask

  // Watchdog grid: ticks of the free-running 1,024-cycle prescaler, anchored at an observed storm
  longint unsigned grid_anchor;

  function automatic longint unsigned tick_after(longint unsigned cycle);
    longint unsigned count;
    if (cycle <= grid_anchor) begin
      return grid_anchor;
    end
    count = (cycle - grid_anchor + 1023) / 1024;
    return grid_anchor + 1024 * count;
  endfunction

  task automatic wait_irq(logic level, int timeout, output bit seen);
    int cycles;
    cycles = 0;
    seen = 1;
    while (host_irq !== level) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > timeout) begin
        seen = 0;
        return;
      end
    end
  endtask

  // The storm interrupt rises at a prescaler tick; its time anchors the grid
  task automatic calibrate_grid(int port, int queue);
    bit seen;
    ring_write(TOP_HOP, REG_CONTROL, 16'h0002);
    ring_write(port + 1, REG_STORM_THRESHOLD, 16'h0001);
    pause(port, 8'(1 << queue));
    wait_irq(1'b1, 3000, seen);
    grid_anchor = core_cycle;
    if (!seen) begin
      fail("storm: no storm interrupt within 3,000 cycles of a pause at threshold 1");
    end
    unpause(port, 8'(1 << queue));
    wait_irq(1'b0, 1000, seen);
    if (!seen) begin
      fail("storm: storm interrupt still high after the pause ended");
    end
    ring_write(port + 1, REG_STORM_THRESHOLD, 16'h0040);
    ring_write(TOP_HOP, REG_CONTROL, 16'h0001);
    note($sformatf("watchdog ticks anchored at core cycle %0d", grid_anchor));
  endtask

  task automatic read_reclaim(output logic [15:0] count, output logic [15:0] victim, output logic [15:0] cells, output logic [15:0] packets);
    batch_start();
    batch_read(TOP_HOP, REG_RECLAIM_COUNT);
    batch_read(TOP_HOP, REG_LAST_VICTIM);
    batch_read(TOP_HOP, REG_LAST_CELLS);
    batch_read(TOP_HOP, REG_LAST_PACKETS);
    batch_finish();
    count = batch_value[0];
    victim = batch_value[1];
    cells = batch_value[2];
    packets = batch_value[3];
  endtask

  task automatic wait_reclaims(logic [15:0] target, longint unsigned deadline, output bit reached);
    logic [15:0] count;
    reached = 0;
    while (core_cycle < deadline) begin
      ring_read(TOP_HOP, REG_RECLAIM_COUNT, count);
      if (count >= target) begin
        reached = 1;
        return;
      end
    end
  endtask

  // Status of each reclaim after a base count, from watch_reclaims
  logic [15:0] sampled_victim [4];
  logic [15:0] sampled_cells [4];
  logic [15:0] sampled_packets [4];
  bit sampled [4];

  // Sample the status of the next reclaims back to back until the last one is seen
  // Another reclaim can complete between two reads of one batch, so each sample of LAST_VICTIM, LAST_CELLS and
  // LAST_PACKETS is closed by a read of RECLAIM_COUNT and kept only when the count read just before it agrees.
  // This relies on the top node serving frames in ring order from one status copy of all four registers.
  task automatic watch_reclaims(logic [15:0] base, int reclaims, longint unsigned deadline);
    int tags [$];
    int tag;
    logic [15:0] previous;
    logic [15:0] values [4];
    int reclaim;
    bit stop;
    foreach (sampled[index]) begin
      sampled[index] = 0;
    end
    ring_read(TOP_HOP, REG_RECLAIM_COUNT, previous);
    stop = 0;
    while (!stop || tags.size() != 0) begin

      // Keep four samples on the ring
      while (!stop && tags.size() < 16) begin
        ring_issue(0, TOP_HOP, REG_LAST_VICTIM, 16'h0000, tag);
        tags.push_back(tag);
        ring_issue(0, TOP_HOP, REG_LAST_CELLS, 16'h0000, tag);
        tags.push_back(tag);
        ring_issue(0, TOP_HOP, REG_LAST_PACKETS, 16'h0000, tag);
        tags.push_back(tag);
        ring_issue(0, TOP_HOP, REG_RECLAIM_COUNT, 16'h0000, tag);
        tags.push_back(tag);
      end

      // Keep the oldest sample if no reclaim completed around it
      foreach (values[index]) begin
        ring_wait(tags.pop_front(), values[index]);
      end
      reclaim = int'(16'(values[3] - base));
      if (values[3] == previous && reclaim >= 1 && reclaim <= reclaims && !sampled[reclaim - 1]) begin
        sampled[reclaim - 1] = 1;
        sampled_victim[reclaim - 1] = values[0];
        sampled_cells[reclaim - 1] = values[1];
        sampled_packets[reclaim - 1] = values[2];
      end
      previous = values[3];
      stop = stop || sampled[reclaims - 1] || reclaim > reclaims || core_cycle >= deadline;
    end
  endtask

  // End a storm: unpause and wait until the queue has left drain
  task automatic end_storm(int port, int queue);
    logic [15:0] storm;
    longint unsigned deadline;
    unpause(port, 8'(1 << queue));
    deadline = core_cycle + 4000;
    do begin
      ring_read(port + 1, REG_STORM, storm);
    end while ((storm[queue] || storm[8 + queue]) && core_cycle < deadline);
    if (storm[queue] || storm[8 + queue]) begin
      fail($sformatf("storm: port %0d queue %0d still in storm or drain (%h) after its pause ended", port, queue, storm));
    end
    lossy[port][queue] = 0;
  endtask

  function automatic logic [15:0] victim_code(int port, int queue);
    return 16'h8000 | 16'(port << 3) | 16'(queue);
  endfunction

  // Wait until every host plan is sent and every packet that must arrive has arrived
  task automatic settle(int quiet_cycles = 3000);
    int idle;
    int last_done;
    int done;
    for (int port = 0; port < PORTS; port++) begin
      host_stream[port] = 0;
      rx_stream[port] = 0;
    end
    idle = 0;
    last_done = -1;
    while (idle < quiet_cycles) begin
      bit busy;
      wait_core(50);
      busy = 0;
      done = 0;
      for (int port = 0; port < PORTS; port++) begin
        done += mac_packets_done[port] + rx_frames_delivered[port];
        if (!host_quiet(port) || rx_plan[port].size() != 0 || rx_urgent[port].size() != 0) begin
          busy = 1;
        end
        for (int queue = 0; queue < QUEUES; queue++) begin
          if (expected_firm(port, queue) != 0) begin
            busy = 1;
          end
        end
        for (int index = 0; index < rx_expected[port].size(); index++) begin
          if (!rx_expected[port][index].droppable) begin
            busy = 1;
          end
        end
      end
      if (!busy) begin
        break;
      end
      idle = done == last_done ? idle + 50 : 0;
      last_done = done;
    end
    wait_ns(20.0 * RING_PERIOD);
  endtask

  // End every pause on every port
  task automatic unpause_all();
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_ALWAYS;
      unpause(port, 8'hFF);
    end
  endtask

  // Packets and frames that never arrived
  task automatic check_leftovers();
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (expected_firm(port, queue) != 0) begin
          fail($sformatf("tx: port %0d queue %0d: %0d packets never sent, first %h", port, queue, expected_firm(port, queue), expected[port][queue][0].id));
        end
      end
      for (int index = 0; index < rx_expected[port].size(); index++) begin
        if (!rx_expected[port][index].droppable) begin
          fail($sformatf("rx: port %0d: frame %h never reached the host", port, rx_expected[port][index].frame));
          break;
        end
      end
      if (!host_quiet(port)) begin
        fail($sformatf("tx: port %0d host still has %0d packets to send", port, host_plan[port].size()));
      end
    end
  endtask

  task automatic check_counters();
    batch_start();
    for (int port = 0; port < PORTS; port++) begin
      batch_read(port + 1, REG_TX_PACKETS);
      batch_read(port + 1, REG_RX_FRAMES);
      batch_read(port + 1, REG_RX_PFC);
      batch_read(port + 1, REG_RX_PFC_DROPPED);
    end
    batch_finish();
    for (int port = 0; port < PORTS; port++) begin
      if (batch_value[4 * port] != 16'(mac_packets_done[port])) begin
        fail($sformatf("counters: port %0d TX_PACKETS %0d, %0d packets ended on mac_tx", port, batch_value[4 * port], mac_packets_done[port]));
      end
      if (batch_value[4 * port + 1] != 16'(rx_frames_delivered[port] + rx_frames_cut[port])) begin
        fail($sformatf("counters: port %0d RX_FRAMES %0d, %0d frames reached the host", port, batch_value[4 * port + 1], rx_frames_delivered[port] + rx_frames_cut[port]));
      end
      if (batch_value[4 * port + 2] != 16'(pfc_applied[port])) begin
        fail($sformatf("counters: port %0d RX_PFC %0d, %0d PFC frames applied", port, batch_value[4 * port + 2], pfc_applied[port]));
      end
      if (batch_value[4 * port + 3] != 16'(pfc_dropped[port])) begin
        fail($sformatf("counters: port %0d RX_PFC_DROPPED %0d, %0d PFC frames errored or malformed", port, batch_value[4 * port + 3], pfc_dropped[port]));
      end
    end
  endtask

  // Start of every run: all resets asserted, then released ring, ports, core
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      rst_port_n[port] = 1'b0;
    end
    wait_ns(80.0);
    @(posedge ring_clk);
    #0.5 rst_ring_n = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      #0.37 rst_port_n[port] = 1'b1;
    end
    @(posedge core_clk);
    #0.2 rst_core_n = 1'b1;
    wait_core(20);
  endtask

  task automatic start_traffic(int port, logic [7:0] queues, int mix, int group = 0);
    host_stream_queues[port] = queues;
    host_stream_mix[port] = mix;
    host_stream_group[port] = 4'(group);
    host_stream[port] = 1;
  endtask

  task automatic start_receive(int port, int longest, int gap = 0);
    rx_stream_max[port] = longest;
    rx_stream_gap[port] = gap;
    rx_stream[port] = 1;
  endtask

  // Workload: every port at full rate in both directions
  task automatic run_workload();
    real tx_figure;
    real rx_figure;
    real start_ns;
    real end_ns;
    longint unsigned first_cycle;
    string line;
    first_cycle = core_cycle;
    for (int port = 0; port < PORTS; port++) begin
      start_traffic(port, 8'b1010_0101, MIX_WORKLOAD);
      start_receive(port, 1518);
    end
    check_no_gaps = 1;
    note("workload: filling the buffers");
    wait_core(1000);

    // Steady window
    note("workload: measuring");
    start_ns = $realtime;
    rx_window_start_ps = longint'($realtime * 1000.0);
    measure_on = 1;
    wait_core(4000);
    measure_on = 0;
    end_ns = $realtime;
    rx_window_end_ps = longint'($realtime * 1000.0);

    note("workload: draining");
    settle();
    check_no_gaps = 0;
    check_counters();

    // Transmit: MAC beats x 128 over the port cycles in which a whole packet waited behind the one in flight.
    // Receive: host_rx beats x 128 over the beats that mac_rx offered in the window, one in every port cycle.
    line = "";
    for (int port = 0; port < PORTS; port++) begin
      real tx;
      real rx;
      tx = measure_cycles[port] == 0 ? 0.0 : 128.0 * real'(measure_beats[port]) / real'(measure_cycles[port]);
      rx = rx_window_offered[port] == 0 ? 0.0 : 128.0 * real'(rx_window_delivered[port]) / real'(rx_window_offered[port]);
      if (rx_window_offered[port] + 2 < rx_window_cycles[port]) begin
        fail($sformatf("workload: mac_rx%0d offered %0d beats in %0d cycles", port, rx_window_offered[port], rx_window_cycles[port]));
      end
      line = {line, $sformatf(" %0d:%0.2f/%0.2f", port, tx, rx)};
      if (port == 0) begin
        tx_figure = tx;
        rx_figure = rx;
      end
      // Every port runs at full rate: a beat in each window cycle in which a
      // whole packet waited, and every offered receive beat delivered
      if (measure_cycles[port] == 0 || measure_beats[port] < measure_cycles[port]) begin
        fail($sformatf("workload: mac_tx%0d sent %0d beats in %0d cycles with a packet waiting", port, measure_beats[port], measure_cycles[port]));
      end
      if (rx_window_offered[port] == 0 || rx_window_delivered[port] < rx_window_offered[port]) begin
        fail($sformatf("workload: host_rx%0d delivered %0d of %0d offered beats", port, rx_window_delivered[port], rx_window_offered[port]));
      end
      if (measure_skipped[port] != 0) begin
        note($sformatf("workload: port %0d had no waiting packet in %0d of %0d window cycles", port, measure_skipped[port], measure_skipped[port] + measure_cycles[port]));
      end
    end
    note($sformatf("workload: tx/rx bits per port cycle by port:%s", line));
    note($sformatf("workload: largest receive latency %0.3f ns", rx_latency_max));
    $display("FIGURE tx_bits_per_port_cycle %0.3f", tx_figure);
    $display("FIGURE rx_bits_per_port_cycle %0.3f", rx_figure);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);
    $display("FIGURE cycles %0d", core_cycle - first_cycle);
  endtask

  // Pairs of long packets on one port while the host holds valid low through one cycle of ready before about half of
  // its beats. The host then writes slower than the MAC sends, so a packet started before it was stored whole would
  // show a gap on mac_tx.
  localparam int GAP_PAIRS = 12;
  localparam int GAP_STREAM = 32;

  function automatic int starts_of(int port);
    int count;
    count = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      count += mac_starts[port][queue];
    end
    return count;
  endfunction

  task automatic tx_gap_pairs(int port);
    int overlaps;
    int starts_before;
    int written_before;
    int done_before;
    longint unsigned taken_before;
    int waited;

    note($sformatf("tx_gaps: %0d pairs of long packets on port %0d, host valid low for a cycle of ready before about half the beats", GAP_PAIRS, port));
    check_no_gaps = 1;
    host_gap_permille[port] = 500;
    taken_before = host_accept_count[port];
    overlaps = 0;
    for (int pair = 0; pair < GAP_PAIRS; pair++) begin
      starts_before = starts_of(port);
      written_before = host_packets_done[port];
      done_before = mac_packets_done[port];
      host_send(port, random_range(GAP_STREAM, 0, 7), random_range(GAP_STREAM, 1000, 4096));
      host_send(port, random_range(GAP_STREAM, 0, 7), random_range(GAP_STREAM, 1000, 4096));

      // Count the pairs whose first packet started on the MAC while the second was still being written
      waited = 0;
      while (starts_of(port) == starts_before && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      if (starts_of(port) != starts_before && host_packets_done[port] - written_before < 2) begin
        overlaps++;
      end

      // Wait until both have come out
      while (mac_packets_done[port] < done_before + 2 && waited < 8000) begin
        wait_core(10);
        waited += 10;
      end
      if (mac_packets_done[port] < done_before + 2) begin
        fail($sformatf("tx_gaps: pair %0d on port %0d: %0d of 2 packets sent", pair, port, mac_packets_done[port] - done_before));
      end
    end
    check_no_gaps = 0;
    host_gap_permille[port] = 0;
    note($sformatf("tx_gaps: %0d of %0d host beats withheld for a cycle, %0d of %0d pairs overlapped on the MAC",
                   host_gaps[port], host_accept_count[port] - taken_before, overlaps, GAP_PAIRS));
    if (overlaps == 0) begin
      fail("tx_gaps: no first packet started on the MAC while the second was written");
    end
  endtask

  // Lengths at which the data bank limits the rate; +r2_lengths=A,B,C,D gives
  // ports 0 to 3 other lengths, as the crossing depth sweep does
  task automatic run_r2_lengths();
    int lengths [4];
    string line;
    string given;
    real figure;
    lengths = '{80, 112, 144, 176};
    if ($value$plusargs("r2_lengths=%s", given)) begin
      if ($sscanf(given, "%d,%d,%d,%d", lengths[0], lengths[1], lengths[2], lengths[3]) != 4) begin
        fail($sformatf("r2_lengths: +r2_lengths=%s is not four lengths", given));
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      start_traffic(port, 8'h02, port < 4 ? fixed_mix(lengths[port]) : MIX_SLOW_LENGTHS);
    end
    note("r2_lengths: filling the buffers");
    wait_core(800);
    note("r2_lengths: measuring");
    measure_on = 1;
    wait_core(2500);
    measure_on = 0;
    settle();
    line = "";
    for (int port = 0; port < PORTS; port++) begin
      real tx;
      tx = measure_cycles[port] == 0 ? 0.0 : 128.0 * real'(measure_beats[port]) / real'(measure_cycles[port]);
      line = {line, $sformatf(" %0d:%0.2f", port, tx)};
      if (port == 0) begin
        figure = tx;
      end
      if (port < 4) begin
        $display("PORT_RATE %0d %0d %0.3f", port, lengths[port], tx);
      end
    end
    note($sformatf("r2_lengths: bits per port cycle (ports 0-3 at %0d, %0d, %0d, %0d bytes, 4-7 mixed):%s",
                   lengths[0], lengths[1], lengths[2], lengths[3], line));
    $display("FIGURE r2_tx_bits_per_port_cycle %0.3f", figure);
  endtask

  // One storm on an idle queue, with host beats of that queue placed around the drain
  longint signed drain_cut;
  logic [15:0] reclaims_seen;
  logic [15:0] dropped_seen [PORTS];

  task automatic read_baseline();
    batch_start();
    batch_read(TOP_HOP, REG_RECLAIM_COUNT);
    for (int port = 0; port < PORTS; port++) begin
      batch_read(TOP_HOP, REG_DROPPED_CELLS + 8'(port));
    end
    batch_finish();
    reclaims_seen = batch_value[0];
    for (int port = 0; port < PORTS; port++) begin
      dropped_seen[port] = batch_value[1 + port];
    end
  endtask

  task automatic drain_round(int port, int queue, int group, bit calibrate, int offset, bit lead, int first_length, int second_length);
    longint unsigned tick;
    logic [15:0] count;
    logic [15:0] victim;
    logic [15:0] cells;
    logic [15:0] packets;
    logic [15:0] dropped;
    int accepted;
    int ends;
    string where;

    // Pause a little before the storm tick
    tick = tick_after(core_cycle + 330);
    wait_cycle(tick - 300);
    lossy[port][queue] = 1;
    pause(port, 8'(1 << queue));
    accept_log[port].delete();
    accept_log_on[port] = 1;
    if (lead) begin
      host_send(port, queue, 64, tick - 200, group);
    end
    if (calibrate) begin
      host_send(port, queue, 64, tick - 60, group);
      for (int index = 0; index < 50; index++) begin
        host_send(port, queue, 64, 0, group);
      end
    end else begin
      host_send(port, queue, first_length, 64'(longint'(tick) + drain_cut + offset), group);
      if (second_length != 0) begin
        host_send(port, queue, second_length, 0, group);
      end
    end

    wait_cycle(tick + 150);
    while (!host_quiet(port)) begin
      wait_core(10);
    end
    do begin
      batch_start();
      batch_read(TOP_HOP, REG_RECLAIM_COUNT);
      batch_read(TOP_HOP, REG_LAST_VICTIM);
      batch_read(TOP_HOP, REG_LAST_CELLS);
      batch_read(TOP_HOP, REG_LAST_PACKETS);
      batch_read(TOP_HOP, REG_DROPPED_CELLS + 8'(port));
      batch_finish();
    end while (batch_value[0] == reclaims_seen && core_cycle < tick + 3000);
    accept_log_on[port] = 0;
    count = batch_value[0];
    victim = batch_value[1];
    cells = batch_value[2];
    packets = batch_value[3];
    dropped = batch_value[4] - dropped_seen[port];
    if (count != reclaims_seen + 1) begin
      fail($sformatf("drain: RECLAIM_COUNT %0d after a storm on port %0d queue %0d, expected %0d", count, port, queue, reclaims_seen + 1));
    end
    reclaims_seen = count;
    dropped_seen[port] = batch_value[4];

    // Every beat taken is either reclaimed or dropped at ingress, and the cut is a prefix
    accepted = accept_log[port].size();
    ends = 0;
    for (int index = 0; index < int'(cells) && index < accepted; index++) begin
      ends += accept_log[port][index].last;
    end
    where = $sformatf("drain port %0d queue %0d offset %0d", port, queue, offset);
    if (victim != victim_code(port, queue)) begin
      fail($sformatf("%s: LAST_VICTIM %h", where, victim));
    end
    if (accepted != int'(cells) + int'(dropped)) begin
      fail($sformatf("%s: %0d cells taken, %0d reclaimed and %0d dropped", where, accepted, cells, dropped));
    end
    if (int'(packets) != ends) begin
      fail($sformatf("%s: LAST_PACKETS %0d, %0d whole packets before the cut", where, packets, ends));
    end
    if (int'(cells) > 0 && int'(cells) < accepted) begin
      note($sformatf("%s: last cell enqueued at tick %0d, first dropped at tick %0d, %0d reclaimed, %0d dropped",
                     where, longint'(accept_log[port][cells - 1].cycle) - longint'(tick), longint'(accept_log[port][cells].cycle) - longint'(tick), cells, dropped));
    end else begin
      note($sformatf("%s: %0d reclaimed, %0d dropped", where, cells, dropped));
    end
    if (calibrate) begin
      if (int'(cells) == 0 || int'(cells) >= accepted) begin
        fail($sformatf("%s: the drain fell outside the calibration stream", where));
        drain_cut = 40;
      end else begin
        drain_cut = longint'(accept_log[port][cells].cycle) - longint'(tick);
      end
    end
    end_storm(port, queue);
  endtask

  // Storm tick of the last same_port_order
  longint unsigned order_tick;

  // Two storms on one port: the first reclaim must be the expected queue
  task automatic same_port_order(int port, int first_queue, int first_packets, int second_queue, int second_packets, int group);
    longint unsigned tick;
    logic [15:0] base;
    logic [7:0] both;
    int queues [2];
    int packets [2];
    string names [2];
    ring_write(port + 1, REG_STORM_THRESHOLD, 16'h0001);
    ring_read(TOP_HOP, REG_RECLAIM_COUNT, base);
    tick = tick_after(core_cycle + 530);
    order_tick = tick;
    wait_cycle(tick - 500);
    lossy[port][first_queue] = 1;
    lossy[port][second_queue] = 1;
    pause(port, 8'((1 << first_queue) | (1 << second_queue)));
    for (int index = 0; index < first_packets; index++) begin
      host_send(port, first_queue, 128, 0, group);
    end
    for (int index = 0; index < second_packets; index++) begin
      host_send(port, second_queue, 128, 0, group + 1);
    end
    watch_reclaims(base, 2, tick + 8000);

    // Check each reclaim's victim, cells and packets
    queues = '{first_queue, second_queue};
    packets = '{first_packets, second_packets};
    names = '{"first", "second"};
    for (int index = 0; index < 2; index++) begin
      if (!sampled[index]) begin
        fail($sformatf("storm: no steady read of the %s reclaim on port %0d after RECLAIM_COUNT %0d", names[index], port, base));
      end else if (sampled_victim[index] != victim_code(port, queues[index]) || int'(sampled_cells[index]) != 4 * packets[index]
                   || int'(sampled_packets[index]) != packets[index]) begin
        fail($sformatf("storm: %s reclaim on port %0d was %h with %0d cells in %0d packets, expected queue %0d with %0d in %0d",
                       names[index], port, sampled_victim[index], sampled_cells[index], sampled_packets[index], queues[index],
                       4 * packets[index], packets[index]));
      end
    end

    // Both queues stay in storm and in drain while they are paused
    both = 8'((1 << first_queue) | (1 << second_queue));
    expect_reg(port + 1, REG_STORM, {both, both}, $sformatf("STORM of port %0d after both reclaims", port));
    end_storm(port, first_queue);
    end_storm(port, second_queue);
    for (int index = 0; index < 3; index++) begin
      host_send(port, first_queue, 200, 0, group + 2);
      host_send(port, second_queue, 96, 0, group + 2);
    end
  endtask

  // One reclaim timed by the reclaim interrupt from its storm tick
  // Walks of the reclaim-rate measurement: packets of 128 bytes (four cells) in each, 16 to 200 cells
  localparam int RATE_WALKS = 8;
  localparam int RATE_PACKETS [RATE_WALKS] = '{4, 11, 18, 25, 32, 39, 46, 50};

  task automatic timed_reclaim(int port, int queue, int packets, int length, int lead, int group, output longint signed delay, output int cells_freed);
    longint unsigned tick;
    logic [15:0] count;
    logic [15:0] victim;
    logic [15:0] cells;
    logic [15:0] ends;
    int rises;
    int taken;
    bit seen;
    ring_write(TOP_HOP, REG_IRQ_STATUS, 16'h0002);
    tick = tick_after(core_cycle + lead + 100);
    wait_cycle(tick - lead);
    lossy[port][queue] = 1;
    pause(port, 8'(1 << queue));
    taken = accepted_cells[port][group];
    for (int index = 0; index < packets; index++) begin
      host_send(port, queue, length, 0, group);
    end
    rises = irq_rises;
    wait_cycle(tick - 100);
    if (accepted_cells[port][group] - taken != packets * cells_of(length)) begin
      fail($sformatf("rate: only %0d of %0d victim cells were taken before the storm", accepted_cells[port][group] - taken, packets * cells_of(length)));
    end
    while (irq_rises == rises && core_cycle < tick + 4000) begin
      @(posedge core_clk);
    end
    if (irq_rises == rises) begin
      fail("rate: no reclaim interrupt");
    end
    delay = longint'(irq_rise_cycle) - longint'(tick);
    read_reclaim(count, victim, cells, ends);
    cells_freed = int'(cells);
    if (victim != victim_code(port, queue) || int'(cells) != packets * cells_of(length)) begin
      fail($sformatf("rate: reclaim of %h freed %0d cells, expected port %0d queue %0d with %0d", victim, cells, port, queue, packets * cells_of(length)));
    end
    ring_write(TOP_HOP, REG_IRQ_STATUS, 16'h0002);
    end_storm(port, queue);
  endtask

  // Storms, history, victim order, reclaim rate and the drain sweep
  task automatic run_storm();
    longint unsigned tick;
    longint unsigned storm_tick;
    longint unsigned recovered;
    logic [15:0] count;
    logic [15:0] victim;
    logic [15:0] cells;
    logic [15:0] packets;
    logic [15:0] value;
    logic [15:0] base;
    longint signed walk_delay;
    int walk_cells;
    real rate_sum_x;
    real rate_sum_y;
    real rate_sum_xx;
    real rate_sum_xy;
    real rate_slope;
    int sweep_offsets [5];
    bit reached;

    // Reclaim while most cells of the port were never used, with enqueue going on; its storm interrupt anchors the ticks
    note("storm: reclaim before the never-used cells run out");
    ring_write(TOP_HOP, REG_CONTROL, 16'h0003);
    ring_write(5, REG_STORM_THRESHOLD, 16'h0001);
    lossy[4][2] = 1;
    pause(4, 8'h04);
    for (int index = 0; index < 20; index++) begin
      host_send(4, 2, 96, 0, 1);
    end
    start_traffic(4, 8'h01, MIX_SHORT, 2);
    wait_core(200);
    wait_irq(1'b1, 3000, reached);
    grid_anchor = core_cycle;
    note($sformatf("watchdog ticks anchored at core cycle %0d", grid_anchor));
    ring_write(TOP_HOP, REG_CONTROL, 16'h0001);
    wait_reclaims(1, core_cycle + 3000, reached);
    read_reclaim(count, victim, cells, packets);
    if (count != 1 || victim != victim_code(4, 2) || cells != 60 || packets != 20) begin
      fail($sformatf("storm: first reclaim reads count %0d victim %h cells %0d packets %0d", count, victim, cells, packets));
    end
    expect_reg(TOP_HOP, REG_DROPPED_CELLS + 8'd4, 16'h0000, "DROPPED_CELLS_4");
    end_storm(4, 2);
    for (int index = 0; index < 20; index++) begin
      host_send(4, 2, pick_length(24, MIX_MEDIUM), 0, 3);
    end

    // History: port 1 queue 3 two episodes of one tick, port 6 queue 2 one, port 5 queue 1 none,
    // port 7 queues 1 and 4 one each, with eight short ones around queue 1's
    note("storm: building pause history");
    ring_write(2, REG_STORM_THRESHOLD, 16'h0004);
    ring_write(7, REG_STORM_THRESHOLD, 16'h0004);
    tick = tick_after(core_cycle + 300);
    pause(7, 8'h02);
    unpause(7, 8'h02);
    wait_cycle(tick - 256);
    pause(1, 8'h08);
    pause(6, 8'h04);
    pause(7, 8'h12);
    wait_cycle(tick + 256);
    unpause(1, 8'h08);
    unpause(6, 8'h04);
    unpause(7, 8'h12);
    host_stream[4] = 0;

    // Seven more short episodes wrap the eight history slots of port 7 queue 1 past its long one
    for (int index = 0; index < 7; index++) begin
      wait_core(20);
      pause(7, 8'h02);
      unpause(7, 8'h02);
    end
    wait_cycle(tick + 1024 - 256);
    pause(1, 8'h08);
    wait_cycle(tick + 1024 + 256);
    unpause(1, 8'h08);

    // Two storms at once on ports 1 and 5; port 5 is full of its victim's cells
    note("storm: two storms at once, ports 1 and 5");
    ring_write(2, REG_STORM_THRESHOLD, 16'h0001);
    ring_write(6, REG_STORM_THRESHOLD, 16'h0001);
    ring_write(TOP_HOP, REG_CONTROL, 16'h0005);
    ring_write(TOP_HOP, REG_IRQ_STATUS, 16'h0002);
    ring_read(TOP_HOP, REG_RECLAIM_COUNT, base);
    tick = tick_after(core_cycle + 780);
    wait_cycle(tick - 750);
    lossy[5][1] = 1;
    lossy[1][3] = 1;
    pause(5, 8'h02);
    pause(1, 8'h08);
    for (int index = 0; index < 64; index++) begin
      host_send(5, 1, 128, 0, 4);
    end
    for (int index = 0; index < 10; index++) begin
      host_send(5, 0, 256, 0, 5);
    end
    for (int index = 0; index < 10; index++) begin
      host_send(1, 3, 128, 0, 6);
    end
    start_traffic(1, 8'h01, MIX_SHORT, 7);
    storm_tick = tick;
    wait_cycle(storm_tick - 40);
    if (accepted_cells[5][4] != 256 || accepted_cells[5][5] != 0) begin
      fail($sformatf("storm: port 5 took %0d victim cells and %0d others before the storm", accepted_cells[5][4], accepted_cells[5][5]));
    end

    // host_tx5_ready must take a cell of queue 0 within 2,048 core cycles of the storm tick
    while (accepted_cells[5][5] == 0 && core_cycle < storm_tick + 2048) begin
      @(posedge core_clk);
    end
    recovered = core_cycle;
    if (accepted_cells[5][5] == 0) begin
      fail("storm: host_tx5_ready did not recover within 2,048 core cycles of the storm");
    end else begin
      note($sformatf("storm: port 5 took a cell again %0d core cycles after the storm tick", recovered - storm_tick));
    end
    wait_reclaims(base + 2, storm_tick + 5000, reached);
    if (!reached) begin
      fail("storm: both storm queues were not reclaimed");
    end
    read_reclaim(count, victim, cells, packets);
    if (victim != victim_code(1, 3) && victim != victim_code(5, 1)) begin
      fail($sformatf("storm: LAST_VICTIM %h after the two storms", victim));
    end
    expect_reg(2, REG_STORM, 16'h0808, "STORM of port 1");
    expect_reg(6, REG_STORM, 16'h0202, "STORM of port 5");

    // Reclaim-done interrupt and write-one-to-clear. From release 1.1 bit 2 (storm started) is set since this run's
    // first storm, and no write here clears it.
    expect_reg(TOP_HOP, REG_IRQ_STATUS, 16'h0007, "IRQ_STATUS");
    if (host_irq !== 1'b1) begin
      fail("storm: host_irq low with reclaim done and enabled");
    end
    ring_write(TOP_HOP, REG_IRQ_STATUS, 16'h0000);
    wait_ns(20.0 * RING_PERIOD);
    expect_reg(TOP_HOP, REG_IRQ_STATUS, 16'h0007, "IRQ_STATUS after writing 0");
    ring_write(TOP_HOP, REG_IRQ_STATUS, 16'h0003);
    wait_ns(20.0 * RING_PERIOD);
    expect_reg(TOP_HOP, REG_IRQ_STATUS, 16'h0005, "IRQ_STATUS after writing 1s");
    wait_ns(20.0 * RING_PERIOD);
    if (host_irq !== 1'b0) begin
      fail("storm: host_irq high after reclaim done was cleared");
    end
    end_storm(1, 3);
    end_storm(5, 1);
    host_stream[1] = 0;
    for (int index = 0; index < 4; index++) begin
      host_send(5, 1, 256, 0, 8);
      host_send(1, 3, 100, 0, 8);
    end

    // Victim order on one port: larger history first, then the lower number on a tie
    note("storm: two storms on port 6, larger history first");
    same_port_order(6, 2, 5, 5, 45, 9);
    note("storm: two storms on port 7 with equal history, lower number first");
    same_port_order(7, 1, 5, 4, 45, 12);

    // Reclaim rate under full-rate enqueue on all eight ports: the least-squares slope of the interrupt delay over the
    // cells freed, across eight walks of 16 to 200 cells, so that the fixed delays cancel and no single walk's start
    // cycle or port clock phase decides the figure
    // Start the traffic on the first ring edge 1,177 cycles after the port 7 storm tick, however long the checks
    // before it took, because the figure moves by up to 0.02 with the phase of the traffic to the walks.
    if (core_cycle > order_tick + 1177) begin
      fail("storm: the order checks ended after the start of the rate traffic");
    end
    wait_cycle(order_tick + 1177);
    @(posedge ring_clk);
    note("storm: reclaim rate under full-rate enqueue on every port");
    for (int port = 0; port < PORTS; port++) begin
      start_traffic(port, 8'h03, MIX_MEDIUM, 15);
    end
    ring_write(3, REG_STORM_THRESHOLD, 16'h0001);
    wait_core(300);
    rate_sum_x = 0.0;
    rate_sum_y = 0.0;
    rate_sum_xx = 0.0;
    rate_sum_xy = 0.0;
    for (int walk = 0; walk < RATE_WALKS; walk++) begin
      timed_reclaim(2, 5, RATE_PACKETS[walk], 128, 300 + 100 * walk, 13, walk_delay, walk_cells);
      note($sformatf("storm: walk %0d freed %0d cells, interrupt %0d cycles after the storm tick", walk, walk_cells, walk_delay));
      rate_sum_x += real'(walk_cells);
      rate_sum_y += real'(walk_delay);
      rate_sum_xx += real'(walk_cells) * real'(walk_cells);
      rate_sum_xy += real'(walk_cells) * real'(walk_delay);
    end
    // Cycles per cell: slope of the least-squares line through the eight (cells, delay) points
    rate_slope = (real'(RATE_WALKS) * rate_sum_xy - rate_sum_x * rate_sum_y) / (real'(RATE_WALKS) * rate_sum_xx - rate_sum_x * rate_sum_x);
    $display("FIGURE reclaim_cycles_per_cell %0.3f", rate_slope);
    for (int port = 0; port < PORTS; port++) begin
      host_stream[port] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      while (!host_quiet(port)) begin
        wait_core(20);
      end
    end

    // Drain swept from 4 cycles before to 4 cycles after a victim packet's first beat
    note("storm: drain swept around a victim beat");
    sweep_offsets = '{-4, -3, -1, 0, 2};
    ring_write(TOP_HOP, REG_CONTROL, 16'h0001);
    ring_write(4, REG_STORM_THRESHOLD, 16'h0001);
    read_baseline();
    drain_round(3, 6, 1, 1, 0, 0, 0, 0);
    // Packets of three and two cells put a victim beat about every two cycles from the offset on
    foreach (sweep_offsets[index]) begin
      drain_round(3, 6, 2, 0, sweep_offsets[index], 1, 96, 64);
    end
    for (int index = 0; index < 4; index++) begin
      host_send(3, 6, 64 + 32 * index, 0, 3);
    end
  endtask

  // Reclaim walks beside short packets on mac_tx. Every priority of a port but 2 is paused for 60,000 quanta with one
  // packet queued, and reclaim is enabled once they are in storm, so the port walks the seven queues one after another
  // while queue 2 sends a 64-byte packet every 16 to 48 core cycles, each started on an idle MAC. The reclaim walk
  // has the link read port before the engine, yet a packet already on mac_tx must go out without a gap. A round shows
  // a gap about half the time on an RTL with that fault, so two ports run side by side for six rounds.
  localparam logic [7:0] RECLAIM_GAP_PORTS = 8'h24;
  localparam int RECLAIM_GAP_ROUNDS = 6;
  localparam int RECLAIM_GAP_WINDOW = 1500;
  localparam logic [7:0] RECLAIM_GAP_PAUSED = 8'hFB;
  localparam logic [15:0] RECLAIM_GAP_QUANTA = 16'd60000;

  // Own generator stream, so that the run alone and inside storm play the same lengths and spacing
  localparam int RECLAIM_GAP_STREAM = 33;

  task automatic reclaim_gap_round(logic [7:0] ports, int round, inout int packets_checked, inout int gaps_total);
    int victim_cells [PORTS][QUEUES];
    int planned [PORTS];
    int starts_before [PORTS];
    int gaps_before [PORTS];
    int first [PORTS];
    logic [15:0] dropped_before [PORTS];
    logic [15:0] base;
    int walks;
    int walked;
    int sent;
    int gaps;
    longint unsigned paused_at;
    longint unsigned window_start;
    longint unsigned next;
    longint unsigned deadline;
    bit reached;
    bit last_found;
    bit draining;

    // Hold reclaim off, clear the reclaim-done flag and read the counts
    batch_start();
    batch_write(TOP_HOP, REG_CONTROL, 16'h0004);
    batch_write(TOP_HOP, REG_IRQ_STATUS, 16'h0002);
    batch_read(TOP_HOP, REG_RECLAIM_COUNT);
    for (int port = 0; port < PORTS; port++) begin
      first[port] = batch_size;
      if (ports[port]) begin
        batch_read(TOP_HOP, REG_DROPPED_CELLS + 8'(port));
      end
    end
    batch_finish();
    base = batch_value[2];
    for (int port = 0; port < PORTS; port++) begin
      dropped_before[port] = batch_value[first[port]];
    end

    // Pause every priority but 2 and give each paused queue one packet
    walks = 0;
    walked = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        for (int queue = 0; queue < QUEUES; queue++) begin
          lossy[port][queue] = RECLAIM_GAP_PAUSED[queue];
        end
        pause(port, RECLAIM_GAP_PAUSED, RECLAIM_GAP_QUANTA);
      end
    end
    paused_at = core_cycle;
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        victim_cells[port][queue] = 0;
        if (ports[port] && RECLAIM_GAP_PAUSED[queue]) begin
          int length;
          length = random_range(RECLAIM_GAP_STREAM, 64, 400);
          victim_cells[port][queue] = cells_of(length);
          host_send(port, queue, length);
          walks++;
          walked += cells_of(length);
        end
      end
    end

    // Check storm, drain and depth before reclaim
    wait_cycle(paused_at + 2048);
    batch_start();
    for (int port = 0; port < PORTS; port++) begin
      first[port] = batch_size;
      if (ports[port]) begin
        batch_read(port + 1, REG_STORM);
        for (int queue = 0; queue < QUEUES; queue++) begin
          batch_read(port + 1, REG_QUEUE_DEPTH + 8'(queue));
        end
      end
    end
    batch_finish();
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        if (batch_value[first[port]] != {8'h00, RECLAIM_GAP_PAUSED}) begin
          fail($sformatf("reclaim_gaps: round %0d port %0d STORM %h after 2,048 cycles of pause, expected %h",
                         round, port, batch_value[first[port]], {8'h00, RECLAIM_GAP_PAUSED}));
        end
        for (int queue = 0; queue < QUEUES; queue++) begin
          if (batch_value[first[port] + 1 + queue] != 16'(victim_cells[port][queue])) begin
            fail($sformatf("reclaim_gaps: round %0d port %0d QUEUE_DEPTH_%0d %0d before reclaim, expected %0d",
                           round, port, queue, batch_value[first[port] + 1 + queue], victim_cells[port][queue]));
          end
        end
      end
    end

    // Enable reclaim, with queue 2 sending from the write on
    note($sformatf("reclaim_gaps: round %0d: %0d queues in storm, enabling reclaim", round, walks));
    window_start = core_cycle;
    for (int port = 0; port < PORTS; port++) begin
      starts_before[port] = mac_starts[port][2];
      gaps_before[port] = tx_gaps_seen[port];
      planned[port] = 0;
      if (ports[port]) begin
        next = window_start + 64'(random_range(RECLAIM_GAP_STREAM, 16, 48));
        while (next < window_start + RECLAIM_GAP_WINDOW) begin
          host_send(port, 2, 64, next);
          planned[port]++;
          next += 64'(random_range(RECLAIM_GAP_STREAM, 16, 48));
        end
      end
    end
    ring_write(TOP_HOP, REG_CONTROL, 16'h0005);
    wait_reclaims(base + 16'(walks), window_start + RECLAIM_GAP_WINDOW, reached);
    if (!reached) begin
      fail($sformatf("reclaim_gaps: round %0d: fewer than %0d reclaims within %0d cycles of enabling reclaim", round, walks, RECLAIM_GAP_WINDOW));
    end

    // Check that every walk completed, while queue 2 still sends
    batch_start();
    batch_read(TOP_HOP, REG_RECLAIM_COUNT);
    batch_read(TOP_HOP, REG_LAST_VICTIM);
    batch_read(TOP_HOP, REG_LAST_CELLS);
    batch_read(TOP_HOP, REG_LAST_PACKETS);
    batch_read(TOP_HOP, REG_IRQ_STATUS);
    for (int port = 0; port < PORTS; port++) begin
      first[port] = batch_size;
      if (ports[port]) begin
        batch_read(port + 1, REG_STORM);
        batch_read(TOP_HOP, REG_DROPPED_CELLS + 8'(port));
        for (int queue = 0; queue < QUEUES; queue++) begin
          batch_read(port + 1, REG_QUEUE_DEPTH + 8'(queue));
        end
      end
    end
    batch_finish();
    if (batch_value[0] != base + 16'(walks)) begin
      fail($sformatf("reclaim_gaps: round %0d RECLAIM_COUNT %0d, expected %0d", round, batch_value[0], base + 16'(walks)));
    end
    last_found = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (victim_cells[port][queue] != 0 && batch_value[1] == victim_code(port, queue)) begin
          last_found = 1;
          if (batch_value[2] != 16'(victim_cells[port][queue]) || batch_value[3] != 16'h0001) begin
            fail($sformatf("reclaim_gaps: round %0d last reclaim of port %0d queue %0d freed %0d cells and %0d packets, expected %0d and 1",
                           round, port, queue, batch_value[2], batch_value[3], victim_cells[port][queue]));
          end
        end
      end
    end
    if (!last_found) begin
      fail($sformatf("reclaim_gaps: round %0d LAST_VICTIM %h is none of the paused queues", round, batch_value[1]));
    end
    if (batch_value[4][1:0] != 2'b11) begin
      fail($sformatf("reclaim_gaps: round %0d IRQ_STATUS %h with queues in storm and reclaims done", round, batch_value[4]));
    end
    if (host_irq !== 1'b1) begin
      fail($sformatf("reclaim_gaps: round %0d host_irq low with reclaim done and enabled", round));
    end
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        if (batch_value[first[port]] != {RECLAIM_GAP_PAUSED, RECLAIM_GAP_PAUSED}) begin
          fail($sformatf("reclaim_gaps: round %0d port %0d STORM %h after the walks, expected %h",
                         round, port, batch_value[first[port]], {RECLAIM_GAP_PAUSED, RECLAIM_GAP_PAUSED}));
        end
        if (batch_value[first[port] + 1] != dropped_before[port]) begin
          fail($sformatf("reclaim_gaps: round %0d port %0d dropped %0d cells at ingress", round, port, batch_value[first[port] + 1] - dropped_before[port]));
        end
        for (int queue = 0; queue < QUEUES; queue++) begin
          if (RECLAIM_GAP_PAUSED[queue] && batch_value[first[port] + 2 + queue] != 0) begin
            fail($sformatf("reclaim_gaps: round %0d port %0d QUEUE_DEPTH_%0d %0d after the walks", round, port, queue, batch_value[first[port] + 2 + queue]));
          end
        end
      end
    end

    // Let every queue 2 packet out
    wait_cycle(window_start + RECLAIM_GAP_WINDOW);
    deadline = core_cycle + 2000;
    for (int port = 0; port < PORTS; port++) begin
      while (ports[port] && (!host_quiet(port) || expected_firm(port, 2) != 0 || mac_in_packet[port]) && core_cycle < deadline) begin
        wait_core(10);
      end
    end

    // Count the queue 2 packets, whose beats and order the scoreboard has checked
    sent = 0;
    gaps = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        if (mac_starts[port][2] - starts_before[port] != planned[port] || expected_firm(port, 2) != 0) begin
          fail($sformatf("reclaim_gaps: round %0d port %0d sent %0d of %0d queue 2 packets", round, port, mac_starts[port][2] - starts_before[port], planned[port]));
        end
        sent += mac_starts[port][2] - starts_before[port];
        gaps += tx_gaps_seen[port] - gaps_before[port];
      end
    end
    packets_checked += sent;
    gaps_total += gaps;
    note($sformatf("reclaim_gaps: round %0d: %0d walks of %0d cells, %0d queue 2 packets, %0d gaps", round, walks, walked, sent, gaps));

    // End the pause and wait until every queue has left drain
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        unpause(port, RECLAIM_GAP_PAUSED);
      end
    end
    deadline = core_cycle + 4000;
    do begin
      batch_start();
      for (int port = 0; port < PORTS; port++) begin
        first[port] = batch_size;
        if (ports[port]) begin
          batch_read(port + 1, REG_STORM);
        end
      end
      batch_finish();
      draining = 0;
      for (int port = 0; port < PORTS; port++) begin
        if (ports[port] && batch_value[first[port]] != 0) begin
          draining = 1;
        end
      end
    end while (draining && core_cycle < deadline);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        if (batch_value[first[port]] != 0) begin
          fail($sformatf("reclaim_gaps: round %0d port %0d STORM %h after the pause ended", round, port, batch_value[first[port]]));
        end
        for (int queue = 0; queue < QUEUES; queue++) begin
          lossy[port][queue] = 0;
        end
      end
    end
  endtask

  task automatic run_reclaim_gaps();
    logic [7:0] ports;
    int rounds;
    int packets_checked;
    int gaps_total;
    ports = RECLAIM_GAP_PORTS;
    rounds = RECLAIM_GAP_ROUNDS;

    // Take other ports (a hex mask) or another round count from the command line
    void'($value$plusargs("reclaim_gaps_ports=%h", ports));
    void'($value$plusargs("reclaim_gaps_rounds=%d", rounds));
    note($sformatf("reclaim_gaps: %0d rounds of seven walks beside queue 2 packets, ports %h", rounds, ports));
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        ring_write(port + 1, REG_STORM_THRESHOLD, 16'h0001);
      end
    end
    check_no_gaps = 1;
    packets_checked = 0;
    gaps_total = 0;
    for (int round = 0; round < rounds; round++) begin
      reclaim_gap_round(ports, round, packets_checked, gaps_total);
    end
    check_no_gaps = 0;
    note($sformatf("reclaim_gaps: %0d queue 2 packets checked, %0d gaps", packets_checked, gaps_total));
  endtask

  // Each reset alone in mid-packet, held at least 64 ns, with an access in the first cycle after it
  localparam real RESET_HOLD = 70.0;
  int port_resets [PORTS];

  task automatic wait_mid_packet(int port);
    int cycles;
    cycles = 0;
    while (!(mac_in_packet[port] && mac_beat[port] >= 2 && rx_in_frame[port]) && cycles < 4000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 4000) begin
      fail($sformatf("resets: port %0d never mid-packet in both directions", port));
    end
  endtask

  task automatic port_reset(int port);
    rx_unsure[port] = 1;
    mark_expected_droppable(port);
    mark_rx_droppable(port);
    port_resets[port]++;
    #0.31 rst_port_n[port] = 1'b0;
    wait_ns(RESET_HOLD + 0.2);
    rst_port_n[port] = 1'b1;
    wait_ns(10.0 * PORT_PERIOD);
    rx_unsure[port] = 0;
  endtask

  // Capture mode (test_mode 1, scan_en 0): every tree runs on scan_clk and the reset pins skip their synchronizers.
  // scan_en stays 0 so that the check also holds on a netlist with scan flops.
  task automatic capture_mode_reset();
    int edges;
    note("resets: core reset released in capture mode");
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      rst_port_n[port] = 1'b0;
    end
    wait_ns(80.0);
    test_mode = 1'b1;
    @(posedge scan_clk);
    #1.0 rst_core_n = 1'b1;

    // Ready follows the pin within two scan_clk edges, where the synchronizer would take three
    edges = 0;
    while (host_tx_ready[0] !== 1'b1 && edges < 8) begin
      @(posedge scan_clk);
      #0.1;
      edges++;
    end
    if (edges > 2) begin
      fail($sformatf("resets: host_tx0_ready rose %0d scan_clk edges after the core reset in capture mode", edges));
    end

    #1.0 rst_core_n = 1'b0;
    @(posedge scan_clk);
    #0.1;
    for (int port = 0; port < PORTS; port++) begin
      if (host_tx_ready[port] !== 1'b0) begin
        fail($sformatf("resets: host_tx%0d_ready high after a scan_clk edge in core reset", port));
      end
    end
    test_mode = 1'b0;
    reset_all();
  endtask

  task automatic run_resets();
    longint unsigned taken;
    int lost;
    capture_mode_reset();
    for (int port = 0; port < PORTS; port++) begin
      start_traffic(port, 8'h09, MIX_MEDIUM);
      start_receive(port, 600);
      allow_cut[port] = 1;
    end
    wait_core(800);

    // Port resets, one port at a time; even ports hold a pause that the reset must clear
    for (int port = 0; port < PORTS; port++) begin
      note($sformatf("resets: port %0d reset alone", port));
      if (port % 2 == 0) begin
        pause(port, 8'h40);
      end
      wait_mid_packet(port);
      port_reset(port);
      for (int index = 0; index < 8; index++) begin
        pause_until[port][index] = 0.0;
      end
      wait_core(300);
    end
    wait_ns(30.0 * RING_PERIOD);
    for (int port = 0; port < PORTS; port++) begin
      check_paused(port);
    end

    // Core reset alone: every queued packet is lost and every register but the partition counters returns to its reset value
    note("resets: core reset alone");
    ring_write(TOP_HOP, REG_CONTROL, 16'h0005);
    ring_write(3, REG_STORM_THRESHOLD, 16'h0123);
    wait_mid_packet(0);
    for (int port = 0; port < PORTS; port++) begin
      rx_unsure[port] = 1;
      mark_rx_droppable(port);
    end
    core_reset_recent = 1'b1;
    #0.23 rst_core_n = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        reset_window[port][queue] = expected[port][queue];
        expected[port][queue].delete();
      end
    end
    wait_ns(RESET_HOLD);
    taken = host_accept_count[0];
    #0.2 rst_core_n = 1'b1;
    wait_core(20);
    for (int port = 0; port < PORTS; port++) begin
      rx_unsure[port] = 0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        reset_window[port][queue].delete();
      end
    end
    wait_core(600);
    if (host_accept_count[0] == taken) begin
      fail("resets: the beat offered after the core reset was never taken");
    end
    core_reset_recent = 1'b0;
    expect_reg(TOP_HOP, REG_CONTROL, 16'h0001, "CONTROL after a core reset");
    expect_reg(3, REG_STORM_THRESHOLD, 16'h0040, "STORM_THRESHOLD of port 2 after a core reset");
    ring_write(TOP_HOP, REG_CONTROL, 16'h0005);
    ring_write(3, REG_STORM_THRESHOLD, 16'h0123);

    // Ring reset alone with frames in flight and waiting; a frame follows in the first ring cycle after it
    note("resets: ring reset alone");
    begin
      int tags [$];
      int tag;
      logic [15:0] value;
      for (int index = 0; index < 6; index++) begin
        ring_issue(0, index + 1, REG_ID, 16'h0000, tag);
        tags.push_back(tag);
      end
      @(posedge ring_clk);
      repeat (5) @(posedge ring_clk);
      #1.1 rst_ring_n = 1'b0;
      repeat (9) @(posedge ring_clk);
      ring_issue(0, TOP_HOP, REG_LAST_CELLS, 16'h0000, tag);
      tags.push_back(tag);
      #2.9 rst_ring_n = 1'b1;

      // Check every frame that came back
      lost = 0;
      foreach (tags[index]) begin
        ring_wait(tags[index], value);
        if (ring_lost.exists(tags[index])) begin
          lost++;
        end else if (value != (index < 6 ? 16'h5051 : 16'h0000)) begin
          fail($sformatf("resets: frame %0d across the ring reset read %h", index, value));
        end
      end
      note($sformatf("resets: %0d of %0d frames lost to the ring reset", lost, tags.size()));
    end
    expect_reg(TOP_HOP, REG_CONTROL, 16'h0005, "CONTROL after a ring reset");

    // Reset the ring again while no frame waits
    repeat (2) @(posedge ring_clk);
    #1.3 rst_ring_n = 1'b0;
    repeat (9) @(posedge ring_clk);
    #2.1 rst_ring_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_reg(TOP_HOP, REG_CONTROL, 16'h0005, "CONTROL after a ring reset");
    expect_reg(3, REG_STORM_THRESHOLD, 16'h0123, "STORM_THRESHOLD of port 2 after a ring reset");
    expect_reg(TOP_HOP, REG_ID, 16'h4D51, "ID after a ring reset");
    ring_write(TOP_HOP, REG_CONTROL, 16'h0001);
    ring_write(3, REG_STORM_THRESHOLD, 16'h0040);
    wait_core(500);

    // Packets lost to port resets: the one in flight and what was granted behind it
    settle();
    for (int port = 0; port < PORTS; port++) begin
      lost = skipped_packets[port] + cut_packets[port];
      for (int queue = 0; queue < QUEUES; queue++) begin
        lost += expected[port][queue].size();
      end
      note($sformatf("resets: port %0d lost %0d packets to %0d port reset, %0d receive frames, %0d cut with err at the core reset",
                     port, lost, port_resets[port], rx_frames_skipped[port] + rx_frames_cut[port], ended_with_err[port]));
      if (lost > 5 * port_resets[port]) begin
        fail($sformatf("resets: port %0d lost %0d packets to %0d port resets", port, lost, port_resets[port]));
      end
    end

    // Release each port reset with the receive side idle, all ports at once
    note("resets: frames at the release of each port reset");
    fork
      port_release(0);
      port_release(1);
      port_release(2);
      port_release(3);
      port_release(4);
      port_release(5);
      port_release(6);
      port_release(7);
    join
  endtask

  // The port side leaves reset at the second port clock edge after rst_port_n rises, through its synchronizer.
  // A frame whose first beat meets the first edge is therefore lost whole, and the frame after it must be passed on.
  task automatic port_release(int port);
    int delivered;
    int waited;
    @(posedge port_clk[port]);
    #0.3 rst_port_n[port] = 1'b0;
    wait_ns(RESET_HOLD);

    // Queue both frames at the release, so the first one starts at once
    @(posedge port_clk[port]);
    #0.3;
    rx_push_frame(port, 64, 0, 1, 0);
    rx_push_frame(port, 64, 0, 1);
    delivered = rx_frames_delivered[port];
    rst_port_n[port] = 1'b1;

    waited = 0;
    while (rx_frames_delivered[port] == delivered && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    if (rx_frames_delivered[port] == delivered) begin
      fail($sformatf("resets: port %0d passed no frame after its reset was released", port));
    end
  endtask

  // Port reset behind packets held by a stalled MAC: at most four are lost, the packet on mac_tx and those granted
  // behind it. Every packet is marked lossy, so that the count alone is judged; the scoreboard still holds each queue
  // in order and each packet whole.
  localparam int HELD_PACKETS = 24;
  localparam int PORT_RESET_LOSS = 4;

  task automatic port_reset_behind_stall(int port);
    int sent_before;
    int sent;
    int idle;
    logic [15:0] free;
    longint unsigned deadline;

    note($sformatf("resets: port %0d reset with %0d packets held by its stalled MAC", port, HELD_PACKETS));
    ready_mode[port] = READY_STALL;
    for (int queue = 0; queue < QUEUES; queue++) begin
      lossy[port][queue] = 1;
    end
    for (int index = 0; index < HELD_PACKETS; index++) begin
      host_send(port, index % QUEUES, 64);
    end
    while (!host_quiet(port)) begin
      wait_core(10);
    end
    if (mac_packets_done[port] != 0 || mac_in_packet[port]) begin
      fail($sformatf("resets: port %0d sent a beat with its MAC stalled", port));
    end
    wait_core(500);

    // Reset the port side alone; the MAC is ready from the release on
    sent_before = mac_packets_done[port];
    #0.31 rst_port_n[port] = 1'b0;
    wait_ns(80.0);
    rst_port_n[port] = 1'b1;
    ready_mode[port] = READY_ALWAYS;

    // Wait until the queues are empty or nothing more comes out
    idle = 0;
    sent = 0;
    while (expected_count(port) != 0 && idle < 600) begin
      wait_core(50);
      idle = mac_packets_done[port] - sent_before == sent ? idle + 50 : 0;
      sent = mac_packets_done[port] - sent_before;
    end
    sent = mac_packets_done[port] - sent_before;
    note($sformatf("resets: port %0d sent %0d of %0d packets after its reset, %0d cut", port, sent, HELD_PACKETS, cut_packets[port]));
    if (cut_packets[port] != 0 || ended_with_err[port] != 0) begin
      fail($sformatf("resets: port %0d cut %0d packets with the MAC stalled through its reset", port, cut_packets[port] + ended_with_err[port]));
    end
    if (HELD_PACKETS - sent > PORT_RESET_LOSS) begin
      fail($sformatf("resets: port %0d lost %0d of %0d packets to one port reset, at most %0d may be lost",
                     port, HELD_PACKETS - sent, HELD_PACKETS, PORT_RESET_LOSS));
    end

    // Check that the cells of the lost packets came back
    deadline = core_cycle + 2000;
    do begin
      wait_ns(20.0 * RING_PERIOD);
      ring_read(TOP_HOP, REG_FREE_CELLS + 8'(port), free);
    end while (free != 16'(CELLS_PER_PORT) && core_cycle < deadline);
    if (free != 16'(CELLS_PER_PORT)) begin
      fail($sformatf("resets: port %0d FREE_CELLS reads %0d after its reset with every packet sent or lost", port, free));
    end
    check_port_cells(port);
  endtask

  // Core reset while the MAC holds a packet back: the two beats already in the output and skid registers go first,
  // then the closing beat, then the first packet after the reset
  task automatic core_reset_behind_stall(int port);
    tx_packet_t cut;
    tx_packet_t next;
    tx_beat_t expect_beats [$];
    int done_before;
    int waited;

    note($sformatf("resets: core reset with mac_tx%0d stalled after four beats of a 4,096-byte packet", port));
    allow_cut[port] = 1;
    ready_mode[port] = READY_BEATS;
    ready_beats[port] = 4;
    beat_log[port].delete();
    beat_log_on[port] = 1;
    done_before = mac_packets_done[port];
    host_send(port, 2, 4096);
    cut = host_plan[port][$];
    waited = 0;
    while (!(mac_in_packet[port] && mac_beat[port] >= 3) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("resets: the 4,096-byte packet never started on mac_tx%0d", port));
    end

    // Reset the core side 32 ns into the stall, and make the MAC ready 10 ns after the release
    wait_ns(32.0);
    core_reset_recent = 1'b1;
    #0.23 rst_core_n = 1'b0;
    wait_ns(101.0);
    rst_core_n = 1'b1;
    wait_ns(10.0);
    ready_mode[port] = READY_ALWAYS;
    host_send(port, 2, 64);
    next = host_plan[port][$];

    waited = 0;
    while (mac_packets_done[port] < done_before + 2 && waited < 3000) begin
      wait_core(10);
      waited += 10;
    end
    wait_core(100);
    beat_log_on[port] = 0;
    core_reset_recent = 1'b0;

    // Compare every beat taken with the expected sequence
    for (int beat = 0; beat < 6; beat++) begin
      expect_beats.push_back({tx_beat_data(cut.id, 4096, beat), 16'hFFFF, 1'(beat == 0), 1'b0, 1'b0});
    end
    expect_beats.push_back({128'h0, 16'h0001, 1'b0, 1'b1, 1'b1});
    for (int beat = 0; beat < 4; beat++) begin
      expect_beats.push_back({tx_beat_data(next.id, 64, beat), 16'hFFFF, 1'(beat == 0), 1'(beat == 3), 1'b0});
    end
    if (beat_log[port].size() != expect_beats.size()) begin
      fail($sformatf("resets: mac_tx%0d sent %0d beats around the core reset, expected %0d", port, beat_log[port].size(), expect_beats.size()));
    end
    for (int index = 0; index < expect_beats.size() && index < beat_log[port].size(); index++) begin
      if (beat_log[port][index] !== expect_beats[index]) begin
        fail($sformatf("resets: mac_tx%0d beat %0d around the core reset has sop %0b eop %0b err %0b bv %h data %h, expected sop %0b eop %0b err %0b bv %h data %h",
                       port, index, beat_log[port][index].sop, beat_log[port][index].eop, beat_log[port][index].err, beat_log[port][index].bv,
                       beat_log[port][index].data, expect_beats[index].sop, expect_beats[index].eop, expect_beats[index].err,
                       expect_beats[index].bv, expect_beats[index].data));
        break;
      end
    end
    note($sformatf("resets: mac_tx%0d sent %0d beats around the core reset", port, beat_log[port].size()));
  endtask

  // Register writes that reach their node while its core side is in reset are not served and pass on undone; reads
  // are still served
  task automatic ring_writes_in_core_reset(int port);
    int tags [$];
    int tag;
    logic [15:0] value;

    note($sformatf("resets: writes to the top node and partition %0d during a core reset", port));
    #0.23 rst_core_n = 1'b0;
    wait_ns(20.0);
    ring_issue(1, TOP_HOP, REG_CONTROL, 16'h0005, tag, 1);
    tags.push_back(tag);
    ring_issue(1, port + 1, REG_STORM_THRESHOLD, 16'h0007, tag, 1);
    tags.push_back(tag);
    ring_issue(1, TOP_HOP, REG_IRQ_STATUS, 16'h0002, tag, 1);
    tags.push_back(tag);
    ring_issue(0, TOP_HOP, REG_ID, 16'h0000, tag);
    tags.push_back(tag);
    ring_issue(0, port + 1, REG_ID, 16'h0000, tag);
    tags.push_back(tag);
    foreach (tags[index]) begin
      ring_wait(tags[index], value);
      if ((index == 3 && value !== 16'h4D51) || (index == 4 && value !== 16'h5051)) begin
        fail($sformatf("resets: ID of hop %0d reads %h during a core reset", index == 3 ? TOP_HOP : port + 1, value));
      end
    end
    wait_ns(64.0);
    rst_core_n = 1'b1;

    // Nothing written during the reset has landed
    repeat (40) @(posedge ring_clk);
    batch_start();
    batch_read(TOP_HOP, REG_CONTROL);
    batch_read(port + 1, REG_STORM_THRESHOLD);
    batch_finish();
    if (batch_value[0] !== 16'h0001 || batch_value[1] !== 16'h0040) begin
      fail($sformatf("resets: CONTROL %h and STORM_THRESHOLD of partition %0d %h after writes during a core reset, expected 0001 and 0040",
                     batch_value[0], port, batch_value[1]));
    end

    // Writes after the release are served and land
    ring_write(TOP_HOP, REG_CONTROL, 16'h0005);
    ring_write(port + 1, REG_STORM_THRESHOLD, 16'h0007);
    expect_reg(TOP_HOP, REG_CONTROL, 16'h0005, "CONTROL written after a core reset");
    expect_reg(port + 1, REG_STORM_THRESHOLD, 16'h0007, $sformatf("STORM_THRESHOLD of partition %0d written after a core reset", port));
    ring_write(TOP_HOP, REG_CONTROL, 16'h0001);
    ring_write(port + 1, REG_STORM_THRESHOLD, 16'h0040);
  endtask

  // Resets against a stalled MAC and against the ring, each from every domain reset and a cleared state
  task automatic run_reset_stalls();
    port_reset_behind_stall(5);
    end_and_restart("the port reset behind a stalled MAC");
    core_reset_behind_stall(2);
    end_and_restart("the core reset behind a stalled MAC");
    ring_writes_in_core_reset(6);
  endtask

  // Back-to-back packets on one queue across the tail race
  task automatic run_tail_race();
    int lengths [4];
    int queues [4];
    int gaps [$];
    lengths = '{64, 96, 160, 128};
    queues = '{2, 7, 0, 4};
    for (int gap = 0; gap <= 12; gap++) begin
      gaps.push_back(gap);
    end
    gaps.push_back(100);

    note("tail_race: gap swept from 0 to 12 and 100 cycles");
    foreach (gaps[index]) begin
      for (int port = 0; port < 4; port++) begin
        host_send(port, queues[port], lengths[port], 0, 0, gaps[index]);
        host_send(port, queues[port], lengths[(port + index) % 4], 0, 0, gaps[index]);
        host_send(port, queues[port], 64, 0, 0, gaps[index]);
      end
    end

    // Two grants that end on the tail outstanding at once: the MAC holds A back while B and C arrive
    note("tail_race: two tail grants outstanding");
    ready_mode[4] = READY_STALL;
    ready_mode[5] = READY_STALL;
    host_send(4, 3, 640, 0, 0);
    host_send(4, 3, 64, 0, 0, 40);
    host_send(4, 3, 96, 0, 0, 40);
    host_send(4, 3, 64, 0, 0, 60);
    host_send(5, 6, 1024, 0, 0);
    host_send(5, 6, 64, 0, 0, 10);
    host_send(5, 6, 64, 0, 0, 10);
    host_send(5, 1, 200, 0, 0, 10);
    host_send(5, 6, 128, 0, 0, 30);
    host_send(6, 5, 4096, 0, 0);
    host_send(6, 5, 64, 0, 0, 10);
    host_send(6, 5, 64, 0, 0, 10);
    host_send(6, 5, 128, 0, 0, 50);
    ready_mode[7] = READY_DROPS;
    ready_drop_permille[7] = 300;
    host_send(7, 0, 2048, 0, 0);
    host_send(7, 0, 64, 0, 0, 0);
    host_send(7, 0, 64, 0, 0, 3);
    host_send(7, 0, 96, 0, 0, 7);
    wait_core(500);
    ready_mode[4] = READY_ALWAYS;
    ready_mode[5] = READY_ALWAYS;
    for (int port = 0; port < PORTS; port++) begin
      while (!host_quiet(port)) begin
        wait_core(20);
      end
    end
    wait_core(300);

    // A drain right after a single-cell queue takes its second cell
    note("tail_race: drain after a single-cell queue takes its second cell");
    calibrate_grid(7, 7);
    ring_write(1, REG_STORM_THRESHOLD, 16'h0001);
    read_baseline();
    drain_round(0, 5, 1, 1, 0, 0, 0, 0);
    for (int offset = -5; offset <= -3; offset++) begin
      drain_round(0, 5, 2, 0, offset, 0, 64, 0);
    end
    for (int index = 0; index < 4; index++) begin
      host_send(0, 5, 64, 0, 3, index);
    end
  endtask

  // Single-cycle ready drops inside packets
  task automatic run_ready_drops();
    for (int port = 0; port < PORTS; port++) begin
      start_traffic(port, 8'hFF, MIX_MEDIUM);
      start_receive(port, 300, 2);
      ready_mode[port] = READY_DROPS;
      ready_drop_permille[port] = port % 2 == 0 ? 150 : 350;
    end
    note("ready_drops: traffic with single-cycle ready drops");
    wait_core(2500);
    settle();
    check_counters();
  endtask

  // PFC frames from the reference model's generator, when present
  logic [167:0] case_beats [8192];
  logic [63:0] case_expected [512];
  logic [127:0] case_times [512];

  task automatic run_pfc_cases(int port);
    int file;
    int frames;
    int beat_index;
    int sent;
    file = $fopen("tests/cases/pfc_frames.memh", "r");
    if (file == 0) begin
      note("pfc: no generated cases in tests/cases");
      return;
    end
    $fclose(file);
    for (int index = 0; index < 8192; index++) begin
      case_beats[index] = {168{1'b1}};
    end
    for (int index = 0; index < 512; index++) begin
      case_expected[index] = {64{1'b1}};
      case_times[index] = '0;
    end
    $readmemh("tests/cases/pfc_frames.memh", case_beats);
    $readmemh("tests/cases/pfc_expected.memh", case_expected);
    $readmemh("tests/cases/pfc_times.memh", case_times);

    frames = 0;
    beat_index = 0;
    while (frames < 512 && case_expected[frames] !== {64{1'b1}}) begin
      logic [63:0] outcome;
      rx_beat_t beat;
      outcome = case_expected[frames];

      // Queue the frame's beats
      while (beat_index < 8192 && case_beats[beat_index] !== {168{1'b1}} && case_beats[beat_index][167:160] == outcome[63:56]) begin
        beat.data = case_beats[beat_index][127:0];
        beat.eop = case_beats[beat_index][159];
        beat.sop = case_beats[beat_index][158];
        beat.err = case_beats[beat_index][157];
        beat.bv = case_beats[beat_index][156:141];
        beat.to_host = !outcome[55];
        beat.pfc = outcome[55];
        beat.frame = make_id(port, 0, rx_next_frame[port]);
        rx_urgent[port].push_back(beat);
        beat_index++;
      end
      rx_next_frame[port]++;
      sent = rx_pfc_sent[port];
      while (rx_urgent[port].size() != 0 || (outcome[55] && rx_pfc_sent[port] == sent)) begin
        @(posedge core_clk);
      end

      // Apply the expected outcome to the pause model
      if (outcome[55]) begin
        if (outcome[54]) begin
          pfc_applied[port]++;
          for (int index = 0; index < 8; index++) begin
            if (outcome[32 + index]) begin
              pause_until[port][index] = rx_pfc_last_time[port] + 4.0 * real'(case_times[frames][16 * index +: 16]) * PORT_PERIOD;
            end
          end
        end else begin
          pfc_dropped[port]++;
        end
      end
      wait_core(30);
      frames++;
    end
    wait_ns(40.0 * RING_PERIOD);
    check_paused(port);
    note($sformatf("pfc: %0d generated frames sent on port %0d", frames, port));
  endtask

  // PFC parsing and its effect on transmit
  task automatic run_pfc();
    logic [15:0] times [8];
    int starts_before [QUEUES];
    real applied;
    byte unsigned frame_bytes[$];

    start_traffic(0, 8'h4A, MIX_SHORT);
    start_receive(0, 300, 6);
    wait_core(600);

    // A paused priority stops and the others go on
    note("pfc: pause priority 3 on port 0");
    host_stream_queues[0] = 8'h42;
    pause(0, 8'h08);
    wait_core(400);
    for (int queue = 0; queue < QUEUES; queue++) begin
      starts_before[queue] = mac_starts[0][queue];
    end
    wait_core(1200);
    if (mac_starts[0][3] != starts_before[3]) begin
      fail($sformatf("pfc: queue 3 started %0d packets while paused", mac_starts[0][3] - starts_before[3]));
    end
    if (mac_starts[0][1] - starts_before[1] < 3 || mac_starts[0][6] - starts_before[6] < 3) begin
      fail("pfc: queues 1 and 6 stopped while only priority 3 was paused");
    end
    check_paused(0);

    // Class-enable subset; byte 16 is set and must be ignored
    note("pfc: class-enable subset");
    foreach (times[index]) begin
      times[index] = 16'hFFFF;
    end
    times[1] = 16'd100;
    times[5] = 16'd250;
    send_pfc(0, 8'h22, times, 64, 0, 8'hFF);
    applied = rx_pfc_last_time[0];
    wait_ns(applied + 180.0 - $realtime);
    check_paused(0);
    wait_ns(applied + 800.0 - $realtime);
    check_paused(0);
    wait_ns(applied + 1650.0 - $realtime);
    check_paused(0);

    // Errored and malformed frames change no timer
    note("pfc: errored and malformed frames");
    foreach (times[index]) begin
      times[index] = 16'hFFFF;
    end
    send_pfc(0, 8'h40, times, 64, 1);
    send_pfc(0, 8'h40, times, 32, 0);
    send_pfc(0, 8'h40, times, 33, 0);
    times[0] = 16'd200;
    send_pfc(0, 8'h01, times, 34, 0);
    wait_ns(180.0);
    check_paused(0);

    // A later frame for one priority replaces its timer
    note("pfc: a later frame replaces the timer");
    times[3] = 16'd60;
    send_pfc(0, 8'h08, times, 64);
    wait_ns(500.0);
    check_paused(0);
    host_stream_queues[0] = 8'h4A;
    starts_before[3] = mac_starts[0][3];
    wait_core(600);
    if (mac_starts[0][3] == starts_before[3]) begin
      fail("pfc: queue 3 did not resume after its pause ended");
    end

    // A time of zero ends a pause at once
    note("pfc: time zero ends a pause");
    pause(0, 8'h40);
    wait_ns(180.0);
    check_paused(0);
    unpause(0, 8'h40);
    wait_ns(180.0);
    check_paused(0);

    // Frames that differ from PFC in one field go to the host
    note("pfc: frames that resemble PFC reach the host");
    times[3] = 16'hFFFF;
    pfc_bytes(frame_bytes, 8'h08, times, 64, 8'h00);
    frame_bytes[13] = 8'h09;
    rx_push_beats(0, frame_bytes, 0, 1, 0, 1);
    pfc_bytes(frame_bytes, 8'h08, times, 64, 8'h00);
    frame_bytes[14] = 8'h00;
    frame_bytes[15] = 8'h01;
    rx_push_beats(0, frame_bytes, 0, 1, 0, 1);
    pfc_bytes(frame_bytes, 8'h08, times, 64, 8'h00);
    frame_bytes[5] = 8'h02;
    rx_push_beats(0, frame_bytes, 0, 1, 0, 1);
    wait_ns(400.0);
    check_paused(0);

    // Strict priority once the pause ends
    note("pfc: strict priority on port 1");
    pause(1, 8'hFF);
    order_log[1].delete();
    order_log_on[1] = 1;
    for (int count = 0; count < 3; count++) begin
      host_send(1, 1, 128);
      host_send(1, 3, 150);
      host_send(1, 6, 200);
    end
    while (!host_quiet(1)) begin
      wait_core(20);
    end
    wait_core(300);
    if (order_log[1].size() != 0) begin
      fail("pfc: port 1 sent while every priority was paused");
    end

    // The depths hold the paused cells: 12, 15 and 21
    batch_start();
    for (int queue = 0; queue < QUEUES; queue++) begin
      batch_read(2, REG_QUEUE_DEPTH + 8'(queue));
    end
    batch_finish();
    for (int queue = 0; queue < QUEUES; queue++) begin
      int cells;
      cells = queue == 1 ? 12 : queue == 3 ? 15 : queue == 6 ? 21 : 0;
      if (batch_value[queue] != 16'(cells)) begin
        fail($sformatf("pfc: port 1 QUEUE_DEPTH_%0d reads %0d with every priority paused, expected %0d", queue, batch_value[queue], cells));
      end
    end

    unpause(1, 8'h4A);
    begin
      int cycles;
      int order [$];
      cycles = 0;
      order = '{6, 6, 6, 3, 3, 3, 1, 1, 1};
      while (order_log[1].size() < 9 && cycles < 3000) begin
        wait_core(10);
        cycles += 10;
      end
      if (order_log[1] != order) begin
        string seen;
        seen = "";
        for (int index = 0; index < order_log[1].size(); index++) begin
          seen = {seen, $sformatf(" %0d", order_log[1][index])};
        end
        fail($sformatf("pfc: port 1 sent queues%s, expected 6 6 6 3 3 3 1 1 1", seen));
      end
    end
    order_log_on[1] = 0;
    unpause(1, 8'hFF);

    // Every priority's time field on every port, and an errored frame on each
    note("pfc: all priorities on every port");
    foreach (times[index]) begin
      times[index] = index % 2 == 1 ? 16'd20 : 16'd400;
    end
    for (int port = 0; port < PORTS; port++) begin
      send_pfc(port, 8'hFF, times);
    end
    for (int port = 0; port < PORTS; port++) begin
      send_pfc(port, 8'hFF, times, 64, 1);
    end
    wait_ns(480.0);
    check_paused_all();
    unpause_all();

    run_pfc_cases(2);
    settle();
    check_counters();
  endtask

  // Register ring: every node, reset values, access types, hop counts
  task automatic run_ring();
    logic [15:0] value;
    int tags [$];
    int tag;

    note("ring: reset values of every node");
    batch_start();
    batch_read(TOP_HOP, REG_ID);
    batch_read(TOP_HOP, REG_CONTROL);
    batch_read(TOP_HOP, REG_IRQ_STATUS);
    batch_read(TOP_HOP, REG_RECLAIM_COUNT);
    batch_read(TOP_HOP, REG_LAST_VICTIM);
    batch_read(TOP_HOP, REG_LAST_CELLS);
    batch_read(TOP_HOP, REG_LAST_PACKETS);
    for (int port = 0; port < PORTS; port++) begin
      batch_read(TOP_HOP, REG_FREE_CELLS + 8'(port));
      batch_read(TOP_HOP, REG_DROPPED_CELLS + 8'(port));
    end
    batch_finish();
    if (batch_value[0] != 16'h4D51 || batch_value[1] != 16'h0001) begin
      fail($sformatf("ring: top ID %h CONTROL %h", batch_value[0], batch_value[1]));
    end
    for (int index = 2; index < 7; index++) begin
      if (batch_value[index] != 0) begin
        fail($sformatf("ring: top register %0d reads %h after reset", index, batch_value[index]));
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (batch_value[7 + 2 * port] != 16'd256 || batch_value[8 + 2 * port] != 0) begin
        fail($sformatf("ring: port %0d FREE_CELLS %0d DROPPED_CELLS %0d after reset", port, batch_value[7 + 2 * port], batch_value[8 + 2 * port]));
      end
    end
    batch_start();
    for (int port = 0; port < PORTS; port++) begin
      batch_read(port + 1, REG_ID);
      batch_read(port + 1, REG_STORM_THRESHOLD);
      for (int queue = 0; queue < QUEUES; queue++) begin
        batch_read(port + 1, REG_QUEUE_DEPTH + 8'(queue));
      end
      for (int address = 16; address <= 21; address++) begin
        batch_read(port + 1, 8'(address));
      end
    end
    batch_finish();
    for (int port = 0; port < PORTS; port++) begin
      if (batch_value[16 * port] != 16'h5051 || batch_value[16 * port + 1] != 16'h0040) begin
        fail($sformatf("ring: partition %0d ID %h STORM_THRESHOLD %h", port, batch_value[16 * port], batch_value[16 * port + 1]));
      end
      for (int index = 2; index < 16; index++) begin
        if (batch_value[16 * port + index] != 0) begin
          fail($sformatf("ring: partition %0d register %0d of the list reads %h after reset", port, index, batch_value[16 * port + index]));
        end
      end
    end

    // Writes each followed at once by a read of the same register
    note("ring: back-to-back writes and reads");
    tags.delete();
    for (int port = 0; port < PORTS; port++) begin
      ring_issue(1, port + 1, REG_STORM_THRESHOLD, 16'h0100 + 16'(port), tag);
      tags.push_back(tag);
      ring_issue(0, port + 1, REG_STORM_THRESHOLD, 16'h0000, tag);
      tags.push_back(tag);
    end
    ring_issue(1, TOP_HOP, REG_CONTROL, 16'h0006, tag);
    tags.push_back(tag);
    ring_issue(0, TOP_HOP, REG_CONTROL, 16'h0000, tag);
    tags.push_back(tag);
    foreach (tags[index]) begin
      ring_wait(tags[index], value);
      if (index % 2 == 1) begin
        logic [15:0] written;
        written = index == 17 ? 16'h0006 : 16'h0100 + 16'(index / 2);
        if (value != written) begin
          fail($sformatf("ring: read after write returned %h, expected %h", value, written));
        end
      end
    end

    // Read-only and unmapped addresses
    note("ring: read-only and unmapped addresses");
    begin
      int hops [$];
      logic [7:0] addresses [$];
      logic [15:0] values [$];
      hops = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 4, 4, 4, 8, 8, 8};
      addresses = '{8'h00, 8'h02, 8'h03, 8'h10, 8'h17, 8'h07, 8'h0F, 8'h20, 8'h7F, 8'hFF, 8'h00, 8'h10, 8'h02, 8'h15, 8'h07, 8'h16, 8'h40, 8'hFF, 8'h0A};
      values = '{16'h4D51, 16'h0000, 16'h0000, 16'd256, 16'd256, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
                 16'h5051, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
      tags.delete();
      foreach (hops[index]) begin
        ring_issue(1, hops[index], addresses[index], 16'hFFFF, tag);
        tags.push_back(tag);
      end
      foreach (tags[index]) begin
        ring_wait(tags[index], value);
      end
      wait_ns(20.0 * RING_PERIOD);
      batch_start();
      foreach (hops[index]) begin
        batch_read(hops[index], addresses[index]);
      end
      batch_finish();
      foreach (hops[index]) begin
        if (batch_value[index] != values[index]) begin
          fail($sformatf("ring: hop %0d address %h reads %h after a write of FFFF, expected %h", hops[index], addresses[index], batch_value[index], values[index]));
        end
      end
    end

    // Hop counts above 8 leave undone, with 9 taken off the hop count
    note("ring: hop counts above 8");
    tags.delete();
    ring_issue(0, 9, REG_ID, 16'h1234, tag);
    tags.push_back(tag);
    ring_issue(1, 10, REG_STORM_THRESHOLD, 16'h5678, tag);
    tags.push_back(tag);
    ring_issue(0, 15, REG_CONTROL, 16'h9ABC, tag);
    tags.push_back(tag);
    ring_issue(0, 8, REG_ID, 16'h0000, tag);
    tags.push_back(tag);
    foreach (tags[index]) begin
      ring_wait(tags[index], value);
    end
    if (value != 16'h5051) begin
      fail($sformatf("ring: partition 7 ID %h", value));
    end

    // Defaults back, then a little traffic for the counters
    tags.delete();
    for (int port = 0; port < PORTS; port++) begin
      ring_issue(1, port + 1, REG_STORM_THRESHOLD, 16'h0040, tag);
      tags.push_back(tag);
    end
    ring_issue(1, TOP_HOP, REG_CONTROL, 16'h0001, tag);
    tags.push_back(tag);
    foreach (tags[index]) begin
      ring_wait(tags[index], value);
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 4; index++) begin
        host_send(port, index + port % 4, 64 + 200 * index);
      end
      for (int index = 0; index < 3; index++) begin
        rx_push_frame(port, 64 + 100 * index);
      end
    end
    settle();
    check_counters();
  endtask

  // Start a long packet on port 2 queue 4 and stall the MAC inside it
  task automatic stall_inside_packet(int group, int more);
    int cycles;
    host_send(2, 4, 2048, 0, group);
    for (int index = 0; index < more; index++) begin
      host_send(2, 4, 256, 0, group);
    end
    cycles = 0;
    while (!(mac_in_packet[2] && mac_beat[2] >= 10) && cycles < 3000) begin
      @(posedge core_clk);
      cycles++;
    end
    ready_mode[2] = READY_STALL;
  endtask

  // A storm on port 2 queue 4 whose pause ends a chosen number of cycles after the storm tick
  task automatic handover_round(int delta, bit stalled, int group);
    longint unsigned tick;
    logic [15:0] storm;
    int reclaimed;
    int dropped;
    int old_unsent;
    real ended;

    lossy[2][4] = 1;
    if (stalled) begin
      stall_inside_packet(group, 4);
    end
    tick = tick_after(core_cycle + 330);
    wait_cycle(tick - 300);
    pause(2, 8'h10);
    if (!stalled) begin
      for (int index = 0; index < 3; index++) begin
        host_send(2, 4, 256, 0, group);
      end
    end

    // End the pause; the frame's last beat lands about six cycles after it is queued
    wait_cycle(64'(longint'(tick) + delta - 6));
    unpause(2, 8'h10);
    ended = (rx_pfc_last_time[2] - real'(tick) * core_period) / core_period;
    for (int index = 0; index < 12; index++) begin
      host_send(2, 4, 64, 0, group + 1, 6);
    end
    if (stalled) begin
      wait_cycle(tick + 300);
      ready_mode[2] = READY_ALWAYS;
    end
    do begin
      ring_read(3, REG_STORM, storm);
    end while (storm[12] && core_cycle < tick + 5000);
    if (storm[12]) begin
      fail("stall: queue 4 of port 2 never left drain");
    end
    lossy[2][4] = 0;
    while (!host_quiet(2) || expected_firm(2, 4) != 0) begin
      wait_core(20);
    end
    wait_core(100);

    // Segment: what was taken before the storm and not sent; later beats are sent or dropped
    batch_start();
    batch_read(TOP_HOP, REG_RECLAIM_COUNT);
    batch_read(TOP_HOP, REG_LAST_VICTIM);
    batch_read(TOP_HOP, REG_LAST_CELLS);
    batch_read(TOP_HOP, REG_DROPPED_CELLS + 8'd2);
    batch_finish();
    reclaimed = int'(batch_value[2]);
    dropped = int'(batch_value[3] - dropped_seen[2]);
    if (batch_value[0] != reclaims_seen + 1 || batch_value[1] != victim_code(2, 4)) begin
      fail($sformatf("stall: after the storm RECLAIM_COUNT %0d LAST_VICTIM %h", batch_value[0], batch_value[1]));
    end
    // Cells taken before the pause ended and not sent are all in the segment. Cells taken after it may be too,
    // when the pause ends before the drain reaches the ingress, so only the sum over both groups is exact.
    old_unsent = accepted_cells[2][group] - delivered_cells[2][group];
    if (reclaimed < old_unsent) begin
      fail($sformatf("stall: pause end %0d: %0d cells reclaimed, %0d taken and not sent before the drain", delta, reclaimed, old_unsent));
    end
    if (accepted_cells[2][group] + accepted_cells[2][group + 1] != delivered_cells[2][group] + delivered_cells[2][group + 1] + reclaimed + dropped) begin
      fail($sformatf("stall: pause end %0d: %0d cells taken, %0d sent, %0d reclaimed and %0d dropped", delta,
                     accepted_cells[2][group] + accepted_cells[2][group + 1], delivered_cells[2][group] + delivered_cells[2][group + 1], reclaimed, dropped));
    end
    note($sformatf("stall: pause ended %0.1f cycles after the storm tick, MAC stalled %0b: %0d cells reclaimed, %0d later cells sent, %0d dropped",
                   ended, stalled, reclaimed, delivered_cells[2][group + 1], dropped));
    reclaims_seen = batch_value[0];
    dropped_seen[2] = batch_value[3];
  endtask

  // A stalled MAC must not hold up a storm elsewhere
  task automatic run_stall();
    longint unsigned tick;
    longint unsigned stall_start;
    logic [15:0] base;
    bit port6_done;
    bit anchored;
    int port2_cells;
    int deltas [3];

    ring_write(TOP_HOP, REG_CONTROL, 16'h0003);
    ring_write(3, REG_STORM_THRESHOLD, 16'h0001);
    ring_write(7, REG_STORM_THRESHOLD, 16'h0001);

    // The storm interrupt of this first storm anchors the ticks
    note("stall: MAC of port 2 stalled while port 6 has a storm");
    read_baseline();
    base = reclaims_seen;
    lossy[2][4] = 1;
    stall_inside_packet(1, 6);
    stall_start = core_cycle;
    pause(2, 8'h10);
    lossy[6][1] = 1;
    pause(6, 8'h02);
    for (int index = 0; index < 6; index++) begin
      host_send(6, 1, 160, 0, 2);
    end
    wait_irq(1'b1, 3000, anchored);
    grid_anchor = core_cycle;
    tick = core_cycle;
    ring_write(TOP_HOP, REG_CONTROL, 16'h0001);

    // Port 6 must be reclaimed while port 2 is still stalled, past one threshold period
    port6_done = 0;
    port2_cells = -1;
    if (!anchored) begin
      fail("stall: no storm interrupt");
    end
    while (core_cycle < stall_start + 1400 || (!port6_done && core_cycle < tick + 3000)) begin
      batch_start();
      batch_read(TOP_HOP, REG_RECLAIM_COUNT);
      batch_read(TOP_HOP, REG_LAST_VICTIM);
      batch_read(TOP_HOP, REG_LAST_CELLS);
      batch_read(TOP_HOP, REG_DROPPED_CELLS + 8'd6);
      batch_read(TOP_HOP, REG_RECLAIM_COUNT);
      batch_finish();

      // Skip a read that a reclaim completed in the middle of
      if (batch_value[4] != batch_value[0]) begin
        continue;
      end
      if (batch_value[0] != base && batch_value[1] == victim_code(6, 1)) begin
        port6_done = 1;
        if (int'(batch_value[2]) + int'(batch_value[3] - dropped_seen[6]) != accepted_cells[6][2]) begin
          fail($sformatf("stall: port 6 took %0d cells, reclaimed %0d and dropped %0d", accepted_cells[6][2], batch_value[2], batch_value[3] - dropped_seen[6]));
        end
      end
      if (batch_value[0] == base + 2) begin
        port6_done = 1;
      end
      if (batch_value[0] != base && batch_value[1] == victim_code(2, 4)) begin
        port2_cells = int'(batch_value[2]);
      end
    end
    if (!port6_done) begin
      fail("stall: the storm on port 6 was not reclaimed while the MAC of port 2 stalled");
    end

    // Check that the reclaim left port 6 empty. Queue 1 was paused before its first cell, so nothing of it was sent,
    // and port 2 may complete last and hide port 6 from LAST_VICTIM.
    batch_start();
    batch_read(7, REG_QUEUE_DEPTH + 8'd1);
    batch_read(TOP_HOP, REG_FREE_CELLS + 8'd6);
    batch_finish();
    note($sformatf("stall: after its reclaim port 6 reads QUEUE_DEPTH_1 %0d and FREE_CELLS %0d, %0d cells taken", batch_value[0], batch_value[1], accepted_cells[6][2]));
    if (batch_value[0] != 0 || batch_value[1] != 16'(CELLS_PER_PORT)) begin
      fail($sformatf("stall: port 6 reads QUEUE_DEPTH_1 %0d and FREE_CELLS %0d after the reclaim of queue 1, expected 0 and 256", batch_value[0], batch_value[1]));
    end
    ready_mode[2] = READY_ALWAYS;
    note($sformatf("stall: port 2 released after %0d core cycles", core_cycle - stall_start));

    // Port 2 reclaims what was not granted before the storm
    lossy[6][1] = 0;
    while (!host_quiet(2) || expected_firm(2, 0) != 0) begin
      wait_core(20);
    end
    wait_core(1200);
    batch_start();
    batch_read(TOP_HOP, REG_RECLAIM_COUNT);
    batch_read(TOP_HOP, REG_LAST_VICTIM);
    batch_read(TOP_HOP, REG_LAST_CELLS);
    batch_finish();
    if (batch_value[0] != base + 2) begin
      fail($sformatf("stall: RECLAIM_COUNT %0d, expected %0d", batch_value[0], base + 2));
    end
    if (batch_value[1] == victim_code(2, 4)) begin
      port2_cells = int'(batch_value[2]);
    end
    if (port2_cells >= 0 && port2_cells != accepted_cells[2][1] - delivered_cells[2][1]) begin
      fail($sformatf("stall: port 2 reclaim freed %0d cells, %0d taken and %0d sent", port2_cells, accepted_cells[2][1], delivered_cells[2][1]));
    end
    end_storm(2, 4);
    end_storm(6, 1);
    for (int index = 0; index < 3; index++) begin
      host_send(2, 4, 300, 0, 3);
      host_send(6, 1, 300, 0, 3);
    end

    // End of the pause swept across the drain and hand-over of port 2 queue 4
    note("stall: end of pause swept across the hand-over");
    read_baseline();
    deltas = '{2, 8, 16};
    foreach (deltas[index]) begin
      handover_round(deltas[index], 0, 4 + 2 * index);
    end
    handover_round(150, 1, 10);
  endtask

  // Two-cell packets on one queue, the gap swept by single cycles, so reports and grants meet in every alignment
  task automatic queue_two_cell_sweep();
    int queues [4];
    queues = '{1, 4, 6, 7};
    ready_mode[2] = READY_DROPS;
    ready_drop_permille[2] = 200;
    ready_mode[3] = READY_DROPS;
    ready_drop_permille[3] = 400;
    for (int gap = 0; gap <= 15; gap++) begin
      for (int port = 0; port < 4; port++) begin
        for (int index = 0; index < 3; index++) begin
          host_send(port, queues[port], 64 - port + index, 0, 0, gap);
        end
      end
    end
  endtask

  // A packet granted with the next one linked behind it, then another queue's tail grant before its report:
  // only that report can supply the next packet's head
  task automatic report_head_after_other_grant();
    int low [PORTS];
    int high [PORTS];
    int filler [PORTS];
    bit bystander [PORTS];
    int waited;
    low = '{0, 3, 5, 2, 4, 1, 6, 0};
    high = '{7, 6, 7, 5, 7, 6, 7, 4};
    filler = '{2, 1, 0, 7, 0, 2, 1, 3};
    note("report_head: another queue's grant between a packet and its report");

    // Hold one whole packet paused on queue 0 where the port leaves it free. With no queue eligible the scheduler's
    // choice rests on queue 0, which then ends on its tail, and that must not keep the report from supplying the head.
    for (int port = 0; port < PORTS; port++) begin
      bystander[port] = low[port] != 0 && filler[port] != 0 && high[port] != 0;
    end

    // Three long grants wait on a stalled MAC while the low queue is paused
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_STALL;
      pause(port, 8'(1 << low[port]) | 8'(bystander[port]));
      if (bystander[port]) begin
        host_send(port, 0, 64, 0, 0);
      end
      for (int index = 0; index < 3; index++) begin
        host_send(port, filler[port], 1024, 0, 0);
      end
      host_send(port, low[port], 64, 0, 0);
      host_send(port, low[port], 96, 0, 0);
    end
    waited = 0;
    for (int port = 0; port < PORTS; port++) begin
      while (!host_quiet(port) && waited < 2000) begin
        wait_core(10);
        waited += 10;
      end
    end

    // The low queue takes the fourth grant, then the high queue's packet waits for a slot
    for (int port = 0; port < PORTS; port++) begin
      unpause(port, 8'(1 << low[port]));
    end
    wait_core(30);
    for (int port = 0; port < PORTS; port++) begin
      host_send(port, high[port], 64, 0, 0);
    end
    wait_core(60);
    for (int port = 0; port < PORTS; port++) begin
      ready_mode[port] = READY_ALWAYS;
    end

    // Check the packet behind each reported one is sent while queue 0 still waits
    waited = 0;
    for (int port = 0; port < PORTS; port++) begin
      while (expected_firm(port, low[port]) != 0 && waited < 3000) begin
        wait_core(10);
        waited += 10;
      end
      if (expected_firm(port, low[port]) != 0) begin
        fail($sformatf("report_head: port %0d queue %0d kept %0d packets after the report of the packet ahead", port, low[port], expected_firm(port, low[port])));
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (bystander[port]) begin
        unpause(port, 8'h01);
      end
    end
  endtask

  // A queue that leaves drain and is paused again before the next tick must be drained again
  task automatic redrain_round(int port, int queue, int lead, int gap, inout int reclaimed);
    longint unsigned tick;
    longint signed repaused;
    logic [15:0] count;
    logic [15:0] victim;
    logic [15:0] cells;
    logic [15:0] packets;
    bit reached;

    tick = tick_after(core_cycle + 200);
    wait_cycle(tick - lead - gap - 12);
    unpause(port, 8'(1 << queue));
    wait_core(gap);
    pause(port, 8'(1 << queue));
    repaused = longint'(core_cycle) - longint'(tick);

    wait_reclaims(reclaims_seen + 1, tick + 2400, reached);
    read_reclaim(count, victim, cells, packets);
    if (!reached || count != reclaims_seen + 1 || victim != victim_code(port, queue)) begin
      fail($sformatf("redrain: paused again %0d cycles from the tick after %0d cycles unpaused: RECLAIM_COUNT %0d LAST_VICTIM %h",
                     repaused, gap, count, victim));
    end
    reclaims_seen = count;
    reclaimed += int'(cells);
    note($sformatf("redrain: paused again %0d cycles from the tick after %0d cycles unpaused, %0d cells reclaimed", repaused, gap, cells));
  endtask

  task automatic queue_redrain(int port, int queue, int group);
    int leads [3];
    int gaps [3];
    int reclaimed;
    int dropped;
    int cells_offered;
    int waited;
    bit seen;
    logic [15:0] count;
    logic [15:0] victim;
    logic [15:0] cells;
    logic [15:0] packets;

    // First storm, with the storm interrupt anchoring the ticks
    note($sformatf("redrain: port %0d queue %0d at threshold 1", port, queue));
    ring_write(TOP_HOP, REG_CONTROL, 16'h0003);
    ring_write(port + 1, REG_STORM_THRESHOLD, 16'h0001);
    read_baseline();
    lossy[port][queue] = 1;
    pause(port, 8'(1 << queue));
    start_traffic(port, 8'(1 << queue), MIX_SHORT, group);
    wait_irq(1'b1, 3000, seen);
    grid_anchor = core_cycle;
    if (!seen) begin
      fail("redrain: no storm interrupt within 3,000 cycles of a pause at threshold 1");
    end
    ring_write(TOP_HOP, REG_CONTROL, 16'h0001);
    wait_reclaims(reclaims_seen + 1, core_cycle + 3000, seen);
    read_reclaim(count, victim, cells, packets);
    if (!seen || victim != victim_code(port, queue)) begin
      fail($sformatf("redrain: first storm gave RECLAIM_COUNT %0d LAST_VICTIM %h", count, victim));
    end
    reclaims_seen = count;
    reclaimed = int'(cells);

    // Pause again at several distances before the tick, with host beats offered all along
    leads = '{40, 24, 11};
    gaps = '{0, 6, 0};
    foreach (leads[index]) begin
      redrain_round(port, queue, leads[index], gaps[index], reclaimed);
    end

    // Every cell taken was sent, reclaimed or dropped at ingress
    host_stream[port] = 0;
    while (!host_quiet(port)) begin
      wait_core(20);
    end
    end_storm(port, queue);
    settle();
    ring_read(TOP_HOP, REG_DROPPED_CELLS + 8'(port), count);
    dropped = int'(count - dropped_seen[port]);
    dropped_seen[port] = count;
    if (accepted_cells[port][group] != delivered_cells[port][group] + reclaimed + dropped) begin
      fail($sformatf("redrain: %0d cells taken, %0d sent, %0d reclaimed and %0d dropped",
                     accepted_cells[port][group], delivered_cells[port][group], reclaimed, dropped));
    end
    note($sformatf("redrain: %0d cells taken, %0d sent, %0d reclaimed, %0d dropped",
                   accepted_cells[port][group], delivered_cells[port][group], reclaimed, dropped));
    check_port_cells(port);

    // The queue takes and sends packets again
    cells_offered = 0;
    for (int index = 0; index < 4; index++) begin
      host_send(port, queue, 128 + 40 * index, 0, group + 1);
      cells_offered += cells_of(128 + 40 * index);
    end
    waited = 0;
    while (accepted_cells[port][group + 1] < cells_offered && waited < 400) begin
      wait_core(1);
      waited++;
    end
    if (accepted_cells[port][group + 1] < cells_offered) begin
      fail($sformatf("redrain: host_tx%0d_ready did not recover, %0d of %0d cells taken", port, accepted_cells[port][group + 1], cells_offered));
    end
    ring_write(port + 1, REG_STORM_THRESHOLD, 16'h0040);
  endtask

  // Fill every cell of a port, free them by a reclaim and by sending, then allocate them all from the free chain
  task automatic free_chain_cycle(int port, int victim_queue, int sent_queue, int refill_queue, int busy_queue, int group);
    longint unsigned tick;
    logic [15:0] count;
    logic [15:0] victim;
    logic [15:0] cells;
    logic [15:0] packets;
    int depth_peak;
    int sent_before;
    bit reached;

    // Fill: 128 cells of the victim and 128 of the sent queue, both paused just after a tick
    note($sformatf("free_chain: port %0d filled by queues %0d and %0d", port, victim_queue, sent_queue));
    ring_write(port + 1, REG_STORM_THRESHOLD, 16'h0001);
    read_baseline();
    tick = tick_after(core_cycle + 20);
    wait_cycle(tick + 4);
    lossy[port][victim_queue] = 1;
    pause(port, 8'((1 << victim_queue) | (1 << sent_queue)));
    for (int index = 0; index < 16; index++) begin
      host_send(port, victim_queue, 225 + 2 * index, 0, group);
    end
    host_send(port, sent_queue, 2048, 0, group + 1);
    host_send(port, sent_queue, 2017, 0, group + 1);
    host_send(port, refill_queue, 300, 0, group + 2);
    while (accepted_cells[port][group] + accepted_cells[port][group + 1] < 256 && core_cycle < tick + 700) begin
      wait_core(4);
    end
    wait_ns(16.0 * RING_PERIOD);
    if (accepted_cells[port][group + 2] != 0) begin
      fail($sformatf("free_chain: port %0d took a cell with none free", port));
    end
    batch_start();
    batch_read(TOP_HOP, REG_FREE_CELLS + 8'(port));
    batch_read(port + 1, REG_QUEUE_DEPTH + 8'(victim_queue));
    batch_read(port + 1, REG_QUEUE_DEPTH + 8'(sent_queue));
    batch_finish();
    if (batch_value[0] != 0 || batch_value[1] != 128 || batch_value[2] != 128) begin
      fail($sformatf("free_chain: full port %0d reads FREE_CELLS %0d and depths %0d and %0d, expected 0, 128 and 128",
                     port, batch_value[0], batch_value[1], batch_value[2]));
    end

    // The sent queue goes just before the next tick and the victim storms at it, so the engine and the walker free
    // cells together while a third queue enqueues at full rate and the free chain takes the surplus
    if (core_cycle > tick + 960) begin
      fail($sformatf("free_chain: port %0d filled too late for the tick", port));
    end
    wait_cycle(tick + 1024 - 40);
    unpause(port, 8'(1 << sent_queue));
    for (int index = 0; index < 12; index++) begin
      host_send(port, busy_queue, 256 + 64 * (index % 3), 0, group + 5);
    end
    wait_reclaims(reclaims_seen + 1, tick + 3000, reached);
    read_reclaim(count, victim, cells, packets);
    if (!reached || victim != victim_code(port, victim_queue) || cells != 128 || packets != 16) begin
      fail($sformatf("free_chain: reclaim reads count %0d victim %h cells %0d packets %0d, expected %h with 128 and 16",
                     count, victim, cells, packets, victim_code(port, victim_queue)));
    end
    reclaims_seen = count;
    ring_write(port + 1, REG_STORM_THRESHOLD, 16'h0040);
    end_storm(port, victim_queue);
    while (!host_quiet(port) || expected_firm(port, busy_queue) != 0 || expected_firm(port, refill_queue) != 0) begin
      wait_core(20);
    end

    // Refill: 8 cells come from the recycle FIFO, the rest from the free chain
    note($sformatf("free_chain: port %0d refilled from the free chain", port));
    pause(port, 8'(1 << refill_queue));
    wait_core(40);
    host_send(port, refill_queue, 4096, 0, group + 3);
    host_send(port, refill_queue, 4065, 0, group + 3);
    host_send(port, refill_queue, 1000, 0, group + 4);
    while (accepted_cells[port][group + 3] < 256 && core_cycle < tick + 6000) begin
      wait_core(4);
    end
    wait_ns(16.0 * RING_PERIOD);
    if (accepted_cells[port][group + 4] != 0) begin
      fail($sformatf("free_chain: port %0d took a cell with none free after the refill", port));
    end
    batch_start();
    batch_read(TOP_HOP, REG_FREE_CELLS + 8'(port));
    batch_read(port + 1, REG_QUEUE_DEPTH + 8'(refill_queue));
    batch_finish();
    if (batch_value[0] != 0 || batch_value[1] != 256) begin
      fail($sformatf("free_chain: refilled port %0d reads FREE_CELLS %0d and depth %0d, expected 0 and 256", port, batch_value[0], batch_value[1]));
    end

    // Release the refill and watch the depth while the first long packet is on the MAC
    sent_before = mac_packets_done[port];
    unpause(port, 8'(1 << refill_queue));
    depth_peak = 0;
    while (mac_packets_done[port] < sent_before + 3 && core_cycle < tick + 9000) begin
      ring_read(port + 1, REG_QUEUE_DEPTH + 8'(refill_queue), count);
      if (int'(count) > depth_peak) begin
        depth_peak = int'(count);
      end
    end
    // The depth keeps a cell until its packet is reported, while the engine frees each cell at its data read, so
    // the last packet's cells can be counted as well before the first packet's report. Only those 32 are extra.
    if (depth_peak > 256 + cells_of(1000)) begin
      fail($sformatf("free_chain: QUEUE_DEPTH_%0d of port %0d reached %0d", refill_queue, port, depth_peak));
    end
    note($sformatf("free_chain: largest QUEUE_DEPTH_%0d while sending %0d", refill_queue, depth_peak));
  endtask

  // Fill every cell of a port on one paused queue, send them, and fill the port again from the free chain
  task automatic refill_from_chain(int port, int queue, int group);
    logic [15:0] free;
    logic [15:0] depth;
    int waited;
    for (int round = 0; round < 2; round++) begin
      pause(port, 8'(1 << queue));
      host_send(port, queue, 4096 - 7 * round, 0, group + round);
      host_send(port, queue, 4065 + 9 * round, 0, group + round);
      waited = 0;
      while (accepted_cells[port][group + round] < 256 && waited < 1500) begin
        wait_core(4);
        waited += 4;
      end
      wait_ns(16.0 * RING_PERIOD);
      ring_read(TOP_HOP, REG_FREE_CELLS + 8'(port), free);
      ring_read(port + 1, REG_QUEUE_DEPTH + 8'(queue), depth);
      if (free != 0 || depth != 256) begin
        fail($sformatf("free_chain: port %0d filled on queue %0d reads FREE_CELLS %0d and depth %0d, expected 0 and 256", port, queue, free, depth));
      end
      unpause(port, 8'(1 << queue));
      while (expected_firm(port, queue) != 0) begin
        wait_core(20);
      end
    end
  endtask

  // Cases from the protocol model checks that can be seen at the pins
  task automatic run_model_cases();
    report_head_after_other_grant();
    queue_two_cell_sweep();
    queue_redrain(5, 3, 1);
    fork
      free_chain_cycle(6, 2, 5, 0, 7, 3);
      refill_from_chain(0, 4, 10);
    join
  endtask

  // A drain of queue 1 while queue 3's next packet waits for a grant slot behind the engine's chain. The segment
  // must leave the chain of queue 3 alone, so that packet goes ahead of a lower queue's.
  task automatic chain_across_drain(int port, int group);
    longint unsigned tick;
    logic [15:0] count;
    logic [15:0] victim;
    logic [15:0] cells;
    logic [15:0] packets;
    int expected_order [$];
    int waited;
    bit reached;
    string seen;

    note($sformatf("port0: drain of queue 1 on port %0d while queue 3 holds the chain", port));
    while (!host_quiet(port) || expected_count(port) != 0) begin
      wait_core(20);
    end
    ring_write(port + 1, REG_STORM_THRESHOLD, 16'h0001);
    read_baseline();

    // Queue 1 pauses across the tick and queue 3 only inside the interval before it
    tick = tick_after(core_cycle + 1000);
    wait_cycle(tick - 900);
    ready_mode[port] = READY_STALL;
    lossy[port][1] = 1;
    pause(port, 8'h0A);

    // Three grants of queue 6 fill the stalled MAC. The first is too long to be reported before the MAC runs again.
    host_send(port, 1, 64, 0, group);
    host_send(port, 6, 2048, 0, group + 1);
    host_send(port, 6, 512, 0, group + 1);
    host_send(port, 6, 512, 0, group + 1);
    host_send(port, 3, 64, 0, group + 1);
    host_send(port, 3, 96, 0, group + 1);
    wait_cycle(tick - 450);
    if (!host_quiet(port)) begin
      fail($sformatf("port0: port %0d had not taken every packet 450 cycles before the tick", port));
    end

    // Queue 3 takes the fourth grant with its second packet behind it, then queue 0's packet arrives
    unpause(port, 8'h08);
    wait_core(40);
    host_send(port, 0, 64, 0, group + 1);
    wait_reclaims(reclaims_seen + 1, tick + 3000, reached);
    read_reclaim(count, victim, cells, packets);
    if (!reached || victim != victim_code(port, 1) || cells != 2 || packets != 1) begin
      fail($sformatf("port0: reclaim reads count %0d victim %h cells %0d packets %0d, expected %h with 2 and 1",
                     count, victim, cells, packets, victim_code(port, 1)));
    end
    reclaims_seen = count;

    // Nothing is reported while the MAC stalls, so every granted cell still counts in its depth
    batch_start();
    for (int queue = 0; queue < QUEUES; queue++) begin
      batch_read(port + 1, REG_QUEUE_DEPTH + 8'(queue));
    end
    batch_read(port + 1, REG_STORM);
    batch_finish();
    for (int queue = 0; queue < QUEUES; queue++) begin
      int depth;
      depth = queue == 6 ? 96 : queue == 3 ? 5 : queue == 0 ? 2 : 0;
      if (batch_value[queue] != 16'(depth)) begin
        fail($sformatf("port0: port %0d QUEUE_DEPTH_%0d reads %0d with the MAC stalled, expected %0d", port, queue, batch_value[queue], depth));
      end
    end
    if (batch_value[QUEUES] != 16'h0202) begin
      fail($sformatf("port0: port %0d STORM reads %h during the drain of queue 1, expected 0202", port, batch_value[QUEUES]));
    end

    // Release the MAC: queue 3's second packet takes the first free slot
    order_log[port].delete();
    order_log_on[port] = 1;
    ready_mode[port] = READY_ALWAYS;
    expected_order = '{6, 6, 6, 3, 3, 0};
    waited = 0;
    while (order_log[port].size() < expected_order.size() && waited < 2000) begin
      wait_core(10);
      waited += 10;
    end
    order_log_on[port] = 0;
    if (order_log[port] != expected_order) begin
      seen = "";
      foreach (order_log[port][index]) begin
        seen = {seen, $sformatf(" %0d", order_log[port][index])};
      end
      fail($sformatf("port0: port %0d sent queues%s, expected 6 6 6 3 3 0", port, seen));
    end
    end_storm(port, 1);
    ring_write(port + 1, REG_STORM_THRESHOLD, 16'h0040);
  endtask

  // Partition 0, the instance that the partition's sign-off checks: storm history, status registers, the chain
  // across a drain and the receive frame counter past 4,096
  localparam int WRAP_FRAMES = 4100;

  task automatic run_port0();

    // Release a core reset just after a ring edge, so that the ring half of each status crossing leaves reset after
    // the core half has made its first request. The release in reset_all falls the other way.
    note("port0: core reset released after a ring edge");
    ring_write(1, REG_STORM_THRESHOLD, 16'h0123);
    rst_core_n = 1'b0;
    wait_ns(RESET_HOLD);
    @(posedge ring_clk);
    #0.5 rst_core_n = 1'b1;
    wait_core(20);
    expect_reg(1, REG_STORM_THRESHOLD, 16'h0040, "STORM_THRESHOLD of port 0 after a core reset");

    note($sformatf("port0: %0d single-beat frames on mac_rx0 under the storms", WRAP_FRAMES));
    for (int index = 0; index < WRAP_FRAMES; index++) begin
      rx_push_frame(0, 16);
    end

    // One episode of one unit on queue 7 with reclaim off; its storm interrupt anchors the ticks
    note("port0: history of one unit on queue 7");
    calibrate_grid(0, 7);

    // Queue 7's history outweighs queue 0's lower number
    note("port0: storms on queues 7 and 0 at one tick");
    same_port_order(0, 7, 5, 0, 40, 1);
    chain_across_drain(0, 4);

    settle();
    expect_reg(1, REG_RX_FRAMES, 16'(WRAP_FRAMES), "RX_FRAMES of port 0");
    check_counters();
  endtask

  // Storm started (release 1.1): IRQ_STATUS bit 2, sticky, and its interrupt enable CONTROL bit 3
  //
  // A clear and a storm start in one core cycle. The bench sees neither inside dut, so both are timed by host_irq:
  // with CONTROL bit 3 the only enable, host_irq follows the storm-started flag alone, and it moves the same number of
  // core cycles after the flag whether a start set it or a clear cleared it. Each timed clear is written with the ring
  // clock aligned first (its low phase held until a chosen core edge, then half a core cycle more), so the frame enters
  // the ring at the same phase to the core clock every time and the clear lands a fixed number of core cycles after
  // that edge. That number is measured once, from a clear while a storm persists. Storms start at watchdog ticks, on a
  // grid that the host_irq rise of one start gives. Each trial then aims the clear at a start's own core cycle, or one
  // cycle before or after it, with the flag already set, and host_irq shows where it landed: one cycle early gives a
  // low pulse of one cycle that ends where the start sets the flag again, the start's own cycle leaves no mark, and one
  // cycle late makes it fall for good. Bit 2 read afterwards is 1, 1 and 0.
  localparam real START_SETTLE = 20.0 * RING_PERIOD;

  // host_irq as seen at each core edge, keyed by the core_cycle read there, as the interrupt edges above take it
  logic irq_at [longint unsigned];

  task automatic sample_irq(longint unsigned last);
    while (core_cycle < last) begin
      @(posedge core_clk);
      irq_at[core_cycle] = host_irq;
    end
  endtask

  // The first core edge from the next one on at which host_irq is at level; 0 when none came before deadline
  task automatic irq_level(logic level, longint unsigned deadline, output longint unsigned cycle);
    cycle = 0;
    while (core_cycle < deadline) begin
      @(posedge core_clk);
      if (host_irq === level) begin
        cycle = core_cycle;
        return;
      end
    end
  endtask

  // Write 1 to IRQ_STATUS bit 2 with the frame entering the ring at the ring edge aligned to core edge edge_cycle
  task automatic aligned_clear(longint unsigned edge_cycle, output int tag);
    if (core_cycle + 14 > edge_cycle || ring_pending.size() != 0) begin
      fail($sformatf("storm_start: aligned clear at core cycle %0d asked at %0d with %0d frames waiting", edge_cycle, core_cycle, ring_pending.size()));
    end
    ring_align_delay = core_period / 2.0 + 0.001;
    ring_align_cycle = edge_cycle;
    wait (core_cycle >= edge_cycle);
    ring_issue(1, TOP_HOP, REG_IRQ_STATUS, 16'h0004, tag);
  endtask

  // Write CONTROL and wait for host_irq to reach level: within 16 ring cycles of the write at the node, which is at
  // most 5 ring cycles after the frame is handed to the ring agent, and two core cycles more
  task automatic control_irq(logic [15:0] control, logic level);
    int tag;
    longint unsigned seen;
    real issued;
    real bound;
    logic [15:0] echo;
    issued = $realtime;
    ring_issue(1, TOP_HOP, REG_CONTROL, control, tag);
    irq_level(level, core_cycle + 400, seen);
    bound = 21.0 * RING_PERIOD + 4.0 * core_period;
    if (seen == 0) begin
      fail($sformatf("storm_start: host_irq not %0b within 400 core cycles of writing CONTROL %h", level, control));
    end else if ($realtime - issued > bound) begin
      fail($sformatf("storm_start: host_irq %0b %0.1f ns after writing CONTROL %h, bound %0.1f ns", level, $realtime - issued, control, bound));
    end else begin
      note($sformatf("storm_start: host_irq %0b %0.1f ns after writing CONTROL %h", level, $realtime - issued, control));
    end
    ring_wait(tag, echo);
  endtask

  // Read STORM of a port until every queue given is in storm
  task automatic wait_storm_queues(int port, logic [7:0] queues, longint unsigned deadline);
    logic [15:0] storm;
    do begin
      ring_read(port + 1, REG_STORM, storm);
    end while ((storm[7:0] & queues) != queues && core_cycle < deadline);
    if ((storm[7:0] & queues) != queues) begin
      fail($sformatf("storm_start: port %0d STORM %h, queues %h not in storm after their pause", port, storm, queues));
    end
  endtask

  // Status read after a write has reached the core and the status copy has caught up
  task automatic expect_irq_status(logic [15:0] value, string name);
    wait_ns(START_SETTLE);
    expect_reg(TOP_HOP, REG_IRQ_STATUS, value, name);
  endtask

  task automatic run_storm_start();
    logic [15:0] value;
    longint unsigned edge_cycle;
    longint unsigned start;
    longint unsigned seen;
    longint unsigned released;
    longint signed clear_delay;
    int offsets [3];
    int rises;
    int tag;
    int lost;
    int tags [$];
    bit reached;

    // Reclaim stays on (CONTROL 0x0001, its reset value) for the first storms, so that bit 1 is set beside bit 2
    note("storm_start: reset values");
    batch_start();
    batch_read(TOP_HOP, REG_CONTROL);
    batch_read(TOP_HOP, REG_IRQ_STATUS);
    batch_finish();
    if (batch_value[0] !== 16'h0001 || batch_value[1] !== 16'h0000) begin
      fail($sformatf("storm_start: CONTROL %h IRQ_STATUS %h after reset, expected 0001 0000", batch_value[0], batch_value[1]));
    end
    tags.delete();
    ring_issue(1, 3, REG_STORM_THRESHOLD, 16'h0001, tag);
    tags.push_back(tag);
    ring_issue(1, 7, REG_STORM_THRESHOLD, 16'h0001, tag);
    tags.push_back(tag);
    foreach (tags[index]) begin
      ring_wait(tags[index], value);
    end

    // Set: bit 2 with bit 0, and host_irq stays low while CONTROL bit 3 is clear
    note("storm_start: storm on port 2 queue 5 with CONTROL bit 3 clear, reclaimed");
    rises = irq_rises;
    pause(2, 8'h20);
    wait_storm_queues(2, 8'h20, core_cycle + 3000);
    wait_reclaims(1, core_cycle + 3000, reached);
    if (!reached) begin
      fail("storm_start: no reclaim of port 2 queue 5 with reclaim enabled");
    end
    expect_irq_status(16'h0007, "IRQ_STATUS after a storm started and was reclaimed");
    if (irq_rises != rises || host_irq !== 1'b0) begin
      fail("storm_start: host_irq rose at a storm start with every interrupt enable clear");
    end

    // The enable alone raises host_irq while bit 2 is set, and reads back
    note("storm_start: CONTROL bit 3 set while bit 2 is set");
    control_irq(16'h0009, 1'b1);
    expect_reg(TOP_HOP, REG_CONTROL, 16'h0009, "CONTROL after writing bit 3");

    // Clear while the storm persists, bit 1 kept; it also measures where an aligned clear lands
    note("storm_start: clear of bit 2 alone while the storm persists, from an aligned ring edge");
    edge_cycle = core_cycle + 20;
    aligned_clear(edge_cycle, tag);
    irq_level(1'b0, edge_cycle + 400, seen);
    ring_wait(tag, value);
    if (ring_align_late) begin
      fail("storm_start: the ring clock was aligned late");
    end
    if (seen == 0) begin
      fail("storm_start: host_irq still high 400 core cycles after a clear of bit 2");
      clear_delay = 50;
    end else begin
      clear_delay = longint'(seen) - longint'(edge_cycle);
      note($sformatf("storm_start: a clear aligned to core edge %0d makes host_irq low at %0d, %0d core cycles later", edge_cycle, seen, clear_delay));
      if (real'(clear_delay) * core_period > 21.0 * RING_PERIOD + 4.0 * core_period) begin
        fail($sformatf("storm_start: a clear took %0d core cycles to reach host_irq", clear_delay));
      end
    end
    expect_irq_status(16'h0003, "IRQ_STATUS after writing 1 to bit 2 alone while the storm persists");

    // More queues enter storm while the first persists: no new start, for a watchdog tick and more
    note("storm_start: port 2 queue 3 and port 6 queue 1 enter storm while queue 5 persists");
    rises = irq_rises;
    pause(2, 8'h08);
    pause(6, 8'h02);
    wait_storm_queues(2, 8'h28, core_cycle + 3000);
    wait_storm_queues(6, 8'h02, core_cycle + 3000);
    expect_irq_status(16'h0003, "IRQ_STATUS after two more queues entered storm");
    if (irq_rises != rises || host_irq !== 1'b0) begin
      fail("storm_start: host_irq rose after a clear while the storm set was never empty");
    end

    // Every storm ends, then a new one on the same queue sets bit 2 again; its rise anchors the watchdog grid
    note("storm_start: every storm ends, then port 2 queue 5 starts a new one");
    end_storm(2, 3);
    end_storm(6, 1);
    end_storm(2, 5);
    expect_irq_status(16'h0002, "IRQ_STATUS with every storm ended after a clear of bit 2");
    ring_write(TOP_HOP, REG_CONTROL, 16'h0008);
    if (irq_rises != rises || host_irq !== 1'b0) begin
      fail("storm_start: host_irq rose with no storm start");
    end
    pause(2, 8'h20);
    irq_level(1'b1, core_cycle + 2200, seen);
    if (seen == 0) begin
      fail("storm_start: no storm-start interrupt within 2,200 core cycles of a pause at threshold 1");
    end
    grid_anchor = seen;
    note($sformatf("storm_start: the new storm raised host_irq at core cycle %0d, which anchors the watchdog ticks", seen));
    expect_irq_status(16'h0007, "IRQ_STATUS after a storm ended and another started");
    ring_write(TOP_HOP, REG_IRQ_STATUS, 16'h0002);
    expect_irq_status(16'h0005, "IRQ_STATUS after writing 1 to bit 1 alone");
    if (host_irq !== 1'b1) begin
      fail("storm_start: host_irq low with bit 2 set and CONTROL bit 3 on");
    end

    // A clear aimed at the cycle of a storm start, and one core cycle before and after it, one watchdog tick apart
    note("storm_start: a clear aimed at the core cycle of a storm start, and one cycle either side");
    end_storm(2, 5);
    expect_irq_status(16'h0004, "IRQ_STATUS after the storm ended, bit 2 sticky");
    offsets = '{-1, 0, 1};
    foreach (offsets[index]) begin
      string trace;
      string expect_trace;
      logic expect_level;
      bit wrong;
      if (index > 0) begin
        end_storm(2, 5);
      end
      start = tick_after(core_cycle + 320);
      wait_cycle(start - 300);
      pause(2, 8'h20);
      edge_cycle = 64'(longint'(start) + offsets[index] - clear_delay);
      irq_at.delete();
      aligned_clear(edge_cycle, tag);
      sample_irq(start + 12);
      ring_wait(tag, value);
      if (ring_align_late) begin
        fail("storm_start: the ring clock was aligned late");
      end
      trace = "";
      expect_trace = "";
      wrong = 0;
      for (longint unsigned cycle = edge_cycle; cycle <= start + 12; cycle++) begin
        case (offsets[index])
          -1: expect_level = cycle != start - 1;
          0: expect_level = 1'b1;
          default: expect_level = cycle <= start;
        endcase
        if (!irq_at.exists(cycle) || irq_at[cycle] !== expect_level) begin
          wrong = 1;
        end
        if (cycle + 6 >= start) begin
          trace = {trace, !irq_at.exists(cycle) ? "-" : irq_at[cycle] === 1'b1 ? "1" : irq_at[cycle] === 1'b0 ? "0" : "x"};
          expect_trace = {expect_trace, expect_level ? "1" : "0"};
        end
      end
      note($sformatf("storm_start: clear aimed %0d cycle(s) from the start at %0d: host_irq from %0d reads %s", offsets[index], start, start - 6, trace));
      if (wrong) begin
        fail($sformatf("storm_start: clear aimed %0d cycle(s) from a start: host_irq from cycle %0d reads %s, expected %s", offsets[index], start - 6, trace, expect_trace));
      end
      expect_irq_status(offsets[index] <= 0 ? 16'h0005 : 16'h0001, $sformatf("IRQ_STATUS after a clear aimed %0d cycle(s) from a start", offsets[index]));
    end

    // Core reset alone in mid-storm, with reads that enter the ring in the first ring cycle after it
    note("storm_start: core reset alone in mid-storm, read in the first ring cycle after it");
    end_storm(2, 5);
    pause(2, 8'h20);
    irq_level(1'b1, core_cycle + 2200, seen);
    if (seen == 0) begin
      fail("storm_start: no storm-start interrupt before the core reset");
    end
    expect_irq_status(16'h0005, "IRQ_STATUS before the core reset");
    core_reset_recent = 1'b1;
    #0.23 rst_core_n = 1'b0;
    wait_ns(RESET_HOLD);
    #0.2 rst_core_n = 1'b1;
    released = core_cycle;
    tags.delete();
    ring_issue(0, TOP_HOP, REG_IRQ_STATUS, 16'h0000, tag);
    tags.push_back(tag);
    ring_issue(0, TOP_HOP, REG_CONTROL, 16'h0000, tag);
    tags.push_back(tag);
    wait_core(4);
    if (host_irq !== 1'b0) begin
      fail("storm_start: host_irq high after a core reset");
    end
    ring_wait(tags[0], value);
    if (value !== 16'h0000) begin
      fail($sformatf("storm_start: IRQ_STATUS reads %h in the first ring cycle after a core reset, expected 0000", value));
    end
    ring_wait(tags[1], value);
    if (value !== 16'h0001) begin
      fail($sformatf("storm_start: CONTROL reads %h in the first ring cycle after a core reset, expected 0001", value));
    end

    // The pause lasts through the reset; reclaim on again, so that the next start also sets bit 1
    rises = irq_rises;
    tags.delete();
    ring_issue(1, 3, REG_STORM_THRESHOLD, 16'h0002, tag);
    tags.push_back(tag);
    ring_issue(1, TOP_HOP, REG_CONTROL, 16'h0009, tag);
    tags.push_back(tag);
    foreach (tags[index]) begin
      ring_wait(tags[index], value);
    end
    expect_irq_status(16'h0000, "IRQ_STATUS after a core reset, the pause still on");
    expect_reg(TOP_HOP, REG_CONTROL, 16'h0009, "CONTROL written after a core reset");
    if (irq_rises != rises || host_irq !== 1'b0) begin
      fail("storm_start: host_irq rose after a core reset before the pause reached the threshold anew");
    end

    // The count restarts at the reset: a threshold of two units is reached at the second tick after it, not before
    irq_level(1'b1, released + 2048 + 300, seen);
    if (seen == 0) begin
      fail("storm_start: no storm start from a pause that lasted through a core reset");
    end else if (seen < released + 1024) begin
      fail($sformatf("storm_start: storm start %0d core cycles after a core reset at a threshold of two units", seen - released));
    end else begin
      note($sformatf("storm_start: the pause started a storm again %0d core cycles after the core reset", seen - released));
    end
    wait_reclaims(1, core_cycle + 3000, reached);
    if (!reached) begin
      fail("storm_start: no reclaim of port 2 queue 5 after the core reset");
    end
    expect_irq_status(16'h0007, "IRQ_STATUS after the storm started anew and was reclaimed");
    core_reset_recent = 1'b0;

    // Ring reset alone: bits 1 and 2 and CONTROL bit 3 kept, host_irq high through it; then both bits cleared at once
    note("storm_start: ring reset alone with bits 1 and 2 and CONTROL bit 3 set");
    rises = irq_rises;
    tags.delete();
    ring_issue(0, TOP_HOP, REG_IRQ_STATUS, 16'h0000, tag);
    tags.push_back(tag);
    ring_issue(0, TOP_HOP, REG_CONTROL, 16'h0000, tag);
    tags.push_back(tag);
    @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
    #1.1 rst_ring_n = 1'b0;
    repeat (9) @(posedge ring_clk);
    ring_issue(0, TOP_HOP, REG_IRQ_STATUS, 16'h0000, tag);
    tags.push_back(tag);
    ring_issue(0, TOP_HOP, REG_CONTROL, 16'h0000, tag);
    tags.push_back(tag);
    #2.9 rst_ring_n = 1'b1;
    lost = 0;
    foreach (tags[index]) begin
      ring_wait(tags[index], value);
      if (ring_lost.exists(tags[index])) begin
        lost++;
      end else if (value !== (index % 2 == 0 ? 16'h0007 : 16'h0009)) begin
        fail($sformatf("storm_start: frame %0d across the ring reset read %h", index, value));
      end
    end
    note($sformatf("storm_start: %0d of %0d frames lost to the ring reset", lost, tags.size()));
    repeat (4) @(posedge ring_clk);
    expect_reg(TOP_HOP, REG_CONTROL, 16'h0009, "CONTROL after a ring reset");
    expect_reg(TOP_HOP, REG_IRQ_STATUS, 16'h0007, "IRQ_STATUS after a ring reset");
    if (irq_rises != rises || host_irq !== 1'b1) begin
      fail("storm_start: host_irq fell during a ring reset");
    end
    ring_write(TOP_HOP, REG_IRQ_STATUS, 16'h0006);
    expect_irq_status(16'h0001, "IRQ_STATUS after writing 1 to bits 1 and 2 after a ring reset");
    if (host_irq !== 1'b0) begin
      fail("storm_start: host_irq high after bits 1 and 2 were cleared");
    end

    // Defaults back
    end_storm(2, 5);
    ring_write(3, REG_STORM_THRESHOLD, 16'h0040);
    ring_write(TOP_HOP, REG_CONTROL, 16'h0001);
    expect_irq_status(16'h0000, "IRQ_STATUS at the end");
  endtask

  // Beats outside a frame (release 1.1)
  //
  // Each stray beat carries bytes that would do harm if it were taken: all ones, which enable every priority at the
  // longest time, or the first beat of a PFC frame. The strays on port 3 arrive 600 ns into a 768 ns pause, so a
  // stray taken as the end of the PFC frame would keep priority 2 paused about 600 ns longer. Queue 2 is given
  // 300 ns to start after the pause, far more than the transmit path takes and less than that extension.
  localparam real STRAY_RESUME_LIMIT = 300.0;

  // Queue one beat without sop; it belongs to no frame, so the host expects nothing from it
  function automatic void push_stray(int port, bit eop, bit err, logic [127:0] data, logic [15:0] bv);
    rx_beat_t beat;
    beat.data = data;
    beat.bv = bv;
    beat.sop = 1'b0;
    beat.eop = eop;
    beat.err = err;
    beat.to_host = 1'b0;
    beat.pfc = 1'b0;
    beat.frame = make_id(port, 0, rx_next_frame[port]);
    rx_next_frame[port]++;
    rx_urgent[port].push_back(beat);
  endfunction

  task automatic wait_until_ns(real deadline);
    if ($realtime < deadline) begin
      wait_ns(deadline - $realtime);
    end
  endtask

  // Wait until the receive beats of the ports given have gone out and their counters have reached the ring
  task automatic wait_rx_sent(logic [7:0] ports);
    for (int port = 0; port < PORTS; port++) begin
      while (ports[port] && (rx_urgent[port].size() != 0 || rx_plan[port].size() != 0 || rx_in_frame[port])) begin
        @(posedge core_clk);
      end
    end
    wait_ns(20.0 * RING_PERIOD);
  endtask

  // Compare the receive counters with the frames sent, and the frames that reached the host
  task automatic expect_rx_counts(int port, int frames, string step);
    batch_start();
    batch_read(port + 1, REG_RX_FRAMES);
    batch_read(port + 1, REG_RX_PFC);
    batch_read(port + 1, REG_RX_PFC_DROPPED);
    batch_finish();
    if (batch_value[0] != 16'(frames)) begin
      fail($sformatf("rx_stray: port %0d RX_FRAMES %0d after %s, expected %0d", port, batch_value[0], step, frames));
    end
    if (batch_value[1] != 16'(pfc_applied[port])) begin
      fail($sformatf("rx_stray: port %0d RX_PFC %0d after %s, expected %0d", port, batch_value[1], step, pfc_applied[port]));
    end
    if (batch_value[2] != 16'(pfc_dropped[port])) begin
      fail($sformatf("rx_stray: port %0d RX_PFC_DROPPED %0d after %s, expected %0d", port, batch_value[2], step, pfc_dropped[port]));
    end
    if (rx_frames_delivered[port] != frames) begin
      fail($sformatf("rx_stray: host_rx%0d delivered %0d frames after %s, expected %0d", port, rx_frames_delivered[port], step, frames));
    end
    note($sformatf("rx_stray: port %0d after %s: RX_FRAMES %0d, RX_PFC %0d, RX_PFC_DROPPED %0d",
                   port, step, batch_value[0], batch_value[1], batch_value[2]));
  endtask

  task automatic run_rx_stray();
    logic [15:0] times [8];
    byte unsigned frame_bytes[$];
    logic [127:0] pfc_header;
    real applied;
    real pause_end;
    real stray_time;
    int sent_before;
    int starts_before;

    // Build the first beat of a PFC frame, for a stray to carry
    foreach (times[index]) begin
      times[index] = 16'hFFFF;
    end
    pfc_bytes(frame_bytes, 8'hFF, times, 64, 8'h00);
    for (int lane = 0; lane < 16; lane++) begin
      pfc_header[8 * lane +: 8] = frame_bytes[lane];
    end

    // Send strays between normal frames on port 5, which never sees a PFC frame
    note("rx_stray: stray beats between normal frames on port 5");
    rx_push_frame(5, 96, 0, 1);
    push_stray(5, 1, 0, '1, 16'hFFFF);
    push_stray(5, 1, 1, '1, 16'h0001);
    rx_push_frame(5, 64, 0, 1);
    push_stray(5, 0, 0, pfc_header, 16'hFFFF);
    rx_push_frame(5, 130, 0, 1);

    // Send a stray right behind the last beat of a PFC frame on port 6
    note("rx_stray: stray beat right behind a PFC frame on port 6");
    times[6] = 16'd100;
    pfc_bytes(frame_bytes, 8'h40, times, 64, 8'h00);
    sent_before = rx_pfc_sent[6];
    rx_push_beats(6, frame_bytes, 0, 0, 1, 1);
    push_stray(6, 1, 0, '1, 16'hFFFF);
    rx_push_frame(6, 64, 0, 1);
    while (rx_pfc_sent[6] == sent_before) begin
      @(posedge core_clk);
    end
    pfc_applied[6]++;
    pause_until[6][6] = rx_pfc_last_time[6] + 4.0 * 100.0 * PORT_PERIOD;

    // Pause priority 2 of port 3 for 150 quanta (768 ns) with a four-beat PFC frame
    note("rx_stray: PFC frame pauses priority 2 of port 3 for 150 quanta");
    times[2] = 16'd150;
    send_pfc(3, 8'h04, times);
    applied = rx_pfc_last_time[3];
    pause_end = pause_until[3][2];

    // Hold a packet of queue 2 behind the pause
    wait_ns(40.0);
    starts_before = mac_starts[3][2];
    host_send(3, 2, 128);
    wait_until_ns(applied + 200.0);
    check_paused(3);

    // Send the three strays late in the pause, so that one taken as a PFC frame's end would restart the timer
    wait_until_ns(applied + 600.0);
    note("rx_stray: strays with eop, with eop and err, and without eop on port 3, then two frames");
    push_stray(3, 1, 0, '1, 16'hFFFF);
    push_stray(3, 1, 1, '1, 16'h00FF);
    push_stray(3, 0, 0, pfc_header, 16'hFFFF);
    rx_push_frame(3, 100, 0, 1);
    rx_push_frame(3, 64, 0, 1);

    // Queue 2 must start only once the PFC frame's time has run out
    while (mac_starts[3][2] == starts_before && $realtime < pause_end + STRAY_RESUME_LIMIT) begin
      @(posedge core_clk);
    end
    if (mac_starts[3][2] == starts_before) begin
      fail($sformatf("rx_stray: port 3 queue 2 not started %0.1f ns after its pause should have ended", STRAY_RESUME_LIMIT));
    end else if ($realtime < pause_end) begin
      fail($sformatf("rx_stray: port 3 queue 2 started %0.1f ns before its pause ended", pause_end - $realtime));
    end else begin
      note($sformatf("rx_stray: port 3 queue 2 started %0.1f ns after its pause ended", $realtime - pause_end));
    end

    // Read PAUSED once the status can no longer show the real frame's pause
    wait_until_ns(pause_end + 40.0 * RING_PERIOD + 10.0);
    check_paused(3);
    wait_rx_sent(8'h68);
    expect_rx_counts(3, 2, "strays behind a PFC frame");
    expect_rx_counts(5, 3, "strays between normal frames");
    expect_rx_counts(6, 1, "a stray right behind a PFC frame");

    // Send a stray right behind a normal frame on port 3, and one after an idle gap on port 5
    note("rx_stray: stray beats behind normal frames on ports 3 and 5");
    rx_push_frame(3, 80, 0, 1);
    push_stray(3, 1, 0, '1, 16'hFFFF);
    rx_push_frame(3, 64, 0, 1);
    rx_push_frame(5, 48, 0, 1);
    wait_rx_sent(8'h20);
    push_stray(5, 1, 0, '1, 16'h0003);
    stray_time = $realtime;
    wait_core(20);
    rx_push_frame(5, 64, 0, 1);
    wait_until_ns(stray_time + 40.0 * RING_PERIOD + 10.0);
    check_paused(3);
    check_paused(5);
    wait_rx_sent(8'h28);
    expect_rx_counts(3, 4, "a stray behind a normal frame");
    expect_rx_counts(5, 5, "a stray after an idle gap");

    settle();
    check_counters();
  endtask

  // Clear the shared state, so no run depends on a simulator's start values
  function automatic void clear_state();
    for (int port = 0; port < PORTS; port++) begin
      host_plan[port].delete();
      rx_plan[port].delete();
      rx_urgent[port].delete();
      rx_expected[port].delete();
      accept_log[port].delete();
      order_log[port].delete();
      host_idle[port] = 1;
      host_stream[port] = 0;
      host_stream_mix[port] = MIX_WORKLOAD;
      host_stream_queues[port] = 8'h01;
      host_stream_group[port] = '0;
      host_packets_done[port] = 0;
      host_accept_count[port] = 0;
      accept_log_on[port] = 0;
      skipped_packets[port] = 0;
      cut_packets[port] = 0;
      ended_with_err[port] = 0;
      mac_packets_done[port] = 0;
      mac_in_packet[port] = 0;
      mac_beat[port] = 0;
      order_log_on[port] = 0;
      allow_cut[port] = 0;
      ready_mode[port] = READY_ALWAYS;
      ready_drop_permille[port] = 0;
      ready_beats[port] = 0;
      host_gap_permille[port] = 0;
      host_gaps[port] = 0;
      tx_gaps_seen[port] = 0;
      beat_log_on[port] = 0;
      beat_log[port].delete();
      measure_cycles[port] = 0;
      measure_beats[port] = 0;
      measure_skipped[port] = 0;
      rx_stream[port] = 0;
      rx_stream_max[port] = 1518;
      rx_stream_gap[port] = 0;
      rx_unsure[port] = 0;
      rx_in_frame[port] = 0;
      rx_next_frame[port] = 0;
      rx_pfc_sent[port] = 0;
      rx_pfc_last_time[port] = 0.0;
      rx_frames_delivered[port] = 0;
      rx_frames_cut[port] = 0;
      rx_frames_skipped[port] = 0;
      rx_window_cycles[port] = 0;
      rx_window_offered[port] = 0;
      rx_window_delivered[port] = 0;
      pfc_applied[port] = 0;
      pfc_dropped[port] = 0;
      port_resets[port] = 0;
      clear_groups(port);
      for (int queue = 0; queue < QUEUES; queue++) begin
        expected[port][queue].delete();
        reset_window[port][queue].delete();
        next_seq[port][queue] = 0;
        lossy[port][queue] = 0;
        mac_starts[port][queue] = 0;
        pause_until[port][queue] = 0.0;
      end
    end
    ring_pending.delete();
    ring_flight.delete();
    ring_result.delete();
    ring_lost.delete();
    ring_next_tag = 1;
    errors = 0;
    error_prints = 0;
    core_cycle = 0;
    check_no_gaps = 0;
    measure_on = 0;
    rx_latency_max = 0.0;
    grid_anchor = 0;
    drain_cut = 0;
    reclaims_seen = 0;
  endfunction

  // End one test of a run as the run's end does (drain, then account for every cell and packet), then start the next
  // from every reset asserted and a cleared state, keeping the errors found so far
  task automatic end_and_restart(string first);
    int errors_so_far;
    int prints_so_far;
    note($sformatf("draining after %s", first));
    unpause_all();
    settle();
    check_leftovers();
    check_cells();
    errors_so_far = errors;
    prints_so_far = error_prints;
    clear_state();
    errors = errors_so_far;
    error_prints = prints_so_far;
    reset_all();
  endtask

  // Run sequence
  initial begin
    int unsigned seed;
    real start_ns;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_reset_recent = 1'b0;

    // Start every reset inactive, so that reset_all gives each pin a falling
    // edge 0.1 ns later, ahead of the first clock edge. From a random start of
    // 0 the asynchronous synchronizer flops would otherwise keep their start
    // value until their clock runs.
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      rst_port_n[port] = 1'b1;
    end
    clear_state();
    read_period();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    $display("BENCH test %s, core period %0.3f ns, seed %0d", test_name, core_period, seed);

    wait_ns(0.1);
    reset_all();
    start_ns = $realtime;
    case (test_name)
      // The workload run also holds the transmit-gap section, after its own end checks and a reset of every domain;
      // it runs alone as tx_gaps
      "workload": begin
        run_workload();
        end_and_restart("workload");
        tx_gap_pairs(3);
      end
      "tx_gaps": tx_gap_pairs(3);
      "r2_lengths": run_r2_lengths();
      // The bench holds twelve runs at most, so the storm run also holds the reclaim-gap section, after its own end
      // checks and a reset of every domain; it runs alone as reclaim_gaps
      "storm": begin
        run_storm();
        end_and_restart("storm");
        run_reclaim_gaps();
      end
      "reclaim_gaps": run_reclaim_gaps();
      // The resets run also holds the stalled-MAC and ring sections, after its own end checks and a reset of every
      // domain; they run alone as reset_stalls
      "resets": begin
        run_resets();
        end_and_restart("resets");
        run_reset_stalls();
      end
      "reset_stalls": run_reset_stalls();
      "tail_race": run_tail_race();
      "ready_drops": run_ready_drops();
      "pfc": run_pfc();
      "ring": run_ring();
      "stall": run_stall();
      "model_cases": run_model_cases();
      "port0": run_port0();
      // The specification's bench holds twelve runs at most, so release 1.1's run storm_start also holds rx_stray,
      // after storm_start's own end checks and a reset of every domain; rx_stray still runs alone by its name
      "storm_start": begin
        run_storm_start();
        end_and_restart("storm_start");
        run_rx_stray();
      end
      "rx_stray": run_rx_stray();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain, then account for every cell and packet
    note("draining");
    unpause_all();
    settle();
    check_leftovers();
    check_cells();
    note($sformatf("%0d packets sent, %0d frames received, %0.1f us simulated",
                   mac_packets_done.sum(), rx_frames_delivered.sum(), ($realtime - start_ns) / 1000.0));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(300_000.0);
    $display("ERROR watchdog: the run did not finish in 300 us");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
