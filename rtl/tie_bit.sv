// Constant bit held by a named tie cell, with one of the other value beside it.
module tie_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic q
);

  // A metal-only change moves the bit by wiring q to the other cell, so both
  // cells are kept whichever one VALUE takes.
  /* verilator lint_off UNUSEDSIGNAL */
  logic high;
  logic low;
  /* verilator lint_on UNUSEDSIGNAL */

  (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign q = VALUE ? high : low;

endmodule
