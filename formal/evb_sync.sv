// Formal stand-in for the two-flop synchronizer, built on a model that resolves each changing bit to its old or new value.
module evb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [7:0] word_q;

  formal_sync_word u_word (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (8'(d)),
    .q     (word_q)
  );

  assign q = word_q[WIDTH-1:0];

endmodule
