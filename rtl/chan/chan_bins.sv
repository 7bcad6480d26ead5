// Bins, monitor and drain of one channel
module chan_bins
  import batur_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    sample_valid,
  input  logic signed [16:0]      sample_diff,
  input  logic [3*CAL_STAGES-1:0] sample_code_a,
  input  logic [3*CAL_STAGES-1:0] sample_code_b,
  input  logic                    sample_illegal_a,
  input  logic                    sample_illegal_b,
  input  logic                    start_valid,
  input  logic [2:0]              start_stage_a,
  input  logic [2:0]              start_stage_b,
  input  logic [3:0]              start_log2,
  output logic                    bin_valid,
  input  logic                    bin_ready,
  output logic [31:0]             bin_data,
  output logic                    bin_last
);

  localparam logic [10:0] WORD_MONITOR_LOW = 11'd1024;
  localparam logic [10:0] WORD_MONITOR_HIGH = 11'd1025;
  localparam logic [10:0] WORD_ILLEGAL = 11'd1026;
  localparam logic [7:0]  WORD_LEVEL_GROUP = 8'b1000_0001;

  // stage 0
  logic               s0_clear;
  logic               s0_update;
  logic               s0_drain;
  logic [10:0]        s0_index;
  logic               s0_word_a;
  logic               s0_word_b;
  logic               s0_word_monitor_low;
  logic               s0_word_monitor_high;
  logic               s0_word_illegal;
  logic               s0_word_level;
  logic [2:0]         stage_a;
  logic [2:0]         stage_b;
  logic               block_start;
  logic [8:0]         bin_address_a;
  logic [8:0]         bin_address_b;

  // stage 1
  logic               s1_busy_q;
  logic               s1_update_q;
  logic signed [16:0] s1_diff_q;
  logic               s1_illegal_a_q;
  logic               s1_illegal_b_q;
  logic               s1_word_a_q;
  logic               s1_word_b_q;
  logic               s1_word_monitor_low_q;
  logic               s1_word_monitor_high_q;
  logic               s1_word_illegal_q;
  logic               s1_word_level_q;
  logic [2:0]         s1_level_a_q;
  logic [2:0]         s1_level_b_q;
  logic [2:0]         s1_level_index_q;

  // stage 2
  logic signed [16:0] s2_diff_q;
  logic               s2_word_a_q;
  logic               s2_word_b_q;
  logic               s2_word_monitor_low_q;
  logic               s2_word_monitor_high_q;
  logic               s2_word_illegal_q;
  logic               s2_word_level_q;
  logic [2:0]         s2_level_index_q;
  logic [31:0]        s2_read_data_a;
  logic [31:0]        s2_read_data_b;
  logic               s2_push;
  logic [31:0]        s2_push_data;

  logic               monitor_busy;
  logic [47:0]        monitor;
  logic [15:0]        illegal_a;
  logic [15:0]        illegal_b;
  logic [2:0]         level_code_a;
  logic [2:0]         level_code_b;
  logic [15:0]        level_count_a;
  logic [15:0]        level_count_b;
  logic               drain_credit;
  logic               drain_done;

  chan_block_control u_block_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .start_valid  (start_valid),
    .start_stage_a(start_stage_a),
    .start_stage_b(start_stage_b),
    .start_log2   (start_log2),
    .s1_busy      (s1_busy_q),
    .drain_credit (drain_credit),
    .drain_done   (drain_done),
    .s0_clear     (s0_clear),
    .s0_update    (s0_update),
    .s0_drain     (s0_drain),
    .s0_index     (s0_index),
    .stage_a      (stage_a),
    .stage_b      (stage_b),
    .block_start  (block_start)
  );

  chan_bin_history u_history_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_valid(sample_valid),
    .sample_code (sample_code_a),
    .stage       (stage_a),
    .address     (bin_address_a)
  );

  chan_bin_history u_history_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_valid(sample_valid),
    .sample_code (sample_code_b),
    .stage       (stage_b),
    .address     (bin_address_b)
  );

  // decode the drain word
  assign s0_word_a = s0_drain & (s0_index[10:9] == 2'd0);
  assign s0_word_b = s0_drain & (s0_index[10:9] == 2'd1);
  assign s0_word_monitor_low = s0_drain & (s0_index == WORD_MONITOR_LOW);
  assign s0_word_monitor_high = s0_drain & (s0_index == WORD_MONITOR_HIGH);
  assign s0_word_illegal = s0_drain & (s0_index == WORD_ILLEGAL);
  assign s0_word_level = s0_drain & (s0_index[10:3] == WORD_LEVEL_GROUP);

  chan_bin_bank u_bank_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .s0_read     (s0_update | s0_word_a),
    .s0_write    (s0_update | s0_clear | s0_word_a),
    .s0_update   (s0_update),
    .s0_address  (s0_update ? bin_address_a : s0_index[8:0]),
    .s2_diff     (s2_diff_q),
    .s2_read_data(s2_read_data_a)
  );

  chan_bin_bank u_bank_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .s0_read     (s0_update | s0_word_b),
    .s0_write    (s0_update | s0_clear | s0_word_b),
    .s0_update   (s0_update),
    .s0_address  (s0_update ? bin_address_b : s0_index[8:0]),
    .s2_diff     (s2_diff_q),
    .s2_read_data(s2_read_data_b)
  );

  // Carry the operation to stages 1 and 2. The difference is zero for every
  // operation but an update, so clear and drain write zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_busy_q              <= 1'b0;
      s1_update_q            <= 1'b0;
      s1_diff_q              <= '0;
      s1_illegal_a_q         <= 1'b0;
      s1_illegal_b_q         <= 1'b0;
      s1_word_a_q            <= 1'b0;
      s1_word_b_q            <= 1'b0;
      s1_word_monitor_low_q  <= 1'b0;
      s1_word_monitor_high_q <= 1'b0;
      s1_word_illegal_q      <= 1'b0;
      s1_word_level_q        <= 1'b0;
      s1_level_a_q           <= '0;
      s1_level_b_q           <= '0;
      s1_level_index_q       <= '0;
      s2_diff_q              <= '0;
      s2_word_a_q            <= 1'b0;
      s2_word_b_q            <= 1'b0;
      s2_word_monitor_low_q  <= 1'b0;
      s2_word_monitor_high_q <= 1'b0;
      s2_word_illegal_q      <= 1'b0;
      s2_word_level_q        <= 1'b0;
      s2_level_index_q       <= '0;
    end else begin
      s1_busy_q              <= s0_clear | s0_update | s0_drain;
      s1_update_q            <= s0_update;
      s1_diff_q              <= s0_update ? sample_diff : 17'sd0;
      s1_illegal_a_q         <= sample_illegal_a;
      s1_illegal_b_q         <= sample_illegal_b;
      s1_word_a_q            <= s0_word_a;
      s1_word_b_q            <= s0_word_b;
      s1_word_monitor_low_q  <= s0_word_monitor_low;
      s1_word_monitor_high_q <= s0_word_monitor_high;
      s1_word_illegal_q      <= s0_word_illegal;
      s1_word_level_q        <= s0_word_level;
      s1_level_a_q           <= bin_address_a[8:6];
      s1_level_b_q           <= bin_address_b[8:6];
      s1_level_index_q       <= s0_index[2:0];
      s2_diff_q              <= s1_diff_q;
      s2_word_a_q            <= s1_word_a_q;
      s2_word_b_q            <= s1_word_b_q;
      s2_word_monitor_low_q  <= s1_word_monitor_low_q;
      s2_word_monitor_high_q <= s1_word_monitor_high_q;
      s2_word_illegal_q      <= s1_word_illegal_q;
      s2_word_level_q        <= s1_word_level_q;
      s2_level_index_q       <= s1_level_index_q;
    end
  end

  chan_monitor u_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .block_start (block_start),
    .s1_update   (s1_update_q),
    .s1_diff     (s1_diff_q),
    .s1_illegal_a(s1_illegal_a_q),
    .s1_illegal_b(s1_illegal_b_q),
    .busy        (monitor_busy),
    .monitor     (monitor),
    .illegal_a   (illegal_a),
    .illegal_b   (illegal_b)
  );

  // Count the binned samples on each level in stage 1, and read the counts
  // for the drain in stage 2 through the same selection.
  assign level_code_a = s2_word_level_q ? s2_level_index_q : s1_level_a_q;
  assign level_code_b = s2_word_level_q ? s2_level_index_q : s1_level_b_q;

  chan_level_count u_level_count_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .block_start (block_start),
    .count_enable(s1_update_q),
    .code        (level_code_a),
    .selected    (level_count_a)
  );

  chan_level_count u_level_count_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .block_start (block_start),
    .count_enable(s1_update_q),
    .code        (level_code_b),
    .selected    (level_count_b)
  );

  // select the drain word
  assign s2_push = s2_word_a_q | s2_word_b_q | s2_word_monitor_low_q | s2_word_monitor_high_q | s2_word_illegal_q
                 | s2_word_level_q;
  assign s2_push_data = ({32{s2_word_a_q}} & s2_read_data_a)
                      | ({32{s2_word_b_q}} & s2_read_data_b)
                      | ({32{s2_word_monitor_low_q}} & monitor[31:0])
                      | ({32{s2_word_monitor_high_q}} & {16'b0, monitor[47:32]})
                      | ({32{s2_word_illegal_q}} & {illegal_b, illegal_a})
                      | ({32{s2_word_level_q}} & {level_count_b, level_count_a});

  chan_drain_buffer u_drain_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .issue     (s0_drain),
    .credit    (drain_credit),
    .push      (s2_push),
    .push_data (s2_push_data),
    .push_last (s2_word_illegal_q),
    .bin_valid (bin_valid),
    .bin_ready (bin_ready),
    .bin_data  (bin_data),
    .bin_last  (bin_last),
    .last_taken(drain_done)
  );

  // monitor settled before its words
  always @(posedge clk) begin
    if (rst_n) begin
      a_monitor_settled : assert (!(s0_drain & s0_index[10] & !s0_index[3] & (s1_update_q | monitor_busy)))
        else $error("chan_bins: monitor word issued while the monitor still adds");
    end
  end

endmodule
