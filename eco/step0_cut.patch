--- a/rtl/envelope_fetch.sv
+++ b/rtl/envelope_fetch.sv
@@ -238,6 +238,9 @@
   logic [CPP-1:0][5:0]  words_left;
   logic [CPP-1:0][3:0]  word_tag;
   logic [CPP-1:0][1:0]  credits;
+  logic [CPP-1:0][3:0]  stale;
+  logic [CPP-1:0][1:0]  kept;
+  logic [CPP-1:0][1:0]  taken;
   gate_t [CPP-1:0][1:0] waiting_gate;
   logic [CPP-1:0][1:0]  waiting_count;
   logic [CPP-1:0]       waiting_head;
@@ -252,6 +255,8 @@
   logic [CPP-1:0]       push;
   logic [CPP-1:0]       ready;
   logic [CPP-1:0]       pick;
+  logic [CPP-1:0]       sent;
+  logic [CPP-1:0]       urgent;
   logic                 continue_any;
   logic                 continue_go;
   logic [2:0]           pick_channel;
@@ -304,12 +309,20 @@
       end
     end
 
+    // A gate that cut another has no word fetched ahead and needs its first
+    // one seven cycles after its start, so it goes first until that word
+    // is read.
+    for (int c = 0; c < CPP; c++) begin
+      urgent[c] = !ahead[c] && (stale[c] != 4'd0) && (credits[c] == 2'(ENV_FIFO_DEPTH));
+    end
+
     // oldest ready channel, started gates ahead of the next ones
     for (int c = 0; c < CPP; c++) begin
       pick[c] = ready[c];
       for (int d = 0; d < CPP; d++) begin
-        if ((d != c) && ready[d] && (ahead[c] ? (!ahead[d] || older[d][c])
-                                              : (!ahead[d] && older[d][c]))) begin
+        if ((d != c) && ready[d] && ((urgent[d] != urgent[c]) ? urgent[d]
+                                     : ahead[c] ? (!ahead[d] || older[d][c])
+                                                : (!ahead[d] && older[d][c]))) begin
           pick[c] = 1'b0;
         end
       end
@@ -322,19 +335,42 @@
         pick_channel = 3'(c);
       end
     end
+
+    // Words already read for a head fetched ahead, which the channel keeps
+    // at its start, and the words of other gates whose credits are out.
+    // Credits bound both to two.
+    for (int c = 0; c < CPP; c++) begin
+      kept[c]  = ahead[c] ? waiting_gate[c][waiting_head[c]].left[1:0] - words_left[c][1:0] : 2'd0;
+      taken[c] = 2'(ENV_FIFO_DEPTH) - credits[c] - kept[c];
+    end
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       words_left    <= '0;
       credits       <= {CPP{2'(ENV_FIFO_DEPTH)}};
+      stale         <= '0;
       waiting_count <= '0;
       waiting_head  <= '0;
       waiting_ready <= '0;
       ahead         <= '0;
     end else begin
       for (int c = 0; c < CPP; c++) begin
-        credits[c] <= credits[c] - 2'(continue_go && pick[c]) + 2'(credit_q[c]);
+        // The channel starts its head three cycles after the fetch and then
+        // discards or drops every word of another gate, before a word read
+        // from the next cycle on arrives. Their credits are taken back here,
+        // and as many returns are skipped later (stale). A return of the
+        // new gate's words that comes first is skipped instead, which only
+        // delays a credit.
+        if (started[c]) begin
+          credits[c] <= 2'(ENV_FIFO_DEPTH) - kept[c] - 2'(sent[c] && ahead[c]);
+          stale[c]   <= stale[c] + 4'(taken[c]) + 4'(sent[c] && !ahead[c]) - 4'(credit_q[c]);
+        end else if (stale[c] != 4'd0) begin
+          credits[c] <= credits[c] - 2'(sent[c]);
+          stale[c]   <= stale[c] - 4'(credit_q[c]);
+        end else begin
+          credits[c] <= credits[c] - 2'(sent[c]) + 2'(credit_q[c]);
+        end
         waiting_count[c] <= waiting_count[c] + 2'(push[c]) - 2'(started[c]);
         waiting_head[c]  <= waiting_head[c] ^ started[c];
         for (int i = 0; i < 2; i++) begin
@@ -351,7 +387,7 @@
         end
         if (reload[c] || load_ahead[c]) begin
           words_left[c] <= waiting_gate[c][waiting_head[c]].left;
-        end else if (continue_go && pick[c]) begin
+        end else if (sent[c]) begin
           words_left[c] <= words_left[c] - 6'd1;
         end
       end
@@ -407,6 +443,7 @@
                && (host_slot || (!host_head.read && !first_pending && !continue_any));
     first_go    = first_pending && !host_go;
     continue_go = continue_any && !host_go && !first_pending;
+    sent        = {CPP{continue_go}} & pick;
   end
 
   logic         ram_enable;
