diff --git a/rtl/bseq_top.sv b/rtl/bseq_top.sv
index fec536b..9555351 100644
--- a/rtl/bseq_top.sv
+++ b/rtl/bseq_top.sv
@@ -434,7 +434,6 @@ module bseq_top
   logic                  channel_error;
   logic                  frame_drop_error;
   logic [PARTS-1:0]      env_queue_error;
-  logic [PARTS-1:0]      env_read_pending;
 
   always_comb begin
     error_event                  = '0;
@@ -631,6 +630,8 @@ module bseq_top
 
   logic [PARTS-1:0]        env_read_valid;
   logic [PARTS-1:0][4:0]   env_read_slot;
+  logic [PARTS-1:0]        env_read_hold;
+  logic [PARTS-1:0]        env_read_idle;
   logic [PARTS-1:0][127:0] env_read_data;
 
   envelope_fetch u_fetch [PARTS-1:0] (
@@ -655,7 +656,6 @@ module bseq_top
     .data_changed     (host_data_changed),
     .read_slot        (read_slot),
     .queue_error      (env_queue_error),
-    .read_pending     (env_read_pending),
     .env_credit       (env_credit),
     .env_valid        (env_valid),
     .env_channel      (env_channel),
@@ -664,21 +664,29 @@ module bseq_top
     .env_data         (env_data),
     .read_valid       (env_read_valid),
     .read_return_slot (env_read_slot),
+    .read_hold        (env_read_hold),
+    .read_idle        (env_read_idle),
     .read_data        (env_read_data)
   );
 
   // Readbacks of different partitions never finish in one cycle.
   logic         env_reply_valid;
   logic [4:0]   env_reply_slot;
+  logic         env_reply_hold;
+  logic [1:0]   env_reply_part;
   logic [127:0] env_reply_data;
 
   always_comb begin
     env_reply_valid = |env_read_valid;
     env_reply_slot  = '0;
+    env_reply_hold  = 1'b0;
+    env_reply_part  = '0;
     env_reply_data  = '0;
     for (int n = 0; n < PARTS; n++) begin
       if (env_read_valid[n]) begin
         env_reply_slot = env_read_slot[n];
+        env_reply_hold = env_read_hold[n];
+        env_reply_part = 2'(n);
         env_reply_data = env_read_data[n];
       end
     end
@@ -693,7 +701,6 @@ module bseq_top
     .reset           (reset),
     .scan_en         (scan_en),
     .core_rst_n_sync (core_rst_n_sync),
-    .pause           (|env_read_pending),
     .reserve_valid   (reserve_valid),
     .reserve_count   (reserve_count),
     .free_words      (reply_free),
@@ -709,7 +716,10 @@ module bseq_top
     .table_data      (table_reply_data),
     .env_valid       (env_reply_valid),
     .env_slot        (env_reply_slot),
+    .env_hold        (env_reply_hold),
+    .env_part        (env_reply_part),
     .env_data        (env_reply_data),
+    .env_idle        (env_read_idle),
     .reply_data      (reply_data),
     .reply_valid     (reply_valid),
     .reply_ready     (reply_ready)
diff --git a/rtl/envelope_fetch.sv b/rtl/envelope_fetch.sv
index 0b26e44..31302d6 100644
--- a/rtl/envelope_fetch.sv
+++ b/rtl/envelope_fetch.sv
@@ -28,7 +28,6 @@ module envelope_fetch
   input  logic                         data_changed,
   input  logic [4:0]                   read_slot,
   output logic                         queue_error,
-  output logic                         read_pending,
 
   input  logic [CHANNELS_PER_PART-1:0] env_credit,
   output logic                         env_valid,
@@ -39,6 +38,8 @@ module envelope_fetch
 
   output logic                         read_valid,
   output logic [4:0]                   read_return_slot,
+  output logic                         read_hold,
+  output logic                         read_idle,
   output logic [127:0]                 read_data
 );
 
@@ -189,10 +190,21 @@ module envelope_fetch
   // newest write until the next data beat. Each write keeps the set of
   // waiting readbacks of its word that came before it, and the head goes to
   // the RAM once that set is empty. Those readbacks take the host cycle
-  // ahead of any other. A write of a word whose latest waiting write has
+  // ahead of the writes. A write of a word whose latest waiting write has
   // seen no readback of that word since replaces that write's data.
+  //
+  // A readback that finds the queue empty takes the next host cycle ahead of
+  // any later request, so that its reply bound holds. Every other readback
+  // that leaves requests waiting when it reads the RAM has its reply held in
+  // the reply FIFO until the queue is empty (read_hold, read_idle). One
+  // stretch of waiting requests then meets at most nine readbacks, its first
+  // and eight whose words stay reserved in the reply FIFO until it ends, and
+  // the host gets no reply room back from them while writes still wait.
   read_t                   read_entry [READ_DEPTH];
   logic [READ_DEPTH-1:0]   read_waiting;
+  logic [READ_DEPTH-1:0]   read_met;
+  logic [READ_DEPTH-1:0]   read_first;
+  logic                    first_waiting;
   logic [READ_DEPTH-1:0]   read_match;
   logic [READ_DEPTH-1:0]   read_served;
   logic [READ_DEPTH-1:0]   read_eligible;
@@ -232,6 +244,11 @@ module envelope_fetch
   logic                    spare_lost;
   logic                    write_lost;
 
+  logic [2:0]              write_count;
+  logic                    queue_waiting;
+  logic                    queue_idle;
+  logic                    hold_reply;
+
   always_comb begin
     data_valid[0] = (data_count == 2'd2) || ((data_count == 2'd1) && !data_read);
     data_valid[1] = (data_count == 2'd2) || ((data_count == 2'd1) && data_read);
@@ -254,7 +271,11 @@ module envelope_fetch
     move_head   = !head_loaded && (data_count != 2'd0);
     write_ready = (head_loaded || move_head) && (oldest_blocking == '0);
 
-    if (!head_loaded && (data_count == 2'd0) && !spare_valid) begin
+    read_first    = read_waiting & ~read_met;
+    first_waiting = (read_first != '0);
+    if (first_waiting) begin
+      read_eligible = read_first;
+    end else if (!head_loaded && (data_count == 2'd0) && !spare_valid) begin
       read_eligible = read_waiting;
     end else begin
       read_eligible = oldest_blocking;
@@ -294,6 +315,12 @@ module envelope_fetch
     if (read_go) begin
       read_served[read_pick] = 1'b1;
     end
+
+    // requests left waiting after this cycle, arrivals not counted
+    write_count   = 3'(head_loaded) + 3'(data_count) + 3'(spare_valid);
+    queue_waiting = ((read_waiting & ~read_served) != '0) || (write_count > 3'(write_go));
+    queue_idle    = !queue_waiting && !host_read && !host_write;
+    hold_reply    = read_met[read_pick] && !queue_idle;
   end
 
   always_ff @(posedge clk) begin
@@ -306,7 +333,6 @@ module envelope_fetch
       data_count   <= '0;
       spare_valid  <= 1'b0;
       queue_error  <= 1'b0;
-      read_pending <= 1'b0;
     end else begin
       read_waiting <= (read_waiting & ~read_served)
                     | (host_read ? (READ_DEPTH'(1) << read_write) : '0);
@@ -319,7 +345,6 @@ module envelope_fetch
       spare_valid <= (spare_valid && !spare_lost && !move_spare) || take_spare;
 
       queue_error <= write_lost;
-      read_pending <= ((read_waiting & ~read_served) != '0) || host_read;
     end
   end
 
@@ -367,6 +392,7 @@ module envelope_fetch
     always_ff @(posedge clk) begin
       if (host_read && (read_write == 3'(i))) begin
         read_entry[i] <= '{address: host_address, slot: read_slot};
+        read_met[i]   <= queue_waiting;
       end
     end
   end
@@ -746,11 +772,11 @@ module envelope_fetch
   // ==========================================================================
 
   // Host operations own one cycle in four, where a write that may go takes
-  // it ahead of a readback. Writes also take any cycle that no envelope word
-  // needs, but readbacks wait for the slot.
+  // it ahead of a readback that met waiting requests. Writes also take any
+  // cycle that no envelope word needs, but readbacks wait for the slot.
   always_comb begin
-    write_go    = write_ready && (host_slot || (!first_pending && !continue_any));
-    read_go     = (read_eligible != '0) && host_slot && !write_ready;
+    write_go    = write_ready && (host_slot ? !first_waiting : (!first_pending && !continue_any));
+    read_go     = (read_eligible != '0) && host_slot && !write_go;
     host_go     = write_go || read_go;
     // A started gate within four cycles of its need goes ahead of a first
     // word that is not within four cycles of its own.
@@ -794,14 +820,20 @@ module envelope_fetch
 
   logic [3:1]      stage_read;
   logic [3:1][4:0] stage_slot;
+  logic [3:1]      stage_hold;
+  logic [3:1]      stage_idle;
 
+  // The idle state runs alongside the readbacks, so that it releases held
+  // replies only after their words are in the reply FIFO.
   always_ff @(posedge clk) begin
     if (reset) begin
       stage_word <= '0;
       stage_read <= '0;
+      stage_idle <= '1;
     end else begin
       stage_word <= {stage_word[2:1], first_go || continue_go};
       stage_read <= {stage_read[2:1], read_go};
+      stage_idle <= {stage_idle[2:1], queue_idle};
     end
   end
 
@@ -810,6 +842,7 @@ module envelope_fetch
     stage_channel <= {stage_channel[2:1], first_go ? first_head.channel : pick_channel};
     stage_tag     <= {stage_tag[2:1], first_go ? first_head.tag : word_tag[pick_channel]};
     stage_slot    <= {stage_slot[2:1], read_entry[read_pick].slot};
+    stage_hold    <= {stage_hold[2:1], hold_reply};
   end
 
   always_ff @(posedge clk) begin
@@ -838,6 +871,8 @@ module envelope_fetch
 
   assign read_valid       = stage_read[3];
   assign read_return_slot = stage_slot[3];
+  assign read_hold        = stage_hold[3];
+  assign read_idle        = stage_idle[3];
   assign read_data        = ram_data;
 
 endmodule
diff --git a/rtl/reply.sv b/rtl/reply.sv
index c7eacaf..85bbc85 100644
--- a/rtl/reply.sv
+++ b/rtl/reply.sv
@@ -9,7 +9,6 @@ module reply
   input  logic              reset,
   input  logic              scan_en,
   input  logic              core_rst_n_sync,
-  input  logic              pause,
 
   input  logic              reserve_valid,
   input  logic [3:0]        reserve_count,
@@ -29,7 +28,10 @@ module reply
 
   input  logic              env_valid,
   input  logic [4:0]        env_slot,
+  input  logic              env_hold,
+  input  logic [1:0]        env_part,
   input  logic [127:0]      env_data,
+  input  logic [PARTS-1:0]  env_idle,
 
   output logic [31:0]       reply_data,
   output logic              reply_valid,
@@ -77,21 +79,28 @@ module reply
 
   // Readbacks finish out of order, so each one writes its reserved entries
   // directly and the read side waits for the entry at its pointer.
-  logic         env_q_valid;
-  logic [4:0]   env_q_slot;
-  logic [127:0] env_q_data;
+  logic             env_q_valid;
+  logic [4:0]       env_q_slot;
+  logic             env_q_hold;
+  logic [1:0]       env_q_part;
+  logic [127:0]     env_q_data;
+  logic [PARTS-1:0] env_q_idle;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       env_q_valid <= 1'b0;
+      env_q_idle  <= '1;
     end else begin
       env_q_valid <= env_valid;
+      env_q_idle  <= env_idle;
     end
   end
 
   always_ff @(posedge clk) begin
     if (env_valid) begin
       env_q_slot <= env_slot;
+      env_q_hold <= env_hold;
+      env_q_part <= env_part;
     end
   end
 
@@ -111,6 +120,7 @@ module reply
   logic [REPLY_DEPTH-1:0] csr_hit;
   logic [REPLY_DEPTH-1:0] table_hit;
   logic [REPLY_DEPTH-1:0] env_hit;
+  logic [REPLY_DEPTH-1:0] env_head;
   logic [1:0][31:0]       table_word;
   logic [3:0][31:0]       env_word;
 
@@ -118,6 +128,7 @@ module reply
     csr_hit   = csr_valid ? slot_mask(csr_slot, 4'(csr_count) + 4'd1) : '0;
     table_hit = table_valid ? slot_mask(table_slot, table_pair ? 4'd2 : 4'd1) : '0;
     env_hit   = env_q_valid ? slot_mask(env_q_slot, 4'd4) : '0;
+    env_head  = env_q_valid ? slot_mask(env_q_slot, 4'd1) : '0;
     for (int r = 0; r < 2; r++) begin
       table_word[r] = (1'(r) == table_slot[0]) ? table_data[31:0] : table_data[63:32];
     end
@@ -130,27 +141,20 @@ module reply
 
   logic [31:0]                  entry [REPLY_DEPTH];
   logic [REPLY_DEPTH-1:0]       filled;
+  logic [REPLY_DEPTH-1:0]       held;
+  logic [1:0]                   held_part [REPLY_DEPTH];
   logic [4:0]                   read_slot;
   logic                         load_out;
   logic                         load_q;
   logic [4:0]                   loaded_slot;
 
-  // No word leaves while an envelope readback waits for its RAM, so that
-  // the host's reply limit bounds the readbacks that writes can meet. The
-  // pause comes from all four fetches and is registered here first.
-  logic pause_q;
+  // An envelope readback that left requests waiting in its fetch holds its
+  // first word, and so the words behind it, until that fetch's host queue
+  // is empty. The hold sits on the entry of the first word.
   logic load_ready;
   logic load_idle;
 
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      pause_q <= 1'b0;
-    end else begin
-      pause_q <= pause;
-    end
-  end
-
-  assign load_ready = filled[read_slot] && !pause_q;
+  assign load_ready = filled[read_slot] && !held[read_slot];
   assign load_idle  = load_ready && !out_valid;
   assign load_out   = load_idle || (load_ready && reply_ready);
 
@@ -203,10 +207,24 @@ module reply
     always_ff @(posedge clk) begin
       if (reset) begin
         filled[e] <= 1'b0;
-      end else if (write) begin
-        filled[e] <= 1'b1;
-      end else if (load_q && (loaded_slot == 5'(e))) begin
-        filled[e] <= 1'b0;
+        held[e]   <= 1'b0;
+      end else begin
+        if (write) begin
+          filled[e] <= 1'b1;
+        end else if (load_q && (loaded_slot == 5'(e))) begin
+          filled[e] <= 1'b0;
+        end
+        if (env_head[e]) begin
+          held[e] <= env_q_hold;
+        end else if (env_q_idle[held_part[e]]) begin
+          held[e] <= 1'b0;
+        end
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (env_head[e]) begin
+        held_part[e] <= env_q_part;
       end
     end
   end
