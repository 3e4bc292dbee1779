// Pointers that cross between the clocks: one header queue and one link buffer with their decoders and the domain bridge.
module pointer_gray #(
  parameter int DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic [31:0] link_data,
  input  logic [1:0]  link_valid,
  input  logic        other_space,
  input  logic        other_overflow,
  input  logic        core_idle,
  input  logic        core_empty,
  input  logic        pop,
  input  logic [15:0] stage_head,
  output logic [1:0]  link_taken,
  output logic [7:0]  queue_write,                // write pointer and its core copy
  output logic [7:0]  queue_write_core,
  output logic        queue_write_ignored,
  output logic [7:0]  queue_read,                 // read pointer and its link copy
  output logic [7:0]  queue_read_link,
  output logic        queue_read_ignored,
  output logic [15:0] buffer_write,               // written pointers, lanes 0 and 1
  output logic [15:0] buffer_write_view,
  output logic [15:0] buffer_write_index,
  output logic        buffer_write_ignored,
  output logic [15:0] buffer_read,                // catch-up pointers, lanes 0 and 1
  output logic [15:0] buffer_read_link,
  output logic        buffer_read_ignored
);

  // RESETS
  logic link_rst_n_sync;
  logic core_rst_n_sync;
  logic both_rst_n;
  logic both_rst_n_link;
  logic both_rst_n_core;

  assign both_rst_n = core_rst_n | link_rst_n;

  evb_reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (1'b0),
    .rst_n_out (link_rst_n_sync)
  );

  evb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n_sync)
  );

  evb_reset_sync u_both_reset_link (
    .clk       (link_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (1'b0),
    .rst_n_out (both_rst_n_link)
  );

  evb_reset_sync u_both_reset_core (
    .clk       (core_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (1'b0),
    .rst_n_out (both_rst_n_core)
  );

  // DOMAIN BRIDGE
  logic       link_run;
  logic       link_clear;
  logic       link_hold;
  logic       core_link_down;
  logic       core_lane_clear;
  logic       core_hold;
  logic [1:0] hq_overflow;

  evb_domain_bridge u_bridge (
    .link_clk        (link_clk),
    .link_rst_n_sync (link_rst_n_sync),
    .both_rst_n_link (both_rst_n_link),
    .link_overflow   ((|hq_overflow) | other_overflow),
    .link_run        (link_run),
    .link_clear      (link_clear),
    .link_hold       (link_hold),
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .both_rst_n_core (both_rst_n_core),
    .core_idle       (core_idle),
    .core_empty      (core_empty),
    .core_link_down  (core_link_down),
    .core_lane_clear (core_lane_clear),
    .core_hold       (core_hold),
    .core_resync     ()
  );

  // DECODERS
  // Lane 1 feeds the header queue; lane 0 only writes the buffer.
  logic [1:0]  wr_valid;
  logic [63:0] wr_data;
  logic [1:0]  buf_space;
  logic [1:0]  push;
  logic        space;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    evb_link_decoder #(
      .LANE (lane + 1)
    ) u_decoder (
      .clk         (link_clk),
      .rst_n       (link_rst_n_sync),
      .link_data   (link_data[16*lane +: 16]),
      .link_valid  (link_valid[lane]),
      .run         (link_run),
      .hq_space    (lane == 1 ? space : other_space),
      .buf_space   (buf_space[lane]),
      .cfg_space   (1'b0),
      .wr_valid    (wr_valid[lane]),
      .wr_data     (wr_data[32*lane +: 32]),
      .hq_push     (push[lane]),
      .hq_entry    (),
      .hq_overflow (hq_overflow[lane]),
      .cfg_push    (),
      .cfg_entry   ()
    );

    assign link_taken[lane] = u_decoder.in_valid;
  end

  // HEADER QUEUE
  logic valid;

  evb_header_queue #(
    .DEPTH (DEPTH),
    .WIDTH (13)
  ) u_queue (
    .wclk        (link_clk),
    .wrst_n      (link_rst_n_sync),
    .wboth_rst_n (both_rst_n_link),
    .push        (push[1]),
    .push_data   (13'd0),
    .space       (space),
    .wclear      (link_clear),
    .whold       (link_hold),
    .rclk        (core_clk),
    .rrst_n      (both_rst_n_core),
    .valid       (valid),
    .data        (),
    .pop         (pop),
    .rclear      (core_link_down),
    .rhold       (core_link_down | core_hold),
    .test_enable (1'b0)
  );

  // LINK BUFFER
  evb_link_buffer #(
    .BUF (0)
  ) u_buffer (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n_sync),
    .both_rst_n_link (both_rst_n_link),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .link_clear      (link_clear),
    .link_hold       (link_hold),
    .buf_space       (buf_space),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .both_rst_n_core (both_rst_n_core),
    .core_lane_clear (core_lane_clear),
    .core_hold       (core_hold),
    .stage_head      (stage_head),
    .fill_valid      (),
    .fill_lane       (),
    .fill_addr       (),
    .fill_data       (),
    .test_enable     (1'b0)
  );

  // OBSERVED POINTERS
  // A receiver ignores its copy while these hold, as the RTL decides: the
  // queue's valid and space, and the buffer's fetch and space logic.
  assign queue_write         = 8'(u_queue.wr_gray);
  assign queue_write_core    = 8'(u_queue.wr_gray_sync);
  assign queue_write_ignored = core_link_down | core_hold | ~both_rst_n_core;
  assign queue_read          = 8'(u_queue.rd_gray);
  assign queue_read_link     = 8'(u_queue.rd_gray_sync);
  assign queue_read_ignored  = link_hold | ~link_rst_n_sync;

  for (genvar lane = 0; lane < 2; lane++) begin : g_buffer
    assign buffer_write[8*lane +: 8]      = u_buffer.write_gray[lane];
    assign buffer_write_view[8*lane +: 8] = u_buffer.written[lane];
    assign buffer_write_index[8*lane +: 8] = u_buffer.write_ptr[lane];
    assign buffer_read[8*lane +: 8]       = u_buffer.read_gray_core[lane];
    assign buffer_read_link[8*lane +: 8]  = u_buffer.read_gray_link[lane];
  end

  assign buffer_write_ignored = core_hold | ~core_rst_n_sync;
  assign buffer_read_ignored  = link_hold | link_clear | ~link_rst_n_sync;

endmodule
