diff -ru a/tb/mesquite_tb.sv b/tb/mesquite_tb.sv
--- a/tb/mesquite_tb.sv
+++ b/tb/mesquite_tb.sv
@@ -3116,6 +3116,175 @@
     expect_irq_status(16'h0000, "IRQ_STATUS at the end");
   endtask
 
+  // Beats outside a frame (release 1.1)
+  //
+  // Each stray beat carries bytes that would do harm if it were taken: all ones, which enable every priority at the
+  // longest time, or the first beat of a PFC frame. The strays on port 3 arrive 600 ns into a 768 ns pause, so a
+  // stray taken as the end of the PFC frame would keep priority 2 paused about 600 ns longer. Queue 2 is given
+  // 300 ns to start after the pause, far more than the transmit path takes and less than that extension.
+  localparam real STRAY_RESUME_LIMIT = 300.0;
+
+  // Queue one beat without sop; it belongs to no frame, so the host expects nothing from it
+  function automatic void push_stray(int port, bit eop, bit err, logic [127:0] data, logic [15:0] bv);
+    rx_beat_t beat;
+    beat.data = data;
+    beat.bv = bv;
+    beat.sop = 1'b0;
+    beat.eop = eop;
+    beat.err = err;
+    beat.to_host = 1'b0;
+    beat.pfc = 1'b0;
+    beat.frame = make_id(port, 0, rx_next_frame[port]);
+    rx_next_frame[port]++;
+    rx_urgent[port].push_back(beat);
+  endfunction
+
+  task automatic wait_until_ns(real deadline);
+    if ($realtime < deadline) begin
+      wait_ns(deadline - $realtime);
+    end
+  endtask
+
+  // Wait until the receive beats of the ports given have gone out and their counters have reached the ring
+  task automatic wait_rx_sent(logic [7:0] ports);
+    for (int port = 0; port < PORTS; port++) begin
+      while (ports[port] && (rx_urgent[port].size() != 0 || rx_plan[port].size() != 0 || rx_in_frame[port])) begin
+        @(posedge core_clk);
+      end
+    end
+    wait_ns(20.0 * RING_PERIOD);
+  endtask
+
+  // Compare the receive counters with the frames sent, and the frames that reached the host
+  task automatic expect_rx_counts(int port, int frames, string step);
+    batch_start();
+    batch_read(port + 1, REG_RX_FRAMES);
+    batch_read(port + 1, REG_RX_PFC);
+    batch_read(port + 1, REG_RX_PFC_DROPPED);
+    batch_finish();
+    if (batch_value[0] != 16'(frames)) begin
+      fail($sformatf("rx_stray: port %0d RX_FRAMES %0d after %s, expected %0d", port, batch_value[0], step, frames));
+    end
+    if (batch_value[1] != 16'(pfc_applied[port])) begin
+      fail($sformatf("rx_stray: port %0d RX_PFC %0d after %s, expected %0d", port, batch_value[1], step, pfc_applied[port]));
+    end
+    if (batch_value[2] != 16'(pfc_dropped[port])) begin
+      fail($sformatf("rx_stray: port %0d RX_PFC_DROPPED %0d after %s, expected %0d", port, batch_value[2], step, pfc_dropped[port]));
+    end
+    if (rx_frames_delivered[port] != frames) begin
+      fail($sformatf("rx_stray: host_rx%0d delivered %0d frames after %s, expected %0d", port, rx_frames_delivered[port], step, frames));
+    end
+    note($sformatf("rx_stray: port %0d after %s: RX_FRAMES %0d, RX_PFC %0d, RX_PFC_DROPPED %0d",
+                   port, step, batch_value[0], batch_value[1], batch_value[2]));
+  endtask
+
+  task automatic run_rx_stray();
+    logic [15:0] times [8];
+    byte unsigned frame_bytes[$];
+    logic [127:0] pfc_header;
+    real applied;
+    real pause_end;
+    real stray_time;
+    int sent_before;
+    int starts_before;
+
+    // Build the first beat of a PFC frame, for a stray to carry
+    foreach (times[index]) begin
+      times[index] = 16'hFFFF;
+    end
+    pfc_bytes(frame_bytes, 8'hFF, times, 64, 8'h00);
+    for (int lane = 0; lane < 16; lane++) begin
+      pfc_header[8 * lane +: 8] = frame_bytes[lane];
+    end
+
+    // Send strays between normal frames on port 5, which never sees a PFC frame
+    note("rx_stray: stray beats between normal frames on port 5");
+    rx_push_frame(5, 96, 0, 1);
+    push_stray(5, 1, 0, '1, 16'hFFFF);
+    push_stray(5, 1, 1, '1, 16'h0001);
+    rx_push_frame(5, 64, 0, 1);
+    push_stray(5, 0, 0, pfc_header, 16'hFFFF);
+    rx_push_frame(5, 130, 0, 1);
+
+    // Send a stray right behind the last beat of a PFC frame on port 6
+    note("rx_stray: stray beat right behind a PFC frame on port 6");
+    times[6] = 16'd100;
+    pfc_bytes(frame_bytes, 8'h40, times, 64, 8'h00);
+    sent_before = rx_pfc_sent[6];
+    rx_push_beats(6, frame_bytes, 0, 0, 1, 1);
+    push_stray(6, 1, 0, '1, 16'hFFFF);
+    rx_push_frame(6, 64, 0, 1);
+    while (rx_pfc_sent[6] == sent_before) begin
+      @(posedge core_clk);
+    end
+    pfc_applied[6]++;
+    pause_until[6][6] = rx_pfc_last_time[6] + 4.0 * 100.0 * PORT_PERIOD;
+
+    // Pause priority 2 of port 3 for 150 quanta (768 ns) with a four-beat PFC frame
+    note("rx_stray: PFC frame pauses priority 2 of port 3 for 150 quanta");
+    times[2] = 16'd150;
+    send_pfc(3, 8'h04, times);
+    applied = rx_pfc_last_time[3];
+    pause_end = pause_until[3][2];
+
+    // Hold a packet of queue 2 behind the pause
+    wait_ns(40.0);
+    starts_before = mac_starts[3][2];
+    host_send(3, 2, 128);
+    wait_until_ns(applied + 200.0);
+    check_paused(3);
+
+    // Send the three strays late in the pause, so that one taken as a PFC frame's end would restart the timer
+    wait_until_ns(applied + 600.0);
+    note("rx_stray: strays with eop, with eop and err, and without eop on port 3, then two frames");
+    push_stray(3, 1, 0, '1, 16'hFFFF);
+    push_stray(3, 1, 1, '1, 16'h00FF);
+    push_stray(3, 0, 0, pfc_header, 16'hFFFF);
+    rx_push_frame(3, 100, 0, 1);
+    rx_push_frame(3, 64, 0, 1);
+
+    // Queue 2 must start only once the PFC frame's time has run out
+    while (mac_starts[3][2] == starts_before && $realtime < pause_end + STRAY_RESUME_LIMIT) begin
+      @(posedge core_clk);
+    end
+    if (mac_starts[3][2] == starts_before) begin
+      fail($sformatf("rx_stray: port 3 queue 2 not started %0.1f ns after its pause should have ended", STRAY_RESUME_LIMIT));
+    end else if ($realtime < pause_end) begin
+      fail($sformatf("rx_stray: port 3 queue 2 started %0.1f ns before its pause ended", pause_end - $realtime));
+    end else begin
+      note($sformatf("rx_stray: port 3 queue 2 started %0.1f ns after its pause ended", $realtime - pause_end));
+    end
+
+    // Read PAUSED once the status can no longer show the real frame's pause
+    wait_until_ns(pause_end + 40.0 * RING_PERIOD + 10.0);
+    check_paused(3);
+    wait_rx_sent(8'h68);
+    expect_rx_counts(3, 2, "strays behind a PFC frame");
+    expect_rx_counts(5, 3, "strays between normal frames");
+    expect_rx_counts(6, 1, "a stray right behind a PFC frame");
+
+    // Send a stray right behind a normal frame on port 3, and one after an idle gap on port 5
+    note("rx_stray: stray beats behind normal frames on ports 3 and 5");
+    rx_push_frame(3, 80, 0, 1);
+    push_stray(3, 1, 0, '1, 16'hFFFF);
+    rx_push_frame(3, 64, 0, 1);
+    rx_push_frame(5, 48, 0, 1);
+    wait_rx_sent(8'h20);
+    push_stray(5, 1, 0, '1, 16'h0003);
+    stray_time = $realtime;
+    wait_core(20);
+    rx_push_frame(5, 64, 0, 1);
+    wait_until_ns(stray_time + 40.0 * RING_PERIOD + 10.0);
+    check_paused(3);
+    check_paused(5);
+    wait_rx_sent(8'h28);
+    expect_rx_counts(3, 4, "a stray behind a normal frame");
+    expect_rx_counts(5, 5, "a stray after an idle gap");
+
+    settle();
+    check_counters();
+  endtask
+
   // Clear the shared state, so no run depends on a simulator's start values
   function automatic void clear_state();
     for (int port = 0; port < PORTS; port++) begin
@@ -3189,6 +3358,24 @@
     reclaims_seen = 0;
   endfunction
 
+  // End one test of a run as the run's end does (drain, then account for every cell and packet), then start the next
+  // from every reset asserted and a cleared state, keeping the errors found so far
+  task automatic end_and_restart(string first);
+    int errors_so_far;
+    int prints_so_far;
+    note($sformatf("draining after %s", first));
+    unpause_all();
+    settle();
+    check_leftovers();
+    check_cells();
+    errors_so_far = errors;
+    prints_so_far = error_prints;
+    clear_state();
+    errors = errors_so_far;
+    error_prints = prints_so_far;
+    reset_all();
+  endtask
+
   // Run sequence
   initial begin
     int unsigned seed;
@@ -3232,7 +3419,14 @@
       "stall": run_stall();
       "model_cases": run_model_cases();
       "port0": run_port0();
-      "storm_start": run_storm_start();
+      // The specification's bench holds twelve runs at most, so release 1.1's run storm_start also holds rx_stray,
+      // after storm_start's own end checks and a reset of every domain; rx_stray still runs alone by its name
+      "storm_start": begin
+        run_storm_start();
+        end_and_restart("storm_start");
+        run_rx_stray();
+      end
+      "rx_stray": run_rx_stray();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
