// Channel partition
module chan_cal
  import batur_pkg::*;
(
  input  logic                 DCLK,
  input  logic [CODE_BITS-1:0] code_a,
  input  logic [CODE_BITS-1:0] code_b,
  output logic [WORD_BITS-1:0] word,
  output logic                 ovr,
  input  logic                 CLK_S,
  input  logic                 rst_s_n,
  output logic                 bin_valid,
  input  logic                 bin_ready,
  output logic [BIN_BITS-1:0]  bin_data,
  output logic                 bin_last,
  input  logic                 coef_valid,
  output logic                 coef_ready,
  input  logic [7:0]           coef_addr,
  input  logic [COEF_BITS-1:0] coef_data,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  // The flow stitches the chains after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out
);

  logic                                      clk_s;
  logic                                      rst_n;
  logic                                      dclk_inverted;
  logic                                      capture_clk;
  logic [CODE_BITS-1:0]                      transfer_a;
  logic [CODE_BITS-1:0]                      transfer_b;
  logic                                      transfer_valid;
  logic [CAL_STAGES-1:0][7:0][COEF_BITS-1:0] coefficients_a;
  logic [CAL_STAGES-1:0][7:0][COEF_BITS-1:0] coefficients_b;
  logic [COEF_BITS-1:0]                      inter_half_offset;
  logic                                      start_valid;
  logic [2:0]                                start_stage_a;
  logic [2:0]                                start_stage_b;
  logic [3:0]                                start_log2;
  logic [23:0]                               corrected_a;
  logic [23:0]                               corrected_b;
  logic [3*CAL_STAGES-1:0]                   stage_codes_a;
  logic [3*CAL_STAGES-1:0]                   stage_codes_b;
  logic                                      clipped_a;
  logic                                      clipped_b;
  logic                                      illegal_a;
  logic                                      illegal_b;
  logic                                      sample_valid;
  logic signed [DIFF_BITS-1:0]               sample_diff;
  logic [3*CAL_STAGES-1:0]                   sample_code_a;
  logic [3*CAL_STAGES-1:0]                   sample_code_b;
  logic                                      sample_illegal_a;
  logic                                      sample_illegal_b;

  assign clk_s = CLK_S;
  assign scan_out = '0;

  // reset synchronizer
  reset_sync u_reset_sync (
    .clk      (clk_s),
    .rst_in_n (rst_s_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  // capture clock: inverted DCLK, CLK_S in test
  clock_inv u_dclk_inv (
    .clk_in (DCLK),
    .clk_out(dclk_inverted)
  );

  clock_mux u_dclk_mux (
    .clk_func   (dclk_inverted),
    .clk_test   (clk_s),
    .select_test(scan_mode),
    .clk_out    (capture_clk)
  );

  // capture and transfer
  chan_capture u_capture (
    .capture_clk   (capture_clk),
    .clk           (clk_s),
    .rst_n         (rst_n),
    .code_a_in     (code_a),
    .code_b_in     (code_b),
    .code_a        (transfer_a),
    .code_b        (transfer_b),
    .transfer_valid(transfer_valid)
  );

  // coefficient link end
  chan_coef u_coef (
    .clk              (clk_s),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_addr        (coef_addr),
    .coef_data        (coef_data),
    .coefficients_a   (coefficients_a),
    .coefficients_b   (coefficients_b),
    .inter_half_offset(inter_half_offset),
    .start_valid      (start_valid),
    .start_stage_a    (start_stage_a),
    .start_stage_b    (start_stage_b),
    .start_log2       (start_log2)
  );

  // correction paths
  chan_correct u_correct_a (
    .clk              (clk_s),
    .rst_n            (rst_n),
    .code             (transfer_a),
    .coefficients     (coefficients_a),
    .inter_half_offset('0),
    .corrected        (corrected_a),
    .stage_codes      (stage_codes_a),
    .clipped          (clipped_a),
    .illegal          (illegal_a)
  );

  chan_correct u_correct_b (
    .clk              (clk_s),
    .rst_n            (rst_n),
    .code             (transfer_b),
    .coefficients     (coefficients_b),
    .inter_half_offset(inter_half_offset),
    .corrected        (corrected_b),
    .stage_codes      (stage_codes_b),
    .clipped          (clipped_b),
    .illegal          (illegal_b)
  );

  // average and difference
  chan_combine u_combine (
    .clk             (clk_s),
    .rst_n           (rst_n),
    .transfer_valid  (transfer_valid),
    .corrected_a     (corrected_a),
    .corrected_b     (corrected_b),
    .stage_codes_a   (stage_codes_a),
    .stage_codes_b   (stage_codes_b),
    .clipped_a       (clipped_a),
    .clipped_b       (clipped_b),
    .illegal_a       (illegal_a),
    .illegal_b       (illegal_b),
    .sample_valid    (sample_valid),
    .sample_diff     (sample_diff),
    .sample_code_a   (sample_code_a),
    .sample_code_b   (sample_code_b),
    .sample_illegal_a(sample_illegal_a),
    .sample_illegal_b(sample_illegal_b),
    .word            (word),
    .ovr             (ovr)
  );

  // bins, monitor and block control
  chan_bins u_bins (
    .clk             (clk_s),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_diff     (sample_diff),
    .sample_code_a   (sample_code_a),
    .sample_code_b   (sample_code_b),
    .sample_illegal_a(sample_illegal_a),
    .sample_illegal_b(sample_illegal_b),
    .start_valid     (start_valid),
    .start_stage_a   (start_stage_a),
    .start_stage_b   (start_stage_b),
    .start_log2      (start_log2),
    .bin_valid       (bin_valid),
    .bin_ready       (bin_ready),
    .bin_data        (bin_data),
    .bin_last        (bin_last)
  );

endmodule
