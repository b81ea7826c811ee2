// Synchronous resets as the last gate in front of their flops. Left to ABC, a reset folded into
// next-state logic that reads the flop's own output (D = (Q | a) & !(Q & b) on a FIFO pointer)
// holds an unknown through reset in a four-state simulation, although the hardware clears it.
// Each reset flop becomes a plain flop behind an AND2 of the reset and its data (an OR2 for a
// set), a kit cell that ABC leaves alone. The flop keeps the original cell's name.

(* techmap_celltype = "$_SDFF_PN0_" *)
module reset_last_sdff_pn0 (input C, input D, input R, output Q);
  wire gated;
  AND2x2_ASAP7_75t_R reset_gate (.A(R), .B(D), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFF_PP0_" *)
module reset_last_sdff_pp0 (input C, input D, input R, output Q);
  wire release_n, gated;
  \$_NOT_ invert (.A(R), .Y(release_n));
  AND2x2_ASAP7_75t_R reset_gate (.A(release_n), .B(D), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFF_PN1_" *)
module reset_last_sdff_pn1 (input C, input D, input R, output Q);
  wire set, gated;
  \$_NOT_ invert (.A(R), .Y(set));
  OR2x2_ASAP7_75t_R reset_gate (.A(set), .B(D), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFF_PP1_" *)
module reset_last_sdff_pp1 (input C, input D, input R, output Q);
  wire gated;
  OR2x2_ASAP7_75t_R reset_gate (.A(R), .B(D), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

// With an enable, the hold mux comes first and the reset gate after it
(* techmap_celltype = "$_SDFFE_PN0P_" *)
module reset_last_sdffe_pn0p (input C, input D, input R, input E, output Q);
  wire held, gated;
  \$_MUX_ hold (.A(Q), .B(D), .S(E), .Y(held));
  AND2x2_ASAP7_75t_R reset_gate (.A(R), .B(held), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFFE_PN0N_" *)
module reset_last_sdffe_pn0n (input C, input D, input R, input E, output Q);
  wire held, gated;
  \$_MUX_ hold (.A(D), .B(Q), .S(E), .Y(held));
  AND2x2_ASAP7_75t_R reset_gate (.A(R), .B(held), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFFE_PP0P_" *)
module reset_last_sdffe_pp0p (input C, input D, input R, input E, output Q);
  wire release_n, held, gated;
  \$_NOT_ invert (.A(R), .Y(release_n));
  \$_MUX_ hold (.A(Q), .B(D), .S(E), .Y(held));
  AND2x2_ASAP7_75t_R reset_gate (.A(release_n), .B(held), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFFE_PN1P_" *)
module reset_last_sdffe_pn1p (input C, input D, input R, input E, output Q);
  wire set, held, gated;
  \$_NOT_ invert (.A(R), .Y(set));
  \$_MUX_ hold (.A(Q), .B(D), .S(E), .Y(held));
  OR2x2_ASAP7_75t_R reset_gate (.A(set), .B(held), .Y(gated));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .Q(Q));
endmodule
