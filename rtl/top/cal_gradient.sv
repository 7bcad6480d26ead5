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
  localparam int TAPS = 3;
  localparam int LEVELS = 5;

  logic                        prepared_valid;
  logic signed [31:0]          prepared_value;
  logic signed [33:0]          prepared_triple;
  logic                        prepared_first;
  logic                        prepared_group_first;
  // weight of each tap's code: sign and one-hot magnitude of d = code - 3
  logic [TAPS-1:0]             prepared_negative;
  logic [TAPS-1:0]             prepared_one;
  logic [TAPS-1:0]             prepared_two;
  logic [TAPS-1:0]             prepared_three;
  logic [TAPS-1:0]             prepared_four;
  logic [LEVELS-1:0]           prepared_level;

  logic                        accumulate_clk;
  logic signed [SUM_BITS-1:0]  tap_sum [TAPS];
  logic signed [SUM_BITS-1:0]  total_sum;
  logic signed [GROUP_BITS-1:0] group_sum;
  logic signed [GROUP_BITS-1:0] level_sum [LEVELS];

  logic signed [PRODUCT_BITS-1:0] value_extended;
  logic signed [PRODUCT_BITS-1:0] product [TAPS];
  logic signed [SUM_BITS-1:0]     tap_base [TAPS];
  logic signed [SUM_BITS-1:0]     tap_next [TAPS];
  logic signed [SUM_BITS-1:0]     total_base;
  logic signed [GROUP_BITS-1:0]   group_base;
  logic signed [GROUP_BITS-1:0]   group_next;
  logic [2:0]                     code [TAPS];

  // split the bin index into the current and two previous codes
  assign code[0] = word_index[8:6];
  assign code[1] = word_index[5:3];
  assign code[2] = word_index[2:0];

  // prepare triple value, tap weights and offset level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared_valid <= 1'b0;
      prepared_value <= '0;
      prepared_triple <= '0;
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
      prepared_triple <= 34'(signed'(word_data)) + (34'(signed'(word_data)) <<< 1);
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

  // clock the accumulator bank only for prepared words
  clock_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (prepared_valid),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  // form the tap products d * b
  assign value_extended = PRODUCT_BITS'(prepared_value);

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product[tap] = ({PRODUCT_BITS{prepared_one[tap]}} & value_extended)
                   | ({PRODUCT_BITS{prepared_two[tap]}} & (value_extended <<< 1))
                   | ({PRODUCT_BITS{prepared_three[tap]}} & PRODUCT_BITS'(prepared_triple))
                   | ({PRODUCT_BITS{prepared_four[tap]}} & (value_extended <<< 2));
    end
  end

  // restart the sums on the first word of a half and of a group; subtract as ~product + 1
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_base[tap] = prepared_first ? '0 : tap_sum[tap];
      tap_next[tap] = tap_base[tap] + (SUM_BITS'(product[tap]) ^ {SUM_BITS{prepared_negative[tap]}}) + SUM_BITS'(prepared_negative[tap]);
    end
    total_base = prepared_first ? '0 : total_sum;
    group_base = prepared_group_first ? '0 : group_sum;
    group_next = group_base + GROUP_BITS'(prepared_value);
  end

  // accumulate, and copy each group sum to the sum of its offset level
  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_sum <= '0;
      group_sum <= '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_sum[tap] <= '0;
      end
      for (int level = 0; level < LEVELS; level++) begin
        level_sum[level] <= '0;
      end
    end else begin
      total_sum <= total_base + SUM_BITS'(prepared_value);
      group_sum <= group_next;
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_sum[tap] <= tap_next[tap];
      end
      for (int level = 0; level < LEVELS; level++) begin
        if (prepared_level[level]) begin
          level_sum[level] <= group_next;
        end
      end
    end
  end

  // select a gradient by coefficient index
  always_comb begin
    case (select)
      4'd0: selected = tap_sum[0];
      4'd1: selected = tap_sum[1];
      4'd2: selected = tap_sum[2];
      4'd3: selected = SUM_BITS'(level_sum[0]);
      4'd4: selected = SUM_BITS'(level_sum[1]);
      4'd5: selected = SUM_BITS'(level_sum[2]);
      4'd6: selected = SUM_BITS'(level_sum[3]);
      4'd7: selected = SUM_BITS'(level_sum[4]);
      4'd8: selected = total_sum;
      default: selected = '0;
    endcase
  end

  assign busy = word_valid || prepared_valid;

endmodule
