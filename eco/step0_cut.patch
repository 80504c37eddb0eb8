--- a/rtl/envelope_fetch.sv
+++ b/rtl/envelope_fetch.sv
@@ -238,6 +238,22 @@
   logic [CPP-1:0][5:0]  words_left;
   logic [CPP-1:0][3:0]  word_tag;
   logic [CPP-1:0][1:0]  credits;
+  logic [CPP-1:0][3:0]  due;
+  logic [CPP-1:0][3:0]  stale;
+  logic [CPP-1:0][1:0]  kept;
+  logic [CPP-1:0]       returned;
+  logic [CPP-1:0]       unfetched;
+  logic [CPP-1:0]       urgent;
+  logic [CPP-1:0]       held;
+  logic [CPP-1:0][1:0]  in_use;
+  logic [CPP-1:0]       served;
+  logic [CPP-1:0]       moved;
+
+  // Kept apart so that the late send only selects between them
+  (* keep *) logic [CPP-1:0][1:0] credits_idle;
+  (* keep *) logic [CPP-1:0][1:0] credits_sent;
+  (* keep *) logic [CPP-1:0][3:0] due_idle;
+  (* keep *) logic [CPP-1:0][3:0] due_sent;
   gate_t [CPP-1:0][1:0] waiting_gate;
   logic [CPP-1:0][1:0]  waiting_count;
   logic [CPP-1:0]       waiting_head;
@@ -252,6 +268,7 @@
   logic [CPP-1:0]       push;
   logic [CPP-1:0]       ready;
   logic [CPP-1:0]       pick;
+  logic [CPP-1:0]       sent;
   logic                 continue_any;
   logic                 continue_go;
   logic [2:0]           pick_channel;
@@ -322,19 +339,57 @@
         pick_channel = 3'(c);
       end
     end
+
+    // Words already read for a head fetched ahead, which the channel keeps
+    // at its start, and the words of other gates whose credits are out.
+    // Credits bound both to two.
+    for (int c = 0; c < CPP; c++) begin
+      kept[c] = ahead[c] ? waiting_gate[c][waiting_head[c]].left[1:0] - words_left[c][1:0] : 2'd0;
+    end
+
+    // The channel starts its head three cycles after the fetch and then
+    // discards or drops every word of another gate, before a word read from
+    // the next cycle on arrives. At a start the credits of those words are
+    // taken back, and they stay due (stale) until their returns, which are
+    // skipped. A return of the new gate's words that comes first is skipped
+    // instead, which only delays a credit. Both outcomes of the send are
+    // formed first, because the arbiter settles it late.
+    for (int c = 0; c < CPP; c++) begin
+      unfetched[c] = started[c] && !ahead[c];
+      in_use[c]    = 2'(ENV_FIFO_DEPTH) - credits[c] - 2'(held[c]);
+      stale[c]     = due[c] - 4'(in_use[c]);
+      returned[c]  = credit_q[c] && (stale[c] == 4'd0);
+      due_idle[c]  = due[c] - 4'(credit_q[c]);
+      due_sent[c]  = due[c] + 4'd1 - 4'(credit_q[c]);
+      if (started[c]) begin
+        credits_idle[c] = !ahead[c] ? 2'd1 : 2'(ENV_FIFO_DEPTH) - kept[c];
+        credits_sent[c] = !ahead[c] ? 2'd1 : 2'(ENV_FIFO_DEPTH) - kept[c] - 2'd1;
+      end else begin
+        credits_idle[c] = credits[c] + 2'(returned[c]) + 2'(served[c] && held[c]);
+        credits_sent[c] = credits[c] + 2'(returned[c]) + 2'(served[c] && held[c]) - 2'd1;
+      end
+    end
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       words_left    <= '0;
       credits       <= {CPP{2'(ENV_FIFO_DEPTH)}};
+      due           <= '0;
+      urgent        <= '0;
+      served        <= '0;
+      held          <= '0;
       waiting_count <= '0;
       waiting_head  <= '0;
       waiting_ready <= '0;
       ahead         <= '0;
     end else begin
       for (int c = 0; c < CPP; c++) begin
-        credits[c] <= credits[c] - 2'(continue_go && pick[c]) + 2'(credit_q[c]);
+        credits[c] <= sent[c] ? credits_sent[c] : credits_idle[c];
+        due[c]     <= sent[c] ? due_sent[c] : due_idle[c];
+        urgent[c]  <= started[c] ? unfetched[c] : (urgent[c] && !sent[c] && !load_ahead[c]);
+        served[c]  <= !started[c] && urgent[c] && (sent[c] || load_ahead[c]);
+        held[c]    <= started[c] ? unfetched[c] : (held[c] && !served[c]);
         waiting_count[c] <= waiting_count[c] + 2'(push[c]) - 2'(started[c]);
         waiting_head[c]  <= waiting_head[c] ^ started[c];
         for (int i = 0; i < 2; i++) begin
@@ -351,7 +406,7 @@
         end
         if (reload[c] || load_ahead[c]) begin
           words_left[c] <= waiting_gate[c][waiting_head[c]].left;
-        end else if (continue_go && pick[c]) begin
+        end else if (sent[c]) begin
           words_left[c] <= words_left[c] - 6'd1;
         end
       end
@@ -372,8 +427,10 @@
     end
   end
 
-  // A channel whose gate starts becomes the youngest. Channels that start in
-  // one cycle are ordered by index.
+  // A channel whose gate starts becomes the youngest. One whose start had no
+  // word fetched ahead becomes the oldest instead, until its first word is
+  // read, when it becomes the youngest. Channels that move in one cycle are
+  // ordered by that, then by index.
   always_ff @(posedge clk) begin
     if (reset) begin
       for (int c = 0; c < CPP; c++) begin
@@ -384,12 +441,12 @@
     end else begin
       for (int c = 0; c < CPP; c++) begin
         for (int d = 0; d < CPP; d++) begin
-          if (started[c] && started[d]) begin
-            older[c][d] <= (c < d);
-          end else if (started[c]) begin
-            older[c][d] <= 1'b0;
-          end else if (started[d]) begin
-            older[c][d] <= (c != d);
+          if (moved[c] && moved[d]) begin
+            older[c][d] <= (unfetched[c] != unfetched[d]) ? unfetched[c] : (c < d);
+          end else if (moved[c]) begin
+            older[c][d] <= unfetched[c] && (c != d);
+          end else if (moved[d]) begin
+            older[c][d] <= (c != d) && !unfetched[d];
           end
         end
       end
@@ -407,6 +464,19 @@
                && (host_slot || (!host_head.read && !first_pending && !continue_any));
     first_go    = first_pending && !host_go;
     continue_go = continue_any && !host_go && !first_pending;
+    sent        = {CPP{continue_go}} & pick;
+  end
+
+  // A start with no word fetched ahead, a cut or a late command, needs its
+  // first continuation word seven cycles later. Its gate is urgent, and the
+  // oldest, until that word is read or the channel fetches its next command
+  // ahead, and one cycle after that it becomes the youngest. It starts with
+  // one credit and gets the other back in that cycle, so that it reads no
+  // second word while it is still the oldest.
+  always_comb begin
+    for (int c = 0; c < CPP; c++) begin
+      moved[c] = started[c] || served[c];
+    end
   end
 
   logic         ram_enable;
