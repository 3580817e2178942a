diff -ruN a/tb/midge_pdec_tb_apb.svh b/tb/midge_pdec_tb_apb.svh
--- eco1/tb/midge_pdec_tb_apb.svh	2026-12-21 15:49:36.658644646 +0000
+++ l8/tb/midge_pdec_tb_apb.svh	2026-12-21 15:49:40.858169350 +0000
@@ -3,7 +3,7 @@
 localparam logic [11:0] ADDR_STATUS = 12'h008;
 localparam logic [11:0] ADDR_CNT_DECODED = 12'h010;
 localparam logic [11:0] ADDR_CNT_STRAY = 12'h020;
-localparam logic [31:0] ID_VALUE = 32'h5044_4302;
+localparam logic [31:0] ID_VALUE = 32'h5044_4382;
 
 int apb_wait_limit = 64;
 
diff -ruN a/tb/midge_pdec_tb_cases.svh b/tb/midge_pdec_tb_cases.svh
--- eco1/tb/midge_pdec_tb_cases.svh	2026-12-21 15:49:36.650214662 +0000
+++ l8/tb/midge_pdec_tb_cases.svh	2026-12-21 15:49:40.862139002 +0000
@@ -47,7 +47,7 @@
   int early_stop = -1;
   logic [63:0] value[7];
 
-  path = {"tests/cases/", name, ".txt"};
+  path = {"tests/cases/l8/", name, ".txt"};
   file = $fopen(path, "r");
   if (file == 0) fail({"cannot open ", path});
 
