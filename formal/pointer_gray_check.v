// Gray steps of every pointer that crosses between the clocks, in global time.
module pointer_gray_check (
  input wire        core_clk,
  input wire        link_clk,
  input wire        core_rst_n,
  input wire        link_rst_n,
  input wire [31:0] link_data,
  input wire [1:0]  link_valid,
  input wire        other_space,
  input wire        other_overflow,
  input wire        core_idle,
  input wire        core_empty,
  input wire        pop,
  input wire [15:0] stage_head
);

  wire [1:0]  link_taken;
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

  pointer_gray u_harness (
    .core_clk             (core_clk),
    .link_clk             (link_clk),
    .core_rst_n           (core_rst_n),
    .link_rst_n           (link_rst_n),
    .link_data            (link_data),
    .link_valid           (link_valid),
    .other_space          (other_space),
    .other_overflow       (other_overflow),
    .core_idle            (core_idle),
    .core_empty           (core_empty),
    .pop                  (pop),
    .stage_head           (stage_head),
    .link_taken           (link_taken),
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
    .buffer_read_ignored  (buffer_read_ignored)
  );

  formal_clocks u_clocks (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n)
  );

  // A link word at most every other link cycle
  always @* begin
    if (link_taken[0])
      assume (!link_valid[0]);
    if (link_taken[1])
      assume (!link_valid[1]);
  end

  // Crossing, count above one and cluster payload bits only widen the state
  always @* begin
    assume (link_data[13:3] == 11'd0 && link_data[29:19] == 11'd0);
  end

  // POINTERS
  // One pointer kind per run, chosen by a define, keeps each proof small.
`ifdef WATCH_QUEUE_WRITE
  formal_gray_watch u_queue_write (
    .pointer (queue_write),
    .view    (queue_write_core),
    .target  (queue_write),
    .ignored (queue_write_ignored)
  );
`endif

`ifdef WATCH_QUEUE_READ
  formal_gray_watch u_queue_read (
    .pointer (queue_read),
    .view    (queue_read_link),
    .target  (queue_read),
    .ignored (queue_read_ignored)
  );
`endif

  genvar lane;
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
`ifdef WATCH_BUFFER_WRITE
      formal_gray_watch u_buffer_write (
        .pointer (buffer_write[8*lane +: 8]),
        .view    (buffer_write_view[8*lane +: 8]),
        .target  (buffer_write_index[8*lane +: 8]),
        .ignored (buffer_write_ignored)
      );
`endif

`ifdef WATCH_BUFFER_READ
      formal_gray_watch u_buffer_read (
        .pointer (buffer_read[8*lane +: 8]),
        .view    (buffer_read_link[8*lane +: 8]),
        .target  (buffer_read[8*lane +: 8]),
        .ignored (buffer_read_ignored)
      );
`endif
    end
  endgenerate

endmodule
