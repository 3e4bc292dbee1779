// Twelve-link cluster decoder and event builder.
module tarbes_evb #(
  parameter int HDR_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,

  input  logic [191:0] link_data,
  input  logic [11:0]  link_valid,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LINKS = 12;
  localparam int BUFFERS = 6;

  logic test_enable;
  assign test_enable = scan_en | test_mode;

  // Chains are stitched after placement
  assign scan_out = '0;

  // RESETS
  logic link_rst_n_sync;
  logic core_rst_n_sync;
  logic link_rst_n_clocked;
  logic link_rst_n_own;
  logic core_rst_n_own;
  logic both_rst_n;
  logic both_rst_n_link;
  logic both_rst_n_core;

  // Low only while both domains are in reset
  assign both_rst_n = core_rst_n | link_rst_n;

  // The link domain's own reset is asserted at a link_clk edge, not at once.
  // The queue write pointers, written pointers, holding registers and SRAM
  // writes outlive a lone link reset but take their next values from
  // registers that it clears, which must therefore change only at an edge.
  evb_sync u_link_reset (
    .clk   (link_clk),
    .rst_n (both_rst_n),
    .d     (link_rst_n),
    .q     (link_rst_n_clocked)
  );

  // Scan takes the reset straight from the pin so that the tester controls it
  assign link_rst_n_own = test_mode ? link_rst_n : link_rst_n_clocked;

  evb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_own)
  );

  evb_reset_sync u_both_reset_link (
    .clk       (link_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (both_rst_n_link)
  );

  evb_reset_sync u_both_reset_core (
    .clk       (core_clk),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (both_rst_n_core)
  );

  // A domain leaves its own reset no earlier than the reset of both domains.
  // The two synchronizers of one release can resolve a cycle apart, and the
  // restart round would then start before its flags are out of reset.
  assign link_rst_n_sync = link_rst_n_own & both_rst_n_link;
  assign core_rst_n_sync = core_rst_n_own & both_rst_n_core;

  // DOMAIN BRIDGE
  logic link_run;
  logic link_clear;
  logic link_hold;
  logic core_link_down;
  logic core_lane_clear;
  logic core_hold;
  logic core_resync;
  logic core_idle;
  logic core_empty;
  logic link_overflow;

  logic [LINKS-1:0] hq_overflow;
  assign link_overflow = |hq_overflow;

  // Queue core sides ignore the link side while it restarts
  logic core_queue_hold;
  assign core_queue_hold = core_link_down | core_hold;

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
    .core_resync     (core_resync)
  );

  // LINK LANES
  logic [LINKS-1:0]    wr_valid;
  logic [32*LINKS-1:0] wr_data;
  logic [LINKS-1:0]    hq_push;
  logic [13*LINKS-1:0] hq_push_entry;
  logic [LINKS-1:0]    hq_space;
  logic [LINKS-1:0]    buf_space;
  logic [LINKS-1:0]    hq_valid;
  logic [13*LINKS-1:0] hq_entry;
  logic [LINKS-1:0]    hq_pop;
  logic                cfg_push;
  logic [25:0]         cfg_entry;
  logic                cfg_space;

  for (genvar lane = 0; lane < LINKS; lane++) begin : u_lane
    logic        lane_cfg_push;
    logic [25:0] lane_cfg_entry;

    evb_link_decoder #(
      .LANE (lane)
    ) u_decoder (
      .clk         (link_clk),
      .rst_n       (link_rst_n_sync),
      .link_data   (link_data[16*lane +: 16]),
      .link_valid  (link_valid[lane]),
      .run         (link_run),
      .hq_space    (hq_space[lane]),
      .buf_space   (buf_space[lane]),
      .cfg_space   (cfg_space),
      .wr_valid    (wr_valid[lane]),
      .wr_data     (wr_data[32*lane +: 32]),
      .hq_push     (hq_push[lane]),
      .hq_entry    (hq_push_entry[13*lane +: 13]),
      .hq_overflow (hq_overflow[lane]),
      .cfg_push    (lane_cfg_push),
      .cfg_entry   (lane_cfg_entry)
    );

    evb_header_queue #(
      .DEPTH (HDR_DEPTH),
      .WIDTH (13)
    ) u_header_queue (
      .wclk        (link_clk),
      .wrst_n      (link_rst_n_sync),
      .wboth_rst_n (both_rst_n_link),
      .push        (hq_push[lane]),
      .push_data   (hq_push_entry[13*lane +: 13]),
      .space       (hq_space[lane]),
      .wclear      (link_clear),
      .whold       (link_hold),
      .rclk        (core_clk),
      .rrst_n      (both_rst_n_core),
      .valid       (hq_valid[lane]),
      .data        (hq_entry[13*lane +: 13]),
      .pop         (hq_pop[lane]),
      .rclear      (core_link_down),
      .rhold       (core_queue_hold),
      .test_enable (test_enable)
    );

    // Only link 0 carries configuration frames
    if (lane == 0) begin : u_cfg_source
      assign cfg_push  = lane_cfg_push;
      assign cfg_entry = lane_cfg_entry;
    end
  end

  // LINK BUFFERS
  logic [BUFFERS-1:0]    fill_valid;
  logic [BUFFERS-1:0]    fill_lane;
  logic [8*BUFFERS-1:0]  fill_addr;
  logic [32*BUFFERS-1:0] fill_data;
  logic [8*LINKS-1:0]    stage_head;

  // One SRAM for each pair of lanes; the array splits each bus evenly
  evb_link_buffer u_link_buffer [BUFFERS-1:0] (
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
    .fill_valid      (fill_valid),
    .fill_lane       (fill_lane),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .test_enable     (test_enable)
  );

  // CONFIGURATION
  logic        cfg_valid;
  logic        cfg_apply;
  logic [25:0] cfg_reply;
  logic [11:0] link_enable;
  logic [11:0] timeout;
  logic [47:0] layer_map;

  evb_config u_config (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n_sync),
    .both_rst_n_link (both_rst_n_link),
    .cfg_push        (cfg_push),
    .cfg_entry       (cfg_entry),
    .wclear          (link_clear),
    .whold           (link_hold),
    .cfg_space       (cfg_space),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_sync),
    .both_rst_n_core (both_rst_n_core),
    .rclear          (core_link_down),
    .rhold           (core_queue_hold),
    .cfg_apply       (cfg_apply),
    .test_enable     (test_enable),
    .cfg_valid       (cfg_valid),
    .cfg_reply       (cfg_reply),
    .link_enable     (link_enable),
    .timeout         (timeout),
    .layer_map       (layer_map)
  );

  // ALIGNERS
  logic [5:0]          build;
  logic                retire;
  logic                skip_taken;
  logic [LINKS-1:0]    pop;
  logic [LINKS-1:0]    head_valid;
  logic [2*LINKS-1:0]  head_state;
  logic [6*LINKS-1:0]  head_crossing;
  logic [6*LINKS-1:0]  head_count;
  logic [LINKS-1:0]    head_trunc;
  logic [8*LINKS-1:0]  skip_words;
  logic [LINKS-1:0]    aligner_empty;
  logic                aligner_flush;

  assign aligner_flush = core_link_down;
  assign core_empty = (&aligner_empty) & ~(|hq_valid);

  for (genvar lane = 0; lane < LINKS; lane++) begin : u_aligner
    evb_aligner u_aligner (
      .clk           (core_clk),
      .rst_n         (core_rst_n_sync),
      .hq_valid      (hq_valid[lane]),
      .hq_entry      (hq_entry[13*lane +: 13]),
      .build         (build),
      .retire        (retire),
      .pop           (pop[lane]),
      .skip_taken    (skip_taken),
      .flush         (aligner_flush),
      .hq_pop        (hq_pop[lane]),
      .head_valid    (head_valid[lane]),
      .head_state    (head_state[2*lane +: 2]),
      .head_crossing (head_crossing[6*lane +: 6]),
      .head_count    (head_count[6*lane +: 6]),
      .head_trunc    (head_trunc[lane]),
      .skip_words    (skip_words[8*lane +: 8]),
      .empty         (aligner_empty[lane])
    );
  end

  // SEQUENCER
  logic        desc_push;
  logic [48:0] desc_data;
  logic        desc_space;
  logic [3:0]  desc_index;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [3:0]  cmd_slot;
  logic [11:0] cmd_use;
  logic [71:0] cmd_count;
  logic [95:0] cmd_skip;
  logic [47:0] cmd_layer;

  evb_sequencer u_sequencer (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .head_valid    (head_valid),
    .head_state    (head_state),
    .head_crossing (head_crossing),
    .head_count    (head_count),
    .head_trunc    (head_trunc),
    .skip_words    (skip_words),
    .link_enable   (link_enable),
    .timeout       (timeout),
    .layer_map     (layer_map),
    .cfg_valid     (cfg_valid),
    .cfg_reply     (cfg_reply),
    .desc_space    (desc_space),
    .desc_index    (desc_index),
    .cmd_ready     (cmd_ready),
    .resync        (core_resync),
    .link_down     (core_link_down),
    .build         (build),
    .retire        (retire),
    .pop           (pop),
    .skip_taken    (skip_taken),
    .cfg_apply     (cfg_apply),
    .desc_push     (desc_push),
    .desc_data     (desc_data),
    .cmd_valid     (cmd_valid),
    .cmd_slot      (cmd_slot),
    .cmd_use       (cmd_use),
    .cmd_count     (cmd_count),
    .cmd_skip      (cmd_skip),
    .cmd_layer     (cmd_layer)
  );

  // COMPACTOR
  // A command pushed this cycle belongs to an event retired before the
  // restart began, so the compactor is not idle yet.
  logic        compactor_idle;
  assign core_idle = compactor_idle & ~cmd_valid;

  logic        row_wr;
  logic [7:0]  row_addr;
  logic [63:0] row_data;
  logic [63:0] row_mask;
  logic        slot_done;
  logic [3:0]  slot_done_index;

  evb_compactor u_compactor (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .cmd_valid       (cmd_valid),
    .cmd_slot        (cmd_slot),
    .cmd_use         (cmd_use),
    .cmd_count       (cmd_count),
    .cmd_skip        (cmd_skip),
    .cmd_layer       (cmd_layer),
    .cmd_ready       (cmd_ready),
    .lane_clear      (core_lane_clear),
    .fill_valid      (fill_valid),
    .fill_lane       (fill_lane),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .stage_head      (stage_head),
    .row_wr          (row_wr),
    .row_addr        (row_addr),
    .row_data        (row_data),
    .row_mask        (row_mask),
    .slot_done       (slot_done),
    .slot_done_index (slot_done_index),
    .idle            (compactor_idle),
    .test_enable     (test_enable)
  );

  // EVENT BUFFER
  logic        desc_valid;
  logic [48:0] desc_head;
  logic        desc_head_done;
  logic [3:0]  desc_head_index;
  logic        desc_pop;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data;

  evb_event_buffer u_event_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .desc_push       (desc_push),
    .desc_data       (desc_data),
    .row_wr          (row_wr),
    .row_addr        (row_addr),
    .row_data        (row_data),
    .row_mask        (row_mask),
    .slot_done       (slot_done),
    .slot_done_index (slot_done_index),
    .desc_pop        (desc_pop),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .test_enable     (test_enable),
    .desc_space      (desc_space),
    .desc_index      (desc_index),
    .desc_valid      (desc_valid),
    .desc_head       (desc_head),
    .desc_head_done  (desc_head_done),
    .desc_head_index (desc_head_index),
    .rd_data         (rd_data)
  );

  // STREAM OUTPUT
  evb_output u_output (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .desc_valid      (desc_valid),
    .desc_head       (desc_head),
    .desc_head_done  (desc_head_done),
    .desc_head_index (desc_head_index),
    .rd_data         (rd_data),
    .m_axis_tready   (m_axis_tready),
    .desc_pop        (desc_pop),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast)
  );

endmodule
