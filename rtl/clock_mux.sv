// Clock multiplexer from the kit: clk1 when select is high.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  sg13g2_mux2_2 u_cell (
    .X(clk),
    .A0(clk0),
    .A1(clk1),
    .S(select)
  );

endmodule
