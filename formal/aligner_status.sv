// Completion loop with twelve aligners, checked against fresh compares of the build crossing.
module aligner_status (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [11:0]  hq_valid,
  input  logic [155:0] hq_entry,
  input  logic [11:0]  link_enable,
  input  logic [11:0]  timeout,
  input  logic [47:0]  layer_map,
  input  logic         cfg_valid,
  input  logic [25:0]  cfg_reply,
  input  logic         desc_space,
  input  logic [3:0]   desc_index,
  input  logic         cmd_ready,
  input  logic         resync,
  input  logic         link_down
);

  localparam int LINKS = 12;

  localparam logic [1:0] STATE_NONE    = 2'd0;
  localparam logic [1:0] STATE_LATE    = 2'd1;
  localparam logic [1:0] STATE_CURRENT = 2'd2;
  localparam logic [1:0] STATE_AHEAD   = 2'd3;

  localparam logic [1:0] MODE_SETTLE = 2'd1;

  // Reference compare, written from the crossing rule alone
  function automatic logic [1:0] classify(input logic valid, input logic [5:0] crossing, input logic [5:0] base);
    logic [5:0] distance;
    distance = crossing - base;
    if (!valid)
      return STATE_NONE;
    else if (distance == 6'd0)
      return STATE_CURRENT;
    else if (distance >= 6'd32)
      return STATE_LATE;
    else
      return STATE_AHEAD;
  endfunction

  // DESIGN UNDER TEST
  logic [5:0]         build;
  logic               retire;
  logic               skip_taken;
  logic [LINKS-1:0]   pop;
  logic [LINKS-1:0]   hq_pop;
  logic [LINKS-1:0]   head_valid;
  logic [2*LINKS-1:0] head_state;
  logic [6*LINKS-1:0] head_crossing;
  logic [6*LINKS-1:0] head_count;
  logic [LINKS-1:0]   head_trunc;
  logic [8*LINKS-1:0] skip_words;
  logic [LINKS-1:0]   aligner_empty;

  for (genvar lane = 0; lane < LINKS; lane++) begin : u_aligner
    evb_aligner u_aligner (
      .clk           (clk),
      .rst_n         (rst_n),
      .hq_valid      (hq_valid[lane]),
      .hq_entry      (hq_entry[13*lane +: 13]),
      .build         (build),
      .retire        (retire),
      .pop           (pop[lane]),
      .skip_taken    (skip_taken),
      .flush         (link_down),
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

  evb_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .resync        (resync),
    .link_down     (link_down),
    .build         (build),
    .retire        (retire),
    .pop           (pop),
    .skip_taken    (skip_taken),
    .cfg_apply     (),
    .desc_push     (),
    .desc_data     (),
    .cmd_valid     (),
    .cmd_slot      (),
    .cmd_use       (),
    .cmd_count     (),
    .cmd_skip      (),
    .cmd_layer     ()
  );

  // START IN RESET
  logic started = 1'b0;
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // RESYNC FROM THE BRIDGE
  // The bridge raises resync one cycle after it saw every aligner and queue
  // output empty, so no head can retire in that cycle.
  logic empty_before;
  always_ff @(posedge clk) begin
    empty_before <= (&aligner_empty) & ~(|hq_valid);
  end

  always_comb begin
    if (started && resync)
      assume (empty_before);
  end

  // BUILD CROSSING OF THE PREVIOUS CYCLE
  // The sequencer loads B in SYNC and lets one cycle pass without retire or
  // pop, so in that cycle the states still hold the compares against the old B.
  logic [5:0] build_before;
  always_ff @(posedge clk) begin
    build_before <= build;
  end

  logic settling;
  assign settling = u_sequencer.mode == MODE_SETTLE;

  // STATES AGAINST FRESH COMPARES
  for (genvar lane = 0; lane < LINKS; lane++) begin : g_check
    logic [12:0] head_entry;
    logic [12:0] next_entry;
    logic [1:0]  head_b0;
    logic [1:0]  head_b1;
    logic [1:0]  next_b0;
    logic [1:0]  next_b1;
    logic        head_live;
    logic        next_live;
    logic [5:0]  base;

    assign head_entry = u_aligner[lane].u_aligner.head_entry;
    assign next_entry = u_aligner[lane].u_aligner.next_entry;
    assign head_b0 = u_aligner[lane].u_aligner.head_state_b0;
    assign head_b1 = u_aligner[lane].u_aligner.head_state_b1;
    assign next_b0 = u_aligner[lane].u_aligner.next_state_b0;
    assign next_b1 = u_aligner[lane].u_aligner.next_state_b1;
    assign head_live = head_b0 != STATE_NONE;
    assign next_live = next_b0 != STATE_NONE;
    assign base = settling ? build_before : build;

    always_comb begin
      if (rst_n) begin
        assert (head_b0 == classify(head_live, head_entry[12:7], base));
        assert (head_b1 == classify(head_live, head_entry[12:7], base + 6'd1));
        assert (next_b0 == classify(next_live, next_entry[12:7], base));
        assert (next_b1 == classify(next_live, next_entry[12:7], base + 6'd1));
        assert (!next_live || head_live);
        assert (head_state[2*lane +: 2] == head_b0);
        assert (!pop[lane] || head_live);
      end
    end
  end

endmodule
