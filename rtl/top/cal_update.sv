// Coefficient update pipeline
module cal_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic signed [43:0] gradient,
  input  logic               negate,
  input  logic [5:0]         shift,
  input  logic signed [31:0] stored,
  output logic               updated_valid,
  output logic signed [31:0] updated,
  output logic               copy_valid,
  input  logic               copy_taken,
  output logic signed [15:0] copy
);

  localparam int GRADIENT_BITS = 45;
  localparam int SCALED_BITS = GRADIENT_BITS + 16;
  localparam int INCREMENT_BITS = 23;
  // the rounding add and the subtraction each take a lower and an upper cycle
  localparam int ROUND_LOW_BITS = 23;
  localparam int ROUND_HIGH_BITS = GRADIENT_BITS - ROUND_LOW_BITS;
  localparam int WORD_LOW_BITS = 16;
  localparam int WORD_HIGH_BITS = 32 - WORD_LOW_BITS;
  localparam logic signed [31:0] WORD_MAX = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] WORD_MIN = 32'sh8000_0000;
  localparam logic signed [16:0] COPY_MAX = 17'sd32767;
  localparam logic signed [16:0] COPY_MIN = -17'sd32767;

  logic                              select_valid;
  logic [GRADIENT_BITS-1:0]          select_gradient;
  logic                              select_negate;
  logic [5:0]                        select_shift;

  logic                              low_valid;
  logic [ROUND_LOW_BITS-1:0]         low_gradient;
  logic                              low_carry;
  logic [ROUND_HIGH_BITS-1:0]        low_upper;
  logic [5:0]                        low_shift;

  logic                              round_valid;
  logic signed [GRADIENT_BITS-1:0]   round_gradient;
  logic [5:0]                        round_shift;

  logic                              step_valid;
  logic signed [31:0]                step;

  logic                              difference_valid;
  logic [WORD_LOW_BITS-1:0]          difference_low;
  logic                              difference_carry;
  logic [WORD_HIGH_BITS-1:0]         difference_step;

  logic [INCREMENT_BITS-1:0]         round_bit;
  logic [ROUND_LOW_BITS+1:0]         round_low_sum;
  logic signed [SCALED_BITS-1:0]     scaled;
  logic                              scaled_high;
  logic                              scaled_low;
  logic signed [31:0]                step_next;
  logic [WORD_LOW_BITS+1:0]          difference_low_sum;
  logic [WORD_HIGH_BITS+1:0]         difference_high_sum;
  logic signed [32:0]                difference;
  logic signed [31:0]                updated_next;
  logic signed [16:0]                copy_rounded;
  logic signed [15:0]                copy_next;

  // select the gradient and its shift; half B takes -G as ~G + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_gradient <= '0;
      select_negate <= 1'b0;
      select_shift <= '0;
    end else begin
      select_valid <= issue;
      select_gradient <= GRADIENT_BITS'(gradient) ^ {GRADIENT_BITS{negate}};
      select_negate <= negate;
      select_shift <= shift;
    end
  end

  // Add half of the last kept bit; below a shift of 17 it falls into the zero
  // fraction. The bit is decoded from the registered shift: a registered copy
  // of it would equal the shift's top bit for every shift the engine issues,
  // and synthesis would merge the two registers.
  always_comb begin
    round_bit = '0;
    if (select_shift > 6'd16) begin
      round_bit = INCREMENT_BITS'(1) << (select_shift - 6'd17);
    end
  end

  // add the rounding bit and the +1 of the negation to the lower part; the low bit pair carries the +1
  assign round_low_sum = {1'b0, select_gradient[ROUND_LOW_BITS-1:0], 1'b1}
                       + {1'b0, ROUND_LOW_BITS'(round_bit), select_negate};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_gradient <= '0;
      low_carry <= 1'b0;
      low_upper <= '0;
      low_shift <= '0;
    end else begin
      low_valid <= select_valid;
      low_gradient <= round_low_sum[ROUND_LOW_BITS:1];
      low_carry <= round_low_sum[ROUND_LOW_BITS+1];
      low_upper <= select_gradient[GRADIENT_BITS-1:ROUND_LOW_BITS];
      low_shift <= select_shift;
    end
  end

  // carry into the upper part
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_gradient <= '0;
      round_shift <= '0;
    end else begin
      round_valid <= low_valid;
      round_gradient <= {low_upper + ROUND_HIGH_BITS'(low_carry), low_gradient};
      round_shift <= low_shift;
    end
  end

  // scale by 2^16 / 2^shift and saturate the step
  always_comb begin
    scaled = signed'({round_gradient, 16'd0}) >>> round_shift;
    scaled_high = !scaled[SCALED_BITS-1] && |scaled[SCALED_BITS-2:31];
    scaled_low = scaled[SCALED_BITS-1] && !(&scaled[SCALED_BITS-2:31]);
    if (scaled_high) begin
      step_next = WORD_MAX;
    end else if (scaled_low) begin
      step_next = WORD_MIN;
    end else begin
      step_next = scaled[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step <= '0;
    end else begin
      step_valid <= round_valid;
      step <= step_next;
    end
  end

  // subtract the lower half of the step from the stored coefficient as stored + ~step + 1
  assign difference_low_sum = {1'b0, stored[WORD_LOW_BITS-1:0], 1'b1} + {1'b0, ~step[WORD_LOW_BITS-1:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_low <= '0;
      difference_carry <= 1'b0;
      difference_step <= '0;
    end else begin
      difference_valid <= step_valid;
      difference_low <= difference_low_sum[WORD_LOW_BITS:1];
      difference_carry <= difference_low_sum[WORD_LOW_BITS+1];
      difference_step <= step[31:WORD_LOW_BITS];
    end
  end

  // subtract the upper half and saturate; the stored word is held until its write
  always_comb begin
    difference_high_sum = {(WORD_HIGH_BITS + 1)'(signed'(stored[31:WORD_LOW_BITS])), 1'b1}
                        + {~(WORD_HIGH_BITS + 1)'(signed'(difference_step)), difference_carry};
    difference = {difference_high_sum[WORD_HIGH_BITS+1:1], difference_low};
    if (difference[32] == difference[31]) begin
      updated_next = difference[31:0];
    end else if (difference[32]) begin
      updated_next = WORD_MIN;
    end else begin
      updated_next = WORD_MAX;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updated_valid <= 1'b0;
      updated <= '0;
    end else begin
      updated_valid <= difference_valid;
      updated <= updated_next;
    end
  end

  // round the upper half and clamp it to the symmetric 16-bit range
  always_comb begin
    copy_rounded = 17'(signed'(updated[31:16])) + 17'(updated[15]);
    if (copy_rounded > COPY_MAX) begin
      copy_next = COPY_MAX[15:0];
    end else if (copy_rounded < COPY_MIN) begin
      copy_next = COPY_MIN[15:0];
    end else begin
      copy_next = copy_rounded[15:0];
    end
  end

  // hold the copy until the link takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy <= '0;
    end else if (updated_valid) begin
      copy_valid <= 1'b1;
      copy <= copy_next;
    end else if (copy_taken) begin
      copy_valid <= 1'b0;
    end
  end

endmodule
