// Carry-save adder
module chan_carry_save #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  // add bitwise without carry
  assign sum = first ^ second ^ third;

  // shift carries one place up, dropping the top one
  assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
  assign carry = {majority, 1'b0};

endmodule
