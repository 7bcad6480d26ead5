// Correction path of one half
module chan_correct
  import batur_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic [CODE_BITS-1:0]                      code,
  input  logic [CAL_STAGES-1:0][7:0][COEF_BITS-1:0] coefficients,
  input  logic [COEF_BITS-1:0]                      inter_half_offset,
  output logic [23:0]                               corrected,
  output logic [3*CAL_STAGES-1:0]                   stage_codes,
  output logic                                      clipped,
  output logic                                      illegal
);

  localparam int ROWS = 1 + 4 * CAL_STAGES;
  localparam int PARTIAL_ROWS = 3;

  // Remove the offsets of the unsigned rows: -2^21 from the centring of the
  // nominal terms, -2^17 per product row, -2^15 per offset row and for the
  // inter-half offset.
  localparam int NOMINAL_OFFSET = 2 ** 21 + 3 * CAL_STAGES * 2 ** 17 + (CAL_STAGES + 1) * 2 ** 15;
  localparam logic [23:0] NOMINAL_CONSTANT = 24'(-NOMINAL_OFFSET);

  // raw fields
  logic [2:0] raw_code [STAGES];
  logic [2:0] clamped_code [STAGES];
  logic [3:0] raw_flash;
  logic       any_illegal;
  logic       all_high;
  logic       all_low;

  // edge 2
  logic [2:0] code_now [STAGES];
  logic [2:0] code_previous [CAL_STAGES];
  logic [2:0] code_before [CAL_STAGES];
  logic [3:0] flash_now;
  logic [1:0] stage_negatives [CAL_STAGES];
  logic [3:0] next_negative_count;
  logic [3:0] negative_count;
  logic       clipped_now;
  logic       illegal_now;

  // edge 3
  logic [23:0] odd_vector;
  logic [23:0] even_vector;
  logic [23:0] inter_half_row;
  logic [23:0] nominal_sum;
  logic [23:0] nominal_carry;
  logic [23:0] constant_sum;
  logic [23:0] constant_carry;
  logic [CAL_STAGES-1:0][2:0][17:0] next_product_rows;
  logic [CAL_STAGES-1:0][15:0]      next_offset_rows;
  logic [23:0]                      nominal_row;
  logic [CAL_STAGES-1:0][2:0][17:0] product_rows;
  logic [CAL_STAGES-1:0][15:0]      offset_rows;
  logic [3*CAL_STAGES-1:0]          codes_products;
  logic                             clipped_products;
  logic                             illegal_products;

  // edge 4
  logic [ROWS-1:0][23:0]         tree_rows;
  logic [PARTIAL_ROWS-1:0][23:0] next_partial_rows;
  logic [PARTIAL_ROWS-1:0][23:0] partial_rows;
  logic [3*CAL_STAGES-1:0]       codes_partial;
  logic                          clipped_partial;
  logic                          illegal_partial;

  // edge 5
  logic [1:0][23:0] final_rows;

  // split the raw code
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_raw
    assign raw_code[stage] = code[CODE_BITS-1-3*stage -: 3];
  end
  assign raw_flash = code[3:0];

  // clamp code 7 to 6 and find clipped samples
  always_comb begin
    any_illegal = 1'b0;
    all_high = (raw_flash == 4'd15);
    all_low = (raw_flash == 4'd0);
    for (int stage = 0; stage < STAGES; stage++) begin
      clamped_code[stage] = (raw_code[stage] == 3'd7) ? 3'd6 : raw_code[stage];
      any_illegal = any_illegal | (raw_code[stage] == 3'd7);
      all_high = all_high & (clamped_code[stage] == 3'd6);
      all_low = all_low & (clamped_code[stage] == 3'd0);
    end
  end

  // count the negative centred codes of the new history
  always_comb begin
    next_negative_count = '0;
    for (int stage = 0; stage < CAL_STAGES; stage++) begin
      stage_negatives[stage] = 2'(clamped_code[stage] < 3'd3) + 2'(code_now[stage] < 3'd3) + 2'(code_previous[stage] < 3'd3);
      next_negative_count = next_negative_count + 4'(stage_negatives[stage]);
    end
  end

  // edge 2: codes, history and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        code_now[stage] <= 3'd3;
      end
      for (int stage = 0; stage < CAL_STAGES; stage++) begin
        code_previous[stage] <= 3'd3;
        code_before[stage] <= 3'd3;
      end
      flash_now <= '0;
      negative_count <= '0;
      clipped_now <= 1'b0;
      illegal_now <= 1'b0;
    end else begin
      for (int stage = 0; stage < STAGES; stage++) begin
        code_now[stage] <= clamped_code[stage];
      end
      for (int stage = 0; stage < CAL_STAGES; stage++) begin
        code_previous[stage] <= code_now[stage];
        code_before[stage] <= code_previous[stage];
      end
      flash_now <= raw_flash;
      negative_count <= next_negative_count;
      clipped_now <= all_high | all_low;
      illegal_now <= any_illegal;
    end
  end

  // Place the nominal weights 2^(21-2k) of the codes. Odd and even stages
  // fall into two vectors without overlap, with the flash at 2^4 and the
  // negative count in the free low bits.
  assign odd_vector = {2'b00, code_now[0], 1'b0, code_now[2], 1'b0, code_now[4], 1'b0, code_now[6], 7'b0};
  assign even_vector = {4'b0000, code_now[1], 1'b0, code_now[3], 1'b0, code_now[5], 1'b0, flash_now, negative_count};
  assign inter_half_row = {8'b0, ~inter_half_offset[15], inter_half_offset[14:0]};

  // add the nominal terms, the inter-half offset and the constant
  chan_carry_save #(
    .WIDTH(24)
  ) u_nominal_save (
    .first (odd_vector),
    .second(even_vector),
    .third (inter_half_row),
    .sum   (nominal_sum),
    .carry (nominal_carry)
  );

  chan_carry_save #(
    .WIDTH(24)
  ) u_constant_save (
    .first (nominal_sum),
    .second(nominal_carry),
    .third (NOMINAL_CONSTANT),
    .sum   (constant_sum),
    .carry (constant_carry)
  );

  // form the products and offsets of the calibrated stages
  for (genvar stage = 0; stage < CAL_STAGES; stage++) begin : g_stage
    chan_product u_gain (
      .coefficient(coefficients[stage][0]),
      .code       (code_now[stage]),
      .row        (next_product_rows[stage][0])
    );

    chan_product u_first_memory (
      .coefficient(coefficients[stage][1]),
      .code       (code_previous[stage]),
      .row        (next_product_rows[stage][1])
    );

    chan_product u_second_memory (
      .coefficient(coefficients[stage][2]),
      .code       (code_before[stage]),
      .row        (next_product_rows[stage][2])
    );

    chan_offset_select u_offset (
      .offsets(coefficients[stage][7:3]),
      .code   (code_now[stage]),
      .row    (next_offset_rows[stage])
    );
  end

  // edge 3: rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nominal_row <= '0;
      product_rows <= '0;
      offset_rows <= '0;
      codes_products <= '0;
      clipped_products <= 1'b0;
      illegal_products <= 1'b0;
    end else begin
      nominal_row <= constant_sum + constant_carry;
      product_rows <= next_product_rows;
      offset_rows <= next_offset_rows;
      for (int stage = 0; stage < CAL_STAGES; stage++) begin
        codes_products[3*stage +: 3] <= code_now[stage];
      end
      clipped_products <= clipped_now;
      illegal_products <= illegal_now;
    end
  end

  // gather the rows
  assign tree_rows[0] = nominal_row;

  for (genvar stage = 0; stage < CAL_STAGES; stage++) begin : g_rows
    assign tree_rows[1+4*stage] = {6'b0, product_rows[stage][0]};
    assign tree_rows[2+4*stage] = {6'b0, product_rows[stage][1]};
    assign tree_rows[3+4*stage] = {6'b0, product_rows[stage][2]};
    assign tree_rows[4+4*stage] = {8'b0, offset_rows[stage]};
  end

  // reduce the rows
  chan_carry_save_tree #(
    .ROWS       (ROWS),
    .OUTPUT_ROWS(PARTIAL_ROWS),
    .WIDTH      (24)
  ) u_partial_tree (
    .rows_in (tree_rows),
    .rows_out(next_partial_rows)
  );

  // edge 4: partial rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_rows <= '0;
      codes_partial <= '0;
      clipped_partial <= 1'b0;
      illegal_partial <= 1'b0;
    end else begin
      partial_rows <= next_partial_rows;
      codes_partial <= codes_products;
      clipped_partial <= clipped_products;
      illegal_partial <= illegal_products;
    end
  end

  // reduce to two rows
  chan_carry_save_tree #(
    .ROWS       (PARTIAL_ROWS),
    .OUTPUT_ROWS(2),
    .WIDTH      (24)
  ) u_final_tree (
    .rows_in (partial_rows),
    .rows_out(final_rows)
  );

  // edge 5: corrected value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= '0;
      stage_codes <= '0;
      clipped <= 1'b0;
      illegal <= 1'b0;
    end else begin
      corrected <= final_rows[0] + final_rows[1];
      stage_codes <= codes_partial;
      clipped <= clipped_partial;
      illegal <= illegal_partial;
    end
  end

endmodule
