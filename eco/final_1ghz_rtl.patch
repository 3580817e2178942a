diff -ruN a/rtl/midge_pdec.v b/rtl/midge_pdec.v
--- a/rtl/midge_pdec.v
+++ b/rtl/midge_pdec.v
@@ -43,6 +43,7 @@
 );
 
   wire core_rst_n;
+  wire port_rst_n;
   wire apb_rst_n;
 
   wire config_arrived;
@@ -107,6 +108,15 @@
     .rst_n_out(core_rst_n)
   );
 
+  // A copy of the core reset for the two port gates alone. The core reset drives every synchronously reset
+  // register, and its buffer tree took most of in_ready's and out_valid's time to the pins.
+  pdec_reset_sync u_port_reset_sync (
+    .clk(clk),
+    .rst_n_pin(rst_n),
+    .test_mode(test_mode),
+    .rst_n_out(port_rst_n)
+  );
+
   pdec_reset_sync u_apb_reset_sync (
     .clk(apb_pclk),
     .rst_n_pin(apb_presetn),
@@ -118,6 +128,7 @@
   pdec_in_buf u_in_buf (
     .clk(clk),
     .rst_n(core_rst_n),
+    .port_rst_n(port_rst_n),
     .in_valid(in_valid),
     .in_ready(in_ready),
     .in_llr(in_llr),
@@ -230,6 +241,7 @@
   pdec_out u_out (
     .clk(clk),
     .rst_n(core_rst_n),
+    .port_rst_n(port_rst_n),
     .out_valid(out_valid),
     .out_ready(out_ready),
     .out_data(out_data),
diff -ruN a/rtl/pdec_engine.v b/rtl/pdec_engine.v
--- a/rtl/pdec_engine.v
+++ b/rtl/pdec_engine.v
@@ -61,8 +61,11 @@
   wire [8:0] exec_leaf_index;
   wire [7:0] exec_info_index;
 
-  wire [LIST_SIZE*LIST_SIZE-1:0] copy_select;
-  wire [LIST_SIZE-1:0] decision;
+  wire [LIST_SIZE*LIST_SIZE-1:0] store_select;
+  wire [2*LIST_SIZE*LIST_SIZE-1:0] psum_select;
+  wire [LIST_SIZE*LIST_SIZE-1:0] parity_select;
+  wire [2*LIST_SIZE-1:0] psum_decision;
+  wire [LIST_SIZE-1:0] parity_decision;
   wire [LIST_SIZE*32-1:0] operand_a;
   wire [LIST_SIZE*32-1:0] operand_b;
   wire [LIST_SIZE*4-1:0] partial_sums;
@@ -145,7 +148,7 @@
     .pointer_update(exec_pointer_update),
     .pointer_stage(exec_pointer_stage),
     .prune(exec_prune),
-    .copy_select(copy_select),
+    .copy_select(store_select),
     .result(result),
     .stage2_partial_sums(stage2_partial_sums),
     .operand_a(operand_a),
@@ -164,8 +167,8 @@
     .start_init(exec_start),
     .log2n(log2n),
     .prune(exec_prune),
-    .copy_select(copy_select),
-    .decision(decision),
+    .copy_select(psum_select),
+    .decision(psum_decision),
     .leaf_index(exec_leaf_index),
     .clear(exec_psum_clear),
     .issue_read_stage(issue_psum_stage),
@@ -202,8 +205,11 @@
     .leaf_g1(leaf_g1),
     .leaf_partial_sum(leaf_partial_sum),
     .candidate_alive(candidate_alive),
-    .copy_select(copy_select),
-    .decision(decision),
+    .store_select(store_select),
+    .psum_select(psum_select),
+    .parity_select(parity_select),
+    .psum_decision(psum_decision),
+    .parity_decision(parity_decision),
     .tb_wen(tb_wen),
     .tb_waddr(tb_waddr),
     .tb_wdata(tb_wdata),
@@ -230,8 +236,8 @@
     .leaf(exec_leaf),
     .frozen(exec_frozen),
     .prune(exec_prune),
-    .copy_select(copy_select),
-    .decision(decision),
+    .copy_select(parity_select),
+    .decision(parity_decision),
     .alive(alive),
     .checked(checked),
     .preloading(preloading),
diff -ruN a/rtl/pdec_in_buf.v b/rtl/pdec_in_buf.v
--- a/rtl/pdec_in_buf.v
+++ b/rtl/pdec_in_buf.v
@@ -1,6 +1,7 @@
 module pdec_in_buf (
   input clk,
   input rst_n,
+  input port_rst_n,
 
   input in_valid,
   output in_ready,
@@ -281,6 +282,6 @@
   end
 
   // nothing is taken in the edge where the core reset arrives
-  assign in_ready = ready & rst_n;
+  assign in_ready = ready & port_rst_n;
 
 endmodule
diff -ruN a/rtl/pdec_out.v b/rtl/pdec_out.v
--- a/rtl/pdec_out.v
+++ b/rtl/pdec_out.v
@@ -1,6 +1,7 @@
 module pdec_out (
   input clk,
   input rst_n,
+  input port_rst_n,
 
   output out_valid,
   input out_ready,
@@ -11,7 +12,7 @@
   input queue_decode,
   input [16:0] queue_info,
   output queue_pop,
-  output reg queue_free,
+  output queue_free,
 
   input result_valid,
   input [139:0] result_payload,
@@ -23,18 +24,28 @@
   input [7:0] result_payload_bits,
   output result_taken,
 
-  output reg count_decoded,
-  output reg count_crc_fail,
-  output reg count_early_stop,
-  output reg count_header_error
+  output count_decoded,
+  output count_crc_fail,
+  output count_early_stop,
+  output count_header_error
 );
 
   reg valid;
-  reg spare_valid;
+  reg offered;
+  reg accepted;
+  reg spare_pending;
+  reg status_offered;
   reg [31:0] spare_data;
   reg spare_last;
   reg [2:0] word;
   reg [7:0] sequence_number;
+  reg [1:0] status_code;
+
+  // handshake seen in the previous edge
+  // out_ready is registered alone, and the state that it steps is formed from that flag a cycle later, so
+  // that the port reaches the output register and one flop.
+  wire spare_valid = spare_pending & ~accepted;
+  assign queue_free = status_offered & accepted;
 
   // bit 31 - t of payload word w is a_(32w + t)
   wire [255:0] padded_payload = {116'd0, result_payload};
@@ -88,50 +99,58 @@
   end
 
   // output register
-  // out_ready only enables the load, and every value loaded is formed from registers. A word is loaded whenever the
-  // register is free, so out_data may change while out_valid is low.
+  // out_ready only selects between the word that follows and the word held, both formed from registers.
+  // A word is loaded whenever the register is free, so out_data may change while out_valid is low.
   wire word_waiting = spare_valid | make_word;
-  wire output_free = ~valid | out_ready;
+  wire [31:0] next_data = spare_valid ? spare_data : made_data;
+  wire next_last = spare_valid ? spare_last : make_status;
+  wire [31:0] held_data = valid ? out_data : next_data;
+  wire held_last = valid ? out_last : next_last;
+  wire held_valid = valid | word_waiting;
+  wire valid_next = out_ready ? word_waiting : held_valid;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       valid <= 1'b0;
-      spare_valid <= 1'b0;
       out_last <= 1'b0;
+      spare_pending <= 1'b0;
+      status_offered <= 1'b0;
     end else begin
-      if (output_free) begin
-        valid <= word_waiting;
-        out_last <= spare_valid ? spare_last : make_status;
-      end
-      spare_valid <= ~output_free & word_waiting;
+      valid <= valid_next;
+      out_last <= out_ready ? next_last : held_last;
+      spare_pending <= valid & word_waiting;
+      status_offered <= valid & out_last;
     end
   end
 
   always @(posedge clk) begin
-    if (output_free)
-      out_data <= spare_valid ? spare_data : made_data;
+    accepted <= out_ready;
   end
 
-  // counters step, and the queue entry is freed, when the status word is taken
-  wire status_taken = valid & out_ready & out_last;
+  always @(posedge clk) begin
+    out_data <= out_ready ? next_data : held_data;
+  end
 
+  // out_valid copy
+  // A copy of valid drives the port alone, next to the pin, and nothing is offered in the edge where the core reset
+  // arrives.
   always @(posedge clk) begin
-    if (!rst_n) begin
-      queue_free <= 1'b0;
-      count_decoded <= 1'b0;
-      count_crc_fail <= 1'b0;
-      count_early_stop <= 1'b0;
-      count_header_error <= 1'b0;
-    end else begin
-      queue_free <= status_taken;
-      count_decoded <= status_taken & (out_data[1:0] == 2'd0);
-      count_crc_fail <= status_taken & (out_data[1:0] == 2'd1);
-      count_early_stop <= status_taken & (out_data[1:0] == 2'd2);
-      count_header_error <= status_taken & (out_data[1:0] == 2'd3);
-    end
+    if (!rst_n)
+      offered <= 1'b0;
+    else
+      offered <= valid_next;
+  end
+
+  assign out_valid = offered & port_rst_n;
+
+  // counters step, and the queue entry is freed, in the cycle after the status word is taken
+  always @(posedge clk) begin
+    status_code <= out_data[1:0];
   end
 
-  // nothing is offered in the edge where the core reset arrives
-  assign out_valid = valid & rst_n;
+  assign count_decoded = queue_free & (status_code == 2'd0);
+  assign count_crc_fail = queue_free & (status_code == 2'd1);
+  assign count_early_stop = queue_free & (status_code == 2'd2);
+  assign count_header_error = queue_free & (status_code == 2'd3);
 
 endmodule
diff -ruN a/rtl/pdec_psum.v b/rtl/pdec_psum.v
--- a/rtl/pdec_psum.v
+++ b/rtl/pdec_psum.v
@@ -8,8 +8,8 @@
   input [3:0] log2n,
 
   input prune,
-  input [LIST_SIZE*LIST_SIZE-1:0] copy_select,
-  input [LIST_SIZE-1:0] decision,
+  input [2*LIST_SIZE*LIST_SIZE-1:0] copy_select,
+  input [2*LIST_SIZE-1:0] decision,
   input [8:0] leaf_index,
   input [8:0] clear,
 
@@ -22,6 +22,8 @@
 
   // stage s of a path occupies bits [2^(s+1)-2 : 2^s-1]
   localparam BITS = 511;
+  localparam LOW_BITS = 255;
+  localparam HIGH_BITS = 256;
 
   genvar path;
   genvar stage;
@@ -45,13 +47,16 @@
   integer parent;
 
   // copy from the parent and flip by the decision (zero when clearing)
+  // Stages 0 to 7 take the first copy of the selects and decisions, stage 8 the second.
   always @* begin
     psum_next = {LIST_SIZE*BITS{1'b0}};
     for (target = 0; target < LIST_SIZE; target = target + 1) begin
       for (parent = 0; parent < LIST_SIZE; parent = parent + 1) begin
-        psum_next[target*BITS +: BITS] = psum_next[target*BITS +: BITS] | ({BITS{copy_select[target*LIST_SIZE+parent]}} & psum[parent*BITS +: BITS]);
+        psum_next[target*BITS +: LOW_BITS] = psum_next[target*BITS +: LOW_BITS] | ({LOW_BITS{copy_select[target*LIST_SIZE+parent]}} & psum[parent*BITS +: LOW_BITS]);
+        psum_next[target*BITS+LOW_BITS +: HIGH_BITS] = psum_next[target*BITS+LOW_BITS +: HIGH_BITS] | ({HIGH_BITS{copy_select[(LIST_SIZE+target)*LIST_SIZE+parent]}} & psum[parent*BITS+LOW_BITS +: HIGH_BITS]);
       end
-      psum_next[target*BITS +: BITS] = psum_next[target*BITS +: BITS] ^ ({BITS{decision[target]}} & update_mask);
+      psum_next[target*BITS +: LOW_BITS] = psum_next[target*BITS +: LOW_BITS] ^ ({LOW_BITS{decision[target]}} & update_mask[0 +: LOW_BITS]);
+      psum_next[target*BITS+LOW_BITS +: HIGH_BITS] = psum_next[target*BITS+LOW_BITS +: HIGH_BITS] ^ ({HIGH_BITS{decision[LIST_SIZE+target]}} & update_mask[LOW_BITS +: HIGH_BITS]);
     end
   end
 
diff -ruN a/rtl/pdec_sorter.v b/rtl/pdec_sorter.v
--- a/rtl/pdec_sorter.v
+++ b/rtl/pdec_sorter.v
@@ -17,8 +17,11 @@
   input [LIST_SIZE-1:0] leaf_partial_sum,
   input [2*LIST_SIZE-1:0] candidate_alive,
 
-  output reg [LIST_SIZE*LIST_SIZE-1:0] copy_select,
-  output reg [LIST_SIZE-1:0] decision,
+  output [LIST_SIZE*LIST_SIZE-1:0] store_select,
+  output [2*LIST_SIZE*LIST_SIZE-1:0] psum_select,
+  output [LIST_SIZE*LIST_SIZE-1:0] parity_select,
+  output [2*LIST_SIZE-1:0] psum_decision,
+  output [LIST_SIZE-1:0] parity_decision,
 
   output reg tb_wen,
   output reg [7:0] tb_waddr,
@@ -32,6 +35,7 @@
   localparam W = METRIC_WIDTH;
   localparam CANDIDATES = 2 * LIST_SIZE;
   localparam PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;
+  localparam PATH_PAIRS = LIST_SIZE * (LIST_SIZE - 1) / 2;
 
   // position of the pair (first, second), first < second, in the comparison register
   function integer pair_index;
@@ -42,6 +46,14 @@
     end
   endfunction
 
+  function integer path_pair;
+    input integer first;
+    input integer second;
+    begin
+      path_pair = first * (2 * LIST_SIZE - first - 1) / 2 + second - first - 1;
+    end
+  endfunction
+
   reg [LIST_SIZE*W-1:0] metric;
   reg [LIST_SIZE-1:0] active;
   reg [LIST_SIZE*W-1:0] penalized;
@@ -79,6 +91,7 @@
   wire [LIST_SIZE-1:0] saturates;
   wire [LIST_SIZE-1:0] ceiling;
   wire [PAIRS-1:0] precedes_now;
+  wire [PATH_PAIRS-1:0] path_first;
 
   generate
     for (path = 0; path < LIST_SIZE; path = path + 1) begin : g_penalty
@@ -105,19 +118,22 @@
         wire [W-1:0] good_q = metric[other*W +: W];
         wire [6:0] magnitude_q = magnitude_now[other*7 +: 7];
 
-        // metric differences settle early, so only short compares follow the leaf magnitudes
-        wire [W:0] ahead = {1'b0, good_q} - {1'b0, good_p};
-        wire [W-1:0] behind = good_p - good_q;
-        wire [W+1:0] gap = {{(W-5){1'b0}}, magnitude_p} - {{(W-5){1'b0}}, magnitude_q};
-        wire [W+1:0] ahead_wide = {ahead[W], ahead};
-
-        wire good_good = !ahead[W];
-        wire good_bad = saturates[other] || !ahead[W] || (behind[W-1:7] == 0 && behind[6:0] <= magnitude_q);
-        wire bad_good = ceiling[other] || (!saturates[path] && !ahead[W] && (ahead[W-1:7] != 0 || magnitude_p <= ahead[6:0]));
-        wire bad_bad = saturates[other] || (!saturates[path] && {~gap[W+1], gap[W:0]} <= {~ahead_wide[W+1], ahead_wide[W:0]});
+        // The metric difference needs no leaf result. Each order test then adds the leaf magnitudes to it and
+        // takes the sign, which is one sum with one carry network, not a difference followed by a compare.
+        wire [W+1:0] ahead = {2'b0, good_q} - {2'b0, good_p};
+        wire [W+1:0] good_bad_margin = ahead + {{(W-5){1'b0}}, magnitude_q};
+        wire [W+1:0] bad_good_margin = ahead - {{(W-5){1'b0}}, magnitude_p};
+        wire [W+1:0] bad_bad_margin = ahead + {{(W-5){1'b0}}, magnitude_q} - {{(W-5){1'b0}}, magnitude_p};
+
+        wire good_good = !ahead[W+1];
+        wire good_bad = saturates[other] || !good_bad_margin[W+1];
+        wire bad_good = ceiling[other] || !bad_good_margin[W+1];
+        wire bad_bad = saturates[other] || !bad_bad_margin[W+1];
         wire first_ahead = active[path] && !active[other];
         wire same_activity = active[path] == active[other];
 
+        assign path_first[path_pair(path, other)] = first_ahead || (same_activity && good_good);
+
         for (first_bit = 0; first_bit < 2; first_bit = first_bit + 1) begin : g_u
           for (second_bit = 0; second_bit < 2; second_bit = second_bit + 1) begin : g_v
             wire first_good = sign_now[path] == first_bit;
@@ -132,38 +148,83 @@
 
   // The survivor of rank 0 is the good candidate of the best active path, so its metric
   // is known before the leaf. It is registered for the renormalization.
+  // The best path is found from the pairwise order of the paths, which the comparisons above form anyway,
+  // so that no tree of compares and choices stands in the leaf cycle.
   wire [8*W-1:0] metric_padded = metric;
   wire [7:0] active_padded = active;
-  reg [8*W-1:0] floor_tree;
   reg [W-1:0] floor;
-  integer level;
-  integer node;
+  reg [W-1:0] floor_now;
+  reg best;
+  integer best_path;
+  integer rival_path;
 
   always @* begin
-    for (node = 0; node < 8; node = node + 1) begin
-      floor_tree[node*W +: W] = active_padded[node] ? metric_padded[node*W +: W] : {W{1'b1}};
-    end
-    for (level = 4; level > 0; level = level / 2) begin
-      for (node = 0; node < level; node = node + 1) begin
-        if (floor_tree[2*node*W +: W] <= floor_tree[(2*node+1)*W +: W])
-          floor_tree[node*W +: W] = floor_tree[2*node*W +: W];
-        else
-          floor_tree[node*W +: W] = floor_tree[(2*node+1)*W +: W];
+    floor_now = {W{1'b0}};
+    for (best_path = 0; best_path < LIST_SIZE; best_path = best_path + 1) begin
+      best = 1'b1;
+      for (rival_path = 0; rival_path < LIST_SIZE; rival_path = rival_path + 1) begin
+        if (rival_path < best_path)
+          best = best & !path_first[path_pair(rival_path, best_path)];
+        if (rival_path > best_path)
+          best = best & path_first[path_pair(best_path, rival_path)];
       end
+      floor_now = floor_now | ({W{best}} & (active[best_path] ? metric[best_path*W +: W] : {W{1'b1}}));
     end
   end
 
   // prune ranking, in which survivor r is the candidate of rank r
+  // The rank is never formed as a number. A tree adds the rivals as one-hot counts that stop at the last
+  // slot, and its root is the hit word of the candidate.
+  localparam RIVALS = CANDIDATES - 1;
+
+  reg [RIVALS-1:0] earlier;
+  reg [2*RIVALS*LIST_SIZE-1:0] count_tree;
+  (* keep *) reg [LIST_SIZE*CANDIDATES-1:0] hit;
+  integer contender;
+  integer rival;
+  integer rank_slot;
+  integer part;
+  integer tree_node;
+
+  always @* begin
+    for (contender = 0; contender < CANDIDATES; contender = contender + 1) begin
+      for (rival = 0; rival < CANDIDATES; rival = rival + 1) begin
+        if (rival < contender)
+          earlier[rival] = precedes[pair_index(rival, contender)];
+        if (rival > contender)
+          earlier[rival-1] = !precedes[pair_index(contender, rival)];
+      end
+
+      // leaves at RIVALS to 2*RIVALS-1, node n adds nodes 2n and 2n+1, the root is node 1
+      count_tree = {2*RIVALS*LIST_SIZE{1'b0}};
+      for (rival = 0; rival < RIVALS; rival = rival + 1) begin
+        count_tree[(RIVALS+rival)*LIST_SIZE +: 2] = {earlier[rival], !earlier[rival]};
+      end
+      for (tree_node = RIVALS - 1; tree_node > 0; tree_node = tree_node - 1) begin
+        for (rank_slot = 0; rank_slot < LIST_SIZE; rank_slot = rank_slot + 1) begin
+          for (part = 0; part <= rank_slot; part = part + 1) begin
+            count_tree[tree_node*LIST_SIZE+rank_slot] = count_tree[tree_node*LIST_SIZE+rank_slot] | (count_tree[2*tree_node*LIST_SIZE+part] & count_tree[(2*tree_node+1)*LIST_SIZE+rank_slot-part]);
+          end
+        end
+      end
+
+      for (rank_slot = 0; rank_slot < LIST_SIZE; rank_slot = rank_slot + 1) begin
+        hit[rank_slot*CANDIDATES+contender] = count_tree[LIST_SIZE+rank_slot];
+      end
+    end
+  end
+
+  // survivor values
+  // They take the hit word through gates of their own, so that the selects see only the loads of the slices.
+  (* keep *) wire [LIST_SIZE*CANDIDATES-1:0] value_hit = hit & {LIST_SIZE*CANDIDATES{prune}};
   reg [CANDIDATES*W-1:0] candidate_metric;
   reg [CANDIDATES-1:0] candidate_active;
-  reg [CANDIDATES*4-1:0] rank;
-  reg [LIST_SIZE*CANDIDATES-1:0] hit;
   reg [LIST_SIZE*W-1:0] selected_metric;
   reg [LIST_SIZE-1:0] selected_active;
   reg [LIST_SIZE-1:0] selected_alive;
   reg [LIST_SIZE*3-1:0] parent;
+  reg [LIST_SIZE-1:0] decision;
   integer candidate;
-  integer rival;
   integer slot;
   integer source;
 
@@ -175,23 +236,8 @@
       else
         candidate_metric[candidate*W +: W] = penalized[source*W +: W] - floor;
       candidate_active[candidate] = active[source];
-
-      rank[candidate*4 +: 4] = 4'd0;
-      for (rival = 0; rival < CANDIDATES; rival = rival + 1) begin
-        if (rival < candidate)
-          rank[candidate*4 +: 4] = rank[candidate*4 +: 4] + {3'd0, precedes[pair_index(rival, candidate)]};
-        if (rival > candidate)
-          rank[candidate*4 +: 4] = rank[candidate*4 +: 4] + {3'd0, !precedes[pair_index(candidate, rival)]};
-      end
     end
 
-    for (slot = 0; slot < LIST_SIZE; slot = slot + 1) begin
-      for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1) begin
-        hit[slot*CANDIDATES+candidate] = rank[candidate*4 +: 4] == slot[3:0];
-      end
-    end
-
-    copy_select = {LIST_SIZE*LIST_SIZE{1'b0}};
     decision = {LIST_SIZE{1'b0}};
     selected_metric = {LIST_SIZE*W{1'b0}};
     selected_active = {LIST_SIZE{1'b0}};
@@ -200,17 +246,55 @@
     for (slot = 0; slot < LIST_SIZE; slot = slot + 1) begin
       for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1) begin
         source = candidate / 2;
-        copy_select[slot*LIST_SIZE+source] = copy_select[slot*LIST_SIZE+source] | (prune & hit[slot*CANDIDATES+candidate]);
         if (candidate[0])
-          decision[slot] = decision[slot] | (prune & hit[slot*CANDIDATES+candidate]);
-        selected_metric[slot*W +: W] = selected_metric[slot*W +: W] | ({W{hit[slot*CANDIDATES+candidate]}} & candidate_metric[candidate*W +: W]);
-        selected_active[slot] = selected_active[slot] | (hit[slot*CANDIDATES+candidate] & candidate_active[candidate]);
-        selected_alive[slot] = selected_alive[slot] | (hit[slot*CANDIDATES+candidate] & candidate_alive[candidate]);
-        parent[slot*3 +: 3] = parent[slot*3 +: 3] | ({3{hit[slot*CANDIDATES+candidate]}} & source[2:0]);
+          decision[slot] = decision[slot] | value_hit[slot*CANDIDATES+candidate];
+        selected_metric[slot*W +: W] = selected_metric[slot*W +: W] | ({W{value_hit[slot*CANDIDATES+candidate]}} & candidate_metric[candidate*W +: W]);
+        selected_active[slot] = selected_active[slot] | (value_hit[slot*CANDIDATES+candidate] & candidate_active[candidate]);
+        selected_alive[slot] = selected_alive[slot] | (value_hit[slot*CANDIDATES+candidate] & candidate_alive[candidate]);
+        parent[slot*3 +: 3] = parent[slot*3 +: 3] | ({3{value_hit[slot*CANDIDATES+candidate]}} & source[2:0]);
       end
     end
   end
 
+  // copy selects and decisions for each group of copied registers
+  // Each group has its own gates after the hit word, marked dont_touch because synthesis would otherwise merge
+  // the equal copies. Slice 0 drives the LLR store, slices 1 and 2 the partial sums below stage 8 and of stage 8,
+  // and slice 3 the parity registers.
+  localparam SLICES = 4;
+  wire [SLICES*LIST_SIZE*LIST_SIZE-1:0] slice_select;
+  wire [SLICES*LIST_SIZE-1:0] slice_decision;
+
+  genvar slice;
+  genvar target;
+
+  generate
+    for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_slice
+      (* dont_touch = "true" *) wire [LIST_SIZE*LIST_SIZE-1:0] parent_hit;
+      (* dont_touch = "true" *) wire [LIST_SIZE-1:0] decision_hit;
+
+      for (target = 0; target < LIST_SIZE; target = target + 1) begin : g_target
+        wire [CANDIDATES-1:0] target_hit = hit[target*CANDIDATES +: CANDIDATES];
+        wire [LIST_SIZE-1:0] odd_hit;
+
+        for (path = 0; path < LIST_SIZE; path = path + 1) begin : g_parent
+          assign parent_hit[target*LIST_SIZE+path] = target_hit[2*path] | target_hit[2*path+1];
+          assign odd_hit[path] = target_hit[2*path+1];
+        end
+
+        assign decision_hit[target] = |odd_hit;
+      end
+
+      assign slice_select[slice*LIST_SIZE*LIST_SIZE +: LIST_SIZE*LIST_SIZE] = {LIST_SIZE*LIST_SIZE{prune}} & parent_hit;
+      assign slice_decision[slice*LIST_SIZE +: LIST_SIZE] = {LIST_SIZE{prune}} & decision_hit;
+    end
+  endgenerate
+
+  assign store_select = slice_select[0 +: LIST_SIZE*LIST_SIZE];
+  assign psum_select = slice_select[LIST_SIZE*LIST_SIZE +: 2*LIST_SIZE*LIST_SIZE];
+  assign parity_select = slice_select[3*LIST_SIZE*LIST_SIZE +: LIST_SIZE*LIST_SIZE];
+  assign psum_decision = slice_decision[LIST_SIZE +: 2*LIST_SIZE];
+  assign parity_decision = slice_decision[3*LIST_SIZE +: LIST_SIZE];
+
   // metrics, renormalized to the survivor of rank 0
   integer index;
 
@@ -241,7 +325,7 @@
     if (leaf && !frozen) begin
       penalized <= penalized_now;
       leaf_sign <= sign_now;
-      floor <= floor_tree[0 +: W];
+      floor <= floor_now;
       precedes <= precedes_now;
     end
   end
