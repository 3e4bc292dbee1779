// Reset synchronizer with asynchronous assertion and release on the second clk edge.
module evb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan takes the reset straight from the pin so that the tester controls it
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
