// Gray steps of every pointer that crosses between the clocks, in global time.
module pointer_gray_check (
  input wire        core_clk,
  input wire        link_clk,
  input wire        core_rst_n,
  input wire        link_rst_n,
  input wire        push,
  input wire [1:0]  wr_valid,
  input wire        link_overflow,
  input wire        core_idle,
  input wire        core_empty,
  input wire        pop,
  input wire [15:0] stage_head
);

  wire [7:0]  queue_write;
  wire [7:0]  queue_write_core;
  wire        queue_write_ignored;
  wire [7:0]  queue_read;
  wire [7:0]  queue_read_link;
  wire        queue_read_ignored;
  wire [15:0] buffer_write;
  wire [15:0] buffer_write_view;
  wire [15:0] buffer_write_index;
  wire        buffer_write_ignored;
  wire [15:0] buffer_read;
  wire [15:0] buffer_read_link;
  wire        buffer_read_ignored;
  wire [15:0] buffer_read_index;
  wire [69:0] buffer_write_sync;
  wire [69:0] buffer_read_sync;
  wire [7:0]  queue_write_index;
  wire [7:0]  queue_read_index;
  wire [34:0] queue_write_sync;
  wire [34:0] queue_read_sync;
  wire        core_link_down;
  wire        core_lane_clear;
  wire        core_rst_n_sync;
  wire        core_hold;
  wire        both_rst_n_core;
  wire        link_clear;
  wire        link_hold;
  wire        link_rst_n_sync;
  wire        link_run;
  wire [1:0]  settle;
  wire        both_rst_n_link;
  wire [8:0]  port_a;
  wire        resets_ok;
  wire        codes_ok;

  pointer_gray u_harness (
    .core_clk             (core_clk),
    .link_clk             (link_clk),
    .core_rst_n           (core_rst_n),
    .link_rst_n           (link_rst_n),
    .push                 (push),
    .wr_valid             (wr_valid),
    .link_overflow        (link_overflow),
    .core_idle            (core_idle),
    .core_empty           (core_empty),
    .pop                  (pop),
    .stage_head           (stage_head),
    .queue_write          (queue_write),
    .queue_write_core     (queue_write_core),
    .queue_write_ignored  (queue_write_ignored),
    .queue_read           (queue_read),
    .queue_read_link      (queue_read_link),
    .queue_read_ignored   (queue_read_ignored),
    .buffer_write         (buffer_write),
    .buffer_write_view    (buffer_write_view),
    .buffer_write_index   (buffer_write_index),
    .buffer_write_ignored (buffer_write_ignored),
    .buffer_read          (buffer_read),
    .buffer_read_link     (buffer_read_link),
    .buffer_read_ignored  (buffer_read_ignored),
    .buffer_read_index    (buffer_read_index),
    .buffer_write_sync    (buffer_write_sync),
    .buffer_read_sync     (buffer_read_sync),
    .queue_write_index    (queue_write_index),
    .queue_read_index     (queue_read_index),
    .queue_write_sync     (queue_write_sync),
    .queue_read_sync      (queue_read_sync),
    .core_link_down       (core_link_down),
    .core_lane_clear      (core_lane_clear),
    .core_rst_n_sync      (core_rst_n_sync),
    .core_hold            (core_hold),
    .both_rst_n_core      (both_rst_n_core),
    .link_clear           (link_clear),
    .link_hold            (link_hold),
    .link_rst_n_sync      (link_rst_n_sync),
    .link_run             (link_run),
    .settle               (settle),
    .both_rst_n_link      (both_rst_n_link),
    .port_a               (port_a),
    .resets_ok            (resets_ok),
    .codes_ok             (codes_ok)
  );

  formal_clocks u_clocks (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n)
  );

  // BRIDGE RULES
  // A bridge task asserts them on this harness, and the pointer tasks assume
  // them. The queue pointers take the restart round rules. The core side
  // reads the written pointer of a link buffer one register after its
  // synchronizer, so it must hold one core edge longer. The bridge gives that
  // edge only with the slower link clock (SLOW_LINK), because with free
  // clocks the link side can clear and report done within one core cycle.
  // Both resets together count as a clear. A lone receiver reset needs no
  // rule, because its copy then shows zero, where every clear lands.
`ifdef BRIDGE_ROUND
  `define ROUND_RULE 0
`elsif WATCH_QUEUE_WRITE
  `define ROUND_RULE 1
`elsif WATCH_QUEUE_READ
  `define ROUND_RULE 1
`endif
`ifdef BRIDGE_WRITE
  `define WRITE_RULE 0
`elsif WATCH_BUFFER_WRITE
  `define WRITE_RULE 1
`endif
`ifdef BRIDGE_READ
  `define READ_RULE 0
`elsif WATCH_BUFFER_READ
  `define READ_RULE 1
`endif

`ifdef ROUND_RULE
  wire [1:0] round_write_edges;
  wire [1:0] round_read_edges;
  wire       round_write_clear;
  wire       round_first_clear;
  wire       round_cleared_in_down;
  wire       round_quiet;

  formal_round_rules #(
    .RULE (`ROUND_RULE)
  ) u_round_rules (
    .core_clk            (core_clk),
    .link_clk            (link_clk),
    .core_rst_n          (core_rst_n),
    .link_rst_n          (link_rst_n),
    .core_link_down      (core_link_down),
    .core_held           (queue_write_ignored),
    .core_copy_rst_n     (both_rst_n_core),
    .link_clear          (link_clear),
    .link_held           (queue_read_ignored),
    .link_rst_n_sync     (link_rst_n_sync),
    .link_run            (link_run),
    .settle              (settle),
    .write_edges         (round_write_edges),
    .read_edges          (round_read_edges),
    .write_clear         (round_write_clear),
    .first_clear         (round_first_clear),
    .cleared_in_down     (round_cleared_in_down),
    .waiting             (),
    .quiet               (round_quiet),
    .window              (),
    .cleared_since_close ()
  );
`endif

`ifdef WRITE_RULE
  wire [2:0] write_edges;

  formal_clear_rule #(
    .RULE  (`WRITE_RULE),
    .EDGES (4)
  ) u_write_rule (
    .sender_clk   (link_clk),
    .receiver_clk (core_clk),
    .clear        (link_clear),
    .copy_rst_n   (core_rst_n | link_rst_n),
    .ignored      (buffer_write_ignored),
    .edges        (write_edges)
  );
`endif

`ifdef READ_RULE
  wire [2:0] read_edges;

  formal_clear_rule #(
    .RULE  (`READ_RULE),
    .EDGES (3)
  ) u_read_rule (
    .sender_clk   (core_clk),
    .receiver_clk (link_clk),
    .clear        (core_lane_clear),
    .copy_rst_n   (core_rst_n | link_rst_n),
    .ignored      (buffer_read_ignored),
    .edges        (read_edges)
  );
`endif

  // POINTERS
  // One pointer kind per run, chosen by a define, keeps each proof small.
  // The queue pointers count over 8 values at DEPTH 4 and the buffer
  // pointers over 256.
`ifdef WATCH_QUEUE_WRITE
  `define WATCH
  `define LANES 1
  `define COUNT_MASK 8'd7
`elsif WATCH_QUEUE_READ
  `define WATCH
  `define LANES 1
  `define COUNT_MASK 8'd7
`elsif WATCH_BUFFER_WRITE
  `define WATCH
  `define LANES 2
  `define COUNT_MASK 8'd255
`elsif WATCH_BUFFER_READ
  `define WATCH
  `define LANES 2
  `define COUNT_MASK 8'd255
`endif

`ifdef WATCH
  function [7:0] from_gray;
    input [7:0] gray;
    integer b;
    begin
      from_gray[7] = gray[7];
      for (b = 6; b >= 0; b = b - 1)
        from_gray[b] = from_gray[b+1] ^ gray[b];
    end
  endfunction

  reg core_clk_past = 1'b1;
  reg link_clk_past = 1'b1;
  reg core_lane_clear_past = 1'b0;
  reg link_clear_past = 1'b0;

  always @($global_clock) begin
    core_clk_past        <= core_clk;
    link_clk_past        <= link_clk;
    core_lane_clear_past <= core_lane_clear;
    link_clear_past      <= link_clear;
  end

  wire core_rise  = core_clk && !core_clk_past;
  wire link_rise  = link_clk && !link_clk_past;
  wire both_reset = !core_rst_n && !link_rst_n;

`ifndef PROPERTY_ONLY
  always @* begin
    assert (resets_ok);
    assert (codes_ok);
`ifdef WATCH_BUFFER_WRITE
    assert (write_edges <= 3'd4);
`elsif WATCH_BUFFER_READ
    assert (read_edges <= 3'd3);
`endif
  end
`endif

`ifdef WATCH_BUFFER_WRITE
  // SRAM PORT A
  // The SRAM takes its enable and address at a link edge, so they may change
  // only at one, unless the port stays disabled or the reset of both domains
  // clears the link side.
  reg [8:0] port_a_past = 9'd0;

  always @($global_clock) begin
    port_a_past <= port_a;
  end

  always @* begin
    assert (link_rise || !both_rst_n_link || port_a == port_a_past || !(port_a[8] || port_a_past[8]));
  end
`endif

  genvar lane;
  generate
    for (lane = 0; lane < `LANES; lane = lane + 1) begin : g_lane
      wire [34:0] bus;
      wire [7:0]  count;
      wire [1:0]  edges;
      wire        cleared;
      wire [7:0]  pointer;
      wire [7:0]  view;
      wire [7:0]  target;
      wire        ignored;
      wire [7:0]  probe;
      wire        held;
      wire [7:0]  pointer_past;
      wire        started;

`ifdef WATCH_QUEUE_WRITE
      assign bus     = queue_write_sync;
      assign count   = queue_write_index;
      assign edges   = round_write_edges;
      assign cleared = both_reset || round_write_clear;
      assign pointer = queue_write;
      assign view    = queue_write_core;
      assign target  = queue_write;
      assign ignored = queue_write_ignored;
`elsif WATCH_QUEUE_READ
      assign bus     = queue_read_sync;
      assign count   = queue_read_index;
      assign edges   = round_read_edges;
      assign cleared = both_reset || round_first_clear;
      assign pointer = queue_read;
      assign view    = queue_read_link;
      assign target  = queue_read;
      assign ignored = queue_read_ignored;
`elsif WATCH_BUFFER_WRITE
      assign bus     = buffer_write_sync[35*lane +: 35];
      assign count   = buffer_write_index[8*lane +: 8];
      assign edges   = (write_edges > 3'd3) ? 2'd3 : write_edges[1:0];
      assign cleared = both_reset || (link_rise && link_clear_past);
      assign pointer = buffer_write[8*lane +: 8];
      assign view    = buffer_write_view[8*lane +: 8];
      assign target  = count;
      assign ignored = buffer_write_ignored;
`else
      assign bus     = buffer_read_sync[35*lane +: 35];
      assign count   = buffer_read_index[8*lane +: 8];
      assign edges   = read_edges[1:0];
      assign cleared = both_reset || (core_rise && core_lane_clear_past);
      assign pointer = buffer_read[8*lane +: 8];
      assign view    = buffer_read_link[8*lane +: 8];
      assign target  = pointer;
      assign ignored = buffer_read_ignored;
`endif

      formal_gray_watch u_watch (
        .pointer      (pointer),
        .view         (view),
        .target       (target),
        .ignored      (ignored),
        .probe        (probe),
        .held         (held),
        .pointer_past (pointer_past),
        .started      (started)
      );

`ifndef PROPERTY_ONLY
      // INVARIANTS
      // With these the watch is inductive: every stage that the receiver can
      // still see holds a value that the pointer took since its last jump.
      // Stages are compared in the target's coding, the count for the
      // written copy of a buffer write pointer and the Gray code otherwise.
      wire       sync_rst_n = bus[34];
      wire       rising     = bus[33];
      wire       changed    = bus[32];
`ifdef WATCH_BUFFER_WRITE
      wire [7:0] before     = from_gray(bus[31:24]);
      wire [7:0] last       = from_gray(bus[23:16]);
      wire [7:0] stage1     = from_gray(bus[15:8]);
      wire [7:0] stage2     = from_gray(bus[7:0]);
`else
      wire [7:0] before     = bus[31:24];
      wire [7:0] last       = bus[23:16];
      wire [7:0] stage1     = bus[15:8];
      wire [7:0] stage2     = bus[7:0];
`endif
      wire [7:0] seen       = !sync_rst_n ? 8'd0 : rising ? stage1 : stage2;
      wire [7:0] last_count = from_gray(bus[23:16]);
      wire [7:0] next_count = (last_count + 8'd1) & `COUNT_MASK;
      wire       jump       = cleared || (count != last_count && count != next_count);

      wire last_tag;
      wire before_tag;
      wire stage1_tag;
      wire stage2_tag;
      wire seen_tag;
      wire tags_ok;

      formal_sync_tags #(
        .RESET_CLEAN (1)
      ) u_tags (
        .rst_n      (sync_rst_n),
        .rising     (rising),
        .changed    (changed),
        .moved      (count != last_count),
        .jump       (jump),
        .edges      (edges),
        .last_tag   (last_tag),
        .before_tag (before_tag),
        .stage1_tag (stage1_tag),
        .stage2_tag (stage2_tag),
        .view_tag   (seen_tag),
        .tags_ok    (tags_ok)
      );

`ifdef WATCH_BUFFER_WRITE
      // The core copy of the count is a register behind the synchronizer,
      // loaded at every core edge and cleared by a core reset or a lane clear.
      reg  seen_tag_past = 1'b0;
      reg  view_hold = 1'b0;
      wire view_tag = !core_rst_n_sync || (core_rise && core_lane_clear_past) ||
                      (!jump && (core_rise ? seen_tag_past : view_hold));

      always @($global_clock) begin
        seen_tag_past <= seen_tag;
        view_hold     <= view_tag;
      end

      wire view_ok = (write_edges < 3'd4 || view_tag) && (!view_tag || view != probe || held);
`else
      wire view_ok = 1'b1;
`endif

      // Every clear lands on zero, so zero is always a held value.
      wire held_ok = (probe != 8'd0 || held) &&
                     (!last_tag || last != probe || held) &&
                     (!(changed && before_tag) || before != probe || held) &&
                     (!stage1_tag || stage1 != probe || held) &&
                     (!stage2_tag || stage2 != probe || held) &&
                     (!seen_tag || seen != probe || held);

      // Stages hold codes of the pointer's width, and the read pointer of the
      // queue stays clear from a round's first clear until the core side
      // takes entries again.
      wire range_ok = ((bus[31:24] | bus[23:16] | bus[15:8] | bus[7:0]) & ~`COUNT_MASK) == 8'd0;
`ifdef WATCH_QUEUE_READ
      wire down_ok = !(round_cleared_in_down || round_quiet) || count == 8'd0;
`else
      wire down_ok = 1'b1;
`endif

      wire step_ok = (!(changed && before_tag && last_tag) ||
                      ((from_gray(bus[31:24]) + 8'd1) & `COUNT_MASK) == last_count) &&
                     (started ? pointer_past == bus[23:16] : both_reset);

      always @* begin
        assert (tags_ok);
        assert (held_ok);
        assert (step_ok);
        assert (view_ok);
        assert (range_ok);
        assert (down_ok);
      end
`endif
    end
  endgenerate
`endif

endmodule
