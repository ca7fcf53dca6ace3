// The kit's AND and OR cells come from synthesis as RESET_AND and RESET_OR.

module \$_SDFF_PP0_ (input C, input R, input D, output Q);
  wire keep;
  wire next;

  $_NOT_ \_TECHMAP_REPLACE_.reset_inverter  (.A(R), .Y(keep));
  `RESET_AND \_TECHMAP_REPLACE_.reset_gate  (.A(D), .B(keep), .Y(next));
  $_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

module \$_SDFF_PP1_ (input C, input R, input D, output Q);
  wire next;

  `RESET_OR \_TECHMAP_REPLACE_.reset_gate  (.A(D), .B(R), .Y(next));
  $_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

// the enable selects before the reset gate, since the reset wins
module \$_SDFFE_PP0P_ (input C, input R, input E, input D, output Q);
  wire keep;
  wire held;
  wire next;

  $_MUX_ \_TECHMAP_REPLACE_.enable_mux  (.A(Q), .B(D), .S(E), .Y(held));
  $_NOT_ \_TECHMAP_REPLACE_.reset_inverter  (.A(R), .Y(keep));
  `RESET_AND \_TECHMAP_REPLACE_.reset_gate  (.A(held), .B(keep), .Y(next));
  $_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

module \$_SDFFE_PP1P_ (input C, input R, input E, input D, output Q);
  wire held;
  wire next;

  $_MUX_ \_TECHMAP_REPLACE_.enable_mux  (.A(Q), .B(D), .S(E), .Y(held));
  `RESET_OR \_TECHMAP_REPLACE_.reset_gate  (.A(held), .B(R), .Y(next));
  $_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule
