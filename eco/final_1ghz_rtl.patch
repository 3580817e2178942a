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
