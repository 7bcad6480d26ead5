// Average and difference of the halves
module chan_combine
  import batur_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          transfer_valid,
  input  logic [23:0]                   corrected_a,
  input  logic [23:0]                   corrected_b,
  input  logic [3*CAL_STAGES-1:0]       stage_codes_a,
  input  logic [3*CAL_STAGES-1:0]       stage_codes_b,
  input  logic                          clipped_a,
  input  logic                          clipped_b,
  input  logic                          illegal_a,
  input  logic                          illegal_b,
  output logic                          sample_valid,
  output logic signed [DIFF_BITS-1:0]   sample_diff,
  output logic [3*CAL_STAGES-1:0]       sample_code_a,
  output logic [3*CAL_STAGES-1:0]       sample_code_b,
  output logic                          sample_illegal_a,
  output logic                          sample_illegal_b,
  output logic [WORD_BITS-1:0]          word,
  output logic                          ovr
);

  localparam logic [24:0] ROUNDING = 25'd256;

  logic [3:0]           valid_delay;
  logic [24:0]          extended_a;
  logic [24:0]          extended_b;
  logic [24:0]          round_sum;
  logic [24:0]          round_carry;
  // the low bits only carry into the rounded average
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0]          total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0]          difference;
  logic                 total_high;
  logic                 total_low;
  logic                 difference_high;
  logic                 difference_low;
  logic                 either_clipped;
  logic [WORD_BITS-1:0] average_bits;
  logic [DIFF_BITS-1:0] difference_bits;
  logic [WORD_BITS-1:0] next_word;
  logic [DIFF_BITS-1:0] next_diff;
  logic                 word_saturated;
  logic [WORD_BITS-1:0] average;
  logic                 overrange;

  // follow the first real sample to edge 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[2:0], transfer_valid};
    end
  end

  // sign-extend both halves
  assign extended_a = {corrected_a[23], corrected_a};
  assign extended_b = {corrected_b[23], corrected_b};

  // add the halves with the rounding constant
  chan_carry_save #(
    .WIDTH(25)
  ) u_round_save (
    .first (extended_a),
    .second(extended_b),
    .third (ROUNDING),
    .sum   (round_sum),
    .carry (round_carry)
  );

  assign total = round_sum + round_carry;

  // subtract the halves
  assign difference = extended_a - extended_b;

  // saturate the average to 14 bits
  assign total_high = ~total[24] & (total[23:22] != 2'b00);
  assign total_low = total[24] & (total[23:22] != 2'b11);
  assign word_saturated = total_high | total_low;
  assign average_bits = total[22:9];

  always_comb begin
    if (total_high) begin
      next_word = 14'h1FFF;
    end else if (total_low) begin
      next_word = 14'h2000;
    end else begin
      next_word = average_bits;
    end
  end

  // saturate the difference to 17 bits, zero when clipped
  assign difference_high = ~difference[24] & (difference[23:16] != 8'h00);
  assign difference_low = difference[24] & (difference[23:16] != 8'hFF);
  assign either_clipped = clipped_a | clipped_b;
  assign difference_bits = difference[16:0];

  always_comb begin
    if (either_clipped) begin
      next_diff = '0;
    end else if (difference_high) begin
      next_diff = 17'h0FFFF;
    end else if (difference_low) begin
      next_diff = 17'h10000;
    end else begin
      next_diff = difference_bits;
    end
  end

  // edge 6: average, overrange and difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_diff <= '0;
      sample_code_a <= '0;
      sample_code_b <= '0;
      sample_illegal_a <= 1'b0;
      sample_illegal_b <= 1'b0;
      average <= '0;
      overrange <= 1'b0;
    end else begin
      sample_valid <= valid_delay[3];
      sample_diff <= next_diff;
      sample_code_a <= stage_codes_a;
      sample_code_b <= stage_codes_b;
      sample_illegal_a <= illegal_a;
      sample_illegal_b <= illegal_b;
      average <= next_word;
      overrange <= word_saturated | either_clipped;
    end
  end

  // Edge 7: output registers. They hold zero until the first real sample
  // after reset arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      ovr <= 1'b0;
    end else begin
      word <= sample_valid ? average : '0;
      ovr <= sample_valid & overrange;
    end
  end

endmodule
