// Input pad.
module pad_in (
  input  logic  pad,
  output logic  p2c
);

  // Supplies are joined by the floorplan's global connections. The kit's
  // model declares the pad inout, which Verilator takes as a write to our input.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */
  (* keep *)
  sg13g2_IOPadIn u_cell (
    .pad(pad),
    .p2c(p2c)
  );
  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

endmodule
