--- a/rtl/crs_pkg.sv
+++ b/rtl/crs_pkg.sv
@@ -58,6 +58,7 @@
   localparam int REG_BANK_LOADED = 4;
   localparam int REG_INVALID_COUNT = 5;
   localparam int REG_ID = 6;
+  localparam int REG_TOP_REVISION = 7;
 
   // slice registers
   localparam int REG_CHANNEL_ENABLE = 0;
@@ -66,5 +67,10 @@
   localparam int REG_DROP_DISABLED = 3;
   localparam int REG_SLOT_BUSY = 4;
   localparam int REG_ACTIVE = 5;
+  localparam int REG_SLICE_REVISION = 6;
+
+  // mask revision
+  localparam logic [7:0] BASE_LAYER_RELEASE = 8'h12;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
 endpackage
--- a/rtl/crs_slice_ring.sv
+++ b/rtl/crs_slice_ring.sv
@@ -25,7 +25,7 @@
   input  logic [CHANNELS-1:0] pending
 );
 
-  localparam int REGISTER_COUNT = 6;
+  localparam int REGISTER_COUNT = 7;
   localparam int STATUS_BITS = 3 * 16 + 16 + 2 * CHANNELS;
   localparam int COUNT_BITS = $clog2(CHANNELS + 1);
 
@@ -176,6 +176,7 @@
         read_data[CHANNELS-1:0] = ring_active;
         read_data[16 +: CHANNELS] = ring_pending;
       end
+      4'(REG_SLICE_REVISION): read_data[15:0] = {BASE_LAYER_RELEASE, METAL_REVISION};
       default: read_data = 32'd0;
     endcase
   end
--- a/rtl/crs_top_ring.sv
+++ b/rtl/crs_top_ring.sv
@@ -35,7 +35,7 @@
   input  logic [15:0] invalid_count
 );
 
-  localparam int REGISTER_COUNT = 7;
+  localparam int REGISTER_COUNT = 8;
   localparam int FLAG_BITS = SLICES * BANKS + 1;
   localparam int STATUS_WIDTH = 9 + 9 + FLAG_BITS + 9 + SLICES * BANKS + 16;
   localparam logic [23:0] ID_TEXT = 24'h435253;
@@ -169,6 +169,7 @@
       4'(REG_BANK_LOADED): read_data = 32'(status_loaded);
       4'(REG_INVALID_COUNT): read_data = 32'(status_invalid);
       4'(REG_ID): read_data = {ID_TEXT, 8'(CHANNELS)};
+      4'(REG_TOP_REVISION): read_data = {16'd0, BASE_LAYER_RELEASE, METAL_REVISION};
       default: read_data = 32'd0;
     endcase
   end
