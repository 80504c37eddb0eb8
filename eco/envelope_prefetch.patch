--- a/rtl/envelope_fetch.sv
+++ b/rtl/envelope_fetch.sv
@@ -246,6 +246,9 @@
   logic [CPP-1:0]       push_slot;
   logic [CPP-1:0][1:0]  first_seen;
   logic [CPP-1:0]       started;
+  logic [CPP-1:0]       ahead;
+  logic [CPP-1:0]       load_ahead;
+  logic [CPP-1:0]       reload;
   logic [CPP-1:0]       push;
   logic [CPP-1:0]       ready;
   logic [CPP-1:0]       pick;
@@ -282,6 +285,12 @@
                                          : !(waiting_head[c] ^ started[c]);
       ready[c]     = (words_left[c] != 6'd0) && (credits[c] != 2'd0);
 
+      // The channel takes words for its head command as soon as the gate
+      // before it has all its words, so a start finds its FIFO full.
+      load_ahead[c] = (words_left[c] == 6'd0) && !ahead[c] && !started[c]
+                   && (waiting_count[c] != 2'd0);
+      reload[c]     = started[c] && !ahead[c];
+
       // A first word in the second read stage is taken by the channel three
       // cycles later, which marks its command ready there.
       for (int i = 0; i < 2; i++) begin
@@ -295,11 +304,12 @@
       end
     end
 
-    // oldest ready channel
+    // oldest ready channel, started gates ahead of the next ones
     for (int c = 0; c < CPP; c++) begin
       pick[c] = ready[c];
       for (int d = 0; d < CPP; d++) begin
-        if ((d != c) && ready[d] && older[d][c]) begin
+        if ((d != c) && ready[d] && (ahead[c] ? (!ahead[d] || older[d][c])
+                                              : (!ahead[d] && older[d][c]))) begin
           pick[c] = 1'b0;
         end
       end
@@ -321,6 +331,7 @@
       waiting_count <= '0;
       waiting_head  <= '0;
       waiting_ready <= '0;
+      ahead         <= '0;
     end else begin
       for (int c = 0; c < CPP; c++) begin
         credits[c] <= credits[c] - 2'(continue_go && pick[c]) + 2'(credit_q[c]);
@@ -334,6 +345,11 @@
           end
         end
         if (started[c]) begin
+          ahead[c] <= 1'b0;
+        end else if (load_ahead[c]) begin
+          ahead[c] <= 1'b1;
+        end
+        if (reload[c] || load_ahead[c]) begin
           words_left[c] <= waiting_gate[c][waiting_head[c]].left;
         end else if (continue_go && pick[c]) begin
           words_left[c] <= words_left[c] - 6'd1;
@@ -344,7 +360,7 @@
 
   always_ff @(posedge clk) begin
     for (int c = 0; c < CPP; c++) begin
-      if (started[c]) begin
+      if (reload[c] || load_ahead[c]) begin
         word_address[c] <= waiting_gate[c][waiting_head[c]].address;
         word_tag[c]     <= waiting_gate[c][waiting_head[c]].tag;
       end else if (continue_go && pick[c]) begin
