// Four-state reset check: no control output of tarbes_evb is unknown after reset.
`timescale 1ns/1ps
module fourstate_tb;

  logic         core_clk = 1'b0;
  logic         link_clk = 1'b0;
  logic         core_rst_n;
  logic         link_rst_n;
  logic [191:0] link_data = '0;
  logic [11:0]  link_valid = '0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic [15:0]  scan_out;

  always #3.5715 core_clk = ~core_clk;
  always #6.25 link_clk = ~link_clk;

  tarbes_evb dut (
    .core_clk      (core_clk),
    .link_clk      (link_clk),
    .core_rst_n    (core_rst_n),
    .link_rst_n    (link_rst_n),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int unknown_cycles = 0;
  int checked_cycles = 0;
  logic checking = 1'b0;

  // Every control output is judged at each core edge once reset has acted
  always @(posedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ((^{m_axis_tvalid, m_axis_tlast, scan_out}) === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("unknown control output at %0t: tvalid=%b tlast=%b scan_out=%h",
                   $time, m_axis_tvalid, m_axis_tlast, scan_out);
      end
    end
  end

  initial begin
    // Resets start unknown, like the rest of the design, and are driven low
    // for the specification's minimum of four cycles of each clock.
    core_rst_n = 1'bx;
    link_rst_n = 1'bx;
    #1;
    link_rst_n = 1'b0;
    if (!$test$plusargs("skip_core_reset"))
      core_rst_n = 1'b0;
    #50;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    // Outputs are judged from the first core edge after the release
    @(posedge core_clk);
    checking = 1'b1;
    repeat (400) @(posedge core_clk);

    if (unknown_cycles != 0 || checked_cycles < 400) begin
      $display("FOURSTATE FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
      $finish(1);
    end
    $display("FOURSTATE PASS: %0d cycles without an unknown control output", checked_cycles);
    $finish;
  end

endmodule
