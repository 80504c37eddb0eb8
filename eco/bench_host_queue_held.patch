--- a/tb/bseq_tb.sv
+++ b/tb/bseq_tb.sv
@@ -110,6 +110,9 @@ module bseq_tb;
   `include "tests_bursts.svh"
   `include "tests_limits.svh"
   `include "tests_queue.svh"
+`ifdef QUEUE_PROBES
+  `include "tests_queue_reset.svh"
+`endif
 
   // ==========================================================================
   // Test bookkeeping
@@ -173,7 +176,7 @@ module bseq_tb;
 
     if (!(run inside {"workload", "gates", "frames", "pages", "reply", "lanes", "skew",
                       "reset_lane", "reset_core", "reset_all", "reset_transfer",
-                      "limits"})) begin
+                      "limits", "queue_reset"})) begin
       test_name = run;
       fail($sformatf("unknown run %s", run));
       finish_run();
@@ -200,5 +203,8 @@ module bseq_tb;
   initial if (selected("reset_all")) begin run_reset_all(); finish_run(); end
   initial if (selected("reset_transfer")) begin run_reset_transfer(); finish_run(); end
   initial if (selected("limits")) begin run_limits(); finish_run(); end
+`ifdef QUEUE_PROBES
+  initial if (selected("queue_reset")) begin run_queue_reset(); finish_run(); end
+`endif
 
 endmodule
--- a/tb/tests_queue.svh
+++ b/tb/tests_queue.svh
@@ -139,6 +139,22 @@
     last = cycle_at(base + 24'(QUEUE_ROUND * (rounds - 1) + 6 * PARTS - 1)) + 8 * QUEUE_GATE_WORDS;
   endtask
 
+  // Loads six step-0 gates of the partition in each round and returns the
+  // cycle a look-ahead before the first start and that of the last sample.
+  task automatic start_rule_load(int part, int rounds, output longint from,
+                                 output longint last);
+    logic [23:0] base;
+    logic [63:0] records[$];
+    base = schedule_base(1200);
+    for (int r = 0; r < rounds; r++) six_gates(records, base + 24'(QUEUE_ROUND * r), part, r);
+    load_page(0, records);
+    lanes.wait_drained();
+    start_run(0);
+    expect_records(records);
+    from = cycle_at(base) - longint'(LOOKAHEAD);
+    last = cycle_at(base + 24'(QUEUE_ROUND * (rounds - 1) + 5)) + 8 * QUEUE_GATE_WORDS;
+  endtask
+
   // ==========================================================================
   // Writes and readbacks at the rule
   // ==========================================================================
@@ -226,7 +242,8 @@
   // Writes behind readbacks of words one address bit away
   // ==========================================================================
 
-  // The load and pace of the case at the rule, but each pair sends the
+  // The pace of the case at the rule over two rounds of its load, as the
+  // readbacks of a paused reply take longer. Each pair sends the
   // readback first and then the write of a word that differs from the read
   // word in exactly one address bit, bit i % 8 in pair i. Written words have
   // even parity and read words odd, so no write ever meets a readback of its
@@ -235,8 +252,6 @@
   // met that way in at least half of its pairs.
   task automatic test_queue_one_bit(int part);
     localparam int PAIRS = 64;
-    logic [63:0] records[$];
-    logic [23:0] base;
     longint      from;
     longint      last;
     int          limited = 0;
@@ -252,16 +267,9 @@
       if (^8'(a) == 1'b0) written.push_back(a);
     measure_read_latency();
 
-    base = schedule_base(1200);
-    six_gates(records, base, part, 0);
-    load_page(0, records);
-    lanes.wait_drained();
-    start_run(0);
-    expect_records(records);
-    last = cycle_at(base + 24'd5) + 8 * QUEUE_GATE_WORDS;
+    start_rule_load(part, 2, from, last);
 
-    wait_until_cycle(cycle_at(base) - LOOKAHEAD);
-    from        = cycle;
+    wait_until_cycle(from);
     watch_word  = {};
     watch_cycle = {};
     foreach (written[i]) begin
@@ -309,6 +317,112 @@
     end_test();
   endtask
 
+  // ==========================================================================
+  // Rewrites behind readbacks of their own word
+  // ==========================================================================
+
+  localparam int REWRITE_FIRST = 'h80;
+  localparam int REWRITE_LIMIT = 28;
+
+  // Readback and rewrite of one word after the other, with no idle beat
+  // between packets. The host keeps at most 28 reply words outstanding and
+  // waits, sending idle beats, before a readback that would pass that.
+  task automatic test_rewrite_stream(int part);
+    localparam int PAIRS = 60;
+    longint from;
+    longint last;
+    int     limited = 0;
+
+    begin_test($sformatf("reply_env_rewrite_stream_p%0d", part));
+    fresh_state();
+    renew_words(part, REWRITE_FIRST, PAIRS);
+    start_rule_load(part, 2, from, last);
+
+    wait_until_cycle(from);
+    for (int i = 0; i < PAIRS; i++) begin
+      bit waited  = 1'b0;
+      int address = REWRITE_FIRST + i;
+      while (lanes.beats.size() > 1 || reply_checks.size() + 4 > REWRITE_LIMIT) begin
+        if (lanes.beats.size() == 0) waited = 1'b1;
+        poll_replies();
+        @(posedge core_clk);
+      end
+      limited += int'(waited);
+      ask_env_word(address, part, $sformatf("pair %0d, before its rewrite", i));
+      env_write(address, 4'(1 << part), random_word());
+    end
+    $display("%0t NOTE [%s] %0d pairs sent in %0d cycles, %0d of them after idle beats for the reply limit",
+             $time, test_name, PAIRS, cycle - from, limited);
+    if (cycle > last) fail("pairs ran past the last gate of the load");
+
+    wait_until_cycle(last + 100);
+    stop_run();
+    collect_replies("readbacks ahead of their rewrites");
+    check_window("six step-0 gates while the host reads and rewrites");
+    expect_errors(16'h0, "ERROR after readbacks and rewrites of one word each");
+
+    for (int i = 0; i < PAIRS; i++) begin
+      wait_reply_room(4);
+      ask_env_word(REWRITE_FIRST + i, part, "after the run");
+    end
+    collect_replies("readbacks of the rewritten words");
+    end_test();
+  endtask
+
+  // Eight readbacks back to back, 32 reply words, then at once sixteen
+  // writes of the same eight words and the eight above them. Whether the
+  // present queue loses a write depends on the phase of the host slot at the
+  // readbacks and on the marker beats, so each round starts just after a
+  // marker and rounds lie one metaframe apart. No marker then breaks up a
+  // round, and the slot phase turns by about one cycle from round to round.
+  task automatic test_reads_rewrite(int part);
+    localparam int ROUNDS = 6;
+    localparam int READS  = 8;
+    localparam int WRITES = 16;
+    longint from;
+    longint last;
+    int     late = 0;
+
+    begin_test($sformatf("reply_env_reads_rewrite_p%0d", part));
+    fresh_state();
+    renew_words(part, REWRITE_FIRST, ROUNDS * WRITES);
+    start_rule_load(part, 2, from, last);
+
+    wait_until_cycle(from);
+    for (int r = 0; r < ROUNDS; r++) begin
+      int first = REWRITE_FIRST + WRITES * r;
+      do begin
+        @(posedge lane_clk0);
+        #0.01;
+      end while (lanes.produced % longint'(METAFRAME) != 0);
+      poll_replies();
+      if (reply_checks.size() > 0) begin
+        late++;
+        wait_reply_room(REPLY_DEPTH);
+      end
+      for (int i = 0; i < READS; i++)
+        ask_env_word(first + i, part, $sformatf("round %0d, readback %0d", r, i));
+      for (int i = 0; i < WRITES; i++) env_write(first + i, 4'(1 << part), random_word());
+    end
+    lanes.wait_drained();
+    $display("%0t NOTE [%s] %0d rounds of %0d readbacks and %0d writes in %0d cycles, %0d of them after a wait for the reply limit",
+             $time, test_name, ROUNDS, READS, WRITES, cycle - from, late);
+    if (cycle > last) fail("rounds ran past the last gate of the load");
+
+    wait_until_cycle(last + 100);
+    stop_run();
+    collect_replies("readbacks ahead of the writes");
+    check_window("six step-0 gates while the host reads and then writes");
+    expect_errors(16'h0, "ERROR after writes behind eight readbacks");
+
+    for (int a = REWRITE_FIRST; a < REWRITE_FIRST + ROUNDS * WRITES; a++) begin
+      wait_reply_room(4);
+      ask_env_word(a, part, "after the run");
+    end
+    collect_replies("readbacks of the written words");
+    end_test();
+  endtask
+
   // ==========================================================================
   // Order of one word's effects
   // ==========================================================================
@@ -378,10 +492,11 @@
   //   reads_ahead  readbacks of A to D, then a write of one of them
   task automatic test_queue_order(int kind);
     localparam int TRIALS = 16;
-    localparam int ROUNDS = 4;
+    localparam int ROUNDS = 5;
     string       names[4] = '{"reply_env_read_write", "reply_env_write_read",
                               "reply_env_write_twice", "reply_env_reads_ahead"};
     logic [23:0] base;
+    longint      from;
     longint      last;
     int          held = 0;
 
@@ -391,6 +506,7 @@
     measure_read_latency();
     start_load(ROUNDS, base, last);
     wait_until_cycle(cycle_at(base) + 6 * PARTS);
+    from = cycle;
 
     for (int t = 0; t < TRIALS; t++) begin
       int          part  = t % PARTS;
@@ -445,6 +561,8 @@
                   $sformatf("trial %0d, %0d readbacks ahead", t, ahead), trial_held);
       held += trial_held;
     end
+    $display("%0t NOTE [%s] %0d trials in %0d cycles, %0d cycles of gates after the first",
+             $time, test_name, TRIALS, cycle - from, last - from);
     if (cycle > last) fail("trials ran past the last gate of the load");
 
     $display("%0t NOTE [%s] %0d of %0d trials found the readback still queued at the write",
@@ -465,11 +583,9 @@
   // ==========================================================================
 
   // Readback and rewrite of one word, pair after pair at the lane rate,
-  // without waiting for the reply of the readback. A write that finds the
-  // queue full is lost and sets ENV_QUEUE, which the case only reports.
-  // Order must hold all the same. Every readback returns a word written
-  // before it and never an older one than the readback before it, and with
-  // no write lost, exactly the word of the write before it.
+  // without waiting for the reply of the readback. No write may be lost, so
+  // ENV_QUEUE fails the case, and every readback returns exactly the word of
+  // the write before it. The word before the first rewrite counts as write 0.
   task automatic test_queue_rewrite();
     localparam int PAIRS  = 32;
     localparam int ROUNDS = 4;
@@ -521,27 +637,23 @@
 
       read_reg(REG_ERROR, flags);
       lost = flags[ERR_ENV_QUEUE] === 1'b1;
-      if ((flags & ~(32'h1 << ERR_ENV_QUEUE)) !== 32'h0)
-        fail($sformatf("partition %0d: ERROR shows %s after the rewrites", part, error_names(flags)));
-      if (flags !== 32'h0) reg_write(REG_ERROR, flags);
+      if (flags !== 32'h0) begin
+        fail($sformatf("partition %0d: ERROR shows %s after the rewrites of word %02h, expected none",
+                       part, error_names(flags), address));
+        reg_write(REG_ERROR, flags);
+      end
 
-      // Readback k comes before write k, the last one after every write.
+      // readback k between writes k - 1 and k
       foreach (seen[k]) begin
         int j = -1;
         foreach (values[m]) if (values[m] === seen[k]) j = m;
         found.push_back(j);
         if (j < 0)
-          fail($sformatf("partition %0d: readback %0d returns %h, a word never written", part, k,
-                         seen[k]));
-        else if (j > k)
-          fail($sformatf("partition %0d: readback %0d returns the word of write %0d after it", part,
-                         k, j));
-        else if (k > 0 && j < found[k - 1])
-          fail($sformatf("partition %0d: readback %0d returns the word of write %0d, older than %0d before it",
-                         part, k, j, found[k - 1]));
-        else if (!lost && j != k)
-          fail($sformatf("partition %0d: readback %0d returns the word of write %0d, not %0d, with no write lost",
-                         part, k, j, k));
+          fail($sformatf("partition %0d: readback %0d of word %02h returns %h, a word never written, expected that of write %0d",
+                         part, k, address, seen[k], k));
+        else if (j != k)
+          fail($sformatf("partition %0d: readback %0d of word %02h returns the word of write %0d, expected that of write %0d",
+                         part, k, address, j, k));
         if (j > 0 && !listed(read_back, j)) read_back.push_back(j);
       end
       if (lost) state = "set";
@@ -556,7 +668,100 @@
     wait_until_cycle(last + 100);
     stop_run();
     check_window("six step-0 gates in every partition beside the rewrites");
-    expect_errors(16'h0, "ERROR after the rewrites", 16'h1 << ERR_ENV_QUEUE);
+    expect_errors(16'h0, "ERROR after the rewrites");
+    end_test();
+  endtask
+
+  // ==========================================================================
+  // Random mix at the rule
+  // ==========================================================================
+
+  localparam int          MIX_FIRST   = 'hF0;
+  localparam int unsigned MIX_SEED[4] = '{32'h3C6E_F372, 32'hA54F_F53A, 32'h510E_527F, 32'h9B05_688C};
+
+  // The stream is drawn from a generator kept apart from $urandom, so that
+  // it is the same in every simulator and on every RTL.
+  int unsigned mix_state;
+
+  function automatic int mix_draw(int range);
+    mix_state = mix_state ^ (mix_state << 13);
+    mix_state = mix_state ^ (mix_state >> 17);
+    mix_state = mix_state ^ (mix_state << 5);
+    return int'(mix_state % 32'(range));
+  endfunction
+
+  // Seeded stream of readbacks and writes of four to eight words of the
+  // partition, beside six step-0 gates, with a few idle beats now and then.
+  // A readback waits for room under the 32-word reply limit.
+  task automatic test_queue_random(int part);
+    localparam int OPERATIONS = 240;
+    localparam int ROUNDS     = 3;
+    longint from;
+    longint last;
+    int     words;
+    int     reads   = 0;
+    int     idle    = 0;
+    int     limited = 0;
+
+    begin_test($sformatf("reply_env_random_p%0d", part));
+    fresh_state();
+    mix_state = MIX_SEED[part];
+    words     = 4 + mix_draw(5);
+    renew_words(part, MIX_FIRST, words);
+    start_rule_load(part, ROUNDS, from, last);
+
+    wait_until_cycle(from);
+    for (int i = 0; i < OPERATIONS; i++) begin
+      bit read    = mix_draw(2) == 1;
+      int address = MIX_FIRST + mix_draw(words);
+      int gap     = (mix_draw(16) == 0) ? 1 + mix_draw(2) : 0;
+      bit waited  = 1'b0;
+
+      while (lanes.beats.size() > 1 || (read && reply_checks.size() + 4 > REPLY_DEPTH)) begin
+        if (lanes.beats.size() == 0) waited = 1'b1;
+        poll_replies();
+        @(posedge core_clk);
+      end
+      limited += int'(waited);
+
+      // idle beats
+      if (gap > 0) begin
+        longint mark;
+        while (lanes.beats.size() > 0) begin
+          poll_replies();
+          @(posedge core_clk);
+        end
+        mark = lanes.produced;
+        while (lanes.produced < mark + longint'(gap)) begin
+          poll_replies();
+          @(posedge core_clk);
+        end
+        idle += gap;
+      end
+
+      if (read) begin
+        ask_env_word(address, part, $sformatf("operation %0d", i));
+        reads++;
+      end else begin
+        env_write(address, 4'(1 << part), random_word());
+      end
+    end
+    lanes.wait_drained();
+    $display("%0t NOTE [%s] %0d readbacks and %0d writes of %0d words in %0d cycles, %0d idle beats drawn, %0d waits for the reply limit",
+             $time, test_name, reads, OPERATIONS - reads, words, cycle - from, idle, limited);
+    if (cycle > last) fail("operations ran past the last gate of the load");
+
+    wait_until_cycle(last + 100);
+    stop_run();
+    collect_replies("readbacks of the random mix");
+    check_window("six step-0 gates beside a random mix of readbacks and writes");
+    expect_errors(16'h0, "ERROR after the random mix");
+
+    for (int a = MIX_FIRST; a < MIX_FIRST + words; a++) begin
+      wait_reply_room(4);
+      ask_env_word(a, part, "after the run");
+    end
+    collect_replies("readbacks of the mixed words");
     end_test();
   endtask
 
@@ -567,9 +772,12 @@
     for (int p = 0; p < PARTS; p++) test_queue_at_rule(p);
     for (int p = 0; p < PARTS; p++) test_queue_at_rule(p, 1'b1);
     for (int p = 0; p < PARTS; p++) test_queue_one_bit(p);
+    for (int p = 0; p < PARTS; p++) test_rewrite_stream(p);
+    for (int p = 0; p < PARTS; p++) test_reads_rewrite(p);
     test_queue_order(ORDER_READ_WRITE);
     test_queue_order(ORDER_WRITE_READ);
     test_queue_order(ORDER_WRITE_TWICE);
     test_queue_order(ORDER_READS_AHEAD);
     test_queue_rewrite();
+    for (int p = 0; p < PARTS; p++) test_queue_random(p);
   endtask
new file mode 100644
--- /dev/null
+++ b/tb/tests_queue_reset.svh
@@ -0,0 +1,119 @@
+// ============================================================================
+// tests_queue_reset.svh -- core reset while a write has its host cycle
+// ============================================================================
+
+  // The case times the reset from the fetch's own state, so it reads the
+  // RTL's hierarchy and runs on the RTL alone (QUEUE_PROBES, make
+  // queue-bench), never on a netlist.
+
+  // ==========================================================================
+  // Core reset while the head write has its host cycle
+  // ==========================================================================
+
+  logic [3:0]      probe_head_loaded;
+  logic [3:0][7:0] probe_head_blocking;
+  logic [3:0][1:0] probe_slot_phase;
+  logic [3:0]      probe_write_go;
+  logic [3:0][7:0] probe_head_address;
+
+  for (genvar g = 0; g < 4; g++) begin : g_probe
+    assign probe_head_loaded[g]   = dut.u_fetch[g].head_loaded;
+    assign probe_head_blocking[g] = dut.u_fetch[g].head_blocking;
+    assign probe_slot_phase[g]    = dut.u_fetch[g].slot_phase;
+    assign probe_write_go[g]      = dut.u_fetch[g].write_go;
+    assign probe_head_address[g]  = dut.u_fetch[g].head_address;
+  end
+
+  // Eight readbacks of word A and then writes of A and B, with no gate
+  // playing. The write of A waits in the RAM's write data register for the
+  // readbacks of A. core_rst_n falls in the cycle before the slot of the
+  // last of them, so that reset is high in the cycle in which the write of
+  // A goes to the RAM. Word A must then hold its old value or that of the
+  // write, never the value written to B.
+  task automatic test_reset_head_write(int part);
+    localparam int A = 8'hA0;
+    localparam int B = 8'hA1;
+    beat_t  old_a;
+    beat_t  new_a;
+    beat_t  new_b;
+    beat_t  seen;
+    beat_t  packet[$];
+    logic [31:0] words[$];
+    bit     fired = 1'b0;
+    bit     hit   = 1'b0;
+
+    begin_test($sformatf("queue_reset_head_write_p%0d", part));
+    fresh_state();
+    renew_words(part, A, 2);
+    lanes.wait_drained();
+    wait_cycles(50);
+    old_a = monitor.env_model[part][A];
+    new_a = random_word();
+    new_b = random_word();
+
+    fork
+      begin
+        for (int i = 0; i < 8; i++) begin
+          env_read_packet(packet, A, part);
+        end
+        send(packet);
+        env_write(A, 4'(1 << part), new_a);
+        env_write(B, 4'(1 << part), new_b);
+      end
+      begin
+        // watch the fetch and time the reset
+        for (int c = 0; c < 400 && !fired; c++) begin
+          @(posedge core_clk);
+          #0.05;
+          if (probe_head_loaded[part] === 1'b1
+              && $countones(probe_head_blocking[part]) == 1
+              && ((probe_slot_phase[part] + 2'd1) == 2'(part))) begin
+            core_rst_n = 1'b0;
+            fired = 1'b1;
+          end
+        end
+      end
+    join
+    if (!fired) fail("the head never waited for its last readback");
+    // reset is high from the second edge on
+    @(posedge core_clk);
+    @(posedge core_clk);
+    #0.05;
+    if (dut.reset === 1'b1 && probe_write_go[part] === 1'b1
+        && probe_head_loaded[part] === 1'b1)
+      hit = 1'b1;
+    $display("%0t NOTE [%s] reset high in the write's host cycle: %0d, head address %02h",
+             $time, test_name, hit, probe_head_address[part]);
+    wait_cycles(CORE_RESET_MIN + 8);
+    #0.05 core_rst_n = 1'b1;
+    lanes.flush();
+    sink.clear();
+    wait_lock("core reset during the write");
+    reg_write(REG_ERROR, 32'hFFFF_FFFF);
+    wait_cycles(20);
+
+    packet = {};
+    env_read_packet(packet, A, part);
+    send(packet);
+    take_words(4, words, "word A after the reset");
+    seen = {words[3], words[2], words[1], words[0]};
+    if (seen === old_a)      $display("%0t NOTE [%s] word A holds its old value", $time, test_name);
+    else if (seen === new_a) $display("%0t NOTE [%s] word A holds the write of A", $time, test_name);
+    else if (seen === new_b)
+      fail($sformatf("word %02h of partition %0d holds the value written to word %02h", A, part, B));
+    else
+      fail($sformatf("word %02h of partition %0d reads %h, neither its old value nor a write", A, part, seen));
+    monitor.env_model[part][A] = seen;
+    env_write(A, 4'(1 << part), old_a);
+    monitor.env_model[part][B] = new_b;
+    lanes.wait_drained();
+    end_test();
+  endtask
+
+  task automatic run_queue_reset();
+    bring_up();
+    load_presets();
+    load_shapes(0, QUEUE_WORDS);
+    lanes.wait_drained();
+    for (int p = 0; p < PARTS; p++) test_reset_head_write(p);
+  endtask
