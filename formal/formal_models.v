// Global-clock models and checks shared by the clock-crossing proofs.

// SYNCHRONIZER
// At an edge of clk the first stage takes the value that d had on the step
// before. When d changed since the previous edge, every bit may instead
// resolve to its value before that last change, as a metastable flop may.
module formal_sync_word (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [7:0] d,
  output wire [7:0] q
);

  reg  [7:0] stage1_hold;
  reg  [7:0] stage2_hold;
  reg  [7:0] d_past;
  reg  [7:0] d_before;
  reg        clk_past;
  reg        changed;
  wire [7:0] resolve = $anyseq;

  wire       rising = clk && !clk_past;
  wire [7:0] sampled = changed ? ((resolve & d_before) | (~resolve & d_past)) : d_past;
  wire [7:0] stage1 = !rst_n ? 8'd0 : rising ? sampled : stage1_hold;

  assign q = !rst_n ? 8'd0 : rising ? stage1_hold : stage2_hold;

  always @($global_clock) begin
    stage1_hold <= stage1;
    stage2_hold <= q;
    d_past      <= d;
    clk_past    <= clk;
    changed     <= (rising ? 1'b0 : changed) | (d != d_past);
    if (d != d_past)
      d_before <= d_past;
  end

endmodule

// CLOCK GATE CELL
// Latch transparent while CLK is low, as in sg13g2_slgcp_1.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg  open_hold;
  wire open = CLK ? open_hold : (GATE | SCE);

  always @($global_clock) begin
    open_hold <= open;
  end

  assign GCLK = CLK & open;

endmodule

// CLOCKS AND RESETS
// Both domains start in reset, and a reset stays asserted for at least four
// edges of its own clock. With CLOCK_RATIO the link period is 1.5 to 2 core
// periods, around the 1.75 of the plan.
module formal_clocks (
  input wire core_clk,
  input wire link_clk,
  input wire core_rst_n,
  input wire link_rst_n
);

  reg       core_clk_past = 1'b1;
  reg       link_clk_past = 1'b1;
  reg       core_rst_n_past = 1'b0;
  reg       link_rst_n_past = 1'b0;
  reg [2:0] core_reset_edges = 3'd0;
  reg [2:0] link_reset_edges = 3'd0;

  wire core_rise = core_clk && !core_clk_past;
  wire link_rise = link_clk && !link_clk_past;

  initial assume (!core_rst_n && !link_rst_n);

  always @($global_clock) begin
    core_clk_past   <= core_clk;
    link_clk_past   <= link_clk;
    core_rst_n_past <= core_rst_n;
    link_rst_n_past <= link_rst_n;
    if (core_rst_n)
      core_reset_edges <= 3'd0;
    else if (core_rise && core_reset_edges != 3'd4)
      core_reset_edges <= core_reset_edges + 3'd1;
    if (link_rst_n)
      link_reset_edges <= 3'd0;
    else if (link_rise && link_reset_edges != 3'd4)
      link_reset_edges <= link_reset_edges + 3'd1;
  end

  always @* begin
    if (!core_rst_n_past && core_reset_edges != 3'd4)
      assume (!core_rst_n);
    if (!link_rst_n_past && link_reset_edges != 3'd4)
      assume (!link_rst_n);
  end

`ifdef CLOCK_RATIO
  // A core cycle is two steps and a link cycle three or four, as one half
  // period of link_clk lasts one or two steps and two short halves never
  // follow each other.
  reg [1:0] link_age;
  reg [1:0] link_half;

  always @($global_clock) begin
    if (link_clk != link_clk_past) begin
      link_age  <= 2'd1;
      link_half <= link_age;
    end else if (link_age != 2'd3) begin
      link_age <= link_age + 2'd1;
    end
  end

  initial assume (link_age != 2'd0 && link_age != 2'd3 && link_half != 2'd0 && link_half != 2'd3);

  always @* begin
    assume (core_clk != core_clk_past);
    if (link_age == 2'd2)
      assume (link_clk != link_clk_past);
    if (link_age == 2'd1 && link_half == 2'd1)
      assume (link_clk == link_clk_past);
  end
`endif

endmodule

// GRAY POINTER WATCH
// A pointer that changes by more than one bit must find its receiver
// ignoring it, and the receiver must go on ignoring it until its copy has
// caught up (view equal to target).
module formal_gray_watch (
  input wire [7:0] pointer,
  input wire [7:0] view,
  input wire [7:0] target,
  input wire       ignored
);

  reg  [7:0] pointer_past;
  reg  [7:0] landed;
  reg        started = 1'b0;
  reg        pending_hold = 1'b0;

  // After a jump the receiver's view is safe once it shows the value the
  // pointer jumped to, or the pointer's present value: every later change
  // is a single Gray step, so the view can only move between true values.
  wire [7:0] change = pointer ^ pointer_past;
  wire       jump = started && ((change & (change - 8'd1)) != 8'd0);
  wire [7:0] landing = jump ? target : landed;
  wire       pending = (jump || pending_hold) && (view != target) && (view != landing);

  always @($global_clock) begin
    pointer_past <= pointer;
    started      <= 1'b1;
    pending_hold <= pending;
    landed       <= landing;
  end

  always @* begin
    if (jump)
      assert (ignored);
    if (pending)
      assert (ignored);
  end

endmodule

// LINK SRAM
// The read data is free: no property here depends on the stored words.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  assign A_DOUT = $anyseq;
  assign B_DOUT = $anyseq;

endmodule
