--- a/rtl/bseq_top.sv
+++ b/rtl/bseq_top.sv
@@ -568,6 +568,7 @@
   logic [5:0]       first_length;
   logic [7:0]       first_start;
   logic             first_now;
+  logic [2:0]       first_step;
 
   dispatch u_dispatch (
     .clk              (core_clk),
@@ -598,6 +599,7 @@
     .first_length     (first_length),
     .first_start      (first_start),
     .first_now        (first_now),
+    .first_step       (first_step),
     .cmd_valid        (cmd_valid),
     .cmd_channel      (cmd_channel),
     .cmd_tag          (cmd_tag),
@@ -641,6 +643,7 @@
     .first_length     (first_length),
     .first_start      (first_start),
     .first_now        (first_now),
+    .first_step       (first_step),
     .first_served     (first_served),
     .host_write       (env_write),
     .host_read        (env_read),
--- a/rtl/dispatch.sv
+++ b/rtl/dispatch.sv
@@ -36,6 +36,7 @@
   output logic [5:0]                        first_length,
   output logic [7:0]                        first_start,
   output logic                              first_now,
+  output logic [2:0]                        first_step,
 
   output logic [PARTS-1:0]                  cmd_valid,
   output logic [PARTS-1:0][2:0]             cmd_channel,
@@ -386,6 +387,7 @@
       first_length  <= cand_fields.length;
       first_start   <= cand_fields.start[7:0];
       first_now     <= cand_late;
+      first_step    <= cand_fields.step;
     end
   end
 
--- a/rtl/envelope_fetch.sv
+++ b/rtl/envelope_fetch.sv
@@ -18,6 +18,7 @@
   input  logic [5:0]                   first_length,
   input  logic [7:0]                   first_start,
   input  logic                         first_now,
+  input  logic [2:0]                   first_step,
   output logic                         first_served,
 
   input  logic                         host_write,
@@ -104,9 +105,37 @@
   logic                     first_pending;
   logic                     first_go;
   first_t                   first_head;
+  logic [7:0]               first_time_entry [FIRST_DEPTH];
+  logic [FIRST_DEPTH-1:0]   first_now_entry;
+  logic [FIRST_DEPTH-1:0]   first_urgent_entry;
+  logic                     first_urgent;
+
+  assign first_pending   = (first_count != 3'd0);
+  assign first_head      = (first_read < 3'(FIRST_DEPTH)) ? first_entry[first_read] : '0;
+
+  // A first word is needed three cycles before its gate's start at the
+  // fetch, and each entry works out a cycle ahead whether it is within four
+  // cycles of that. A start-now gate starts when its first word comes, so
+  // that word is never urgent and waits for gates near their need, which
+  // would lose a word.
+  assign first_urgent = (first_read < 3'(FIRST_DEPTH)) && first_urgent_entry[first_read];
 
-  assign first_pending = (first_count != 3'd0);
-  assign first_head    = (first_read < 3'(FIRST_DEPTH)) ? first_entry[first_read] : '0;
+  always_ff @(posedge clk) begin
+    for (int i = 0; i < FIRST_DEPTH; i++) begin
+      logic [7:0] left;
+      logic       now;
+      if (first_valid && (first_write == 3'(i))) begin
+        first_time_entry[i] <= first_start;
+        first_now_entry[i]  <= first_now;
+        left = first_start - time_low;
+        now  = first_now;
+      end else begin
+        left = first_time_entry[i] - time_low;
+        now  = first_now_entry[i];
+      end
+      first_urgent_entry[i] <= !now && (left[7] || (left < 8'd7));
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -238,6 +267,30 @@
   logic [CPP-1:0][5:0]  words_left;
   logic [CPP-1:0][3:0]  word_tag;
   logic [CPP-1:0][1:0]  credits;
+  logic [CPP-1:0][3:0]  due;
+  logic [CPP-1:0][3:0]  stale;
+  logic [CPP-1:0][1:0]  kept;
+  logic [CPP-1:0]       returned;
+  logic [CPP-1:0][2:0]  word_step;
+  logic [CPP-1:0][1:0][2:0] waiting_step;
+  logic [CPP-1:0][4:0]  slack;
+  logic [CPP-1:0]       tick;
+  logic [CPP-1:0][4:0]  near;
+  logic [CPP-1:0]       late;
+  logic [CPP-1:0]       moved;
+  logic [CPP-1:0]       moved_q;
+  logic [CPP-1:0]       full_need;
+  logic [CPP-1:0]       part_need;
+  logic                 overloaded;
+  logic                 pressed;
+
+  // Both outcomes of a send, which the arbiter settles late
+  logic [CPP-1:0][1:0] credits_idle;
+  logic [CPP-1:0][1:0] credits_sent;
+  logic [CPP-1:0][3:0] due_idle;
+  logic [CPP-1:0][3:0] due_sent;
+  logic [CPP-1:0][4:0] slack_idle;
+  logic [CPP-1:0][4:0] slack_sent;
   gate_t [CPP-1:0][1:0] waiting_gate;
   logic [CPP-1:0][1:0]  waiting_count;
   logic [CPP-1:0]       waiting_head;
@@ -252,6 +305,7 @@
   logic [CPP-1:0]       push;
   logic [CPP-1:0]       ready;
   logic [CPP-1:0]       pick;
+  logic [CPP-1:0]       sent;
   logic                 continue_any;
   logic                 continue_go;
   logic [2:0]           pick_channel;
@@ -262,7 +316,39 @@
   logic [3:1][2:0]      stage_channel;
   logic [3:1][3:0]      stage_tag;
 
+  // Both orders are strict, so one bit for each pair of channels holds
+  // either. The register matrix of the release's age order, older, keeps
+  // the arbiter's order above its diagonal and the age order below it:
+  // order[c][d] = older[c][d] and age[d][c] = older[d][c] for c < d, each
+  // with its complement across the diagonal.
   logic [CPP-1:0][CPP-1:0] older;
+  logic [CPP-1:0][CPP-1:0] order;
+  logic [CPP-1:0][CPP-1:0] age;
+
+  always_comb begin
+    for (int c = 0; c < CPP; c++) begin
+      for (int d = 0; d < CPP; d++) begin
+        if (c < d) begin
+          order[c][d] = older[c][d];
+          age[c][d]   = !older[d][c];
+        end else if (c > d) begin
+          order[c][d] = !older[d][c];
+          age[c][d]   = older[c][d];
+        end else begin
+          order[c][d] = 1'b0;
+          age[c][d]   = 1'b0;
+        end
+      end
+    end
+  end
+
+  // Slack of a gate of step s at its start with 1 to 3 words read for it,
+  // (8*words - 1)*2**s - 3 cycles, in ticks of 2**s cycles. Above step 0 it
+  // is rounded down and a tick less, since the first tick can come up to
+  // 2**s - 1 cycles late.
+  function automatic logic [4:0] start_slack(logic [1:0] words, logic [2:0] step);
+    return {words, 3'd0} - ((step == 3'd0) ? 5'd4 : 5'd3);
+  endfunction
 
   always_comb begin
     new_gate = '{address: first_shape + 8'd1,
@@ -283,7 +369,9 @@
       push[c]      = first_valid && (first_channel == 3'(c)) && (remaining != 2'd2);
       push_slot[c] = (remaining == 2'd0) ? (waiting_head[c] ^ started[c])
                                          : !(waiting_head[c] ^ started[c]);
-      ready[c]     = (words_left[c] != 6'd0) && (credits[c] != 2'd0);
+      // A channel that started or was read in the last cycle waits one,
+      // because the order still ranks it by its slack of before.
+      ready[c]     = (words_left[c] != 6'd0) && (credits[c] != 2'd0) && !moved_q[c];
 
       // The channel takes words for its head command as soon as the gate
       // before it has all its words, so a start finds its FIFO full.
@@ -304,17 +392,32 @@
       end
     end
 
-    // oldest ready channel, started gates ahead of the next ones
+    // first ready channel in the order, started gates ahead of the next ones
     for (int c = 0; c < CPP; c++) begin
       pick[c] = ready[c];
       for (int d = 0; d < CPP; d++) begin
-        if ((d != c) && ready[d] && (ahead[c] ? (!ahead[d] || older[d][c])
-                                              : (!ahead[d] && older[d][c]))) begin
+        if ((d != c) && ready[d] && (ahead[c] ? (!ahead[d] || order[d][c])
+                                              : (!ahead[d] && order[d][c]))) begin
           pick[c] = 1'b0;
         end
       end
     end
 
+    // slack as the order sees it, in cycles, 31 or more saturated
+    for (int c = 0; c < CPP; c++) begin
+      logic [12:0] wide;
+      wide    = 13'(slack[c]) << word_step[c];
+      near[c] = (wide > 13'd31) ? 5'd31 : wide[4:0];
+    end
+
+    // a started gate within four cycles of its need
+    pressed = 1'b0;
+    for (int c = 0; c < CPP; c++) begin
+      if (ready[c] && !ahead[c] && !late[c] && !overloaded && (near[c] < 5'd4)) begin
+        pressed = 1'b1;
+      end
+    end
+
     continue_any = |ready;
     pick_channel = '0;
     for (int c = 0; c < CPP; c++) begin
@@ -322,19 +425,80 @@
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
+      stale[c]     = due[c] - 4'(2'(ENV_FIFO_DEPTH) - credits[c]);
+      returned[c]  = credit_q[c] && (stale[c] == 4'd0);
+      due_idle[c]  = due[c] - 4'(credit_q[c]);
+      due_sent[c]  = due[c] + 4'd1 - 4'(credit_q[c]);
+      if (started[c]) begin
+        credits_idle[c] = 2'(ENV_FIFO_DEPTH) - kept[c];
+        credits_sent[c] = 2'(ENV_FIFO_DEPTH) - kept[c] - 2'(ahead[c]);
+      end else begin
+        credits_idle[c] = credits[c] + 2'(returned[c]);
+        credits_sent[c] = credits[c] + 2'(returned[c]) - 2'd1;
+      end
+    end
+
+    // Slack counts the time left before the channel's next word must be
+    // read, in ticks of the gate's own word period over eight, 2**s cycles.
+    // The channel needs word k in the first cycle of the last point of word
+    // k-1, and a word read reaches it five cycles later. A start sets the
+    // count from the words already read for its gate, rounded down, a tick
+    // comes when the low s bits of the time are zero, every word read adds
+    // eight ticks, and the count saturates at both ends. It never reads more
+    // than the cycles left, and at step 0 it is exact. A head fetched ahead
+    // keeps the count of the gate before it, read at its own step.
+    for (int c = 0; c < CPP; c++) begin
+      logic [2:0]  step_head;
+      logic [6:0]  low;
+      step_head  = waiting_step[c][waiting_head[c]];
+      low        = 7'(time_q) & ((7'd1 << word_step[c]) - 7'd1);
+      tick[c]    = (low == 7'd0);
+      if (started[c]) begin
+        slack_idle[c] = start_slack(kept[c] + 2'd1, step_head);
+        slack_sent[c] = start_slack(kept[c] + 2'(ahead[c]) + 2'd1, step_head);
+      end else begin
+        slack_idle[c] = (slack[c] == 5'd0) ? 5'd0 : slack[c] - 5'(tick[c]);
+        slack_sent[c] = (slack[c] > 5'd23) ? 5'd31 : slack[c] + 5'd8 - 5'(tick[c]);
+      end
+    end
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       words_left    <= '0;
       credits       <= {CPP{2'(ENV_FIFO_DEPTH)}};
+      due           <= '0;
+      slack         <= '0;
+      late          <= '0;
+      moved_q       <= '0;
       waiting_count <= '0;
       waiting_head  <= '0;
       waiting_ready <= '0;
       ahead         <= '0;
+      word_step     <= '0;
     end else begin
       for (int c = 0; c < CPP; c++) begin
-        credits[c] <= credits[c] - 2'(continue_go && pick[c]) + 2'(credit_q[c]);
+        credits[c] <= sent[c] ? credits_sent[c] : credits_idle[c];
+        due[c]     <= sent[c] ? due_sent[c] : due_idle[c];
+        slack[c]   <= sent[c] ? slack_sent[c] : slack_idle[c];
+        moved_q[c] <= moved[c];
+        late[c]    <= !started[c] && (late[c] || (ready[c] && !ahead[c] && (slack[c] == 5'd0) && tick[c] && !sent[c]));
         waiting_count[c] <= waiting_count[c] + 2'(push[c]) - 2'(started[c]);
         waiting_head[c]  <= waiting_head[c] ^ started[c];
         for (int i = 0; i < 2; i++) begin
@@ -351,7 +515,8 @@
         end
         if (reload[c] || load_ahead[c]) begin
           words_left[c] <= waiting_gate[c][waiting_head[c]].left;
-        end else if (continue_go && pick[c]) begin
+          word_step[c]  <= waiting_step[c][waiting_head[c]];
+        end else if (sent[c]) begin
           words_left[c] <= words_left[c] - 6'd1;
         end
       end
@@ -368,12 +533,18 @@
       end
       if (push[c]) begin
         waiting_gate[c][push_slot[c]] <= new_gate;
+        waiting_step[c][push_slot[c]] <= first_step;
       end
     end
   end
 
   // A channel whose gate starts becomes the youngest. Channels that start in
-  // one cycle are ordered by index.
+  // one cycle are ordered by index. The arbiter's order is the need order
+  // from the slack of the cycle before, in steps of two cycles, with the
+  // age on a tie. A gate whose word came late has lost it, and the channel
+  // ends it with UNDERRUN, so it goes last and its reads take no slot from
+  // gates that can still be served. Its enable is that of the release's
+  // age order, whose registers these are.
   always_ff @(posedge clk) begin
     if (reset) begin
       for (int c = 0; c < CPP; c++) begin
@@ -383,16 +554,54 @@
       end
     end else begin
       for (int c = 0; c < CPP; c++) begin
-        for (int d = 0; d < CPP; d++) begin
+        for (int d = 0; d < c; d++) begin
           if (started[c] && started[d]) begin
-            older[c][d] <= (c < d);
+            older[c][d] <= 1'b0;
           end else if (started[c]) begin
             older[c][d] <= 1'b0;
           end else if (started[d]) begin
-            older[c][d] <= (c != d);
+            older[c][d] <= 1'b1;
           end
         end
       end
+      if (!scan_en) begin
+        for (int c = 0; c < CPP; c++) begin
+          for (int d = c + 1; d < CPP; d++) begin
+            older[c][d] <= overloaded ? age[c][d]
+                         : (late[c] != late[d]) ? late[d]
+                         : (near[c][4:1] < near[d][4:1])
+                           || ((near[c][4:1] == near[d][4:1]) && age[c][d]);
+          end
+        end
+      end
+    end
+  end
+
+  // Need of the gates with words still to read, registered a cycle before.
+  // A gate of step s needs 2**-s words every 8 cycles. With seven channels
+  // the need is above the rule's 6 words exactly when six or seven gates of
+  // step 0 count and the seventh counts at a step of 4 or less. Over the
+  // rule the age order stands, so that the youngest gate loses its words
+  // first.
+  if (CPP != 7) begin : g_need_check
+    $error("the overload test is written for seven channels");
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      full_need  <= '0;
+      part_need  <= '0;
+      overloaded <= 1'b0;
+    end else begin
+      logic [2:0] short;
+      short = '0;
+      for (int c = 0; c < CPP; c++) begin
+        full_need[c] <= !ahead[c] && (words_left[c] != 6'd0) && (word_step[c] == 3'd0);
+        part_need[c] <= !ahead[c] && (words_left[c] != 6'd0) && (word_step[c] != 3'd0)
+                     && (word_step[c] <= 3'd4);
+        short        = short + 3'(!full_need[c]);
+      end
+      overloaded <= ((full_need | part_need) == '1) && (short <= 3'd1);
     end
   end
 
@@ -405,8 +614,12 @@
   always_comb begin
     host_go     = host_pending
                && (host_slot || (!host_head.read && !first_pending && !continue_any));
-    first_go    = first_pending && !host_go;
-    continue_go = continue_any && !host_go && !first_pending;
+    // A started gate within four cycles of its need goes ahead of a first
+    // word that is not within four cycles of its own.
+    first_go    = first_pending && !host_go && !(pressed && !first_urgent);
+    continue_go = continue_any && !host_go && (!first_pending || (pressed && !first_urgent));
+    sent        = {CPP{continue_go}} & pick;
+    moved       = started | sent;
   end
 
   logic         ram_enable;
