--- a/rtl/bseq_top.sv
+++ b/rtl/bseq_top.sv
@@ -339,6 +339,7 @@ module bseq_top
   logic                table_read;
   logic [10:0]         table_index;
   logic [127:0]        host_data;
+  logic                host_data_changed;
   logic [PARTS-1:0]    env_write;
   logic [PARTS-1:0]    env_read;
   logic [7:0]          env_address;
@@ -382,6 +383,7 @@ module bseq_top
     .table_read        (table_read),
     .table_index       (table_index),
     .data              (host_data),
+    .data_changed      (host_data_changed),
     .env_write         (env_write),
     .env_read          (env_read),
     .env_address       (env_address),
@@ -432,6 +434,7 @@ module bseq_top
   logic                  channel_error;
   logic                  frame_drop_error;
   logic [PARTS-1:0]      env_queue_error;
+  logic [PARTS-1:0]      env_read_pending;
 
   always_comb begin
     error_event                  = '0;
@@ -649,8 +652,10 @@ module bseq_top
     .host_read        (env_read),
     .host_address     (env_address),
     .host_data        (host_data),
+    .data_changed     (host_data_changed),
     .read_slot        (read_slot),
     .queue_error      (env_queue_error),
+    .read_pending     (env_read_pending),
     .env_credit       (env_credit),
     .env_valid        (env_valid),
     .env_channel      (env_channel),
@@ -688,6 +693,7 @@ module bseq_top
     .reset           (reset),
     .scan_en         (scan_en),
     .core_rst_n_sync (core_rst_n_sync),
+    .pause           (|env_read_pending),
     .reserve_valid   (reserve_valid),
     .reserve_count   (reserve_count),
     .free_words      (reply_free),
--- a/rtl/envelope_fetch.sv
+++ b/rtl/envelope_fetch.sv
@@ -25,8 +25,10 @@ module envelope_fetch
   input  logic                         host_read,
   input  logic [7:0]                   host_address,
   input  logic [127:0]                 host_data,
+  input  logic                         data_changed,
   input  logic [4:0]                   read_slot,
   output logic                         queue_error,
+  output logic                         read_pending,
 
   input  logic [CHANNELS_PER_PART-1:0] env_credit,
   output logic                         env_valid,
@@ -178,86 +180,193 @@ module envelope_fetch
   // Host queue
   // ==========================================================================
 
-  // Writes and readbacks wait in queues of their own. A write goes to the
-  // RAM ahead of the readbacks that came before it, unless one of them reads
-  // its word. Such a write is held until all of them have read the RAM, so
-  // each word's effects keep their order. Readbacks are bounded by the reply
-  // FIFO at eight, so their queue never fills. Its pointers count to 16 to
-  // tell a full queue from an empty one.
+  // Readbacks wait in eight entries, taken in turn from read_write and freed
+  // when they read the RAM. The reply FIFO reserves at most eight readbacks,
+  // so the entry at read_write has always been freed.
+  //
+  // Writes keep their order in four places: the RAM's write data register
+  // (the head), two entries and the decoder's data register, which holds the
+  // newest write until the next data beat. Each write keeps the set of
+  // waiting readbacks of its word that came before it, and the head goes to
+  // the RAM once that set is empty. Those readbacks take the host cycle
+  // ahead of any other. A write of a word whose latest waiting write has
+  // seen no readback of that word since replaces that write's data.
   read_t                   read_entry [READ_DEPTH];
-  logic [3:0]              read_write;
-  logic [3:0]              read_read;
-  logic [3:0]              read_count;
   logic [READ_DEPTH-1:0]   read_waiting;
-  logic                    read_hit;
-  read_t                   read_head;
+  logic [READ_DEPTH-1:0]   read_match;
+  logic [READ_DEPTH-1:0]   read_served;
+  logic [READ_DEPTH-1:0]   read_eligible;
+  logic [2:0]              read_write;
+  logic [2:0]              read_pick;
   logic                    read_go;
   logic                    write_ready;
   logic                    write_go;
   logic                    host_go;
 
+  logic                    head_loaded;
+  logic [7:0]              head_address;
+  logic [READ_DEPTH-1:0]   head_blocking;
+
   logic [127:0]            data_entry [2];
   logic [7:0]              data_address [2];
-  logic [1:0]              data_held;
-  logic [3:0]              data_until [2];
+  logic [READ_DEPTH-1:0]   data_blocking [2];
+  logic [1:0]              data_after;
+  logic [1:0]              data_valid;
   logic                    data_write;
   logic                    data_read;
   logic [1:0]              data_count;
-  logic                    data_accept;
+
+  logic                    spare_valid;
+  logic [7:0]              spare_address;
+  logic [READ_DEPTH-1:0]   spare_blocking;
+  logic                    spare_after;
+
+  logic [READ_DEPTH-1:0]   oldest_blocking;
+  logic                    move_head;
+  logic                    move_spare;
+  logic                    entry_free;
+  logic                    merge_spare;
+  logic [1:0]              merge_entry;
+  logic                    take_entry;
+  logic                    take_spare;
+  logic                    spare_lost;
+  logic                    write_lost;
 
   always_comb begin
-    data_accept = host_write && (data_count != 2'd2);
-    read_count  = read_write - read_read;
-    read_head   = read_entry[read_read[2:0]];
-    read_hit    = 1'b0;
+    data_valid[0] = (data_count == 2'd2) || ((data_count == 2'd1) && !data_read);
+    data_valid[1] = (data_count == 2'd2) || ((data_count == 2'd1) && data_read);
+
     for (int i = 0; i < READ_DEPTH; i++) begin
-      logic [2:0] place;
-      place        = 3'(i) - read_read[2:0];
-      read_waiting[i] = ({1'b0, place} < read_count);
-      if (read_waiting[i] && (read_entry[i].address == host_address)) begin
-        read_hit = 1'b1;
+      read_match[i] = read_waiting[i] && (read_entry[i].address == host_address);
+    end
+
+    // readbacks that the oldest write waits for
+    if (head_loaded) begin
+      oldest_blocking = head_blocking;
+    end else if (data_count != 2'd0) begin
+      oldest_blocking = data_blocking[data_read];
+    end else begin
+      oldest_blocking = spare_blocking;
+    end
+
+    // The head moves up from the entries as soon as the register is free,
+    // and can go to the RAM in the same cycle.
+    move_head   = !head_loaded && (data_count != 2'd0);
+    write_ready = (head_loaded || move_head) && (oldest_blocking == '0);
+
+    if (!head_loaded && (data_count == 2'd0) && !spare_valid) begin
+      read_eligible = read_waiting;
+    end else begin
+      read_eligible = oldest_blocking;
+    end
+    read_pick = '0;
+    for (int i = READ_DEPTH - 1; i >= 0; i--) begin
+      if (read_eligible[i]) begin
+        read_pick = 3'(i);
       end
     end
-    // A held write waits until the readbacks ahead of it have gone.
-    write_ready = (data_count != 2'd0)
-               && (!data_held[data_read] || (read_read == data_until[data_read]));
+
+    // latest waiting write of the same word, if no readback of it came since
+    merge_spare = 1'b0;
+    merge_entry = '0;
+    if (spare_valid && (spare_address == host_address)) begin
+      merge_spare = !spare_after;
+    end else if (data_valid[!data_write] && (data_address[!data_write] == host_address)) begin
+      merge_entry[!data_write] = !data_after[!data_write] && !(move_head && (data_read != data_write));
+    end else if (data_valid[data_write] && (data_address[data_write] == host_address)) begin
+      merge_entry[data_write] = !data_after[data_write] && !(move_head && (data_read == data_write));
+    end
+
+    // The decoder's data register changes with every data beat, so the
+    // newest write must move into an entry before then.
+    entry_free = (data_count != 2'd2) || move_head;
+    spare_lost = data_changed && spare_valid && !(host_write && merge_spare);
+    move_spare = spare_valid && !spare_lost && entry_free;
+
+    take_entry = host_write && !merge_spare && (merge_entry == '0) && entry_free
+              && !(spare_valid && !spare_lost);
+    take_spare = host_write && !merge_spare && (merge_entry == '0) && !take_entry;
+    write_lost = spare_lost;
+  end
+
+  always_comb begin
+    read_served = '0;
+    if (read_go) begin
+      read_served[read_pick] = 1'b1;
+    end
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      read_write  <= '0;
-      read_read   <= '0;
-      data_write  <= 1'b0;
-      data_read   <= 1'b0;
-      data_count  <= '0;
-      data_held   <= '0;
-      queue_error <= 1'b0;
+      read_waiting <= '0;
+      read_write   <= '0;
+      head_loaded  <= 1'b0;
+      data_write   <= 1'b0;
+      data_read    <= 1'b0;
+      data_count   <= '0;
+      spare_valid  <= 1'b0;
+      queue_error  <= 1'b0;
+      read_pending <= 1'b0;
     end else begin
-      read_write  <= read_write + 4'(host_read);
-      read_read   <= read_read + 4'(read_go);
-      data_write  <= data_write ^ data_accept;
-      data_read   <= data_read ^ write_go;
-      data_count  <= data_count + 2'(data_accept) - 2'(write_go);
-      if (data_accept) begin
-        data_held[data_write] <= read_hit;
-      end
-      queue_error <= host_write && !data_accept;
+      read_waiting <= (read_waiting & ~read_served)
+                    | (host_read ? (READ_DEPTH'(1) << read_write) : '0);
+      read_write   <= read_write + 3'(host_read);
+
+      head_loaded <= (head_loaded && !write_go) || (move_head && !write_go);
+      data_write  <= data_write ^ (take_entry || move_spare);
+      data_read   <= data_read ^ move_head;
+      data_count  <= data_count + 2'(take_entry || move_spare) - 2'(move_head);
+      spare_valid <= (spare_valid && !spare_lost && !move_spare) || take_spare;
+
+      queue_error <= write_lost;
+      read_pending <= ((read_waiting & ~read_served) != '0) || host_read;
     end
   end
 
-  for (genvar i = 0; i < READ_DEPTH; i++) begin : g_read
-    always_ff @(posedge clk) begin
-      if (host_read && (read_write[2:0] == 3'(i))) begin
-        read_entry[i] <= '{address: host_address, slot: read_slot};
+  // entry fields, with readbacks cleared from every set once served
+  always_ff @(posedge clk) begin
+    if (move_head) begin
+      head_address  <= data_address[data_read];
+      head_blocking <= data_blocking[data_read] & ~read_served;
+    end else begin
+      head_blocking <= head_blocking & ~read_served;
+    end
+
+    // A free entry and the spare take every new write's fields, which match
+    // those of a write it merges into.
+    for (int j = 0; j < 2; j++) begin
+      if (host_write && entry_free && (data_write == 1'(j))) begin
+        data_address[j]  <= host_address;
+        data_blocking[j] <= read_match & ~read_served;
+        data_after[j]    <= 1'b0;
+      end else if (move_spare && (data_write == 1'(j))) begin
+        data_address[j]  <= spare_address;
+        data_blocking[j] <= spare_blocking & ~read_served;
+        data_after[j]    <= spare_after || (host_read && (spare_address == host_address));
+      end else begin
+        data_blocking[j] <= data_blocking[j] & ~read_served;
+        if (host_read && (data_address[j] == host_address)) begin
+          data_after[j] <= 1'b1;
+        end
+      end
+    end
+
+    if (host_write) begin
+      spare_address  <= host_address;
+      spare_blocking <= read_match & ~read_served;
+      spare_after    <= 1'b0;
+    end else begin
+      spare_blocking <= spare_blocking & ~read_served;
+      if (host_read && (spare_address == host_address)) begin
+        spare_after <= 1'b1;
       end
     end
   end
 
-  for (genvar i = 0; i < 2; i++) begin : g_address
+  for (genvar i = 0; i < READ_DEPTH; i++) begin : g_read
     always_ff @(posedge clk) begin
-      if (data_accept && (data_write == 1'(i))) begin
-        data_address[i] <= host_address;
-        data_until[i]   <= read_write;
+      if (host_read && (read_write == 3'(i))) begin
+        read_entry[i] <= '{address: host_address, slot: read_slot};
       end
     end
   end
@@ -268,7 +377,8 @@ module envelope_fetch
 
     clock_gate u_data_gate (
       .clk         (clk),
-      .enable      ((data_accept && (data_write == 1'(i))) || reset),
+      .enable      ((host_write && (((data_write == 1'(i)) && entry_free) || merge_entry[i]))
+                    || (move_spare && (data_write == 1'(i))) || reset),
       .test_enable (scan_en),
       .gated_clk   (data_clk)
     );
@@ -640,7 +750,7 @@ module envelope_fetch
   // needs, but readbacks wait for the slot.
   always_comb begin
     write_go    = write_ready && (host_slot || (!first_pending && !continue_any));
-    read_go     = (read_count != 4'd0) && host_slot && !write_ready;
+    read_go     = (read_eligible != '0) && host_slot && !write_ready;
     host_go     = write_go || read_go;
     // A started gate within four cycles of its need goes ahead of a first
     // word that is not within four cycles of its own.
@@ -657,9 +767,9 @@ module envelope_fetch
   always_comb begin
     ram_enable = host_go || first_go || continue_go;
     if (write_go) begin
-      ram_address = data_address[data_read];
+      ram_address = head_loaded ? head_address : data_address[data_read];
     end else if (read_go) begin
-      ram_address = read_head.address;
+      ram_address = read_entry[read_pick].address;
     end else if (first_go) begin
       ram_address = first_head.shape;
     end else begin
@@ -669,9 +779,11 @@ module envelope_fetch
 
   sram_256x128 u_envelope_ram (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (ram_enable),
     .write      (write_go),
     .address    (ram_address),
+    .load_data  (move_head || (reset && !head_loaded)),
     .write_data (data_entry[data_read]),
     .read_data  (ram_data)
   );
@@ -697,7 +809,7 @@ module envelope_fetch
     stage_first   <= {stage_first[2:1], first_go};
     stage_channel <= {stage_channel[2:1], first_go ? first_head.channel : pick_channel};
     stage_tag     <= {stage_tag[2:1], first_go ? first_head.tag : word_tag[pick_channel]};
-    stage_slot    <= {stage_slot[2:1], read_head.slot};
+    stage_slot    <= {stage_slot[2:1], read_entry[read_pick].slot};
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -322,19 +322,16 @@ module lane_deskew
     end
   end
 
-  logic beat_clk;
-
-  clock_gate u_beat_gate (
-    .clk         (clk),
-    .enable      (deliver || reset),
-    .test_enable (scan_en),
-    .gated_clk   (beat_clk)
-  );
-
-  always_ff @(posedge beat_clk) begin
-    beat_idle <= head[0][IDLE_BIT];
-    for (int n = 0; n < PARTS; n++) begin
-      beat_data[32*n +: 32] <= head[n][31:0];
+  // The beat register takes its load as data, not through a clock gate.
+  // Its bits are placed beside their loads across the die, so a gate for
+  // them sits near the root of the tree, and its enable, which comes out of
+  // the skid buffers' cone, kept too little of the cycle.
+  always_ff @(posedge clk) begin
+    if (deliver || reset) begin
+      beat_idle <= head[0][IDLE_BIT];
+      for (int n = 0; n < PARTS; n++) begin
+        beat_data[32*n +: 32] <= head[n][31:0];
+      end
     end
   end
 
--- a/rtl/packet_decode.sv
+++ b/rtl/packet_decode.sv
@@ -34,6 +34,7 @@ module packet_decode
   output logic                table_read,
   output logic [10:0]         table_index,
   output logic [127:0]        data,
+  output logic                data_changed,
 
   output logic [PARTS-1:0]    env_write,
   output logic [PARTS-1:0]    env_read,
@@ -171,6 +172,7 @@ module packet_decode
       table_read        <= 1'b0;
       env_write         <= '0;
       env_read          <= '0;
+      data_changed      <= 1'b0;
       preset_write      <= 1'b0;
       preset_read       <= 1'b0;
       frame_valid       <= 1'b0;
@@ -186,6 +188,7 @@ module packet_decode
       table_read        <= accept_read && (opcode == OP_TABLE_READ);
       env_write         <= env_beat ? held_mask : 4'd0;
       env_read          <= (accept_read && (opcode == OP_ENV_READ)) ? (4'd1 << w0[9:8]) : 4'd0;
+      data_changed      <= table_beat || env_beat;
       preset_write      <= header && (opcode == OP_PRESET_WRITE) && !preset_busy;
       preset_read       <= accept_read && (opcode == OP_PRESET_READ);
       frame_valid       <= header && (opcode == OP_FRAME);
--- a/rtl/reply.sv
+++ b/rtl/reply.sv
@@ -9,6 +9,7 @@ module reply
   input  logic              reset,
   input  logic              scan_en,
   input  logic              core_rst_n_sync,
+  input  logic              pause,
 
   input  logic              reserve_valid,
   input  logic [3:0]        reserve_count,
@@ -134,7 +135,24 @@ module reply
   logic                         load_q;
   logic [4:0]                   loaded_slot;
 
-  assign load_out = filled[read_slot] && (!out_valid || reply_ready);
+  // No word leaves while an envelope readback waits for its RAM, so that
+  // the host's reply limit bounds the readbacks that writes can meet. The
+  // pause comes from all four fetches and is registered here first.
+  logic pause_q;
+  logic load_ready;
+  logic load_idle;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      pause_q <= 1'b0;
+    end else begin
+      pause_q <= pause;
+    end
+  end
+
+  assign load_ready = filled[read_slot] && !pause_q;
+  assign load_idle  = load_ready && !out_valid;
+  assign load_out   = load_idle || (load_ready && reply_ready);
 
   // An entry is freed a cycle after its word moves to the output register.
   // It cannot be reserved again before then, because the count still holds
@@ -197,19 +215,29 @@ module reply
   // Host port
   // ==========================================================================
 
+  // reply_ready only picks between two next values made from registers, so
+  // that it meets its input budget.
+  logic [4:0]  next_slot;
+  logic [31:0] word_ready;
+  logic [31:0] word_idle;
+
+  assign next_slot  = read_slot + 5'd1;
+  assign word_ready = load_ready ? entry[read_slot] : reply_data;
+  assign word_idle  = load_idle ? entry[read_slot] : reply_data;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       read_slot  <= '0;
       out_valid  <= 1'b0;
       reply_data <= '0;
+    end else if (reply_ready) begin
+      read_slot  <= load_ready ? next_slot : read_slot;
+      out_valid  <= load_ready;
+      reply_data <= word_ready;
     end else begin
-      if (load_out) begin
-        read_slot  <= read_slot + 5'd1;
-        out_valid  <= 1'b1;
-        reply_data <= entry[read_slot];
-      end else if (transfer) begin
-        out_valid  <= 1'b0;
-      end
+      read_slot  <= load_idle ? next_slot : read_slot;
+      out_valid  <= out_valid || load_idle;
+      reply_data <= word_idle;
     end
   end
 
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -4,26 +4,40 @@
 
 module sram_256x128 (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
+  input  logic         load_data,
   input  logic [127:0] write_data,
   output logic [127:0] read_data
 );
 
   // The macro's clock-to-output takes a third of the cycle, so both its
   // inputs and its read data are registered here and nothing else is put
-  // on those paths.
+  // on those paths. The write data register takes a new word only on
+  // load_data, so that it can hold a write until the RAM takes it.
   logic         enable_q;
   logic         write_q;
   logic [7:0]   address_q;
   logic [127:0] write_data_q;
   logic [127:0] macro_data;
+  logic         data_clk;
 
   always_ff @(posedge clk) begin
-    enable_q     <= enable;
-    write_q      <= write;
-    address_q    <= address;
+    enable_q  <= enable;
+    write_q   <= write;
+    address_q <= address;
+  end
+
+  clock_gate u_data_gate (
+    .clk         (clk),
+    .enable      (load_data),
+    .test_enable (scan_en),
+    .gated_clk   (data_clk)
+  );
+
+  always_ff @(posedge data_clk) begin
     write_data_q <= write_data;
   end
 
