--- a/tb/bseq_tb.sv
+++ b/tb/bseq_tb.sv
@@ -136,6 +136,10 @@
 
   task automatic finish_run();
     foreach (results[i]) $display("SUMMARY %s", results[i]);
+    if (stale_peak >= 0) begin
+      $display("NOTE largest stale count %0d, first in %s", stale_peak, stale_peak_test);
+      $display("FIGURE stale_max %0d", stale_peak);
+    end
     if (failures == 0) $display("BENCH PASS");
     else               $display("BENCH FAIL");
     $finish;
--- a/tb/bseq_tb_pkg.sv
+++ b/tb/bseq_tb_pkg.sv
@@ -97,6 +97,10 @@
   int    failures  = 0;
   string test_name = "setup";
 
+  // largest stale count of the envelope fetch, where its checks are bound
+  int    stale_peak      = -1;
+  string stale_peak_test = "";
+
   function automatic void fail(string message);
     failures++;
     $display("%0t ERROR [%s] %s", $time, test_name, message);
--- a/tb/credit_checks.sv
+++ b/tb/credit_checks.sv
@@ -0,0 +1,413 @@
+// ============================================================================
+// credit_checks.sv -- continuation credit and stale count assertions
+// ============================================================================
+
+// Channel state of each cycle, sampled at the rising edge that ends it. The
+// fetch's checker samples its own at the same edge and judges both at the
+// falling edge after it, so that neither side races the other.
+package credit_state_pkg;
+
+  import bseq_tb_pkg::PARTS;
+  import bseq_tb_pkg::CPP;
+
+  typedef struct {
+    bit         bound    = 1'b0;
+    bit         in_reset = 1'b1;
+    bit   [1:0] queued;
+    logic [3:0] queued_tag [2];
+    bit         arriving;
+    logic [3:0] arriving_tag;
+    int         returning;
+  } channel_view_t;
+
+  channel_view_t channel_view [PARTS][CPP];
+
+endpackage
+
+// ============================================================================
+// Channel side
+// ============================================================================
+
+module channel_credit_checks
+  import bseq_tb_pkg::*;
+  import credit_state_pkg::channel_view;
+(
+  input logic       clk,
+  input logic       rst,
+  input logic [2:0] index,
+  input logic [1:0] fifo_valid,
+  input logic [3:0] fifo_tag0,
+  input logic [3:0] fifo_tag1,
+  input logic       next_hit,
+  input logic [3:0] env_tag,
+  input logic       live,
+  input logic [1:0] live_word,
+  input logic       accept,
+  input logic [1:0] credit_owed,
+  input logic       env_credit
+);
+
+  localparam int REPORTS = 4;
+
+  // The partition is the digit of u_partN in the instance path.
+  int       part     = -1;
+  int       reported = 0;
+  bit [1:0] dead     = '0;
+
+  initial begin : find_part
+    string path;
+    path = $sformatf("%m");
+    for (int i = 0; i + 6 < path.len(); i++)
+      if (path.substr(i, i + 5) == "u_part" && path[i + 6] inside {["0":"3"]})
+        part = path[i + 6] - "0";
+    if (part < 0) fail($sformatf("credit checks: no partition in %s", path));
+    else          channel_view[part][index].bound = 1'b1;
+  end
+
+  function automatic void report(string message);
+    if (reported < REPORTS)
+      fail($sformatf("partition %0d channel %0d %s", part, index, message));
+    else
+      failures++;
+    reported++;
+  endfunction
+
+  always @(posedge clk) begin
+    if (part >= 0) begin
+      channel_view[part][index].in_reset      = (rst !== 1'b0);
+      channel_view[part][index].queued        = {fifo_valid[1] === 1'b1, fifo_valid[0] === 1'b1};
+      channel_view[part][index].queued_tag[0] = fifo_tag0;
+      channel_view[part][index].queued_tag[1] = fifo_tag1;
+      channel_view[part][index].arriving      = (next_hit === 1'b1);
+      channel_view[part][index].arriving_tag  = env_tag;
+      channel_view[part][index].returning     = int'(credit_owed) + int'(env_credit === 1'b1);
+    end
+
+    // live word lost for want of a slot
+    if (rst === 1'b0 && next_hit === 1'b1 && live === 1'b1 && accept !== 1'b1)
+      report($sformatf("dropped a word of live tag %0d, FIFO full", env_tag));
+
+    // A queued word whose gate has ended or been cut, or that arrived in a
+    // start cycle for the gate cut there, is purged in the next cycle.
+    for (int i = 0; i < 2; i++) begin
+      bit now_dead;
+      now_dead = (rst === 1'b0) && (fifo_valid[i] === 1'b1) && (live_word[i] !== 1'b1);
+      if (now_dead && dead[i])
+        report($sformatf("kept a word of tag %0d in FIFO entry %0d with no live gate",
+                         i ? fifo_tag1 : fifo_tag0, i));
+      dead[i] = now_dead;
+    end
+  end
+
+endmodule
+
+// ============================================================================
+// Fetch side
+// ============================================================================
+
+module fetch_credit_checks
+  import bseq_tb_pkg::*;
+  import credit_state_pkg::channel_view_t;
+  import credit_state_pkg::channel_view;
+(
+  input logic                    clk,
+  input logic                    reset,
+  input logic [1:0]              part_index,
+  input logic [CPP-1:0][1:0]     credits,
+  input logic [CPP-1:0][3:0]     stale,
+  input logic [CPP-1:0]          credit_q,
+  input logic [CPP-1:0][3:0]     word_tag,
+  input logic [CPP-1:0]          started,
+  input logic [CPP-1:0]          ahead,
+  input logic [CPP-1:0]          load_ahead,
+  input logic [CPP-1:0]          urgent,
+  input logic [CPP-1:0]          held,
+  input logic [CPP-1:0]          served,
+  input logic [CPP-1:0]          sent,
+  input logic [CPP-1:0][CPP-1:0] older,
+  input logic [3:1]              stage_word,
+  input logic [3:1]              stage_first,
+  input logic [3:1][2:0]         stage_channel,
+  input logic [3:1][3:0]         stage_tag,
+  input logic                    env_valid,
+  input logic                    env_first,
+  input logic [2:0]              env_channel,
+  input logic [3:0]              env_tag
+);
+
+  localparam int SLOTS     = bseq_pkg::ENV_FIFO_DEPTH;
+  localparam int SETTLE    = 8;
+  localparam int STALE_MAX = 15;
+  localparam int REPORTS   = 4;
+
+  localparam int BOUND   = 0;
+  localparam int COUNT   = 1;
+  localparam int RANGE   = 2;
+  localparam int STEP    = 3;
+  localparam int HOLDING = 4;
+  localparam int SECOND  = 5;
+  localparam int URGENCY = 6;
+  localparam int RETURN  = 7;
+  localparam int AGE     = 8;
+
+  typedef struct {
+    int           credits;
+    int           stale;
+    bit           credit_in;
+    bit           start;
+    bit           unfetched;
+    bit           fetch_ahead;
+    bit           urgent;
+    bit           held;
+    bit           served;
+    bit           sent;
+    bit [CPP-1:0] older;
+    logic [3:0]   tag;
+    int           sent_to;
+    int           sent_kept;
+  } fetch_view_t;
+
+  // mid-cycle sample of the fetch, and that of the cycle before
+  bit          known;
+  fetch_view_t now  [CPP];
+  fetch_view_t last [CPP];
+
+  int          settled      = 0;
+  bit          unbound_seen = 1'b0;
+  int          urgent_reads [CPP];
+  int          reported     [9] = '{default: 0};
+
+  function automatic void report(int check, string message);
+    if (reported[check] < REPORTS)
+      fail($sformatf("partition %0d %s", part_index, message));
+    else
+      failures++;
+    reported[check]++;
+  endfunction
+
+  // Words on their way are those in the three read stages and at the
+  // fetch's output register, and the one at the channel's input.
+  always @(posedge clk) begin
+    known = (reset === 1'b0)
+         && !$isunknown({credits, stale, credit_q, started, ahead, urgent, held, served, older});
+    for (int c = 0; c < CPP; c++) begin
+      now[c].credits     = int'(credits[c]);
+      now[c].stale       = int'(stale[c]);
+      now[c].credit_in   = (credit_q[c] === 1'b1);
+      now[c].start       = (started[c] === 1'b1);
+      now[c].unfetched   = (started[c] === 1'b1) && (ahead[c] === 1'b0);
+      now[c].fetch_ahead = (load_ahead[c] === 1'b1);
+      now[c].urgent      = (urgent[c] === 1'b1);
+      now[c].held        = (held[c] === 1'b1);
+      now[c].served      = (served[c] === 1'b1);
+      now[c].sent        = (sent[c] === 1'b1);
+      now[c].older       = older[c];
+      now[c].tag         = word_tag[c];
+      now[c].sent_to     = 0;
+      now[c].sent_kept   = 0;
+    end
+    for (int k = 1; k <= 3; k++) begin
+      if (stage_word[k] === 1'b1 && stage_first[k] === 1'b0) begin
+        now[int'(stage_channel[k])].sent_to++;
+        if (stage_tag[k] === word_tag[int'(stage_channel[k])]) now[int'(stage_channel[k])].sent_kept++;
+      end
+    end
+    if (env_valid === 1'b1 && env_first === 1'b0) begin
+      now[int'(env_channel)].sent_to++;
+      if (env_tag === word_tag[int'(env_channel)]) now[int'(env_channel)].sent_kept++;
+    end
+  end
+
+  always @(negedge clk) begin
+    bit channels_out;
+    channels_out = 1'b1;
+    for (int c = 0; c < CPP; c++)
+      if (channel_view[part_index][c].in_reset) channels_out = 1'b0;
+    settled = (known && channels_out) ? settled + 1 : 0;
+
+    // A channel whose checks are not bound stays in reset here and would
+    // leave every check of its partition idle.
+    if (known && !unbound_seen) begin
+      for (int c = 0; c < CPP; c++) begin
+        if (!channel_view[part_index][c].bound) begin
+          fail($sformatf("credit checks: channel %0d of partition %0d has no checks bound",
+                         c, part_index));
+          unbound_seen = 1'b1;
+        end
+      end
+    end
+
+    if (settled > SETTLE) begin
+      for (int c = 0; c < CPP; c++) begin
+        channel_view_t view;
+        int            queued, queued_kept, on_way, kept, returning, reserved, required;
+        view        = channel_view[part_index][c];
+        queued      = 0;
+        queued_kept = 0;
+        on_way      = now[c].sent_to + int'(view.arriving);
+        kept        = now[c].sent_kept + int'(view.arriving && view.arriving_tag === now[c].tag);
+        returning   = view.returning + int'(now[c].credit_in);
+        reserved    = now[c].credits + int'(now[c].held);
+        for (int i = 0; i < 2; i++) begin
+          if (view.queued[i]) begin
+            queued++;
+            if (view.queued_tag[i] === now[c].tag) queued_kept++;
+          end
+        end
+
+        // credits against the FIFO
+        //
+        // A word is kept when it carries the tag of the gate whose words the
+        // fetch sends, because the channel discards or drops every other word
+        // before a word sent now arrives. The credit that held keeps back is
+        // still the gate's own. Credits and kept words fill at most the two
+        // entries, and credits with every word and return still out come to
+        // two more than stale.
+        if (reserved + kept + queued_kept > SLOTS)
+          report(BOUND, $sformatf("channel %0d: %0d credits (%0d held) with %0d words of its gate queued and %0d on their way",
+                                  c, reserved, int'(now[c].held), queued_kept, kept));
+        required = reserved + on_way + queued + returning - SLOTS;
+        if (required != now[c].stale && required >= 0 && required <= STALE_MAX)
+          report(COUNT, $sformatf("channel %0d: %0d credits (%0d held), %0d words on their way, %0d queued and %0d returns due, stale %0d, not %0d",
+                                  c, reserved, int'(now[c].held), on_way, queued, returning, now[c].stale, required));
+
+        // stale within four bits
+        if (required < 0)
+          report(RANGE, $sformatf("channel %0d: stale would go below 0 (%0d credits, %0d words out, %0d returns due)",
+                                  c, reserved, on_way + queued, returning));
+        if (required > STALE_MAX)
+          report(RANGE, $sformatf("channel %0d: stale would pass %0d (%0d returns due past the two credits)",
+                                  c, STALE_MAX, required));
+
+        // held credit
+        if (now[c].held && now[c].credits > 1)
+          report(HOLDING, $sformatf("channel %0d: %0d credits beside the held one", c, now[c].credits));
+        if (now[c].held && !now[c].urgent && !now[c].served)
+          report(RETURN, $sformatf("channel %0d: held outlives its urgency and served", c));
+        if (now[c].urgent && !now[c].held)
+          report(URGENCY, $sformatf("channel %0d: urgent without a held credit", c));
+
+        if (now[c].stale > stale_peak) begin
+          stale_peak      = now[c].stale;
+          stale_peak_test = test_name;
+        end
+      end
+
+      if (settled > SETTLE + 1) begin
+        for (int c = 0; c < CPP; c++) begin
+          bit expect_urgent, expect_served, expect_held;
+          int expect_credits;
+
+          if (now[c].stale < last[c].stale - 1 || now[c].stale > last[c].stale + 3 ||
+              (now[c].stale > last[c].stale && !last[c].start))
+            report(STEP, $sformatf("channel %0d: stale went from %0d to %0d in one cycle%s", c,
+                                   last[c].stale, now[c].stale, last[c].start ? " at a start" : ""));
+
+          // one read while urgent
+          if (!now[c].start && now[c].sent && now[c].urgent && urgent_reads[c] > 0)
+            report(SECOND, $sformatf("channel %0d: read a second word while urgent", c));
+          if (!last[c].start && last[c].sent && last[c].urgent && !now[c].start && now[c].sent)
+            report(SECOND, $sformatf("channel %0d: read again in the cycle after its urgent read", c));
+
+          // urgent and served
+          expect_urgent = last[c].start ? last[c].unfetched
+                                        : last[c].urgent && !last[c].sent && !last[c].fetch_ahead;
+          expect_served = !last[c].start && last[c].urgent && (last[c].sent || last[c].fetch_ahead);
+          if (now[c].urgent != expect_urgent || now[c].served != expect_served)
+            report(URGENCY, $sformatf("channel %0d: urgent %0b and served %0b after urgent %0b, start %0b (fetched ahead %0b), read %0b, fetch ahead %0b",
+                                      c, now[c].urgent, now[c].served, last[c].urgent, last[c].start,
+                                      last[c].start && !last[c].unfetched, last[c].sent, last[c].fetch_ahead));
+
+          // Outside a start, credits move by the send, a return counted
+          // while stale is zero, and the held credit in the cycle after
+          // served.
+          if (last[c].start) begin
+            expect_held    = last[c].unfetched;
+            expect_credits = last[c].unfetched ? 1 : now[c].credits;
+          end else begin
+            expect_held    = last[c].held && !last[c].served;
+            expect_credits = last[c].credits - int'(last[c].sent)
+                           + int'(last[c].credit_in && last[c].stale == 0)
+                           + int'(last[c].held && last[c].served);
+          end
+          if (now[c].held != expect_held || now[c].credits != expect_credits)
+            report(RETURN, $sformatf("channel %0d: held %0b with %0d credits, not %0b with %0d, after held %0b, served %0b, start %0b",
+                                     c, now[c].held, now[c].credits, expect_held, expect_credits,
+                                     last[c].held, last[c].served, last[c].start));
+
+          // age order
+          for (int d = 0; d < CPP; d++) begin
+            bit moved_c, moved_d, expect_older;
+            if (d == c) continue;
+            moved_c = last[c].start || last[c].served;
+            moved_d = last[d].start || last[d].served;
+            if (moved_c && moved_d)
+              expect_older = (last[c].unfetched != last[d].unfetched) ? last[c].unfetched : (c < d);
+            else if (moved_c)
+              expect_older = last[c].unfetched;
+            else if (moved_d)
+              expect_older = !last[d].unfetched;
+            else
+              expect_older = last[c].older[d];
+            if (now[c].older[d] != expect_older)
+              report(AGE, $sformatf("channel %0d %s than channel %0d after start %0b%0b, served %0b%0b, unfetched %0b%0b",
+                                    c, now[c].older[d] ? "older" : "younger", d,
+                                    last[c].start, last[d].start, last[c].served, last[d].served,
+                                    last[c].unfetched, last[d].unfetched));
+          end
+        end
+      end
+    end
+
+    for (int c = 0; c < CPP; c++) begin
+      if (now[c].start)
+        urgent_reads[c] = 0;
+      else if (now[c].urgent && now[c].sent)
+        urgent_reads[c]++;
+      last[c] = now[c];
+    end
+  end
+
+endmodule
+
+bind channel channel_credit_checks u_credit_checks (
+  .clk         (clk),
+  .rst         (rst),
+  .index       (3'(INDEX)),
+  .fifo_valid  (fifo_valid),
+  .fifo_tag0   (fifo_tag[0]),
+  .fifo_tag1   (fifo_tag[1]),
+  .next_hit    (next_hit),
+  .env_tag     (env_tag),
+  .live        (live),
+  .live_word   (live_word),
+  .accept      (accept),
+  .credit_owed (credit_owed),
+  .env_credit  (env_credit)
+);
+
+bind envelope_fetch fetch_credit_checks u_credit_checks (
+  .clk           (clk),
+  .reset         (reset),
+  .part_index    (part_index),
+  .credits       (credits),
+  .stale         (stale),
+  .credit_q      (credit_q),
+  .word_tag      (word_tag),
+  .started       (started),
+  .ahead         (ahead),
+  .load_ahead    (load_ahead),
+  .urgent        (urgent),
+  .held          (held),
+  .served        (served),
+  .sent          (sent),
+  .older         (older),
+  .stage_word    (stage_word),
+  .stage_first   (stage_first),
+  .stage_channel (stage_channel),
+  .stage_tag     (stage_tag),
+  .env_valid     (env_valid),
+  .env_first     (env_first),
+  .env_channel   (env_channel),
+  .env_tag       (env_tag)
+);
--- a/tb/tests_limits.svh
+++ b/tb/tests_limits.svh
@@ -80,9 +80,468 @@
     end_test();
   endtask
 
+  // The same cuts with a step-0 gate on every channel of one partition. Its
+  // first continuation word is due seven cycles after its start, when the
+  // credits of the cut gate's words have only just come back. While one gate
+  // cuts another both count on the channel, so three channels play at a time
+  // to stay at the bandwidth rule.
+  task automatic test_cut_step0();
+    localparam int PART    = 1;
+    localparam int OFFSETS = 16;
+    localparam int FIRST   = 20;
+    localparam int TRIAL   = 80;
+    localparam int WAVE    = 3;
+    logic [63:0] records[$];
+    logic [23:0] base;
+
+    begin_test("limits_cut_step0");
+    fresh_state();
+    base = schedule_base(2500);
+    for (int local_channel = 0; local_channel < CPP; local_channel++) begin
+      int c    = PART * CPP + local_channel;
+      int wave = local_channel / WAVE;
+      for (int d = 0; d < OFFSETS; d++) begin
+        logic [23:0] start = base + 24'(TRIAL * (OFFSETS * wave + d) + 3 * (local_channel % WAVE));
+        records.push_back(make_record(start, c, 8 * (d % 4), 8, 0, local_channel, d,
+                                      1'b1, 1'b1, 1'b1));
+        records.push_back(make_record(start + 24'(FIRST + d), c, 40 + d % 6, 3, 0, d,
+                                      local_channel, 1'b1, 1'b0, 1'b0));
+      end
+    end
+    play_directed(records, base, 200);
+    check_window("step-0 cuts at every offset of a word on its way");
+    expect_errors(16'h0, "ERROR after step-0 cuts at every offset");
+    end_test();
+  endtask
+
+  // A step-0 gate that cuts a step-0 gate is itself cut 1 to 8 cycles
+  // after its start, while the words of both earlier gates are still on their
+  // way. The second start comes while returns of the first are still to be
+  // skipped. The three gates of a channel count together, so two channels
+  // of each partition play at a time. The short spacing sets SPACING.
+  task automatic test_cut_of_cut();
+    localparam int GAP_COUNT = 7;
+    localparam logic [GAP_COUNT-1:0][3:0] GAPS = {4'd8, 4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd1};
+    localparam int PHASES  = 4;
+    localparam int FIRST   = 40;
+    localparam int TRIAL   = 120;
+    logic [63:0] records[$];
+    logic [23:0] base;
+
+    begin_test("limits_cut_of_cut");
+    fresh_state();
+    base = schedule_base(1200);
+    for (int n = 0; n < GAP_COUNT * PHASES; n++) begin
+      int          lane  = n % (2 * PARTS);
+      int          c     = (lane / 2) * CPP + 3 * (lane % 2) + (n / 8) % 2;
+      int          gap   = int'(GAPS[n / PHASES]);
+      int          phase = 2 * (n % PHASES) + gap % 2;
+      logic [23:0] first = base + 24'(TRIAL * (n / (2 * PARTS)) + 3 * (lane % 2));
+      records.push_back(make_record(first, c, 8 * (n % 4), 8, 0, n % PRESETS, c,
+                                    1'b1, 1'b1, 1'b1));
+      records.push_back(make_record(first + 24'(FIRST + phase), c, 32 + n % 8, 8, 0, c, n % PRESETS,
+                                    1'b1, 1'b0, 1'b0));
+      records.push_back(make_record(first + 24'(FIRST + phase + gap), c, 40 + n % 6, 3, 0,
+                                    (n + 7) % PRESETS, (c + 5) % PRESETS, 1'b1, 1'b0, 1'b0));
+    end
+    play_directed(records, base, 200);
+    check_window("step-0 cuts of a step-0 cut");
+    expect_errors(16'h1 << ERR_SPACING, "ERROR after cuts of cuts");
+    end_test();
+  endtask
+
+  // Envelope writes to the partitions in the mask, one word a lane beat,
+  // from the cycle given for as many cycles. With reads, every other word is
+  // read back from the first partition of the mask, so reads wait for the
+  // host cycle while writes also take free cycles.
+  task automatic host_window(logic [3:0] mask, longint from, int cycles, bit reads);
+    int part = 0;
+    int a    = 0;
+    while (!mask[part]) part++;
+    wait_until_cycle(from);
+    while (cycle < from + cycles) begin
+      env_write(128 + a, mask, random_word());
+      if (reads && a % 2 == 1) ask_env(128 + a - 1, part);
+      a = (a + 1) % 64;
+      while (lanes.beats.size() > 1) @(posedge core_clk);
+    end
+  endtask
+
+  // Six step-0 gates counted in each partition. In partition 0 four gates
+  // play while a fifth is cut, in partition 1 two play while two are cut a
+  // cycle or two apart, in partition 2 three are cut within three cycles, and
+  // in partition 3 two cuts come in one cycle beside two plain gates. The
+  // cuts fall where words of the cut gates are on their way, at two new
+  // phases in each round. With host set, the host writes to every partition
+  // and reads partition 0 all through, which takes the host cycle that the
+  // rule leaves it.
+  task automatic test_cut_at_rule(bit host = 1'b0);
+    localparam int ROUNDS = 4;
+    localparam int ROUND  = 160;
+    localparam int CUT    = 24;
+    // partition 3 first, gate 0 rightmost
+    localparam logic [PARTS-1:0][2:0]      USED = {3'd4, 3'd3, 3'd4, 3'd5};
+    localparam logic [PARTS-1:0][4:0]      CUTS = {5'b01010, 5'b00111, 5'b01100, 5'b10000};
+    localparam logic [PARTS-1:0][4:0][2:0] LAGS = {{3'd0, 3'd0, 3'd1, 3'd0, 3'd0},
+                                                   {3'd0, 3'd0, 3'd2, 3'd1, 3'd0},
+                                                   {3'd0, 3'd3, 3'd1, 3'd2, 3'd0},
+                                                   {3'd4, 3'd3, 3'd2, 3'd1, 3'd0}};
+    logic [63:0] records[$];
+    logic [23:0] base;
+
+    begin_test(host ? "limits_cut_rule_host" : "limits_cut_at_rule");
+    fresh_state();
+    base = schedule_base(1200);
+    for (int r = 0; r < ROUNDS; r++) begin
+      for (int p = 0; p < PARTS; p++) begin
+        for (int x = 0; x < int'(USED[p]); x++) begin
+          int          c     = p * CPP + (x + r) % CPP;
+          logic [23:0] first = base + 24'(ROUND * r + int'(LAGS[p][x]));
+          records.push_back(make_record(first, c, 8 * ((x + r) % 5), 8, 0, (c + r) % PRESETS,
+                                        x, 1'b1, 1'b1, 1'b1));
+          if (CUTS[p][x])
+            records.push_back(make_record(first + 24'(CUT + 2 * r + x % 2), c, 40 + x, 3, 0,
+                                          x + r, (c + 3) % PRESETS, 1'b1, 1'b0, 1'b0));
+        end
+      end
+    end
+    if (host) begin
+      sort_by_start(records, base);
+      load_page(0, records);
+      lanes.wait_drained();
+      start_run(0);
+      expect_records(records);
+      host_window(4'hF, cycle_at(base) - 60, ROUND * ROUNDS, 1'b1);
+      wait_until_cycle(cycle_at(base + 24'(ROUND * ROUNDS)) + 100);
+      stop_run();
+      collect_replies("envelope reads at the bandwidth rule");
+    end else begin
+      play_directed(records, base, 200);
+    end
+    check_window("step-0 cuts at the bandwidth rule");
+    expect_errors(16'h0, "ERROR after step-0 cuts at the bandwidth rule");
+    end_test();
+  endtask
+
+  // Step-0 cuts in partitions 1 and 2 while the host writes envelope words
+  // to both and reads them back from partition 1. Two channels of each
+  // partition play at a time, four words in 8 cycles, so the host's reads
+  // and the writes in free cycles leave the cuts room below the rule.
+  task automatic test_cut_host();
+    localparam int OFFSETS = 8;
+    localparam int FIRST   = 20;
+    localparam int TRIAL   = 80;
+    localparam int WAVE    = 2;
+    logic [63:0] records[$];
+    logic [23:0] base;
+    int          span;
+
+    begin_test("limits_cut_host");
+    fresh_state();
+    base = schedule_base(1200);
+    for (int p = 1; p <= 2; p++) begin
+      for (int local_channel = 0; local_channel < CPP; local_channel++) begin
+        int c    = p * CPP + local_channel;
+        int wave = local_channel / WAVE;
+        for (int d = 0; d < OFFSETS; d++) begin
+          logic [23:0] start = base + 24'(TRIAL * (OFFSETS * wave + d) + 3 * (local_channel % WAVE) + p);
+          records.push_back(make_record(start, c, 8 * (d % 4), 8, 0, local_channel, d,
+                                        1'b1, 1'b1, 1'b1));
+          records.push_back(make_record(start + 24'(FIRST + 2 * d + p % 2), c, 40 + d % 6, 3, 0, d,
+                                        local_channel, 1'b1, 1'b0, 1'b0));
+        end
+      end
+    end
+    span = TRIAL * OFFSETS * ((CPP + WAVE - 1) / WAVE);
+    sort_by_start(records, base);
+    load_page(0, records);
+    lanes.wait_drained();
+    start_run(0);
+    expect_records(records);
+    host_window(4'b0110, cycle_at(base) - 60, span + 60, 1'b1);
+    wait_until_cycle(cycle_at(base + 24'(span)) + 100);
+
+    stop_run();
+    collect_replies("envelope reads during step-0 cuts");
+    check_window("step-0 cuts with envelope writes and reads");
+    expect_errors(16'h0, "ERROR after step-0 cuts with host traffic");
+    end_test();
+  endtask
+
+  // A core reset at a different point of a step-0 cut on each of twelve
+  // channels, from 9 cycles before the cutting start to 14 after it in two
+  // rounds, so that it meets the fetch with credits taken back and returns
+  // still to be skipped. The same cuts must then play right after the
+  // reset, without a second one.
+  task automatic test_cut_reset();
+    localparam int ROUNDS = 2;
+    localparam int POINTS = 12;
+    localparam int AHEAD  = 400;
+    logic [63:0] records[$];
+    logic [23:0] base;
+    logic [23:0] reset_at;
+    logic [31:0] flags;
+
+    begin_test("limits_cut_reset");
+    fresh_state();
+    for (int r = 0; r < ROUNDS; r++) begin
+      records = {};
+      base     = schedule_base(800);
+      reset_at = base + 24'(AHEAD);
+      for (int n = 0; n < POINTS; n++) begin
+        int          c   = (n % PARTS) * CPP + 2 * (n / PARTS) + r;
+        logic [23:0] cut = reset_at - 24'(POINTS * r + n - 9);
+        records.push_back(make_record(cut - 24'(42 + n % 5), c, 8 * (n % 4), 8, 0, n, c,
+                                      1'b1, 1'b1, 1'b1));
+        records.push_back(make_record(cut, c, 40 + n % 6, 3, 0, c, n, 1'b1, 1'b0, 1'b0));
+      end
+      sort_by_start(records, base);
+      load_page(0, records);
+      lanes.wait_drained();
+      start_run(0);
+      expect_records(records);
+      wait_until_cycle(cycle_at(reset_at));
+      hold_core_reset(CORE_RESET_MIN);
+      sink.clear();
+      last_frame_cycle = 0;
+      wait_lock($sformatf("core reset in round %0d of step-0 cuts", r));
+      read_reg(REG_ERROR, flags);
+      if (flags[15:0] & ~(16'h1 << ERR_SKEW))
+        fail($sformatf("ERROR shows %s after the core reset during cuts", error_names(flags)));
+      if (flags !== 32'h0) reg_write(REG_ERROR, 32'hFFFF_FFFF);
+      align_timebase(32'h0000_4000 + 32'(r) * 32'h1000);
+
+      // the same cuts after the reset
+      records = {};
+      base = schedule_base(800);
+      for (int n = 0; n < POINTS; n++) begin
+        int          c   = (n % PARTS) * CPP + 2 * (n / PARTS) + r;
+        logic [23:0] cut = base + 24'(60 + 2 * n);
+        records.push_back(make_record(cut - 24'(42 + n % 5), c, 8 * (n % 4), 8, 0, n, c,
+                                      1'b1, 1'b1, 1'b1));
+        records.push_back(make_record(cut, c, 40 + n % 6, 3, 0, c, n, 1'b1, 1'b0, 1'b0));
+      end
+      play_directed(records, base, 200);
+      check_window($sformatf("step-0 cuts after the core reset of round %0d", r));
+      expect_errors(16'h0, $sformatf("ERROR after the cuts of round %0d", r));
+    end
+    end_test();
+  endtask
+
+  // Heads whose words were fetched ahead, before their start. A step-0 head
+  // cuts a step-1 gate whose last word is still queued or whose credit
+  // comes back in the fetch's start cycle, so one word of the head is kept
+  // and the next can be read in that cycle. The head has eight words, so a
+  // credit too many at its start overfills the FIFO. Then a step-1 head
+  // fetched ahead after a one-word gate is cut by a step-0 gate while a
+  // word kept at its own start is still queued.
+  task automatic test_cut_ahead();
+    localparam int TRIALS = 28;
+    localparam int KEPT   = 16;
+    localparam int TRIAL  = 140;
+    logic [63:0] records[$];
+    logic [23:0] base;
+
+    begin_test("limits_cut_ahead");
+    fresh_state();
+    base = schedule_base(1200);
+    for (int n = 0; n < TRIALS; n++) begin
+      int          lane  = n % (2 * PARTS);
+      int          c     = (lane / 2) * CPP + 4 * (lane % 2) + (n / 8) % 3;
+      int          d     = (n < KEPT) ? n : n - KEPT;
+      logic [23:0] first = base + 24'(TRIAL * (n / (2 * PARTS)) + 3 * (lane % 2));
+      if (n < KEPT) begin
+        records.push_back(make_record(first, c, 40 + d % 6, 3, 1, d, c, 1'b1, 1'b1, 1'b1));
+        records.push_back(make_record(first + 24'(20 + d), c, 8 * (d % 5), 8, 0, c, d,
+                                      1'b1, 1'b0, 1'b0));
+      end else begin
+        records.push_back(make_record(first, c, 47 - d, 1, 0, d, c, 1'b1, 1'b1, 1'b1));
+        records.push_back(make_record(first + 24'd20, c, 8 * (d % 5), 8, 1, c, d,
+                                      1'b1, 1'b1, 1'b0));
+        records.push_back(make_record(first + 24'(40 + d), c, 40 + d % 6, 3, 0, d + 1, c,
+                                      1'b1, 1'b0, 1'b0));
+      end
+    end
+    play_directed(records, base, 200);
+    check_window("cuts of and by heads fetched ahead");
+    expect_errors(16'h0, "ERROR after cuts of and by heads fetched ahead");
+    end_test();
+  endtask
+
+  // A one-word gate cuts a step-0 gate whose words are still being read. It
+  // has no continuation word, so its channel fetches the next command ahead
+  // while the cut is still urgent, and the age order must let go of it.
+  task automatic test_cut_short();
+    localparam int TRIALS = 16;
+    localparam int TRIAL  = 120;
+    logic [63:0] records[$];
+    logic [23:0] base;
+
+    begin_test("limits_cut_short");
+    fresh_state();
+    base = schedule_base(1200);
+    for (int n = 0; n < TRIALS; n++) begin
+      int          c     = (n % PARTS) * CPP + (n / PARTS) % CPP;
+      logic [23:0] first = base + 24'(TRIAL * (n / PARTS));
+      records.push_back(make_record(first, c, 8 * (n % 5), 8, 0, n % 8, c, 1'b1, 1'b1, 1'b1));
+      records.push_back(make_record(first + 24'(20 + n % 8), c, 47 - n % 6, 1, 0, c, n % 8,
+                                    1'b1, 1'b0, 1'b0));
+      records.push_back(make_record(first + 24'(48 + n % 8), c, 40 + (n + 3) % 6, 3, 0, (n + 1) % 8, c,
+                                    1'b1, 1'b0, 1'b0));
+    end
+    play_directed(records, base, 200);
+    check_window("one-word cuts followed by heads fetched ahead");
+    expect_errors(16'h0, "ERROR after one-word cuts");
+    end_test();
+  endtask
+
+  // Tags count every command of a channel in four bits, dropped ones too,
+  // so after thirteen or more QUEUE_DROPs a live command can carry the tag of
+  // a gate being cut. First the cutting gate itself has the cut gate's tag,
+  // four phases of the cut. Then a command pushed in the fetch's start cycle
+  // has it, at eight phases of the cut gate, and the cut gate's word that
+  // reaches the channel at its start is live for that command. The cutting
+  // gates must play their own words.
+  task automatic test_tag_alias_cut();
+    localparam int STAGGER = 40;
+    logic [63:0] records[$];
+    logic [63:0] played[$];
+    logic [23:0] base;
+    logic [23:0] at;
+    int          n = 0;
+
+    begin_test("limits_tag_alias_cut");
+    fresh_state();
+    base = schedule_base(1200);
+    for (int v = 0; v < 4; v++, n++) begin
+      int c = (n % PARTS) * CPP + 1 + n / PARTS;
+      at = base + 24'(STAGGER * n);
+      played.push_back(make_record(at, c, 47, 1, 0, n, c, 1'b1, 1'b1, 1'b1));
+      played.push_back(make_record(at + 24'd1, c, 0, 8, 0, c, n, 1'b1, 1'b1, 1'b0));
+      records.push_back(played[played.size() - 2]);
+      records.push_back(played[played.size() - 1]);
+      for (int k = 0; k < 15; k++)
+        records.push_back(make_record(at + 24'(2 + k), c, 20, 4, 0, k, k, 1'b1, 1'b1, 1'b1));
+      played.push_back(make_record(at + 24'(41 + v), c, 8 + 8 * (v % 3), 8, 0, n + 1, c,
+                                   1'b1, 1'b0, 1'b0));
+      records.push_back(played[played.size() - 1]);
+    end
+    for (int g = 0; g < 8; g++, n++) begin
+      int c = (n % PARTS) * CPP + 1 + n / PARTS;
+      at = base + 24'(STAGGER * 4 + 2 * STAGGER * g + 60);
+      played.push_back(make_record(at - 24'(44 + g), c, 32, 8, 0, g, c, 1'b1, 1'b1, 1'b1));
+      played.push_back(make_record(at, c, 8, 8, 0, c, g, 1'b1, 1'b0, 1'b0));
+      played.push_back(make_record(at + 24'd10, c, 16, 8, 0, g + 1, c, 1'b1, 1'b0, 1'b0));
+      records.push_back(played[played.size() - 3]);
+      records.push_back(played[played.size() - 2]);
+      records.push_back(played[played.size() - 1]);
+      for (int k = 0; k < 13; k++)
+        records.push_back(make_record(at + 24'(11 + 2 * k), c, 20, 4, 0, k, k, 1'b1, 1'b1, 1'b1));
+      played.push_back(make_record(at + 24'd40, c, 24, 8, 0, g + 2, c, 1'b1, 1'b0, 1'b0));
+      records.push_back(played[played.size() - 1]);
+    end
+    sort_by_start(records, base);
+    load_page(0, records);
+    lanes.wait_drained();
+    start_run(0);
+    expect_records(played);
+    wait_until_cycle(cycle_at(at) + 300);
+    stop_run();
+    check_window("cuts whose tags alias a live command");
+    expect_errors((16'h1 << ERR_SPACING) | (16'h1 << ERR_QUEUE_DROP),
+                  "ERROR after cuts whose tags alias a live command");
+    end_test();
+  endtask
+
+  // A playing step-0 gate cut by start-now records in quick succession,
+  // which take back credits while the returns of the earlier starts are
+  // still due. Each start-now record follows a one-word gate in another
+  // partition whose dispatch times it. The cut gate and every start-now
+  // gate but the last have envelopes of zeros, so the pins show zero
+  // whichever cycle they start in, and the last is placed by its samples.
+  // The last trial adds two on-time starts two cycles apart ahead of two
+  // start-now ones.
+  task automatic test_cut_late();
+    localparam int ZERO  = 48;
+    localparam int TRIAL = 160;
+    // dispatch offsets of the start-now records, trial 0 rightmost
+    localparam logic [4:0][2:0][3:0] PUSHES = {{4'd0, 4'd2, 4'd0}, {4'd8, 4'd5, 4'd0},
+                                               {4'd7, 4'd4, 4'd0}, {4'd4, 4'd2, 4'd0},
+                                               {4'd5, 4'd3, 4'd0}};
+    logic [63:0] records[$];
+    logic [63:0] ontime[$];
+    logic [63:0] last[$];
+    logic [23:0] base;
+    logic [23:0] past;
+    longint      earliest = -1;
+
+    begin_test("limits_cut_late");
+    fresh_state();
+    for (int a = ZERO; a < ZERO + 8; a++) env_write(a, 4'hF, '0);
+    base = schedule_base(1200);
+    past = base - 24'd600;
+    for (int t = 0; t < 5; t++) begin
+      int          c     = (t % 3) * CPP + 2;
+      int          lates = (t == 4) ? 2 : 3;
+      logic [23:0] first = base + 24'(TRIAL * t);
+      logic [23:0] push  = first + 24'd34;
+      records.push_back(make_record(first, c, ZERO, 8, 0, t, c, 1'b1, 1'b1, 1'b1));
+      ontime.push_back(records[records.size() - 1]);
+      if (t == 4) begin
+        records.push_back(make_record(first + 24'd38, c, ZERO, 8, 0, t, c, 1'b0, 1'b0, 1'b0));
+        records.push_back(make_record(first + 24'd40, c, ZERO, 8, 0, t, c, 1'b0, 1'b0, 1'b0));
+        ontime.push_back(records[records.size() - 2]);
+        ontime.push_back(records[records.size() - 1]);
+        push = first + 24'd40;
+      end
+      for (int k = 0; k < lates; k++) begin
+        logic [23:0] paced = push + 24'(PUSHES[t][k]);
+        records.push_back(make_record(paced + 24'd40, 3 * CPP + k, 47, 1, 0, k, t, 1'b1, 1'b1, 1'b1));
+        ontime.push_back(records[records.size() - 1]);
+        if (k < lates - 1) begin
+          records.push_back(make_record(past, c, ZERO, 8, 0, k, t, 1'b0, 1'b0, 1'b0));
+        end else begin
+          records.push_back(make_record(past, c, 8 * t, 8, 0, k + t, t + 7, 1'b1, 1'b1, 1'b1));
+          last.push_back(records[records.size() - 1]);
+        end
+      end
+    end
+    load_page(0, records);
+    lanes.wait_drained();
+    if (cycle_at(base) - cycle < 300) fail("start-now page loaded too late for its first start");
+    start_run(0);
+    expect_records(ontime);
+    expect_records(last, 1'b1, 2, cycle_at(base));
+    wait_until_cycle(cycle_at(base + 24'(5 * TRIAL)) + 200);
+    stop_run();
+    check_window("step-0 gates cut by start-now records");
+    foreach (monitor.late_events[i])
+      if (monitor.late_events[i].group == 2 && monitor.late_events[i].placed < 0)
+        fail($sformatf("start-now gate on channel %0d never seen", monitor.late_events[i].channel));
+    expect_errors((16'h1 << ERR_LATE) | (16'h1 << ERR_SPACING),
+                  "ERROR after cuts by start-now records");
+    end_test();
+  endtask
+
   task automatic run_limits();
     prepare_playback();
     test_tag_reuse();
     test_cut_phases();
+    test_cut_step0();
+    test_cut_of_cut();
+    test_cut_at_rule();
+    test_cut_host();
+    test_cut_reset();
+    test_cut_ahead();
+    test_cut_short();
+    test_cut_late();
+    test_cut_at_rule(1'b1);
+
+    // The case of an open review finding, a limit of the 1.3 RTL that the
+    // Interface Specification states (section 8, note 1). It runs only with
+    // +open (make cut-bench), since the runs of sign-off must pass.
+    if ($test$plusargs("open")) begin
+      test_tag_alias_cut();
+    end
     test_bursts();
   endtask
