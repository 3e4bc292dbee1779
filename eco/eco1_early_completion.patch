diff --git a/doc/design_review.rst b/doc/design_review.rst
index 9992a13..85424e2 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -48,8 +48,8 @@ SBY file.
        loop only selects by retire and pop.
      - formal/aligner_status.sby, model/evb_pipeline.m, ``+test=errors``
        (lost frame, late frame followed at once by the on-time one, disabled
-       link with traffic), and a link that skips a crossing in the
-       early-completion revision
+       link with traffic), and in the early-completion revision
+       ``+test=errors`` (links that skip one to three crossings)
    * - R4
      - serious
      - Event 9 has left its header row with lane 3 present for 40 clusters.
diff --git a/doc/interface.rst b/doc/interface.rst
index e39a757..a93052b 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -129,9 +129,19 @@ The decoder rules, the frames that are dropped and the marks of truncation
 are those of the specification (section Decoder rules). Crossing numbers may
 arrive in any order. A frame for a crossing that has already been built is
 late and is discarded, and one that is up to 31 crossings ahead waits for
-its event. No signal goes back to the links, so every loss caused by a full
-queue or buffer shows only in the statuses and counts of the header rows and
-in the configuration overflow flag.
+its event. While EARLY_COMPLETE is set, every link must send its crossings
+in increasing order, and it may skip crossings. An event then completes as
+soon as every enabled link has delivered its frame or shows a later
+crossing, and a frame that arrives after a later crossing of its link is
+discarded. At full load and ``HDR_DEPTH`` 4, whatever the phase of each
+link's frames, a link may leave out at most one crossing in a row with
+frames of no cluster, two with one cluster, three with 2 to 52 clusters and
+two with 53 to 63 clusters (specification, Completion rule). A longer gap
+overflows a header queue, so that the overflow guard drops crossings, or
+fills the link buffers, so that frames are truncated. No signal goes back
+to the links, so
+every loss caused by a full queue or buffer shows only in the statuses and
+counts of the header rows and in the configuration overflow flag.
 
 Stream
 ======
@@ -193,8 +203,9 @@ configuration overflow flag.
 - LINK_ENABLE, TIMEOUT and LAYER_MAP0 to LAYER_MAP3 use all 12 bits.
 - A write of 1 to STATUS bit 0 clears it, a write of 0 leaves it. Bits
   [11:1] read 0.
-- EARLY_COMPLETE (0x06), DROP_COUNT (0x07) and addresses 0x09 to 0x1F read 0
-  and ignore writes. Their replies carry value 0 and the write bit as sent.
+- EARLY_COMPLETE (0x06) uses bit 0. Bits [11:1] read 0 and ignore writes.
+- DROP_COUNT (0x07) and addresses 0x09 to 0x1F read 0 and ignore writes.
+  Their replies carry value 0 and the write bit as sent.
 - The registers return to their reset values at a core reset only. A link
   reset alone leaves them. A drop mark held on the link side at a core reset
   survives it and sets STATUS bit 0 at the first access after the reset. A
@@ -253,6 +264,11 @@ follows.
      - The new value takes effect between two retires. Each event uses the
        values at its own retire, so every event packet before the reply was
        built with the old value and every one after with the new.
+   * - a write to EARLY_COMPLETE and the event being built
+     - The new value holds from the cycle after the apply, also for the
+       event being built. An event that waits only on links with an ahead
+       head retires two cycles after the apply that sets the bit, so its
+       packet follows the reply.
    * - a write to TIMEOUT and the running count
      - The new value is compared from the cycle after the apply, also for
        the event being built, without clearing the count. If the count has
diff --git a/doc/specification.rst b/doc/specification.rst
index d3b88db..4dc18ce 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -417,7 +417,8 @@ frames on link 0. Every access gets exactly one reply.
    * - 0x06
      - EARLY_COMPLETE
      - 0
-     - reserved for the early-completion enable, reads 0, writes are ignored
+     - bit 0 lets an ahead head resolve its link as missing (section
+       Completion rule), bits [11:1] read 0
    * - 0x07
      - DROP_COUNT
      - 0
@@ -460,12 +461,39 @@ exactly one packet, in order, until the next SYNC.
 Completion rule
 ---------------
 
-An enabled link is resolved in two cases:
+An enabled link is resolved in three cases:
 
 - Its head is current. The link is then present, or truncated when the
   entry's truncated flag is set.
 - The timeout has run out. The link is then missing, whether it has no head
   or an ahead head.
+- EARLY_COMPLETE is set and its head is ahead. The link is then missing.
+  This case takes one cycle more than the others: once every enabled link
+  is current or ahead, the sequencer registers the timeout as run out, and
+  the retire follows in the next cycle.
+
+Early completion is meant for front ends that never send crossings out of
+order, so a link whose head is ahead has skipped the build crossing and
+will not deliver it. Its ahead head stays through the retire and is used
+when B reaches it. A link with no visible head still waits for the timeout.
+Should a link send a crossing after a later one while EARLY_COMPLETE is
+set, the earlier frame is late once the event has retired and is discarded.
+
+A link that leaves out crossings keeps the first event that it leaves out
+waiting until the header of its next frame is visible, about one frame time
+for each crossing left out, while the other lanes take their frames into
+the room of section Timeout. The links are independent sources: at full
+load each sends a word every other link cycle, but its frames start at its
+own link edge, so the frames of the link that leaves crossings out may fall
+anywhere from 0 to 2(n + 1) - 1 link cycles behind those of the others,
+and the room that is left depends on that phase. At full load and
+``HDR_DEPTH`` 4, whatever the phase of each link's frames, a link may leave
+out at most one crossing in a row with frames of no cluster, two with one
+cluster, three with 2 to 52 clusters and two with 53 to 63 clusters. A
+longer gap overflows a header queue, so that the overflow guard drops
+crossings (section Overflow guard), or fills the link buffers while the
+first event left out waits, so that frames of the other links are
+truncated.
 
 A disabled link is always resolved with status disabled. The sequencer
 retires the event in RUN when every enabled link is resolved and all of the
@@ -1542,8 +1570,9 @@ ECO provisions
 
 The completion rule lives in ``evb_sequencer`` alone, and its statuses
 already cover a link that stays ahead across a retire. The early-completion
-change therefore adds one OR term (a link whose head is ahead is resolved as
-missing) and its enable bit at 0x06. Descriptors carry the received cluster
+change therefore adds one term to the timeout register's input (every
+enabled link current or ahead) and its enable bit at 0x06, and leaves the
+completion loop as it is. Descriptors carry the received cluster
 count, so the overflow change needs no flop per slot for the header row's
 bit 38, and its saturating 8-bit drop counter reads at 0x07. Free sites are
 left beside the sequencer and beside the descriptor and output logic. Each
@@ -1585,12 +1614,21 @@ lock,design,bench,mutants``, in about 12 s of simulation together.
    * - errors
      - bad header parity, short and long frames, the truncation bit, a late
        frame followed at once by the on-time one, frames out of order on one
-       link (crossing s+1 then s), a configuration frame on link 3, a
-       disabled link with traffic, a full link buffer, the single last word
-       of an odd-count frame meeting a full link buffer while an event waits
-       for its timeout, every link disabled during traffic, across a link
-       reset and for a long time, then one link enabled again with no
-       truncation
+       link (crossing s+1 then s), links that skip one to three crossings
+       with EARLY_COMPLETE clear (the event leaves at the timeout) and set
+       (it leaves at the normal latency), skips of crossings 62 and 63
+       resolved by the head of crossing 0, a disabled link with an ahead
+       head while it is set, EARLY_COMPLETE set while an event waits on an
+       ahead head and cleared in traffic before one arrives, a link with no
+       head while it is set, random skips that must drain within one
+       timeout, frames of no cluster at full load with 2% of them left out,
+       never two in a row on a link, while it is set (no crossing lost,
+       queued events two cycles apart), a configuration frame on
+       link 3, a disabled link with traffic, a full link buffer, the single
+       last word of an odd-count frame meeting a full link buffer while an
+       event waits for its timeout, every link disabled during traffic,
+       across a link reset and for a long time, then one link enabled again
+       with no truncation
      - pass
    * - guard
      - header queue overflow under a long stall, with a frame lost before it
diff --git a/formal/aligner_status.sv b/formal/aligner_status.sv
index 05b45cb..5ad17b7 100644
--- a/formal/aligner_status.sv
+++ b/formal/aligner_status.sv
@@ -7,6 +7,7 @@ module aligner_status (
   input  logic [11:0]  link_enable,
   input  logic [11:0]  timeout,
   input  logic [47:0]  layer_map,
+  input  logic         early_complete,
   input  logic         cfg_valid,
   input  logic [25:0]  cfg_reply,
   input  logic         desc_space,
@@ -87,6 +88,7 @@ module aligner_status (
     .link_enable   (link_enable),
     .timeout       (timeout),
     .layer_map     (layer_map),
+    .early_complete (early_complete),
     .cfg_valid     (cfg_valid),
     .cfg_reply     (cfg_reply),
     .desc_space    (desc_space),
diff --git a/rtl/evb_config.sv b/rtl/evb_config.sv
index 9199f14..99b68ac 100644
--- a/rtl/evb_config.sv
+++ b/rtl/evb_config.sv
@@ -19,13 +19,15 @@ module evb_config (
   output logic [25:0] cfg_reply,
   output logic [11:0] link_enable,
   output logic [11:0] timeout,
-  output logic [47:0] layer_map
+  output logic [47:0] layer_map,
+  output logic        early_complete
 );
 
   localparam logic [4:0] ADDR_LINK_ENABLE = 5'h00;
   localparam logic [4:0] ADDR_TIMEOUT     = 5'h01;
   localparam logic [4:0] ADDR_LAYER_MAP0  = 5'h02;
   localparam logic [4:0] ADDR_LAYER_MAP3  = 5'h05;
+  localparam logic [4:0] ADDR_EARLY       = 5'h06;
   localparam logic [4:0] ADDR_STATUS      = 5'h08;
 
   // Registers 0 to 5 in address order
@@ -106,11 +108,22 @@ module evb_config (
       status_overflow <= status_after;
   end
 
+  // EARLY COMPLETION ENABLE
+  logic early_enable;
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n)
+      early_enable <= 1'b0;
+    else if (cfg_apply & access_write & (access_addr == ADDR_EARLY))
+      early_enable <= access_data[0];
+  end
+
   // REPLY
   logic [11:0] value_after;
   always_comb begin
     if (access_addr <= ADDR_LAYER_MAP3)
       value_after = access_write ? access_data : register_value[12*access_addr[2:0] +: 12];
+    else if (access_addr == ADDR_EARLY)
+      value_after = {11'd0, access_write ? access_data[0] : early_enable};
     else if (access_addr == ADDR_STATUS)
       value_after = {11'd0, status_after};
     else
@@ -123,5 +136,6 @@ module evb_config (
   assign link_enable = register_value[12*ADDR_LINK_ENABLE +: 12];
   assign timeout = register_value[12*ADDR_TIMEOUT +: 12];
   assign layer_map = register_value[12*ADDR_LAYER_MAP0 +: 48];
+  assign early_complete = early_enable;
 
 endmodule
diff --git a/rtl/evb_sequencer.sv b/rtl/evb_sequencer.sv
index 5953d82..feb6182 100644
--- a/rtl/evb_sequencer.sv
+++ b/rtl/evb_sequencer.sv
@@ -11,6 +11,7 @@ module evb_sequencer (
   input  logic [11:0] link_enable,
   input  logic [11:0] timeout,
   input  logic [47:0] layer_map,
+  input  logic        early_complete,
   input  logic        cfg_valid,
   input  logic [25:0] cfg_reply,
   input  logic        desc_space,
@@ -35,6 +36,7 @@ module evb_sequencer (
 
   localparam logic [1:0] STATE_LATE    = 2'd1;
   localparam logic [1:0] STATE_CURRENT = 2'd2;
+  localparam logic [1:0] STATE_AHEAD   = 2'd3;
 
   localparam logic [1:0] MODE_SYNC   = 2'd0;
   localparam logic [1:0] MODE_SETTLE = 2'd1;
@@ -50,10 +52,12 @@ module evb_sequencer (
   // LINK STATES
   logic [11:0] head_current;
   logic [11:0] head_late;
+  logic [11:0] head_ahead;
   always_comb begin
     for (int k = 0; k < 12; k++) begin
       head_current[k] = head_state[2*k +: 2] == STATE_CURRENT;
       head_late[k] = head_state[2*k +: 2] == STATE_LATE;
+      head_ahead[k] = head_state[2*k +: 2] == STATE_AHEAD;
     end
   end
 
@@ -162,6 +166,17 @@ module evb_sequencer (
   logic [11:0] count_step;
   assign count_step = (any_head & (timeout_count != 12'hFFF)) ? timeout_count + 12'd1 : timeout_count;
 
+  // EARLY COMPLETION
+  // A head that is ahead means the link skipped the build crossing, but only
+  // when its front end never sends crossings out of order. EARLY_COMPLETE
+  // declares that. Once every enabled link is current or ahead, the timeout
+  // counts as run out from the next cycle, which resolves the ahead links as
+  // missing. The term is registered with the timeout, so that it stays out
+  // of the completion loop. A retire or an apply in the same cycle drops it,
+  // since either changes the states that it was taken from.
+  logic early_ready;
+  assign early_ready = early_complete & ~cfg_apply & (&(~link_enable | head_current | head_ahead));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       timeout_count <= '0;
@@ -171,7 +186,7 @@ module evb_sequencer (
       timeout_expired <= timeout == 12'd0;
     end else begin
       timeout_count <= count_step;
-      timeout_expired <= count_step >= timeout;
+      timeout_expired <= (count_step >= timeout) | early_ready;
     end
   end
 
diff --git a/rtl/tarbes_evb.sv b/rtl/tarbes_evb.sv
index 4792a08..d90d732 100644
--- a/rtl/tarbes_evb.sv
+++ b/rtl/tarbes_evb.sv
@@ -226,6 +226,7 @@ module tarbes_evb #(
   logic [11:0] link_enable;
   logic [11:0] timeout;
   logic [47:0] layer_map;
+  logic        early_complete;
 
   evb_config u_config (
     .link_clk        (link_clk),
@@ -247,7 +248,8 @@ module tarbes_evb #(
     .cfg_reply       (cfg_reply),
     .link_enable     (link_enable),
     .timeout         (timeout),
-    .layer_map       (layer_map)
+    .layer_map       (layer_map),
+    .early_complete  (early_complete)
   );
 
   // ALIGNERS
@@ -314,6 +316,7 @@ module tarbes_evb #(
     .link_enable   (link_enable),
     .timeout       (timeout),
     .layer_map     (layer_map),
+    .early_complete (early_complete),
     .cfg_valid     (cfg_valid),
     .cfg_reply     (cfg_reply),
     .desc_space    (desc_space),
diff --git a/tb/tarbes_evb_tb.sv b/tb/tarbes_evb_tb.sv
index 962188e..041ec9e 100644
--- a/tb/tarbes_evb_tb.sv
+++ b/tb/tarbes_evb_tb.sv
@@ -309,6 +309,7 @@ module tarbes_evb_tb;
   bit [11:0] reg_enable = 12'hFFF;
   bit [11:0] reg_timeout = 12'h400;
   bit [11:0] reg_map[4] = '{12'h210, 12'h543, 12'h876, 12'hBA9};
+  bit reg_early = 1'b0;
   bit status_flag = 1'b0;
   bit sticky_pending = 1'b0;
 
@@ -319,6 +320,7 @@ module tarbes_evb_tb;
     reg_map[1] = 12'h543;
     reg_map[2] = 12'h876;
     reg_map[3] = 12'hBA9;
+    reg_early = 1'b0;
     status_flag = 1'b0;
     sticky_pending = 1'b0;
   endfunction
@@ -328,6 +330,7 @@ module tarbes_evb_tb;
       0: return reg_enable;
       1: return reg_timeout;
       2, 3, 4, 5: return reg_map[address - 2];
+      6: return {11'b0, reg_early};
       8: return {11'b0, status_flag};
       default: return 12'h000;
     endcase
@@ -338,6 +341,7 @@ module tarbes_evb_tb;
       0: reg_enable = data;
       1: reg_timeout = data;
       2, 3, 4, 5: reg_map[address - 2] = data;
+      6: reg_early = data[0];
       8: if (data[0]) status_flag = 1'b0;
       default: ;
     endcase
@@ -382,6 +386,7 @@ module tarbes_evb_tb;
   bit latency_on = 1'b0;
   int truncated_status[12];     // truncated statuses seen per link, matched or not
   int event_packet[int];
+  longint event_edge[int];
   int reply_packet[int];
   longint last_event_edge = 0;
 
@@ -706,6 +711,7 @@ module tarbes_evb_tb;
       end
     end
     event_packet[last_seq] = packets_seen;
+    event_edge[last_seq] = header_edge;
     last_event_edge = header_edge;
   endfunction
 
@@ -1274,6 +1280,7 @@ module tarbes_evb_tb;
     config_wait();
     config_write(0, 12'hFFF);
     config_write(1, 12'h400);
+    config_write(6, 12'h000);
     config_wait();
 
     // traffic under changing layer maps
@@ -1649,6 +1656,8 @@ module tarbes_evb_tb;
       wait_quiet();
     end
 
+    run_early_completion();
+
     // two frames of one crossing on links 1 to 11 while link 0 is late: the
     // first is used, the second is discarded and the next crossing follows
     // without a timeout
@@ -1854,6 +1863,305 @@ module tarbes_evb_tb;
     wait_quiet();
   endtask
 
+  // PART OF THE ERRORS RUN: EARLY COMPLETION
+  localparam int EARLY_TIMEOUT = 400;
+
+  task automatic wait_event(int seq);
+    longint start;
+    start = now_ps();
+    while (!event_edge.exists(seq) && now_ps() - start < 100_000_000) begin
+      core_wait(1);
+    end
+    if (!event_edge.exists(seq)) begin
+      fail($sformatf("event of crossing %0d never left", seq));
+    end
+  endtask
+
+  // Core cycles from the first edge at which the event could be seen
+  // complete to its header row. The event is complete once every other link
+  // has pushed its frame and the skipping link has pushed its later one.
+  function automatic longint event_delay(int seq, bench_frame ahead);
+    longint ready_ps;
+    ready_ps = seq_push_max[seq];
+    if (ahead != null && ahead.t_push_ps > ready_ps) begin
+      ready_ps = ahead.t_push_ps;
+    end
+    return event_edge[seq] - cycle0_edge(ready_ps);
+  endfunction
+
+  function automatic void check_delay(int seq, bench_frame ahead, bit early);
+    longint delay;
+    if (!event_edge.exists(seq)) begin
+      return;
+    end
+    delay = event_delay(seq, ahead);
+    $display("crossing %0d with EARLY_COMPLETE %0d: header row %0d cycles after the crossing was complete", seq,
+             early, delay);
+    if (early && delay > LATENCY_LIMIT) begin
+      fail($sformatf("crossing %0d left %0d cycles after it was complete, expected early completion", seq,
+                     delay));
+    end
+    if (!early && (delay < EARLY_TIMEOUT / 2 || delay > EARLY_TIMEOUT + LATENCY_LIMIT)) begin
+      fail($sformatf("crossing %0d left %0d cycles after it was complete, not at its timeout of %0d", seq,
+                     delay, EARLY_TIMEOUT));
+    end
+  endfunction
+
+  // The link sends crossing seq + skipped in place of the skipped ones, either
+  // before the other links' frames or 40 link cycles after them.
+  task automatic skip_crossings(int link, int skipped, bit ahead_last, bit early);
+    int seq;
+    bench_frame ahead;
+    seq = next_seq;
+    next_seq = seq + skipped + 1;
+    ahead = null;
+    if (!ahead_last) begin
+      align_links(12'hFFF);
+      ahead = send_frame(link, seq + skipped, rand_range(1, 4), KIND_USE);
+      wait_links_idle();
+    end
+    for (int s = seq; s < seq + skipped; s++) begin
+      align_links(12'hFFF);
+      for (int k = 0; k < 12; k++) begin
+        if (k != link) begin
+          void'(send_frame(k, s, rand_range(1, 4), KIND_USE));
+        end
+      end
+      if (ahead_last && s == seq) begin
+        ahead = send_frame(link, seq + skipped, rand_range(1, 4), KIND_USE, -1, 1'b0, 1'b0, 1, 40);
+      end
+      wait_event(s);
+      check_delay(s, ahead, early);
+    end
+    align_links(12'hFFF);
+    for (int k = 0; k < 12; k++) begin
+      if (k != link) begin
+        void'(send_frame(k, seq + skipped, rand_range(1, 4), KIND_USE));
+      end
+    end
+    wait_quiet();
+  endtask
+
+  // Frames of no cluster on every link at full load, and each link leaves
+  // out a crossing with a chance of 2% and stays idle for its two link
+  // cycles. The event then completes once the link's next header is in, and
+  // the complete events queued behind it must retire every other cycle. A
+  // link never leaves out two crossings in a row here, because the event
+  // would then wait for a header two crossings later, longer than the header
+  // queues can hold at this load.
+  task automatic early_completion_load();
+    int first;
+    int skips;
+    int paired;
+    longint bound;
+    bit skipped[int];
+    bit left_out[12];
+    bit left_before[12];
+    config_write(6, 12'h001);
+    settle(4000);
+    first = next_seq;
+    skips = 0;
+    left_out = '{default: 1'b0};
+    for (int i = 0; i < 200; i++) begin
+      left_before = left_out;
+      for (int k = 0; k < 12; k++) begin
+        left_out[k] = i < 199 && !left_before[k] && rand_range(0, 99) < 2;
+        if (left_out[k]) begin
+          skipped[next_seq] = 1'b1;
+          skips = skips + 1;
+          push_idle(k, 2);
+        end else begin
+          void'(send_frame(k, next_seq, 0, KIND_USE));
+        end
+      end
+      next_seq = next_seq + 1;
+      pace(2);
+    end
+    wait_quiet();
+
+    // every crossing left, queued events two cycles apart
+    paired = 0;
+    for (int s = first; s < next_seq; s++) begin
+      if (!event_edge.exists(s)) begin
+        fail($sformatf("early completion at full load: crossing %0d never left", s));
+      end else if (s > first && event_edge.exists(s - 1) && !skipped.exists(s) && !skipped.exists(s - 1)) begin
+        bound = cycle0_edge(seq_push_max[s]) + LATENCY_LIMIT;
+        if (event_edge[s - 1] + 2 >= bound) begin
+          bound = event_edge[s - 1] + 2;
+          paired = paired + 1;
+        end
+        if (event_edge[s] > bound) begin
+          fail($sformatf("crossing %0d left %0d cycles after crossing %0d, although it was complete", s,
+                         event_edge[s] - event_edge[s - 1], s - 1));
+        end
+      end
+    end
+    $display("early completion at full load: %0d crossings, %0d frames left out, %0d events queued behind a retire",
+             next_seq - first, skips, paired);
+    if (paired == 0) begin
+      fail("early completion at full load queued no event behind a retire");
+    end
+    config_write(6, 12'h000);
+    settle(EARLY_TIMEOUT);
+  endtask
+
+  task automatic run_early_completion();
+    int seq;
+    int skips;
+    longint start;
+    bench_frame ahead;
+    bench_access a;
+    settle(EARLY_TIMEOUT);
+
+    // enable clear: a skipped crossing waits for the timeout
+    skip_crossings(8, 1, 1'b0, 1'b0);
+    skip_crossings(2, 1, 1'b1, 1'b0);
+
+    // enable set while event seq waits on the later head of link 8
+    seq = next_seq;
+    next_seq = seq + 2;
+    align_links(12'hFFF);
+    ahead = send_frame(8, seq + 1, 2, KIND_USE);
+    for (int k = 0; k < 12; k++) begin
+      if (k != 8) begin
+        void'(send_frame(k, seq, rand_range(1, 4), KIND_USE));
+      end
+    end
+    a = send_access(1'b1, 6, 12'hFFF, KIND_USE, 0, 1'b0, 1'b0, 1, 30);
+    wait_event(seq);
+    if (!reply_packet.exists(a.tag) || reply_packet[a.tag] > event_packet[seq]) begin
+      fail($sformatf("crossing %0d left before the reply that set EARLY_COMPLETE", seq));
+    end
+    if (event_delay(seq, ahead) >= EARLY_TIMEOUT / 2) begin
+      fail($sformatf("crossing %0d waited for its timeout after EARLY_COMPLETE was set", seq));
+    end
+    align_links(12'hFFF);
+    for (int k = 0; k < 12; k++) begin
+      if (k != 8) begin
+        void'(send_frame(k, seq + 1, rand_range(1, 4), KIND_USE));
+      end
+    end
+    wait_quiet();
+
+    // enable set: one and two skipped crossings, the later head first or last
+    skip_crossings(3, 1, 1'b0, 1'b1);
+    skip_crossings(10, 2, 1'b0, 1'b1);
+    skip_crossings(0, 1, 1'b1, 1'b1);
+    skip_crossings(11, 3, 1'b1, 1'b1);
+
+    // later head across the crossing wrap: crossings 62 and 63 are skipped
+    // and the head of crossing 0 resolves both
+    while (next_seq % 64 != 62) begin
+      random_counts(0, 2);
+      send_crossing(KIND_USE);
+      pace(2);
+    end
+    wait_quiet();
+    skip_crossings(4, 2, 1'b1, 1'b1);
+
+    // a disabled link with an ahead head shows disabled and holds nothing
+    config_write(0, 12'hFDF);
+    config_wait();
+    seq = next_seq;
+    next_seq = seq + 2;
+    align_links(12'hFFF);
+    void'(send_frame(5, seq + 1, 2, KIND_NEVER, -1, 1'b0, 1'b0, 1, 0, 1'b1));
+    ahead = send_frame(9, seq + 1, 2, KIND_USE);
+    wait_links_idle();
+    align_links(12'hFFF);
+    for (int k = 0; k < 12; k++) begin
+      if (k != 5 && k != 9) begin
+        void'(send_frame(k, seq, rand_range(1, 4), KIND_USE));
+      end
+    end
+    wait_event(seq);
+    check_delay(seq, ahead, 1'b1);
+    align_links(12'hFFF);
+    for (int k = 0; k < 12; k++) begin
+      if (k != 5 && k != 9) begin
+        void'(send_frame(k, seq + 1, rand_range(1, 4), KIND_USE));
+      end
+    end
+    wait_quiet();
+    config_write(0, 12'hFFF);
+    config_wait();
+
+    // a link without any head still waits for the timeout
+    seq = next_seq;
+    next_seq = seq + 1;
+    align_links(12'hFFF);
+    for (int k = 0; k < 12; k++) begin
+      if (k != 5) begin
+        void'(send_frame(k, seq, rand_range(1, 4), KIND_USE));
+      end
+    end
+    wait_event(seq);
+    check_delay(seq, null, 1'b0);
+    random_counts(1, 4);
+    send_crossing(KIND_USE);
+    wait_quiet();
+
+    // random skips under the longest timeout, closed by a full crossing; the
+    // stream must drain well within one timeout
+    settle(4095);
+    start = now_ps();
+    skips = 0;
+    for (int i = 0; i < 30; i++) begin
+      random_counts(1, 4);
+      align_links(12'hFFF);
+      for (int k = 0; k < 12; k++) begin
+        if (i < 29 && rand_range(0, 9) == 0) begin
+          skips = skips + 1;
+        end else begin
+          void'(send_frame(k, next_seq, counts[k], KIND_USE));
+        end
+      end
+      next_seq = next_seq + 1;
+      pace(2);
+    end
+    wait_quiet();
+    $display("early completion: %0d frames skipped, traffic drained in %0d ns", skips, (now_ps() - start) / 1000);
+    if (skips == 0 || now_ps() - start > 4095 * core_period_ps) begin
+      fail("random skips with EARLY_COMPLETE set waited for a timeout");
+    end
+
+    // enable cleared by a frame in traffic: link 8's later head comes after
+    // the apply, so the event waits for the timeout again
+    settle(EARLY_TIMEOUT);
+    seq = next_seq;
+    next_seq = seq + 3;
+    random_counts(1, 4);
+    align_links(12'hFFF);
+    for (int k = 0; k < 12; k++) begin
+      void'(send_frame(k, seq, counts[k], KIND_USE));
+    end
+    align_links(12'hFFF);
+    a = send_access(1'b1, 6, 12'h000, KIND_USE);
+    for (int k = 0; k < 12; k++) begin
+      if (k != 8) begin
+        void'(send_frame(k, seq + 1, rand_range(1, 4), KIND_USE));
+      end
+    end
+    ahead = send_frame(8, seq + 2, 2, KIND_USE, -1, 1'b0, 1'b0, 1, 60);
+    wait_event(seq + 1);
+    if (!reply_packet.exists(a.tag) || reply_packet[a.tag] > event_packet[seq + 1]) begin
+      fail($sformatf("crossing %0d left before the reply that cleared EARLY_COMPLETE", seq + 1));
+    end
+    check_delay(seq + 1, ahead, 1'b0);
+    align_links(12'hFFF);
+    for (int k = 0; k < 12; k++) begin
+      if (k != 8) begin
+        void'(send_frame(k, seq + 2, rand_range(1, 4), KIND_USE));
+      end
+    end
+    wait_quiet();
+    early_completion_load();
+
+    // enable clear: base behaviour
+    skip_crossings(6, 1, 1'b1, 1'b0);
+    settle(150);
+  endtask
+
   // RUN: HEADER QUEUE OVERFLOW UNDER A LONG STALL
   task automatic run_guard();
     int seq;
