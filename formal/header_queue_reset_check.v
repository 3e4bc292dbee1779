// Scoreboard on the popped header queue entries, in global time.
module header_queue_reset_check (
  input wire        core_clk,
  input wire        link_clk,
  input wire        core_rst_n,
  input wire        link_rst_n,
  input wire [15:0] link_data,
  input wire        link_valid,
  input wire        buf_space,
  input wire        other_overflow,
  input wire        core_idle,
  input wire        core_empty,
  input wire        pop,
  input wire        choose
);

  localparam STATES = 2 * `DEPTH;

  wire                push;
  wire                link_taken;
  wire                valid;
  wire [2:0]          data;
  wire [3*`DEPTH-1:0] stored;
  wire                core_held;
  wire                core_link_down;
  wire                link_held;
  wire                link_clear;
  wire                link_rst_n_sync;
  wire                link_run;
  wire [1:0]          settle;
  wire [7:0]          write_index;
  wire [7:0]          read_index;
  wire [2:0]          admitted;
  wire [34:0]         write_sync;
  wire [34:0]         read_sync;
  wire                both_rst_n_link;
  wire [`DEPTH-1:0]   entry_enable;
  wire                resets_ok;
  wire                codes_ok;
  wire [2:0]          push_tag;

  header_queue_reset u_harness (
    .core_clk        (core_clk),
    .link_clk        (link_clk),
    .core_rst_n      (core_rst_n),
    .link_rst_n      (link_rst_n),
    .link_data       (link_data),
    .link_valid      (link_valid),
    .buf_space       (buf_space),
    .other_overflow  (other_overflow),
    .core_idle       (core_idle),
    .core_empty      (core_empty),
    .pop             (pop),
    .push_tag        (push_tag),
    .push            (push),
    .link_taken      (link_taken),
    .valid           (valid),
    .data            (data),
    .stored          (stored),
    .core_held       (core_held),
    .core_link_down  (core_link_down),
    .link_held       (link_held),
    .link_clear      (link_clear),
    .link_rst_n_sync (link_rst_n_sync),
    .link_run        (link_run),
    .settle          (settle),
    .write_index     (write_index),
    .read_index      (read_index),
    .admitted        (admitted),
    .write_sync      (write_sync),
    .read_sync       (read_sync),
    .both_rst_n_link (both_rst_n_link),
    .entry_enable    (entry_enable),
    .resets_ok       (resets_ok),
    .codes_ok        (codes_ok)
  );

  formal_clocks u_clocks (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n)
  );

  // START AND INTERFACE RULES
  // Every entry starts without the pushed bit, and a link word comes at most
  // every other link cycle.
  initial assume (stored == 0);

  always @* begin
    if (link_taken)
      assume (!link_valid);
  end

  // Crossing, count above one and cluster payload bits only widen the state
  always @* begin
    assume (link_data[13:3] == 11'd0);
  end

  // BRIDGE RULES
  // The bridge task asserts them on this harness, and every other task
  // assumes them.
  wire [1:0] write_edges;
  wire [1:0] read_edges;
  wire       write_clear;
  wire       first_clear;
  wire       cleared_in_down;
  wire       waiting;
  wire       quiet;
  wire       window;
  wire       cleared_since_close;

`ifdef BRIDGE_RULES
  localparam RULE = 0;
`else
  localparam RULE = 1;
`endif

  formal_round_rules #(
    .RULE (RULE)
  ) u_rules (
    .core_clk            (core_clk),
    .link_clk            (link_clk),
    .core_rst_n          (core_rst_n),
    .link_rst_n          (link_rst_n),
    .core_link_down      (core_link_down),
    .core_held           (core_held),
    .core_copy_rst_n     (write_sync[34]),
    .link_clear          (link_clear),
    .link_held           (link_held),
    .link_rst_n_sync     (link_rst_n_sync),
    .link_run            (link_run),
    .settle              (settle),
    .write_edges         (write_edges),
    .read_edges          (read_edges),
    .write_clear         (write_clear),
    .first_clear         (first_clear),
    .cleared_in_down     (cleared_in_down),
    .waiting             (waiting),
    .quiet               (quiet),
    .window              (window),
    .cleared_since_close (cleared_since_close)
  );

  // EDGES
  reg       core_clk_past = 1'b1;
  reg       link_clk_past = 1'b1;
  reg       push_past = 1'b0;
  reg       valid_past = 1'b0;
  reg       pop_past = 1'b0;
  reg       window_past = 1'b1;
  reg [2:0] data_past = 3'd0;
  reg [2:0] tag_past = 3'd0;

  always @($global_clock) begin
    core_clk_past <= core_clk;
    link_clk_past <= link_clk;
    push_past     <= push;
    valid_past    <= valid;
    pop_past      <= pop;
    window_past   <= window;
    data_past     <= data;
    tag_past      <= push_tag;
  end

  wire push_event = link_clk && !link_clk_past && push_past;
  wire pop_event  = core_clk && !core_clk_past && valid_past && pop_past;

  // WATCHED PAIR
  // Every entry is pushed with bit 2 set. One push chosen freely carries
  // bit 1 (entry A) and the push right after it carries bit 0 (entry B), so
  // each pair of successive pushes is checked in some trace.
  reg [1:0] pushed = 2'd0;                      // 0 before A, 1 after A, 2 after B
  reg       stale = 1'b0;                       // a reset came at or after A's push
  reg       after_a = 1'b0;                     // last pop was A, no hold since

  wire in_reset = !core_rst_n || !link_rst_n;
  wire a_pushed = pushed != 2'd0 || (push_event && tag_past[1]);

  assign push_tag = {1'b1, pushed == 2'd0 && choose, pushed == 2'd1};

  always @($global_clock) begin
    if (push_event && tag_past[1])
      pushed <= 2'd1;
    if (push_event && tag_past[0])
      pushed <= 2'd2;
    stale <= stale | (in_reset && a_pushed);
    if (core_held)
      after_a <= 1'b0;
    else if (pop_event)
      after_a <= data_past[1];
  end

  // PROPERTY
  // Until the core side goes down after a reset it may still pop entries
  // pushed before that reset, as its head buffers drop them later (window).
  // A pop is judged by the window before its edge.
  wire pushed_ok = data_past[2];
  wire fresh_ok  = !(data_past[1] && stale && !window_past);
  wire order_ok  = !after_a || data_past[0];
  wire pop_ok    = !pop_event || (pushed_ok && fresh_ok && order_ok);

`ifdef BRIDGE_RULES
`elsif PROPERTY_ONLY
  always @* begin
    assert (pop_ok);
  end
`else
  // POINTER ARITHMETIC
  // Indices run over 2 x DEPTH states, and distance counts the steps from one
  // index forward to another.
  function [7:0] to_index;
    input [7:0] gray;
    reg   [7:0] value;
    integer b;
    begin
      value = 8'd0;
      value[`PW-1] = gray[`PW-1];
      for (b = `PW - 2; b >= 0; b = b - 1)
        value[b] = value[b+1] ^ gray[b];
      to_index = (value < `DEPTH) ? value : value - ((1 << `PW) - STATES);
    end
  endfunction

  function [7:0] distance;
    input [7:0] from;
    input [7:0] to;
    begin
      distance = (to >= from) ? to - from : to + STATES - from;
    end
  endfunction

  function [7:0] next_index;
    input [7:0] index;
    begin
      next_index = (index == STATES - 1) ? 8'd0 : index + 8'd1;
    end
  endfunction

  // SYNCHRONIZER STAGES
  wire [7:0] wr = write_index;
  wire [7:0] rd = read_index;

  wire       w_reset   = !write_sync[34];
  wire       w_rising  = write_sync[33];
  wire       w_changed = write_sync[32];
  wire [7:0] w_before  = to_index(write_sync[31:24]);
  wire [7:0] w_last    = to_index(write_sync[23:16]);
  wire [7:0] w_stage1  = to_index(write_sync[15:8]);
  wire [7:0] w_stage2  = to_index(write_sync[7:0]);
  wire [7:0] w_view    = w_reset ? 8'd0 : w_rising ? w_stage1 : w_stage2;

  wire       r_reset   = !read_sync[34];
  wire       r_rising  = read_sync[33];
  wire       r_changed = read_sync[32];
  wire [7:0] r_before  = to_index(read_sync[31:24]);
  wire [7:0] r_last    = to_index(read_sync[23:16]);
  wire [7:0] r_stage1  = to_index(read_sync[15:8]);
  wire [7:0] r_stage2  = to_index(read_sync[7:0]);
  wire [7:0] r_view    = r_reset ? 8'd0 : r_rising ? r_stage1 : r_stage2;

  // A clear or both resets start a new epoch of a pointer, even where the
  // cleared value happens to be the next one. The synchronizer's last stage
  // holds the pointer from the step before.
  wire both_reset = !core_rst_n && !link_rst_n;
  wire write_jump = both_reset || write_clear || (wr != w_last && wr != next_index(w_last));
  wire read_jump  = both_reset || first_clear || (rd != r_last && rd != next_index(r_last));

  wire w_last_tag;
  wire w_before_tag;
  wire w_stage1_tag;
  wire w_stage2_tag;
  wire w_view_tag;
  wire w_tags_ok;
  wire r_last_tag;
  wire r_before_tag;
  wire r_stage1_tag;
  wire r_stage2_tag;
  wire r_view_tag;
  wire r_tags_ok;

  formal_sync_tags u_write_tags (
    .rst_n      (!w_reset),
    .rising     (w_rising),
    .changed    (w_changed),
    .moved      (wr != w_last),
    .jump       (write_jump),
    .edges      (write_edges),
    .last_tag   (w_last_tag),
    .before_tag (w_before_tag),
    .stage1_tag (w_stage1_tag),
    .stage2_tag (w_stage2_tag),
    .view_tag   (w_view_tag),
    .tags_ok    (w_tags_ok)
  );

  formal_sync_tags u_read_tags (
    .rst_n      (!r_reset),
    .rising     (r_rising),
    .changed    (r_changed),
    .moved      (rd != r_last),
    .jump       (read_jump),
    .edges      (read_edges),
    .last_tag   (r_last_tag),
    .before_tag (r_before_tag),
    .stage1_tag (r_stage1_tag),
    .stage2_tag (r_stage2_tag),
    .view_tag   (r_view_tag),
    .tags_ok    (r_tags_ok)
  );

  // WATCHED PAIR IN THE QUEUE
  // Where A and B sit while they are queued in the present epoch, with the
  // push of this step included in a_in, b_in, a_at and b_at
  reg  [7:0] a_index = 8'd0;
  reg  [7:0] b_index = 8'd0;
  reg        a_queued = 1'b0;
  reg        b_queued = 1'b0;
  reg        a_epoch = 1'b0;                    // A was pushed in the present epoch

  wire       push_a = push_event && tag_past[1] && !write_jump;
  wire       push_b = push_event && tag_past[0] && !write_jump;
  wire       a_now  = a_queued && !write_jump && !(pop_event && r_last == a_index);
  wire       b_now  = b_queued && !write_jump && !(pop_event && r_last == b_index);
  wire       a_in   = a_now || push_a;
  wire       b_in   = b_now || push_b;
  wire [7:0] a_at   = push_a ? w_last : a_index;
  wire [7:0] b_at   = push_b ? w_last : b_index;

  always @($global_clock) begin
    if (push_event && tag_past[1])
      a_index <= w_last;
    if (push_event && tag_past[0])
      b_index <= w_last;
    a_queued <= a_in;
    b_queued <= b_in;
    a_epoch  <= (a_epoch && !write_jump) || push_a;
  end

  // INVARIANTS
  // With these the property is inductive. The range conditions hold outside
  // the part of a round between its two clears (waiting).
  wire [7:0] reserved = admitted[2] + admitted[1] + admitted[0];

  // core copy of the write pointer: stage2 <= stage1 <= before <= last <= write,
  // within DEPTH of the write pointer with the admitted pushes
  wire w_order_ok =
    (!w_view_tag || distance(w_view, wr) + reserved <= `DEPTH) &&
    (!w_stage2_tag || distance(w_stage2, wr) + reserved <= `DEPTH) &&
    (!w_stage1_tag || distance(w_stage1, wr) + reserved <= `DEPTH) &&
    (!w_last_tag || wr == w_last || wr == next_index(w_last)) &&
    (!(w_changed && w_before_tag && w_last_tag) || next_index(w_before) == w_last) &&
    (!(w_stage2_tag && w_stage1_tag) || distance(w_stage2, wr) >= distance(w_stage1, wr)) &&
    (!(w_stage1_tag && w_last_tag) || distance(w_stage1, wr) >= distance(w_last, wr)) &&
    (!(w_changed && w_stage1_tag && w_before_tag) || distance(w_stage1, wr) >= distance(w_before, wr));

  // and none of them behind the read pointer
  wire w_range_ok =
    (!w_view_tag || distance(rd, w_view) <= distance(rd, wr)) &&
    (!w_stage2_tag || distance(rd, w_stage2) <= distance(rd, wr)) &&
    (!w_stage1_tag || distance(rd, w_stage1) <= distance(rd, wr)) &&
    (!w_last_tag || distance(rd, w_last) <= distance(rd, wr)) &&
    (!(w_changed && w_before_tag) || distance(rd, w_before) <= distance(rd, wr));

  // link copy of the read pointer: stage2 <= stage1 <= before <= last <= read <= write
  wire r_order_ok =
    (!r_view_tag || (distance(r_view, rd) <= distance(r_view, wr) && distance(r_view, rd) <= `DEPTH)) &&
    (!r_stage2_tag || (distance(r_stage2, rd) <= distance(r_stage2, wr) && distance(r_stage2, rd) <= `DEPTH)) &&
    (!r_stage1_tag || (distance(r_stage1, rd) <= distance(r_stage1, wr) && distance(r_stage1, rd) <= `DEPTH)) &&
    (!r_last_tag || rd == r_last || rd == next_index(r_last)) &&
    (!(r_changed && r_before_tag) || (distance(r_before, rd) <= distance(r_before, wr) && distance(r_before, rd) <= `DEPTH)) &&
    (!(r_changed && r_before_tag && r_last_tag) || next_index(r_before) == r_last) &&
    (!(r_stage2_tag && r_stage1_tag) || distance(r_stage2, rd) >= distance(r_stage1, rd)) &&
    (!(r_stage1_tag && r_last_tag) || distance(r_stage1, rd) >= distance(r_last, rd)) &&
    (!(r_changed && r_stage1_tag && r_before_tag) || distance(r_stage1, rd) >= distance(r_before, rd));

  // while the read pointer stays clear after a round's first clear
  wire r_quiet_ok = !quiet ||
    ((!r_view_tag || r_view == 8'd0) && (!r_stage2_tag || r_stage2 == 8'd0) &&
     (!r_stage1_tag || r_stage1 == 8'd0) && (!r_last_tag || r_last == 8'd0) &&
     (!(r_changed && r_before_tag) || r_before == 8'd0));

  // and the write pointer with the admitted pushes no more than DEPTH ahead
  wire r_range_ok =
    (!r_view_tag || distance(r_view, wr) + reserved <= `DEPTH) &&
    (!r_stage2_tag || distance(r_stage2, wr) + reserved <= `DEPTH) &&
    (!r_stage1_tag || distance(r_stage1, wr) + reserved <= `DEPTH) &&
    (!r_last_tag || distance(r_last, wr) + reserved <= `DEPTH) &&
    (!(r_changed && r_before_tag) || distance(r_before, wr) + reserved <= `DEPTH);

  wire occupancy_ok = distance(rd, wr) + reserved <= `DEPTH;

  // the read pointer stays clear from a round's first clear until the core
  // side takes entries again
  wire down_ok = ((!cleared_in_down && !quiet) || rd == 8'd0) && (!waiting || quiet);

  // a stopped decoder has pushed its last frame after three link cycles
  wire settle_ok = link_run || ((settle < 2'd1 || !admitted[2]) &&
                                (settle < 2'd2 || !admitted[1]) &&
                                (settle < 2'd3 || !admitted[0]));

  // entries between the pointers: pushed, and A and B exactly where they went
  wire [`DEPTH-1:0] slot_ok;

  genvar k;
  generate
    for (k = 0; k < `DEPTH; k = k + 1) begin : g_slot
      wire [7:0] low     = k;
      wire [7:0] high    = k + `DEPTH;
      wire       in_low  = distance(rd, low) < distance(rd, wr);
      wire       in_high = distance(rd, high) < distance(rd, wr);
      wire [7:0] index   = in_low ? low : high;
      wire [2:0] entry   = stored[3*k +: 3];

      assign slot_ok[k] = !(in_low || in_high) ||
                          (entry[2] &&
                           entry[1] == (a_in && index == a_at) &&
                           entry[0] == (b_in && index == b_at));
    end
  endgenerate

  wire pair_ok =
    a_index < STATES && b_index < STATES && pushed != 2'd3 &&
    (!(stale || a_queued) || pushed != 2'd0) &&
    (!b_queued || pushed == 2'd2) &&
    (!a_queued || a_epoch) &&
    (!after_a || core_held || a_epoch) &&
    (waiting || !a_now || distance(rd, a_index) < distance(rd, wr)) &&
    (waiting || !b_now || distance(rd, b_index) < distance(rd, wr)) &&
    (!(a_now && pushed == 2'd2) || b_now) &&
    (!(a_epoch && !write_jump && pushed == 2'd1 && !push_event) || wr == next_index(a_index)) &&
    (!(b_queued && a_epoch) || b_index == next_index(a_index)) &&
    (!after_a || pop_event || core_held ||
     (rd == next_index(a_index) && ((b_in && rd == b_at) || (pushed == 2'd1 && !push_event && wr == rd)))) &&
    (!(a_now && cleared_since_close) || !stale);

  // ENTRY CLOCK GATES
  // A gate's latch takes its enable before a link edge, so the enable may
  // change only at one, unless the reset of both domains clears the link side.
  reg [`DEPTH-1:0] entry_enable_past = 0;

  always @($global_clock) begin
    entry_enable_past <= entry_enable;
  end

  wire gates_ok = (link_clk && !link_clk_past) || !both_rst_n_link || entry_enable == entry_enable_past;

  always @* begin
    assert (pop_ok);
    assert (resets_ok);
    assert (codes_ok);
    assert (gates_ok);
    assert (w_tags_ok);
    assert (r_tags_ok);
    assert (w_order_ok);
    assert (r_order_ok);
    assert (r_quiet_ok);
    assert (down_ok);
    assert (settle_ok);
    assert (pair_ok);
    assert (waiting || w_range_ok);
    assert (waiting || r_range_ok);
    assert (waiting || occupancy_ok);
    assert (waiting || (&slot_ok));
  end
`endif

endmodule
