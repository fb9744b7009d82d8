// ------------------------------------------------------------------
// undefined.v
// Held X values of the RTL made X again
// ------------------------------------------------------------------

(* techmap_celltype = "$anyseq" *)
module undefined (Y);
  parameter WIDTH = 1;
  output [WIDTH-1:0] Y;
  assign Y = {WIDTH{1'bx}};
endmodule
