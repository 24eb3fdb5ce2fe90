--- a/tb/crs_top_tb.sv
+++ b/tb/crs_top_tb.sv
@@ -1190,6 +1190,30 @@
     if (worst_latency != FIRST_SAMPLE + 1) fail($sformatf("epoch latency %0d edges", worst_latency));
   endtask
 
+  // switch test_mode
+  // The switch waits for an edge of clk with ring_clk low, so that the ring's clock mux passes no extra edge.
+  task automatic set_test_mode(bit value);
+    @(negedge clk);
+    while (ring_clk) @(negedge clk);
+    test_mode = value;
+    $display("bench: test_mode %0b from edge %0d", value, edge_count);
+  endtask
+
+  // pulse the core reset between two edges in capture mode
+  // In test mode the reset bypasses its synchronizers, so a pulse shorter than a period reaches every register
+  // with no clock edge under it, and each register must clear on the level alone.
+  task automatic capture_reset_pulse();
+    set_test_mode(1'b1);
+    @(posedge clk);
+    #(period_ns / 8.0);
+    rst_n = 1'b0;
+    #(period_ns / 4.0);
+    rst_n = 1'b1;
+    $display("bench: core reset pulsed between edges %0d and %0d", edge_count, edge_count + 1);
+    cycles(8);
+    set_test_mode(1'b0);
+  endtask
+
   // core reset in mid-traffic, then a transfer at the first ready cycle
   task automatic test_reset_core();
     int reset_edge;
@@ -1248,6 +1272,15 @@
     cycles(BLOCK);
     drain(21);
     check_all();
+
+    // clear running channels with a reset that no edge sees
+    push_workload_block(22);
+    wait_loads();
+    settle();
+    strobe(22);
+    cycles(40);
+    capture_reset_pulse();
+    check_all();
   endtask
 
   // ring reset in mid-traffic, then a frame in the first ring cycle after it ends
