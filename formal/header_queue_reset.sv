// One header queue between the link and core clocks, with its decoder, the domain bridge and the reset synchronizers.
module header_queue_reset #(
  parameter int DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,
  input  logic [15:0] link_data,
  input  logic        link_valid,
  input  logic        buf_space,
  input  logic        other_overflow,
  input  logic        core_idle,
  input  logic        core_empty,
  input  logic        pop,
  input  logic [2:0]  push_tag,
  output logic        push,
  output logic        link_taken,
  output logic        valid,
  output logic [2:0]  data,
  output logic [3*DEPTH-1:0] stored,
  output logic        core_held,
  output logic        core_link_down,
  output logic        link_held,
  output logic        link_clear,
  output logic        link_rst_n_sync,
  output logic        link_run,
  output logic [1:0]  settle,
  output logic [7:0]  write_index,
  output logic [7:0]  read_index,
  output logic [2:0]  admitted,                 // open frame, closing frame and push
  output logic [34:0] write_sync,               // synchronizer stages of both pointers
  output logic [34:0] read_sync,
  output logic        both_rst_n_link,
  output logic [DEPTH-1:0] entry_enable,      // clock gate enables of the entries
  output logic        resets_ok,
  output logic        codes_ok
);

  localparam int WIDTH = 3;

  // RESETS
  logic link_rst_n_own;
  logic core_rst_n_sync;
  logic both_rst_n;
  logic both_rst_n_core;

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
  logic link_hold;
  logic core_lane_clear;
  logic core_hold;
  logic hq_overflow;

  evb_domain_bridge u_bridge (
    .link_clk        (link_clk),
    .link_rst_n_sync (link_rst_n_sync),
    .both_rst_n_link (both_rst_n_link),
    .link_overflow   (hq_overflow | other_overflow),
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

  // DECODER
  logic space;

  evb_link_decoder #(
    .LANE (1)
  ) u_decoder (
    .clk         (link_clk),
    .rst_n       (link_rst_n_sync),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .run         (link_run),
    .hq_space    (space),
    .buf_space   (buf_space),
    .cfg_space   (1'b0),
    .wr_valid    (),
    .wr_data     (),
    .hq_push     (push),
    .hq_entry    (),
    .hq_overflow (hq_overflow),
    .cfg_push    (),
    .cfg_entry   ()
  );

  assign link_taken = u_decoder.in_valid;

  // QUEUE
  // The pushed entry is replaced by a three-bit tag from the checker
  evb_header_queue #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_queue (
    .wclk        (link_clk),
    .wrst_n      (link_rst_n_sync),
    .wboth_rst_n (both_rst_n_link),
    .push        (push),
    .push_data   (push_tag),
    .space       (space),
    .wclear      (link_clear),
    .whold       (link_hold),
    .rclk        (core_clk),
    .rrst_n      (both_rst_n_core),
    .valid       (valid),
    .data        (data),
    .pop         (pop),
    .rclear      (core_link_down),
    .rhold       (core_link_down | core_hold),
    .test_enable (1'b0)
  );

  // OBSERVED STATE
  // The core side ignores the queue while held or while its side is in reset
  assign core_held = core_link_down | core_hold | ~both_rst_n_core;
  assign link_held = link_hold | ~link_rst_n_sync;
  assign settle    = u_bridge.settle;

  // A reset synchronizer that asserts at once never has its second stage
  // released ahead of its first, and the reset of both domains is released
  // no later than the core reset. The link reset is ANDed with it, as in the
  // RTL.
  assign resets_ok = (u_core_reset.stage1 | ~u_core_reset.stage2) &
                     (u_both_reset_link.stage1 | ~u_both_reset_link.stage2) &
                     (u_both_reset_core.stage1 | ~u_both_reset_core.stage2) &
                     (u_both_reset_core.stage1 | ~u_core_reset.stage1) &
                     (u_both_reset_core.stage2 | ~u_core_reset.stage2);

  // Each pointer's Gray code matches its index
  assign codes_ok = (u_queue.wr_gray == u_queue.to_gray(u_queue.wr_index)) &&
                    (u_queue.rd_gray == u_queue.to_gray(u_queue.rd_index));

  assign write_index = 8'(u_queue.wr_index);
  assign read_index  = 8'(u_queue.rd_index);
  assign admitted    = {u_decoder.state == 2'd2, u_decoder.close_valid, u_decoder.hq_push};

  // The synchronizer stages go out as {reset, edge, changed, before, last,
  // stage1, stage2}, in their Gray code.
  assign write_sync = {u_queue.u_wr_sync.u_word.rst_n, u_queue.u_wr_sync.u_word.rising,
                       u_queue.u_wr_sync.u_word.changed, u_queue.u_wr_sync.u_word.d_before,
                       u_queue.u_wr_sync.u_word.d_past, u_queue.u_wr_sync.u_word.stage1_hold,
                       u_queue.u_wr_sync.u_word.stage2_hold};
  assign read_sync  = {u_queue.u_rd_sync.u_word.rst_n, u_queue.u_rd_sync.u_word.rising,
                       u_queue.u_rd_sync.u_word.changed, u_queue.u_rd_sync.u_word.d_before,
                       u_queue.u_rd_sync.u_word.d_past, u_queue.u_rd_sync.u_word.stage1_hold,
                       u_queue.u_rd_sync.u_word.stage2_hold};

  for (genvar k = 0; k < DEPTH; k++) begin : g_stored
    assign stored[WIDTH*k +: WIDTH] = u_queue.entry[k];
    assign entry_enable[k] = u_queue.g_entry[k].u_gate.enable;
  end

endmodule
