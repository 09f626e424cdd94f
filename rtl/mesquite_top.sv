// Mesquite-PFCWD top

module mesquite_top (
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         port_clk_0,
  input  logic         port_clk_1,
  input  logic         port_clk_2,
  input  logic         port_clk_3,
  input  logic         port_clk_4,
  input  logic         port_clk_5,
  input  logic         port_clk_6,
  input  logic         port_clk_7,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_port_n_0,
  input  logic         rst_port_n_1,
  input  logic         rst_port_n_2,
  input  logic         rst_port_n_3,
  input  logic         rst_port_n_4,
  input  logic         rst_port_n_5,
  input  logic         rst_port_n_6,
  input  logic         rst_port_n_7,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  // Host transmit stream, port 0
  input  logic         host_tx0_valid,
  output logic         host_tx0_ready,
  input  logic [255:0] host_tx0_data,
  input  logic         host_tx0_last,
  input  logic [2:0]   host_tx0_queue,
  input  logic [5:0]   host_tx0_bytes,

  // Host transmit stream, port 1
  input  logic         host_tx1_valid,
  output logic         host_tx1_ready,
  input  logic [255:0] host_tx1_data,
  input  logic         host_tx1_last,
  input  logic [2:0]   host_tx1_queue,
  input  logic [5:0]   host_tx1_bytes,

  // Host transmit stream, port 2
  input  logic         host_tx2_valid,
  output logic         host_tx2_ready,
  input  logic [255:0] host_tx2_data,
  input  logic         host_tx2_last,
  input  logic [2:0]   host_tx2_queue,
  input  logic [5:0]   host_tx2_bytes,

  // Host transmit stream, port 3
  input  logic         host_tx3_valid,
  output logic         host_tx3_ready,
  input  logic [255:0] host_tx3_data,
  input  logic         host_tx3_last,
  input  logic [2:0]   host_tx3_queue,
  input  logic [5:0]   host_tx3_bytes,

  // Host transmit stream, port 4
  input  logic         host_tx4_valid,
  output logic         host_tx4_ready,
  input  logic [255:0] host_tx4_data,
  input  logic         host_tx4_last,
  input  logic [2:0]   host_tx4_queue,
  input  logic [5:0]   host_tx4_bytes,

  // Host transmit stream, port 5
  input  logic         host_tx5_valid,
  output logic         host_tx5_ready,
  input  logic [255:0] host_tx5_data,
  input  logic         host_tx5_last,
  input  logic [2:0]   host_tx5_queue,
  input  logic [5:0]   host_tx5_bytes,

  // Host transmit stream, port 6
  input  logic         host_tx6_valid,
  output logic         host_tx6_ready,
  input  logic [255:0] host_tx6_data,
  input  logic         host_tx6_last,
  input  logic [2:0]   host_tx6_queue,
  input  logic [5:0]   host_tx6_bytes,

  // Host transmit stream, port 7
  input  logic         host_tx7_valid,
  output logic         host_tx7_ready,
  input  logic [255:0] host_tx7_data,
  input  logic         host_tx7_last,
  input  logic [2:0]   host_tx7_queue,
  input  logic [5:0]   host_tx7_bytes,

  // Host receive stream, port 0
  output logic         host_rx0_valid,
  output logic [127:0] host_rx0_data,
  output logic         host_rx0_sop,
  output logic         host_rx0_eop,
  output logic [15:0]  host_rx0_bv,
  output logic         host_rx0_err,

  // Host receive stream, port 1
  output logic         host_rx1_valid,
  output logic [127:0] host_rx1_data,
  output logic         host_rx1_sop,
  output logic         host_rx1_eop,
  output logic [15:0]  host_rx1_bv,
  output logic         host_rx1_err,

  // Host receive stream, port 2
  output logic         host_rx2_valid,
  output logic [127:0] host_rx2_data,
  output logic         host_rx2_sop,
  output logic         host_rx2_eop,
  output logic [15:0]  host_rx2_bv,
  output logic         host_rx2_err,

  // Host receive stream, port 3
  output logic         host_rx3_valid,
  output logic [127:0] host_rx3_data,
  output logic         host_rx3_sop,
  output logic         host_rx3_eop,
  output logic [15:0]  host_rx3_bv,
  output logic         host_rx3_err,

  // Host receive stream, port 4
  output logic         host_rx4_valid,
  output logic [127:0] host_rx4_data,
  output logic         host_rx4_sop,
  output logic         host_rx4_eop,
  output logic [15:0]  host_rx4_bv,
  output logic         host_rx4_err,

  // Host receive stream, port 5
  output logic         host_rx5_valid,
  output logic [127:0] host_rx5_data,
  output logic         host_rx5_sop,
  output logic         host_rx5_eop,
  output logic [15:0]  host_rx5_bv,
  output logic         host_rx5_err,

  // Host receive stream, port 6
  output logic         host_rx6_valid,
  output logic [127:0] host_rx6_data,
  output logic         host_rx6_sop,
  output logic         host_rx6_eop,
  output logic [15:0]  host_rx6_bv,
  output logic         host_rx6_err,

  // Host receive stream, port 7
  output logic         host_rx7_valid,
  output logic [127:0] host_rx7_data,
  output logic         host_rx7_sop,
  output logic         host_rx7_eop,
  output logic [15:0]  host_rx7_bv,
  output logic         host_rx7_err,

  // Storm and reclaim interrupt
  output logic         host_irq,

  // MAC streams, port 0
  output logic         mac_tx0_valid,
  input  logic         mac_tx0_ready,
  output logic [127:0] mac_tx0_data,
  output logic         mac_tx0_sop,
  output logic         mac_tx0_eop,
  output logic [15:0]  mac_tx0_bv,
  output logic         mac_tx0_err,
  input  logic         mac_rx0_valid,
  input  logic [127:0] mac_rx0_data,
  input  logic         mac_rx0_sop,
  input  logic         mac_rx0_eop,
  input  logic [15:0]  mac_rx0_bv,
  input  logic         mac_rx0_err,

  // MAC streams, port 1
  output logic         mac_tx1_valid,
  input  logic         mac_tx1_ready,
  output logic [127:0] mac_tx1_data,
  output logic         mac_tx1_sop,
  output logic         mac_tx1_eop,
  output logic [15:0]  mac_tx1_bv,
  output logic         mac_tx1_err,
  input  logic         mac_rx1_valid,
  input  logic [127:0] mac_rx1_data,
  input  logic         mac_rx1_sop,
  input  logic         mac_rx1_eop,
  input  logic [15:0]  mac_rx1_bv,
  input  logic         mac_rx1_err,

  // MAC streams, port 2
  output logic         mac_tx2_valid,
  input  logic         mac_tx2_ready,
  output logic [127:0] mac_tx2_data,
  output logic         mac_tx2_sop,
  output logic         mac_tx2_eop,
  output logic [15:0]  mac_tx2_bv,
  output logic         mac_tx2_err,
  input  logic         mac_rx2_valid,
  input  logic [127:0] mac_rx2_data,
  input  logic         mac_rx2_sop,
  input  logic         mac_rx2_eop,
  input  logic [15:0]  mac_rx2_bv,
  input  logic         mac_rx2_err,

  // MAC streams, port 3
  output logic         mac_tx3_valid,
  input  logic         mac_tx3_ready,
  output logic [127:0] mac_tx3_data,
  output logic         mac_tx3_sop,
  output logic         mac_tx3_eop,
  output logic [15:0]  mac_tx3_bv,
  output logic         mac_tx3_err,
  input  logic         mac_rx3_valid,
  input  logic [127:0] mac_rx3_data,
  input  logic         mac_rx3_sop,
  input  logic         mac_rx3_eop,
  input  logic [15:0]  mac_rx3_bv,
  input  logic         mac_rx3_err,

  // MAC streams, port 4
  output logic         mac_tx4_valid,
  input  logic         mac_tx4_ready,
  output logic [127:0] mac_tx4_data,
  output logic         mac_tx4_sop,
  output logic         mac_tx4_eop,
  output logic [15:0]  mac_tx4_bv,
  output logic         mac_tx4_err,
  input  logic         mac_rx4_valid,
  input  logic [127:0] mac_rx4_data,
  input  logic         mac_rx4_sop,
  input  logic         mac_rx4_eop,
  input  logic [15:0]  mac_rx4_bv,
  input  logic         mac_rx4_err,

  // MAC streams, port 5
  output logic         mac_tx5_valid,
  input  logic         mac_tx5_ready,
  output logic [127:0] mac_tx5_data,
  output logic         mac_tx5_sop,
  output logic         mac_tx5_eop,
  output logic [15:0]  mac_tx5_bv,
  output logic         mac_tx5_err,
  input  logic         mac_rx5_valid,
  input  logic [127:0] mac_rx5_data,
  input  logic         mac_rx5_sop,
  input  logic         mac_rx5_eop,
  input  logic [15:0]  mac_rx5_bv,
  input  logic         mac_rx5_err,

  // MAC streams, port 6
  output logic         mac_tx6_valid,
  input  logic         mac_tx6_ready,
  output logic [127:0] mac_tx6_data,
  output logic         mac_tx6_sop,
  output logic         mac_tx6_eop,
  output logic [15:0]  mac_tx6_bv,
  output logic         mac_tx6_err,
  input  logic         mac_rx6_valid,
  input  logic [127:0] mac_rx6_data,
  input  logic         mac_rx6_sop,
  input  logic         mac_rx6_eop,
  input  logic [15:0]  mac_rx6_bv,
  input  logic         mac_rx6_err,

  // MAC streams, port 7
  output logic         mac_tx7_valid,
  input  logic         mac_tx7_ready,
  output logic [127:0] mac_tx7_data,
  output logic         mac_tx7_sop,
  output logic         mac_tx7_eop,
  output logic [15:0]  mac_tx7_bv,
  output logic         mac_tx7_err,
  input  logic         mac_rx7_valid,
  input  logic [127:0] mac_rx7_data,
  input  logic         mac_rx7_sop,
  input  logic         mac_rx7_eop,
  input  logic [15:0]  mac_rx7_bv,
  input  logic         mac_rx7_err,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  // Per-port pins as arrays
  logic [7:0]          port_clk_pin;
  logic [7:0]          rst_port_pin_n;

  logic [7:0]          host_tx_valid;
  logic [7:0]          host_tx_ready;
  logic [7:0][255:0]   host_tx_data;
  logic [7:0]          host_tx_last;
  logic [7:0][2:0]     host_tx_queue;
  logic [7:0][5:0]     host_tx_bytes;

  logic [7:0]          host_rx_valid;
  logic [7:0][127:0]   host_rx_data;
  logic [7:0]          host_rx_sop;
  logic [7:0]          host_rx_eop;
  logic [7:0][15:0]    host_rx_bv;
  logic [7:0]          host_rx_err;

  logic [7:0]          mac_tx_valid;
  logic [7:0]          mac_tx_ready;
  logic [7:0][127:0]   mac_tx_data;
  logic [7:0]          mac_tx_sop;
  logic [7:0]          mac_tx_eop;
  logic [7:0][15:0]    mac_tx_bv;
  logic [7:0]          mac_tx_err;

  logic [7:0]          mac_rx_valid;
  logic [7:0][127:0]   mac_rx_data;
  logic [7:0]          mac_rx_sop;
  logic [7:0]          mac_rx_eop;
  logic [7:0][15:0]    mac_rx_bv;
  logic [7:0]          mac_rx_err;

  // Map the port clocks and resets
  assign port_clk_pin[0] = port_clk_0;
  assign port_clk_pin[1] = port_clk_1;
  assign port_clk_pin[2] = port_clk_2;
  assign port_clk_pin[3] = port_clk_3;
  assign port_clk_pin[4] = port_clk_4;
  assign port_clk_pin[5] = port_clk_5;
  assign port_clk_pin[6] = port_clk_6;
  assign port_clk_pin[7] = port_clk_7;
  assign rst_port_pin_n[0] = rst_port_n_0;
  assign rst_port_pin_n[1] = rst_port_n_1;
  assign rst_port_pin_n[2] = rst_port_n_2;
  assign rst_port_pin_n[3] = rst_port_n_3;
  assign rst_port_pin_n[4] = rst_port_n_4;
  assign rst_port_pin_n[5] = rst_port_n_5;
  assign rst_port_pin_n[6] = rst_port_n_6;
  assign rst_port_pin_n[7] = rst_port_n_7;

  // Map the host transmit streams
  assign host_tx_valid[0] = host_tx0_valid;
  assign host_tx_data[0] = host_tx0_data;
  assign host_tx_last[0] = host_tx0_last;
  assign host_tx_queue[0] = host_tx0_queue;
  assign host_tx_bytes[0] = host_tx0_bytes;
  assign host_tx0_ready = host_tx_ready[0];

  assign host_tx_valid[1] = host_tx1_valid;
  assign host_tx_data[1] = host_tx1_data;
  assign host_tx_last[1] = host_tx1_last;
  assign host_tx_queue[1] = host_tx1_queue;
  assign host_tx_bytes[1] = host_tx1_bytes;
  assign host_tx1_ready = host_tx_ready[1];

  assign host_tx_valid[2] = host_tx2_valid;
  assign host_tx_data[2] = host_tx2_data;
  assign host_tx_last[2] = host_tx2_last;
  assign host_tx_queue[2] = host_tx2_queue;
  assign host_tx_bytes[2] = host_tx2_bytes;
  assign host_tx2_ready = host_tx_ready[2];

  assign host_tx_valid[3] = host_tx3_valid;
  assign host_tx_data[3] = host_tx3_data;
  assign host_tx_last[3] = host_tx3_last;
  assign host_tx_queue[3] = host_tx3_queue;
  assign host_tx_bytes[3] = host_tx3_bytes;
  assign host_tx3_ready = host_tx_ready[3];

  assign host_tx_valid[4] = host_tx4_valid;
  assign host_tx_data[4] = host_tx4_data;
  assign host_tx_last[4] = host_tx4_last;
  assign host_tx_queue[4] = host_tx4_queue;
  assign host_tx_bytes[4] = host_tx4_bytes;
  assign host_tx4_ready = host_tx_ready[4];

  assign host_tx_valid[5] = host_tx5_valid;
  assign host_tx_data[5] = host_tx5_data;
  assign host_tx_last[5] = host_tx5_last;
  assign host_tx_queue[5] = host_tx5_queue;
  assign host_tx_bytes[5] = host_tx5_bytes;
  assign host_tx5_ready = host_tx_ready[5];

  assign host_tx_valid[6] = host_tx6_valid;
  assign host_tx_data[6] = host_tx6_data;
  assign host_tx_last[6] = host_tx6_last;
  assign host_tx_queue[6] = host_tx6_queue;
  assign host_tx_bytes[6] = host_tx6_bytes;
  assign host_tx6_ready = host_tx_ready[6];

  assign host_tx_valid[7] = host_tx7_valid;
  assign host_tx_data[7] = host_tx7_data;
  assign host_tx_last[7] = host_tx7_last;
  assign host_tx_queue[7] = host_tx7_queue;
  assign host_tx_bytes[7] = host_tx7_bytes;
  assign host_tx7_ready = host_tx_ready[7];

  // Map the host receive streams
  assign host_rx0_valid = host_rx_valid[0];
  assign host_rx0_data = host_rx_data[0];
  assign host_rx0_sop = host_rx_sop[0];
  assign host_rx0_eop = host_rx_eop[0];
  assign host_rx0_bv = host_rx_bv[0];
  assign host_rx0_err = host_rx_err[0];

  assign host_rx1_valid = host_rx_valid[1];
  assign host_rx1_data = host_rx_data[1];
  assign host_rx1_sop = host_rx_sop[1];
  assign host_rx1_eop = host_rx_eop[1];
  assign host_rx1_bv = host_rx_bv[1];
  assign host_rx1_err = host_rx_err[1];

  assign host_rx2_valid = host_rx_valid[2];
  assign host_rx2_data = host_rx_data[2];
  assign host_rx2_sop = host_rx_sop[2];
  assign host_rx2_eop = host_rx_eop[2];
  assign host_rx2_bv = host_rx_bv[2];
  assign host_rx2_err = host_rx_err[2];

  assign host_rx3_valid = host_rx_valid[3];
  assign host_rx3_data = host_rx_data[3];
  assign host_rx3_sop = host_rx_sop[3];
  assign host_rx3_eop = host_rx_eop[3];
  assign host_rx3_bv = host_rx_bv[3];
  assign host_rx3_err = host_rx_err[3];

  assign host_rx4_valid = host_rx_valid[4];
  assign host_rx4_data = host_rx_data[4];
  assign host_rx4_sop = host_rx_sop[4];
  assign host_rx4_eop = host_rx_eop[4];
  assign host_rx4_bv = host_rx_bv[4];
  assign host_rx4_err = host_rx_err[4];

  assign host_rx5_valid = host_rx_valid[5];
  assign host_rx5_data = host_rx_data[5];
  assign host_rx5_sop = host_rx_sop[5];
  assign host_rx5_eop = host_rx_eop[5];
  assign host_rx5_bv = host_rx_bv[5];
  assign host_rx5_err = host_rx_err[5];

  assign host_rx6_valid = host_rx_valid[6];
  assign host_rx6_data = host_rx_data[6];
  assign host_rx6_sop = host_rx_sop[6];
  assign host_rx6_eop = host_rx_eop[6];
  assign host_rx6_bv = host_rx_bv[6];
  assign host_rx6_err = host_rx_err[6];

  assign host_rx7_valid = host_rx_valid[7];
  assign host_rx7_data = host_rx_data[7];
  assign host_rx7_sop = host_rx_sop[7];
  assign host_rx7_eop = host_rx_eop[7];
  assign host_rx7_bv = host_rx_bv[7];
  assign host_rx7_err = host_rx_err[7];

  // Map the MAC streams
  assign mac_tx0_valid = mac_tx_valid[0];
  assign mac_tx0_data = mac_tx_data[0];
  assign mac_tx0_sop = mac_tx_sop[0];
  assign mac_tx0_eop = mac_tx_eop[0];
  assign mac_tx0_bv = mac_tx_bv[0];
  assign mac_tx0_err = mac_tx_err[0];
  assign mac_tx_ready[0] = mac_tx0_ready;
  assign mac_rx_valid[0] = mac_rx0_valid;
  assign mac_rx_data[0] = mac_rx0_data;
  assign mac_rx_sop[0] = mac_rx0_sop;
  assign mac_rx_eop[0] = mac_rx0_eop;
  assign mac_rx_bv[0] = mac_rx0_bv;
  assign mac_rx_err[0] = mac_rx0_err;

  assign mac_tx1_valid = mac_tx_valid[1];
  assign mac_tx1_data = mac_tx_data[1];
  assign mac_tx1_sop = mac_tx_sop[1];
  assign mac_tx1_eop = mac_tx_eop[1];
  assign mac_tx1_bv = mac_tx_bv[1];
  assign mac_tx1_err = mac_tx_err[1];
  assign mac_tx_ready[1] = mac_tx1_ready;
  assign mac_rx_valid[1] = mac_rx1_valid;
  assign mac_rx_data[1] = mac_rx1_data;
  assign mac_rx_sop[1] = mac_rx1_sop;
  assign mac_rx_eop[1] = mac_rx1_eop;
  assign mac_rx_bv[1] = mac_rx1_bv;
  assign mac_rx_err[1] = mac_rx1_err;

  assign mac_tx2_valid = mac_tx_valid[2];
  assign mac_tx2_data = mac_tx_data[2];
  assign mac_tx2_sop = mac_tx_sop[2];
  assign mac_tx2_eop = mac_tx_eop[2];
  assign mac_tx2_bv = mac_tx_bv[2];
  assign mac_tx2_err = mac_tx_err[2];
  assign mac_tx_ready[2] = mac_tx2_ready;
  assign mac_rx_valid[2] = mac_rx2_valid;
  assign mac_rx_data[2] = mac_rx2_data;
  assign mac_rx_sop[2] = mac_rx2_sop;
  assign mac_rx_eop[2] = mac_rx2_eop;
  assign mac_rx_bv[2] = mac_rx2_bv;
  assign mac_rx_err[2] = mac_rx2_err;

  assign mac_tx3_valid = mac_tx_valid[3];
  assign mac_tx3_data = mac_tx_data[3];
  assign mac_tx3_sop = mac_tx_sop[3];
  assign mac_tx3_eop = mac_tx_eop[3];
  assign mac_tx3_bv = mac_tx_bv[3];
  assign mac_tx3_err = mac_tx_err[3];
  assign mac_tx_ready[3] = mac_tx3_ready;
  assign mac_rx_valid[3] = mac_rx3_valid;
  assign mac_rx_data[3] = mac_rx3_data;
  assign mac_rx_sop[3] = mac_rx3_sop;
  assign mac_rx_eop[3] = mac_rx3_eop;
  assign mac_rx_bv[3] = mac_rx3_bv;
  assign mac_rx_err[3] = mac_rx3_err;

  assign mac_tx4_valid = mac_tx_valid[4];
  assign mac_tx4_data = mac_tx_data[4];
  assign mac_tx4_sop = mac_tx_sop[4];
  assign mac_tx4_eop = mac_tx_eop[4];
  assign mac_tx4_bv = mac_tx_bv[4];
  assign mac_tx4_err = mac_tx_err[4];
  assign mac_tx_ready[4] = mac_tx4_ready;
  assign mac_rx_valid[4] = mac_rx4_valid;
  assign mac_rx_data[4] = mac_rx4_data;
  assign mac_rx_sop[4] = mac_rx4_sop;
  assign mac_rx_eop[4] = mac_rx4_eop;
  assign mac_rx_bv[4] = mac_rx4_bv;
  assign mac_rx_err[4] = mac_rx4_err;

  assign mac_tx5_valid = mac_tx_valid[5];
  assign mac_tx5_data = mac_tx_data[5];
  assign mac_tx5_sop = mac_tx_sop[5];
  assign mac_tx5_eop = mac_tx_eop[5];
  assign mac_tx5_bv = mac_tx_bv[5];
  assign mac_tx5_err = mac_tx_err[5];
  assign mac_tx_ready[5] = mac_tx5_ready;
  assign mac_rx_valid[5] = mac_rx5_valid;
  assign mac_rx_data[5] = mac_rx5_data;
  assign mac_rx_sop[5] = mac_rx5_sop;
  assign mac_rx_eop[5] = mac_rx5_eop;
  assign mac_rx_bv[5] = mac_rx5_bv;
  assign mac_rx_err[5] = mac_rx5_err;

  assign mac_tx6_valid = mac_tx_valid[6];
  assign mac_tx6_data = mac_tx_data[6];
  assign mac_tx6_sop = mac_tx_sop[6];
  assign mac_tx6_eop = mac_tx_eop[6];
  assign mac_tx6_bv = mac_tx_bv[6];
  assign mac_tx6_err = mac_tx_err[6];
  assign mac_tx_ready[6] = mac_tx6_ready;
  assign mac_rx_valid[6] = mac_rx6_valid;
  assign mac_rx_data[6] = mac_rx6_data;
  assign mac_rx_sop[6] = mac_rx6_sop;
  assign mac_rx_eop[6] = mac_rx6_eop;
  assign mac_rx_bv[6] = mac_rx6_bv;
  assign mac_rx_err[6] = mac_rx6_err;

  assign mac_tx7_valid = mac_tx_valid[7];
  assign mac_tx7_data = mac_tx_data[7];
  assign mac_tx7_sop = mac_tx_sop[7];
  assign mac_tx7_eop = mac_tx_eop[7];
  assign mac_tx7_bv = mac_tx_bv[7];
  assign mac_tx7_err = mac_tx_err[7];
  assign mac_tx_ready[7] = mac_tx7_ready;
  assign mac_rx_valid[7] = mac_rx7_valid;
  assign mac_rx_data[7] = mac_rx7_data;
  assign mac_rx_sop[7] = mac_rx7_sop;
  assign mac_rx_eop[7] = mac_rx7_eop;
  assign mac_rx_bv[7] = mac_rx7_bv;
  assign mac_rx_err[7] = mac_rx7_err;

  // Clock trees and resets
  logic [7:0]          port_clk;
  logic                core_tree_clk;
  logic                ring_tree_clk;
  logic                rst_core_sync_n;
  logic                rst_ring_sync_n;
  logic                rst_core_ring_n;

  // Partition to column, column to partition
  logic [7:0]          cell_valid;
  logic [7:0][127:0]   cell_data;
  logic [7:0]          cell_half;
  logic [7:0]          cell_sop;
  logic [7:0]          cell_eop;
  logic [7:0][4:0]     cell_bytes;
  logic [7:0]          cell_credit;

  logic [7:0]          qm_enq_valid;
  logic [7:0]          qm_enq_drain;
  logic [7:0][2:0]     qm_enq_queue;
  logic [7:0][7:0]     qm_enq_cell;
  logic [7:0]          qm_enq_eop;
  logic [7:0][4:0]     qm_enq_bytes;

  logic [7:0]          qm_rpt_valid;
  logic [7:0][2:0]     qm_rpt_queue;
  logic [7:0][2:0]     qm_rpt_tag;
  logic [7:0][7:0]     qm_rpt_next_cell;
  logic [7:0]          qm_rpt_next_eop;
  logic [7:0][4:0]     qm_rpt_next_bytes;
  logic [7:0][7:0]     qm_rpt_cells;

  logic [7:0]          qm_cmd_valid;
  logic [7:0][1:0]     qm_cmd_op;
  logic [7:0][2:0]     qm_cmd_queue;
  logic [7:0][2:0]     qm_cmd_tag;
  logic [7:0]          qm_cmd_head;
  logic [7:0][7:0]     qm_cmd_cell;
  logic [7:0][7:0]     qm_cmd_next;
  logic [7:0]          qm_cmd_eop;
  logic [7:0][4:0]     qm_cmd_bytes;

  logic [7:0]          rc_leave_valid;
  logic [7:0][2:0]     rc_leave_queue;
  logic [7:0]          rc_done_valid;
  logic [7:0][2:0]     rc_done_queue;
  logic [7:0][8:0]     rc_done_cells;

  // Partition to host receive register
  logic [7:0]          hrx_valid;
  logic [7:0][127:0]   hrx_data;
  logic [7:0]          hrx_sop;
  logic [7:0]          hrx_eop;
  logic [7:0][15:0]    hrx_bv;
  logic [7:0]          hrx_err;

  // Partition and column to the shared units
  logic [7:0]          wd_rec_valid;
  logic [7:0][2:0]     wd_rec_queue;
  logic [7:0][15:0]    wd_rec_duration;
  logic [7:0][7:0]     wd_storm;
  logic [7:0]          done_valid;
  logic [7:0][2:0]     done_queue;
  logic [7:0][8:0]     done_cells;
  logic [7:0][8:0]     done_packets;
  logic [7:0][8:0]     free_cells;
  logic [7:0][15:0]    dropped_cells;

  // Shared units to the column
  logic [7:0]          drain_valid;
  logic [7:0][2:0]     drain_queue;

  // Shared unit side of the pipelines
  logic [7:0]          centre_rec_valid;
  logic [7:0][2:0]     centre_rec_queue;
  logic [7:0][15:0]    centre_rec_duration;
  logic [7:0][7:0]     centre_storm;
  logic [7:0]          column_leave_valid;
  logic [7:0][2:0]     column_leave_queue;
  logic [7:0]          centre_leave_valid;
  logic [7:0][2:0]     centre_leave_queue;
  logic [7:0]          centre_done_valid;
  logic [7:0][2:0]     centre_done_queue;
  logic [7:0][8:0]     centre_done_cells;
  logic [7:0][8:0]     centre_done_packets;
  logic [7:0]          centre_drain_valid;
  logic [2:0]          centre_drain_queue;

  // Shared units
  logic [63:0]         storm;
  logic [63:0]         drain_mask;
  logic [7:0]          port_busy;
  logic                history_read_enable;
  logic [6:0]          history_read_address;
  logic [63:0]         history_read_data;
  logic [63:0][2:0]    slot_ptr;
  logic [63:0]         slot_full;
  logic                victim_valid;
  logic [5:0]          victim_queue;

  logic                reclaim_enable;
  logic                storm_irq_enable;
  logic                reclaim_irq_enable;
  logic                irq_clear;
  logic                start_irq_enable;
  logic                start_clear;
  logic                storm_started;
  logic                storm_pending;
  logic                reclaim_done;
  logic [15:0]         reclaim_count;
  logic                last_valid;
  logic [2:0]          last_port;
  logic [2:0]          last_queue;
  logic [8:0]          last_cells;
  logic [8:0]          last_packets;

  // Register ring between the nodes
  logic [8:0]          ring_valid;
  logic [8:0][15:0]    ring_data;

  // Select the scan clock at each tree root
  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_tree_clk)
  );

  clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_tree_clk)
  );

  // In shift each port tree hangs on the core tree, so that a partition's
  // port, core and ring pins take the scan clock together
  for (genvar n = 0; n < 8; n++) begin : g_port_clock
    clock_mux u_clock_mux (
      .func_clk  (port_clk_pin[n]),
      .scan_clk  (core_tree_clk),
      .test_mode (test_mode),
      .clk_out   (port_clk[n])
    );
  end

  // Synchronize the top's resets
  // The partitions take the raw reset pins and synchronize them themselves.
  reset_sync u_core_reset (
    .clk       (core_tree_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_tree_clk),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_sync_n)
  );

  // Reset the ring side of the register crossings with the core, so that
  // a ring reset alone keeps the register values.
  reset_sync u_core_ring_reset (
    .clk       (ring_tree_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_ring_n)
  );

  // Tie off the top's own chains until scan insertion
  assign scan_out[7:0] = '0;

  // Transmit columns
  tx_column u_col0 (
    .core_clk          (core_tree_clk),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .host_valid        (host_tx_valid[0]),
    .host_ready        (host_tx_ready[0]),
    .host_data         (host_tx_data[0]),
    .host_last         (host_tx_last[0]),
    .host_queue        (host_tx_queue[0]),
    .host_bytes        (host_tx_bytes[0]),
    .cell_valid        (cell_valid[0]),
    .cell_data         (cell_data[0]),
    .cell_half         (cell_half[0]),
    .cell_sop          (cell_sop[0]),
    .cell_eop          (cell_eop[0]),
    .cell_bytes        (cell_bytes[0]),
    .cell_credit       (cell_credit[0]),
    .qm_enq_valid      (qm_enq_valid[0]),
    .qm_enq_drain      (qm_enq_drain[0]),
    .qm_enq_queue      (qm_enq_queue[0]),
    .qm_enq_cell       (qm_enq_cell[0]),
    .qm_enq_eop        (qm_enq_eop[0]),
    .qm_enq_bytes      (qm_enq_bytes[0]),
    .qm_rpt_valid      (qm_rpt_valid[0]),
    .qm_rpt_queue      (qm_rpt_queue[0]),
    .qm_rpt_tag        (qm_rpt_tag[0]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[0]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[0]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[0]),
    .qm_rpt_cells      (qm_rpt_cells[0]),
    .qm_cmd_valid      (qm_cmd_valid[0]),
    .qm_cmd_op         (qm_cmd_op[0]),
    .qm_cmd_queue      (qm_cmd_queue[0]),
    .qm_cmd_tag        (qm_cmd_tag[0]),
    .qm_cmd_head       (qm_cmd_head[0]),
    .qm_cmd_cell       (qm_cmd_cell[0]),
    .qm_cmd_next       (qm_cmd_next[0]),
    .qm_cmd_eop        (qm_cmd_eop[0]),
    .qm_cmd_bytes      (qm_cmd_bytes[0]),
    .rc_done_valid     (rc_done_valid[0]),
    .rc_done_queue     (rc_done_queue[0]),
    .rc_done_cells     (rc_done_cells[0]),
    .rc_leave_valid    (rc_leave_valid[0]),
    .rc_leave_queue    (rc_leave_queue[0]),
    .drain_valid       (drain_valid[0]),
    .drain_queue       (drain_queue[0]),
    .done_valid        (done_valid[0]),
    .done_queue        (done_queue[0]),
    .done_cells        (done_cells[0]),
    .done_packets      (done_packets[0]),
    .leave_valid       (column_leave_valid[0]),
    .leave_queue       (column_leave_queue[0]),
    .free_cells        (free_cells[0]),
    .dropped_cells     (dropped_cells[0])
  );

  tx_column u_col1 (
    .core_clk          (core_tree_clk),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .host_valid        (host_tx_valid[1]),
    .host_ready        (host_tx_ready[1]),
    .host_data         (host_tx_data[1]),
    .host_last         (host_tx_last[1]),
    .host_queue        (host_tx_queue[1]),
    .host_bytes        (host_tx_bytes[1]),
    .cell_valid        (cell_valid[1]),
    .cell_data         (cell_data[1]),
    .cell_half         (cell_half[1]),
    .cell_sop          (cell_sop[1]),
    .cell_eop          (cell_eop[1]),
    .cell_bytes        (cell_bytes[1]),
    .cell_credit       (cell_credit[1]),
    .qm_enq_valid      (qm_enq_valid[1]),
    .qm_enq_drain      (qm_enq_drain[1]),
    .qm_enq_queue      (qm_enq_queue[1]),
    .qm_enq_cell       (qm_enq_cell[1]),
    .qm_enq_eop        (qm_enq_eop[1]),
    .qm_enq_bytes      (qm_enq_bytes[1]),
    .qm_rpt_valid      (qm_rpt_valid[1]),
    .qm_rpt_queue      (qm_rpt_queue[1]),
    .qm_rpt_tag        (qm_rpt_tag[1]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[1]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[1]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[1]),
    .qm_rpt_cells      (qm_rpt_cells[1]),
    .qm_cmd_valid      (qm_cmd_valid[1]),
    .qm_cmd_op         (qm_cmd_op[1]),
    .qm_cmd_queue      (qm_cmd_queue[1]),
    .qm_cmd_tag        (qm_cmd_tag[1]),
    .qm_cmd_head       (qm_cmd_head[1]),
    .qm_cmd_cell       (qm_cmd_cell[1]),
    .qm_cmd_next       (qm_cmd_next[1]),
    .qm_cmd_eop        (qm_cmd_eop[1]),
    .qm_cmd_bytes      (qm_cmd_bytes[1]),
    .rc_done_valid     (rc_done_valid[1]),
    .rc_done_queue     (rc_done_queue[1]),
    .rc_done_cells     (rc_done_cells[1]),
    .rc_leave_valid    (rc_leave_valid[1]),
    .rc_leave_queue    (rc_leave_queue[1]),
    .drain_valid       (drain_valid[1]),
    .drain_queue       (drain_queue[1]),
    .done_valid        (done_valid[1]),
    .done_queue        (done_queue[1]),
    .done_cells        (done_cells[1]),
    .done_packets      (done_packets[1]),
    .leave_valid       (column_leave_valid[1]),
    .leave_queue       (column_leave_queue[1]),
    .free_cells        (free_cells[1]),
    .dropped_cells     (dropped_cells[1])
  );

  tx_column u_col2 (
    .core_clk          (core_tree_clk),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .host_valid        (host_tx_valid[2]),
    .host_ready        (host_tx_ready[2]),
    .host_data         (host_tx_data[2]),
    .host_last         (host_tx_last[2]),
    .host_queue        (host_tx_queue[2]),
    .host_bytes        (host_tx_bytes[2]),
    .cell_valid        (cell_valid[2]),
    .cell_data         (cell_data[2]),
    .cell_half         (cell_half[2]),
    .cell_sop          (cell_sop[2]),
    .cell_eop          (cell_eop[2]),
    .cell_bytes        (cell_bytes[2]),
    .cell_credit       (cell_credit[2]),
    .qm_enq_valid      (qm_enq_valid[2]),
    .qm_enq_drain      (qm_enq_drain[2]),
    .qm_enq_queue      (qm_enq_queue[2]),
    .qm_enq_cell       (qm_enq_cell[2]),
    .qm_enq_eop        (qm_enq_eop[2]),
    .qm_enq_bytes      (qm_enq_bytes[2]),
    .qm_rpt_valid      (qm_rpt_valid[2]),
    .qm_rpt_queue      (qm_rpt_queue[2]),
    .qm_rpt_tag        (qm_rpt_tag[2]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[2]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[2]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[2]),
    .qm_rpt_cells      (qm_rpt_cells[2]),
    .qm_cmd_valid      (qm_cmd_valid[2]),
    .qm_cmd_op         (qm_cmd_op[2]),
    .qm_cmd_queue      (qm_cmd_queue[2]),
    .qm_cmd_tag        (qm_cmd_tag[2]),
    .qm_cmd_head       (qm_cmd_head[2]),
    .qm_cmd_cell       (qm_cmd_cell[2]),
    .qm_cmd_next       (qm_cmd_next[2]),
    .qm_cmd_eop        (qm_cmd_eop[2]),
    .qm_cmd_bytes      (qm_cmd_bytes[2]),
    .rc_done_valid     (rc_done_valid[2]),
    .rc_done_queue     (rc_done_queue[2]),
    .rc_done_cells     (rc_done_cells[2]),
    .rc_leave_valid    (rc_leave_valid[2]),
    .rc_leave_queue    (rc_leave_queue[2]),
    .drain_valid       (drain_valid[2]),
    .drain_queue       (drain_queue[2]),
    .done_valid        (done_valid[2]),
    .done_queue        (done_queue[2]),
    .done_cells        (done_cells[2]),
    .done_packets      (done_packets[2]),
    .leave_valid       (column_leave_valid[2]),
    .leave_queue       (column_leave_queue[2]),
    .free_cells        (free_cells[2]),
    .dropped_cells     (dropped_cells[2])
  );

  tx_column u_col3 (
    .core_clk          (core_tree_clk),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .host_valid        (host_tx_valid[3]),
    .host_ready        (host_tx_ready[3]),
    .host_data         (host_tx_data[3]),
    .host_last         (host_tx_last[3]),
    .host_queue        (host_tx_queue[3]),
    .host_bytes        (host_tx_bytes[3]),
    .cell_valid        (cell_valid[3]),
    .cell_data         (cell_data[3]),
    .cell_half         (cell_half[3]),
    .cell_sop          (cell_sop[3]),
    .cell_eop          (cell_eop[3]),
    .cell_bytes        (cell_bytes[3]),
    .cell_credit       (cell_credit[3]),
    .qm_enq_valid      (qm_enq_valid[3]),
    .qm_enq_drain      (qm_enq_drain[3]),
    .qm_enq_queue      (qm_enq_queue[3]),
    .qm_enq_cell       (qm_enq_cell[3]),
    .qm_enq_eop        (qm_enq_eop[3]),
    .qm_enq_bytes      (qm_enq_bytes[3]),
    .qm_rpt_valid      (qm_rpt_valid[3]),
    .qm_rpt_queue      (qm_rpt_queue[3]),
    .qm_rpt_tag        (qm_rpt_tag[3]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[3]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[3]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[3]),
    .qm_rpt_cells      (qm_rpt_cells[3]),
    .qm_cmd_valid      (qm_cmd_valid[3]),
    .qm_cmd_op         (qm_cmd_op[3]),
    .qm_cmd_queue      (qm_cmd_queue[3]),
    .qm_cmd_tag        (qm_cmd_tag[3]),
    .qm_cmd_head       (qm_cmd_head[3]),
    .qm_cmd_cell       (qm_cmd_cell[3]),
    .qm_cmd_next       (qm_cmd_next[3]),
    .qm_cmd_eop        (qm_cmd_eop[3]),
    .qm_cmd_bytes      (qm_cmd_bytes[3]),
    .rc_done_valid     (rc_done_valid[3]),
    .rc_done_queue     (rc_done_queue[3]),
    .rc_done_cells     (rc_done_cells[3]),
    .rc_leave_valid    (rc_leave_valid[3]),
    .rc_leave_queue    (rc_leave_queue[3]),
    .drain_valid       (drain_valid[3]),
    .drain_queue       (drain_queue[3]),
    .done_valid        (done_valid[3]),
    .done_queue        (done_queue[3]),
    .done_cells        (done_cells[3]),
    .done_packets      (done_packets[3]),
    .leave_valid       (column_leave_valid[3]),
    .leave_queue       (column_leave_queue[3]),
    .free_cells        (free_cells[3]),
    .dropped_cells     (dropped_cells[3])
  );

  tx_column u_col4 (
    .core_clk          (core_tree_clk),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .host_valid        (host_tx_valid[4]),
    .host_ready        (host_tx_ready[4]),
    .host_data         (host_tx_data[4]),
    .host_last         (host_tx_last[4]),
    .host_queue        (host_tx_queue[4]),
    .host_bytes        (host_tx_bytes[4]),
    .cell_valid        (cell_valid[4]),
    .cell_data         (cell_data[4]),
    .cell_half         (cell_half[4]),
    .cell_sop          (cell_sop[4]),
    .cell_eop          (cell_eop[4]),
    .cell_bytes        (cell_bytes[4]),
    .cell_credit       (cell_credit[4]),
    .qm_enq_valid      (qm_enq_valid[4]),
    .qm_enq_drain      (qm_enq_drain[4]),
    .qm_enq_queue      (qm_enq_queue[4]),
    .qm_enq_cell       (qm_enq_cell[4]),
    .qm_enq_eop        (qm_enq_eop[4]),
    .qm_enq_bytes      (qm_enq_bytes[4]),
    .qm_rpt_valid      (qm_rpt_valid[4]),
    .qm_rpt_queue      (qm_rpt_queue[4]),
    .qm_rpt_tag        (qm_rpt_tag[4]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[4]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[4]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[4]),
    .qm_rpt_cells      (qm_rpt_cells[4]),
    .qm_cmd_valid      (qm_cmd_valid[4]),
    .qm_cmd_op         (qm_cmd_op[4]),
    .qm_cmd_queue      (qm_cmd_queue[4]),
    .qm_cmd_tag        (qm_cmd_tag[4]),
    .qm_cmd_head       (qm_cmd_head[4]),
    .qm_cmd_cell       (qm_cmd_cell[4]),
    .qm_cmd_next       (qm_cmd_next[4]),
    .qm_cmd_eop        (qm_cmd_eop[4]),
    .qm_cmd_bytes      (qm_cmd_bytes[4]),
    .rc_done_valid     (rc_done_valid[4]),
    .rc_done_queue     (rc_done_queue[4]),
    .rc_done_cells     (rc_done_cells[4]),
    .rc_leave_valid    (rc_leave_valid[4]),
    .rc_leave_queue    (rc_leave_queue[4]),
    .drain_valid       (drain_valid[4]),
    .drain_queue       (drain_queue[4]),
    .done_valid        (done_valid[4]),
    .done_queue        (done_queue[4]),
    .done_cells        (done_cells[4]),
    .done_packets      (done_packets[4]),
    .leave_valid       (column_leave_valid[4]),
    .leave_queue       (column_leave_queue[4]),
    .free_cells        (free_cells[4]),
    .dropped_cells     (dropped_cells[4])
  );

  tx_column u_col5 (
    .core_clk          (core_tree_clk),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .host_valid        (host_tx_valid[5]),
    .host_ready        (host_tx_ready[5]),
    .host_data         (host_tx_data[5]),
    .host_last         (host_tx_last[5]),
    .host_queue        (host_tx_queue[5]),
    .host_bytes        (host_tx_bytes[5]),
    .cell_valid        (cell_valid[5]),
    .cell_data         (cell_data[5]),
    .cell_half         (cell_half[5]),
    .cell_sop          (cell_sop[5]),
    .cell_eop          (cell_eop[5]),
    .cell_bytes        (cell_bytes[5]),
    .cell_credit       (cell_credit[5]),
    .qm_enq_valid      (qm_enq_valid[5]),
    .qm_enq_drain      (qm_enq_drain[5]),
    .qm_enq_queue      (qm_enq_queue[5]),
    .qm_enq_cell       (qm_enq_cell[5]),
    .qm_enq_eop        (qm_enq_eop[5]),
    .qm_enq_bytes      (qm_enq_bytes[5]),
    .qm_rpt_valid      (qm_rpt_valid[5]),
    .qm_rpt_queue      (qm_rpt_queue[5]),
    .qm_rpt_tag        (qm_rpt_tag[5]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[5]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[5]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[5]),
    .qm_rpt_cells      (qm_rpt_cells[5]),
    .qm_cmd_valid      (qm_cmd_valid[5]),
    .qm_cmd_op         (qm_cmd_op[5]),
    .qm_cmd_queue      (qm_cmd_queue[5]),
    .qm_cmd_tag        (qm_cmd_tag[5]),
    .qm_cmd_head       (qm_cmd_head[5]),
    .qm_cmd_cell       (qm_cmd_cell[5]),
    .qm_cmd_next       (qm_cmd_next[5]),
    .qm_cmd_eop        (qm_cmd_eop[5]),
    .qm_cmd_bytes      (qm_cmd_bytes[5]),
    .rc_done_valid     (rc_done_valid[5]),
    .rc_done_queue     (rc_done_queue[5]),
    .rc_done_cells     (rc_done_cells[5]),
    .rc_leave_valid    (rc_leave_valid[5]),
    .rc_leave_queue    (rc_leave_queue[5]),
    .drain_valid       (drain_valid[5]),
    .drain_queue       (drain_queue[5]),
    .done_valid        (done_valid[5]),
    .done_queue        (done_queue[5]),
    .done_cells        (done_cells[5]),
    .done_packets      (done_packets[5]),
    .leave_valid       (column_leave_valid[5]),
    .leave_queue       (column_leave_queue[5]),
    .free_cells        (free_cells[5]),
    .dropped_cells     (dropped_cells[5])
  );

  tx_column u_col6 (
    .core_clk          (core_tree_clk),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .host_valid        (host_tx_valid[6]),
    .host_ready        (host_tx_ready[6]),
    .host_data         (host_tx_data[6]),
    .host_last         (host_tx_last[6]),
    .host_queue        (host_tx_queue[6]),
    .host_bytes        (host_tx_bytes[6]),
    .cell_valid        (cell_valid[6]),
    .cell_data         (cell_data[6]),
    .cell_half         (cell_half[6]),
    .cell_sop          (cell_sop[6]),
    .cell_eop          (cell_eop[6]),
    .cell_bytes        (cell_bytes[6]),
    .cell_credit       (cell_credit[6]),
    .qm_enq_valid      (qm_enq_valid[6]),
    .qm_enq_drain      (qm_enq_drain[6]),
    .qm_enq_queue      (qm_enq_queue[6]),
    .qm_enq_cell       (qm_enq_cell[6]),
    .qm_enq_eop        (qm_enq_eop[6]),
    .qm_enq_bytes      (qm_enq_bytes[6]),
    .qm_rpt_valid      (qm_rpt_valid[6]),
    .qm_rpt_queue      (qm_rpt_queue[6]),
    .qm_rpt_tag        (qm_rpt_tag[6]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[6]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[6]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[6]),
    .qm_rpt_cells      (qm_rpt_cells[6]),
    .qm_cmd_valid      (qm_cmd_valid[6]),
    .qm_cmd_op         (qm_cmd_op[6]),
    .qm_cmd_queue      (qm_cmd_queue[6]),
    .qm_cmd_tag        (qm_cmd_tag[6]),
    .qm_cmd_head       (qm_cmd_head[6]),
    .qm_cmd_cell       (qm_cmd_cell[6]),
    .qm_cmd_next       (qm_cmd_next[6]),
    .qm_cmd_eop        (qm_cmd_eop[6]),
    .qm_cmd_bytes      (qm_cmd_bytes[6]),
    .rc_done_valid     (rc_done_valid[6]),
    .rc_done_queue     (rc_done_queue[6]),
    .rc_done_cells     (rc_done_cells[6]),
    .rc_leave_valid    (rc_leave_valid[6]),
    .rc_leave_queue    (rc_leave_queue[6]),
    .drain_valid       (drain_valid[6]),
    .drain_queue       (drain_queue[6]),
    .done_valid        (done_valid[6]),
    .done_queue        (done_queue[6]),
    .done_cells        (done_cells[6]),
    .done_packets      (done_packets[6]),
    .leave_valid       (column_leave_valid[6]),
    .leave_queue       (column_leave_queue[6]),
    .free_cells        (free_cells[6]),
    .dropped_cells     (dropped_cells[6])
  );

  tx_column u_col7 (
    .core_clk          (core_tree_clk),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .host_valid        (host_tx_valid[7]),
    .host_ready        (host_tx_ready[7]),
    .host_data         (host_tx_data[7]),
    .host_last         (host_tx_last[7]),
    .host_queue        (host_tx_queue[7]),
    .host_bytes        (host_tx_bytes[7]),
    .cell_valid        (cell_valid[7]),
    .cell_data         (cell_data[7]),
    .cell_half         (cell_half[7]),
    .cell_sop          (cell_sop[7]),
    .cell_eop          (cell_eop[7]),
    .cell_bytes        (cell_bytes[7]),
    .cell_credit       (cell_credit[7]),
    .qm_enq_valid      (qm_enq_valid[7]),
    .qm_enq_drain      (qm_enq_drain[7]),
    .qm_enq_queue      (qm_enq_queue[7]),
    .qm_enq_cell       (qm_enq_cell[7]),
    .qm_enq_eop        (qm_enq_eop[7]),
    .qm_enq_bytes      (qm_enq_bytes[7]),
    .qm_rpt_valid      (qm_rpt_valid[7]),
    .qm_rpt_queue      (qm_rpt_queue[7]),
    .qm_rpt_tag        (qm_rpt_tag[7]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[7]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[7]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[7]),
    .qm_rpt_cells      (qm_rpt_cells[7]),
    .qm_cmd_valid      (qm_cmd_valid[7]),
    .qm_cmd_op         (qm_cmd_op[7]),
    .qm_cmd_queue      (qm_cmd_queue[7]),
    .qm_cmd_tag        (qm_cmd_tag[7]),
    .qm_cmd_head       (qm_cmd_head[7]),
    .qm_cmd_cell       (qm_cmd_cell[7]),
    .qm_cmd_next       (qm_cmd_next[7]),
    .qm_cmd_eop        (qm_cmd_eop[7]),
    .qm_cmd_bytes      (qm_cmd_bytes[7]),
    .rc_done_valid     (rc_done_valid[7]),
    .rc_done_queue     (rc_done_queue[7]),
    .rc_done_cells     (rc_done_cells[7]),
    .rc_leave_valid    (rc_leave_valid[7]),
    .rc_leave_queue    (rc_leave_queue[7]),
    .drain_valid       (drain_valid[7]),
    .drain_queue       (drain_queue[7]),
    .done_valid        (done_valid[7]),
    .done_queue        (done_queue[7]),
    .done_cells        (done_cells[7]),
    .done_packets      (done_packets[7]),
    .leave_valid       (column_leave_valid[7]),
    .leave_queue       (column_leave_queue[7]),
    .free_cells        (free_cells[7]),
    .dropped_cells     (dropped_cells[7])
  );

  // Partitions, chained on the ring from west to east
  mesquite_port u_port0 (
    .core_clk          (core_tree_clk),
    .port_clk          (port_clk[0]),
    .ring_clk          (ring_tree_clk),
    .rst_core_n        (rst_core_n),
    .rst_port_n        (rst_port_pin_n[0]),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[8 +: 4]),
    .scan_out          (scan_out[8 +: 4]),
    .cell_valid        (cell_valid[0]),
    .cell_data         (cell_data[0]),
    .cell_half         (cell_half[0]),
    .cell_sop          (cell_sop[0]),
    .cell_eop          (cell_eop[0]),
    .cell_bytes        (cell_bytes[0]),
    .cell_credit       (cell_credit[0]),
    .qm_enq_valid      (qm_enq_valid[0]),
    .qm_enq_drain      (qm_enq_drain[0]),
    .qm_enq_queue      (qm_enq_queue[0]),
    .qm_enq_cell       (qm_enq_cell[0]),
    .qm_enq_eop        (qm_enq_eop[0]),
    .qm_enq_bytes      (qm_enq_bytes[0]),
    .qm_rpt_valid      (qm_rpt_valid[0]),
    .qm_rpt_queue      (qm_rpt_queue[0]),
    .qm_rpt_tag        (qm_rpt_tag[0]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[0]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[0]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[0]),
    .qm_rpt_cells      (qm_rpt_cells[0]),
    .qm_cmd_valid      (qm_cmd_valid[0]),
    .qm_cmd_op         (qm_cmd_op[0]),
    .qm_cmd_queue      (qm_cmd_queue[0]),
    .qm_cmd_tag        (qm_cmd_tag[0]),
    .qm_cmd_head       (qm_cmd_head[0]),
    .qm_cmd_cell       (qm_cmd_cell[0]),
    .qm_cmd_next       (qm_cmd_next[0]),
    .qm_cmd_eop        (qm_cmd_eop[0]),
    .qm_cmd_bytes      (qm_cmd_bytes[0]),
    .rc_leave_valid    (rc_leave_valid[0]),
    .rc_leave_queue    (rc_leave_queue[0]),
    .rc_done_valid     (rc_done_valid[0]),
    .rc_done_queue     (rc_done_queue[0]),
    .rc_done_cells     (rc_done_cells[0]),
    .hrx_valid         (hrx_valid[0]),
    .hrx_data          (hrx_data[0]),
    .hrx_sop           (hrx_sop[0]),
    .hrx_eop           (hrx_eop[0]),
    .hrx_bv            (hrx_bv[0]),
    .hrx_err           (hrx_err[0]),
    .wd_rec_valid      (wd_rec_valid[0]),
    .wd_rec_queue      (wd_rec_queue[0]),
    .wd_rec_duration   (wd_rec_duration[0]),
    .wd_storm          (wd_storm[0]),
    .mac_tx_valid      (mac_tx_valid[0]),
    .mac_tx_ready      (mac_tx_ready[0]),
    .mac_tx_data       (mac_tx_data[0]),
    .mac_tx_sop        (mac_tx_sop[0]),
    .mac_tx_eop        (mac_tx_eop[0]),
    .mac_tx_bv         (mac_tx_bv[0]),
    .mac_tx_err        (mac_tx_err[0]),
    .mac_rx_valid      (mac_rx_valid[0]),
    .mac_rx_data       (mac_rx_data[0]),
    .mac_rx_sop        (mac_rx_sop[0]),
    .mac_rx_eop        (mac_rx_eop[0]),
    .mac_rx_bv         (mac_rx_bv[0]),
    .mac_rx_err        (mac_rx_err[0]),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_data      (ring_data[0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_data     (ring_data[1])
  );

  mesquite_port u_port1 (
    .core_clk          (core_tree_clk),
    .port_clk          (port_clk[1]),
    .ring_clk          (ring_tree_clk),
    .rst_core_n        (rst_core_n),
    .rst_port_n        (rst_port_pin_n[1]),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[12 +: 4]),
    .scan_out          (scan_out[12 +: 4]),
    .cell_valid        (cell_valid[1]),
    .cell_data         (cell_data[1]),
    .cell_half         (cell_half[1]),
    .cell_sop          (cell_sop[1]),
    .cell_eop          (cell_eop[1]),
    .cell_bytes        (cell_bytes[1]),
    .cell_credit       (cell_credit[1]),
    .qm_enq_valid      (qm_enq_valid[1]),
    .qm_enq_drain      (qm_enq_drain[1]),
    .qm_enq_queue      (qm_enq_queue[1]),
    .qm_enq_cell       (qm_enq_cell[1]),
    .qm_enq_eop        (qm_enq_eop[1]),
    .qm_enq_bytes      (qm_enq_bytes[1]),
    .qm_rpt_valid      (qm_rpt_valid[1]),
    .qm_rpt_queue      (qm_rpt_queue[1]),
    .qm_rpt_tag        (qm_rpt_tag[1]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[1]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[1]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[1]),
    .qm_rpt_cells      (qm_rpt_cells[1]),
    .qm_cmd_valid      (qm_cmd_valid[1]),
    .qm_cmd_op         (qm_cmd_op[1]),
    .qm_cmd_queue      (qm_cmd_queue[1]),
    .qm_cmd_tag        (qm_cmd_tag[1]),
    .qm_cmd_head       (qm_cmd_head[1]),
    .qm_cmd_cell       (qm_cmd_cell[1]),
    .qm_cmd_next       (qm_cmd_next[1]),
    .qm_cmd_eop        (qm_cmd_eop[1]),
    .qm_cmd_bytes      (qm_cmd_bytes[1]),
    .rc_leave_valid    (rc_leave_valid[1]),
    .rc_leave_queue    (rc_leave_queue[1]),
    .rc_done_valid     (rc_done_valid[1]),
    .rc_done_queue     (rc_done_queue[1]),
    .rc_done_cells     (rc_done_cells[1]),
    .hrx_valid         (hrx_valid[1]),
    .hrx_data          (hrx_data[1]),
    .hrx_sop           (hrx_sop[1]),
    .hrx_eop           (hrx_eop[1]),
    .hrx_bv            (hrx_bv[1]),
    .hrx_err           (hrx_err[1]),
    .wd_rec_valid      (wd_rec_valid[1]),
    .wd_rec_queue      (wd_rec_queue[1]),
    .wd_rec_duration   (wd_rec_duration[1]),
    .wd_storm          (wd_storm[1]),
    .mac_tx_valid      (mac_tx_valid[1]),
    .mac_tx_ready      (mac_tx_ready[1]),
    .mac_tx_data       (mac_tx_data[1]),
    .mac_tx_sop        (mac_tx_sop[1]),
    .mac_tx_eop        (mac_tx_eop[1]),
    .mac_tx_bv         (mac_tx_bv[1]),
    .mac_tx_err        (mac_tx_err[1]),
    .mac_rx_valid      (mac_rx_valid[1]),
    .mac_rx_data       (mac_rx_data[1]),
    .mac_rx_sop        (mac_rx_sop[1]),
    .mac_rx_eop        (mac_rx_eop[1]),
    .mac_rx_bv         (mac_rx_bv[1]),
    .mac_rx_err        (mac_rx_err[1]),
    .ring_in_valid     (ring_valid[1]),
    .ring_in_data      (ring_data[1]),
    .ring_out_valid    (ring_valid[2]),
    .ring_out_data     (ring_data[2])
  );

  mesquite_port u_port2 (
    .core_clk          (core_tree_clk),
    .port_clk          (port_clk[2]),
    .ring_clk          (ring_tree_clk),
    .rst_core_n        (rst_core_n),
    .rst_port_n        (rst_port_pin_n[2]),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[16 +: 4]),
    .scan_out          (scan_out[16 +: 4]),
    .cell_valid        (cell_valid[2]),
    .cell_data         (cell_data[2]),
    .cell_half         (cell_half[2]),
    .cell_sop          (cell_sop[2]),
    .cell_eop          (cell_eop[2]),
    .cell_bytes        (cell_bytes[2]),
    .cell_credit       (cell_credit[2]),
    .qm_enq_valid      (qm_enq_valid[2]),
    .qm_enq_drain      (qm_enq_drain[2]),
    .qm_enq_queue      (qm_enq_queue[2]),
    .qm_enq_cell       (qm_enq_cell[2]),
    .qm_enq_eop        (qm_enq_eop[2]),
    .qm_enq_bytes      (qm_enq_bytes[2]),
    .qm_rpt_valid      (qm_rpt_valid[2]),
    .qm_rpt_queue      (qm_rpt_queue[2]),
    .qm_rpt_tag        (qm_rpt_tag[2]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[2]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[2]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[2]),
    .qm_rpt_cells      (qm_rpt_cells[2]),
    .qm_cmd_valid      (qm_cmd_valid[2]),
    .qm_cmd_op         (qm_cmd_op[2]),
    .qm_cmd_queue      (qm_cmd_queue[2]),
    .qm_cmd_tag        (qm_cmd_tag[2]),
    .qm_cmd_head       (qm_cmd_head[2]),
    .qm_cmd_cell       (qm_cmd_cell[2]),
    .qm_cmd_next       (qm_cmd_next[2]),
    .qm_cmd_eop        (qm_cmd_eop[2]),
    .qm_cmd_bytes      (qm_cmd_bytes[2]),
    .rc_leave_valid    (rc_leave_valid[2]),
    .rc_leave_queue    (rc_leave_queue[2]),
    .rc_done_valid     (rc_done_valid[2]),
    .rc_done_queue     (rc_done_queue[2]),
    .rc_done_cells     (rc_done_cells[2]),
    .hrx_valid         (hrx_valid[2]),
    .hrx_data          (hrx_data[2]),
    .hrx_sop           (hrx_sop[2]),
    .hrx_eop           (hrx_eop[2]),
    .hrx_bv            (hrx_bv[2]),
    .hrx_err           (hrx_err[2]),
    .wd_rec_valid      (wd_rec_valid[2]),
    .wd_rec_queue      (wd_rec_queue[2]),
    .wd_rec_duration   (wd_rec_duration[2]),
    .wd_storm          (wd_storm[2]),
    .mac_tx_valid      (mac_tx_valid[2]),
    .mac_tx_ready      (mac_tx_ready[2]),
    .mac_tx_data       (mac_tx_data[2]),
    .mac_tx_sop        (mac_tx_sop[2]),
    .mac_tx_eop        (mac_tx_eop[2]),
    .mac_tx_bv         (mac_tx_bv[2]),
    .mac_tx_err        (mac_tx_err[2]),
    .mac_rx_valid      (mac_rx_valid[2]),
    .mac_rx_data       (mac_rx_data[2]),
    .mac_rx_sop        (mac_rx_sop[2]),
    .mac_rx_eop        (mac_rx_eop[2]),
    .mac_rx_bv         (mac_rx_bv[2]),
    .mac_rx_err        (mac_rx_err[2]),
    .ring_in_valid     (ring_valid[2]),
    .ring_in_data      (ring_data[2]),
    .ring_out_valid    (ring_valid[3]),
    .ring_out_data     (ring_data[3])
  );

  mesquite_port u_port3 (
    .core_clk          (core_tree_clk),
    .port_clk          (port_clk[3]),
    .ring_clk          (ring_tree_clk),
    .rst_core_n        (rst_core_n),
    .rst_port_n        (rst_port_pin_n[3]),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[20 +: 4]),
    .scan_out          (scan_out[20 +: 4]),
    .cell_valid        (cell_valid[3]),
    .cell_data         (cell_data[3]),
    .cell_half         (cell_half[3]),
    .cell_sop          (cell_sop[3]),
    .cell_eop          (cell_eop[3]),
    .cell_bytes        (cell_bytes[3]),
    .cell_credit       (cell_credit[3]),
    .qm_enq_valid      (qm_enq_valid[3]),
    .qm_enq_drain      (qm_enq_drain[3]),
    .qm_enq_queue      (qm_enq_queue[3]),
    .qm_enq_cell       (qm_enq_cell[3]),
    .qm_enq_eop        (qm_enq_eop[3]),
    .qm_enq_bytes      (qm_enq_bytes[3]),
    .qm_rpt_valid      (qm_rpt_valid[3]),
    .qm_rpt_queue      (qm_rpt_queue[3]),
    .qm_rpt_tag        (qm_rpt_tag[3]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[3]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[3]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[3]),
    .qm_rpt_cells      (qm_rpt_cells[3]),
    .qm_cmd_valid      (qm_cmd_valid[3]),
    .qm_cmd_op         (qm_cmd_op[3]),
    .qm_cmd_queue      (qm_cmd_queue[3]),
    .qm_cmd_tag        (qm_cmd_tag[3]),
    .qm_cmd_head       (qm_cmd_head[3]),
    .qm_cmd_cell       (qm_cmd_cell[3]),
    .qm_cmd_next       (qm_cmd_next[3]),
    .qm_cmd_eop        (qm_cmd_eop[3]),
    .qm_cmd_bytes      (qm_cmd_bytes[3]),
    .rc_leave_valid    (rc_leave_valid[3]),
    .rc_leave_queue    (rc_leave_queue[3]),
    .rc_done_valid     (rc_done_valid[3]),
    .rc_done_queue     (rc_done_queue[3]),
    .rc_done_cells     (rc_done_cells[3]),
    .hrx_valid         (hrx_valid[3]),
    .hrx_data          (hrx_data[3]),
    .hrx_sop           (hrx_sop[3]),
    .hrx_eop           (hrx_eop[3]),
    .hrx_bv            (hrx_bv[3]),
    .hrx_err           (hrx_err[3]),
    .wd_rec_valid      (wd_rec_valid[3]),
    .wd_rec_queue      (wd_rec_queue[3]),
    .wd_rec_duration   (wd_rec_duration[3]),
    .wd_storm          (wd_storm[3]),
    .mac_tx_valid      (mac_tx_valid[3]),
    .mac_tx_ready      (mac_tx_ready[3]),
    .mac_tx_data       (mac_tx_data[3]),
    .mac_tx_sop        (mac_tx_sop[3]),
    .mac_tx_eop        (mac_tx_eop[3]),
    .mac_tx_bv         (mac_tx_bv[3]),
    .mac_tx_err        (mac_tx_err[3]),
    .mac_rx_valid      (mac_rx_valid[3]),
    .mac_rx_data       (mac_rx_data[3]),
    .mac_rx_sop        (mac_rx_sop[3]),
    .mac_rx_eop        (mac_rx_eop[3]),
    .mac_rx_bv         (mac_rx_bv[3]),
    .mac_rx_err        (mac_rx_err[3]),
    .ring_in_valid     (ring_valid[3]),
    .ring_in_data      (ring_data[3]),
    .ring_out_valid    (ring_valid[4]),
    .ring_out_data     (ring_data[4])
  );

  mesquite_port u_port4 (
    .core_clk          (core_tree_clk),
    .port_clk          (port_clk[4]),
    .ring_clk          (ring_tree_clk),
    .rst_core_n        (rst_core_n),
    .rst_port_n        (rst_port_pin_n[4]),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[24 +: 4]),
    .scan_out          (scan_out[24 +: 4]),
    .cell_valid        (cell_valid[4]),
    .cell_data         (cell_data[4]),
    .cell_half         (cell_half[4]),
    .cell_sop          (cell_sop[4]),
    .cell_eop          (cell_eop[4]),
    .cell_bytes        (cell_bytes[4]),
    .cell_credit       (cell_credit[4]),
    .qm_enq_valid      (qm_enq_valid[4]),
    .qm_enq_drain      (qm_enq_drain[4]),
    .qm_enq_queue      (qm_enq_queue[4]),
    .qm_enq_cell       (qm_enq_cell[4]),
    .qm_enq_eop        (qm_enq_eop[4]),
    .qm_enq_bytes      (qm_enq_bytes[4]),
    .qm_rpt_valid      (qm_rpt_valid[4]),
    .qm_rpt_queue      (qm_rpt_queue[4]),
    .qm_rpt_tag        (qm_rpt_tag[4]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[4]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[4]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[4]),
    .qm_rpt_cells      (qm_rpt_cells[4]),
    .qm_cmd_valid      (qm_cmd_valid[4]),
    .qm_cmd_op         (qm_cmd_op[4]),
    .qm_cmd_queue      (qm_cmd_queue[4]),
    .qm_cmd_tag        (qm_cmd_tag[4]),
    .qm_cmd_head       (qm_cmd_head[4]),
    .qm_cmd_cell       (qm_cmd_cell[4]),
    .qm_cmd_next       (qm_cmd_next[4]),
    .qm_cmd_eop        (qm_cmd_eop[4]),
    .qm_cmd_bytes      (qm_cmd_bytes[4]),
    .rc_leave_valid    (rc_leave_valid[4]),
    .rc_leave_queue    (rc_leave_queue[4]),
    .rc_done_valid     (rc_done_valid[4]),
    .rc_done_queue     (rc_done_queue[4]),
    .rc_done_cells     (rc_done_cells[4]),
    .hrx_valid         (hrx_valid[4]),
    .hrx_data          (hrx_data[4]),
    .hrx_sop           (hrx_sop[4]),
    .hrx_eop           (hrx_eop[4]),
    .hrx_bv            (hrx_bv[4]),
    .hrx_err           (hrx_err[4]),
    .wd_rec_valid      (wd_rec_valid[4]),
    .wd_rec_queue      (wd_rec_queue[4]),
    .wd_rec_duration   (wd_rec_duration[4]),
    .wd_storm          (wd_storm[4]),
    .mac_tx_valid      (mac_tx_valid[4]),
    .mac_tx_ready      (mac_tx_ready[4]),
    .mac_tx_data       (mac_tx_data[4]),
    .mac_tx_sop        (mac_tx_sop[4]),
    .mac_tx_eop        (mac_tx_eop[4]),
    .mac_tx_bv         (mac_tx_bv[4]),
    .mac_tx_err        (mac_tx_err[4]),
    .mac_rx_valid      (mac_rx_valid[4]),
    .mac_rx_data       (mac_rx_data[4]),
    .mac_rx_sop        (mac_rx_sop[4]),
    .mac_rx_eop        (mac_rx_eop[4]),
    .mac_rx_bv         (mac_rx_bv[4]),
    .mac_rx_err        (mac_rx_err[4]),
    .ring_in_valid     (ring_valid[4]),
    .ring_in_data      (ring_data[4]),
    .ring_out_valid    (ring_valid[5]),
    .ring_out_data     (ring_data[5])
  );

  mesquite_port u_port5 (
    .core_clk          (core_tree_clk),
    .port_clk          (port_clk[5]),
    .ring_clk          (ring_tree_clk),
    .rst_core_n        (rst_core_n),
    .rst_port_n        (rst_port_pin_n[5]),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[28 +: 4]),
    .scan_out          (scan_out[28 +: 4]),
    .cell_valid        (cell_valid[5]),
    .cell_data         (cell_data[5]),
    .cell_half         (cell_half[5]),
    .cell_sop          (cell_sop[5]),
    .cell_eop          (cell_eop[5]),
    .cell_bytes        (cell_bytes[5]),
    .cell_credit       (cell_credit[5]),
    .qm_enq_valid      (qm_enq_valid[5]),
    .qm_enq_drain      (qm_enq_drain[5]),
    .qm_enq_queue      (qm_enq_queue[5]),
    .qm_enq_cell       (qm_enq_cell[5]),
    .qm_enq_eop        (qm_enq_eop[5]),
    .qm_enq_bytes      (qm_enq_bytes[5]),
    .qm_rpt_valid      (qm_rpt_valid[5]),
    .qm_rpt_queue      (qm_rpt_queue[5]),
    .qm_rpt_tag        (qm_rpt_tag[5]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[5]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[5]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[5]),
    .qm_rpt_cells      (qm_rpt_cells[5]),
    .qm_cmd_valid      (qm_cmd_valid[5]),
    .qm_cmd_op         (qm_cmd_op[5]),
    .qm_cmd_queue      (qm_cmd_queue[5]),
    .qm_cmd_tag        (qm_cmd_tag[5]),
    .qm_cmd_head       (qm_cmd_head[5]),
    .qm_cmd_cell       (qm_cmd_cell[5]),
    .qm_cmd_next       (qm_cmd_next[5]),
    .qm_cmd_eop        (qm_cmd_eop[5]),
    .qm_cmd_bytes      (qm_cmd_bytes[5]),
    .rc_leave_valid    (rc_leave_valid[5]),
    .rc_leave_queue    (rc_leave_queue[5]),
    .rc_done_valid     (rc_done_valid[5]),
    .rc_done_queue     (rc_done_queue[5]),
    .rc_done_cells     (rc_done_cells[5]),
    .hrx_valid         (hrx_valid[5]),
    .hrx_data          (hrx_data[5]),
    .hrx_sop           (hrx_sop[5]),
    .hrx_eop           (hrx_eop[5]),
    .hrx_bv            (hrx_bv[5]),
    .hrx_err           (hrx_err[5]),
    .wd_rec_valid      (wd_rec_valid[5]),
    .wd_rec_queue      (wd_rec_queue[5]),
    .wd_rec_duration   (wd_rec_duration[5]),
    .wd_storm          (wd_storm[5]),
    .mac_tx_valid      (mac_tx_valid[5]),
    .mac_tx_ready      (mac_tx_ready[5]),
    .mac_tx_data       (mac_tx_data[5]),
    .mac_tx_sop        (mac_tx_sop[5]),
    .mac_tx_eop        (mac_tx_eop[5]),
    .mac_tx_bv         (mac_tx_bv[5]),
    .mac_tx_err        (mac_tx_err[5]),
    .mac_rx_valid      (mac_rx_valid[5]),
    .mac_rx_data       (mac_rx_data[5]),
    .mac_rx_sop        (mac_rx_sop[5]),
    .mac_rx_eop        (mac_rx_eop[5]),
    .mac_rx_bv         (mac_rx_bv[5]),
    .mac_rx_err        (mac_rx_err[5]),
    .ring_in_valid     (ring_valid[5]),
    .ring_in_data      (ring_data[5]),
    .ring_out_valid    (ring_valid[6]),
    .ring_out_data     (ring_data[6])
  );

  mesquite_port u_port6 (
    .core_clk          (core_tree_clk),
    .port_clk          (port_clk[6]),
    .ring_clk          (ring_tree_clk),
    .rst_core_n        (rst_core_n),
    .rst_port_n        (rst_port_pin_n[6]),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[32 +: 4]),
    .scan_out          (scan_out[32 +: 4]),
    .cell_valid        (cell_valid[6]),
    .cell_data         (cell_data[6]),
    .cell_half         (cell_half[6]),
    .cell_sop          (cell_sop[6]),
    .cell_eop          (cell_eop[6]),
    .cell_bytes        (cell_bytes[6]),
    .cell_credit       (cell_credit[6]),
    .qm_enq_valid      (qm_enq_valid[6]),
    .qm_enq_drain      (qm_enq_drain[6]),
    .qm_enq_queue      (qm_enq_queue[6]),
    .qm_enq_cell       (qm_enq_cell[6]),
    .qm_enq_eop        (qm_enq_eop[6]),
    .qm_enq_bytes      (qm_enq_bytes[6]),
    .qm_rpt_valid      (qm_rpt_valid[6]),
    .qm_rpt_queue      (qm_rpt_queue[6]),
    .qm_rpt_tag        (qm_rpt_tag[6]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[6]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[6]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[6]),
    .qm_rpt_cells      (qm_rpt_cells[6]),
    .qm_cmd_valid      (qm_cmd_valid[6]),
    .qm_cmd_op         (qm_cmd_op[6]),
    .qm_cmd_queue      (qm_cmd_queue[6]),
    .qm_cmd_tag        (qm_cmd_tag[6]),
    .qm_cmd_head       (qm_cmd_head[6]),
    .qm_cmd_cell       (qm_cmd_cell[6]),
    .qm_cmd_next       (qm_cmd_next[6]),
    .qm_cmd_eop        (qm_cmd_eop[6]),
    .qm_cmd_bytes      (qm_cmd_bytes[6]),
    .rc_leave_valid    (rc_leave_valid[6]),
    .rc_leave_queue    (rc_leave_queue[6]),
    .rc_done_valid     (rc_done_valid[6]),
    .rc_done_queue     (rc_done_queue[6]),
    .rc_done_cells     (rc_done_cells[6]),
    .hrx_valid         (hrx_valid[6]),
    .hrx_data          (hrx_data[6]),
    .hrx_sop           (hrx_sop[6]),
    .hrx_eop           (hrx_eop[6]),
    .hrx_bv            (hrx_bv[6]),
    .hrx_err           (hrx_err[6]),
    .wd_rec_valid      (wd_rec_valid[6]),
    .wd_rec_queue      (wd_rec_queue[6]),
    .wd_rec_duration   (wd_rec_duration[6]),
    .wd_storm          (wd_storm[6]),
    .mac_tx_valid      (mac_tx_valid[6]),
    .mac_tx_ready      (mac_tx_ready[6]),
    .mac_tx_data       (mac_tx_data[6]),
    .mac_tx_sop        (mac_tx_sop[6]),
    .mac_tx_eop        (mac_tx_eop[6]),
    .mac_tx_bv         (mac_tx_bv[6]),
    .mac_tx_err        (mac_tx_err[6]),
    .mac_rx_valid      (mac_rx_valid[6]),
    .mac_rx_data       (mac_rx_data[6]),
    .mac_rx_sop        (mac_rx_sop[6]),
    .mac_rx_eop        (mac_rx_eop[6]),
    .mac_rx_bv         (mac_rx_bv[6]),
    .mac_rx_err        (mac_rx_err[6]),
    .ring_in_valid     (ring_valid[6]),
    .ring_in_data      (ring_data[6]),
    .ring_out_valid    (ring_valid[7]),
    .ring_out_data     (ring_data[7])
  );

  mesquite_port u_port7 (
    .core_clk          (core_tree_clk),
    .port_clk          (port_clk[7]),
    .ring_clk          (ring_tree_clk),
    .rst_core_n        (rst_core_n),
    .rst_port_n        (rst_port_pin_n[7]),
    .rst_ring_n        (rst_ring_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[36 +: 4]),
    .scan_out          (scan_out[36 +: 4]),
    .cell_valid        (cell_valid[7]),
    .cell_data         (cell_data[7]),
    .cell_half         (cell_half[7]),
    .cell_sop          (cell_sop[7]),
    .cell_eop          (cell_eop[7]),
    .cell_bytes        (cell_bytes[7]),
    .cell_credit       (cell_credit[7]),
    .qm_enq_valid      (qm_enq_valid[7]),
    .qm_enq_drain      (qm_enq_drain[7]),
    .qm_enq_queue      (qm_enq_queue[7]),
    .qm_enq_cell       (qm_enq_cell[7]),
    .qm_enq_eop        (qm_enq_eop[7]),
    .qm_enq_bytes      (qm_enq_bytes[7]),
    .qm_rpt_valid      (qm_rpt_valid[7]),
    .qm_rpt_queue      (qm_rpt_queue[7]),
    .qm_rpt_tag        (qm_rpt_tag[7]),
    .qm_rpt_next_cell  (qm_rpt_next_cell[7]),
    .qm_rpt_next_eop   (qm_rpt_next_eop[7]),
    .qm_rpt_next_bytes (qm_rpt_next_bytes[7]),
    .qm_rpt_cells      (qm_rpt_cells[7]),
    .qm_cmd_valid      (qm_cmd_valid[7]),
    .qm_cmd_op         (qm_cmd_op[7]),
    .qm_cmd_queue      (qm_cmd_queue[7]),
    .qm_cmd_tag        (qm_cmd_tag[7]),
    .qm_cmd_head       (qm_cmd_head[7]),
    .qm_cmd_cell       (qm_cmd_cell[7]),
    .qm_cmd_next       (qm_cmd_next[7]),
    .qm_cmd_eop        (qm_cmd_eop[7]),
    .qm_cmd_bytes      (qm_cmd_bytes[7]),
    .rc_leave_valid    (rc_leave_valid[7]),
    .rc_leave_queue    (rc_leave_queue[7]),
    .rc_done_valid     (rc_done_valid[7]),
    .rc_done_queue     (rc_done_queue[7]),
    .rc_done_cells     (rc_done_cells[7]),
    .hrx_valid         (hrx_valid[7]),
    .hrx_data          (hrx_data[7]),
    .hrx_sop           (hrx_sop[7]),
    .hrx_eop           (hrx_eop[7]),
    .hrx_bv            (hrx_bv[7]),
    .hrx_err           (hrx_err[7]),
    .wd_rec_valid      (wd_rec_valid[7]),
    .wd_rec_queue      (wd_rec_queue[7]),
    .wd_rec_duration   (wd_rec_duration[7]),
    .wd_storm          (wd_storm[7]),
    .mac_tx_valid      (mac_tx_valid[7]),
    .mac_tx_ready      (mac_tx_ready[7]),
    .mac_tx_data       (mac_tx_data[7]),
    .mac_tx_sop        (mac_tx_sop[7]),
    .mac_tx_eop        (mac_tx_eop[7]),
    .mac_tx_bv         (mac_tx_bv[7]),
    .mac_tx_err        (mac_tx_err[7]),
    .mac_rx_valid      (mac_rx_valid[7]),
    .mac_rx_data       (mac_rx_data[7]),
    .mac_rx_sop        (mac_rx_sop[7]),
    .mac_rx_eop        (mac_rx_eop[7]),
    .mac_rx_bv         (mac_rx_bv[7]),
    .mac_rx_err        (mac_rx_err[7]),
    .ring_in_valid     (ring_valid[7]),
    .ring_in_data      (ring_data[7]),
    .ring_out_valid    (ring_valid[8]),
    .ring_out_data     (ring_data[8])
  );

  // Register the receive streams near the host pins
  for (genvar n = 0; n < 8; n++) begin : g_host_rx
    host_rx_register u_host_rx (
      .clk       (core_tree_clk),
      .rst_n     (rst_core_sync_n),
      .scan_en   (scan_en),
      .in_valid  (hrx_valid[n]),
      .in_data   (hrx_data[n]),
      .in_sop    (hrx_sop[n]),
      .in_eop    (hrx_eop[n]),
      .in_bv     (hrx_bv[n]),
      .in_err    (hrx_err[n]),
      .out_valid (host_rx_valid[n]),
      .out_data  (host_rx_data[n]),
      .out_sop   (host_rx_sop[n]),
      .out_eop   (host_rx_eop[n]),
      .out_bv    (host_rx_bv[n]),
      .out_err   (host_rx_err[n])
    );
  end

  // Pipeline each port's signals to and from the shared units
  // The shared units stand between columns 3 and 4, so the outer ports
  // need the most stages to keep every path under 150 um.
  for (genvar n = 0; n < 8; n++) begin : g_pipe
    localparam int STAGES = (n == 0 || n == 7) ? 3 : (n == 3 || n == 4) ? 1 : 2;

    pipe_stage #(
      .WIDTH  (54),
      .STAGES (STAGES)
    ) u_to_centre (
      .clk      (core_tree_clk),
      .rst_n    (rst_core_sync_n),
      .in_data  ({wd_rec_valid[n], wd_rec_queue[n], wd_rec_duration[n], wd_storm[n],
                  column_leave_valid[n], column_leave_queue[n],
                  done_valid[n], done_queue[n], done_cells[n], done_packets[n]}),
      .out_data ({centre_rec_valid[n], centre_rec_queue[n], centre_rec_duration[n], centre_storm[n],
                  centre_leave_valid[n], centre_leave_queue[n],
                  centre_done_valid[n], centre_done_queue[n], centre_done_cells[n], centre_done_packets[n]})
    );

    pipe_stage #(
      .WIDTH  (4),
      .STAGES (STAGES)
    ) u_from_centre (
      .clk      (core_tree_clk),
      .rst_n    (rst_core_sync_n),
      .in_data  ({centre_drain_valid[n], centre_drain_queue}),
      .out_data ({drain_valid[n], drain_queue[n]})
    );
  end

  assign storm = centre_storm;

  // History of pause episodes
  history_writer u_history (
    .clk          (core_tree_clk),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .rec_valid    (centre_rec_valid),
    .rec_queue    (centre_rec_queue),
    .rec_duration (centre_rec_duration),
    .read_enable  (history_read_enable),
    .read_address (history_read_address),
    .read_data    (history_read_data),
    .slot_ptr     (slot_ptr),
    .slot_full    (slot_full)
  );

  victim_selector u_victim (
    .clk            (core_tree_clk),
    .rst_n          (rst_core_sync_n),
    .storm          (storm),
    .drain_mask     (drain_mask),
    .port_busy      (port_busy),
    .reclaim_enable (reclaim_enable),
    .read_enable    (history_read_enable),
    .read_address   (history_read_address),
    .read_data      (history_read_data),
    .slot_ptr       (slot_ptr),
    .slot_full      (slot_full),
    .victim_valid   (victim_valid),
    .victim_queue   (victim_queue)
  );

  reclaim_controller u_reclaim (
    .clk                (core_tree_clk),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .reclaim_enable     (reclaim_enable),
    .storm_irq_enable   (storm_irq_enable),
    .reclaim_irq_enable (reclaim_irq_enable),
    .irq_clear          (irq_clear),
    .start_irq_enable   (start_irq_enable),
    .start_clear        (start_clear),
    .storm              (storm),
    .victim_valid       (victim_valid),
    .victim_queue       (victim_queue),
    .drain_valid        (centre_drain_valid),
    .drain_queue        (centre_drain_queue),
    .done_valid         (centre_done_valid),
    .done_queue         (centre_done_queue),
    .done_cells         (centre_done_cells),
    .done_packets       (centre_done_packets),
    .leave_valid        (centre_leave_valid),
    .leave_queue        (centre_leave_queue),
    .drain_mask         (drain_mask),
    .port_busy          (port_busy),
    .storm_pending      (storm_pending),
    .reclaim_done       (reclaim_done),
    .storm_started      (storm_started),
    .reclaim_count      (reclaim_count),
    .last_valid         (last_valid),
    .last_port          (last_port),
    .last_queue         (last_queue),
    .last_cells         (last_cells),
    .last_packets       (last_packets),
    .host_irq           (host_irq)
  );

  // Top register node, first on the ring
  top_registers u_registers (
    .ring_clk           (ring_tree_clk),
    .core_clk           (core_tree_clk),
    .rst_ring_n         (rst_ring_sync_n),
    .rst_core_n         (rst_core_sync_n),
    .rst_core_ring_n    (rst_core_ring_n),
    .scan_en            (scan_en),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_valid[0]),
    .ring_out_data      (ring_data[0]),
    .reclaim_enable     (reclaim_enable),
    .storm_irq_enable   (storm_irq_enable),
    .reclaim_irq_enable (reclaim_irq_enable),
    .irq_clear          (irq_clear),
    .start_irq_enable   (start_irq_enable),
    .start_clear        (start_clear),
    .storm_pending      (storm_pending),
    .reclaim_done       (reclaim_done),
    .storm_started      (storm_started),
    .reclaim_count      (reclaim_count),
    .last_valid         (last_valid),
    .last_port          (last_port),
    .last_queue         (last_queue),
    .last_cells         (last_cells),
    .last_packets       (last_packets),
    .free_cells         (free_cells),
    .dropped_cells      (dropped_cells)
  );

  assign ring_out_valid = ring_valid[8];
  assign ring_out_data = ring_data[8];

endmodule
