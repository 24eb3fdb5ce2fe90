--- a/rtl/crs_pkg.sv
+++ b/rtl/crs_pkg.sv
@@ -71,6 +71,6 @@
 
   // mask revision
   localparam logic [7:0] BASE_LAYER_RELEASE = 8'h20;
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
 endpackage
