// Clock inverter
module clock_inv (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_inv_2 u_cell (
    .Y(clk_out),
    .A(clk_in)
  );

endmodule
