diff -ruN final/rtl/midge_pdec.v final-eco1/rtl/midge_pdec.v
--- final/rtl/midge_pdec.v	2026-12-21 06:03:49.317740260 +0000
+++ final-eco1/rtl/midge_pdec.v	2026-12-21 06:03:53.516326669 +0000
@@ -97,6 +97,7 @@
   wire count_early_stop;
   wire count_header_error;
   wire count_stray;
+  wire holding;
 
   // resets
   pdec_reset_sync u_core_reset_sync (
@@ -143,7 +144,8 @@
     .queue_info(queue_info),
     .queue_pop(queue_pop),
     .queue_free(queue_free),
-    .stray_beat(count_stray)
+    .stray_beat(count_stray),
+    .holding(holding)
   );
 
   pdec_sram_128x64 u_chan_buf (
@@ -274,6 +276,7 @@
     .count_early_stop(count_early_stop),
     .count_header_error(count_header_error),
     .count_stray(count_stray),
+    .core_holding(holding),
     .config_arrived(config_arrived),
     .config_enable(config_enable),
     .config_early_stop(config_early_stop)
diff -ruN final/rtl/pdec_apb.v final-eco1/rtl/pdec_apb.v
--- final/rtl/pdec_apb.v	2026-12-21 06:03:49.318261016 +0000
+++ final-eco1/rtl/pdec_apb.v	2026-12-21 06:03:53.516541951 +0000
@@ -21,12 +21,13 @@
   input count_early_stop,
   input count_header_error,
   input count_stray,
+  input core_holding,
   output config_arrived,
   output config_enable,
   output config_early_stop
 );
 
-  localparam [31:0] BLOCK_ID = 32'h5044_4301;
+  localparam [31:0] BLOCK_ID = 32'h5044_4302;
 
   reg enable;
   reg early_stop;
@@ -42,6 +43,7 @@
   wire snapshot_ack;
   wire config_ack_seen;
   wire snapshot_ack_seen;
+  wire busy_seen;
   wire [31:0] snapshot_value;
   wire core_released;
   wire core_running;
@@ -70,6 +72,13 @@
     .q({snapshot_ack_seen, config_ack_seen})
   );
 
+  pdec_sync u_busy_sync (
+    .clk(apb_pclk),
+    .rst_n(apb_rst_n),
+    .d(core_holding),
+    .q(busy_seen)
+  );
+
   // handshakes start four edges after the apb reset ends
   // The core has then seen the reset end at any clk period up to apb_pclk's, so that a new request is not taken
   // for one left over from before the reset, and no acknowledge from before it is still up.
@@ -120,7 +129,7 @@
       end else if (select_ctrl) begin
         apb_prdata <= {30'd0, early_stop, enable};
       end else if (select_status) begin
-        apb_prdata <= {30'd0, config_busy, core_down};
+        apb_prdata <= {29'd0, busy_seen, config_busy, core_down};
       end else if (select_counter & ~core_down) begin
         response_ready <= 1'b0;
         reading <= 1'b1;
diff -ruN final/rtl/pdec_in_buf.v final-eco1/rtl/pdec_in_buf.v
--- final/rtl/pdec_in_buf.v	2026-12-21 06:03:49.318701845 +0000
+++ final-eco1/rtl/pdec_in_buf.v	2026-12-21 06:03:57.292392555 +0000
@@ -33,7 +33,8 @@
   input queue_pop,
   input queue_free,
 
-  output reg stray_beat
+  output reg stray_beat,
+  output reg holding
 );
 
   function [3:0] unfrozen_in_beat;
@@ -247,6 +248,16 @@
       reserved <= reserved_next;
   end
 
+  // codeword held, from its first beat to its status word
+  wire holding_next = first_beat | loading | (reserved != 3'd0);
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      holding <= 1'b0;
+    else
+      holding <= holding_next;
+  end
+
   // in_ready rules, for the state once the registered beat is checked
   wire allowed = config_arrived & config_enable;
   wire [5:0] final_beat_next = {final_upper_next, 2'b11};
