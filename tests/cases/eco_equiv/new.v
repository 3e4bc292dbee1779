/* netlist of the eco_equiv_netlist test, tree new */

(* keep_hierarchy =  1  *)
(* src = "x" *)
module \leaf$top.u_a (a, y);
  input a;
  output y;
  // new body of u_a
endmodule

(* keep_hierarchy =  1  *)
(* src = "x" *)
module \leaf$top.u_b (a, y);
  input a;
  output y;
  // new body of u_b
endmodule

(* keep_hierarchy =  1  *)
(* src = "x" *)
module \other$top.u_c (a, y);
  input a;
  output y;
  // new body of u_c
endmodule

(* keep_hierarchy =  1  *)
(* src = "x" *)
module \leaf$top.u_d (a, y, t);
  input a;
  input t;
  output y;
  // new body of u_d
endmodule

(* keep_hierarchy =  1  *)
(* src = "x" *)
module top (a, y);
  input a;
  output [3:0] y;
  // new body of top
endmodule

