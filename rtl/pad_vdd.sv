// Core supply pad.
module pad_vdd;

  // Nothing in the netlist reads a supply pad, so it is kept by attribute.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadVdd u_cell ();
  /* verilator lint_on PINMISSING */

endmodule
