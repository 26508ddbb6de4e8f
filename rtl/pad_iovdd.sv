// I/O supply pad.
module pad_iovdd;

  // Nothing in the netlist reads a supply pad, so it is kept by attribute.
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();
  /* verilator lint_on PINMISSING */

endmodule
