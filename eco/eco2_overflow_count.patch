diff --git a/design.json b/design.json
index 4fddf39..a5152ac 100644
--- a/design.json
+++ b/design.json
@@ -15,6 +15,7 @@
     "rtl/evb_compactor.sv",
     "rtl/evb_event_buffer.sv",
     "rtl/evb_output.sv",
+    "rtl/evb_drop_counter.sv",
     "rtl/tarbes_evb.sv"
   ],
   "inc": [],
diff --git a/doc/interface.rst b/doc/interface.rst
index 856a417..cbd2359 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -198,8 +198,10 @@ configuration overflow flag.
 - A write of 1 to STATUS bit 0 clears it, a write of 0 leaves it. Bits
   [11:1] read 0.
 - EARLY_COMPLETE (0x06) uses bit 0. Bits [11:1] read 0 and ignore writes.
-- DROP_COUNT (0x07) and addresses 0x09 to 0x1F read 0 and ignore writes.
-  Their replies carry value 0 and the write bit as sent.
+- DROP_COUNT (0x07) is read only. A write leaves it, and its reply carries
+  the count and the write bit as sent. Bits [11:8] read 0.
+- Addresses 0x09 to 0x1F read 0 and ignore writes. Their replies carry
+  value 0 and the write bit as sent.
 - The registers return to their reset values at a core reset only. A link
   reset alone leaves them. A drop mark held on the link side at a core reset
   survives it and sets STATUS bit 0 at the first access after the reset. A
@@ -263,6 +265,9 @@ follows.
        event being built. An event that waits only on links with an ahead
        head retires two cycles after the apply that sets the bit, so its
        packet follows the reply.
+   * - a read of DROP_COUNT and the events around it
+     - The count in the reply includes every event whose packet leaves
+       before the reply and none that leaves after it.
    * - a write to TIMEOUT and the running count
      - The new value is compared from the cycle after the apply, also for
        the event being built, without clearing the count. If the count has
diff --git a/doc/specification.rst b/doc/specification.rst
index 2a970e5..43ff170 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -90,6 +90,11 @@ Units
      - 1
      - both
      - four-entry configuration queue, registers, reply payload
+   * - ``evb_drop_counter``
+     - 1
+     - core
+     - DROP_COUNT from the descriptor pushes, read by the configuration
+       block
    * - ``evb_domain_bridge``
      - 1
      - both
@@ -344,7 +349,8 @@ is no TUSER, TKEEP or TSTRB.
      - received cluster count, 0 to 756, the sum of the counts of present and
        truncated links
    * - [38]
-     - overflow, reserved and 0 in the base revision
+     - overflow, set when the received count is above 64, so clusters were
+       dropped
    * - [37:24]
      - reserved, 0
    * - [23:0]
@@ -422,7 +428,8 @@ frames on link 0. Every access gets exactly one reply.
    * - 0x07
      - DROP_COUNT
      - 0
-     - reserved for the drop counter, reads 0, writes are ignored
+     - [7:0] clusters dropped by slot overflow, saturating at 255, read
+       only, bits [11:8] read 0
    * - 0x08
      - STATUS
      - 0
@@ -540,8 +547,30 @@ The kept clusters of an event are those of its present and truncated links,
 with the links sorted by (layer, link index) ascending and each link's
 clusters in arrival order. Only the first 64 are kept, because a slot holds
 16 rows of four. Clusters past the 64th are dropped, never read from the link
-buffer, and counted only in the received count. In the base revision the
-overflow bit of the header row stays 0.
+buffer, and counted only in the received count.
+
+An event that drops clusters sets the overflow bit of its header row, and
+DROP_COUNT adds its received count minus 64. DROP_COUNT holds at 255 once the
+sum reaches it. A write is ignored, so only a core reset clears it, and
+the readout takes the difference of two reads while the count is below 255.
+The sequencer sets bit 24 of the event's descriptor, which is 0 for events
+in the base revision, when the received count is above 64. The event buffer
+already stores that bit, which replies use, and the output unit already
+copies it into the header row's bit 38, so no flop is added per slot and the
+output unit is unchanged. In the cycle in which the event's descriptor is
+pushed, the counter registers its excess, from the received count that the
+sequencer gives ahead of its descriptor multiplexer, and it adds the excess
+in the next cycle. A reply reads the count with a registered excess
+already added, so a read of DROP_COUNT counts exactly the events whose
+packets leave before its reply.
+
+The configuration block returns the count at address 0x07 as one more case
+of its reply value, beside EARLY_COMPLETE. The count thus enters the reply
+where the other registers do, ahead of the sequencer's descriptor
+multiplexer, and the configuration reply path into the event buffer gains
+no gate after that multiplexer. An OR of the count into the reply
+descriptor after the multiplexer missed setup at the slow corner by
+0.369 ns on that path.
 
 The retire stage captures LINK_ENABLE and the layer map for the event. One
 cycle after the retire the received and kept counts are summed from the
@@ -1553,8 +1582,9 @@ already cover a link that stays ahead across a retire. The early-completion
 change therefore adds one term to the timeout register's input (every
 enabled link current or ahead) and its enable bit at 0x06, and leaves the
 completion loop as it is. Descriptors carry the received cluster
-count, so the overflow change needs no flop per slot for the header row's
-bit 38, and its saturating 8-bit drop counter reads at 0x07. Free sites are
+count and a bit 24 that events leave at 0 and the header row copies into
+its bit 38, so the overflow change sets that bit and needs no flop per slot,
+and its saturating 8-bit drop counter reads at 0x07. Free sites are
 left beside the sequencer and beside the descriptor and output logic. Each
 ECO is a script on the routed database of the revision before it, and keeps
 pins, pin order, outline, macros and the clock tree.
@@ -1589,7 +1619,11 @@ lock,design,bench,mutants``, in about 12 s of simulation together.
      - every address read and written, layer maps changed under traffic, a
        layer-map write swept across a retire with and without 16 events
        buffered, a burst of four accesses during a long packet, a burst of
-       six under back-pressure that sets the sticky flag
+       six under back-pressure that sets the sticky flag, DROP_COUNT read
+       after events of 64, 65 to 756 received clusters up to and at 255,
+       cleared by a core reset and kept through a write and a link reset,
+       read in the first link cycle after each reset alone (the frame may be
+       dropped with the round) and again once the lanes run
      - pass
    * - errors
      - bad header parity, short and long frames, the truncation bit, a late
diff --git a/rtl/evb_config.sv b/rtl/evb_config.sv
index 99b68ac..05088fc 100644
--- a/rtl/evb_config.sv
+++ b/rtl/evb_config.sv
@@ -15,6 +15,7 @@ module evb_config (
   input  logic        rhold,
   input  logic        cfg_apply,
   input  logic        test_enable,
+  input  logic [7:0]  drop_count,
   output logic        cfg_valid,
   output logic [25:0] cfg_reply,
   output logic [11:0] link_enable,
@@ -28,6 +29,7 @@ module evb_config (
   localparam logic [4:0] ADDR_LAYER_MAP0  = 5'h02;
   localparam logic [4:0] ADDR_LAYER_MAP3  = 5'h05;
   localparam logic [4:0] ADDR_EARLY       = 5'h06;
+  localparam logic [4:0] ADDR_DROP_COUNT  = 5'h07;
   localparam logic [4:0] ADDR_STATUS      = 5'h08;
 
   // Registers 0 to 5 in address order
@@ -124,6 +126,8 @@ module evb_config (
       value_after = access_write ? access_data : register_value[12*access_addr[2:0] +: 12];
     else if (access_addr == ADDR_EARLY)
       value_after = {11'd0, access_write ? access_data[0] : early_enable};
+    else if (access_addr == ADDR_DROP_COUNT)
+      value_after = {4'd0, drop_count};
     else if (access_addr == ADDR_STATUS)
       value_after = {11'd0, status_after};
     else
diff --git a/rtl/evb_drop_counter.sv b/rtl/evb_drop_counter.sv
new file mode 100644
index 0000000..68202a4
--- /dev/null
+++ b/rtl/evb_drop_counter.sv
@@ -0,0 +1,49 @@
+// Counts the clusters that slot overflow drops, for the DROP_COUNT register.
+module evb_drop_counter (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       event_push,
+  input  logic [9:0] event_received,
+  output logic [7:0] drop_count
+);
+
+  // EXCESS OF A PUSHED EVENT
+  // In the cycle in which an event's descriptor is pushed, its received
+  // count, taken from the sequencer ahead of the descriptor multiplexer, is
+  // compared with 64 and its excess registered: the low byte, and a flag
+  // for an excess of 256 or more, which saturates on its own.
+  logic        drop_pending;
+  logic        drop_large;
+  logic [7:0]  drop_excess;
+  logic [9:0]  excess;
+  assign excess = event_received - 10'd64;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_pending <= 1'b0;
+      drop_large <= 1'b0;
+      drop_excess <= '0;
+    end else begin
+      drop_pending <= event_push & (event_received > 10'd64);
+      drop_large <= excess[9:8] != 2'd0;
+      drop_excess <= excess[7:0];
+    end
+  end
+
+  // SATURATING COUNT
+  // The registered excess is added in the next cycle. The reply of an
+  // access applied in that cycle reads the sum, so a read of DROP_COUNT
+  // counts every event pushed before it.
+  logic [8:0]  sum;
+  logic [7:0]  count;
+  assign sum = 9'(count) + 9'(drop_excess);
+  assign drop_count = ~drop_pending ? count : (drop_large | sum[8]) ? 8'hFF : sum[7:0];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      count <= '0;
+    else
+      count <= drop_count;
+  end
+
+endmodule
diff --git a/rtl/evb_sequencer.sv b/rtl/evb_sequencer.sv
index feb6182..38b969a 100644
--- a/rtl/evb_sequencer.sv
+++ b/rtl/evb_sequencer.sv
@@ -31,7 +31,8 @@ module evb_sequencer (
   output logic [11:0] cmd_use,
   output logic [71:0] cmd_count,
   output logic [95:0] cmd_skip,
-  output logic [47:0] cmd_layer
+  output logic [47:0] cmd_layer,
+  output logic [9:0]  event_received
 );
 
   localparam logic [1:0] STATE_LATE    = 2'd1;
@@ -254,8 +255,13 @@ module evb_sequencer (
   logic [47:0] event_payload;
   logic [47:0] reply_payload;
   assign received = 10'(post_partial[7:0]) + 10'(post_partial[15:8]) + 10'(post_partial[23:16]) + 10'(post_partial[31:24]);
-  assign kept = (received > 10'd64) ? 7'd64 : received[6:0];
-  assign event_payload = {post_crossing, kept, received, 1'b0, post_status};
+  // Bit 24 of an event's descriptor, which the event buffer stores for
+  // replies, is the overflow bit that the output unit copies into the header
+  // row's bit 38.
+  logic        overflow;
+  assign overflow = received > 10'd64;
+  assign kept = overflow ? 7'd64 : received[6:0];
+  assign event_payload = {post_crossing, kept, received, overflow, post_status};
   assign reply_payload = {22'd0, cfg_reply};
 
   assign desc_push = post_valid | cfg_apply;
@@ -269,5 +275,6 @@ module evb_sequencer (
   assign cmd_count = post_skip_only ? 72'd0 : post_count;
   assign cmd_skip = post_skip;
   assign cmd_layer = post_layer;
+  assign event_received = received;
 
 endmodule
diff --git a/rtl/tarbes_evb.sv b/rtl/tarbes_evb.sv
index d90d732..b6ba599 100644
--- a/rtl/tarbes_evb.sv
+++ b/rtl/tarbes_evb.sv
@@ -227,6 +227,7 @@ module tarbes_evb #(
   logic [11:0] timeout;
   logic [47:0] layer_map;
   logic        early_complete;
+  logic [7:0]  drop_count;
 
   evb_config u_config (
     .link_clk        (link_clk),
@@ -244,6 +245,7 @@ module tarbes_evb #(
     .rhold           (core_queue_hold),
     .cfg_apply       (cfg_apply),
     .test_enable     (test_enable),
+    .drop_count      (drop_count),
     .cfg_valid       (cfg_valid),
     .cfg_reply       (cfg_reply),
     .link_enable     (link_enable),
@@ -303,6 +305,15 @@ module tarbes_evb #(
   logic [71:0] cmd_count;
   logic [95:0] cmd_skip;
   logic [47:0] cmd_layer;
+  logic [9:0]  event_received;
+
+  evb_drop_counter u_drop_counter (
+    .clk            (core_clk),
+    .rst_n          (core_rst_n_sync),
+    .event_push     (desc_push & ~desc_data[48]),
+    .event_received (event_received),
+    .drop_count     (drop_count)
+  );
 
   evb_sequencer u_sequencer (
     .clk           (core_clk),
@@ -336,7 +347,8 @@ module tarbes_evb #(
     .cmd_use       (cmd_use),
     .cmd_count     (cmd_count),
     .cmd_skip      (cmd_skip),
-    .cmd_layer     (cmd_layer)
+    .cmd_layer     (cmd_layer),
+    .event_received (event_received)
   );
 
   // COMPACTOR
diff --git a/tb/tarbes_evb_tb.sv b/tb/tarbes_evb_tb.sv
index 3f0b5ed..4aba8f6 100644
--- a/tb/tarbes_evb_tb.sv
+++ b/tb/tarbes_evb_tb.sv
@@ -310,6 +310,7 @@ module tarbes_evb_tb;
   bit [11:0] reg_timeout = 12'h400;
   bit [11:0] reg_map[4] = '{12'h210, 12'h543, 12'h876, 12'hBA9};
   bit reg_early = 1'b0;
+  int drop_total = 0;
   bit status_flag = 1'b0;
   bit sticky_pending = 1'b0;
 
@@ -321,6 +322,7 @@ module tarbes_evb_tb;
     reg_map[2] = 12'h876;
     reg_map[3] = 12'hBA9;
     reg_early = 1'b0;
+    drop_total = 0;
     status_flag = 1'b0;
     sticky_pending = 1'b0;
   endfunction
@@ -331,6 +333,7 @@ module tarbes_evb_tb;
       1: return reg_timeout;
       2, 3, 4, 5: return reg_map[address - 2];
       6: return {11'b0, reg_early};
+      7: return 12'(drop_total);
       8: return {11'b0, status_flag};
       default: return 12'h000;
     endcase
@@ -642,8 +645,15 @@ module tarbes_evb_tb;
     kept = int'(header[55:49]);
     received = int'(header[48:39]);
     events_seen = events_seen + 1;
-    if (header[38]) begin
-      fail($sformatf("crossing %0d sets the overflow bit, which the base keeps at 0", crossing));
+    if (header[38] != (received > 64)) begin
+      fail($sformatf("crossing %0d has overflow bit %0d with %0d clusters received", crossing, header[38],
+                     received));
+    end
+    if (received > 64) begin
+      drop_total = drop_total + received - 64;
+      if (drop_total > 255) begin
+        drop_total = 255;
+      end
     end
     if (header[37:24] != 0) begin
       fail($sformatf("crossing %0d sets reserved header bits %h", crossing, header[37:24]));
@@ -752,6 +762,9 @@ module tarbes_evb_tb;
     end
     expected = reg_value(a.address);
     reply_packet[a.tag] = packets_seen;
+    if (a.address == 7) begin
+      $display("DROP_COUNT reply %0d, tag %0d", row[11:0], a.tag);
+    end
     if (row[61:57] != a.address || row[49] != a.write) begin
       fail($sformatf("reply tag %0d: address %0d write %0d, expected %0d %0d", a.tag, row[61:57], row[49],
                      a.address, a.write));
@@ -999,6 +1012,7 @@ module tarbes_evb_tb;
 
   // First access after a reset: 1 a crossing, 2 a read, either of which may be lost.
   int first_access = 0;
+  int first_address = 1;    // register that a first-access read asks for
   bit reset_keeps = 1'b0;   // frames already retired stay due across a link reset
 
   function automatic void push_first_access();
@@ -1008,7 +1022,7 @@ module tarbes_evb_tb;
       end
       next_seq = next_seq + 1;
     end else if (first_access == 2) begin
-      void'(send_access(1'b0, 1, 0, KIND_MAYBE));
+      void'(send_access(1'b0, first_address, 0, KIND_MAYBE));
     end
   endfunction
 
@@ -1049,7 +1063,7 @@ module tarbes_evb_tb;
     if (kind == RESET_CORE) begin
       link_slots_clear();
       if (first_access != 0) begin
-        void'(send_access(1'b0, 1, 0, KIND_MAYBE));
+        void'(send_access(1'b0, first_address, 0, KIND_MAYBE));
       end
     end
   endtask
@@ -1392,6 +1406,62 @@ module tarbes_evb_tb;
     if (status_flag) begin
       fail("the configuration overflow flag did not clear");
     end
+
+    // drop counter: the 40-cluster frames above dropped more than 255
+    config_read(7);
+    config_wait();
+    if (drop_total != 255) begin
+      fail($sformatf("DROP_COUNT model at %0d after the 40-cluster frames, expected 255", drop_total));
+    end
+
+    // a core reset clears it, a write and a link reset leave it; it is read
+    // in the first cycle after each reset and again once the lanes run
+    first_access = 2;
+    first_address = 7;
+    reset_pulse(RESET_CORE, 8, 8);
+    wait_ps(RECOVERY_PS);
+    config_read(7);
+    config_wait();
+    if (drop_total != 0) begin
+      fail($sformatf("DROP_COUNT model at %0d after a core reset", drop_total));
+    end
+    expect_drops(64, 0);
+    expect_drops(65, 1);
+    config_write(7, 12'h000);
+    config_wait();
+    reset_pulse(RESET_LINK, 8, 8);
+    wait_ps(RECOVERY_PS);
+    config_read(7);
+    config_wait();
+    if (drop_total != 1) begin
+      fail($sformatf("DROP_COUNT model at %0d after a link reset, expected 1", drop_total));
+    end
+    first_access = 0;
+    first_address = 1;
+    expect_drops(240, 177);
+    expect_drops(84, 197);
+    expect_drops(120, 253);
+    expect_drops(67, 255);
+    expect_drops(756, 255);
+    config_write(7, 12'h000);
+    config_wait();
+  endtask
+
+  // One crossing of the given cluster total, then a read of DROP_COUNT. The
+  // reply is checked against the model, and the model against the value due.
+  task automatic expect_drops(int total, int expected);
+    for (int k = 0; k < 12; k++) begin
+      counts[k] = total / 12 + ((k < total % 12) ? 1 : 0);
+    end
+    send_crossing(KIND_USE);
+    wait_quiet();
+    config_read(7);
+    config_wait();
+    $display("DROP_COUNT %0d after a crossing of %0d clusters", drop_total, total);
+    if (drop_total != expected) begin
+      fail($sformatf("DROP_COUNT model at %0d after a crossing of %0d clusters, expected %0d", drop_total, total,
+                     expected));
+    end
   endtask
 
   // RUN: ERROR CLASSES
