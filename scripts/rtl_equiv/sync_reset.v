// ------------------------------------------------------------------
// sync_reset.v
// Fine-grained reset flops as synchronous reset
// ------------------------------------------------------------------

// Counterpart of yosys's adff2dff.v for single-bit cells

(* techmap_celltype = "$_DFF_PP0_" *)
module sync_reset_pp0 (input C, input R, input D, output Q);
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(R ? 1'b0 : D), .Q(Q));
endmodule

(* techmap_celltype = "$_DFF_PP1_" *)
module sync_reset_pp1 (input C, input R, input D, output Q);
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(R ? 1'b1 : D), .Q(Q));
endmodule

(* techmap_celltype = "$_DFF_PN0_" *)
module sync_reset_pn0 (input C, input R, input D, output Q);
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(!R ? 1'b0 : D), .Q(Q));
endmodule

(* techmap_celltype = "$_DFF_PN1_" *)
module sync_reset_pn1 (input C, input R, input D, output Q);
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(!R ? 1'b1 : D), .Q(Q));
endmodule

(* techmap_celltype = "$_DFF_NP0_" *)
module sync_reset_np0 (input C, input R, input D, output Q);
  \$_DFF_N_ _TECHMAP_REPLACE_ (.C(C), .D(R ? 1'b0 : D), .Q(Q));
endmodule

(* techmap_celltype = "$_DFF_NP1_" *)
module sync_reset_np1 (input C, input R, input D, output Q);
  \$_DFF_N_ _TECHMAP_REPLACE_ (.C(C), .D(R ? 1'b1 : D), .Q(Q));
endmodule

(* techmap_celltype = "$_DFF_NN0_" *)
module sync_reset_nn0 (input C, input R, input D, output Q);
  \$_DFF_N_ _TECHMAP_REPLACE_ (.C(C), .D(!R ? 1'b0 : D), .Q(Q));
endmodule

(* techmap_celltype = "$_DFF_NN1_" *)
module sync_reset_nn1 (input C, input R, input D, output Q);
  \$_DFF_N_ _TECHMAP_REPLACE_ (.C(C), .D(!R ? 1'b1 : D), .Q(Q));
endmodule
