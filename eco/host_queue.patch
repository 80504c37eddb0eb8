--- a/rtl/envelope_fetch.sv
+++ b/rtl/envelope_fetch.sv
@@ -42,7 +42,7 @@
 
   localparam int CPP         = CHANNELS_PER_PART;
   localparam int FIRST_DEPTH = 6;
-  localparam int ORDER_DEPTH = 10;
+  localparam int READ_DEPTH  = 8;
 
   typedef struct packed {
     logic [2:0] channel;
@@ -51,10 +51,9 @@
   } first_t;
 
   typedef struct packed {
-    logic       read;
     logic [7:0] address;
     logic [4:0] slot;
-  } host_t;
+  } read_t;
 
   typedef struct packed {
     logic [7:0] address;
@@ -179,59 +178,86 @@
   // Host queue
   // ==========================================================================
 
-  // Reads and writes keep their order. Only writes carry data, so the data
-  // sits in its own two-entry queue. Reads are bounded by the reply FIFO at
-  // eight, so the order queue never fills.
-  host_t                   order_entry [ORDER_DEPTH];
-  logic [3:0]              order_write;
-  logic [3:0]              order_read;
-  logic [3:0]              order_count;
-  logic                    order_push;
-  host_t                   host_head;
-  logic                    host_pending;
+  // Writes and readbacks wait in queues of their own. A write goes to the
+  // RAM ahead of the readbacks that came before it, unless one of them reads
+  // its word. Such a write is held until all of them have read the RAM, so
+  // each word's effects keep their order. Readbacks are bounded by the reply
+  // FIFO at eight, so their queue never fills. Its pointers count to 16 to
+  // tell a full queue from an empty one.
+  read_t                   read_entry [READ_DEPTH];
+  logic [3:0]              read_write;
+  logic [3:0]              read_read;
+  logic [3:0]              read_count;
+  logic [READ_DEPTH-1:0]   read_waiting;
+  logic                    read_hit;
+  read_t                   read_head;
+  logic                    read_go;
+  logic                    write_ready;
+  logic                    write_go;
   logic                    host_go;
 
   logic [127:0]            data_entry [2];
+  logic [7:0]              data_address [2];
+  logic [1:0]              data_held;
+  logic [3:0]              data_until [2];
   logic                    data_write;
   logic                    data_read;
   logic [1:0]              data_count;
   logic                    data_accept;
 
   always_comb begin
-    data_accept  = host_write && (data_count != 2'd2);
-    order_push   = data_accept || host_read;
-    host_head    = (order_read < 4'(ORDER_DEPTH)) ? order_entry[order_read] : '0;
-    host_pending = (order_count != 4'd0);
+    data_accept = host_write && (data_count != 2'd2);
+    read_count  = read_write - read_read;
+    read_head   = read_entry[read_read[2:0]];
+    read_hit    = 1'b0;
+    for (int i = 0; i < READ_DEPTH; i++) begin
+      logic [2:0] place;
+      place        = 3'(i) - read_read[2:0];
+      read_waiting[i] = ({1'b0, place} < read_count);
+      if (read_waiting[i] && (read_entry[i].address == host_address)) begin
+        read_hit = 1'b1;
+      end
+    end
+    // A held write waits until the readbacks ahead of it have gone.
+    write_ready = (data_count != 2'd0)
+               && (!data_held[data_read] || (read_read == data_until[data_read]));
   end
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      order_write <= '0;
-      order_read  <= '0;
-      order_count <= '0;
+      read_write  <= '0;
+      read_read   <= '0;
       data_write  <= 1'b0;
       data_read   <= 1'b0;
       data_count  <= '0;
+      data_held   <= '0;
       queue_error <= 1'b0;
     end else begin
-      if (order_push) begin
-        order_write <= (order_write == 4'(ORDER_DEPTH - 1)) ? 4'd0 : order_write + 4'd1;
-      end
-      if (host_go) begin
-        order_read <= (order_read == 4'(ORDER_DEPTH - 1)) ? 4'd0 : order_read + 4'd1;
-      end
-      order_count <= order_count + 4'(order_push) - 4'(host_go);
+      read_write  <= read_write + 4'(host_read);
+      read_read   <= read_read + 4'(read_go);
       data_write  <= data_write ^ data_accept;
-      data_read   <= data_read ^ (host_go && !host_head.read);
-      data_count  <= data_count + 2'(data_accept) - 2'(host_go && !host_head.read);
+      data_read   <= data_read ^ write_go;
+      data_count  <= data_count + 2'(data_accept) - 2'(write_go);
+      if (data_accept) begin
+        data_held[data_write] <= read_hit;
+      end
       queue_error <= host_write && !data_accept;
     end
   end
 
-  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
+  for (genvar i = 0; i < READ_DEPTH; i++) begin : g_read
+    always_ff @(posedge clk) begin
+      if (host_read && (read_write[2:0] == 3'(i))) begin
+        read_entry[i] <= '{address: host_address, slot: read_slot};
+      end
+    end
+  end
+
+  for (genvar i = 0; i < 2; i++) begin : g_address
     always_ff @(posedge clk) begin
-      if (order_push && (order_write == 4'(i))) begin
-        order_entry[i] <= '{read: host_read, address: host_address, slot: read_slot};
+      if (data_accept && (data_write == 1'(i))) begin
+        data_address[i] <= host_address;
+        data_until[i]   <= read_write;
       end
     end
   end
@@ -609,11 +635,13 @@
   // RAM access
   // ==========================================================================
 
-  // Host operations own one cycle in four. Writes also take any cycle that
-  // no envelope word needs, but reads wait for the slot.
+  // Host operations own one cycle in four, where a write that may go takes
+  // it ahead of a readback. Writes also take any cycle that no envelope word
+  // needs, but readbacks wait for the slot.
   always_comb begin
-    host_go     = host_pending
-               && (host_slot || (!host_head.read && !first_pending && !continue_any));
+    write_go    = write_ready && (host_slot || (!first_pending && !continue_any));
+    read_go     = (read_count != 4'd0) && host_slot && !write_ready;
+    host_go     = write_go || read_go;
     // A started gate within four cycles of its need goes ahead of a first
     // word that is not within four cycles of its own.
     first_go    = first_pending && !host_go && !(pressed && !first_urgent);
@@ -628,8 +656,10 @@
 
   always_comb begin
     ram_enable = host_go || first_go || continue_go;
-    if (host_go) begin
-      ram_address = host_head.address;
+    if (write_go) begin
+      ram_address = data_address[data_read];
+    end else if (read_go) begin
+      ram_address = read_head.address;
     end else if (first_go) begin
       ram_address = first_head.shape;
     end else begin
@@ -640,7 +670,7 @@
   sram_256x128 u_envelope_ram (
     .clk        (clk),
     .enable     (ram_enable),
-    .write      (host_go && !host_head.read),
+    .write      (write_go),
     .address    (ram_address),
     .write_data (data_entry[data_read]),
     .read_data  (ram_data)
@@ -659,7 +689,7 @@
       stage_read <= '0;
     end else begin
       stage_word <= {stage_word[2:1], first_go || continue_go};
-      stage_read <= {stage_read[2:1], host_go && host_head.read};
+      stage_read <= {stage_read[2:1], read_go};
     end
   end
 
@@ -667,7 +697,7 @@
     stage_first   <= {stage_first[2:1], first_go};
     stage_channel <= {stage_channel[2:1], first_go ? first_head.channel : pick_channel};
     stage_tag     <= {stage_tag[2:1], first_go ? first_head.tag : word_tag[pick_channel]};
-    stage_slot    <= {stage_slot[2:1], host_head.slot};
+    stage_slot    <= {stage_slot[2:1], read_head.slot};
   end
 
   always_ff @(posedge clk) begin
