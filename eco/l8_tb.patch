diff -ruN eco1/tb/midge_pdec_tb_apb.svh l8/tb/midge_pdec_tb_apb.svh
--- eco1/tb/midge_pdec_tb_apb.svh	2026-12-21 20:52:15.433198429 +0000
+++ l8/tb/midge_pdec_tb_apb.svh	2026-12-21 20:52:15.445104888 +0000
@@ -3,7 +3,7 @@
 localparam logic [11:0] ADDR_STATUS = 12'h008;
 localparam logic [11:0] ADDR_CNT_DECODED = 12'h010;
 localparam logic [11:0] ADDR_CNT_STRAY = 12'h020;
-localparam logic [31:0] ID_VALUE = 32'h5044_4302;
+localparam logic [31:0] ID_VALUE = 32'h5044_4382;
 
 int apb_wait_limit = 64;
 
diff -ruN eco1/tb/midge_pdec_tb_cases.svh l8/tb/midge_pdec_tb_cases.svh
--- eco1/tb/midge_pdec_tb_cases.svh	2026-12-21 20:52:15.425085685 +0000
+++ l8/tb/midge_pdec_tb_cases.svh	2026-12-21 20:52:15.445313651 +0000
@@ -47,7 +47,7 @@
   int early_stop = -1;
   logic [63:0] value[7];
 
-  path = {"tests/cases/", name, ".txt"};
+  path = {"tests/cases/l8/", name, ".txt"};
   file = $fopen(path, "r");
   if (file == 0) fail({"cannot open ", path});
 
diff -ruN eco1/tb/midge_pdec_tb_early.svh l8/tb/midge_pdec_tb_early.svh
--- eco1/tb/midge_pdec_tb_early.svh	2026-12-21 20:52:15.425522220 +0000
+++ l8/tb/midge_pdec_tb_early.svh	2026-12-21 20:52:17.457781308 +0000
@@ -334,3 +334,36 @@
   run_queue_part();
   run_resets_part(enable_first, enable_last);
 endtask
+
+// A case file of the base decoded with EARLY_STOP_EN at 1. A DCI codeword that the base decodes must give the same
+// result, and one that fails its CRC must stop early, so the records serve with their status words changed.
+task automatic run_checked(string name);
+  int first = item_count;
+  int stops = 0;
+
+  test_name = {name, " checked"};
+  totals_given = 1'b0;
+  load_cases(name);
+  if (!totals_given) fail("case file has no T line");
+  for (int item = first; item < item_count; item++) begin
+    if (item_stray[item] || code_of(item) == CODE_HEADER_ERROR) continue;
+    item_early_stop[item] = 1;
+    if (item_dci[item] && code_of(item) == CODE_CRC_FAIL) begin
+      item_status[item] = {8'h00, item_status[item][23:11], 3'b000, 4'h0, 2'b00, 2'(CODE_EARLY_STOP)};
+      item_words[item] = 0;
+      stops++;
+    end
+  end
+  for (int i = 0; i < 5; i++) begin
+    part_totals[i] = total_count[i];
+    part_mark[i] = count[i];
+  end
+  part_totals[CODE_CRC_FAIL] -= stops;
+  part_totals[CODE_EARLY_STOP] += stops;
+
+  manage_early_stop = 1'b1;
+  send_items(first, item_count - 1);
+  finish_traffic();
+  manage_early_stop = 1'b0;
+  check_part(1);
+endtask
diff -ruN eco1/tb/midge_pdec_tb_runs.svh l8/tb/midge_pdec_tb_runs.svh
--- eco1/tb/midge_pdec_tb_runs.svh	2026-12-21 20:52:15.433873984 +0000
+++ l8/tb/midge_pdec_tb_runs.svh	2026-12-21 20:52:17.457060396 +0000
@@ -536,6 +536,7 @@
     "mix": begin
       run_cases("mix", 10, 80);
       busy_apb_reset(0);
+      run_checked("mix");
     end
     "reorder": begin
       run_cases("reorder", 0, 100);
@@ -545,6 +546,8 @@
       run_cases("distinct", 0, 100);
       busy_single(0);
       busy_edges(0);
+      run_checked("distinct");
+      run_checked("last_slot");
     end
     "header_errors": begin
       run_header_errors();
