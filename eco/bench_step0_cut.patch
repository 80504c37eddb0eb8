--- a/tb/tests_limits.svh
+++ b/tb/tests_limits.svh
@@ -80,9 +80,44 @@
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
   task automatic run_limits();
     prepare_playback();
     test_tag_reuse();
     test_cut_phases();
+    test_cut_step0();
     test_bursts();
   endtask
