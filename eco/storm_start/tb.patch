diff -ru a/tb/mesquite_tb.sv b/tb/mesquite_tb.sv
--- a/tb/mesquite_tb.sv
+++ b/tb/mesquite_tb.sv
@@ -380,11 +380,27 @@
     end
   end
 
+  // Run storm_start may hold one low phase of the ring clock until core edge ring_align_cycle and let it rise
+  // ring_align_delay after that edge, so that a frame enters the ring at a known phase to the core clock. The phase
+  // only ever grows longer. No other run sets ring_align_cycle, and with it at 0 the clock is as before.
+  longint unsigned ring_align_cycle;
+  real ring_align_delay;
+  bit ring_align_late;
+
   initial begin
+    ring_align_cycle = 0;
+    ring_align_delay = 0.0;
+    ring_align_late = 0;
     ring_clk = 1'b0;
     #0.3;
     forever begin
       #(RING_PERIOD / 2.0);
+      if (!ring_clk && ring_align_cycle != 0) begin
+        ring_align_late = core_cycle >= ring_align_cycle;
+        wait (core_cycle >= ring_align_cycle);
+        #(ring_align_delay);
+        ring_align_cycle = 0;
+      end
       ring_clk = ~ring_clk;
     end
   end
@@ -2747,6 +2763,358 @@
     check_counters();
   endtask
 
+  // Storm started (release 1.1): IRQ_STATUS bit 2, sticky, and its interrupt enable CONTROL bit 3
+  //
+  // A clear and a storm start in one core cycle. The bench sees neither inside dut, so both are timed by host_irq:
+  // with CONTROL bit 3 the only enable, host_irq follows the storm-started flag alone, and it moves the same number of
+  // core cycles after the flag whether a start set it or a clear cleared it. Each timed clear is written with the ring
+  // clock aligned first (its low phase held until a chosen core edge, then half a core cycle more), so the frame enters
+  // the ring at the same phase to the core clock every time and the clear lands a fixed number of core cycles after
+  // that edge. That number is measured once, from a clear while a storm persists. Storms start at watchdog ticks, on a
+  // grid that the host_irq rise of one start gives. Each trial then aims the clear at a start's own core cycle, or one
+  // cycle before or after it, with the flag already set, and host_irq shows where it landed: one cycle early gives a
+  // low pulse of one cycle that ends where the start sets the flag again, the start's own cycle leaves no mark, and one
+  // cycle late makes it fall for good. Bit 2 read afterwards is 1, 1 and 0.
+  localparam real START_SETTLE = 20.0 * RING_PERIOD;
+
+  // host_irq as seen at each core edge, keyed by the core_cycle read there, as the interrupt edges above take it
+  logic irq_at [longint unsigned];
+
+  task automatic sample_irq(longint unsigned last);
+    while (core_cycle < last) begin
+      @(posedge core_clk);
+      irq_at[core_cycle] = host_irq;
+    end
+  endtask
+
+  // The first core edge from the next one on at which host_irq is at level; 0 when none came before deadline
+  task automatic irq_level(logic level, longint unsigned deadline, output longint unsigned cycle);
+    cycle = 0;
+    while (core_cycle < deadline) begin
+      @(posedge core_clk);
+      if (host_irq === level) begin
+        cycle = core_cycle;
+        return;
+      end
+    end
+  endtask
+
+  // Write 1 to IRQ_STATUS bit 2 with the frame entering the ring at the ring edge aligned to core edge edge_cycle
+  task automatic aligned_clear(longint unsigned edge_cycle, output int tag);
+    if (core_cycle + 14 > edge_cycle || ring_pending.size() != 0) begin
+      fail($sformatf("storm_start: aligned clear at core cycle %0d asked at %0d with %0d frames waiting", edge_cycle, core_cycle, ring_pending.size()));
+    end
+    ring_align_delay = core_period / 2.0 + 0.001;
+    ring_align_cycle = edge_cycle;
+    wait (core_cycle >= edge_cycle);
+    ring_issue(1, TOP_HOP, REG_IRQ_STATUS, 16'h0004, tag);
+  endtask
+
+  // Write CONTROL and wait for host_irq to reach level: within 16 ring cycles of the write at the node, which is at
+  // most 5 ring cycles after the frame is handed to the ring agent, and two core cycles more
+  task automatic control_irq(logic [15:0] control, logic level);
+    int tag;
+    longint unsigned seen;
+    real issued;
+    real bound;
+    logic [15:0] echo;
+    issued = $realtime;
+    ring_issue(1, TOP_HOP, REG_CONTROL, control, tag);
+    irq_level(level, core_cycle + 400, seen);
+    bound = 21.0 * RING_PERIOD + 4.0 * core_period;
+    if (seen == 0) begin
+      fail($sformatf("storm_start: host_irq not %0b within 400 core cycles of writing CONTROL %h", level, control));
+    end else if ($realtime - issued > bound) begin
+      fail($sformatf("storm_start: host_irq %0b %0.1f ns after writing CONTROL %h, bound %0.1f ns", level, $realtime - issued, control, bound));
+    end else begin
+      note($sformatf("storm_start: host_irq %0b %0.1f ns after writing CONTROL %h", level, $realtime - issued, control));
+    end
+    ring_wait(tag, echo);
+  endtask
+
+  // Read STORM of a port until every queue given is in storm
+  task automatic wait_storm_queues(int port, logic [7:0] queues, longint unsigned deadline);
+    logic [15:0] storm;
+    do begin
+      ring_read(port + 1, REG_STORM, storm);
+    end while ((storm[7:0] & queues) != queues && core_cycle < deadline);
+    if ((storm[7:0] & queues) != queues) begin
+      fail($sformatf("storm_start: port %0d STORM %h, queues %h not in storm after their pause", port, storm, queues));
+    end
+  endtask
+
+  // Status read after a write has reached the core and the status copy has caught up
+  task automatic expect_irq_status(logic [15:0] value, string name);
+    wait_ns(START_SETTLE);
+    expect_reg(TOP_HOP, REG_IRQ_STATUS, value, name);
+  endtask
+
+  task automatic run_storm_start();
+    logic [15:0] value;
+    longint unsigned edge_cycle;
+    longint unsigned start;
+    longint unsigned seen;
+    longint unsigned released;
+    longint signed clear_delay;
+    int offsets [3];
+    int rises;
+    int tag;
+    int lost;
+    int tags [$];
+    bit reached;
+
+    // Reclaim stays on (CONTROL 0x0001, its reset value) for the first storms, so that bit 1 is set beside bit 2
+    note("storm_start: reset values");
+    batch_start();
+    batch_read(TOP_HOP, REG_CONTROL);
+    batch_read(TOP_HOP, REG_IRQ_STATUS);
+    batch_finish();
+    if (batch_value[0] !== 16'h0001 || batch_value[1] !== 16'h0000) begin
+      fail($sformatf("storm_start: CONTROL %h IRQ_STATUS %h after reset, expected 0001 0000", batch_value[0], batch_value[1]));
+    end
+    tags.delete();
+    ring_issue(1, 3, REG_STORM_THRESHOLD, 16'h0001, tag);
+    tags.push_back(tag);
+    ring_issue(1, 7, REG_STORM_THRESHOLD, 16'h0001, tag);
+    tags.push_back(tag);
+    foreach (tags[index]) begin
+      ring_wait(tags[index], value);
+    end
+
+    // Set: bit 2 with bit 0, and host_irq stays low while CONTROL bit 3 is clear
+    note("storm_start: storm on port 2 queue 5 with CONTROL bit 3 clear, reclaimed");
+    rises = irq_rises;
+    pause(2, 8'h20);
+    wait_storm_queues(2, 8'h20, core_cycle + 3000);
+    wait_reclaims(1, core_cycle + 3000, reached);
+    if (!reached) begin
+      fail("storm_start: no reclaim of port 2 queue 5 with reclaim enabled");
+    end
+    expect_irq_status(16'h0007, "IRQ_STATUS after a storm started and was reclaimed");
+    if (irq_rises != rises || host_irq !== 1'b0) begin
+      fail("storm_start: host_irq rose at a storm start with every interrupt enable clear");
+    end
+
+    // The enable alone raises host_irq while bit 2 is set, and reads back
+    note("storm_start: CONTROL bit 3 set while bit 2 is set");
+    control_irq(16'h0009, 1'b1);
+    expect_reg(TOP_HOP, REG_CONTROL, 16'h0009, "CONTROL after writing bit 3");
+
+    // Clear while the storm persists, bit 1 kept; it also measures where an aligned clear lands
+    note("storm_start: clear of bit 2 alone while the storm persists, from an aligned ring edge");
+    edge_cycle = core_cycle + 20;
+    aligned_clear(edge_cycle, tag);
+    irq_level(1'b0, edge_cycle + 400, seen);
+    ring_wait(tag, value);
+    if (ring_align_late) begin
+      fail("storm_start: the ring clock was aligned late");
+    end
+    if (seen == 0) begin
+      fail("storm_start: host_irq still high 400 core cycles after a clear of bit 2");
+      clear_delay = 50;
+    end else begin
+      clear_delay = longint'(seen) - longint'(edge_cycle);
+      note($sformatf("storm_start: a clear aligned to core edge %0d makes host_irq low at %0d, %0d core cycles later", edge_cycle, seen, clear_delay));
+      if (real'(clear_delay) * core_period > 21.0 * RING_PERIOD + 4.0 * core_period) begin
+        fail($sformatf("storm_start: a clear took %0d core cycles to reach host_irq", clear_delay));
+      end
+    end
+    expect_irq_status(16'h0003, "IRQ_STATUS after writing 1 to bit 2 alone while the storm persists");
+
+    // More queues enter storm while the first persists: no new start, for a watchdog tick and more
+    note("storm_start: port 2 queue 3 and port 6 queue 1 enter storm while queue 5 persists");
+    rises = irq_rises;
+    pause(2, 8'h08);
+    pause(6, 8'h02);
+    wait_storm_queues(2, 8'h28, core_cycle + 3000);
+    wait_storm_queues(6, 8'h02, core_cycle + 3000);
+    expect_irq_status(16'h0003, "IRQ_STATUS after two more queues entered storm");
+    if (irq_rises != rises || host_irq !== 1'b0) begin
+      fail("storm_start: host_irq rose after a clear while the storm set was never empty");
+    end
+
+    // Every storm ends, then a new one on the same queue sets bit 2 again; its rise anchors the watchdog grid
+    note("storm_start: every storm ends, then port 2 queue 5 starts a new one");
+    end_storm(2, 3);
+    end_storm(6, 1);
+    end_storm(2, 5);
+    expect_irq_status(16'h0002, "IRQ_STATUS with every storm ended after a clear of bit 2");
+    ring_write(TOP_HOP, REG_CONTROL, 16'h0008);
+    if (irq_rises != rises || host_irq !== 1'b0) begin
+      fail("storm_start: host_irq rose with no storm start");
+    end
+    pause(2, 8'h20);
+    irq_level(1'b1, core_cycle + 2200, seen);
+    if (seen == 0) begin
+      fail("storm_start: no storm-start interrupt within 2,200 core cycles of a pause at threshold 1");
+    end
+    grid_anchor = seen;
+    note($sformatf("storm_start: the new storm raised host_irq at core cycle %0d, which anchors the watchdog ticks", seen));
+    expect_irq_status(16'h0007, "IRQ_STATUS after a storm ended and another started");
+    ring_write(TOP_HOP, REG_IRQ_STATUS, 16'h0002);
+    expect_irq_status(16'h0005, "IRQ_STATUS after writing 1 to bit 1 alone");
+    if (host_irq !== 1'b1) begin
+      fail("storm_start: host_irq low with bit 2 set and CONTROL bit 3 on");
+    end
+
+    // A clear aimed at the cycle of a storm start, and one core cycle before and after it, one watchdog tick apart
+    note("storm_start: a clear aimed at the core cycle of a storm start, and one cycle either side");
+    end_storm(2, 5);
+    expect_irq_status(16'h0004, "IRQ_STATUS after the storm ended, bit 2 sticky");
+    offsets = '{-1, 0, 1};
+    foreach (offsets[index]) begin
+      string trace;
+      string expect_trace;
+      logic expect_level;
+      bit wrong;
+      if (index > 0) begin
+        end_storm(2, 5);
+      end
+      start = tick_after(core_cycle + 320);
+      wait_cycle(start - 300);
+      pause(2, 8'h20);
+      edge_cycle = 64'(longint'(start) + offsets[index] - clear_delay);
+      irq_at.delete();
+      aligned_clear(edge_cycle, tag);
+      sample_irq(start + 12);
+      ring_wait(tag, value);
+      if (ring_align_late) begin
+        fail("storm_start: the ring clock was aligned late");
+      end
+      trace = "";
+      expect_trace = "";
+      wrong = 0;
+      for (longint unsigned cycle = edge_cycle; cycle <= start + 12; cycle++) begin
+        case (offsets[index])
+          -1: expect_level = cycle != start - 1;
+          0: expect_level = 1'b1;
+          default: expect_level = cycle <= start;
+        endcase
+        if (!irq_at.exists(cycle) || irq_at[cycle] !== expect_level) begin
+          wrong = 1;
+        end
+        if (cycle + 6 >= start) begin
+          trace = {trace, !irq_at.exists(cycle) ? "-" : irq_at[cycle] === 1'b1 ? "1" : irq_at[cycle] === 1'b0 ? "0" : "x"};
+          expect_trace = {expect_trace, expect_level ? "1" : "0"};
+        end
+      end
+      note($sformatf("storm_start: clear aimed %0d cycle(s) from the start at %0d: host_irq from %0d reads %s", offsets[index], start, start - 6, trace));
+      if (wrong) begin
+        fail($sformatf("storm_start: clear aimed %0d cycle(s) from a start: host_irq from cycle %0d reads %s, expected %s", offsets[index], start - 6, trace, expect_trace));
+      end
+      expect_irq_status(offsets[index] <= 0 ? 16'h0005 : 16'h0001, $sformatf("IRQ_STATUS after a clear aimed %0d cycle(s) from a start", offsets[index]));
+    end
+
+    // Core reset alone in mid-storm, with reads that enter the ring in the first ring cycle after it
+    note("storm_start: core reset alone in mid-storm, read in the first ring cycle after it");
+    end_storm(2, 5);
+    pause(2, 8'h20);
+    irq_level(1'b1, core_cycle + 2200, seen);
+    if (seen == 0) begin
+      fail("storm_start: no storm-start interrupt before the core reset");
+    end
+    expect_irq_status(16'h0005, "IRQ_STATUS before the core reset");
+    core_reset_recent = 1'b1;
+    #0.23 rst_core_n = 1'b0;
+    wait_ns(RESET_HOLD);
+    #0.2 rst_core_n = 1'b1;
+    released = core_cycle;
+    tags.delete();
+    ring_issue(0, TOP_HOP, REG_IRQ_STATUS, 16'h0000, tag);
+    tags.push_back(tag);
+    ring_issue(0, TOP_HOP, REG_CONTROL, 16'h0000, tag);
+    tags.push_back(tag);
+    wait_core(4);
+    if (host_irq !== 1'b0) begin
+      fail("storm_start: host_irq high after a core reset");
+    end
+    ring_wait(tags[0], value);
+    if (value !== 16'h0000) begin
+      fail($sformatf("storm_start: IRQ_STATUS reads %h in the first ring cycle after a core reset, expected 0000", value));
+    end
+    ring_wait(tags[1], value);
+    if (value !== 16'h0001) begin
+      fail($sformatf("storm_start: CONTROL reads %h in the first ring cycle after a core reset, expected 0001", value));
+    end
+
+    // The pause lasts through the reset; reclaim on again, so that the next start also sets bit 1
+    rises = irq_rises;
+    tags.delete();
+    ring_issue(1, 3, REG_STORM_THRESHOLD, 16'h0002, tag);
+    tags.push_back(tag);
+    ring_issue(1, TOP_HOP, REG_CONTROL, 16'h0009, tag);
+    tags.push_back(tag);
+    foreach (tags[index]) begin
+      ring_wait(tags[index], value);
+    end
+    expect_irq_status(16'h0000, "IRQ_STATUS after a core reset, the pause still on");
+    expect_reg(TOP_HOP, REG_CONTROL, 16'h0009, "CONTROL written after a core reset");
+    if (irq_rises != rises || host_irq !== 1'b0) begin
+      fail("storm_start: host_irq rose after a core reset before the pause reached the threshold anew");
+    end
+
+    // The count restarts at the reset: a threshold of two units is reached at the second tick after it, not before
+    irq_level(1'b1, released + 2048 + 300, seen);
+    if (seen == 0) begin
+      fail("storm_start: no storm start from a pause that lasted through a core reset");
+    end else if (seen < released + 1024) begin
+      fail($sformatf("storm_start: storm start %0d core cycles after a core reset at a threshold of two units", seen - released));
+    end else begin
+      note($sformatf("storm_start: the pause started a storm again %0d core cycles after the core reset", seen - released));
+    end
+    wait_reclaims(1, core_cycle + 3000, reached);
+    if (!reached) begin
+      fail("storm_start: no reclaim of port 2 queue 5 after the core reset");
+    end
+    expect_irq_status(16'h0007, "IRQ_STATUS after the storm started anew and was reclaimed");
+    core_reset_recent = 1'b0;
+
+    // Ring reset alone: bits 1 and 2 and CONTROL bit 3 kept, host_irq high through it; then both bits cleared at once
+    note("storm_start: ring reset alone with bits 1 and 2 and CONTROL bit 3 set");
+    rises = irq_rises;
+    tags.delete();
+    ring_issue(0, TOP_HOP, REG_IRQ_STATUS, 16'h0000, tag);
+    tags.push_back(tag);
+    ring_issue(0, TOP_HOP, REG_CONTROL, 16'h0000, tag);
+    tags.push_back(tag);
+    @(posedge ring_clk);
+    repeat (3) @(posedge ring_clk);
+    #1.1 rst_ring_n = 1'b0;
+    repeat (9) @(posedge ring_clk);
+    ring_issue(0, TOP_HOP, REG_IRQ_STATUS, 16'h0000, tag);
+    tags.push_back(tag);
+    ring_issue(0, TOP_HOP, REG_CONTROL, 16'h0000, tag);
+    tags.push_back(tag);
+    #2.9 rst_ring_n = 1'b1;
+    lost = 0;
+    foreach (tags[index]) begin
+      ring_wait(tags[index], value);
+      if (ring_lost.exists(tags[index])) begin
+        lost++;
+      end else if (value !== (index % 2 == 0 ? 16'h0007 : 16'h0009)) begin
+        fail($sformatf("storm_start: frame %0d across the ring reset read %h", index, value));
+      end
+    end
+    note($sformatf("storm_start: %0d of %0d frames lost to the ring reset", lost, tags.size()));
+    repeat (4) @(posedge ring_clk);
+    expect_reg(TOP_HOP, REG_CONTROL, 16'h0009, "CONTROL after a ring reset");
+    expect_reg(TOP_HOP, REG_IRQ_STATUS, 16'h0007, "IRQ_STATUS after a ring reset");
+    if (irq_rises != rises || host_irq !== 1'b1) begin
+      fail("storm_start: host_irq fell during a ring reset");
+    end
+    ring_write(TOP_HOP, REG_IRQ_STATUS, 16'h0006);
+    expect_irq_status(16'h0001, "IRQ_STATUS after writing 1 to bits 1 and 2 after a ring reset");
+    if (host_irq !== 1'b0) begin
+      fail("storm_start: host_irq high after bits 1 and 2 were cleared");
+    end
+
+    // Defaults back
+    end_storm(2, 5);
+    ring_write(3, REG_STORM_THRESHOLD, 16'h0040);
+    ring_write(TOP_HOP, REG_CONTROL, 16'h0001);
+    expect_irq_status(16'h0000, "IRQ_STATUS at the end");
+  endtask
+
   // Clear the shared state, so no run depends on a simulator's start values
   function automatic void clear_state();
     for (int port = 0; port < PORTS; port++) begin
@@ -2863,6 +3231,7 @@
       "stall": run_stall();
       "model_cases": run_model_cases();
       "port0": run_port0();
+      "storm_start": run_storm_start();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
