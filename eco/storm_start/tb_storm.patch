diff -ru a/tb/mesquite_tb.sv b/tb/mesquite_tb.sv
--- a/tb/mesquite_tb.sv
+++ b/tb/mesquite_tb.sv
@@ -1323,17 +1323,18 @@
     expect_reg(2, REG_STORM, 16'h0808, "STORM of port 1");
     expect_reg(6, REG_STORM, 16'h0202, "STORM of port 5");
 
-    // Reclaim-done interrupt and write-one-to-clear
-    expect_reg(TOP_HOP, REG_IRQ_STATUS, 16'h0003, "IRQ_STATUS");
+    // Reclaim-done interrupt and write-one-to-clear. From release 1.1 bit 2 (storm started) is set since this run's
+    // first storm, and no write here clears it.
+    expect_reg(TOP_HOP, REG_IRQ_STATUS, 16'h0007, "IRQ_STATUS");
     if (host_irq !== 1'b1) begin
       fail("storm: host_irq low with reclaim done and enabled");
     end
     ring_write(TOP_HOP, REG_IRQ_STATUS, 16'h0000);
     wait_ns(20.0 * RING_PERIOD);
-    expect_reg(TOP_HOP, REG_IRQ_STATUS, 16'h0003, "IRQ_STATUS after writing 0");
+    expect_reg(TOP_HOP, REG_IRQ_STATUS, 16'h0007, "IRQ_STATUS after writing 0");
     ring_write(TOP_HOP, REG_IRQ_STATUS, 16'h0003);
     wait_ns(20.0 * RING_PERIOD);
-    expect_reg(TOP_HOP, REG_IRQ_STATUS, 16'h0001, "IRQ_STATUS after writing 1s");
+    expect_reg(TOP_HOP, REG_IRQ_STATUS, 16'h0005, "IRQ_STATUS after writing 1s");
     wait_ns(20.0 * RING_PERIOD);
     if (host_irq !== 1'b0) begin
       fail("storm: host_irq high after reclaim done was cleared");
