/* netlist of the eco_equiv_netlist test, tree start */

(* keep_hierarchy =  1  *)
(* src = "x" *)
module \leaf$top.u_a (a, y);
  input a;
  output y;
  // start body of u_a
endmodule

(* keep_hierarchy =  1  *)
(* src = "x" *)
module \leaf$top.u_b (a, y);
  input a;
  output y;
  // start body of u_b
endmodule

(* keep_hierarchy =  1  *)
(* src = "x" *)
module \other$top.u_c (a, y);
  input a;
  output y;
  // start body of u_c
endmodule

(* keep_hierarchy =  1  *)
(* src = "x" *)
module \leaf$top.u_d (a, y);
  input a;
  output y;
  // start body of u_d
endmodule

(* keep_hierarchy =  1  *)
(* src = "x" *)
module top (a, y);
  input a;
  output [3:0] y;
  // start body of top
endmodule

