--- a/rtl/envelope_fetch.sv
+++ b/rtl/envelope_fetch.sv
@@ -238,6 +238,16 @@
   logic [CPP-1:0][5:0]  words_left;
   logic [CPP-1:0][3:0]  word_tag;
   logic [CPP-1:0][1:0]  credits;
+  logic [CPP-1:0][3:0]  stale;
+  logic [CPP-1:0][1:0]  kept;
+  logic [CPP-1:0]       returned;
+
+  // Kept apart so that the late send only selects between them
+  (* keep *) logic [CPP-1:0][1:0] credits_idle;
+  (* keep *) logic [CPP-1:0][1:0] credits_sent;
+  (* keep *) logic [CPP-1:0][3:0] stale_idle;
+  (* keep *) logic [CPP-1:0][3:0] stale_sent;
+
   gate_t [CPP-1:0][1:0] waiting_gate;
   logic [CPP-1:0][1:0]  waiting_count;
   logic [CPP-1:0]       waiting_head;
@@ -252,6 +262,7 @@
   logic [CPP-1:0]       push;
   logic [CPP-1:0]       ready;
   logic [CPP-1:0]       pick;
+  (* keep *) logic [CPP-1:0] sent;
   logic                 continue_any;
   logic                 continue_go;
   logic [2:0]           pick_channel;
@@ -324,17 +335,48 @@
     end
   end
 
+  // Credits at a start
+  //
+  // The channel starts its head three cycles after the fetch does and then
+  // discards or drops every word that is not for the new gate, before a
+  // word sent from the next cycle on arrives. The fetch therefore takes the
+  // credits of those words back at its own start and counts their returns,
+  // which come before those of the new gate's words, in stale to skip them.
+  // Words sent for a head fetched ahead (kept) stay in the channel's FIFO,
+  // so there are never more than two. Both outcomes of this cycle's send
+  // are formed first, because the arbiter settles the send late.
+  always_comb begin
+    for (int c = 0; c < CPP; c++) begin
+      sent[c]     = continue_go && pick[c];
+      kept[c]     = ahead[c] ? waiting_gate[c][waiting_head[c]].left[1:0] - words_left[c][1:0] : 2'd0;
+      returned[c] = credit_q[c] && (stale[c] == 4'd0);
+      if (started[c]) begin
+        credits_idle[c] = 2'(ENV_FIFO_DEPTH) - kept[c];
+        credits_sent[c] = 2'(ENV_FIFO_DEPTH) - kept[c] - 2'(ahead[c]);
+        stale_idle[c]   = stale[c] + 4'(2'(ENV_FIFO_DEPTH) - credits[c] - kept[c]) - 4'(credit_q[c]);
+        stale_sent[c]   = stale_idle[c] + 4'(!ahead[c]);
+      end else begin
+        credits_idle[c] = credits[c] + 2'(returned[c]);
+        credits_sent[c] = credits[c] - 2'd1 + 2'(returned[c]);
+        stale_idle[c]   = stale[c] - 4'(credit_q[c] && (stale[c] != 4'd0));
+        stale_sent[c]   = stale_idle[c];
+      end
+    end
+  end
+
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
+        credits[c] <= sent[c] ? credits_sent[c] : credits_idle[c];
+        stale[c]   <= sent[c] ? stale_sent[c] : stale_idle[c];
         waiting_count[c] <= waiting_count[c] + 2'(push[c]) - 2'(started[c]);
         waiting_head[c]  <= waiting_head[c] ^ started[c];
         for (int i = 0; i < 2; i++) begin
@@ -351,7 +393,7 @@
         end
         if (reload[c] || load_ahead[c]) begin
           words_left[c] <= waiting_gate[c][waiting_head[c]].left;
-        end else if (continue_go && pick[c]) begin
+        end else if (sent[c]) begin
           words_left[c] <= words_left[c] - 6'd1;
         end
       end
