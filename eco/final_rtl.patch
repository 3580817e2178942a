diff -ruN main/rtl/files.f final-rtl/rtl/files.f
--- main/rtl/files.f	2026-12-20 21:28:17.138296216 +0000
+++ final-rtl/rtl/files.f	2026-12-20 21:40:43.734092995 +0000
@@ -10,6 +10,7 @@
 rtl/pdec_llr_store.v
 rtl/pdec_psum.v
 rtl/pdec_sorter.v
+rtl/pdec_parity.v
 rtl/pdec_seq.v
 rtl/pdec_engine.v
 rtl/pdec_in_buf.v
diff -ruN main/rtl/midge_pdec.v final-rtl/rtl/midge_pdec.v
--- main/rtl/midge_pdec.v	2026-12-20 21:28:17.139505585 +0000
+++ final-rtl/rtl/midge_pdec.v	2026-12-20 21:40:43.733685554 +0000
@@ -47,6 +47,7 @@
 
   wire config_arrived;
   wire config_enable;
+  wire config_early_stop;
 
   wire chan_write;
   wire [6:0] chan_address;
@@ -69,6 +70,11 @@
   wire done;
   wire [8*METRIC_WIDTH-1:0] final_metric;
   wire [7:0] final_active;
+  wire stopped;
+  wire table_select;
+  wire [7:0] table_entry;
+  wire [7:0] table_position;
+  wire [23:0] table_weight;
 
   wire queue_valid;
   wire queue_decode;
@@ -79,6 +85,7 @@
   wire result_valid;
   wire [139:0] result_payload;
   wire result_crc_fail;
+  wire result_early_stop;
   wire [2:0] result_slot;
   wire result_dci;
   wire [3:0] result_log2n;
@@ -171,7 +178,16 @@
     .done(done),
     .final_metric(final_metric),
     .final_active(final_active),
-    .info_count()
+    .info_count(),
+    .early_stop_enable(config_early_stop),
+    .decode_dci(decode_dci),
+    .decode_payload(decode_payload),
+    .decode_rnti(decode_rnti),
+    .table_select(table_select),
+    .table_entry(table_entry),
+    .table_position(table_position),
+    .table_weight(table_weight),
+    .stopped(stopped)
   );
 
   pdec_traceback #(
@@ -187,6 +203,11 @@
     .done(done),
     .final_metric(final_metric),
     .final_active(final_active),
+    .stopped(stopped),
+    .table_select(table_select),
+    .table_entry(table_entry),
+    .table_position(table_position),
+    .table_weight(table_weight),
     .decode_payload(decode_payload),
     .decode_rnti(decode_rnti),
     .decode_dci(decode_dci),
@@ -194,6 +215,7 @@
     .result_valid(result_valid),
     .result_payload(result_payload),
     .result_crc_fail(result_crc_fail),
+    .result_early_stop(result_early_stop),
     .result_slot(result_slot),
     .result_dci(result_dci),
     .result_log2n(result_log2n),
@@ -218,6 +240,7 @@
     .result_valid(result_valid),
     .result_payload(result_payload),
     .result_crc_fail(result_crc_fail),
+    .result_early_stop(result_early_stop),
     .result_slot(result_slot),
     .result_dci(result_dci),
     .result_log2n(result_log2n),
@@ -252,7 +275,8 @@
     .count_header_error(count_header_error),
     .count_stray(count_stray),
     .config_arrived(config_arrived),
-    .config_enable(config_enable)
+    .config_enable(config_enable),
+    .config_early_stop(config_early_stop)
   );
 
   // soft-bit pass-through
diff -ruN main/rtl/pdec_apb.v final-rtl/rtl/pdec_apb.v
--- main/rtl/pdec_apb.v	2026-12-20 21:28:17.139505585 +0000
+++ final-rtl/rtl/pdec_apb.v	2026-12-20 21:40:43.732578010 +0000
@@ -22,15 +22,17 @@
   input count_header_error,
   input count_stray,
   output config_arrived,
-  output config_enable
+  output config_enable,
+  output config_early_stop
 );
 
   localparam [31:0] BLOCK_ID = 32'h5044_4301;
 
   reg enable;
+  reg early_stop;
   reg config_pending;
   reg config_request;
-  reg config_value;
+  reg [1:0] config_value;
   reg response_ready;
   reg reading;
   reg snapshot_request;
@@ -116,7 +118,7 @@
       end else if (select_id) begin
         apb_prdata <= BLOCK_ID;
       end else if (select_ctrl) begin
-        apb_prdata <= {31'd0, enable};
+        apb_prdata <= {30'd0, early_stop, enable};
       end else if (select_status) begin
         apb_prdata <= {30'd0, config_busy, core_down};
       end else if (select_counter & ~core_down) begin
@@ -157,6 +159,7 @@
   always @(posedge apb_pclk) begin
     if (!apb_rst_n) begin
       enable <= 1'b1;
+      early_stop <= 1'b0;
       config_pending <= 1'b1;
       config_request <= 1'b0;
     end else begin
@@ -172,6 +175,7 @@
       end
       if (ctrl_write) begin
         enable <= apb_pwdata[0];
+        early_stop <= apb_pwdata[1];
         config_pending <= 1'b1;
       end
     end
@@ -179,7 +183,7 @@
 
   always @(posedge apb_pclk) begin
     if (~core_down & ~config_request & config_pending & ~config_ack_seen & handshake_ready)
-      config_value <= enable;
+      config_value <= {early_stop, enable};
   end
 
   pdec_apb_core u_core_side (
@@ -192,6 +196,7 @@
     .config_ack(config_ack),
     .config_arrived(config_arrived),
     .config_enable(config_enable),
+    .config_early_stop(config_early_stop),
     .snapshot_request(snapshot_request),
     .snapshot_select(snapshot_select),
     .snapshot_ack(snapshot_ack),
diff -ruN main/rtl/pdec_apb_core.v final-rtl/rtl/pdec_apb_core.v
--- main/rtl/pdec_apb_core.v	2026-12-20 21:28:17.139505585 +0000
+++ final-rtl/rtl/pdec_apb_core.v	2026-12-20 21:40:43.733110775 +0000
@@ -5,10 +5,11 @@
   input test_mode,
 
   input config_request,
-  input config_value,
+  input [1:0] config_value,
   output reg config_ack,
   output reg config_arrived,
   output reg config_enable,
+  output reg config_early_stop,
 
   input snapshot_request,
   input [2:0] snapshot_select,
@@ -126,9 +127,11 @@
     if (!rst_n) begin
       config_arrived <= 1'b0;
       config_enable <= 1'b1;
+      config_early_stop <= 1'b0;
     end else if (config_capture) begin
       config_arrived <= 1'b1;
-      config_enable <= config_value;
+      config_enable <= config_value[0];
+      config_early_stop <= config_value[1];
     end
   end
 
diff -ruN main/rtl/pdec_engine.v final-rtl/rtl/pdec_engine.v
--- main/rtl/pdec_engine.v	2026-12-20 21:28:17.139505585 +0000
+++ final-rtl/rtl/pdec_engine.v	2026-12-20 22:22:01.591822851 +0000
@@ -22,7 +22,17 @@
   output done,
   output [8*METRIC_WIDTH-1:0] final_metric,
   output [7:0] final_active,
-  output [7:0] info_count
+  output [7:0] info_count,
+
+  input early_stop_enable,
+  input decode_dci,
+  input [7:0] decode_payload,
+  input [15:0] decode_rnti,
+  output table_select,
+  output [7:0] table_entry,
+  input [7:0] table_position,
+  input [23:0] table_weight,
+  output stopped
 );
 
   wire [3:0] log2n;
@@ -63,6 +73,13 @@
   wire [LIST_SIZE*8-1:0] leaf_g1;
   wire [LIST_SIZE-1:0] leaf_partial_sum;
 
+  wire checked;
+  wire preloading;
+  wire entry_pushed;
+  wire stop;
+  wire [LIST_SIZE-1:0] alive;
+  wire [2*LIST_SIZE-1:0] candidate_alive;
+
   pdec_seq u_seq (
     .clk(clk),
     .rst_n(rst_n),
@@ -98,7 +115,12 @@
     .exec_frozen(exec_frozen),
     .exec_prune(exec_prune),
     .exec_leaf_index(exec_leaf_index),
-    .exec_info_index(exec_info_index)
+    .exec_info_index(exec_info_index),
+    .checked(checked),
+    .preloading(preloading),
+    .entry_pushed(entry_pushed),
+    .stop(stop),
+    .stopped(stopped)
   );
 
   pdec_llr_store #(
@@ -179,13 +201,43 @@
     .leaf_g0(leaf_g0),
     .leaf_g1(leaf_g1),
     .leaf_partial_sum(leaf_partial_sum),
+    .candidate_alive(candidate_alive),
     .copy_select(copy_select),
     .decision(decision),
     .tb_wen(tb_wen),
     .tb_waddr(tb_waddr),
     .tb_wdata(tb_wdata),
     .final_metric(final_metric),
-    .final_active(final_active)
+    .final_active(final_active),
+    .alive(alive)
+  );
+
+  pdec_parity #(
+    .LIST_SIZE(LIST_SIZE)
+  ) u_parity (
+    .clk(clk),
+    .rst_n(rst_n),
+    .scan_en(scan_en),
+    .start(start),
+    .early_stop_enable(early_stop_enable),
+    .decode_dci(decode_dci),
+    .decode_payload(decode_payload),
+    .decode_rnti(decode_rnti),
+    .table_select(table_select),
+    .table_entry(table_entry),
+    .table_position(table_position),
+    .table_weight(table_weight),
+    .leaf(exec_leaf),
+    .frozen(exec_frozen),
+    .prune(exec_prune),
+    .copy_select(copy_select),
+    .decision(decision),
+    .alive(alive),
+    .checked(checked),
+    .preloading(preloading),
+    .entry_pushed(entry_pushed),
+    .candidate_alive(candidate_alive),
+    .stop(stop)
   );
 
 endmodule
diff -ruN main/rtl/pdec_out.v final-rtl/rtl/pdec_out.v
--- main/rtl/pdec_out.v	2026-12-20 21:28:17.139505585 +0000
+++ final-rtl/rtl/pdec_out.v	2026-12-20 21:40:35.797313156 +0000
@@ -16,6 +16,7 @@
   input result_valid,
   input [139:0] result_payload,
   input result_crc_fail,
+  input result_early_stop,
   input [2:0] result_slot,
   input result_dci,
   input [3:0] result_log2n,
@@ -47,11 +48,11 @@
 
   wire [8:0] payload_end = {1'b0, result_payload_bits} + 9'd31;
   wire [2:0] word_count = payload_end[7:5];
-  wire payload_left = word != word_count;
+  wire payload_left = ~result_early_stop & (word != word_count);
 
   // status words
   wire [31:0] result_status = {sequence_number, result_payload_bits, result_log2n, result_dci, result_slot,
-                               4'd0, 3'd0, result_crc_fail};
+                               4'd0, 2'd0, result_early_stop, result_crc_fail};
   wire [31:0] error_status = {sequence_number, queue_info[7:0], queue_info[11:8], queue_info[12], 3'd0,
                               queue_info[16:13], 2'd0, 2'd3};
 
diff -ruN main/rtl/pdec_parity.v final-rtl/rtl/pdec_parity.v
--- main/rtl/pdec_parity.v	1970-01-01 00:00:00.000000000 +0000
+++ final-rtl/rtl/pdec_parity.v	2026-12-20 22:22:01.591182849 +0000
@@ -0,0 +1,244 @@
+module pdec_parity #(
+  parameter LIST_SIZE = 8
+) (
+  input clk,
+  input rst_n,
+  input scan_en,
+
+  input start,
+  input early_stop_enable,
+  input decode_dci,
+  input [7:0] decode_payload,
+  input [15:0] decode_rnti,
+
+  output table_select,
+  output [7:0] table_entry,
+  input [7:0] table_position,
+  input [23:0] table_weight,
+
+  input leaf,
+  input frozen,
+  input prune,
+  input [LIST_SIZE*LIST_SIZE-1:0] copy_select,
+  input [LIST_SIZE-1:0] decision,
+  input [LIST_SIZE-1:0] alive,
+
+  output reg checked,
+  output reg preloading,
+  output entry_pushed,
+  output reg [2*LIST_SIZE-1:0] candidate_alive,
+  output stop
+);
+
+  localparam [23:0] CRC_POLYNOMIAL = 24'hB2B117;
+  localparam DEPTH = 4;
+
+  function [23:0] times_x;
+    input [23:0] value;
+    begin
+      times_x = {value[22:0], 1'b0} ^ (value[23] ? CRC_POLYNOMIAL : 24'd0);
+    end
+  endfunction
+
+  // expected syndrome, (x^23 + ... + 1) x^K mod g plus the rnti, in four steps of x a cycle
+  reg [7:0] preload_left;
+  reg [23:0] dci_term;
+
+  wire load = preloading & (preload_left == 8'd0);
+  wire [23:0] expected = dci_term ^ {8'd0, decode_rnti};
+  wire begin_checked = decode_dci & early_stop_enable;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      checked <= 1'b0;
+      preloading <= 1'b0;
+    end else if (start) begin
+      checked <= begin_checked;
+      preloading <= begin_checked;
+    end else if (load) begin
+      preloading <= 1'b0;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (start) begin
+      preload_left <= decode_payload + 8'd24;
+      dci_term <= 24'hFFFFFF;
+    end else if (preload_left >= 8'd4) begin
+      preload_left <= preload_left - 8'd4;
+      dci_term <= times_x(times_x(times_x(times_x(dci_term))));
+    end else if (preload_left != 8'd0) begin
+      preload_left <= preload_left - 8'd1;
+      dci_term <= times_x(dci_term);
+    end
+  end
+
+  // forward walk of the interleaver table, through the traceback's lookups
+  // A lookup is issued only while its entry is sure to find room, counting every entry still in flight.
+  reg walking;
+  reg [7:0] walk_entry;
+  reg [7:0] first_position;
+  reg live1;
+  reg valid2;
+  reg check2;
+  reg valid3;
+  reg check3;
+  reg [2:0] fifo_count;
+
+  wire [2:0] in_flight = fifo_count + {2'd0, live1} + {2'd0, valid2} + {2'd0, valid3};
+  wire issue = walking & (in_flight < DEPTH);
+
+  assign table_select = walking;
+  assign table_entry = walk_entry;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      walking <= 1'b0;
+      live1 <= 1'b0;
+      valid2 <= 1'b0;
+      valid3 <= 1'b0;
+    end else begin
+      if (start)
+        walking <= begin_checked;
+      else if (stop || (issue && walk_entry == 8'd163))
+        walking <= 1'b0;
+      live1 <= issue & ~start;
+      valid2 <= live1 & (table_position >= first_position) & ~start;
+      valid3 <= valid2 & ~start;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (start) begin
+      walk_entry <= 8'd0;
+      first_position <= 8'd140 - decode_payload;
+    end else if (issue) begin
+      walk_entry <= walk_entry + 8'd1;
+    end
+    check2 <= table_position >= 8'd140;
+    check3 <= check2;
+  end
+
+  // weights of the next information bits, in decoding order
+  wire [DEPTH*24-1:0] fifo_weight;
+  wire [DEPTH-1:0] fifo_check;
+  reg [1:0] write_pointer;
+  reg [1:0] read_pointer;
+
+  // the head entry stays until its prune
+  wire push = valid3;
+  wire pop = checked & prune;
+
+  assign entry_pushed = push;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      fifo_count <= 3'd0;
+      write_pointer <= 2'd0;
+      read_pointer <= 2'd0;
+    end else if (start) begin
+      fifo_count <= 3'd0;
+      write_pointer <= 2'd0;
+      read_pointer <= 2'd0;
+    end else begin
+      fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
+      write_pointer <= write_pointer + {1'b0, push};
+      read_pointer <= read_pointer + {1'b0, pop};
+    end
+  end
+
+  genvar entry;
+
+  generate
+    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
+      wire entry_clock;
+      reg [23:0] weight;
+      reg check;
+
+      pdec_clock_gate u_gate (
+        .clk(clk),
+        .enable(push && write_pointer == entry),
+        .scan_en(scan_en),
+        .gated_clk(entry_clock)
+      );
+
+      always @(posedge entry_clock) begin
+        weight <= table_weight;
+        check <= check3;
+      end
+
+      assign fifo_weight[entry*24 +: 24] = weight;
+      assign fifo_check[entry] = check;
+    end
+  endgenerate
+
+  wire [23:0] head_weight = fifo_weight[read_pointer*24 +: 24];
+  wire head_check = checked & fifo_check[read_pointer];
+
+  // a payload bit adds its weight where the decision is 1, and a crc bit only checks
+  wire [23:0] prune_weight = head_check ? 24'd0 : head_weight;
+
+  // parity registers, carried with the parent like the partial sums
+  // The sequencer holds the first information leaf until the expected syndrome is in. Slot 0 is then the only alive
+  // slot, and only alive slots are parents of alive ones, so the other slots are cleared instead of taking it.
+  wire [LIST_SIZE*24-1:0] parity;
+  reg pruned;
+
+  genvar path;
+  genvar parent;
+
+  generate
+    for (path = 0; path < LIST_SIZE; path = path + 1) begin : g_path
+      wire [LIST_SIZE*24-1:0] carried_terms;
+      reg [23:0] carried;
+      reg [23:0] parity_bits;
+      wire parity_clock;
+      integer index;
+
+      for (parent = 0; parent < LIST_SIZE; parent = parent + 1) begin : g_parent
+        assign carried_terms[parent*24 +: 24] = {24{copy_select[path*LIST_SIZE+parent]}} & parity[parent*24 +: 24];
+      end
+
+      always @* begin
+        carried = (path == 0) ? {24{load}} & expected : 24'd0;
+        for (index = 0; index < LIST_SIZE; index = index + 1)
+          carried = carried | carried_terms[index*24 +: 24];
+      end
+
+      pdec_clock_gate u_gate (
+        .clk(clk),
+        .enable(load | (checked & prune)),
+        .scan_en(scan_en),
+        .gated_clk(parity_clock)
+      );
+
+      always @(posedge parity_clock) begin
+        parity_bits <= carried ^ ({24{decision[path]}} & prune_weight);
+      end
+
+      assign parity[path*24 +: 24] = parity_bits;
+
+      // each child of the slot stays alive when the slot is and the child agrees at a crc bit
+      wire parent_bit = |(parity_bits & head_weight);
+
+      always @(posedge clk) begin
+        if (leaf & ~frozen) begin
+          candidate_alive[2*path] <= alive[path] & (~head_check | ~parent_bit);
+          candidate_alive[2*path+1] <= alive[path] & (~head_check | parent_bit);
+        end
+      end
+    end
+  endgenerate
+
+  // early stop, decided from the registered flags in the cycle after a checked prune
+  // An alive slot is always active, since an inactive slot has an inactive parent.
+  always @(posedge clk) begin
+    if (!rst_n)
+      pruned <= 1'b0;
+    else
+      pruned <= checked & prune;
+  end
+
+  assign stop = pruned & ~|alive;
+
+endmodule
diff -ruN main/rtl/pdec_seq.v final-rtl/rtl/pdec_seq.v
--- main/rtl/pdec_seq.v	2026-12-20 21:28:17.139505585 +0000
+++ final-rtl/rtl/pdec_seq.v	2026-12-20 22:18:01.493630976 +0000
@@ -37,7 +37,13 @@
   output reg exec_frozen,
   output reg exec_prune,
   output reg [8:0] exec_leaf_index,
-  output reg [7:0] exec_info_index
+  output reg [7:0] exec_info_index,
+
+  input checked,
+  input preloading,
+  input entry_pushed,
+  input stop,
+  output reg stopped
 );
 
   localparam [3:0] SOURCE_ROOT_LOW = 4'b0001;
@@ -76,6 +82,8 @@
   reg exec_capture_frozen;
   reg exec_last;
   reg done_delay;
+  reg [2:0] entries_ahead;
+  reg current_frozen;
 
   // properties of the current step, loaded with its stage
   reg step_root;
@@ -86,11 +94,13 @@
   reg [5:0] step_write_base;
 
   wire begin_codeword = start && idle;
-  wire emit_step = running && !stall && !prune_pending && !leaves_done;
+  wire entry_missing = checked && stage == 4'd1 && !current_frozen && (preloading || entries_ahead == 3'd0);
+  wire emit_step = running && !stall && !prune_pending && !leaves_done && !entry_missing;
   wire emit_prune = running && !stall && prune_pending;
   wire last_cycle = count == step_last;
   wire end_step = emit_step && last_cycle;
   wire leaf_frozen = frozen_flags[leaf[2:0]];
+  wire abandon = stop && !stopped;
 
   // within a step
   wire [6:0] group = step_root ? count - 7'd2 : count;
@@ -152,6 +162,8 @@
       step_last <= 7'd0;
       step_read_base <= 6'd0;
       step_write_base <= 6'd0;
+      entries_ahead <= 3'd0;
+      stopped <= 1'b0;
     end else begin
       if (begin_codeword) begin
         running <= 1'b1;
@@ -213,6 +225,21 @@
         if (leaves_done)
           running <= 1'b0;
       end
+
+      // weights found by the walk and not yet taken by an issued prune
+      if (begin_codeword)
+        entries_ahead <= 3'd0;
+      else
+        entries_ahead <= entries_ahead + {2'd0, entry_pushed} - {2'd0, emit_prune && checked};
+
+      // no path left, so the rest of the codeword is dropped
+      if (begin_codeword)
+        stopped <= 1'b0;
+      if (abandon) begin
+        running <= 1'b0;
+        prune_pending <= 1'b0;
+        stopped <= 1'b1;
+      end
     end
   end
 
@@ -369,8 +396,8 @@
       issue_psum_clear <= next_psum_clear;
       issue_leaf <= next_leaf;
       issue_leaf_g <= next_leaf_g;
-      issue_prune <= next_prune;
-      issue_last <= next_last;
+      issue_prune <= next_prune && !abandon;
+      issue_last <= next_last && !abandon;
     end
     chan_raddr <= next_chan_raddr;
     bank_read_address <= next_bank_read_address;
@@ -410,9 +437,9 @@
       exec_pointer_update <= issue_pointer_update;
       exec_psum_clear <= issue_psum_clear;
       exec_leaf <= issue_leaf;
-      exec_prune <= issue_prune;
-      exec_last <= issue_last;
-      done_delay <= exec_last;
+      exec_prune <= issue_prune && !abandon;
+      exec_last <= issue_last && !abandon;
+      done_delay <= exec_last || (abandon && !done_delay);
       done <= done_delay;
     end
     exec_write_address <= issue_write_address;
@@ -428,4 +455,13 @@
       frozen_flags <= chan_frozen;
   end
 
+  // the flag of the leaf in hand, registered so that the wait for the walk stays off the issue logic
+  wire next_leaf_step = emit_step && last_cycle && stage == 4'd1;
+  wire [2:0] next_leaf_lane = begin_codeword ? 3'd0 : next_leaf_step ? leaf[2:0] + 3'd1 : leaf[2:0];
+  wire [7:0] next_frozen_flags = exec_capture_frozen ? chan_frozen : frozen_flags;
+
+  always @(posedge clk) begin
+    current_frozen <= next_frozen_flags[next_leaf_lane];
+  end
+
 endmodule
diff -ruN main/rtl/pdec_sorter.v final-rtl/rtl/pdec_sorter.v
--- main/rtl/pdec_sorter.v	2026-12-20 21:28:17.139505585 +0000
+++ final-rtl/rtl/pdec_sorter.v	2026-12-20 22:22:01.587009974 +0000
@@ -15,6 +15,7 @@
   input [LIST_SIZE*8-1:0] leaf_g0,
   input [LIST_SIZE*8-1:0] leaf_g1,
   input [LIST_SIZE-1:0] leaf_partial_sum,
+  input [2*LIST_SIZE-1:0] candidate_alive,
 
   output reg [LIST_SIZE*LIST_SIZE-1:0] copy_select,
   output reg [LIST_SIZE-1:0] decision,
@@ -24,7 +25,8 @@
   output reg [31:0] tb_wdata,
 
   output [8*METRIC_WIDTH-1:0] final_metric,
-  output [7:0] final_active
+  output [7:0] final_active,
+  output reg [LIST_SIZE-1:0] alive
 );
 
   localparam W = METRIC_WIDTH;
@@ -158,6 +160,7 @@
   reg [LIST_SIZE*CANDIDATES-1:0] hit;
   reg [LIST_SIZE*W-1:0] selected_metric;
   reg [LIST_SIZE-1:0] selected_active;
+  reg [LIST_SIZE-1:0] selected_alive;
   reg [LIST_SIZE*3-1:0] parent;
   integer candidate;
   integer rival;
@@ -192,6 +195,7 @@
     decision = {LIST_SIZE{1'b0}};
     selected_metric = {LIST_SIZE*W{1'b0}};
     selected_active = {LIST_SIZE{1'b0}};
+    selected_alive = {LIST_SIZE{1'b0}};
     parent = {LIST_SIZE*3{1'b0}};
     for (slot = 0; slot < LIST_SIZE; slot = slot + 1) begin
       for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1) begin
@@ -201,6 +205,7 @@
           decision[slot] = decision[slot] | (prune & hit[slot*CANDIDATES+candidate]);
         selected_metric[slot*W +: W] = selected_metric[slot*W +: W] | ({W{hit[slot*CANDIDATES+candidate]}} & candidate_metric[candidate*W +: W]);
         selected_active[slot] = selected_active[slot] | (hit[slot*CANDIDATES+candidate] & candidate_active[candidate]);
+        selected_alive[slot] = selected_alive[slot] | (hit[slot*CANDIDATES+candidate] & candidate_alive[candidate]);
         parent[slot*3 +: 3] = parent[slot*3 +: 3] | ({3{hit[slot*CANDIDATES+candidate]}} & source[2:0]);
       end
     end
@@ -213,14 +218,17 @@
     if (!rst_n) begin
       metric <= {LIST_SIZE*W{1'b0}};
       active <= {LIST_SIZE{1'b0}};
+      alive <= {LIST_SIZE{1'b0}};
     end else if (start_init) begin
       metric <= {LIST_SIZE*W{1'b0}};
       active <= {{(LIST_SIZE-1){1'b0}}, 1'b1};
+      alive <= {{(LIST_SIZE-1){1'b0}}, 1'b1};
     end else if (prune) begin
       for (index = 0; index < LIST_SIZE; index = index + 1) begin
         metric[index*W +: W] <= selected_metric[index*W +: W];
       end
       active <= selected_active;
+      alive <= selected_alive;
     end else if (leaf && frozen) begin
       for (index = 0; index < LIST_SIZE; index = index + 1) begin
         if (sign_now[index])
diff -ruN main/rtl/pdec_traceback.v final-rtl/rtl/pdec_traceback.v
--- main/rtl/pdec_traceback.v	2026-12-20 21:28:17.139505585 +0000
+++ final-rtl/rtl/pdec_traceback.v	2026-12-20 21:40:35.796484962 +0000
@@ -12,6 +12,12 @@
   input done,
   input [8*METRIC_WIDTH-1:0] final_metric,
   input [7:0] final_active,
+  input stopped,
+
+  input table_select,
+  input [7:0] table_entry,
+  output [7:0] table_position,
+  output [23:0] table_weight,
 
   input [7:0] decode_payload,
   input [15:0] decode_rnti,
@@ -21,6 +27,7 @@
   output reg result_valid,
   output reg [139:0] result_payload,
   output reg result_crc_fail,
+  output reg result_early_stop,
   output reg [2:0] result_slot,
   output reg result_dci,
   output reg [3:0] result_log2n,
@@ -242,6 +249,7 @@
   reg [7:0] m;
   reg [7:0] k;
   reg [7:0] first_position;
+  reg early_stop;
 
   reg live1;
   reg [7:0] position1;
@@ -285,13 +293,16 @@
       m <= 8'd0;
       k <= 8'd0;
       first_position <= 8'd0;
+      early_stop <= 1'b0;
       decode_finished <= 1'b0;
     end else begin
       decode_finished <= deliver;
       case (state)
         IDLE: begin
           if (done) begin
-            state <= WALK;
+            // an early stop has no path to trace
+            state <= stopped ? DELIVER : WALK;
+            early_stop <= stopped;
             m <= 8'd163;
             k <= decode_payload + 8'd23;
             first_position <= 8'd140 - decode_payload;
@@ -340,9 +351,12 @@
     end
   end
 
+  // the decoder's walk borrows the lookups while it decodes, when this walk is idle
+  wire [7:0] lookup_entry = table_select ? table_entry : m;
+
   always @(posedge clk) begin
-    position1 <= interleaver_position(m);
-    entry1 <= m;
+    position1 <= interleaver_position(lookup_entry);
+    entry1 <= lookup_entry;
     index2 <= position1 - first_position;
     entry2 <= entry1;
     index3 <= index2;
@@ -352,6 +366,9 @@
     word4 <= mem_read_data;
   end
 
+  assign table_position = position1;
+  assign table_weight = weight3;
+
   // traceback memory port, written by the decoder and read by the walk
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -526,8 +543,9 @@
 
   always @(posedge result_clk) begin
     result_payload <= chosen_payload & payload_mask;
-    result_crc_fail <= ~found_pass;
-    result_slot <= chosen;
+    result_crc_fail <= ~found_pass & ~early_stop;
+    result_early_stop <= early_stop;
+    result_slot <= early_stop ? 3'd0 : chosen;
     result_dci <= decode_dci;
     result_log2n <= decode_log2n;
     result_payload_bits <= decode_payload;
