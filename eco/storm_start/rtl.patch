diff -ru a/rtl/mesquite_top.sv b/rtl/mesquite_top.sv
--- a/rtl/mesquite_top.sv
+++ b/rtl/mesquite_top.sv
@@ -668,6 +668,9 @@
   logic                storm_irq_enable;
   logic                reclaim_irq_enable;
   logic                irq_clear;
+  logic                start_irq_enable;
+  logic                start_clear;
+  logic                storm_started;
   logic                storm_pending;
   logic                reclaim_done;
   logic [15:0]         reclaim_count;
@@ -1870,6 +1873,8 @@
     .storm_irq_enable   (storm_irq_enable),
     .reclaim_irq_enable (reclaim_irq_enable),
     .irq_clear          (irq_clear),
+    .start_irq_enable   (start_irq_enable),
+    .start_clear        (start_clear),
     .storm              (storm),
     .victim_valid       (victim_valid),
     .victim_queue       (victim_queue),
@@ -1885,6 +1890,7 @@
     .port_busy          (port_busy),
     .storm_pending      (storm_pending),
     .reclaim_done       (reclaim_done),
+    .storm_started      (storm_started),
     .reclaim_count      (reclaim_count),
     .last_valid         (last_valid),
     .last_port          (last_port),
@@ -1910,8 +1916,11 @@
     .storm_irq_enable   (storm_irq_enable),
     .reclaim_irq_enable (reclaim_irq_enable),
     .irq_clear          (irq_clear),
+    .start_irq_enable   (start_irq_enable),
+    .start_clear        (start_clear),
     .storm_pending      (storm_pending),
     .reclaim_done       (reclaim_done),
+    .storm_started      (storm_started),
     .reclaim_count      (reclaim_count),
     .last_valid         (last_valid),
     .last_port          (last_port),
diff -ru a/rtl/reclaim_controller.sv b/rtl/reclaim_controller.sv
--- a/rtl/reclaim_controller.sv
+++ b/rtl/reclaim_controller.sv
@@ -10,6 +10,8 @@
   input  logic              storm_irq_enable,
   input  logic              reclaim_irq_enable,
   input  logic              irq_clear,
+  input  logic              start_irq_enable,
+  input  logic              start_clear,
 
   // Storm flags, queues indexed by 8 x port + priority
   input  logic [63:0]       storm,
@@ -39,6 +41,7 @@
   // Status and interrupt
   output logic              storm_pending,
   output logic              reclaim_done,
+  output logic              storm_started,
   output logic [15:0]       reclaim_count,
   output logic              last_valid,
   output logic [2:0]        last_port,
@@ -157,10 +160,13 @@
   end
 
   // Raise the interrupt level
+  // A storm start is the storm set leaving empty, seen against the registered
+  // level, and it wins over a clear in the same cycle.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       storm_pending <= 1'b0;
       reclaim_done <= 1'b0;
+      storm_started <= 1'b0;
       host_irq <= 1'b0;
     end else begin
       storm_pending <= |storm;
@@ -169,7 +175,12 @@
       end else if (irq_clear) begin
         reclaim_done <= 1'b0;
       end
-      host_irq <= (storm_pending & storm_irq_enable) | (reclaim_done & reclaim_irq_enable);
+      if ((|storm) && !storm_pending) begin
+        storm_started <= 1'b1;
+      end else if (start_clear) begin
+        storm_started <= 1'b0;
+      end
+      host_irq <= (storm_pending & storm_irq_enable) | (reclaim_done & reclaim_irq_enable) | (storm_started & start_irq_enable);
     end
   end
 
diff -ru a/rtl/top_registers.sv b/rtl/top_registers.sv
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -19,10 +19,13 @@
   output logic              storm_irq_enable,
   output logic              reclaim_irq_enable,
   output logic              irq_clear,
+  output logic              start_irq_enable,
+  output logic              start_clear,
 
   // Core domain status from the reclaim controller
   input  logic              storm_pending,
   input  logic              reclaim_done,
+  input  logic              storm_started,
   input  logic [15:0]       reclaim_count,
   input  logic              last_valid,
   input  logic [2:0]        last_port,
@@ -46,13 +49,14 @@
   logic [15:0] reg_read_data;
 
   logic        control_write;
-  logic [4:0]  control_write_data;
-  logic [4:0]  control_ring;
-  logic [4:0]  control_core;
+  logic [7:0]  control_write_data;
+  logic [7:0]  control_ring;
+  logic [7:0]  control_core;
   logic [1:0]  clear_seen;
+  logic [1:0]  start_clear_seen;
 
-  logic [42:0] reclaim_status;
-  logic [42:0] reclaim_status_ring;
+  logic [43:0] reclaim_status;
+  logic [43:0] reclaim_status_ring;
   logic [7:0][24:0] column_status_ring;
 
   ring_node u_node (
@@ -68,24 +72,27 @@
     .reg_read_data  (reg_read_data)
   );
 
-  // Merge CONTROL and the reclaim-done clear into one crossing
-  // A write of 1 to IRQ_STATUS bit 1 steps a two-bit count that the core
-  // side watches for a change. Two clears could only cancel after four
-  // writes within one transfer, which the ring cannot deliver.
-  assign control_write = reg_write && (reg_address == 8'h01 || (reg_address == 8'h02 && reg_write_data[1]));
+  // Merge CONTROL and both sticky clears into one crossing
+  // A write of 1 to IRQ_STATUS bit 1 or bit 2 steps that bit's two-bit count,
+  // which the core side watches for a change. Two clears could only cancel
+  // after four writes within one transfer, which the ring cannot deliver.
+  // CONTROL bit 3 sits at bit 5, so that the release 1.0 bits keep their place.
+  assign control_write = reg_write && (reg_address == 8'h01 || (reg_address == 8'h02 && (reg_write_data[1] || reg_write_data[2])));
 
   always_comb begin
     control_write_data = control_ring;
     if (reg_address == 8'h01) begin
       control_write_data[2:0] = reg_write_data[2:0];
+      control_write_data[5] = reg_write_data[3];
     end else begin
-      control_write_data[4:3] = control_ring[4:3] + 2'd1;
+      control_write_data[4:3] = control_ring[4:3] + 2'(reg_write_data[1]);
+      control_write_data[7:6] = control_ring[7:6] + 2'(reg_write_data[2]);
     end
   end
 
   cdc_control #(
-    .WIDTH       (5),
-    .RESET_VALUE (5'b00001)
+    .WIDTH       (8),
+    .RESET_VALUE (8'b00000001)
   ) u_control (
     .src_clk        (ring_clk),
     .src_rst_n      (rst_core_ring_n),
@@ -100,6 +107,7 @@
   assign reclaim_enable = control_core[0];
   assign storm_irq_enable = control_core[1];
   assign reclaim_irq_enable = control_core[2];
+  assign start_irq_enable = control_core[5];
 
   // Turn a count step into a clear pulse
   always_ff @(posedge core_clk) begin
@@ -112,11 +120,21 @@
     end
   end
 
+  always_ff @(posedge core_clk) begin
+    if (!rst_core_n) begin
+      start_clear_seen <= '0;
+      start_clear <= 1'b0;
+    end else begin
+      start_clear_seen <= control_core[7:6];
+      start_clear <= start_clear_seen != control_core[7:6];
+    end
+  end
+
   // Copy the reclaim status into the ring domain
-  assign reclaim_status = {storm_pending, reclaim_done, reclaim_count, last_valid, last_port, last_queue, last_cells, last_packets};
+  assign reclaim_status = {storm_started, storm_pending, reclaim_done, reclaim_count, last_valid, last_port, last_queue, last_cells, last_packets};
 
   cdc_status #(
-    .WIDTH (43)
+    .WIDTH (44)
   ) u_reclaim_status (
     .scan_en   (scan_en),
     .src_clk   (core_clk),
@@ -148,8 +166,8 @@
     reg_read_data = '0;
     case (reg_address)
       8'h00: reg_read_data = BLOCK_ID;
-      8'h01: reg_read_data = {13'd0, control_ring[2:0]};
-      8'h02: reg_read_data = {14'd0, reclaim_status_ring[41], reclaim_status_ring[42]};
+      8'h01: reg_read_data = {12'd0, control_ring[5], control_ring[2:0]};
+      8'h02: reg_read_data = {13'd0, reclaim_status_ring[43], reclaim_status_ring[41], reclaim_status_ring[42]};
       8'h03: reg_read_data = reclaim_status_ring[40:25];
       8'h04: reg_read_data = {reclaim_status_ring[24], 9'd0, reclaim_status_ring[23:18]};
       8'h05: reg_read_data = {7'd0, reclaim_status_ring[17:9]};
