// Pointers that cross between the clocks: one header queue and one link buffer with the domain bridge.
module pointer_gray #(
  parameter int DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic        push,
  input  logic [1:0]  wr_valid,
  input  logic        link_overflow,
  input  logic        core_idle,
  input  logic        core_empty,
  input  logic        pop,
  input  logic [15:0] stage_head,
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
  output logic        buffer_read_ignored,
  output logic [15:0] buffer_read_index,          // catch-up counters, lanes 0 and 1
  output logic [69:0] buffer_write_sync,          // synchronizer stages, lanes 0 and 1
  output logic [69:0] buffer_read_sync,
  output logic [7:0]  queue_write_index,          // queue pointers as indices
  output logic [7:0]  queue_read_index,
  output logic [34:0] queue_write_sync,           // synchronizer stages of the queue
  output logic [34:0] queue_read_sync,
  output logic        core_link_down,
  output logic        core_lane_clear,
  output logic        core_rst_n_sync,
  output logic        core_hold,
  output logic        both_rst_n_core,
  output logic        link_clear,
  output logic        link_hold,
  output logic        link_rst_n_sync,
  output logic        link_run,
  output logic [1:0]  settle,
  output logic        both_rst_n_link,
  output logic [8:0]  port_a,                     // SRAM port A enable and address
  output logic        resets_ok,
  output logic        codes_ok
);

  // RESETS
  logic both_rst_n;
  logic link_rst_n_own;

  assign both_rst_n = core_rst_n | link_rst_n;

  evb_sync u_link_reset (
    .clk   (link_clk),
    .rst_n (both_rst_n),
    .d     (link_rst_n),
    .q     (link_rst_n_own)
  );

  assign link_rst_n_sync = link_rst_n_own & both_rst_n_link;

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

  evb_domain_bridge u_bridge (
    .link_clk        (link_clk),
    .link_rst_n_sync (link_rst_n_sync),
    .both_rst_n_link (both_rst_n_link),
    .link_overflow   (link_overflow),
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

  // DECODER OUTPUTS
  // Pushes, buffer writes and the staging heads are free. Any pattern of
  // them moves a pointer by single steps, so the decoders and the staging
  // are left out, and so is the SRAM data. Pushes and buffer writes come
  // from registers that the link domain's own reset clears, as in a decoder.
  logic       push_out;
  logic [1:0] wr_valid_out;

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      push_out     <= 1'b0;
      wr_valid_out <= 2'd0;
    end else begin
      push_out     <= push;
      wr_valid_out <= wr_valid;
    end
  end

  // HEADER QUEUE
  logic valid;

  evb_header_queue #(
    .DEPTH (DEPTH),
    .WIDTH (1)
  ) u_queue (
    .wclk        (link_clk),
    .wrst_n      (link_rst_n_sync),
    .wboth_rst_n (both_rst_n_link),
    .push        (push_out),
    .push_data   (1'b0),
    .space       (),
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
    .wr_valid        (wr_valid_out),
    .wr_data         (64'd0),
    .link_clear      (link_clear),
    .link_hold       (link_hold),
    .buf_space       (),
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
  // queue's valid and space, and the buffer's fetch and space logic
  assign queue_write         = 8'(u_queue.wr_gray);
  assign queue_write_core    = 8'(u_queue.wr_gray_sync);
  assign queue_write_ignored = core_link_down | core_hold | ~both_rst_n_core;
  assign queue_read          = 8'(u_queue.rd_gray);
  assign queue_read_link     = 8'(u_queue.rd_gray_sync);
  assign queue_read_ignored  = link_hold | ~link_rst_n_sync;

  assign buffer_write_ignored = core_hold | ~core_rst_n_sync;
  assign buffer_read_ignored  = link_hold | link_clear | ~link_rst_n_sync;
  assign port_a               = {u_buffer.a_en, u_buffer.a_addr};

  // The synchronizer stages go out as {reset, edge, changed, before, last,
  // stage1, stage2}, in their Gray code.
  assign queue_write_index = 8'(u_queue.wr_index);
  assign queue_read_index  = 8'(u_queue.rd_index);
  assign settle            = u_bridge.settle;

  assign queue_write_sync = {u_queue.u_wr_sync.u_word.rst_n, u_queue.u_wr_sync.u_word.rising,
                             u_queue.u_wr_sync.u_word.changed, u_queue.u_wr_sync.u_word.d_before,
                             u_queue.u_wr_sync.u_word.d_past, u_queue.u_wr_sync.u_word.stage1_hold,
                             u_queue.u_wr_sync.u_word.stage2_hold};
  assign queue_read_sync  = {u_queue.u_rd_sync.u_word.rst_n, u_queue.u_rd_sync.u_word.rising,
                             u_queue.u_rd_sync.u_word.changed, u_queue.u_rd_sync.u_word.d_before,
                             u_queue.u_rd_sync.u_word.d_past, u_queue.u_rd_sync.u_word.stage1_hold,
                             u_queue.u_rd_sync.u_word.stage2_hold};

  for (genvar lane = 0; lane < 2; lane++) begin : g_buffer
    assign buffer_write[8*lane +: 8]       = u_buffer.write_gray[lane];
    assign buffer_write_view[8*lane +: 8]  = u_buffer.written[lane];
    assign buffer_write_index[8*lane +: 8] = u_buffer.write_ptr[lane];
    assign buffer_read[8*lane +: 8]        = u_buffer.read_gray_core[lane];
    assign buffer_read_link[8*lane +: 8]   = u_buffer.read_gray_link[lane];
    assign buffer_read_index[8*lane +: 8]  = u_buffer.catch_ptr[lane];

    assign buffer_write_sync[35*lane +: 35] = {
      u_buffer.g_core_lane[lane].u_write_sync.u_word.rst_n,
      u_buffer.g_core_lane[lane].u_write_sync.u_word.rising,
      u_buffer.g_core_lane[lane].u_write_sync.u_word.changed,
      u_buffer.g_core_lane[lane].u_write_sync.u_word.d_before,
      u_buffer.g_core_lane[lane].u_write_sync.u_word.d_past,
      u_buffer.g_core_lane[lane].u_write_sync.u_word.stage1_hold,
      u_buffer.g_core_lane[lane].u_write_sync.u_word.stage2_hold};
    assign buffer_read_sync[35*lane +: 35] = {
      u_buffer.g_link_lane[lane].u_read_sync.u_word.rst_n,
      u_buffer.g_link_lane[lane].u_read_sync.u_word.rising,
      u_buffer.g_link_lane[lane].u_read_sync.u_word.changed,
      u_buffer.g_link_lane[lane].u_read_sync.u_word.d_before,
      u_buffer.g_link_lane[lane].u_read_sync.u_word.d_past,
      u_buffer.g_link_lane[lane].u_read_sync.u_word.stage1_hold,
      u_buffer.g_link_lane[lane].u_read_sync.u_word.stage2_hold};
  end

  // STATE FOR THE INVARIANTS
  // A reset synchronizer that asserts at once never has its second stage
  // released ahead of its first, and the reset of both domains is released
  // no later than the core reset. The link reset is ANDed with it, as in the
  // RTL.
  assign resets_ok = (u_core_reset.stage1 | ~u_core_reset.stage2) &
                     (u_both_reset_link.stage1 | ~u_both_reset_link.stage2) &
                     (u_both_reset_core.stage1 | ~u_both_reset_core.stage2) &
                     (u_both_reset_core.stage1 | ~u_core_reset.stage1) &
                     (u_both_reset_core.stage2 | ~u_core_reset.stage2);

  // Each pointer's Gray code matches its count
  assign codes_ok = (u_queue.wr_gray == u_queue.to_gray(u_queue.wr_index)) &&
                    (u_queue.rd_gray == u_queue.to_gray(u_queue.rd_index)) &&
                    (u_buffer.write_gray[0] == u_buffer.to_gray(u_buffer.write_ptr[0])) &&
                    (u_buffer.write_gray[1] == u_buffer.to_gray(u_buffer.write_ptr[1])) &&
                    (u_buffer.read_gray_core[0] == u_buffer.to_gray(u_buffer.catch_ptr[0])) &&
                    (u_buffer.read_gray_core[1] == u_buffer.to_gray(u_buffer.catch_ptr[1]));

endmodule
