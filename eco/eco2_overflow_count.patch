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
index 2e7c3cb..2ddb3c3 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -202,8 +202,10 @@ configuration overflow flag.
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
@@ -267,6 +269,9 @@ follows.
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
index b2bedd8..50ec9e3 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -90,6 +90,11 @@ Units
      - 1
      - both
      - four-entry configuration queue, registers, reply payload
+   * - ``evb_drop_counter``
+     - 1
+     - core
+     - DROP_COUNT and the header row's overflow bit, between the event
+       buffer's head descriptor and the output unit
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
@@ -554,8 +561,25 @@ The kept clusters of an event are those of its present and truncated links,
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
+``evb_drop_counter`` stands between the event buffer's head descriptor and
+the output unit, so no flop is added per slot and the output unit copies
+bit 24 of the descriptor into the header row's bit 38 as in the base
+revision. Events leave bit 24 at 0 in the event buffer, and the counter sets
+it in the head descriptor that the output unit reads when the received count
+is above 64; a reply's descriptor passes unchanged. In the cycle in which the
+output unit issues the header row of an event that dropped clusters, the
+counter registers the event's excess, and it adds the excess in the next
+cycle. The configuration block replies 0 for address 0x07, and the counter
+ORs the count, with a registered excess already added, into the value of a
+head descriptor that is a reply to 0x07. The output unit issues rows in the
+order in which they leave, so a read of DROP_COUNT counts exactly the events
+whose packets leave before its reply.
 
 The retire stage captures LINK_ENABLE and the layer map for the event. One
 cycle after the retire the received and kept counts are summed from the
@@ -1603,7 +1627,11 @@ lock,design,bench,mutants``, in about 12 s of simulation together.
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
diff --git a/rtl/evb_drop_counter.sv b/rtl/evb_drop_counter.sv
new file mode 100644
index 0000000..a79ad75
--- /dev/null
+++ b/rtl/evb_drop_counter.sv
@@ -0,0 +1,73 @@
+// DROP_COUNT and the header row's overflow bit, between the event buffer's
+// head descriptor and the output unit.
+module evb_drop_counter (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       header_issue,
+  input  logic [48:0] desc_entry,
+  output logic       head_overflow,
+  output logic [7:0] head_value
+);
+
+  logic       entry_reply;
+  logic [9:0] entry_received;
+  logic [4:0] entry_address;
+  assign entry_reply = desc_entry[48];
+  assign entry_received = desc_entry[34:25];
+  assign entry_address = desc_entry[25:21];
+
+  // OVERFLOW BIT
+  // Bit 24 of an event's descriptor is 0, and the output unit copies it into
+  // the header row's bit 38. An event whose received count is above 64 sets
+  // it here. A reply's descriptor passes unchanged.
+  logic entry_overflow;
+  assign entry_overflow = ~entry_reply & (entry_received > 10'd64);
+  assign head_overflow = desc_entry[24] | entry_overflow;
+
+  // EXCESS OF AN EVENT
+  // In the cycle in which the output unit issues the header row of an event
+  // that dropped clusters, its excess over 64 is registered: the low byte,
+  // and a flag for an excess of 256 or more, which saturates on its own.
+  logic        drop_pending;
+  logic        drop_large;
+  logic [7:0]  drop_excess;
+  logic [9:0]  excess;
+  assign excess = entry_received - 10'd64;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_pending <= 1'b0;
+      drop_large <= 1'b0;
+      drop_excess <= '0;
+    end else begin
+      drop_pending <= header_issue & entry_overflow;
+      drop_large <= excess[9:8] != 2'd0;
+      drop_excess <= excess[7:0];
+    end
+  end
+
+  // SATURATING COUNT
+  // The registered excess is added in the next cycle. A reply row issued in
+  // that cycle reads the sum, so a read of DROP_COUNT counts every event
+  // whose header row was issued before its reply row.
+  logic [8:0]  sum;
+  logic [7:0]  count;
+  logic [7:0]  drop_count;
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
+  // REPLY VALUE
+  // The configuration block replies 0 for DROP_COUNT (0x07), and the count
+  // is ORed into that reply's value as the output unit reads it.
+  logic drop_read;
+  assign drop_read = entry_reply & (entry_address == 5'h07);
+  assign head_value = desc_entry[7:0] | (drop_read ? drop_count : 8'd0);
+
+endmodule
diff --git a/rtl/evb_output.sv b/rtl/evb_output.sv
index c07d043..07137a0 100644
--- a/rtl/evb_output.sv
+++ b/rtl/evb_output.sv
@@ -8,6 +8,7 @@ module evb_output (
   input  logic [3:0]  desc_head_index,
   input  logic [63:0] rd_data,
   input  logic        m_axis_tready,
+  output logic        header_issue,
   output logic        desc_pop,
   output logic        rd_en,
   output logic [7:0]  rd_addr,
@@ -63,6 +64,7 @@ module evb_output (
   assign desc_pop = (issue_header & head_complete) | (issue_row & last_row) | finish_empty;
   assign rd_en = issue_row;
   assign rd_addr = {desc_head_index, row_index};
+  assign header_issue = issue_header;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/tarbes_evb.sv b/rtl/tarbes_evb.sv
index d90d732..41e7d9f 100644
--- a/rtl/tarbes_evb.sv
+++ b/rtl/tarbes_evb.sv
@@ -380,6 +380,7 @@ module tarbes_evb #(
 
   // EVENT BUFFER
   logic        desc_valid;
+  logic [48:0] desc_entry;
   logic [48:0] desc_head;
   logic        desc_head_done;
   logic [3:0]  desc_head_index;
@@ -406,12 +407,30 @@ module tarbes_evb #(
     .desc_space      (desc_space),
     .desc_index      (desc_index),
     .desc_valid      (desc_valid),
-    .desc_head       (desc_head),
+    .desc_head       (desc_entry),
     .desc_head_done  (desc_head_done),
     .desc_head_index (desc_head_index),
     .rd_data         (rd_data)
   );
 
+  // DROP COUNTER
+  // The output unit reads the head descriptor with the header row's overflow
+  // bit and a DROP_COUNT reply's value filled in.
+  logic       header_issue;
+  logic       head_overflow;
+  logic [7:0] head_value;
+
+  evb_drop_counter u_drop_counter (
+    .clk           (core_clk),
+    .rst_n         (core_rst_n_sync),
+    .header_issue  (header_issue),
+    .desc_entry    (desc_entry),
+    .head_overflow (head_overflow),
+    .head_value    (head_value)
+  );
+
+  assign desc_head = {desc_entry[48:25], head_overflow, desc_entry[23:8], head_value};
+
   // STREAM OUTPUT
   evb_output u_output (
     .clk             (core_clk),
@@ -422,6 +441,7 @@ module tarbes_evb #(
     .desc_head_index (desc_head_index),
     .rd_data         (rd_data),
     .m_axis_tready   (m_axis_tready),
+    .header_issue    (header_issue),
     .desc_pop        (desc_pop),
     .rd_en           (rd_en),
     .rd_addr         (rd_addr),
diff --git a/tb/tarbes_evb_tb.sv b/tb/tarbes_evb_tb.sv
index 041ec9e..e931c86 100644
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
