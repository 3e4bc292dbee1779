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
  input wire        pop
);

  wire                 push;
  wire                 link_taken;
  wire                 valid;
  wire [12:0]          data;
  wire                 core_held;
  wire                 core_down;
  wire [13*`DEPTH-1:0] stored;
  reg  [7:0]           next_tag = 8'd0;

  header_queue_reset u_harness (
    .core_clk       (core_clk),
    .link_clk       (link_clk),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .link_data      (link_data),
    .link_valid     (link_valid),
    .buf_space      (buf_space),
    .other_overflow (other_overflow),
    .core_idle      (core_idle),
    .core_empty     (core_empty),
    .pop            (pop),
    .push_tag       ({1'b1, 4'd0, next_tag}),
    .push           (push),
    .link_taken     (link_taken),
    .valid          (valid),
    .data           (data),
    .core_held      (core_held),
    .core_down      (core_down),
    .stored         (stored)
  );

  formal_clocks u_clocks (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n)
  );

  // START AND INTERFACE RULES
  // No entry holds a pushed tag at the start, and a link word comes at most
  // every other link cycle.
  genvar slot;
  generate
    for (slot = 0; slot < `DEPTH; slot = slot + 1) begin : g_start
      initial assume (!stored[13*slot+12]);
    end
  endgenerate

  always @* begin
    if (link_taken)
      assume (!link_valid);
  end

  // Crossing, count above one and cluster payload bits only widen the state
  always @* begin
    assume (link_data[13:3] == 11'd0);
  end

  // EDGES
  reg        core_clk_past = 1'b1;
  reg        link_clk_past = 1'b1;
  reg        core_down_past = 1'b0;
  reg        push_past = 1'b0;
  reg        valid_past = 1'b0;
  reg        pop_past = 1'b0;
  reg [12:0] data_past = 13'd0;

  always @($global_clock) begin
    core_clk_past  <= core_clk;
    link_clk_past  <= link_clk;
    core_down_past <= core_down;
    push_past      <= push;
    valid_past     <= valid;
    pop_past       <= pop;
    data_past      <= data;
  end

  wire push_event = link_clk && !link_clk_past && push_past;
  wire pop_event  = core_clk && !core_clk_past && valid_past && pop_past;

  // SCOREBOARD
  // min_tag is the first tag pushed after the last reset ended. Until the core
  // side takes the link side down after that reset, it may still pop older
  // entries, in order. After a hold, any entry may come first and the rest
  // follow it.
  reg  [7:0] min_tag = 8'd0;
  reg  [7:0] expected = 8'd0;
  reg        expect_any = 1'b1;
  reg        stale_ok = 1'b1;
  wire       in_reset = !core_rst_n || !link_rst_n;
  wire [7:0] popped = data_past[7:0];
  wire [7:0] age = popped - min_tag;
  wire [7:0] made = next_tag - min_tag;

  always @($global_clock) begin
    next_tag <= next_tag + {7'd0, push_event};
    if (in_reset)
      min_tag <= next_tag + {7'd0, push_event};
    stale_ok <= in_reset | (stale_ok & !(core_down && !core_down_past));
    if (core_held)
      expect_any <= 1'b1;
    else if (pop_event)
      expect_any <= 1'b0;
    if (pop_event)
      expected <= popped + 8'd1;
  end

  // PROPERTIES
  always @* begin
    if (pop_event) begin
      assert (data_past[12] && data_past[11:8] == 4'd0);
      assert (expect_any || popped == expected);
      assert (stale_ok || age < made);
    end
  end

endmodule
