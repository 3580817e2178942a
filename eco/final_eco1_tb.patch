diff -ruN final/tb/midge_pdec_tb.sv eco1/tb/midge_pdec_tb.sv
--- final/tb/midge_pdec_tb.sv	2026-12-21 06:21:23.568885926 +0000
+++ eco1/tb/midge_pdec_tb.sv	2026-12-21 06:21:23.572857800 +0000
@@ -45,5 +45,6 @@
   `include "midge_pdec_tb_apb.svh"
   `include "midge_pdec_tb_runs.svh"
   `include "midge_pdec_tb_early.svh"
+  `include "midge_pdec_tb_busy.svh"
 
 endmodule
diff -ruN final/tb/midge_pdec_tb_apb.svh eco1/tb/midge_pdec_tb_apb.svh
--- final/tb/midge_pdec_tb_apb.svh	2026-12-21 06:21:23.569038540 +0000
+++ eco1/tb/midge_pdec_tb_apb.svh	2026-12-21 06:21:23.572994682 +0000
@@ -3,7 +3,7 @@
 localparam logic [11:0] ADDR_STATUS = 12'h008;
 localparam logic [11:0] ADDR_CNT_DECODED = 12'h010;
 localparam logic [11:0] ADDR_CNT_STRAY = 12'h020;
-localparam logic [31:0] ID_VALUE = 32'h5044_4301;
+localparam logic [31:0] ID_VALUE = 32'h5044_4302;
 
 int apb_wait_limit = 64;
 
@@ -58,7 +58,9 @@
   apb_complete();
 endtask
 
+// STATUS bit 2 is left to the monitor of held codewords, which knows its lag
 task automatic check_response(bit write, logic [11:0] address, logic [31:0] expected, bit expected_error);
+  if (!write && !expected_error && address == ADDR_STATUS) expected[2] = apb_data[2];
   if (register_address(address) && apb_waits != 0)
     fail($sformatf("APB %s of %03h took %0d wait states", write ? "write" : "read", address, apb_waits));
   if (apb_error !== expected_error)
diff -ruN final/tb/midge_pdec_tb_busy.svh eco1/tb/midge_pdec_tb_busy.svh
--- final/tb/midge_pdec_tb_busy.svh	1970-01-01 00:00:00.000000000 +0000
+++ eco1/tb/midge_pdec_tb_busy.svh	2026-12-21 06:21:23.573309911 +0000
@@ -0,0 +1,330 @@
+localparam int HISTORY_SIZE = 256;
+
+// codewords held by the core, counted at the ports from first beat taken to status word taken, and each time
+// the count left or reached zero with the earliest and latest lag at which a read shows it
+int busy_held = 0;
+real busy_change_time[HISTORY_SIZE];
+bit busy_change_value[HISTORY_SIZE];
+real busy_change_earliest[HISTORY_SIZE];
+real busy_change_latest[HISTORY_SIZE];
+int busy_changes = 0;
+
+// the second apb_pclk edge after an APB reset's release, or the first in test mode
+real apb_logic_release = -1.0;
+int apb_running_edges = 0;
+
+bit status_read_open = 1'b0;
+real status_read_setup;
+
+// reads that only one value of BUSY could pass
+int busy_reads_set = 0;
+int busy_reads_clear = 0;
+int busy_set_mark;
+int busy_clear_mark;
+
+bit busy_polling = 1'b0;
+
+function automatic void note_held(int held, real moment, real earliest, real latest);
+  int slot = busy_changes % HISTORY_SIZE;
+
+  if ((held != 0) != (busy_held != 0)) begin
+    busy_change_time[slot] = moment;
+    busy_change_value[slot] = held != 0;
+    busy_change_earliest[slot] = moment + earliest;
+    busy_change_latest[slot] = moment + latest;
+    busy_changes++;
+  end
+  busy_held = held;
+endfunction
+
+always @(negedge rst_n) note_held(0, $realtime, 2.0 * apb_period_ns, period_ns + 3.0 * apb_period_ns);
+
+always @(clk_sample) begin
+  int held;
+
+  held = busy_held;
+  if (rst_n === 1'b1) begin
+    if (in_valid === 1'b1 && in_ready === 1'b1 && in_first === 1'b1) held++;
+    if (out_valid === 1'b1 && out_ready === 1'b1 && out_last === 1'b1) held--;
+    if (held < 0) fail("a status word was taken while no codeword was held");
+    if (held != 0) note_held(held, $realtime + sample_skew_ns, period_ns + 2.0 * apb_period_ns, period_ns + 3.0 * apb_period_ns);
+    else note_held(held, $realtime + sample_skew_ns, 2.0 * period_ns + 2.0 * apb_period_ns, 2.0 * period_ns + 3.0 * apb_period_ns);
+  end
+end
+
+always @(posedge apb_pclk) begin
+  if (apb_presetn !== 1'b1) begin
+    apb_running_edges = 0;
+  end else if (apb_running_edges < 2) begin
+    apb_running_edges++;
+    if (apb_running_edges == (test_mode ? 1 : 2)) apb_logic_release = $realtime;
+  end
+end
+
+// The values that a read registered at an edge from first to last can show: each change that it may see,
+// back to the latest that it must see.
+task automatic busy_allowed(real first, real last, output bit allowed[2]);
+  int i;
+
+  allowed = '{1'b0, 1'b0};
+  for (i = busy_changes - 1; i >= 0 && i >= busy_changes - HISTORY_SIZE; i--) begin
+    if (busy_change_earliest[i % HISTORY_SIZE] >= last + 0.001) continue;
+    allowed[busy_change_value[i % HISTORY_SIZE]] = 1'b1;
+    if (busy_change_latest[i % HISTORY_SIZE] < first - 0.001) break;
+  end
+  if (i >= 0 && i < busy_changes - HISTORY_SIZE) fail("the held-codeword history is too short for the read");
+  if (i < 0) allowed[0] = 1'b1;
+  else if (busy_change_latest[i % HISTORY_SIZE] >= first - 0.001) allowed[!busy_change_value[i % HISTORY_SIZE]] = 1'b1;
+endtask
+
+// A read with wait states may have registered its value at any edge up to the one before pready. The
+// flops are cleared by an APB reset, so reads registered up to the fourth edge after its release show 0.
+task automatic check_busy_read(bit value, real first, real last);
+  bit allowed[2];
+  int i;
+
+  busy_allowed(first, last, allowed);
+  if (!test_mode && apb_logic_release >= 0.0 && last < apb_logic_release + 2.0 * apb_period_ns + 0.001)
+    allowed = '{1'b1, 1'b0};
+  else if (test_mode && apb_logic_release >= 0.0 && first < apb_logic_release + 2.0 * apb_period_ns + 0.001)
+    allowed[0] = 1'b1;
+  if (!allowed[value]) begin
+    for (i = busy_changes - 1; i > 0 && busy_change_time[i % HISTORY_SIZE] > first; i--);
+    fail($sformatf("STATUS read registered at %.3f ns shows BUSY %0d; the held state last changed to %0d at %.3f ns, to be seen from %.3f to %.3f ns",
+                   first, value, busy_change_value[i % HISTORY_SIZE], busy_change_time[i % HISTORY_SIZE],
+                   busy_change_earliest[i % HISTORY_SIZE], busy_change_latest[i % HISTORY_SIZE]));
+  end
+  if (!allowed[0]) busy_reads_set++;
+  if (!allowed[1]) busy_reads_clear++;
+endtask
+
+// every STATUS read on the port, whoever makes it
+always @(apb_sample) begin
+  if (apb_presetn !== 1'b1 || apb_psel !== 1'b1) begin
+    status_read_open = 1'b0;
+  end else if (apb_penable !== 1'b1) begin
+    status_read_open = apb_pwrite === 1'b0 && apb_paddr === ADDR_STATUS;
+    status_read_setup = $realtime + sample_skew_ns;
+  end else if (status_read_open && apb_pready === 1'b1) begin
+    status_read_open = 1'b0;
+    if (apb_pslverr === 1'b0) check_busy_read(apb_prdata[2], status_read_setup, $realtime + sample_skew_ns - apb_period_ns);
+  end
+end
+
+// STATUS reads back to back while busy_polling is set, from this falling edge of apb_pclk or the next
+task automatic poll_status(bit at_once = 1'b0);
+  if (!at_once) @(negedge apb_pclk);
+  while (busy_polling) begin
+    apb_setup(1'b0, ADDR_STATUS, 32'h0);
+    apb_complete(1'b1);
+    if (apb_error !== 1'b0 || apb_data[31:3] !== 29'h0) fail($sformatf("STATUS read %08h (pslverr %b)", apb_data, apb_error));
+  end
+  apb_idle();
+endtask
+
+task automatic busy_mark();
+  busy_set_mark = busy_reads_set;
+  busy_clear_mark = busy_reads_clear;
+endtask
+
+task automatic busy_confirm(string what, int set_reads, int clear_reads);
+  if (busy_reads_set - busy_set_mark < set_reads || busy_reads_clear - busy_clear_mark < clear_reads)
+    fail($sformatf("%s: %0d STATUS reads had to show BUSY set and %0d clear, expected at least %0d and %0d", what,
+                   busy_reads_set - busy_set_mark, busy_reads_clear - busy_clear_mark, set_reads, clear_reads));
+  busy_mark();
+endtask
+
+// one codeword with its beats spread, read before, while it loads and decodes, and after
+task automatic busy_single(int item);
+  busy_polling = 1'b1;
+  fork
+    poll_status();
+    begin
+      busy_mark();
+      wait_apb_cycles(8);
+      busy_confirm("idle before a codeword", 0, 3);
+      beat_spacing = 8;
+      send_items(item, item);
+      beat_spacing = 0;
+      busy_confirm("a codeword loading", 8, 0);
+      wait_results(result_wait_limit);
+      busy_confirm("a codeword decoding", 20, 0);
+      wait_apb_cycles(12);
+      busy_confirm("idle after a codeword", 0, 3);
+      busy_polling = 1'b0;
+    end
+  join
+endtask
+
+// each first beat is taken before the status word ahead of it, so the core holds a codeword throughout
+task automatic busy_back_to_back(int first, int last);
+  int changes = busy_changes;
+
+  busy_polling = 1'b1;
+  fork
+    poll_status();
+    begin
+      busy_mark();
+      send_items(first, last);
+      wait_results(result_wait_limit);
+      busy_confirm("codewords back to back", 10 * (last - first + 1), 0);
+      wait_apb_cycles(12);
+      busy_confirm("idle after codewords back to back", 0, 3);
+      busy_polling = 1'b0;
+    end
+  join
+  if (busy_changes - changes != 2) fail("the core was idle between codewords sent back to back");
+endtask
+
+task automatic stream_for(int item, int cycles);
+  streaming = 1'b1;
+  fork
+    stream_strays(item);
+    begin
+      wait_cycles(cycles);
+      streaming = 1'b0;
+    end
+  join
+endtask
+
+// stray beats alone, then a header error whose status word waits while more stray beats arrive
+task automatic busy_header_error(int error_item, int stray_item);
+  busy_polling = 1'b1;
+  fork
+    poll_status();
+    begin
+      busy_mark();
+      stream_for(stray_item, 200);
+      wait_apb_cycles(4);
+      busy_confirm("stray beats", 0, 10);
+      out_ready_hold = 1'b1;
+      send_items(error_item, error_item);
+      wait_out_valid();
+      wait_cycles(100);
+      stream_for(stray_item, 200);
+      wait_cycles(100);
+      busy_confirm("a header error's status word waiting", 15, 0);
+      out_ready_hold = 1'b0;
+      wait_results(result_wait_limit);
+      wait_apb_cycles(12);
+      busy_confirm("idle after a header error", 0, 3);
+      busy_polling = 1'b0;
+    end
+  join
+endtask
+
+// the result's words wait with out_ready low, long after decoding has ended
+task automatic busy_stalled_result(int item);
+  busy_polling = 1'b1;
+  fork
+    poll_status();
+    begin
+      busy_mark();
+      wait_apb_cycles(4);
+      out_ready_hold = 1'b1;
+      send_items(item, item);
+      wait_out_valid();
+      wait_cycles(3000);
+      busy_confirm("a result waiting at out_valid", 150, 1);
+      out_ready_hold = 1'b0;
+      wait_results(result_wait_limit);
+      wait_apb_cycles(12);
+      busy_confirm("idle after a stalled result", 0, 3);
+      busy_polling = 1'b0;
+    end
+  join
+endtask
+
+// a core reset in mid-decoding, read through the reset and until the next codeword's first beat
+task automatic busy_core_reset(int item);
+  busy_polling = 1'b1;
+  fork
+    poll_status();
+    begin
+      busy_mark();
+      send_items(item, item);
+      wait_cycles(400);
+      busy_confirm("a codeword decoding before a core reset", 10, 0);
+      between_edges();
+      rst_n = 1'b0;
+      wait_cycles(100);
+      busy_confirm("a core reset", 0, 3);
+      between_edges();
+      rst_n = 1'b1;
+      wait_in_ready(1000);
+      wait_apb_cycles(4);
+      busy_confirm("after a core reset", 0, 3);
+      busy_polling = 1'b0;
+    end
+  join
+  send_items(item, item);
+  finish_traffic();
+endtask
+
+task automatic apb_reset_pulse();
+  @(negedge apb_pclk);
+  #(apb_period_ns * 0.3);
+  apb_presetn = 1'b0;
+  wait_apb_cycles(4);
+  apb_presetn = 1'b1;
+endtask
+
+// APB resets while a result waits and while the core empties. Polling starts in the first cycle
+// after each reset ends.
+task automatic busy_apb_reset(int item);
+  busy_polling = 1'b1;
+  out_ready_hold = 1'b1;
+  fork
+    poll_status();
+    begin
+      busy_mark();
+      send_items(item, item);
+      wait_out_valid();
+      busy_confirm("a result waiting before an APB reset", 5, 0);
+      busy_polling = 1'b0;
+    end
+  join
+
+  apb_reset_pulse();
+  busy_polling = 1'b1;
+  fork
+    poll_status(1'b1);
+    begin
+      wait_apb_cycles(16);
+      busy_confirm("a result waiting after an APB reset", 5, 0);
+      busy_polling = 1'b0;
+    end
+  join
+
+  @(negedge apb_pclk);
+  #(apb_period_ns * 0.3);
+  apb_presetn = 1'b0;
+  out_ready_hold = 1'b0;
+  wait_results(result_wait_limit);
+  wait_apb_cycles(4);
+  apb_presetn = 1'b1;
+  busy_polling = 1'b1;
+  fork
+    poll_status(1'b1);
+    begin
+      wait_apb_cycles(16);
+      busy_confirm("a result taken during an APB reset", 0, 6);
+      busy_polling = 1'b0;
+    end
+  join
+  finish_traffic();
+endtask
+
+task automatic busy_header_errors();
+  int error_item = -1;
+  int stray_item = -1;
+
+  for (int item = 0; item < item_count; item++) begin
+    if (item_stray[item] && stray_item < 0) stray_item = item;
+    if (!item_stray[item] && drops_later_beats(item) && (error_item < 0 || item_beats[item] < item_beats[error_item]))
+      error_item = item;
+  end
+  if (error_item < 0 || stray_item < 0) fail("case file lacks a first-beat header error or stray beats");
+  busy_header_error(error_item, stray_item);
+  finish_traffic();
+endtask
diff -ruN final/tb/midge_pdec_tb_runs.svh eco1/tb/midge_pdec_tb_runs.svh
--- final/tb/midge_pdec_tb_runs.svh	2026-12-21 06:21:23.569254166 +0000
+++ eco1/tb/midge_pdec_tb_runs.svh	2026-12-21 06:21:23.573200504 +0000
@@ -533,17 +533,36 @@
   case (test_name)
     "workload": run_workload();
     "paced": run_paced();
-    "mix": run_cases("mix", 10, 80);
-    "reorder": run_cases("reorder", 0, 100);
-    "distinct": run_cases("distinct", 0, 100);
-    "header_errors": run_header_errors();
+    "mix": begin
+      run_cases("mix", 10, 80);
+      busy_apb_reset(0);
+    end
+    "reorder": begin
+      run_cases("reorder", 0, 100);
+      busy_back_to_back(0, item_count - 1);
+    end
+    "distinct": begin
+      run_cases("distinct", 0, 100);
+      busy_single(0);
+    end
+    "header_errors": begin
+      run_header_errors();
+      busy_header_errors();
+    end
     "resets": run_resets();
-    "backpressure": run_backpressure();
+    "backpressure": begin
+      run_backpressure();
+      busy_stalled_result(0);
+    end
     "apb": begin
       watchdog_cycles = 150000;
       run_apb();
     end
-    "passthru": run_passthru();
+    "passthru": begin
+      run_passthru();
+      load_cases("resets");
+      busy_core_reset(0);
+    end
     "early": run_early();
     "early_control": run_early_control();
     default: fail({"unknown test ", test_name});
