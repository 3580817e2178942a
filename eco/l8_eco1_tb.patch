diff -ruN l8/tb/midge_pdec_tb.sv l8_eco1/tb/midge_pdec_tb.sv
--- l8/tb/midge_pdec_tb.sv	2026-12-23 04:12:00.519034790 +0000
+++ l8_eco1/tb/midge_pdec_tb.sv	2026-12-23 04:12:00.523224979 +0000
@@ -46,5 +46,6 @@
   `include "midge_pdec_tb_runs.svh"
   `include "midge_pdec_tb_early.svh"
   `include "midge_pdec_tb_busy.svh"
+  `include "midge_pdec_tb_gap.svh"
 
 endmodule
diff -ruN l8/tb/midge_pdec_tb_apb.svh l8_eco1/tb/midge_pdec_tb_apb.svh
--- l8/tb/midge_pdec_tb_apb.svh	2026-12-23 04:12:00.518922480 +0000
+++ l8_eco1/tb/midge_pdec_tb_apb.svh	2026-12-23 04:12:00.523176779 +0000
@@ -1,9 +1,11 @@
 localparam logic [11:0] ADDR_ID = 12'h000;
 localparam logic [11:0] ADDR_CTRL = 12'h004;
 localparam logic [11:0] ADDR_STATUS = 12'h008;
+localparam logic [11:0] ADDR_GAP_LIMIT = 12'h00C;
 localparam logic [11:0] ADDR_CNT_DECODED = 12'h010;
 localparam logic [11:0] ADDR_CNT_STRAY = 12'h020;
-localparam logic [31:0] ID_VALUE = 32'h5044_4382;
+localparam logic [31:0] ID_VALUE = 32'h5044_4383;
+localparam logic [9:0] GAP_RESET = 10'd35;
 
 int apb_wait_limit = 64;
 
@@ -12,7 +14,7 @@
 int apb_waits;
 
 function automatic bit register_address(logic [11:0] address);
-  return address == ADDR_ID || address == ADDR_CTRL || address == ADDR_STATUS;
+  return address == ADDR_ID || address == ADDR_CTRL || address == ADDR_STATUS || address == ADDR_GAP_LIMIT;
 endfunction
 
 task automatic apb_idle();
diff -ruN l8/tb/midge_pdec_tb_cases.svh l8_eco1/tb/midge_pdec_tb_cases.svh
--- l8/tb/midge_pdec_tb_cases.svh	2026-12-23 04:12:00.519078693 +0000
+++ l8_eco1/tb/midge_pdec_tb_cases.svh	2026-12-23 04:12:00.523058677 +0000
@@ -19,6 +19,11 @@
 // EARLY_STOP_EN that a record was computed with, -1 where the file has no X line
 int item_early_stop[MAX_CODEWORDS];
 
+// GAP_LIMIT that a record was computed with, the largest where the file has no G line before it
+localparam int GAP_LIMIT_MAX = 1023;
+int item_gap_limit[MAX_CODEWORDS];
+string case_folder = "tests/cases/l8/";
+
 logic [47:0] beat_llr[MAX_BEATS];
 logic [7:0] beat_frozen[MAX_BEATS];
 int beat_count = 0;
@@ -45,9 +50,10 @@
   int current = -1;
   int stray_item = -1;
   int early_stop = -1;
+  int gap_limit = GAP_LIMIT_MAX;
   logic [63:0] value[7];
 
-  path = {"tests/cases/l8/", name, ".txt"};
+  path = {case_folder, name, ".txt"};
   file = $fopen(path, "r");
   if (file == 0) fail({"cannot open ", path});
 
@@ -78,6 +84,9 @@
         item_beats[current] = 0;
         item_beat_start[current] = beat_count;
         item_early_stop[current] = early_stop;
+        item_gap_limit[current] = gap_limit;
+        if (item_status[current][3] || (item_status[current][2] && item_status[current][1:0] != 2'd1))
+          fail($sformatf("%s:%0d: status bit 2 without code 1, or bit 3 set", path, line_number));
       end
 
       "X": begin
@@ -87,6 +96,13 @@
         early_stop = int'(value[0]);
       end
 
+      "G": begin
+        if (current >= 0) fail($sformatf("%s:%0d: G inside a codeword", path, line_number));
+        fields = $sscanf(line, "G %d", value[0]);
+        if (fields != 1 || value[0] > GAP_LIMIT_MAX) fail($sformatf("%s:%0d: bad G line", path, line_number));
+        gap_limit = int'(value[0]);
+      end
+
       "B", "S": begin
         if (beat_count == MAX_BEATS) fail($sformatf("%s: too many beats", path));
         if (line[0] == "B") fields = $sscanf(line, "B %h %h", value[0], value[1]);
@@ -104,6 +120,7 @@
           item_beats[stray_item] = 0;
           item_beat_start[stray_item] = beat_count;
           item_early_stop[stray_item] = -1;
+          item_gap_limit[stray_item] = -1;
         end
         beat_llr[beat_count] = value[0][47:0];
         beat_frozen[beat_count] = value[1][7:0];
diff -ruN l8/tb/midge_pdec_tb_drive.svh l8_eco1/tb/midge_pdec_tb_drive.svh
--- l8/tb/midge_pdec_tb_drive.svh	2026-12-23 04:12:00.519398573 +0000
+++ l8_eco1/tb/midge_pdec_tb_drive.svh	2026-12-23 04:12:00.523650166 +0000
@@ -5,7 +5,7 @@
 bit input_busy = 1'b0;
 
 // a codeword's last beat waits for the configuration and for the run's own hold
-bit manage_early_stop = 1'b0;
+bit manage_config = 1'b0;
 bit hold_last_beat = 1'b0;
 bit switch_while_decoding = 1'b0;
 
diff -ruN l8/tb/midge_pdec_tb_early.svh l8_eco1/tb/midge_pdec_tb_early.svh
--- l8/tb/midge_pdec_tb_early.svh	2026-12-23 04:12:00.519131141 +0000
+++ l8_eco1/tb/midge_pdec_tb_early.svh	2026-12-23 04:12:00.523854630 +0000
@@ -1,8 +1,8 @@
 localparam logic [11:0] ADDR_CNT_EARLY_STOP = 12'h018;
 
-// CTRL as the bench wrote it, and whether a reset's resend may still be on its way to the core
+// CTRL and GAP_LIMIT as the bench wrote them
 logic [31:0] ctrl_written = 32'h1;
-bit config_resend = 1'b0;
+logic [9:0] gap_written = GAP_RESET;
 bit apb_in_reset = 1'b0;
 bit last_beat_held = 1'b0;
 int switches_while_decoding = 0;
@@ -14,20 +14,24 @@
 int unsigned part_totals[5];
 int unsigned part_mark[5];
 
-// a core reset brings the APB register's value back with the configuration, before in_ready rises
+// a core reset brings the APB registers' values back with the configuration, before in_ready rises
 always @(clk_sample) begin
-  if (rst_n !== 1'b1) core_early_stop = int'(ctrl_written[1]);
+  if (rst_n !== 1'b1) begin
+    core_early_stop = int'(ctrl_written[1]);
+    core_gap_limit = int'(gap_written);
+  end
 end
 
-// an APB reset returns CTRL to its defaults, which reach the core only after the reset ends
+// an APB reset returns CTRL and GAP_LIMIT to their defaults, which reach the core only after the reset ends
 always @(apb_sample) begin
   if (apb_presetn !== 1'b1) begin
     apb_in_reset = 1'b1;
     ctrl_written = 32'h1;
+    gap_written = GAP_RESET;
   end else if (apb_in_reset) begin
     apb_in_reset = 1'b0;
-    config_resend = 1'b1;
     core_early_stop = -1;
+    core_gap_limit = -1;
   end
 end
 
@@ -37,47 +41,62 @@
   core_early_stop = -1;
 endtask
 
-// STATUS bit 1 covers writes. The resend after an APB reset is given some APB cycles more, because the
-// interface does not say whether that bit covers it.
-task automatic confirm_ctrl();
+task automatic write_gap_limit(logic [31:0] value);
+  apb_expect_write(ADDR_GAP_LIMIT, value);
+  gap_written = value[9:0];
+  core_gap_limit = -1;
+endtask
+
+// STATUS bit 1 covers writes and the resend after either reset
+task automatic confirm_config();
   wait_update_done();
-  if (config_resend) begin
-    wait_apb_cycles(8);
-    config_resend = 1'b0;
-  end
   core_early_stop = int'(ctrl_written[1]);
+  core_gap_limit = int'(gap_written);
 endtask
 
-function automatic bit early_stop_settled(int item);
-  int needed = item_early_stop[item];
+function automatic bit config_settled(int item);
+  int early_stop = item_early_stop[item];
+  int limit = item_gap_limit[item];
 
-  return needed < 0 || (ctrl_written[1] == needed[0] && core_early_stop == needed);
+  return (early_stop < 0 || (ctrl_written[1] == early_stop[0] && core_early_stop == early_stop)) &&
+         (limit < 0 || (gap_written == limit[9:0] && core_gap_limit == limit));
 endfunction
 
+// -1 leaves a value as it is
+task automatic settle_config(int early_stop, int limit);
+  if (early_stop >= 0 && ctrl_written[1] != early_stop[0])
+    write_ctrl({ctrl_written[31:2], early_stop[0], ctrl_written[0]});
+  if (limit >= 0 && gap_written != limit[9:0]) write_gap_limit(32'(limit));
+  if ((early_stop >= 0 && core_early_stop != early_stop) || (limit >= 0 && core_gap_limit != limit)) confirm_config();
+endtask
+
 task automatic settle_early_stop(int needed);
-  if (ctrl_written[1] != needed[0]) write_ctrl({ctrl_written[31:2], needed[0], ctrl_written[0]});
-  if (core_early_stop != needed) confirm_ctrl();
+  settle_config(needed, -1);
 endtask
 
-// a codeword starts decoding when its last beat is taken, so its value must be in the core before then
+// a codeword starts decoding when its last beat is taken, so its values must be in the core before then
 task automatic before_last_beat(int item);
-  if (!hold_last_beat && (!manage_early_stop || early_stop_settled(item))) return;
+  if (!hold_last_beat && (!manage_config || config_settled(item))) return;
   drive_input_idle();
-  if (manage_early_stop && item_early_stop[item] >= 0) settle_early_stop(item_early_stop[item]);
+  if (manage_config) settle_config(item_early_stop[item], item_gap_limit[item]);
   last_beat_held = hold_last_beat;
   while (hold_last_beat) @(negedge clk);
   last_beat_held = 1'b0;
   @(negedge clk);
 endtask
 
-// the next record's value is written at once, while this codeword decodes
+// the next record's values are written at once, while this codeword decodes
 task automatic after_last_beat(int item);
   int next = item + 1;
+  bit early_stop_change;
+  bit limit_change;
 
-  if (!switch_while_decoding || next >= item_count || item_stray[next] || item_early_stop[next] < 0) return;
-  if (ctrl_written[1] == item_early_stop[next][0]) return;
-  settle_early_stop(item_early_stop[next]);
-  if (result_done[item]) fail($sformatf("item %0d ended before the EARLY_STOP_EN update did", item));
+  if (!switch_while_decoding || next >= item_count || item_stray[next]) return;
+  early_stop_change = item_early_stop[next] >= 0 && ctrl_written[1] != item_early_stop[next][0];
+  limit_change = item_gap_limit[next] >= 0 && gap_written != item_gap_limit[next][9:0];
+  if (!early_stop_change && !limit_change) return;
+  settle_config(item_early_stop[next], item_gap_limit[next]);
+  if (result_done[item]) fail($sformatf("item %0d ended before the configuration update did", item));
   switches_while_decoding++;
   @(negedge clk);
 endtask
@@ -125,7 +144,7 @@
 
   run_name = test_name;
   watchdog_cycles = 200000;
-  manage_early_stop = 1'b1;
+  manage_config = 1'b1;
 
   // back to back with out_ready high
   begin_part("workload");
@@ -288,7 +307,7 @@
   out_ready_hold = 1'b1;
   send_items(stop, stop);
   wait_out_valid();
-  manage_early_stop = 1'b0;
+  manage_config = 1'b0;
   hold_last_beat = 1'b1;
   last_beat_cycle[stop] = -1;
   fork
@@ -310,7 +329,7 @@
       if (apb_waits == 0) fail("an access completed before the APB logic left reset");
     end
   join
-  manage_early_stop = 1'b1;
+  manage_config = 1'b1;
   wait_cycles(50);
   out_ready_hold = 1'b0;
 
@@ -327,7 +346,7 @@
 
   run_name = test_name;
   watchdog_cycles = 300000;
-  manage_early_stop = 1'b1;
+  manage_config = 1'b1;
   run_enable_part();
   enable_first = part_first;
   enable_last = part_last;
@@ -361,9 +380,9 @@
   part_totals[CODE_CRC_FAIL] -= stops;
   part_totals[CODE_EARLY_STOP] += stops;
 
-  manage_early_stop = 1'b1;
+  manage_config = 1'b1;
   send_items(first, item_count - 1);
   finish_traffic();
-  manage_early_stop = 1'b0;
+  manage_config = 1'b0;
   check_part(1);
 endtask
diff -ruN l8/tb/midge_pdec_tb_gap.svh l8_eco1/tb/midge_pdec_tb_gap.svh
--- l8/tb/midge_pdec_tb_gap.svh	1970-01-01 00:00:00.000000000 +0000
+++ l8_eco1/tb/midge_pdec_tb_gap.svh	2026-12-23 04:12:00.523709938 +0000
@@ -0,0 +1,398 @@
+string gap_files[] = '{"near_rnti", "other_slot", "boundary", "unchanged", "back_to_back"};
+
+function automatic bit gap_result(int item);
+  return !item_stray[item] && code_of(item) == CODE_CRC_FAIL && item_status[item][2];
+endfunction
+
+// A record's result at another limit follows from its own where the gap is bounded: a GAP result at limit L stays
+// one at every limit up to L and is decoded at 1,023, and a decoded result stays decoded at every limit above L.
+function automatic bit known_at(int item, int limit);
+  if (gap_result(item)) return limit <= item_gap_limit[item] || limit == GAP_LIMIT_MAX;
+  if (code_of(item) == CODE_DECODED) return limit >= item_gap_limit[item];
+  return 1'b1;
+endfunction
+
+function automatic logic [31:0] status_at(int item, int limit);
+  if (gap_result(item) && limit > item_gap_limit[item]) return {item_status[item][31:3], 3'(CODE_DECODED)};
+  return item_status[item];
+endfunction
+
+// a record sent again, expected at another limit
+task automatic copy_record(int item, int limit, output int copy);
+  if (item_stray[item] || !known_at(item, limit))
+    fail($sformatf("item %0d has no known result at GAP_LIMIT %0d", item, limit));
+  if (item_count == MAX_CODEWORDS) fail("too many codewords");
+  copy = item_count;
+  item_count++;
+  item_stray[copy] = 1'b0;
+  item_log2n[copy] = item_log2n[item];
+  item_payload[copy] = item_payload[item];
+  item_rnti[copy] = item_rnti[item];
+  item_dci[copy] = item_dci[item];
+  item_delay[copy] = 0;
+  item_status[copy] = status_at(item, limit);
+  item_words[copy] = item_words[item];
+  item_word_start[copy] = item_word_start[item];
+  item_beats[copy] = item_beats[item];
+  item_beat_start[copy] = item_beat_start[item];
+  item_early_stop[copy] = item_early_stop[item];
+  item_gap_limit[copy] = limit;
+  cut_beats[copy] = 0;
+  last_beat_cycle[copy] = -1;
+endtask
+
+// GAP_LIMIT keeps bits 9:0 apart from CTRL, and a write to it starts an update as one to CTRL does
+task automatic run_gap_limit_register();
+  apb_expect_read(ADDR_GAP_LIMIT, GAP_LIMIT_MAX);
+  write_gap_limit(32'hFFFF_FC00);
+  apb_expect_read(ADDR_GAP_LIMIT, 32'h0);
+  write_gap_limit(32'hAAAA_A955);
+  apb_expect_read(ADDR_GAP_LIMIT, 32'h155);
+  write_gap_limit(32'h5555_56AA);
+  apb_expect_read(ADDR_GAP_LIMIT, 32'h2AA);
+  write_ctrl(32'h3);
+  apb_expect_read(ADDR_GAP_LIMIT, 32'h2AA);
+  apb_expect_read(ADDR_CTRL, 32'h3);
+  write_ctrl(32'h1);
+  write_gap_limit(32'hFFFF_FFFF);
+  apb_expect_read(ADDR_GAP_LIMIT, 32'h3FF);
+  apb_expect_read(ADDR_CTRL, 32'h1);
+  confirm_config();
+
+  // back to back, with an update in flight
+  apb_expect_burst('{ADDR_GAP_LIMIT, ADDR_STATUS, ADDR_GAP_LIMIT, ADDR_CTRL}, '{1'b1, 1'b0, 1'b0, 1'b0},
+                   '{32'h0000_0123, 32'h2, 32'h123, 32'h1});
+  apb_expect_burst('{ADDR_CTRL, ADDR_GAP_LIMIT, ADDR_GAP_LIMIT, ADDR_ID}, '{1'b1, 1'b1, 1'b0, 1'b0},
+                   '{32'h1, 32'hFFFF_FFFF, 32'h3FF, ID_VALUE});
+  gap_written = 10'h3FF;
+  core_gap_limit = -1;
+  confirm_config();
+endtask
+
+// GAP_LIMIT answers at its own address alone. The list holds every address one bit from it.
+task automatic run_gap_limit_neighbours();
+  logic [11:0] unmapped[11] = '{12'h00D, 12'h00E, 12'h00F, 12'h02C, 12'h04C, 12'h08C, 12'h10C, 12'h20C, 12'h40C,
+                                12'h80C, 12'h024};
+  logic [11:0] read_only[3] = '{ADDR_ID, ADDR_STATUS, 12'h01C};
+
+  apb_expect_read(ADDR_GAP_LIMIT, {22'h0, gap_written});
+  foreach (unmapped[i]) begin
+    apb_expect_read(unmapped[i], 32'h0, 1'b1);
+    apb_expect_write(unmapped[i], 32'h0, 1'b1);
+  end
+  foreach (read_only[i]) apb_expect_write(read_only[i], 32'h0, 1'b1);
+  apb_expect_read(ADDR_GAP_LIMIT, {22'h0, gap_written});
+endtask
+
+task automatic begin_gap_part(string name);
+  test_name = {run_name, " ", name};
+  part_first = item_count;
+  totals_given = 1'b0;
+  load_cases(name);
+  part_last = item_count - 1;
+  if (!totals_given) fail("case file has no T line");
+  for (int i = 0; i < 5; i++) begin
+    part_totals[i] = total_count[i];
+    part_mark[i] = count[i];
+  end
+endtask
+
+// a case file with gaps in the input, and with counter reads where one configuration serves every record. Results
+// at N = 512, K = 164 must come at the latency exactly, GAP results among them.
+task automatic gap_file(string name);
+  bit uniform = 1'b1;
+
+  begin_gap_part(name);
+  settle_config(item_early_stop[part_first], item_gap_limit[part_first]);
+  for (int item = part_first; item <= part_last; item++) begin
+    if (!item_stray[item] && (item_early_stop[item] != item_early_stop[part_first] ||
+                              item_gap_limit[item] != item_gap_limit[part_first]))
+      uniform = 1'b0;
+  end
+  input_gap_percent = 10;
+  exact_latency = 1'b1;
+  counter_polling = uniform;
+  fork
+    begin
+      send_items(part_first, part_last);
+      wait_results(result_wait_limit);
+      counter_polling = 1'b0;
+    end
+    poll_counters();
+  join
+  input_gap_percent = 0;
+  exact_latency = 1'b0;
+  finish_traffic();
+  check_part(1);
+endtask
+
+function automatic int find_gap_result(int first, int last, int least_limit);
+  int found = -1;
+
+  for (int item = first; item <= last; item++) begin
+    if (gap_result(item) && item_gap_limit[item] >= least_limit && item_early_stop[item] <= 0 &&
+        (found < 0 || item_beats[item] < item_beats[found]))
+      found = item;
+  end
+  return found;
+endfunction
+
+// a decoded result at a limit up to the given one, preferably from a slot other than 0
+function automatic int find_decoded(int first, int last, int limit);
+  int found = -1;
+
+  for (int item = first; item <= last; item++) begin
+    if (item_stray[item] || code_of(item) != CODE_DECODED || item_gap_limit[item] > limit || item_early_stop[item] > 0)
+      continue;
+    if (found < 0 || (item_status[item][10:8] != 0 && item_status[found][10:8] == 0) ||
+        ((item_status[item][10:8] != 0) == (item_status[found][10:8] != 0) && item_beats[item] < item_beats[found]))
+      found = item;
+  end
+  return found;
+endfunction
+
+function automatic bit same_codeword(int first, int second);
+  if (item_stray[first] || item_stray[second] || item_log2n[first] != item_log2n[second] ||
+      item_payload[first] != item_payload[second] || item_rnti[first] != item_rnti[second] ||
+      item_dci[first] != item_dci[second] || item_beats[first] != item_beats[second] ||
+      item_early_stop[first] != item_early_stop[second])
+    return 1'b0;
+  for (int beat = 0; beat < item_beats[first]; beat++) begin
+    if (beat_llr[item_beat_start[first] + beat] !== beat_llr[item_beat_start[second] + beat] ||
+        beat_frozen[item_beat_start[first] + beat] !== beat_frozen[item_beat_start[second] + beat])
+      return 1'b0;
+  end
+  return 1'b1;
+endfunction
+
+// A codeword that decodes at limit g and is rejected at g - 1 has a gap of exactly g. Each bit of the limit is
+// then tried stuck at 0 and at 1: with bit b of g set, g - 2^b must be rejected; with it clear, the next limit
+// above g that has it set must decode, where one lies below g + 2^b.
+task automatic gap_limit_bits(int decoded, int rejected);
+  int gap = item_gap_limit[decoded];
+  int first = item_count;
+  int limit;
+  int copy;
+
+  for (int b = 0; b < 10; b++) begin
+    if (gap[b]) begin
+      copy_record(rejected, gap - (1 << b), copy);
+    end else if ((gap & ((1 << b) - 1)) != 0) begin
+      limit = (gap & ~((1 << b) - 1)) + (1 << b);
+      if (limit <= GAP_LIMIT_MAX) copy_record(decoded, limit, copy);
+    end
+  end
+  send_items(first, item_count - 1);
+  finish_traffic();
+endtask
+
+task automatic gap_boundaries(int first, int last);
+  int pairs = 0;
+
+  test_name = {run_name, " limit bits"};
+  for (int decoded = first; decoded <= last; decoded++) begin
+    if (item_stray[decoded] || code_of(decoded) != CODE_DECODED || item_gap_limit[decoded] == 0) continue;
+    for (int rejected = first; rejected <= last; rejected++) begin
+      if (gap_result(rejected) && item_gap_limit[rejected] == item_gap_limit[decoded] - 1 &&
+          item_beats[decoded] <= 16 && same_codeword(decoded, rejected)) begin
+        gap_limit_bits(decoded, rejected);
+        pairs++;
+        break;
+      end
+    end
+  end
+  if (pairs < 2) fail($sformatf("the case files give %0d codewords of N = 128 or less with a known gap", pairs));
+endtask
+
+// GAP results, decoded results and early stops alternately back to back, so that a GAP bit left from the result
+// before shows. An early stop skips the selection, which forms the bit.
+task automatic gap_stale(int rejected, int decoded, int stopped);
+  int limit = item_gap_limit[rejected];
+  int order[10] = '{decoded, rejected, decoded, rejected, rejected, decoded, rejected, stopped, rejected, stopped};
+  int first = item_count;
+  int copy;
+
+  test_name = {run_name, " stale"};
+  foreach (order[i]) copy_record(order[i], limit, copy);
+  send_items(first, item_count - 1);
+  finish_traffic();
+  out_ready_percent = 50;
+  send_items(first, item_count - 1);
+  finish_traffic();
+  out_ready_percent = 100;
+endtask
+
+// GAP_LIMIT changed between codewords, while a codeword decodes, by two writes of which the second comes during
+// the first's update, and while a result waits at the output
+task automatic gap_switches(int rejected);
+  int own = item_gap_limit[rejected];
+  int limits[6] = '{own, GAP_LIMIT_MAX, GAP_LIMIT_MAX, own, GAP_LIMIT_MAX, own};
+  int first = item_count;
+  int last;
+  int other;
+  int copy;
+  int held;
+
+  test_name = {run_name, " switches"};
+  foreach (limits[i]) copy_record(rejected, limits[i], copy);
+  last = item_count - 1;
+
+  for (int item = first; item <= last; item++) begin
+    send_items(item, item);
+    wait_results(result_wait_limit);
+  end
+
+  switches_while_decoding = 0;
+  switch_while_decoding = 1'b1;
+  send_items(first, last);
+  switch_while_decoding = 1'b0;
+  if (switches_while_decoding < 3) fail("fewer than three updates landed while a codeword decoded");
+  wait_results(result_wait_limit);
+
+  for (int item = first; item <= last; item++) begin
+    other = item_gap_limit[item] == own ? GAP_LIMIT_MAX : own;
+    if (item % 2 == 0)
+      apb_expect_burst('{ADDR_GAP_LIMIT, ADDR_GAP_LIMIT, ADDR_STATUS, ADDR_GAP_LIMIT}, '{1'b1, 1'b1, 1'b0, 1'b0},
+                       '{32'(other), 32'(item_gap_limit[item]), 32'h2, 32'(item_gap_limit[item])});
+    else
+      apb_expect_burst('{ADDR_GAP_LIMIT, ADDR_CTRL, ADDR_GAP_LIMIT, ADDR_STATUS}, '{1'b1, 1'b1, 1'b1, 1'b0},
+                       '{32'(other), ctrl_written, 32'(item_gap_limit[item]), 32'h2});
+    gap_written = 10'(item_gap_limit[item]);
+    core_gap_limit = -1;
+    send_items(item, item);
+  end
+  finish_traffic();
+
+  // the result waits while the other value goes to the core
+  copy_record(rejected, own, held);
+  copy_record(rejected, GAP_LIMIT_MAX, copy);
+  out_ready_hold = 1'b1;
+  send_items(held, held);
+  wait_out_valid();
+  settle_config(-1, GAP_LIMIT_MAX);
+  wait_cycles(20);
+  if (result_done[held]) fail("the result was taken with out_ready held low");
+  out_ready_hold = 1'b0;
+  send_items(copy, copy);
+  finish_traffic();
+endtask
+
+// An APB reset while a codeword waits for its last beat, which is taken during the reset, so that the codeword
+// decodes with 1,023 while the reset value reaches the core. Then core resets in mid-decoding, after which the
+// core must get GAP_LIMIT again, once written during the reset and once not.
+task automatic gap_resets(int rejected);
+  int own = item_gap_limit[rejected];
+  int kept;
+  int reset_value;
+  int after_write;
+
+  test_name = {run_name, " resets"};
+  copy_record(rejected, GAP_LIMIT_MAX, kept);
+  copy_record(rejected, GAP_RESET, reset_value);
+  copy_record(rejected, own, after_write);
+
+  settle_config(-1, GAP_LIMIT_MAX);
+  manage_config = 1'b0;
+  hold_last_beat = 1'b1;
+  fork
+    send_items(kept, kept);
+    begin
+      while (!last_beat_held) @(negedge clk);
+      @(negedge apb_pclk);
+      #(apb_period_ns * 0.3);
+      apb_presetn = 1'b0;
+      wait_apb_cycles(2);
+      hold_last_beat = 1'b0;
+      while (last_beat_cycle[kept] < 0) @(negedge clk);
+      if (apb_presetn !== 1'b0) fail("last beat taken after the APB reset");
+      @(negedge apb_pclk);
+      apb_presetn = 1'b1;
+      apb_setup(1'b0, ADDR_GAP_LIMIT, 32'h0);
+      apb_complete();
+      if (apb_error !== 1'b0 || apb_data !== {22'h0, GAP_RESET})
+        fail($sformatf("GAP_LIMIT read %08h after an APB reset, expected its reset value", apb_data));
+      if (apb_waits == 0) fail("an access completed before the APB logic left reset");
+    end
+  join
+  manage_config = 1'b1;
+  send_items(reset_value, reset_value);
+  finish_traffic();
+
+  // written during the core reset
+  settle_config(-1, GAP_LIMIT_MAX);
+  send_items(kept, kept);
+  wait_cycles(20);
+  if (result_done[kept]) fail("the codeword ended before the core reset");
+  between_edges();
+  rst_n = 1'b0;
+  wait_cycles(6);
+  apb_expect_read(ADDR_GAP_LIMIT, GAP_LIMIT_MAX);
+  write_gap_limit(32'(own));
+  apb_expect_read(ADDR_GAP_LIMIT, 32'(own));
+  wait_cycles(10);
+  between_edges();
+  rst_n = 1'b1;
+  @(negedge clk);
+  fork
+    send_items(after_write, after_write);
+    begin
+      @(negedge apb_pclk);
+      apb_setup(1'b0, ADDR_GAP_LIMIT, 32'h0);
+      apb_complete();
+      check_response(1'b0, ADDR_GAP_LIMIT, 32'(own), 1'b0);
+    end
+  join
+  finish_traffic();
+
+  // not written during it
+  settle_config(-1, GAP_LIMIT_MAX);
+  send_items(kept, kept);
+  wait_cycles(20);
+  if (result_done[kept]) fail("the codeword ended before the core reset");
+  between_edges();
+  rst_n = 1'b0;
+  wait_cycles(10);
+  between_edges();
+  rst_n = 1'b1;
+  @(negedge clk);
+  fork
+    send_items(kept, kept);
+    begin
+      @(negedge apb_pclk);
+      apb_setup(1'b0, ADDR_GAP_LIMIT, 32'h0);
+      apb_complete();
+      check_response(1'b0, ADDR_GAP_LIMIT, GAP_LIMIT_MAX, 1'b0);
+    end
+  join
+  finish_traffic();
+endtask
+
+task automatic run_gap();
+  int first;
+  int rejected;
+  int decoded;
+  int stopped;
+
+  run_name = test_name;
+  watchdog_cycles = 300000;
+  manage_config = 1'b1;
+  case_folder = "tests/cases/l8_eco1/";
+
+  first = item_count;
+  foreach (gap_files[i]) gap_file(gap_files[i]);
+  if (exact_gap_checks == 0) fail("no GAP result at N = 512, K = 164 was timed");
+
+  rejected = find_gap_result(first, item_count - 1, GAP_RESET);
+  if (rejected < 0) fail("the case files lack a GAP result at a limit of at least the reset value");
+  decoded = find_decoded(first, item_count - 1, item_gap_limit[rejected]);
+  if (decoded < 0) fail("the case files lack a decoded result at a limit up to that of the GAP result");
+
+  stopped = find_record(first, item_count - 1, 1, CODE_EARLY_STOP);
+  if (stopped < 0) fail("the case files lack an early stop");
+
+  gap_boundaries(first, item_count - 1);
+  gap_stale(rejected, decoded, stopped);
+  gap_switches(rejected);
+  gap_resets(rejected);
+  check_counters();
+endtask
diff -ruN l8/tb/midge_pdec_tb_monitor.svh l8_eco1/tb/midge_pdec_tb_monitor.svh
--- l8/tb/midge_pdec_tb_monitor.svh	2026-12-23 04:12:00.519554305 +0000
+++ l8_eco1/tb/midge_pdec_tb_monitor.svh	2026-12-23 04:12:00.524028185 +0000
@@ -1,4 +1,5 @@
 localparam int LATENCY_BOUND = 2300;
+localparam int LATENCY_CYCLES = 2048;
 localparam int QUEUE_SIZE = 4096;
 
 localparam int CODE_DECODED = 0;
@@ -35,6 +36,8 @@
 int bound_checks = 0;
 int previous_status_cycle = -1;
 int worst_interval = -1;
+bit exact_latency = 1'b0;
+int exact_gap_checks = 0;
 
 bit out_held = 1'b0;
 logic [31:0] held_data;
@@ -50,8 +53,9 @@
 
 bit enable_low = 1'b0;
 
-// the core's copy of EARLY_STOP_EN as far as the bench has confirmed it, -1 while unsettled
+// the core's copies of EARLY_STOP_EN and GAP_LIMIT as far as the bench has confirmed them, -1 while unsettled
 int core_early_stop = -1;
+int core_gap_limit = -1;
 bit result_done[MAX_CODEWORDS];
 
 // codewords that the bench cuts short, whose status word follows from the header
@@ -154,6 +158,10 @@
         core_early_stop != item_early_stop[drive_item])
       fail($sformatf("item %0d started decoding with EARLY_STOP_EN unsettled, its record needs %0d",
                      drive_item, item_early_stop[drive_item]));
+    if (item_gap_limit[drive_item] >= 0 && code_of(drive_item) != CODE_HEADER_ERROR &&
+        core_gap_limit != item_gap_limit[drive_item])
+      fail($sformatf("item %0d started decoding with GAP_LIMIT unsettled, its record needs %0d",
+                     drive_item, item_gap_limit[drive_item]));
   end
 endtask
 
@@ -188,6 +196,9 @@
     bound_checks++;
     if (latency > worst_latency) worst_latency = latency;
     if (latency > LATENCY_BOUND) fail($sformatf("latency %0d cycles over the bound of %0d", latency, LATENCY_BOUND));
+    if (exact_latency && code_of(item) != CODE_EARLY_STOP && latency != LATENCY_CYCLES)
+      fail($sformatf("latency %0d cycles, expected %0d", latency, LATENCY_CYCLES));
+    if (exact_latency && item_status[item][2]) exact_gap_checks++;
   end
   interval = cycle - previous_status_cycle;
   if (previous_status_cycle >= 0 && interval > worst_interval) worst_interval = interval;
diff -ruN l8/tb/midge_pdec_tb_runs.svh l8_eco1/tb/midge_pdec_tb_runs.svh
--- l8/tb/midge_pdec_tb_runs.svh	2026-12-23 04:12:00.519497618 +0000
+++ l8_eco1/tb/midge_pdec_tb_runs.svh	2026-12-23 04:12:00.523952594 +0000
@@ -245,13 +245,15 @@
   out_ready_hold = 1'b0;
   wait_cycles(6);
 
-  // core waits for the configuration from an APB side in reset
+  // core waits for the configuration from an APB side in reset. GAP_LIMIT arrives at its reset value, so the
+  // last beat waits until 1,023 has been written again.
   between_edges();
   apb_presetn = 1'b0;
   wait_cycles(4);
   between_edges();
   rst_n = 1'b1;
   expect_in_ready_low = 1'b1;
+  hold_last_beat = 1'b1;
   fork
     send_items(3, 3);
     begin
@@ -263,6 +265,8 @@
       apb_complete();
       if (apb_error !== 1'b0 || apb_data !== ID_VALUE) fail("ID read in the first cycle after an APB reset");
       if (apb_waits == 0) fail("an access completed before the APB logic left reset");
+      settle_config(-1, GAP_LIMIT_MAX);
+      hold_last_beat = 1'b0;
     end
   join
   finish_traffic();
@@ -312,6 +316,7 @@
     send_items(5, 6);
     begin
       while (last_beat_cycle[5] < 0 || drive_item != 6 || drive_beat < 2) @(negedge clk);
+      hold_last_beat = 1'b1;
       apb_expect_write(ADDR_CTRL, 32'h0);
       wait_update_done();
       enable_low = 1'b1;
@@ -325,6 +330,8 @@
       apb_setup(1'b0, ADDR_CTRL, 32'h0);
       apb_complete();
       if (apb_error !== 1'b0 || apb_data !== 32'h1) fail("CTRL not back at its default after an APB reset");
+      settle_config(-1, GAP_LIMIT_MAX);
+      hold_last_beat = 1'b0;
     end
   join
   input_gap_percent = 0;
@@ -345,6 +352,7 @@
   between_edges();
   rst_n = 1'b1;
   wait_in_ready(1000);
+  settle_config(-1, GAP_LIMIT_MAX);
   send_items(1, 1);
   finish_traffic();
 
@@ -462,6 +470,7 @@
   wait_cycles(16);
   release_resets();
   wait_in_ready(1000);
+  settle_config(-1, GAP_LIMIT_MAX);
   @(negedge clk);
   run_resets_at_clock();
 endtask
@@ -491,16 +500,17 @@
   apb_expect_burst('{ADDR_CTRL, ADDR_STATUS, ADDR_CTRL, ADDR_CTRL}, '{1'b1, 1'b0, 1'b1, 1'b0},
                    '{32'h1, 32'h2, 32'h1, 32'h1});
 
+  run_gap_limit_register();
+
   // read-only and unmapped addresses
   apb_expect_write(ADDR_ID, 32'h0, 1'b1);
   apb_expect_write(ADDR_STATUS, 32'h3, 1'b1);
   for (int i = 0; i < 5; i++) apb_expect_write(ADDR_CNT_DECODED + 12'(4 * i), 32'hFFFF_FFFF, 1'b1);
-  apb_expect_read(12'h00C, 32'h0, 1'b1);
-  apb_expect_write(12'h00C, 32'h1, 1'b1);
   apb_expect_read(12'h024, 32'h0, 1'b1);
   apb_expect_read(12'h100, 32'h0, 1'b1);
   apb_expect_write(12'h804, 32'h0, 1'b1);
   apb_expect_read(12'hFFC, 32'h0, 1'b1);
+  run_gap_limit_neighbours();
   apb_expect_read(ADDR_ID, ID_VALUE);
   apb_expect_read(ADDR_CTRL, 32'h1);
   check_counters();
@@ -633,6 +643,10 @@
   wait_cycles(16);
   release_resets();
   wait_in_ready(1000);
+
+  // the derivative's case files hold its results, which GAP_LIMIT = 1,023 gives
+  apb_expect_read(ADDR_GAP_LIMIT, {22'h0, GAP_RESET});
+  settle_config(-1, GAP_LIMIT_MAX);
   @(negedge clk);
 
   case (test_name)
@@ -658,7 +672,12 @@
       run_header_errors();
       busy_header_errors();
     end
-    "resets": run_resets();
+    "resets": begin
+      run_resets();
+      run_passthru();
+      settle_config(-1, GAP_LIMIT_MAX);
+      busy_core_reset(0);
+    end
     "backpressure": begin
       run_backpressure();
       busy_stalled_result(0);
@@ -667,13 +686,9 @@
       watchdog_cycles = 150000;
       run_apb();
     end
-    "passthru": begin
-      run_passthru();
-      load_cases("resets");
-      busy_core_reset(0);
-    end
     "early": run_early();
     "early_control": run_early_control();
+    "gap": run_gap();
     default: fail({"unknown test ", test_name});
   endcase
 
