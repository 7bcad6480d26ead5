// Gradient accumulators
module cal_gradient (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               word_valid,
  input  logic [8:0]         word_index,
  input  logic [31:0]        word_data,
  input  logic [3:0]         select,
  output logic signed [43:0] selected,
  output logic               busy
);

  localparam int SUM_BITS = 44;
  localparam int PRODUCT_BITS = 35;
  // a group of 64 bins with one code of the stage under calibration
  localparam int GROUP_BITS = 38;
  // every sum is added in a lower and an upper part, one cycle apart
  localparam int LOW_BITS = 22;
  localparam int SUM_HIGH_BITS = SUM_BITS - LOW_BITS;
  localparam int GROUP_HIGH_BITS = GROUP_BITS - LOW_BITS;
  localparam int PRODUCT_HIGH_BITS = PRODUCT_BITS - LOW_BITS;
  localparam int VALUE_HIGH_BITS = 32 - LOW_BITS;
  localparam int TAPS = 3;
  localparam int LEVELS = 5;

  // prepared word
  logic                        prepared_valid;
  logic signed [31:0]          prepared_value;
  logic [LOW_BITS-1:0]         prepared_triple_low;
  logic [1:0]                  prepared_triple_carry;
  logic                        prepared_first;
  logic                        prepared_group_first;
  // weight of each tap's code: sign and one-hot magnitude of d = code - 3
  logic [TAPS-1:0]             prepared_negative;
  logic [TAPS-1:0]             prepared_one;
  logic [TAPS-1:0]             prepared_two;
  logic [TAPS-1:0]             prepared_three;
  logic [TAPS-1:0]             prepared_four;
  logic [LEVELS-1:0]           prepared_level;

  // operands
  logic                        operand_valid;
  logic [PRODUCT_BITS-1:0]     operand [TAPS];
  logic [TAPS-1:0]             operand_negative;
  logic signed [31:0]          operand_value;
  logic                        operand_first;
  logic                        operand_group_first;
  logic [LEVELS-1:0]           operand_level;

  // lower parts and what the upper parts take from them
  logic                        low_clk;
  logic                        low_valid;
  logic [LOW_BITS-1:0]         tap_low [TAPS];
  logic [TAPS-1:0]             tap_carry;
  logic [PRODUCT_HIGH_BITS-1:0] tap_operand_high [TAPS];
  logic [LOW_BITS-1:0]         total_low;
  logic                        total_carry;
  logic [LOW_BITS-1:0]         group_low;
  logic                        group_carry;
  logic [LOW_BITS-1:0]         level_low [LEVELS];
  logic [VALUE_HIGH_BITS-1:0]  value_high;
  logic                        low_first;
  logic                        low_group_first;
  logic [LEVELS-1:0]           low_level;

  // upper parts
  logic                        high_clk;
  logic [SUM_HIGH_BITS-1:0]    tap_high [TAPS];
  logic [SUM_HIGH_BITS-1:0]    total_high;
  logic [GROUP_HIGH_BITS-1:0]  group_high;
  logic [GROUP_HIGH_BITS-1:0]  level_high [LEVELS];

  logic [LOW_BITS+1:0]         triple_low_sum;
  logic [PRODUCT_HIGH_BITS-1:0] triple_high;
  logic [LOW_BITS-1:0]         product_low [TAPS];
  logic [PRODUCT_HIGH_BITS-1:0] product_high [TAPS];
  logic [LOW_BITS+1:0]         tap_low_sum [TAPS];
  logic [LOW_BITS:0]           total_low_sum;
  logic [LOW_BITS:0]           group_low_sum;
  logic [SUM_HIGH_BITS:0]      tap_high_sum [TAPS];
  logic [SUM_HIGH_BITS:0]      total_high_sum;
  logic [GROUP_HIGH_BITS:0]    group_high_sum;
  logic [2:0]                  code [TAPS];

  // split the bin index into the current and two previous codes
  assign code[0] = word_index[8:6];
  assign code[1] = word_index[5:3];
  assign code[2] = word_index[2:0];

  // form the lower part of 3 * b and its carry of up to 2
  assign triple_low_sum = (LOW_BITS + 2)'(word_data[LOW_BITS-1:0]) + (LOW_BITS + 2)'({word_data[LOW_BITS-1:0], 1'b0});

  // prepare triple value, tap weights and offset level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared_valid <= 1'b0;
      prepared_value <= '0;
      prepared_triple_low <= '0;
      prepared_triple_carry <= '0;
      prepared_first <= 1'b0;
      prepared_group_first <= 1'b0;
      prepared_level <= '0;
      prepared_negative <= '0;
      prepared_one <= '0;
      prepared_two <= '0;
      prepared_three <= '0;
      prepared_four <= '0;
    end else begin
      prepared_valid <= word_valid;
      prepared_value <= word_data;
      prepared_triple_low <= triple_low_sum[LOW_BITS-1:0];
      prepared_triple_carry <= triple_low_sum[LOW_BITS+1:LOW_BITS];
      prepared_first <= word_index == 9'd0;
      prepared_group_first <= word_index[5:0] == 6'd0;
      for (int tap = 0; tap < TAPS; tap++) begin
        prepared_negative[tap] <= code[tap] < 3'd3;
        prepared_one[tap] <= code[tap] == 3'd2 || code[tap] == 3'd4;
        prepared_two[tap] <= code[tap] == 3'd1 || code[tap] == 3'd5;
        prepared_three[tap] <= code[tap] == 3'd0 || code[tap] == 3'd6;
        prepared_four[tap] <= code[tap] == 3'd7;
      end
      // offset levels -3, -2, -1, +1 and +2 are codes 0, 1, 2, 4 and 5
      prepared_level[0] <= word_index[8:6] == 3'd0;
      prepared_level[1] <= word_index[8:6] == 3'd1;
      prepared_level[2] <= word_index[8:6] == 3'd2;
      prepared_level[3] <= word_index[8:6] == 3'd4;
      prepared_level[4] <= word_index[8:6] == 3'd5;
    end
  end

  // finish 3 * b in the upper part
  assign triple_high = PRODUCT_HIGH_BITS'(signed'(prepared_value[31:LOW_BITS]))
                     + PRODUCT_HIGH_BITS'(signed'({prepared_value[31:LOW_BITS], 1'b0}))
                     + PRODUCT_HIGH_BITS'(prepared_triple_carry);

  // form the tap products d * b in lower and sign-extended upper parts
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product_low[tap] = ({LOW_BITS{prepared_one[tap]}} & prepared_value[LOW_BITS-1:0])
                       | ({LOW_BITS{prepared_two[tap]}} & {prepared_value[LOW_BITS-2:0], 1'b0})
                       | ({LOW_BITS{prepared_three[tap]}} & prepared_triple_low)
                       | ({LOW_BITS{prepared_four[tap]}} & {prepared_value[LOW_BITS-3:0], 2'b00});
      product_high[tap] = ({PRODUCT_HIGH_BITS{prepared_one[tap]}} & PRODUCT_HIGH_BITS'(signed'(prepared_value[31:LOW_BITS])))
                        | ({PRODUCT_HIGH_BITS{prepared_two[tap]}} & PRODUCT_HIGH_BITS'(signed'(prepared_value[31:LOW_BITS-1])))
                        | ({PRODUCT_HIGH_BITS{prepared_three[tap]}} & triple_high)
                        | ({PRODUCT_HIGH_BITS{prepared_four[tap]}} & PRODUCT_HIGH_BITS'(signed'(prepared_value[31:LOW_BITS-2])));
    end
  end

  // register the operands; subtract as ~product + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_negative <= '0;
      operand_value <= '0;
      operand_first <= 1'b0;
      operand_group_first <= 1'b0;
      operand_level <= '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        operand[tap] <= '0;
      end
    end else begin
      operand_valid <= prepared_valid;
      operand_negative <= prepared_negative;
      operand_value <= prepared_value;
      operand_first <= prepared_first;
      operand_group_first <= prepared_group_first;
      operand_level <= prepared_level;
      for (int tap = 0; tap < TAPS; tap++) begin
        operand[tap] <= {product_high[tap], product_low[tap]} ^ {PRODUCT_BITS{prepared_negative[tap]}};
      end
    end
  end

  // clock the lower parts only for operands and the upper parts a cycle later
  clock_gate u_low_gate (
    .clk        (clk),
    .enable     (operand_valid),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  clock_gate u_high_gate (
    .clk        (clk),
    .enable     (low_valid),
    .test_enable(scan_en),
    .gated_clk  (high_clk)
  );

  // add the lower parts; the low bit pair carries the +1 of a negative product into one adder
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_low_sum[tap] = {1'b0, operand_first ? LOW_BITS'(0) : tap_low[tap], 1'b1}
                       + {1'b0, operand[tap][LOW_BITS-1:0], operand_negative[tap]};
    end
    total_low_sum = {1'b0, operand_first ? LOW_BITS'(0) : total_low} + {1'b0, operand_value[LOW_BITS-1:0]};
    group_low_sum = {1'b0, operand_group_first ? LOW_BITS'(0) : group_low} + {1'b0, operand_value[LOW_BITS-1:0]};
  end

  // restart the sums on the first word of a half and of a group, and copy each group sum to its offset level
  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_carry <= '0;
      total_low <= '0;
      total_carry <= 1'b0;
      group_low <= '0;
      group_carry <= 1'b0;
      value_high <= '0;
      low_first <= 1'b0;
      low_group_first <= 1'b0;
      low_level <= '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_low[tap] <= '0;
        tap_operand_high[tap] <= '0;
      end
      for (int level = 0; level < LEVELS; level++) begin
        level_low[level] <= '0;
      end
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_low[tap] <= tap_low_sum[tap][LOW_BITS:1];
        tap_carry[tap] <= tap_low_sum[tap][LOW_BITS+1];
        tap_operand_high[tap] <= operand[tap][PRODUCT_BITS-1:LOW_BITS];
      end
      total_low <= total_low_sum[LOW_BITS-1:0];
      total_carry <= total_low_sum[LOW_BITS];
      group_low <= group_low_sum[LOW_BITS-1:0];
      group_carry <= group_low_sum[LOW_BITS];
      for (int level = 0; level < LEVELS; level++) begin
        if (operand_level[level]) begin
          level_low[level] <= group_low_sum[LOW_BITS-1:0];
        end
      end
      value_high <= operand_value[31:LOW_BITS];
      low_first <= operand_first;
      low_group_first <= operand_group_first;
      low_level <= operand_level;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= operand_valid;
    end
  end

  // add the upper parts with the carries of the lower parts
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_high_sum[tap] = {low_first ? SUM_HIGH_BITS'(0) : tap_high[tap], 1'b1}
                        + {SUM_HIGH_BITS'(signed'(tap_operand_high[tap])), tap_carry[tap]};
    end
    total_high_sum = {low_first ? SUM_HIGH_BITS'(0) : total_high, 1'b1}
                   + {SUM_HIGH_BITS'(signed'(value_high)), total_carry};
    group_high_sum = {low_group_first ? GROUP_HIGH_BITS'(0) : group_high, 1'b1}
                   + {GROUP_HIGH_BITS'(signed'(value_high)), group_carry};
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_high <= '0;
      group_high <= '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_high[tap] <= '0;
      end
      for (int level = 0; level < LEVELS; level++) begin
        level_high[level] <= '0;
      end
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_high[tap] <= tap_high_sum[tap][SUM_HIGH_BITS:1];
      end
      total_high <= total_high_sum[SUM_HIGH_BITS:1];
      group_high <= group_high_sum[GROUP_HIGH_BITS:1];
      for (int level = 0; level < LEVELS; level++) begin
        if (low_level[level]) begin
          level_high[level] <= group_high_sum[GROUP_HIGH_BITS:1];
        end
      end
    end
  end

  // select a gradient by coefficient index
  always_comb begin
    case (select)
      4'd0: selected = {tap_high[0], tap_low[0]};
      4'd1: selected = {tap_high[1], tap_low[1]};
      4'd2: selected = {tap_high[2], tap_low[2]};
      4'd3: selected = SUM_BITS'(signed'({level_high[0], level_low[0]}));
      4'd4: selected = SUM_BITS'(signed'({level_high[1], level_low[1]}));
      4'd5: selected = SUM_BITS'(signed'({level_high[2], level_low[2]}));
      4'd6: selected = SUM_BITS'(signed'({level_high[3], level_low[3]}));
      4'd7: selected = SUM_BITS'(signed'({level_high[4], level_low[4]}));
      4'd8: selected = {total_high, total_low};
      default: selected = '0;
    endcase
  end

  assign busy = word_valid || prepared_valid || operand_valid || low_valid;

endmodule
