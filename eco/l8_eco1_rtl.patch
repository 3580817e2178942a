diff -ruN a/rtl/midge_pdec.v b/rtl/midge_pdec.v
--- a/rtl/midge_pdec.v	2026-12-22 03:21:55.485450064 +0000
+++ b/rtl/midge_pdec.v	2026-12-22 03:21:55.492505058 +0000
@@ -48,6 +48,7 @@
   wire config_arrived;
   wire config_enable;
   wire config_early_stop;
+  wire [9:0] config_gap_limit;
 
   wire chan_write;
   wire [6:0] chan_address;
@@ -85,6 +86,7 @@
   wire result_valid;
   wire [139:0] result_payload;
   wire result_crc_fail;
+  wire result_gap;
   wire result_early_stop;
   wire [2:0] result_slot;
   wire result_dci;
@@ -199,6 +201,8 @@
     .clk(clk),
     .rst_n(core_rst_n),
     .scan_en(scan_en),
+    .start(start),
+    .gap_limit(config_gap_limit),
     .tb_wen(tb_wen),
     .tb_waddr(tb_waddr),
     .tb_wdata(tb_wdata),
@@ -217,6 +221,7 @@
     .result_valid(result_valid),
     .result_payload(result_payload),
     .result_crc_fail(result_crc_fail),
+    .result_gap(result_gap),
     .result_early_stop(result_early_stop),
     .result_slot(result_slot),
     .result_dci(result_dci),
@@ -242,6 +247,7 @@
     .result_valid(result_valid),
     .result_payload(result_payload),
     .result_crc_fail(result_crc_fail),
+    .result_gap(result_gap),
     .result_early_stop(result_early_stop),
     .result_slot(result_slot),
     .result_dci(result_dci),
@@ -279,7 +285,8 @@
     .core_holding(holding),
     .config_arrived(config_arrived),
     .config_enable(config_enable),
-    .config_early_stop(config_early_stop)
+    .config_early_stop(config_early_stop),
+    .config_gap_limit(config_gap_limit)
   );
 
   // soft-bit pass-through
diff -ruN a/rtl/pdec_apb.v b/rtl/pdec_apb.v
--- a/rtl/pdec_apb.v	2026-12-22 03:21:55.485496310 +0000
+++ b/rtl/pdec_apb.v	2026-12-22 03:40:19.918731620 +0000
@@ -24,16 +24,19 @@
   input core_holding,
   output config_arrived,
   output config_enable,
-  output config_early_stop
+  output config_early_stop,
+  output [9:0] config_gap_limit
 );
 
-  localparam [31:0] BLOCK_ID = 32'h5044_4382;
+  localparam [31:0] BLOCK_ID = 32'h5044_4383;
+  localparam [9:0] GAP_LIMIT_RESET = 10'd35;
 
   reg enable;
   reg early_stop;
+  reg [9:0] gap_limit;
   reg config_pending;
   reg config_request;
-  reg [1:0] config_value;
+  reg [11:0] config_value;
   reg response_ready;
   reg reading;
   reg snapshot_request;
@@ -97,6 +100,7 @@
   wire select_id = apb_paddr == 12'h000;
   wire select_ctrl = apb_paddr == 12'h004;
   wire select_status = apb_paddr == 12'h008;
+  wire select_gap_limit = apb_paddr == 12'h00C;
   wire select_counter = (apb_paddr == 12'h010) | (apb_paddr == 12'h014) | (apb_paddr == 12'h018) |
                         (apb_paddr == 12'h01C) | (apb_paddr == 12'h020);
   wire [2:0] counter_index = apb_paddr[5] ? 3'd4 : {1'b0, apb_paddr[3:2]};
@@ -107,6 +111,7 @@
   wire decode = setup | unanswered;
   wire complete = apb_psel & apb_penable & response_ready;
   wire ctrl_write = complete & apb_pwrite & select_ctrl;
+  wire gap_limit_write = complete & apb_pwrite & select_gap_limit;
   wire config_busy = config_pending | config_request;
 
   // responses, registered and presented in the access phase
@@ -122,7 +127,7 @@
       apb_pslverr <= 1'b0;
       apb_prdata <= 32'd0;
       if (apb_pwrite) begin
-        if (~select_ctrl)
+        if (~select_ctrl & ~select_gap_limit)
           apb_pslverr <= 1'b1;
       end else if (select_id) begin
         apb_prdata <= BLOCK_ID;
@@ -130,6 +135,8 @@
         apb_prdata <= {30'd0, early_stop, enable};
       end else if (select_status) begin
         apb_prdata <= {29'd0, busy_seen, config_busy, core_down};
+      end else if (select_gap_limit) begin
+        apb_prdata <= {22'd0, gap_limit};
       end else if (select_counter & ~core_down) begin
         response_ready <= 1'b0;
         reading <= 1'b1;
@@ -164,11 +171,12 @@
       snapshot_select <= counter_index;
   end
 
-  // control register and its update towards the core
+  // control and gap limit registers and their update towards the core
   always @(posedge apb_pclk) begin
     if (!apb_rst_n) begin
       enable <= 1'b1;
       early_stop <= 1'b0;
+      gap_limit <= GAP_LIMIT_RESET;
       config_pending <= 1'b1;
       config_request <= 1'b0;
     end else begin
@@ -187,12 +195,16 @@
         early_stop <= apb_pwdata[1];
         config_pending <= 1'b1;
       end
+      if (gap_limit_write) begin
+        gap_limit <= apb_pwdata[9:0];
+        config_pending <= 1'b1;
+      end
     end
   end
 
   always @(posedge apb_pclk) begin
     if (~core_down & ~config_request & config_pending & ~config_ack_seen & handshake_ready)
-      config_value <= {early_stop, enable};
+      config_value <= {gap_limit, early_stop, enable};
   end
 
   pdec_apb_core u_core_side (
@@ -206,6 +218,7 @@
     .config_arrived(config_arrived),
     .config_enable(config_enable),
     .config_early_stop(config_early_stop),
+    .config_gap_limit(config_gap_limit),
     .snapshot_request(snapshot_request),
     .snapshot_select(snapshot_select),
     .snapshot_ack(snapshot_ack),
diff -ruN a/rtl/pdec_apb_core.v b/rtl/pdec_apb_core.v
--- a/rtl/pdec_apb_core.v	2026-12-22 03:21:55.484585443 +0000
+++ b/rtl/pdec_apb_core.v	2026-12-22 03:21:55.492192376 +0000
@@ -5,11 +5,12 @@
   input test_mode,
 
   input config_request,
-  input [1:0] config_value,
+  input [11:0] config_value,
   output reg config_ack,
   output reg config_arrived,
   output reg config_enable,
   output reg config_early_stop,
+  output reg [9:0] config_gap_limit,
 
   input snapshot_request,
   input [2:0] snapshot_select,
@@ -135,6 +136,12 @@
     end
   end
 
+  // the limit needs no reset, as no codeword starts before the configuration arrives
+  always @(posedge clk) begin
+    if (config_capture)
+      config_gap_limit <= config_value[11:2];
+  end
+
   // snapshot
   // snapshot_select crosses unsynchronized, as it is held while its request is up
   always @(posedge clk) begin
diff -ruN a/rtl/pdec_out.v b/rtl/pdec_out.v
--- a/rtl/pdec_out.v	2026-12-22 03:21:55.484783248 +0000
+++ b/rtl/pdec_out.v	2026-12-22 03:21:55.490616416 +0000
@@ -16,6 +16,7 @@
   input result_valid,
   input [139:0] result_payload,
   input result_crc_fail,
+  input result_gap,
   input result_early_stop,
   input [2:0] result_slot,
   input result_dci,
@@ -52,7 +53,7 @@
 
   // status words
   wire [31:0] result_status = {sequence_number, result_payload_bits, result_log2n, result_dci, result_slot,
-                               4'd0, 2'd0, result_early_stop, result_crc_fail};
+                               4'd0, 1'b0, result_gap, result_early_stop, result_crc_fail};
   wire [31:0] error_status = {sequence_number, queue_info[7:0], queue_info[11:8], queue_info[12], 3'd0,
                               queue_info[16:13], 2'd0, 2'd3};
 
diff -ruN a/rtl/pdec_traceback.v b/rtl/pdec_traceback.v
--- a/rtl/pdec_traceback.v	2026-12-22 03:21:55.485198079 +0000
+++ b/rtl/pdec_traceback.v	2026-12-22 03:21:58.513047879 +0000
@@ -6,6 +6,9 @@
   input rst_n,
   input scan_en,
 
+  input start,
+  input [9:0] gap_limit,
+
   input tb_wen,
   input [7:0] tb_waddr,
   input [31:0] tb_wdata,
@@ -27,6 +30,7 @@
   output reg result_valid,
   output reg [139:0] result_payload,
   output reg result_crc_fail,
+  output reg result_gap,
   output reg result_early_stop,
   output reg [2:0] result_slot,
   output reg result_dci,
@@ -278,6 +282,11 @@
   reg [LIST_SIZE-1:0] passing;
   reg found_pass;
   reg [2:0] chosen;
+  reg [9:0] decode_gap_limit;
+  reg [LIST_SIZE-1:0] walk_active;
+  reg [METRIC_WIDTH-1:0] smallest_metric;
+  reg [LIST_SIZE-1:0] over_limit;
+  reg gap_rejected;
 
   wire walk_start = (state == IDLE) & done;
   wire walking = state == WALK;
@@ -473,6 +482,60 @@
     end
   endgenerate
 
+  // gap check
+  // A slot's flag compares its metric with the smallest active metric plus the limit, which is the 10-bit gap test for
+  // an active slot. The flags settle in the first four cycles of the walk. The active flags are copied first to keep
+  // load off the sorter's registers, which start the leaf paths, and the sum is registered before the comparison.
+  always @(posedge clk) begin
+    if (walking)
+      walk_active <= final_active[LIST_SIZE-1:0];
+  end
+
+  wire [LIST_SIZE-1:0] lowest_active;
+  reg [METRIC_WIDTH-1:0] lowest_metric;
+  integer lowest_index;
+
+  generate
+    for (r = 0; r < LIST_SIZE; r = r + 1) begin : lowest
+      wire [LIST_SIZE-1:0] ahead_of_r;
+      for (s = 0; s < LIST_SIZE; s = s + 1) begin : column
+        assign ahead_of_r[s] = ahead[s*LIST_SIZE+r];
+      end
+      assign lowest_active[r] = walk_active[r] & ~|(walk_active & ahead_of_r);
+    end
+  endgenerate
+
+  always @(*) begin
+    lowest_metric = {METRIC_WIDTH{1'b0}};
+    for (lowest_index = 0; lowest_index < LIST_SIZE; lowest_index = lowest_index + 1)
+      if (lowest_active[lowest_index])
+        lowest_metric = lowest_metric | final_metric[lowest_index*METRIC_WIDTH +: METRIC_WIDTH];
+  end
+
+  always @(posedge clk) begin
+    if (start)
+      decode_gap_limit <= gap_limit;
+  end
+
+  always @(posedge clk) begin
+    if (walking)
+      smallest_metric <= lowest_metric;
+  end
+
+  reg [METRIC_WIDTH:0] metric_ceiling;
+  integer flag_index;
+
+  always @(posedge clk) begin
+    if (walking)
+      metric_ceiling <= {1'b0, smallest_metric} + {1'b0, decode_gap_limit};
+  end
+
+  always @(posedge clk) begin
+    if (walking)
+      for (flag_index = 0; flag_index < LIST_SIZE; flag_index = flag_index + 1)
+        over_limit[flag_index] <= {1'b0, final_metric[flag_index*METRIC_WIDTH +: METRIC_WIDTH]} > metric_ceiling;
+  end
+
   // the first passing slot in that order, or else the first active one
   wire any_pass = |passing;
   wire [LIST_SIZE-1:0] candidates = any_pass ? passing : final_active[LIST_SIZE-1:0];
@@ -502,12 +565,14 @@
       passing <= {LIST_SIZE{1'b0}};
       found_pass <= 1'b0;
       chosen <= 3'd0;
+      gap_rejected <= 1'b0;
     end else begin
       if (state == DRAIN)
         passing <= slot_pass;
       if (state == CHOOSE) begin
         found_pass <= any_pass;
         chosen <= first_slot;
+        gap_rejected <= any_pass & |(first_candidate & over_limit);
       end
     end
   end
@@ -543,7 +608,8 @@
 
   always @(posedge result_clk) begin
     result_payload <= chosen_payload & payload_mask;
-    result_crc_fail <= ~found_pass & ~early_stop;
+    result_crc_fail <= (~found_pass | gap_rejected) & ~early_stop;
+    result_gap <= gap_rejected & ~early_stop;
     result_early_stop <= early_stop;
     result_slot <= early_stop ? 3'd0 : chosen;
     result_dci <= decode_dci;
