// Difference power monitor and illegal-code counters
module chan_monitor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               block_start,
  input  logic               s1_update,
  input  logic signed [16:0] s1_diff,
  input  logic               s1_illegal_a,
  input  logic               s1_illegal_b,
  output logic               busy,
  output logic [47:0]        monitor,
  output logic [15:0]        illegal_a,
  output logic [15:0]        illegal_b
);

  // stage valid flags
  logic        s2_valid_q;
  logic        s3_valid_q;

  // gated register group
  logic [14:0] s2_high_square_q;
  logic [17:0] s2_low_square_q;
  logic [17:0] s2_cross_q;
  logic [32:0] s3_square_q;
  logic [47:0] monitor_q;
  logic [15:0] illegal_a_q;
  logic [15:0] illegal_b_q;

  logic               gated_clk;
  logic               gate_enable;
  logic signed [7:0]  diff_high;
  logic        [8:0]  diff_low;
  logic signed [9:0]  diff_low_signed;
  logic signed [15:0] high_square;
  logic        [17:0] low_square;
  logic signed [17:0] cross_product;
  logic        [32:0] square_parts;
  logic        [32:0] cross_shifted;
  logic        [32:0] s2_square;

  // run the group only at a block start and while samples pass
  assign gate_enable = block_start | s1_update | s2_valid_q | s3_valid_q;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Split e into a signed high part h and an unsigned low part l, so that
  // e^2 = h^2 * 2^18 + l^2 + h*l * 2^10 and l^2 stays below 2^18.
  assign diff_high = s1_diff[16:9];
  assign diff_low = s1_diff[8:0];
  assign diff_low_signed = {1'b0, diff_low};
  assign high_square = diff_high * diff_high;
  assign low_square = diff_low * diff_low;
  assign cross_product = diff_high * diff_low_signed;

  // join the squares and add the cross term
  assign square_parts = {s2_high_square_q, s2_low_square_q};
  assign cross_shifted = {{5{s2_cross_q[17]}}, s2_cross_q, 10'b0};
  assign s2_square = square_parts + cross_shifted;

  // advance the stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_update;
      s3_valid_q <= s2_valid_q;
    end
  end

  // accumulate e^2 and count illegal codes
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_high_square_q <= '0;
      s2_low_square_q  <= '0;
      s2_cross_q       <= '0;
      s3_square_q      <= '0;
      monitor_q        <= '0;
      illegal_a_q      <= '0;
      illegal_b_q      <= '0;
    end else begin
      s2_high_square_q <= high_square[14:0];
      s2_low_square_q  <= low_square;
      s2_cross_q       <= cross_product;
      s3_square_q      <= s2_square;
      if (block_start) begin
        monitor_q   <= '0;
        illegal_a_q <= '0;
        illegal_b_q <= '0;
      end else begin
        if (s3_valid_q) begin
          monitor_q <= monitor_q + {15'b0, s3_square_q};
        end
        if (s1_update & s1_illegal_a & (illegal_a_q != 16'hFFFF)) begin
          illegal_a_q <= illegal_a_q + 16'd1;
        end
        if (s1_update & s1_illegal_b & (illegal_b_q != 16'hFFFF)) begin
          illegal_b_q <= illegal_b_q + 16'd1;
        end
      end
    end
  end

  assign busy = s2_valid_q | s3_valid_q;
  assign monitor = monitor_q;
  assign illegal_a = illegal_a_q;
  assign illegal_b = illegal_b_q;

endmodule
