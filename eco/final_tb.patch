diff -ruN main/tb/midge_pdec_tb.sv final-tb/tb/midge_pdec_tb.sv
--- main/tb/midge_pdec_tb.sv	2026-12-20 21:28:17.144973617 +0000
+++ final-tb/tb/midge_pdec_tb.sv	2026-12-20 23:18:34.293908673 +0000
@@ -44,5 +44,6 @@
   `include "midge_pdec_tb_drive.svh"
   `include "midge_pdec_tb_apb.svh"
   `include "midge_pdec_tb_runs.svh"
+  `include "midge_pdec_tb_early.svh"
 
 endmodule
diff -ruN main/tb/midge_pdec_tb_cases.svh final-tb/tb/midge_pdec_tb_cases.svh
--- main/tb/midge_pdec_tb_cases.svh	2026-12-20 21:28:17.145244354 +0000
+++ final-tb/tb/midge_pdec_tb_cases.svh	2026-12-20 23:18:34.293982715 +0000
@@ -16,6 +16,9 @@
 int item_beats[MAX_CODEWORDS];
 int item_beat_start[MAX_CODEWORDS];
 
+// EARLY_STOP_EN that a record was computed with, -1 where the file has no X line
+int item_early_stop[MAX_CODEWORDS];
+
 logic [47:0] beat_llr[MAX_BEATS];
 logic [7:0] beat_frozen[MAX_BEATS];
 int beat_count = 0;
@@ -41,6 +44,7 @@
   int fields;
   int current = -1;
   int stray_item = -1;
+  int early_stop = -1;
   logic [63:0] value[7];
 
   path = {"tests/cases/", name, ".txt"};
@@ -73,6 +77,14 @@
         item_word_start[current] = word_count;
         item_beats[current] = 0;
         item_beat_start[current] = beat_count;
+        item_early_stop[current] = early_stop;
+      end
+
+      "X": begin
+        if (current >= 0) fail($sformatf("%s:%0d: X inside a codeword", path, line_number));
+        fields = $sscanf(line, "X %d", value[0]);
+        if (fields != 1 || value[0] > 1) fail($sformatf("%s:%0d: bad X line", path, line_number));
+        early_stop = int'(value[0]);
       end
 
       "B", "S": begin
@@ -91,6 +103,7 @@
           item_words[stray_item] = 0;
           item_beats[stray_item] = 0;
           item_beat_start[stray_item] = beat_count;
+          item_early_stop[stray_item] = -1;
         end
         beat_llr[beat_count] = value[0][47:0];
         beat_frozen[beat_count] = value[1][7:0];
diff -ruN main/tb/midge_pdec_tb_drive.svh final-tb/tb/midge_pdec_tb_drive.svh
--- main/tb/midge_pdec_tb_drive.svh	2026-12-20 21:28:17.145244354 +0000
+++ final-tb/tb/midge_pdec_tb_drive.svh	2026-12-20 23:18:34.294056273 +0000
@@ -4,6 +4,11 @@
 bit input_aborted = 1'b0;
 bit input_busy = 1'b0;
 
+// a codeword's last beat waits for the configuration and for the run's own hold
+bit manage_early_stop = 1'b0;
+bit hold_last_beat = 1'b0;
+bit switch_while_decoding = 1'b0;
+
 int out_ready_percent = 100;
 bit out_ready_hold = 1'b0;
 
@@ -90,6 +95,7 @@
       drive_input_idle();
       while (cycle - previous < beat_spacing - 1) @(negedge clk);
     end
+    if (beat == sent_beats(item) - 1 && !item_stray[item]) before_last_beat(item);
     while (input_gap_percent > 0 && $urandom_range(99) < input_gap_percent) begin
       drive_input_idle();
       @(negedge clk);
@@ -99,6 +105,7 @@
     if (input_aborted) return;
   end
   drive_input_idle();
+  if (!item_stray[item]) after_last_beat(item);
 endtask
 
 task automatic send_items(int first, int last);
diff -ruN main/tb/midge_pdec_tb_early.svh final-tb/tb/midge_pdec_tb_early.svh
--- main/tb/midge_pdec_tb_early.svh	1970-01-01 00:00:00.000000000 +0000
+++ final-tb/tb/midge_pdec_tb_early.svh	2026-12-20 23:18:34.294140812 +0000
@@ -0,0 +1,336 @@
+localparam logic [11:0] ADDR_CNT_EARLY_STOP = 12'h018;
+
+// CTRL as the bench wrote it, and whether a reset's resend may still be on its way to the core
+logic [31:0] ctrl_written = 32'h1;
+bit config_resend = 1'b0;
+bit apb_in_reset = 1'b0;
+bit last_beat_held = 1'b0;
+int switches_while_decoding = 0;
+
+// records of the run's current case file
+string run_name;
+int part_first;
+int part_last;
+int unsigned part_totals[5];
+int unsigned part_mark[5];
+
+// a core reset brings the APB register's value back with the configuration, before in_ready rises
+always @(clk_sample) begin
+  if (rst_n !== 1'b1) core_early_stop = int'(ctrl_written[1]);
+end
+
+// an APB reset returns CTRL to its defaults, which reach the core only after the reset ends
+always @(apb_sample) begin
+  if (apb_presetn !== 1'b1) begin
+    apb_in_reset = 1'b1;
+    ctrl_written = 32'h1;
+  end else if (apb_in_reset) begin
+    apb_in_reset = 1'b0;
+    config_resend = 1'b1;
+    core_early_stop = -1;
+  end
+end
+
+task automatic write_ctrl(logic [31:0] value);
+  apb_expect_write(ADDR_CTRL, value);
+  ctrl_written = value & 32'h3;
+  core_early_stop = -1;
+endtask
+
+// STATUS bit 1 covers writes. The resend after an APB reset is given some APB cycles more, because the
+// interface does not say whether that bit covers it.
+task automatic confirm_ctrl();
+  wait_update_done();
+  if (config_resend) begin
+    wait_apb_cycles(8);
+    config_resend = 1'b0;
+  end
+  core_early_stop = int'(ctrl_written[1]);
+endtask
+
+function automatic bit early_stop_settled(int item);
+  int needed = item_early_stop[item];
+
+  return needed < 0 || (ctrl_written[1] == needed[0] && core_early_stop == needed);
+endfunction
+
+task automatic settle_early_stop(int needed);
+  if (ctrl_written[1] != needed[0]) write_ctrl({ctrl_written[31:2], needed[0], ctrl_written[0]});
+  if (core_early_stop != needed) confirm_ctrl();
+endtask
+
+// a codeword starts decoding when its last beat is taken, so its value must be in the core before then
+task automatic before_last_beat(int item);
+  if (!hold_last_beat && (!manage_early_stop || early_stop_settled(item))) return;
+  drive_input_idle();
+  if (manage_early_stop && item_early_stop[item] >= 0) settle_early_stop(item_early_stop[item]);
+  last_beat_held = hold_last_beat;
+  while (hold_last_beat) @(negedge clk);
+  last_beat_held = 1'b0;
+  @(negedge clk);
+endtask
+
+// the next record's value is written at once, while this codeword decodes
+task automatic after_last_beat(int item);
+  int next = item + 1;
+
+  if (!switch_while_decoding || next >= item_count || item_stray[next] || item_early_stop[next] < 0) return;
+  if (ctrl_written[1] == item_early_stop[next][0]) return;
+  settle_early_stop(item_early_stop[next]);
+  if (result_done[item]) fail($sformatf("item %0d ended before the EARLY_STOP_EN update did", item));
+  switches_while_decoding++;
+  @(negedge clk);
+endtask
+
+task automatic begin_part(string name);
+  test_name = {run_name, " ", name};
+  part_first = item_count;
+  totals_given = 1'b0;
+  load_cases({"final/", name});
+  part_last = item_count - 1;
+  if (!totals_given) fail("case file has no T line");
+  if (item_stray[part_first] || item_early_stop[part_first] < 0) fail("case file does not start with an X line");
+  for (int i = 0; i < 5; i++) begin
+    part_totals[i] = total_count[i];
+    part_mark[i] = count[i];
+  end
+endtask
+
+task automatic check_part(int passes);
+  for (int i = 0; i < 5; i++) begin
+    if (count[i] - part_mark[i] != passes * part_totals[i])
+      fail($sformatf("count %0d rose by %0d, the case file expects %0d", i, count[i] - part_mark[i],
+                     passes * part_totals[i]));
+  end
+endtask
+
+function automatic int find_record(int first, int last, int early_stop, int code);
+  for (int item = first; item <= last; item++) begin
+    if (!item_stray[item] && item_early_stop[item] == early_stop && code_of(item) == code) return item;
+  end
+  return -1;
+endfunction
+
+task automatic wait_out_valid();
+  int start = cycle;
+
+  while (out_valid !== 1'b1) begin
+    @(negedge clk);
+    if (cycle - start > result_wait_limit) fail("no result word offered");
+  end
+endtask
+
+task automatic run_early();
+  bit uniform = 1'b1;
+
+  run_name = test_name;
+  watchdog_cycles = 200000;
+  manage_early_stop = 1'b1;
+
+  // back to back with out_ready high
+  begin_part("workload");
+  send_items(part_first, part_last);
+  finish_traffic();
+  check_part(1);
+  if (worst_interval < 0) fail("fewer than two back-to-back results at N = 512, K = 164");
+  if (worst_interval > LATENCY_BOUND) fail($sformatf("interval %0d cycles over %0d", worst_interval, LATENCY_BOUND));
+  $display("FIGURE interval_cycles %0d", worst_interval);
+  report_latency();
+
+  // gaps, a stalling consumer and counter reads. The reads share the APB port with CTRL writes, so they run
+  // only where one value serves every record.
+  begin_part("early");
+  settle_early_stop(item_early_stop[part_first]);
+  for (int item = part_first; item <= part_last; item++) begin
+    if (!item_stray[item] && item_early_stop[item] != item_early_stop[part_first]) uniform = 1'b0;
+  end
+  input_gap_percent = 10;
+  out_ready_percent = 80;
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
+  out_ready_percent = 100;
+  finish_traffic();
+  check_part(1);
+endtask
+
+task automatic enable_switches();
+  int switches = 0;
+
+  for (int item = part_first; item < part_last; item++) begin
+    if (item_early_stop[item] != item_early_stop[item + 1]) switches++;
+  end
+  if (switches < 2) fail("case file changes EARLY_STOP_EN fewer than twice");
+endtask
+
+task automatic run_enable_part();
+  int needed;
+
+  begin_part("enable");
+  enable_switches();
+
+  // between codewords, with the decoder idle
+  for (int item = part_first; item <= part_last; item++) begin
+    send_items(item, item);
+    wait_results(result_wait_limit);
+  end
+
+  // while the previous codeword decodes
+  switches_while_decoding = 0;
+  switch_while_decoding = 1'b1;
+  send_items(part_first, part_last);
+  switch_while_decoding = 1'b0;
+  if (switches_while_decoding < 2) fail("fewer than two updates landed while a codeword decoded");
+  wait_results(result_wait_limit);
+
+  // the other value and then the record's own, the second during the first's update
+  for (int item = part_first; item <= part_last; item++) begin
+    needed = item_early_stop[item];
+    apb_expect_burst('{ADDR_CTRL, ADDR_CTRL, ADDR_STATUS, ADDR_CTRL}, '{1'b1, 1'b1, 1'b0, 1'b0},
+                     '{{30'h0, !needed[0], 1'b1}, {30'h0, needed[0], 1'b1}, 32'h2, {30'h0, needed[0], 1'b1}});
+    ctrl_written = {30'h0, needed[0], 1'b1};
+    core_early_stop = -1;
+    send_items(item, item);
+  end
+  finish_traffic();
+  check_part(3);
+endtask
+
+task automatic run_queue_part();
+  int beats;
+  int start;
+  int codes[$];
+
+  begin_part("queue");
+  settle_early_stop(item_early_stop[part_first]);
+  out_ready_hold = 1'b1;
+  fork
+    send_items(part_first, part_last);
+    begin
+      start = cycle;
+      while (results_open < 3) begin
+        @(negedge clk);
+        if (cycle - start > result_wait_limit) fail($sformatf("only %0d results queued", results_open));
+      end
+      beats = beats_taken;
+      wait_cycles(300);
+      if (beats_taken != beats) fail("beats taken with three results queued");
+      if (!input_busy) fail("every record loaded while three results waited");
+      for (int slot = expect_head; slot < expect_tail; slot++) begin
+        if (expect_last[slot % QUEUE_SIZE]) codes.push_back(code_of(expect_item[slot % QUEUE_SIZE]));
+      end
+      if (codes.size() != 3 || codes[0] != CODE_HEADER_ERROR || codes[1] != CODE_EARLY_STOP ||
+          codes[2] > CODE_CRC_FAIL)
+        fail("the queue does not hold a header error, an early stop and a decoding, in that order");
+      out_ready_hold = 1'b0;
+    end
+  join
+  finish_traffic();
+  check_part(1);
+endtask
+
+task automatic run_resets_part(int enable_first, int enable_last);
+  int stop;
+  int decoded;
+  int unchecked;
+
+  begin_part("resets");
+  stop = find_record(part_first, part_last, 1, CODE_EARLY_STOP);
+  decoded = find_record(part_first, part_last, 1, CODE_DECODED);
+  unchecked = find_record(enable_first, enable_last, 0, CODE_CRC_FAIL);
+  if (stop < 0 || decoded < 0) fail("case file lacks an early stop or a decoded codeword");
+  if (unchecked < 0) fail("enable case file lacks a CRC failure computed with EARLY_STOP_EN = 0");
+  send_items(part_first, part_last);
+  finish_traffic();
+  check_part(1);
+  settle_early_stop(1);
+
+  // core reset while an early stop waits at out_valid
+  out_ready_hold = 1'b1;
+  send_items(stop, stop);
+  wait_out_valid();
+  wait_cycles(20);
+  if (count[CODE_EARLY_STOP] == 0) fail("no early stop counted before the core reset");
+  apb_expect_read(ADDR_CNT_EARLY_STOP, count[CODE_EARLY_STOP]);
+  between_edges();
+  rst_n = 1'b0;
+  wait_cycles(6);
+  out_ready_hold = 1'b0;
+
+  // a beat and accesses in the first cycle after it ends. The result is lost, and the resent
+  // configuration must stop the next codeword again.
+  between_edges();
+  rst_n = 1'b1;
+  @(negedge clk);
+  fork
+    send_items(stop, stop);
+    begin
+      @(negedge apb_pclk);
+      apb_setup(1'b0, ADDR_CTRL, 32'h0);
+      apb_complete(1'b1);
+      check_response(1'b0, ADDR_CTRL, 32'h3, 1'b0);
+      apb_setup(1'b0, ADDR_CNT_EARLY_STOP, 32'h0);
+      apb_complete();
+      if (apb_data !== 32'h0) fail($sformatf("CNT_EARLY_STOP read just after a core reset gave %08h", apb_data));
+    end
+  join
+  finish_traffic();
+  if (count[CODE_EARLY_STOP] != 1) fail("the early stop after the core reset was not counted alone");
+
+  // APB reset while an early stop waits at out_valid and the next one's last beat is taken
+  out_ready_hold = 1'b1;
+  send_items(stop, stop);
+  wait_out_valid();
+  manage_early_stop = 1'b0;
+  hold_last_beat = 1'b1;
+  last_beat_cycle[stop] = -1;
+  fork
+    send_items(stop, stop);
+    begin
+      while (!last_beat_held) @(negedge clk);
+      @(negedge apb_pclk);
+      #(apb_period_ns * 0.3);
+      apb_presetn = 1'b0;
+      wait_apb_cycles(2);
+      hold_last_beat = 1'b0;
+      while (last_beat_cycle[stop] < 0) @(negedge clk);
+      if (apb_presetn !== 1'b0) fail("last beat taken after the APB reset");
+      @(negedge apb_pclk);
+      apb_presetn = 1'b1;
+      apb_setup(1'b0, ADDR_CTRL, 32'h0);
+      apb_complete();
+      if (apb_error !== 1'b0 || apb_data !== 32'h1) fail("CTRL not back at its default after an APB reset");
+      if (apb_waits == 0) fail("an access completed before the APB logic left reset");
+    end
+  join
+  manage_early_stop = 1'b1;
+  wait_cycles(50);
+  out_ready_hold = 1'b0;
+
+  // codewords that start later decode unchecked
+  send_items(unchecked, unchecked);
+  send_items(decoded, decoded);
+  finish_traffic();
+  apb_expect_read(ADDR_CTRL, ctrl_written);
+endtask
+
+task automatic run_early_control();
+  int enable_first;
+  int enable_last;
+
+  run_name = test_name;
+  watchdog_cycles = 300000;
+  manage_early_stop = 1'b1;
+  run_enable_part();
+  enable_first = part_first;
+  enable_last = part_last;
+  run_queue_part();
+  run_resets_part(enable_first, enable_last);
+endtask
diff -ruN main/tb/midge_pdec_tb_monitor.svh final-tb/tb/midge_pdec_tb_monitor.svh
--- main/tb/midge_pdec_tb_monitor.svh	2026-12-20 21:28:17.145244354 +0000
+++ final-tb/tb/midge_pdec_tb_monitor.svh	2026-12-20 23:18:34.294255771 +0000
@@ -50,6 +50,10 @@
 
 bit enable_low = 1'b0;
 
+// the core's copy of EARLY_STOP_EN as far as the bench has confirmed it, -1 while unsettled
+int core_early_stop = -1;
+bit result_done[MAX_CODEWORDS];
+
 // codewords that the bench cuts short, whose status word follows from the header
 int cut_beats[MAX_CODEWORDS];
 
@@ -130,6 +134,7 @@
   end
 
   if (drive_beat == 0) begin
+    result_done[drive_item] = 1'b0;
     if (loading_item >= 0) results_open++;
     loading_item = drive_item;
     push_result(drive_item);
@@ -145,6 +150,10 @@
     results_open++;
     loading_item = -1;
     last_beat_cycle[drive_item] = cycle;
+    if (item_early_stop[drive_item] >= 0 && code_of(drive_item) != CODE_HEADER_ERROR &&
+        core_early_stop != item_early_stop[drive_item])
+      fail($sformatf("item %0d started decoding with EARLY_STOP_EN unsettled, its record needs %0d",
+                     drive_item, item_early_stop[drive_item]));
   end
 endtask
 
@@ -165,9 +174,10 @@
 
   sequence_number++;
   results_taken++;
+  result_done[item] = 1'b1;
   results_open--;
   count[code_of(item)]++;
-  if (code_of(item) == CODE_HEADER_ERROR || code_of(item) == CODE_EARLY_STOP || !full_size(item)) begin
+  if (code_of(item) == CODE_HEADER_ERROR || !full_size(item)) begin
     previous_status_cycle = -1;
     return;
   end
diff -ruN main/tb/midge_pdec_tb_runs.svh final-tb/tb/midge_pdec_tb_runs.svh
--- main/tb/midge_pdec_tb_runs.svh	2026-12-20 23:18:28.211614370 +0000
+++ final-tb/tb/midge_pdec_tb_runs.svh	2026-12-20 23:18:34.302116746 +0000
@@ -373,11 +373,11 @@
   apb_expect_read(ADDR_STATUS, 32'h0);
   check_counters();
 
-  // CTRL keeps ENABLE alone in the base revision
+  // CTRL keeps ENABLE and EARLY_STOP_EN
   apb_expect_write(ADDR_CTRL, 32'hFFFF_FFFF);
-  apb_expect_read(ADDR_CTRL, 32'h1);
+  apb_expect_read(ADDR_CTRL, 32'h3);
   apb_expect_write(ADDR_CTRL, 32'h0000_0002);
-  apb_expect_read(ADDR_CTRL, 32'h0);
+  apb_expect_read(ADDR_CTRL, 32'h2);
   apb_expect_write(ADDR_CTRL, 32'h1);
   apb_expect_read(ADDR_CTRL, 32'h1);
 
@@ -544,6 +544,8 @@
       run_apb();
     end
     "passthru": run_passthru();
+    "early": run_early();
+    "early_control": run_early_control();
     default: fail({"unknown test ", test_name});
   endcase
 
