// Coefficient times centred code
module chan_product (
  input  logic [15:0] coefficient,
  input  logic [2:0]  code,
  output logic [17:0] row
);

  logic        negative;
  logic        times_one;
  logic        times_two;
  logic        times_three;
  logic [17:0] single;
  logic [17:0] double;
  logic [17:0] triple;
  logic [17:0] magnitude;
  logic [17:0] signed_row;

  // decode the centred code d = code - 3
  assign negative = (code == 3'd0) | (code == 3'd1) | (code == 3'd2);
  assign times_one = (code == 3'd2) | (code == 3'd4);
  assign times_two = (code == 3'd1) | (code == 3'd5);
  assign times_three = (code == 3'd0) | (code == 3'd6);

  // form the multiples
  assign single = {{2{coefficient[15]}}, coefficient};
  assign double = {coefficient[15], coefficient, 1'b0};
  assign triple = single + double;

  // select the magnitude
  always_comb begin
    if (times_three) begin
      magnitude = triple;
    end else if (times_two) begin
      magnitude = double;
    end else if (times_one) begin
      magnitude = single;
    end else begin
      magnitude = '0;
    end
  end

  // Invert for a negative code. The missing +1 of the negation is added as
  // a count of negative codes in the nominal row.
  assign signed_row = magnitude ^ {18{negative}};

  // Flip the sign bit to make the row unsigned. The 2^17 offset is taken out
  // in the nominal constant.
  assign row = {~signed_row[17], signed_row[16:0]};

endmodule
