// Level offset select
module chan_offset_select (
  input  logic [4:0][15:0] offsets,
  input  logic [2:0]       code,
  output logic [15:0]      row
);

  logic [15:0] minus_three;
  logic [15:0] minus_two;
  logic [15:0] minus_one;
  logic [15:0] plus_one;
  logic [15:0] plus_two;
  logic [15:0] offset;

  // name the five free levels
  assign minus_three = offsets[0];
  assign minus_two = offsets[1];
  assign minus_one = offsets[2];
  assign plus_one = offsets[3];
  assign plus_two = offsets[4];

  // pick the offset of the level, zero for levels 0 and +3
  always_comb begin
    case (code)
      3'd0:    offset = minus_three;
      3'd1:    offset = minus_two;
      3'd2:    offset = minus_one;
      3'd4:    offset = plus_one;
      3'd5:    offset = plus_two;
      default: offset = '0;
    endcase
  end

  // Flip the sign bit to make the row unsigned. The 2^15 offset is taken out
  // in the nominal constant.
  assign row = {~offset[15], offset[14:0]};

endmodule
