--- a/rtl/top_ahb_slave.sv
+++ b/rtl/top_ahb_slave.sv
@@ -24,7 +24,7 @@
   output logic [71:0]       word,
   input  logic              word_busy,
   input  logic              status_valid,
-  input  logic [EVENTS:0]   status_word
+  input  logic [EVENTS+1:0] status_word
 );
 
   localparam logic [2:0] REG_CTRL = 3'd0;
@@ -46,6 +46,7 @@
   logic [31:0] cb_data1_q;
   logic        cb_drop_q;
   logic        cb_abort_q;
+  logic        overrun_q;
   logic        main_reset_q;
   logic        idle;
 
@@ -175,7 +176,19 @@
     end
   end
 
-  assign status = {22'd0, cb_abort_q, cb_drop_q, 5'd0, word_busy, main_reset, idle};
+  // the overrun flag belongs to the main domain's link, so the main reset clears it and hresetn
+  // does not: a status word that arrives while hresetn is low still sets it
+  always_ff @(posedge hclk) begin
+    if (main_reset) begin
+      overrun_q <= 1'b0;
+    end else if (status_valid && status_word[EVENTS+1]) begin
+      overrun_q <= 1'b1;
+    end else if (status_write && hwdata[10]) begin
+      overrun_q <= 1'b0;
+    end
+  end
+
+  assign status = {21'd0, overrun_q, cb_abort_q, cb_drop_q, 5'd0, word_busy, main_reset, idle};
 
   // read data
   always_comb begin
--- a/rtl/top_ingress.sv
+++ b/rtl/top_ingress.sv
@@ -18,11 +18,12 @@
   output logic                 head_beat1,
   output logic                 head_last,
   output logic [BEAT_BITS-1:0] head_data,
-  output logic                 empty
+  output logic                 empty,
+  output logic                 overrun
 );
 
   localparam int ENTRIES = 6;
-  localparam int READY_FREE = 1;
+  localparam int READY_FREE = 3;
   localparam int ENTRY_BITS = $clog2(ENTRIES);
   localparam int FREE_BITS = $clog2(ENTRIES + 1);
   localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(ENTRIES - 1);
@@ -57,9 +58,12 @@
 
   // beat counter and allocation at the pins; the next free count and ready are prepared for
   // both outcomes of the handshake, so that wb_valid only selects between them. a beat 0
-  // allocates while any entry is free, whatever threshold READY_FREE sets for wb_ready
+  // allocates while any entry is free, whatever threshold READY_FREE sets for wb_ready.
+  // wb_ready is only a warning to the sender, so every beat offered out of reset is taken. The
+  // port's reset copy can release an edge before rst_n, which holds these registers, so a beat is
+  // taken only once both are out of reset
   assign wb_ready = ready_q && port_rst_n;
-  assign accept = wb_valid && wb_ready;
+  assign accept = wb_valid && port_rst_n && rst_n;
   assign allocate = accept && !phase_q && free_q != 0;
   assign keep = allocate || (accept && phase_q && !lost_q);
 
@@ -183,4 +187,7 @@
 
   assign empty = free_q == FREE_BITS'(ENTRIES) && !phase_q;
 
+  // lost_q with in_beat_q low marks the one cycle after a beat 0 that found no free entry
+  assign overrun = lost_q && !in_beat_q;
+
 endmodule
--- a/rtl/top_status.sv
+++ b/rtl/top_status.sv
@@ -16,9 +16,10 @@
   output logic                         idle,
 
   input  logic [EVENTS-1:0]            event_pulse,
+  input  logic                         overrun,
   input  logic                         status_busy,
   output logic                         status_send,
-  output logic [EVENTS:0]              status_word
+  output logic [EVENTS+1:0]            status_word
 );
 
   // unstalled cycles after the last issue cycle that cover the slice stages ahead of the row register
@@ -30,6 +31,8 @@
   logic                  port_any_q;
   logic [DRAIN_BITS-1:0] drain_q;
   logic [EVENTS-1:0]     pending_q;
+  logic                  overrun_q;
+  logic                  overrun_sent_q;
 
   // idle detection; the row and port valids are registered first, because they come from
   // across the whole block, and the drain count covers the extra cycle
@@ -76,6 +79,24 @@
     end
   end
 
-  assign status_word = {idle, pending_q};
+  // an overrun waits in overrun_q and rides a status word in overrun_sent_q until that word is
+  // acknowledged. a crossing reset may have stopped the word, so it puts the overrun back to
+  // wait, and only the main reset clears it: a fabric reset alone loses no overrun
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overrun_q <= 1'b0;
+      overrun_sent_q <= 1'b0;
+    end else if (!rst_cross_n) begin
+      overrun_q <= overrun_q || overrun_sent_q || overrun;
+      overrun_sent_q <= 1'b0;
+    end else if (!status_busy) begin
+      overrun_q <= overrun;
+      overrun_sent_q <= overrun_q;
+    end else begin
+      overrun_q <= overrun_q || overrun;
+    end
+  end
+
+  assign status_word = {overrun_q, idle, pending_q};
 
 endmodule
--- a/rtl/wdec.sv
+++ b/rtl/wdec.sv
@@ -53,6 +53,7 @@
 
   logic                         enable_main;
   logic                         ingress_empty;
+  logic                         overrun;
   logic                         read_beat;
   logic                         release_entry;
   logic                         head_beat0;
@@ -83,10 +84,10 @@
   logic                         idle;
   logic                         drop;
   logic                         status_send;
-  logic [STATUS_EVENTS:0]       status_main;
+  logic [STATUS_EVENTS+1:0]     status_main;
   logic                         status_busy;
   logic                         status_valid;
-  logic [STATUS_EVENTS:0]       status_fabric;
+  logic [STATUS_EVENTS+1:0]     status_fabric;
 
   logic                         ctrl_send;
   logic                         ctrl_enable;
@@ -198,7 +199,8 @@
     .head_beat1    (head_beat1),
     .head_last     (head_last),
     .head_data     (head_data),
-    .empty         (ingress_empty)
+    .empty         (ingress_empty),
+    .overrun       (overrun)
   );
 
   // dispatch
@@ -375,6 +377,7 @@
     .port_valid    (port_valid),
     .idle          (idle),
     .event_pulse   (drop),
+    .overrun       (overrun),
     .status_busy   (status_busy),
     .status_send   (status_send),
     .status_word   (status_main)
@@ -465,8 +468,9 @@
     .dst_data         (word_main)
   );
 
+  // the overrun bit goes above idle, so that the existing bits keep their places in the word
   cdc_handshake #(
-    .WIDTH      (STATUS_EVENTS + 1),
+    .WIDTH      (STATUS_EVENTS + 2),
     .RESET_DATA (1'b1)
   ) u_cdc_status (
     .src_clk          (clk),
