diff -ruN a/rtl/midge_pdec.v b/rtl/midge_pdec.v
--- eco1/rtl/midge_pdec.v	2026-12-21 15:49:36.654478460 +0000
+++ l8/rtl/midge_pdec.v	2026-12-21 15:49:40.850850064 +0000
@@ -1,5 +1,5 @@
 module midge_pdec #(
-  parameter LIST_SIZE = 6,
+  parameter LIST_SIZE = 8,
   parameter METRIC_WIDTH = 10
 ) (
   input clk,
diff -ruN a/rtl/pdec_apb.v b/rtl/pdec_apb.v
--- eco1/rtl/pdec_apb.v	2026-12-21 15:49:36.655121009 +0000
+++ l8/rtl/pdec_apb.v	2026-12-21 15:49:40.853996638 +0000
@@ -27,7 +27,7 @@
   output config_early_stop
 );
 
-  localparam [31:0] BLOCK_ID = 32'h5044_4302;
+  localparam [31:0] BLOCK_ID = 32'h5044_4382;
 
   reg enable;
   reg early_stop;
