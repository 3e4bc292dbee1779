module top (
  input  logic a,
  output logic [3:0] y
);
  // u_b now reads a constant
  leaf u_a (.a(a), .y(y[0]));
  leaf u_b (.a(1'b0), .y(y[1]));
  other u_c (.a(a), .y(y[2]));
  leaf u_d (.a(a), .y(y[3]));
endmodule
