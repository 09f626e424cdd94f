// Testbench shared state

package bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int QUEUES = 8;
  localparam int GROUPS = 16;
  localparam int CELLS_PER_PORT = 256;
  localparam real PORT_PERIOD = 1.280;
  localparam real RING_PERIOD = 8.0;
  localparam real SCAN_PERIOD = 10.0;

  // Length mixes for generated traffic
  localparam int MIX_WORKLOAD = 0;
  localparam int MIX_SLOW_LENGTHS = 1;
  localparam int MIX_SHORT = 2;
  localparam int MIX_MEDIUM = 3;

  // Ready patterns of the MAC transmit model
  localparam int READY_ALWAYS = 0;
  localparam int READY_DROPS = 1;
  localparam int READY_STALL = 2;
  localparam int READY_BEATS = 3;

  // Ring register addresses
  localparam int TOP_HOP = 0;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h02;
  localparam logic [7:0] REG_RECLAIM_COUNT = 8'h03;
  localparam logic [7:0] REG_LAST_VICTIM = 8'h04;
  localparam logic [7:0] REG_LAST_CELLS = 8'h05;
  localparam logic [7:0] REG_LAST_PACKETS = 8'h06;
  localparam logic [7:0] REG_FREE_CELLS = 8'h10;
  localparam logic [7:0] REG_DROPPED_CELLS = 8'h18;
  localparam logic [7:0] REG_STORM_THRESHOLD = 8'h01;
  localparam logic [7:0] REG_QUEUE_DEPTH = 8'h08;
  localparam logic [7:0] REG_PAUSED = 8'h10;
  localparam logic [7:0] REG_STORM = 8'h11;
  localparam logic [7:0] REG_RX_FRAMES = 8'h12;
  localparam logic [7:0] REG_RX_PFC = 8'h13;
  localparam logic [7:0] REG_RX_PFC_DROPPED = 8'h14;
  localparam logic [7:0] REG_TX_PACKETS = 8'h15;

  // Host packet: id is {port, queue, sequence}
  typedef struct packed {
    logic [31:0] id;
    logic [12:0] length;
    logic [63:0] start_cycle;
    logic [7:0]  gap;
    logic [3:0]  group;
    logic        may_drop;
  } tx_packet_t;

  // Receive beat as driven on mac_rx
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  bv;
    logic         sop;
    logic         eop;
    logic         err;
    logic         to_host;
    logic         pfc;
    logic [31:0]  frame;
  } rx_beat_t;

  // Receive beat expected on host_rx
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  bv;
    logic         sop;
    logic         eop;
    logic         err;
    logic         droppable;
    logic [31:0]  frame;
    logic [63:0]  time_ps;
  } rx_expect_t;

  // Transmit beat as seen on mac_tx
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  bv;
    logic         sop;
    logic         eop;
    logic         err;
  } tx_beat_t;

  // Ring frame request; an unserved frame must leave with done clear
  typedef struct packed {
    logic [31:0] tag;
    logic        unserved;
    logic        write;
    logic [3:0]  hop;
    logic [7:0]  addr;
    logic [15:0] data;
  } ring_request_t;

  typedef struct packed {
    ring_request_t request;
    logic [63:0]   entry_edge;
    logic          may_drop;
  } ring_flight_t;

  // Host beat taken, for drain analysis
  typedef struct packed {
    logic [63:0] cycle;
    logic [2:0]  queue;
    logic [3:0]  group;
    logic [31:0] id;
    logic [7:0]  cell_index;
    logic        last;
  } accept_t;

  // Run control
  string test_name = "";
  real core_period = 1.176;
  int errors = 0;
  int error_prints = 0;
  longint unsigned core_cycle = 0;

  // Host transmit
  tx_packet_t host_plan [PORTS][$];
  bit host_idle [PORTS];
  bit host_stream [PORTS];
  int host_stream_mix [PORTS];
  logic [7:0] host_stream_queues [PORTS];
  logic [3:0] host_stream_group [PORTS];
  int unsigned next_seq [PORTS][QUEUES];
  bit lossy [PORTS][QUEUES];
  int host_gap_permille [PORTS];
  int host_gaps [PORTS];
  int host_packets_done [PORTS];
  longint unsigned host_accept_count [PORTS];
  bit accept_log_on [PORTS];
  accept_t accept_log [PORTS][$];
  int accepted_cells [PORTS][GROUPS];

  // Transmit scoreboard
  tx_packet_t expected [PORTS][QUEUES][$];
  tx_packet_t reset_window [PORTS][QUEUES][$];
  int delivered_cells [PORTS][GROUPS];
  int skipped_packets [PORTS];
  int cut_packets [PORTS];
  int ended_with_err [PORTS];
  int mac_packets_done [PORTS];
  int mac_starts [PORTS][QUEUES];
  bit mac_in_packet [PORTS];
  int mac_beat [PORTS];
  bit rx_in_frame [PORTS];
  bit order_log_on [PORTS];
  int order_log [PORTS][$];
  bit check_no_gaps = 0;
  int tx_gaps_seen [PORTS];
  bit allow_cut [PORTS];
  bit beat_log_on [PORTS];
  tx_beat_t beat_log [PORTS][$];

  // MAC transmit model and measurement
  int ready_mode [PORTS];
  int ready_drop_permille [PORTS];
  int ready_beats [PORTS];
  bit measure_on = 0;
  longint unsigned measure_cycles [PORTS];
  longint unsigned measure_beats [PORTS];
  longint unsigned measure_skipped [PORTS];

  // Receive
  rx_beat_t rx_plan [PORTS][$];
  rx_beat_t rx_urgent [PORTS][$];
  rx_expect_t rx_expected [PORTS][$];
  bit rx_stream [PORTS];
  int rx_stream_max [PORTS];
  int rx_stream_gap [PORTS];
  bit rx_unsure [PORTS];
  int unsigned rx_next_frame [PORTS];
  int rx_pfc_sent [PORTS];
  real rx_pfc_last_time [PORTS];
  int rx_frames_delivered [PORTS];
  int rx_frames_cut [PORTS];
  int rx_frames_skipped [PORTS];
  longint unsigned rx_window_start_ps = 64'hFFFF_FFFF_FFFF_FFFF;
  longint unsigned rx_window_end_ps = 64'hFFFF_FFFF_FFFF_FFFF;
  longint unsigned rx_window_cycles [PORTS];
  longint unsigned rx_window_offered [PORTS];
  longint unsigned rx_window_delivered [PORTS];
  real rx_latency_max = 0.0;

  // Ring
  ring_request_t ring_pending [$];
  ring_flight_t ring_flight [$];
  logic [15:0] ring_result [int];
  bit ring_lost [int];
  int unsigned ring_next_tag = 1;

  // Generator state, one stream per agent
  longint unsigned random_state [40];

  function automatic void fail(string message);
    errors++;
    if (error_prints < 40) begin
      $display("ERROR %0t ns %s", $realtime, message);
      error_prints++;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Seed every generator stream
  function automatic void seed_random(int unsigned seed);
    for (int stream = 0; stream < 40; stream++) begin
      random_state[stream] = 64'h9E3779B97F4A7C15 * (longint'(stream) + 1) ^ (longint'(seed) << 20) ^ 64'hD1B54A32D192ED03;
      if (random_state[stream] == 0) begin
        random_state[stream] = 1;
      end
    end
  endfunction

  function automatic int unsigned random32(int stream);
    longint unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x[47:16];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random32(stream) % (high - low + 1));
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] a, logic [31:0] b);
    logic [31:0] x;
    x = a ^ (b * 32'h9E3779B9) ^ 32'h5BD1E995;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Packet contents
  function automatic logic [31:0] make_id(int port, int queue, int unsigned seq);
    return {port[2:0], queue[2:0], seq[25:0]};
  endfunction

  function automatic int id_port(logic [31:0] id);
    return int'(id[31:29]);
  endfunction

  function automatic int id_queue(logic [31:0] id);
    return int'(id[28:26]);
  endfunction

  function automatic int id_seq(logic [31:0] id);
    return int'(id[25:0]);
  endfunction

  function automatic logic [127:0] tx_beat_data(logic [31:0] id, int length, int beat);
    logic [127:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[32 * lane +: 32] = mix32(id, beat * 4 + lane);
    end
    if (beat == 0) begin
      word[31:0] = id;
      word[47:32] = 16'(length);
    end
    return word;
  endfunction

  function automatic int cells_of(int length);
    return (length + 31) / 32;
  endfunction

  function automatic int beats_of(int length);
    return (length + 15) / 16;
  endfunction

  function automatic logic [15:0] beat_bv(int length, int beat);
    int remaining;
    remaining = length - 16 * beat;
    if (remaining >= 16) begin
      return 16'hFFFF;
    end
    return 16'((32'd1 << remaining) - 1);
  endfunction

  function automatic logic [127:0] byte_mask(logic [15:0] bv);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[8 * i +: 8] = {8{bv[i]}};
    end
    return mask;
  endfunction

  function automatic bit bv_contiguous(logic [15:0] bv);
    return bv != 0 && ((bv & (bv + 16'd1)) == 0);
  endfunction

  // Lengths from 65 to 80, 97 to 112, 129 to 144 and 161 to 176 bytes cannot reach full rate
  function automatic bit slow_length(int length);
    int k;
    int r;
    k = length / 32;
    r = length % 32;
    return k >= 2 && k <= 5 && r >= 1 && r <= 16;
  endfunction

  function automatic int pick_length(int stream, int mix);
    int length;
    int draw;
    if (mix >= 1000) begin
      return mix - 1000;
    end
    case (mix)
      MIX_SLOW_LENGTHS: begin
        draw = random_range(stream, 0, 3);
        return 80 + 32 * draw;
      end
      MIX_SHORT: begin
        length = random_range(stream, 64, 200);
      end
      MIX_MEDIUM: begin
        length = random_range(stream, 64, 1024);
      end
      default: begin
        draw = random_range(stream, 0, 99);
        if (draw < 25) begin
          length = 64;
        end else if (draw < 55) begin
          length = random_range(stream, 65, 256);
        end else if (draw < 85) begin
          length = random_range(stream, 257, 1518);
        end else begin
          length = random_range(stream, 1519, 4096);
        end
      end
    endcase
    while (slow_length(length)) begin
      length = length + 16;
    end
    return length;
  endfunction

  // Queue a host packet
  function automatic tx_packet_t new_packet(int port, int queue, int length, longint unsigned start_cycle = 0, int group = 0, int gap = 0);
    tx_packet_t packet;
    packet.id = make_id(port, queue, next_seq[port][queue]);
    next_seq[port][queue]++;
    packet.length = 13'(length);
    packet.start_cycle = start_cycle;
    packet.gap = 8'(gap);
    packet.group = 4'(group);
    packet.may_drop = 0;
    return packet;
  endfunction

  function automatic void host_send(int port, int queue, int length, longint unsigned start_cycle = 0, int group = 0, int gap = 0);
    host_plan[port].push_back(new_packet(port, queue, length, start_cycle, group, gap));
  endfunction

  function automatic int fixed_mix(int length);
    return 1000 + length;
  endfunction

  function automatic bit host_quiet(int port);
    return host_plan[port].size() == 0 && host_idle[port] && !host_stream[port];
  endfunction

  function automatic int expected_count(int port);
    int count;
    count = 0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      count += expected[port][queue].size();
    end
    return count;
  endfunction

  function automatic int expected_firm(int port, int queue);
    int count;
    count = 0;
    for (int index = 0; index < expected[port][queue].size(); index++) begin
      if (!expected[port][queue][index].may_drop) begin
        count++;
      end
    end
    return count;
  endfunction

  // Mark every packet still expected on a port as one that a reset may lose
  function automatic void mark_expected_droppable(int port);
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int index = 0; index < expected[port][queue].size(); index++) begin
        expected[port][queue][index].may_drop = 1;
      end
    end
  endfunction

  function automatic void mark_rx_droppable(int port);
    for (int index = 0; index < rx_expected[port].size(); index++) begin
      rx_expected[port][index].droppable = 1;
    end
  endfunction

  function automatic void clear_groups(int port);
    for (int group = 0; group < GROUPS; group++) begin
      accepted_cells[port][group] = 0;
      delivered_cells[port][group] = 0;
    end
  endfunction

  // Receive frames
  function automatic void rx_push_beats(int port, byte unsigned frame_bytes[$], bit err, bit to_host, bit pfc, bit urgent);
    rx_beat_t beat;
    int count;
    count = (frame_bytes.size() + 15) / 16;
    for (int index = 0; index < count; index++) begin
      beat.data = '0;
      for (int lane = 0; lane < 16; lane++) begin
        if (16 * index + lane < frame_bytes.size()) begin
          beat.data[8 * lane +: 8] = frame_bytes[16 * index + lane];
        end
      end
      beat.bv = beat_bv(frame_bytes.size(), index);
      beat.sop = index == 0;
      beat.eop = index == count - 1;
      beat.err = err && index == count - 1;
      beat.to_host = to_host;
      beat.pfc = pfc;
      beat.frame = make_id(port, 0, rx_next_frame[port]);
      if (urgent) begin
        rx_urgent[port].push_back(beat);
      end else begin
        rx_plan[port].push_back(beat);
      end
    end
    rx_next_frame[port]++;
  endfunction

  // Ordinary frame: byte 0 is 0x02, so it can never carry the PFC address
  function automatic void rx_push_frame(int port, int length, bit err = 0, bit urgent = 0, bit to_host = 1);
    byte unsigned frame_bytes[$];
    logic [31:0] frame;
    logic [31:0] word;
    frame = make_id(port, 0, rx_next_frame[port]);
    for (int index = 0; index < length; index++) begin
      if (index % 4 == 0) begin
        word = mix32(frame ^ 32'hA5A5_0000, index / 4);
      end
      frame_bytes.push_back(word[8 * (index % 4) +: 8]);
    end
    frame_bytes[0] = 8'h02;
    frame_bytes[1] = 8'(port);
    frame_bytes[2] = frame[7:0];
    frame_bytes[3] = frame[15:8];
    frame_bytes[12] = 8'h08;
    frame_bytes[13] = 8'h00;
    rx_push_beats(port, frame_bytes, err, to_host, 0, urgent);
  endfunction

  function automatic void pfc_bytes(ref byte unsigned frame_bytes[$], input logic [7:0] enable, input logic [15:0] times[8], input int length, input logic [7:0] ignored_byte);
    frame_bytes.delete();
    for (int index = 0; index < length; index++) begin
      frame_bytes.push_back(8'(mix32(32'h0F0F_1234, index)));
    end
    if (length > 15) begin
      frame_bytes[0] = 8'h01;
      frame_bytes[1] = 8'h80;
      frame_bytes[2] = 8'hC2;
      frame_bytes[3] = 8'h00;
      frame_bytes[4] = 8'h00;
      frame_bytes[5] = 8'h01;
      frame_bytes[12] = 8'h88;
      frame_bytes[13] = 8'h08;
      frame_bytes[14] = 8'h01;
      frame_bytes[15] = 8'h01;
    end
    if (length > 17) begin
      frame_bytes[16] = ignored_byte;
      frame_bytes[17] = enable;
    end
    for (int priority_index = 0; priority_index < 8; priority_index++) begin
      if (19 + 2 * priority_index < length) begin
        frame_bytes[18 + 2 * priority_index] = times[priority_index][15:8];
        frame_bytes[19 + 2 * priority_index] = times[priority_index][7:0];
      end
    end
  endfunction

  function automatic bit is_pfc_start(logic [127:0] data);
    return data[47:0] == 48'h01_00_00_C2_80_01 && data[111:96] == 16'h0888 && data[127:112] == 16'h0101;
  endfunction

endpackage
