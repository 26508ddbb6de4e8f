// Output pad, 16 mA or 30 mA.
module pad_out #(
  parameter int DRIVE_MA = 16
) (
  input  logic  c2p,
  output logic  pad
);

  // Supplies are joined by the floorplan's global connections.
  /* verilator lint_off PINMISSING */
  if (DRIVE_MA == 30) begin : high_drive
    (* keep *)
    sg13g2_IOPadOut30mA u_cell (
      .pad(pad),
      .c2p(c2p)
    );
  end else begin : normal_drive
    (* keep *)
    sg13g2_IOPadOut16mA u_cell (
      .pad(pad),
      .c2p(c2p)
    );
  end
  /* verilator lint_on PINMISSING */

endmodule
