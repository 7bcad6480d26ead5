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
  localparam int INCREMENT_BITS = 17;
  localparam logic signed [31:0] WORD_MAX = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] WORD_MIN = 32'sh8000_0000;
  localparam logic signed [16:0] COPY_MAX = 17'sd32767;
  localparam logic signed [16:0] COPY_MIN = -17'sd32767;

  logic                            select_valid;
  logic signed [GRADIENT_BITS-1:0] select_gradient;
  logic                            select_negate;
  logic [5:0]                      select_shift;
  logic [INCREMENT_BITS-1:0]       select_increment;

  logic                            round_valid;
  logic signed [GRADIENT_BITS-1:0] round_gradient;
  logic [5:0]                      round_shift;

  logic                            step_valid;
  logic signed [31:0]              step;

  logic [INCREMENT_BITS-1:0]       round_bit;
  logic signed [SCALED_BITS-1:0]   scaled;
  logic signed [31:0]              step_next;
  logic signed [32:0]              difference;
  logic signed [31:0]              updated_next;
  logic signed [16:0]              copy_rounded;
  logic signed [15:0]              copy_next;

  // add half of the last kept bit; below a shift of 17 it falls into the zero fraction
  always_comb begin
    round_bit = '0;
    if (shift > 6'd16) begin
      round_bit = INCREMENT_BITS'(1) << (shift - 6'd17);
    end
  end

  // select the gradient, its shift and its increment; half B adds the one of -G = ~G + 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_gradient <= '0;
      select_negate <= 1'b0;
      select_shift <= '0;
      select_increment <= '0;
    end else begin
      select_valid <= issue;
      select_gradient <= GRADIENT_BITS'(gradient);
      select_negate <= negate;
      select_shift <= shift;
      select_increment <= round_bit + INCREMENT_BITS'(negate);
    end
  end

  // negate for half B and round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_gradient <= '0;
      round_shift <= '0;
    end else begin
      round_valid <= select_valid;
      round_gradient <= (select_gradient ^ {GRADIENT_BITS{select_negate}}) + GRADIENT_BITS'(select_increment);
      round_shift <= select_shift;
    end
  end

  // scale by 2^16 / 2^shift and saturate the step
  always_comb begin
    scaled = signed'({round_gradient, 16'd0}) >>> round_shift;
    if (scaled > SCALED_BITS'(WORD_MAX)) begin
      step_next = WORD_MAX;
    end else if (scaled < SCALED_BITS'(WORD_MIN)) begin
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

  // subtract the step from the stored coefficient and saturate
  always_comb begin
    difference = 33'(stored) - 33'(step);
    if (difference > 33'(WORD_MAX)) begin
      updated_next = WORD_MAX;
    end else if (difference < 33'(WORD_MIN)) begin
      updated_next = WORD_MIN;
    end else begin
      updated_next = difference[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updated_valid <= 1'b0;
      updated <= '0;
    end else begin
      updated_valid <= step_valid;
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
