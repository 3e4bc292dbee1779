// Techmap for the proofs, applied to the registers that outlive a lone reset.

// TORN REGISTER
// Within one clock domain only the asynchronous assertion of a reset changes
// a register's D between two edges of its clock. The register then takes at
// the next edge, bit by bit, either its new D or the value that D had at the
// last edge, as a flop whose setup is missed may. With TORN_CHECK such a
// change is an error unless the register's own reset holds it. The induction
// tasks need that as an invariant.
(* techmap_celltype = "$aldff" *)
module torn_aldff (CLK, ALOAD, AD, D, Q);

  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;

  input              CLK;
  input              ALOAD;
  input  [WIDTH-1:0] AD;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire             clk_past;
  wire [WIDTH-1:0] settled_past;
  wire [WIDTH-1:0] resolve;

  wire             rising  = (CLK == CLK_POLARITY) && (clk_past != CLK_POLARITY);
  wire [WIDTH-1:0] settled = rising ? D : settled_past;
  wire [WIDTH-1:0] taken   = (resolve & settled) | (~resolve & D);

  \$ff #(
    .WIDTH (1)
  ) clock_step (
    .D (CLK),
    .Q (clk_past)
  );

  \$ff #(
    .WIDTH (WIDTH)
  ) settled_step (
    .D (settled),
    .Q (settled_past)
  );

  \$anyseq #(
    .WIDTH (WIDTH)
  ) choice (
    .Y (resolve)
  );

  \$aldff #(
    .WIDTH          (WIDTH),
    .CLK_POLARITY   (CLK_POLARITY),
    .ALOAD_POLARITY (ALOAD_POLARITY)
  ) _TECHMAP_REPLACE_ (
    .CLK   (CLK),
    .ALOAD (ALOAD),
    .AD    (AD),
    .D     (taken),
    .Q     (Q)
  );

`ifdef TORN_CHECK
  \$assert check (
    .A  ((ALOAD == ALOAD_POLARITY) || (D == settled)),
    .EN (1'b1)
  );
`endif

endmodule
