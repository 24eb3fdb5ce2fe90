--- a/tb/crs_top_tb.sv
+++ b/tb/crs_top_tb.sv
@@ -20,6 +20,11 @@
   localparam logic [16:0] FAULT_SET_A = 17'h1_9669;
   localparam logic [16:0] FAULT_SET_B = 17'h0_6996;
 
+  // REVISION at the top node and at every slice, from release 1.3 on
+  localparam int REVISION_TOP = 7;
+  localparam int REVISION_SLICE = 6;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1201;
+
   localparam int IDLE = 0;
   localparam int RUN = 1;
   localparam int EITHER = 2;
@@ -2010,7 +2015,8 @@
 
       // read every index of every node that holds no register
       for (int node = RING_NODE_TOP; node <= SLICES; node++) begin
-        for (int register = (node == RING_NODE_TOP) ? REG_ID + 1 : REG_ACTIVE + 1; register < 16; register++) begin
+        for (int register = (node == RING_NODE_TOP) ? REVISION_TOP + 1 : REVISION_SLICE + 1; register < 16;
+             register++) begin
           ring_read(node, register, echo);
           if (echo != 32'hA5C3_0F69) fail($sformatf("read of no register %0d in node %0d returned %h", register, node,
                                                      echo));
@@ -2018,6 +2024,15 @@
       end
       $display("bench: read every index without a register");
     end
+
+    // read REVISION at every node, write it and read it again
+    for (int node = RING_NODE_TOP; node <= SLICES; node++) begin
+      int register;
+      register = (node == RING_NODE_TOP) ? REVISION_TOP : REVISION_SLICE;
+      expect_register(node, register, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION");
+      ring_write(node, register, ~REVISION_VALUE);
+      expect_register(node, register, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after a write");
+    end
     check_all();
 
     // send two reads with no gap
