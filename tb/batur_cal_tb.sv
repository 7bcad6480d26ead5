// Batur-CAL top-level testbench
module batur_cal_tb;

  import batur_tb_pkg::*;

  localparam longint STAGE1_WEIGHT = 524288;
  localparam longint FULL_SCALE = 2097152;
  localparam int LATENCY = 7;
  localparam int HISTORY = 256;

  // Sources
  localparam int SOURCE_MODEL = 0;
  localparam int SOURCE_PATTERN = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_SINE = 3;
  localparam int SOURCE_CONSTANT = 4;
  localparam real PI = 3.14159265358979;

  // Word checks
  localparam int CHECK_OFF = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_LOOSE = 2;
  localparam int CHECK_DEFER = 3;
  localparam int LOG_SIZE = 16384;
  localparam int LOOSE_TOLERANCE = 64;

  // Block timing: the start and the bin pipeline, and one channel's drain of 1,034 words with the engine's updates
  localparam int START_ALLOWANCE = 64;
  localparam int SERVICE_LIMIT = 1034 + 400;

  // Run control
  string test_name;
  real period_ns;
  int period_ps;
  int unsigned failures;
  int unsigned checked_words;
  bit clocks_ready;
  bit scan_run;

  // Clocks and resets
  logic CLK_S;
  logic CLK_RING;
  logic SCAN_CLK;
  logic ring_clock;
  logic [3:0] dclk;
  logic rst_s_n;
  logic rst_ring_n;
  bit   ring_master_armed;
  real dclk_offset_ns [CHANNELS];
  real dclk_duty [CHANNELS];
  int unsigned s_edge;
  int unsigned release_edge;
  bit          released;
  int reset_settle;

  // Ports
  logic [3:0][24:0] code_a;
  logic [3:0][24:0] code_b;
  logic [3:0][13:0] word;
  logic [3:0] ovr;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  batur_cal dut (
    .CLK_S(CLK_S),
    .rst_s_n(rst_s_n),
    .DCLK0(dclk[0]),
    .DCLK1(dclk[1]),
    .DCLK2(dclk[2]),
    .DCLK3(dclk[3]),
    .ch0_code_a(code_a[0]),
    .ch0_code_b(code_b[0]),
    .ch1_code_a(code_a[1]),
    .ch1_code_b(code_b[1]),
    .ch2_code_a(code_a[2]),
    .ch2_code_b(code_b[2]),
    .ch3_code_a(code_a[3]),
    .ch3_code_b(code_b[3]),
    .ch0_word(word[0]),
    .ch0_ovr(ovr[0]),
    .ch1_word(word[1]),
    .ch1_ovr(ovr[1]),
    .ch2_word(word[2]),
    .ch2_ovr(ovr[2]),
    .ch3_word(word[3]),
    .ch3_ovr(ovr[3]),
    .CLK_RING(CLK_RING),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .SCAN_CLK(SCAN_CLK),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ring master clock, SCAN_CLK in test mode
  assign ring_clock = scan_mode ? SCAN_CLK : CLK_RING;

  ring_master ring (
    .clk(ring_clock),
    .rst_n(rst_ring_n && ring_master_armed),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

  // Source state per channel
  int source_mode [CHANNELS];
  int unsigned seed [CHANNELS];
  longint amplitude [CHANNELS];
  bit quantize [CHANNELS];
  int marker_every [CHANNELS];
  int clip_every [CHANNELS];
  int unsigned sample_count [CHANNELS];
  int inject_a [CHANNELS];
  int inject_b [CHANNELS];
  int injected_a [CHANNELS];
  int injected_b [CHANNELS];
  bit inject_double [CHANNELS];
  longint next_x [CHANNELS];
  bit next_has_x [CHANNELS];
  bit next_marker [CHANNELS];

  // Injected converter errors, fine units, stages 1 to 7
  int error_gain [CHANNELS][2][8];
  int error_m1 [CHANNELS][2][8];
  int error_m2 [CHANNELS][2][8];
  int error_offset [CHANNELS][2][8][7];
  int error_inter [CHANNELS];
  int model_d1 [CHANNELS][2][8];
  int model_d2 [CHANNELS][2][8];

  // Fixed threshold shift per half, in stage weights, in place of the random one
  bit fixed_thresholds [CHANNELS];
  real threshold_shift [CHANNELS][2];

  // Two sines, the second at half the frequency, or the first alone, or a constant, and uniform noise
  real sine_cycles [CHANNELS];
  bit one_sine [CHANNELS];
  longint constant_level [CHANNELS];
  longint noise [CHANNELS];

  // Periodic code patterns
  logic [24:0] pattern_a [CHANNELS][16];
  logic [24:0] pattern_b [CHANNELS][16];
  int pattern_length [CHANNELS];
  int pattern_position [CHANNELS];

  // Captured samples by capture edge
  logic [24:0] captured_a [CHANNELS][HISTORY];
  logic [24:0] captured_b [CHANNELS][HISTORY];
  longint captured_x [CHANNELS][HISTORY];
  bit captured_has_x [CHANNELS][HISTORY];
  int unsigned captured_edge [CHANNELS][HISTORY];

  // Expected engine state and partition copies
  longint w_coef [CHANNELS][2][5][8];
  longint w_inter [CHANNELS];
  int copy_coef [CHANNELS][2][5][8];
  int copy_inter [CHANNELS];
  int blocks_done [CHANNELS];
  int mu_gain;
  int mu_offset;

  // Block simulation results
  longint block_bins [2][512];
  int block_counts [2][7];
  int block_shift;
  longint block_monitor;
  int block_illegal_a;
  int block_illegal_b;
  longint candidate_w [2][8];
  longint candidate_inter;
  int block_last_address;
  int block_second_address;

  // Word checks
  int check_mode [CHANNELS];
  int unsigned check_from [CHANNELS];
  int unsigned exact_until [CHANNELS];
  int unsigned channel_errors [CHANNELS];
  bit count_on [CHANNELS];
  int unsigned window_cycles [CHANNELS];
  int unsigned window_words [CHANNELS];
  bit stats_on [CHANNELS];
  real stat_n [CHANNELS];
  real stat_x [CHANNELS];
  real stat_w [CHANNELS];
  real stat_xx [CHANNELS];
  real stat_xw [CHANNELS];
  real stat_ww [CHANNELS];

  // Monitor sums by block and word measurements of the convergence phases
  localparam int FOLLOWED_BLOCKS = 128;
  localparam int CHECKPOINTS = 8;
  longint monitor_by_block [CHANNELS][FOLLOWED_BLOCKS];
  int blocks_followed [CHANNELS];
  int checkpoints_taken [CHANNELS];
  real measured_residual [CHANNELS];
  real measured_error [CHANNELS];
  real measured_gain [CHANNELS];
  real measured_offset [CHANNELS];
  real checkpoint_residual [CHANNELS][CHECKPOINTS];
  real checkpoint_error [CHANNELS][CHECKPOINTS];

  // Words logged across a commit, checked once the new set is known
  logic [24:0] log_a [CHANNELS][LOG_SIZE][3];
  logic [24:0] log_b [CHANNELS][LOG_SIZE][3];
  int log_word [CHANNELS][LOG_SIZE];
  bit log_ovr [CHANNELS][LOG_SIZE];
  int log_count [CHANNELS];
  int old_coef [CHANNELS][2][5][8];
  int old_inter [CHANNELS];

  // Latency markers
  bit marker_pending [CHANNELS];
  int unsigned marker_edge [CHANNELS];
  int marker_word [CHANNELS];
  int latency_max;
  int markers_seen;

  // Saturated words that were not clipped
  int saturated_high;
  int saturated_low;

  function automatic void fail(string message);
    failures = failures + 1;
    if (failures <= 40) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endfunction

  // Count a failure and print it past the limit of printed messages
  function automatic void fail_shown(string message);
    failures = failures + 1;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  task automatic note(string message);
    $display("[%0t] %s", $time, message);
  endtask

  // Clocks

  initial begin
    CLK_S = 0;
    wait (clocks_ready && !scan_run);
    #(20.0);
    forever begin
      CLK_S = 1;
      #(real'(period_ps / 2) / 1000.0);
      CLK_S = 0;
      #(real'(period_ps - period_ps / 2) / 1000.0);
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_dclk
    initial begin
      int high_ps;
      dclk[channel] = 0;
      wait (clocks_ready && !scan_run);
      high_ps = $rtoi(dclk_duty[channel] * real'(period_ps) + 0.5);
      #(20.0 + dclk_offset_ns[channel]);
      forever begin
        dclk[channel] = 1;
        #(real'(high_ps) / 1000.0);
        dclk[channel] = 0;
        #(real'(period_ps - high_ps) / 1000.0);
      end
    end
  end

  // Ring clock with a phase that drifts against CLK_S
  initial begin
    CLK_RING = 0;
    wait (clocks_ready);
    if (!scan_run) begin
      #(3.317);
      forever begin
        #(20.0) CLK_RING = ~CLK_RING;
      end
    end
  end

  initial begin
    SCAN_CLK = 0;
    #(11.3);
    forever begin
      #(20.0) SCAN_CLK = ~SCAN_CLK;
    end
  end

  always @(posedge CLK_S) begin
    s_edge = s_edge + 1;
  end

  // Converter model

  // Each half moves its thresholds by 0.45 of a step, the two halves in opposite directions, with a sign drawn per
  // sample and stage. Both halves then use every level, and their codes differ in most samples. With fixed
  // thresholds, each half keeps its own shift, and the halves' codes agree in most samples.
  function automatic void convert(int channel, longint x, output logic [24:0] result_a, output logic [24:0] result_b);
    int unsigned signs;
    seed[channel] = next_random(seed[channel]);
    signs = seed[channel];
    for (int half = 0; half < 2; half++) begin
      longint residue = x - ((half == 1) ? longint'(error_inter[channel]) : 0);
      logic [24:0] code = '0;
      int flash;
      for (int stage = 1; stage <= STAGES; stage++) begin
        real threshold = signs[stage] ? 0.45 : -0.45;
        real ratio;
        int d;
        if (half == 1) begin
          threshold = -threshold;
        end
        if (fixed_thresholds[channel]) begin
          threshold = -threshold_shift[channel][half];
        end
        ratio = real'(residue) / real'(stage_weight(stage)) + threshold;
        d = int'(clamp(longint'($rtoi($floor(ratio + 0.5))), -3, 3));
        residue = residue - stage_weight(stage) * d;
        residue = residue - longint'(error_gain[channel][half][stage]) * d;
        residue = residue - longint'(error_m1[channel][half][stage]) * model_d1[channel][half][stage];
        residue = residue - longint'(error_m2[channel][half][stage]) * model_d2[channel][half][stage];
        residue = residue - longint'(error_offset[channel][half][stage][d + 3]);
        model_d2[channel][half][stage] = model_d1[channel][half][stage];
        model_d1[channel][half][stage] = d;
        code = set_stage(code, stage, d + 3);
      end
      flash = int'(clamp(longint'($rtoi($floor(real'(residue) / 16.0 + 0.5))) + 8, 0, 15));
      code[3:0] = 4'(flash);
      if (half == 0) begin
        result_a = code;
      end else begin
        result_b = code;
      end
    end
  endfunction

  // Turn one legal stage code 6 into the illegal code 7
  function automatic bit make_illegal(inout logic [24:0] code, input bit twice);
    int changed = 0;
    for (int stage = 1; stage <= STAGES; stage++) begin
      if (stage_code(code, stage) == 6 && changed < (twice ? 2 : 1)) begin
        code = set_stage(code, stage, 7);
        changed++;
      end
    end
    return changed > 0;
  endfunction

  function automatic logic [24:0] random_code(int channel);
    logic [24:0] code;
    seed[channel] = next_random(seed[channel]);
    code[24:4] = 21'(seed[channel]);
    for (int stage = 1; stage <= STAGES; stage++) begin
      if (stage_code(code, stage) == 7) begin
        code = set_stage(code, stage, stage % 7);
      end
    end
    seed[channel] = next_random(seed[channel]);
    code[3:0] = 4'(seed[channel]);
    return code;
  endfunction

  // Extreme code words for saturation and clipping
  function automatic logic [24:0] extreme_code(int kind);
    case (kind)
      0: return make_code(6, 6, 6, 6, 6, 6, 6, 15);
      1: return make_code(6, 6, 6, 6, 6, 6, 6, 14);
      2: return make_code(0, 0, 0, 0, 0, 0, 0, 0);
      3: return make_code(0, 0, 0, 0, 0, 0, 0, 1);
      4: return make_code(6, 6, 6, 6, 6, 6, 5, 15);
      default: return make_code(0, 0, 0, 0, 0, 0, 1, 0);
    endcase
  endfunction

  // Next sample of a channel, driven on the rising DCLK edge
  task automatic next_sample(int channel);
    logic [24:0] value_a;
    logic [24:0] value_b;
    longint x = 0;
    bit has_x = 0;
    bit marker = 0;
    sample_count[channel] = sample_count[channel] + 1;
    case (source_mode[channel])
      SOURCE_MODEL: begin
        seed[channel] = next_random(seed[channel]);
        x = longint'(seed[channel] % (2 * amplitude[channel] + 1)) - amplitude[channel];
        if (quantize[channel]) begin
          x = (x >>> 4) <<< 4;
        end
        if (marker_every[channel] > 0 && sample_count[channel] % marker_every[channel] == 0) begin
          x = (FULL_SCALE * 93) / 100;
          x = (x >>> 4) <<< 4;
          marker = 1;
        end
        convert(channel, x, value_a, value_b);
        has_x = 1;
        if (clip_every[channel] > 0 && !marker) begin
          int phase = sample_count[channel] % clip_every[channel];
          if (phase == 1) begin
            value_a = extreme_code(0);
            value_b = extreme_code(0);
            has_x = 0;
          end else if (phase == clip_every[channel] / 3) begin
            value_b = extreme_code(2);
            has_x = 0;
          end else if (phase == (2 * clip_every[channel]) / 3) begin
            value_a = extreme_code(1);
            value_b = extreme_code(1);
            has_x = 0;
          end
        end
      end
      SOURCE_SINE: begin
        real phase = 2.0 * PI * sine_cycles[channel] * real'(sample_count[channel]);
        real level = real'(amplitude[channel]) * (0.7 * $sin(phase) + 0.3 * $sin(0.5 * phase));
        if (one_sine[channel]) begin
          level = real'(amplitude[channel]) * $sin(phase);
        end
        seed[channel] = next_random(seed[channel]);
        x = longint'($rtoi(level)) + longint'(seed[channel] % (2 * noise[channel] + 1)) - noise[channel];
        convert(channel, x, value_a, value_b);
        has_x = 1;
      end
      SOURCE_CONSTANT: begin
        seed[channel] = next_random(seed[channel]);
        x = constant_level[channel] + longint'(seed[channel] % (2 * noise[channel] + 1)) - noise[channel];
        convert(channel, x, value_a, value_b);
        has_x = 1;
      end
      SOURCE_PATTERN: begin
        value_a = pattern_a[channel][pattern_position[channel]];
        value_b = pattern_b[channel][pattern_position[channel]];
        pattern_position[channel] = (pattern_position[channel] + 1) % pattern_length[channel];
      end
      default: begin
        value_a = random_code(channel);
        value_b = random_code(channel);
        seed[channel] = next_random(seed[channel]);
        if (seed[channel] % 16 == 0) begin
          value_a = extreme_code(int'(seed[channel] >> 8) % 6);
          value_b = extreme_code(int'(seed[channel] >> 12) % 6);
        end
      end
    endcase
    if (inject_a[channel] > 0) begin
      if (make_illegal(value_a, inject_double[channel])) begin
        inject_a[channel] = inject_a[channel] - 1;
        injected_a[channel] = injected_a[channel] + 1;
      end
    end
    if (inject_b[channel] > 0) begin
      if (make_illegal(value_b, 0)) begin
        inject_b[channel] = inject_b[channel] - 1;
        injected_b[channel] = injected_b[channel] + 1;
      end
    end
    code_a[channel] = value_a;
    code_b[channel] = value_b;
    next_x[channel] = x;
    next_has_x[channel] = has_x;
    next_marker[channel] = marker;
  endtask

  // Reference correction with the copies the partition holds
  function automatic longint correct_half(int channel, int half, logic [24:0] code, logic [24:0] previous1,
                                          logic [24:0] previous2, bit old_set = 0);
    longint y;
    if (old_set) begin
      y = corrected_half(code, previous1, previous2, old_coef[channel][half]);
    end else begin
      y = corrected_half(code, previous1, previous2, copy_coef[channel][half]);
    end
    if (half == 1) begin
      y = y + longint'(old_set ? old_inter[channel] : copy_inter[channel]);
    end
    return y;
  endfunction

  function automatic void expected_word(int channel, int unsigned now_edge, output int value, output bit overrange,
                                        output bit found);
    int index = int'(now_edge % HISTORY);
    int index1 = int'((now_edge - 1) % HISTORY);
    int index2 = int'((now_edge - 2) % HISTORY);
    longint y_a;
    longint y_b;
    found = (captured_edge[channel][index] == now_edge);
    y_a = correct_half(channel, 0, captured_a[channel][index], captured_a[channel][index1], captured_a[channel][index2]);
    y_b = correct_half(channel, 1, captured_b[channel][index], captured_b[channel][index1], captured_b[channel][index2]);
    value = average_word(y_a, y_b);
    overrange = word_saturates(y_a, y_b) || is_clipped(captured_a[channel][index]) ||
                is_clipped(captured_b[channel][index]);
  endfunction

  // Sample sources and capture records
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_source
    always @(posedge dclk[channel]) begin
      next_sample(channel);
    end

    always @(negedge dclk[channel]) begin
      int unsigned now_edge;
      int index;
      int value;
      bit overrange;
      bit found;
      now_edge = s_edge;
      index = int'(now_edge % HISTORY);
      captured_a[channel][index] = code_a[channel];
      captured_b[channel][index] = code_b[channel];
      captured_x[channel][index] = next_x[channel];
      captured_has_x[channel][index] = next_has_x[channel];
      captured_edge[channel][index] = now_edge;
      if (next_marker[channel] && !marker_pending[channel]) begin
        expected_word(channel, now_edge, value, overrange, found);
        marker_word[channel] = value;
        marker_edge[channel] = now_edge;
        marker_pending[channel] = 1;
      end
    end
  end

  // Word checks, half a cycle after the launching edge
  task automatic check_channel(int channel);
    int unsigned now_edge = s_edge;
    int unsigned capture = now_edge - LATENCY;
    int index = int'(capture % HISTORY);
    int value;
    bit overrange;
    bit found;
    int actual = int'($signed(word[channel]));
    bit match = 0;

    // Find marked samples
    if (marker_pending[channel] && now_edge > marker_edge[channel]) begin
      if (actual == marker_word[channel]) begin
        if (int'(now_edge - marker_edge[channel]) > latency_max) begin
          latency_max = int'(now_edge - marker_edge[channel]);
        end
        markers_seen = markers_seen + 1;
        marker_pending[channel] = 0;
      end else if (now_edge - marker_edge[channel] > 40) begin
        fail($sformatf("channel %0d marked sample of edge %0d (word %0d) never left", channel, marker_edge[channel],
                       marker_word[channel]));
        marker_pending[channel] = 0;
      end
    end

    // Words and ovr stay 0 until the ninth edge after a release
    if (released && now_edge > release_edge && now_edge < release_edge + reset_settle
        && (actual != 0 || ovr[channel])) begin
      fail($sformatf("channel %0d edge %0d after the release: word %0d ovr %0d before the ninth edge", channel,
                     now_edge - release_edge, actual, ovr[channel]));
    end

    if (check_mode[channel] == CHECK_OFF || now_edge < check_from[channel]) begin
      return;
    end
    if (check_mode[channel] == CHECK_EXACT && now_edge >= exact_until[channel]) begin
      check_mode[channel] = CHECK_LOOSE;
    end
    found = (captured_edge[channel][index] == capture);
    if (!found) begin
      fail($sformatf("channel %0d has no sample captured before edge %0d", channel, capture));
      return;
    end
    checked_words = checked_words + 1;

    // Hold words for the check across a commit
    if (check_mode[channel] == CHECK_DEFER) begin
      int position = log_count[channel];
      if (position == LOG_SIZE) begin
        fail($sformatf("channel %0d word log full", channel));
      end
      if (position < LOG_SIZE) begin
        for (int age = 0; age < 3; age++) begin
          log_a[channel][position][age] = captured_a[channel][int'((capture - age) % HISTORY)];
          log_b[channel][position][age] = captured_b[channel][int'((capture - age) % HISTORY)];
        end
        log_word[channel][position] = actual;
        log_ovr[channel][position] = ovr[channel];
      end
      log_count[channel] = position + 1;
      return;
    end

    // Compute the expected word only where it is compared
    if (check_mode[channel] == CHECK_EXACT || count_on[channel]) begin
      expected_word(channel, capture, value, overrange, found);
      match = (actual == value) && (ovr[channel] == overrange);
    end

    if (check_mode[channel] == CHECK_EXACT) begin
      if (match && overrange && !is_clipped(captured_a[channel][index]) && !is_clipped(captured_b[channel][index])) begin
        if (value == 8191) begin
          saturated_high = saturated_high + 1;
        end else if (value == -8192) begin
          saturated_low = saturated_low + 1;
        end
      end
      if (!match) begin
        channel_errors[channel] = channel_errors[channel] + 1;
        if (channel_errors[channel] <= 5) begin
          fail($sformatf("channel %0d edge %0d word %0d ovr %0d, expected %0d ovr %0d (codes %h %h)", channel, now_edge,
                         actual, ovr[channel], value, overrange, captured_a[channel][index],
                         captured_b[channel][index]));
        end else begin
          failures = failures + 1;
        end
      end
    end else if (check_mode[channel] == CHECK_LOOSE) begin
      bit clipped = is_clipped(captured_a[channel][index]) || is_clipped(captured_b[channel][index]);
      if (captured_has_x[channel][index]) begin
        real ideal = real'(captured_x[channel][index]) / 256.0;
        real distance = (real'(actual) > ideal) ? (real'(actual) - ideal) : (ideal - real'(actual));
        if (distance > real'(LOOSE_TOLERANCE) || ovr[channel] != 0) begin
          channel_errors[channel] = channel_errors[channel] + 1;
          if (channel_errors[channel] <= 5) begin
            fail($sformatf("channel %0d edge %0d word %0d ovr %0d, ideal %.1f", channel, now_edge, actual, ovr[channel],
                           ideal));
          end else begin
            failures = failures + 1;
          end
        end
      end else if (clipped && ovr[channel] != 1) begin
        fail($sformatf("channel %0d edge %0d clipped sample without ovr", channel, now_edge));
      end
    end

    // Count words that leave in order
    if (count_on[channel]) begin
      window_cycles[channel] = window_cycles[channel] + 1;
      if (match) begin
        window_words[channel] = window_words[channel] + 1;
      end
    end

    // Collect a straight-line fit of word against input
    if (stats_on[channel] && captured_has_x[channel][index]) begin
      real input_word = real'(captured_x[channel][index]) / 256.0;
      stat_n[channel] += 1.0;
      stat_x[channel] += input_word;
      stat_w[channel] += real'(actual);
      stat_xx[channel] += input_word * input_word;
      stat_xw[channel] += input_word * real'(actual);
      stat_ww[channel] += real'(actual) * real'(actual);
    end
  endtask

  always @(negedge CLK_S) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_channel(channel);
    end
  end

  // record captures on SCAN_CLK in test mode
  always @(posedge SCAN_CLK) begin
    int index;
    if (scan_run) begin
      s_edge = s_edge + 1;
      index = int'(s_edge % HISTORY);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        captured_a[channel][index] = code_a[channel];
        captured_b[channel][index] = code_b[channel];
        captured_has_x[channel][index] = 0;
        captured_edge[channel][index] = s_edge;
      end
    end
  end

  // check words and drive codes between SCAN_CLK edges
  always @(negedge SCAN_CLK) begin
    if (scan_run) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_channel(channel);
        next_sample(channel);
      end
    end
  end

  // Residual of the straight-line fit, in word LSBs
  function automatic real fit_residual(int channel);
    real n = stat_n[channel];
    real sxx = stat_xx[channel] - stat_x[channel] * stat_x[channel] / n;
    real sxw = stat_xw[channel] - stat_x[channel] * stat_w[channel] / n;
    real sww = stat_ww[channel] - stat_w[channel] * stat_w[channel] / n;
    real residual = (sww - sxw * sxw / sxx) / n;
    return (residual > 0.0) ? $sqrt(residual) : 0.0;
  endfunction

  // Gain and offset of the straight-line fit, the offset in word LSBs
  function automatic void fit_line(int channel, output real gain, output real offset);
    real n = stat_n[channel];
    real sxx = stat_xx[channel] - stat_x[channel] * stat_x[channel] / n;
    real sxw = stat_xw[channel] - stat_x[channel] * stat_w[channel] / n;
    gain = sxw / sxx;
    offset = (stat_w[channel] - gain * stat_x[channel]) / n;
  endfunction

  // Root-mean-square difference of word and input, in word LSBs
  function automatic real word_error(int channel);
    real mean_square = (stat_ww[channel] - 2.0 * stat_xw[channel] + stat_xx[channel]) / stat_n[channel];
    return (mean_square > 0.0) ? $sqrt(mean_square) : 0.0;
  endfunction

  task automatic clear_stats(int channel);
    stat_n[channel] = 0.0;
    stat_x[channel] = 0.0;
    stat_w[channel] = 0.0;
    stat_xx[channel] = 0.0;
    stat_xw[channel] = 0.0;
    stat_ww[channel] = 0.0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge CLK_S);
  endtask

  // Ring accesses

  task automatic read_reg(input logic [9:0] address, output logic [15:0] value);
    logic [1:0] status;
    bit replied;
    ring.access(0, address, 16'h0000, status, value, replied);
    if (!replied) begin
      fail($sformatf("no reply to read of %h", address));
    end else if (status != STATUS_OK) begin
      fail($sformatf("read of %h answered with status %0d", address, status));
    end
  endtask

  task automatic write_reg(input logic [9:0] address, input logic [15:0] value);
    logic [1:0] status;
    logic [15:0] data;
    bit replied;
    ring.access(1, address, value, status, data, replied);
    if (!replied) begin
      fail($sformatf("no reply to write of %h", address));
    end else if (status != STATUS_OK) begin
      fail($sformatf("write of %h answered with status %0d", address, status));
    end
  endtask

  task automatic expect_reg(input logic [9:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_reg(address, value);
    if (value != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic expect_status(input bit write, input logic [9:0] address, input logic [15:0] data,
                               input logic [1:0] expected, input string what);
    logic [1:0] status;
    logic [15:0] value;
    bit replied;
    ring.access(write, address, data, status, value, replied);
    if (!replied) begin
      fail($sformatf("%s: no reply", what));
    end else if (status != expected) begin
      fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
    end
  endtask

  function automatic logic [9:0] channel_reg(int channel, logic [9:0] base);
    return base + 10'(8 * channel);
  endfunction

  // Monitor sum and block count, read without straddling an update
  task automatic read_monitor(input int channel, output longint monitor, output int blocks);
    logic [15:0] blocks_first;
    logic [15:0] after;
    logic [15:0] part0;
    logic [15:0] part1;
    logic [15:0] part2;
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_reg(channel_reg(channel, REG_BLOCKS), blocks_first);
      read_reg(channel_reg(channel, REG_MON0), part0);
      read_reg(channel_reg(channel, REG_MON1), part1);
      read_reg(channel_reg(channel, REG_MON2), part2);
      read_reg(channel_reg(channel, REG_BLOCKS), after);
      if (blocks_first == after) begin
        break;
      end
    end
    monitor = longint'({part2, part1, part0});
    blocks = int'(after);
  endtask

  task automatic read_blocks(input int channel, output int blocks);
    logic [15:0] value;
    read_reg(channel_reg(channel, REG_BLOCKS), value);
    blocks = int'(value);
  endtask

  // Reset and set-up

  task automatic reset_expected_state();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int half = 0; half < 2; half++) begin
        for (int s = 0; s < 5; s++) begin
          for (int j = 0; j < 8; j++) begin
            w_coef[channel][half][s][j] = 0;
            copy_coef[channel][half][s][j] = 0;
          end
        end
      end
      w_inter[channel] = 0;
      copy_inter[channel] = 0;
      blocks_done[channel] = 0;
    end
    mu_gain = int'(RESET_MU_GAIN);
    mu_offset = int'(RESET_MU_OFFSET);
  endtask

  // Release rst_s_n away from a CLK_S edge and arm the word checks
  // Words are due from the ninth edge after a release: two edges of reset synchronizer and seven of pipeline.
  task automatic release_clk_s_reset();
    @(negedge CLK_S);
    rst_s_n = 1;
    release_edge = s_edge;
    released = 1;
    reset_expected_state();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_from[channel] = release_edge + reset_settle;
      marker_pending[channel] = 0;
    end
  endtask

  // Power-up: the resets start high and the clocks run for a few edges, so
  // that every reset synchronizer's output is high before the reset falls.
  // The reset then reaches every register as a falling edge. A two-state
  // simulator may start a synchronizer's output low, and the registers behind
  // it then see no edge, so those behind a closed clock gate keep their
  // start values.
  task automatic power_on_reset();
    wait_cycles(3);
    repeat (3) @(posedge CLK_RING);
    rst_s_n = 0;
    rst_ring_n = 0;
    // arm the ring master and the design's assertions, which would read the
    // random state before reset as errors
    ring_master_armed = 1;
    $asserton;
    wait_cycles(12);
    @(negedge CLK_RING);
    rst_ring_n = 1;
    wait_cycles(10);
    release_clk_s_reset();
    note("reset released");
  endtask

  // Stop starts before the engine ends its initialisation, then wait for it
  task automatic configure_after_reset(int block_log2);
    logic [1:0] status;
    logic [15:0] value;
    bit replied;
    bit done = 0;
    for (int attempt = 0; attempt < 100 && !done; attempt++) begin
      ring.access(1, REG_CTRL, 16'h0000, status, value, replied);
      done = replied && (status == STATUS_OK);
    end
    if (!done) begin
      fail("CTRL never accepted a write after reset");
    end
    write_reg(REG_BLOCK_LOG2, 16'(block_log2));
    done = 0;
    for (int attempt = 0; attempt < 400 && !done; attempt++) begin
      read_reg(REG_ENGINE_STATUS, value);
      done = value[0];
    end
    if (!done) begin
      fail("engine never reported init_done");
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_reg(channel_reg(channel, REG_BLOCKS), 16'h0000, "no block before the first start");
    end
  endtask

  // Patterns

  // Stage codes 3 except the calibrated stage, stage 7 and the flash
  function automatic logic [24:0] pattern_code(int stage, int code, int code7, int flash);
    logic [24:0] value = make_code(3, 3, 3, 3, 3, 3, code7, flash);
    return set_stage(value, stage, code);
  endfunction

  task automatic set_pattern_length(int channel, int length);
    pattern_length[channel] = length;
    pattern_position[channel] = 0;
  endtask

  // Corrected half from a code, its two previous codes and the copies of the calibrated stages. It stands in the
  // module, not the package, because Icarus takes no unpacked array as a package function's port.
  function automatic longint corrected_half(logic [24:0] code, logic [24:0] previous1, logic [24:0] previous2,
                                            int coefficient [5][8]);
    longint y = 16 * (flash_code(code) - 8);
    for (int stage = 1; stage <= STAGES; stage++) begin
      y = y + stage_weight(stage) * (clamped_code(code, stage) - 3);
    end
    for (int s = 0; s < CAL_STAGES; s++) begin
      int d = clamped_code(code, s + 1) - 3;
      int k = offset_index(d);
      y = y + longint'(coefficient[s][0]) * d + longint'(coefficient[s][1]) * (clamped_code(previous1, s + 1) - 3) +
          longint'(coefficient[s][2]) * (clamped_code(previous2, s + 1) - 3);
      if (k >= 0) begin
        y = y + longint'(coefficient[s][k]);
      end
    end
    return y;
  endfunction

  // Extra shift of one block's update, from the level counts of both halves (code values 0 to 6 of the stage
  // under calibration): the bound with five fraction bits, each term rounded up, against 1.5 * 2^k
  function automatic int count_shift(int counts [2][7], int block_log2, int mu_gain, int mu_offset);
    longint power_sum = 0;
    longint largest_sum = 0;
    longint gain_term;
    longint offset_term;
    longint inter_half_term;
    longint bound;
    for (int half = 0; half < 2; half++) begin
      longint largest = 0;
      for (int value = 0; value < 7; value++) begin
        power_sum += longint'((value - 3) * (value - 3)) * longint'(counts[half][value]);
        if (value != 3 && value != 6 && longint'(counts[half][value]) > largest) begin
          largest = longint'(counts[half][value]);
        end
      end
      largest_sum += largest;
    end
    gain_term = ceil_shift(3 * power_sum + 54, block_log2 + mu_gain - 3);
    offset_term = ceil_shift(largest_sum, block_log2 + mu_offset - 8);
    inter_half_term = (mu_offset <= 5) ? (longint'(1) <<< (5 - mu_offset)) : 1;
    bound = gain_term + offset_term + inter_half_term;
    for (int k = 0; k < 7; k++) begin
      if (bound <= (longint'(48) <<< k)) begin
        return k;
      end
    end
    return 7;
  endfunction

  function automatic longint ceil_shift(longint value, int shift);
    return (value + (longint'(1) <<< shift) - 1) >>> shift;
  endfunction

  // Block simulation and the engine step

  function automatic void simulate_block(int channel, int s, int phase, int samples);
    int length = pattern_length[channel];
    int stage = s + 1;
    longint position_difference [16];
    int position_address [2][16];
    bit position_illegal [2][16];

    // Work out each pattern position once, since the coefficients hold for the block
    for (int position = 0; position < length; position++) begin
      logic [24:0] a0 = pattern_a[channel][position];
      logic [24:0] a1 = pattern_a[channel][(position + length - 1) % length];
      logic [24:0] a2 = pattern_a[channel][(position + 2 * length - 2) % length];
      logic [24:0] b0 = pattern_b[channel][position];
      logic [24:0] b1 = pattern_b[channel][(position + length - 1) % length];
      logic [24:0] b2 = pattern_b[channel][(position + 2 * length - 2) % length];
      longint y_a = correct_half(channel, 0, a0, a1, a2);
      longint y_b = correct_half(channel, 1, b0, b1, b2);
      position_difference[position] = (is_clipped(a0) || is_clipped(b0)) ? 0 : saturate(y_a - y_b, 17);
      position_address[0][position] = 64 * clamped_code(a0, stage) + 8 * clamped_code(a1, stage) +
                                      clamped_code(a2, stage);
      position_address[1][position] = 64 * clamped_code(b0, stage) + 8 * clamped_code(b1, stage) +
                                      clamped_code(b2, stage);
      position_illegal[0][position] = is_illegal(a0);
      position_illegal[1][position] = is_illegal(b0);
    end

    for (int half = 0; half < 2; half++) begin
      for (int address = 0; address < 512; address++) begin
        block_bins[half][address] = 0;
      end
      for (int value = 0; value < 7; value++) begin
        block_counts[half][value] = 0;
      end
    end
    block_monitor = 0;
    block_illegal_a = 0;
    block_illegal_b = 0;
    for (int n = 0; n < samples; n++) begin
      int position = (phase + n) % length;
      longint difference = position_difference[position];
      int address_a = position_address[0][position];
      int address_b = position_address[1][position];
      block_bins[0][address_a] += difference;
      block_bins[1][address_b] += difference;
      block_counts[0][address_a >> 6]++;
      block_counts[1][address_b >> 6]++;
      block_monitor += difference * difference;
      if (position_illegal[0][position]) begin
        block_illegal_a++;
      end
      if (position_illegal[1][position]) begin
        block_illegal_b++;
      end
      block_second_address = block_last_address;
      block_last_address = address_a;
    end
  endfunction

  // Every shift of the update takes the extra shift that the block's level counts give
  function automatic void engine_step(int channel, int s, int block_log2);
    longint inter_sum = 0;
    block_shift = count_shift(block_counts, block_log2, mu_gain, mu_offset);
    for (int half = 0; half < 2; half++) begin
      longint gradient [8];
      for (int j = 0; j < 8; j++) begin
        gradient[j] = 0;
      end
      for (int address = 0; address < 512; address++) begin
        int d0 = (address >> 6) - 3;
        int d1 = ((address >> 3) & 7) - 3;
        int d2 = (address & 7) - 3;
        int k = offset_index(d0);
        longint bin = block_bins[half][address];
        gradient[0] += d0 * bin;
        gradient[1] += d1 * bin;
        gradient[2] += d2 * bin;
        if (k >= 0) begin
          gradient[k] += bin;
        end
        if (half == 1) begin
          inter_sum += bin;
        end
      end
      for (int j = 0; j < 8; j++) begin
        int shift = block_shift + ((j < 3) ? (block_log2 + 2 + mu_gain) : (block_log2 - 3 + mu_offset));
        longint used = (half == 1) ? -gradient[j] : gradient[j];
        candidate_w[half][j] = coefficient_step(w_coef[channel][half][s][j], used, shift);
      end
    end
    candidate_inter = coefficient_step(w_inter[channel], -inter_sum, block_log2 + mu_offset + block_shift);
  endfunction

  function automatic void commit_candidate(int channel, int s);
    for (int half = 0; half < 2; half++) begin
      for (int j = 0; j < 8; j++) begin
        w_coef[channel][half][s][j] = candidate_w[half][j];
        copy_coef[channel][half][s][j] = coefficient_copy(candidate_w[half][j]);
      end
    end
    w_inter[channel] = candidate_inter;
    copy_inter[channel] = coefficient_copy(candidate_inter);
  endfunction

  function automatic void keep_old_set(int channel);
    for (int half = 0; half < 2; half++) begin
      for (int s = 0; s < 5; s++) begin
        for (int j = 0; j < 8; j++) begin
          old_coef[channel][half][s][j] = copy_coef[channel][half][s][j];
        end
      end
    end
    old_inter[channel] = copy_inter[channel];
  endfunction

  // Check the logged words: each half takes its new set on one sample and keeps it, and half B's inter-half offset
  // changes with half B's set
  task automatic check_across_commit(int channel);
    bit switched [2];
    int switch_word [2];
    int errors = 0;
    int logged = (log_count[channel] < LOG_SIZE) ? log_count[channel] : LOG_SIZE;
    switched[0] = 0;
    switched[1] = 0;
    switch_word[0] = -1;
    switch_word[1] = -1;
    for (int position = 0; position < logged; position++) begin
      longint y [2][2];
      bit clipped = is_clipped(log_a[channel][position][0]) || is_clipped(log_b[channel][position][0]);
      bit any = 0;
      bit old_used [2];
      old_used[0] = 0;
      old_used[1] = 0;
      // A half that has switched can no longer use its old set
      for (int old_set = 0; old_set < 2; old_set++) begin
        if (old_set == 0 || !switched[0]) begin
          y[0][old_set] = correct_half(channel, 0, log_a[channel][position][0], log_a[channel][position][1],
                                       log_a[channel][position][2], old_set[0]);
        end
        if (old_set == 0 || !switched[1]) begin
          y[1][old_set] = correct_half(channel, 1, log_b[channel][position][0], log_b[channel][position][1],
                                       log_b[channel][position][2], old_set[0]);
        end
      end
      for (int old_a = 0; old_a < 2; old_a++) begin
        for (int old_b = 0; old_b < 2; old_b++) begin
          if ((old_a == 0 || !switched[0]) && (old_b == 0 || !switched[1])) begin
            bit overrange = word_saturates(y[0][old_a], y[1][old_b]) || clipped;
            if (average_word(y[0][old_a], y[1][old_b]) == log_word[channel][position] &&
                overrange == log_ovr[channel][position]) begin
              any = 1;
              old_used[0] = old_used[0] || (old_a == 1);
              old_used[1] = old_used[1] || (old_b == 1);
            end
          end
        end
      end
      if (!any) begin
        errors++;
        if (errors <= 5) begin
          fail($sformatf("channel %0d word %0d of %0d across the commit is %0d ovr %0d, matching neither set (codes %h %h)",
                         channel, position, logged, log_word[channel][position], log_ovr[channel][position],
                         log_a[channel][position][0], log_b[channel][position][0]));
        end else begin
          failures = failures + 1;
        end
      end else begin
        for (int half = 0; half < 2; half++) begin
          if (!old_used[half] && !switched[half]) begin
            switched[half] = 1;
            switch_word[half] = position;
          end
        end
      end
    end
    note($sformatf("channel %0d: %0d words across the commit, half A on its new set from word %0d, half B from word %0d",
                   channel, logged, switch_word[0], switch_word[1]));
    log_count[channel] = 0;
    check_mode[channel] = CHECK_EXACT;
    exact_until[channel] = 32'hFFFF_FFFF;
    check_from[channel] = s_edge + 1;
  endtask

  function automatic logic [9:0] coef_address(int channel, int half, int s, int j);
    return REG_COEF + 10'(256 * half + 40 * channel + 8 * s + j);
  endfunction

  // Read the COEF window and monitor of one block and match them against every start phase
  int matched_phase [CHANNELS];
  int matched_last [CHANNELS];
  int matched_second [CHANNELS];
  int matched_count [CHANNELS];

  task automatic check_pattern_block(int channel, int block_log2);
    int s = blocks_done[channel] % CAL_STAGES;
    logic [15:0] readback [2][8];
    logic [15:0] readback_inter;
    logic [15:0] illegal_a;
    logic [15:0] illegal_b;
    longint monitor;
    int blocks;
    int matching = 0;
    int monitor_phase = -1;
    for (int half = 0; half < 2; half++) begin
      for (int j = 0; j < 8; j++) begin
        read_reg(coef_address(channel, half, s, j), readback[half][j]);
      end
    end
    read_reg(REG_COEF + 10'(256 + 160 + channel), readback_inter);
    read_reg(channel_reg(channel, REG_ILLEGAL_A), illegal_a);
    read_reg(channel_reg(channel, REG_ILLEGAL_B), illegal_b);
    read_monitor(channel, monitor, blocks);
    if (blocks != ((blocks_done[channel] + 1) & 16'hFFFF)) begin
      fail($sformatf("channel %0d BLOCKS %0d, expected %0d", channel, blocks, blocks_done[channel] + 1));
    end
    matched_phase[channel] = -1;
    for (int phase = 0; phase < pattern_length[channel]; phase++) begin
      bit same = 1;
      simulate_block(channel, s, phase, 1 << block_log2);
      engine_step(channel, s, block_log2);
      for (int half = 0; half < 2; half++) begin
        for (int j = 0; j < 8; j++) begin
          if (readback[half][j] != 16'(candidate_w[half][j] >>> 16)) begin
            same = 0;
          end
        end
      end
      same = same && (readback_inter == 16'(candidate_inter >>> 16));
      if (monitor == block_monitor && monitor_phase < 0) begin
        monitor_phase = phase;
      end
      same = same && (monitor == block_monitor);
      same = same && (int'(illegal_a) == block_illegal_a) && (int'(illegal_b) == block_illegal_b);
      if (same && matched_phase[channel] < 0) begin
        matched_phase[channel] = phase;
        matched_last[channel] = block_last_address;
        matched_second[channel] = block_second_address;
      end
      matching += same;
    end
    matched_count[channel] = matching;
    if (matched_phase[channel] < 0) begin
      // Show the phase whose monitor matches, if one does
      int shown = (monitor_phase < 0) ? 0 : monitor_phase;
      simulate_block(channel, s, shown, 1 << block_log2);
      engine_step(channel, s, block_log2);
      fail($sformatf("channel %0d block %0d stage index %0d matching no start phase", channel, blocks_done[channel] + 1,
                     s));
      $display("  monitor %0d, phase %0d expects %0d with extra shift %0d; illegal %0d %0d, expected %0d %0d", monitor,
               shown, block_monitor, block_shift, illegal_a, illegal_b, block_illegal_a, block_illegal_b);
      $display("  level counts of phase %0d: half A %0d %0d %0d %0d %0d %0d %0d, half B %0d %0d %0d %0d %0d %0d %0d",
               shown, block_counts[0][0], block_counts[0][1], block_counts[0][2], block_counts[0][3],
               block_counts[0][4], block_counts[0][5], block_counts[0][6], block_counts[1][0], block_counts[1][1],
               block_counts[1][2], block_counts[1][3], block_counts[1][4], block_counts[1][5], block_counts[1][6]);
      for (int half = 0; half < 2; half++) begin
        for (int j = 0; j < 8; j++) begin
          $display("  half %0d coefficient %0d reads %0d, phase %0d expects %0d", half, j, $signed(readback[half][j]),
                   shown, $signed(16'(candidate_w[half][j] >>> 16)));
        end
      end
      $display("  inter-half offset reads %0d, phase %0d expects %0d", $signed(readback_inter), shown,
               $signed(16'(candidate_inter >>> 16)));
      if (check_mode[channel] == CHECK_DEFER) begin
        check_mode[channel] = CHECK_OFF;
      end
    end else begin
      simulate_block(channel, s, matched_phase[channel], 1 << block_log2);
      engine_step(channel, s, block_log2);
      keep_old_set(channel);
      commit_candidate(channel, s);
      note($sformatf("channel %0d block %0d stage index %0d: COEF, monitor %0d and illegal counts exact (phase %0d of %0d, %0d matching, extra shift %0d)",
                     channel, blocks_done[channel] + 1, s, monitor, matched_phase[channel], pattern_length[channel],
                     matching, block_shift));
      if (check_mode[channel] == CHECK_DEFER) begin
        check_across_commit(channel);
      end
    end
    blocks_done[channel] = blocks_done[channel] + 1;
  endtask

  // Follow the engine through one block of every channel. The channels finish together, so the engine must serve
  // them in round-robin order, and each one within its drain of one word a cycle and the engine's two updates.
  task automatic watch_blocks(int unsigned enabled_edge, int block_log2);
    int order [CHANNELS];
    int unsigned finished_after [CHANNELS];
    int unsigned finished_by [CHANNELS];
    bit finished [CHANNELS];
    int served = 0;
    int last_total;
    int unsigned last_poll;
    logic [15:0] value;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      finished[channel] = 0;
    end
    read_reg(REG_ENGINE_STATUS, value);
    last_total = int'(value[15:8]);
    last_poll = s_edge;
    for (int attempt = 0; attempt < 4000 && served < CHANNELS; attempt++) begin
      read_reg(REG_ENGINE_STATUS, value);
      if (int'(value[15:8]) != last_total) begin
        int unsigned seen_at = s_edge;
        int counted = int'(value[15:8] - 8'(last_total));
        int found = 0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          int blocks;
          if (!finished[channel]) begin
            read_blocks(channel, blocks);
            if (blocks == ((blocks_done[channel] + 1) & 16'hFFFF)) begin
              finished[channel] = 1;
              order[served] = channel;
              finished_after[served] = last_poll;
              finished_by[served] = seen_at;
              served++;
              found++;
            end
          end
        end
        if (found != counted) begin
          fail($sformatf("ENGINE_STATUS counted %0d more blocks while %0d channels finished", counted, found));
        end
        last_total = int'(value[15:8]);
      end
      last_poll = s_edge;
    end
    if (served < CHANNELS) begin
      fail("a block did not finish");
      return;
    end
    note($sformatf("blocks finished in the order %0d %0d %0d %0d, by edges %0d %0d %0d %0d after the start", order[0],
                   order[1], order[2], order[3], finished_by[0] - enabled_edge, finished_by[1] - enabled_edge,
                   finished_by[2] - enabled_edge, finished_by[3] - enabled_edge));
    if (finished_after[0] - enabled_edge > (1 << block_log2) + START_ALLOWANCE + SERVICE_LIMIT) begin
      fail($sformatf("first block of %0d samples took over %0d cycles", 1 << block_log2,
                     finished_after[0] - enabled_edge));
    end
    for (int rank = 1; rank < CHANNELS; rank++) begin
      if (order[rank] != (order[rank - 1] + 1) % CHANNELS) begin
        fail($sformatf("channel %0d served after channel %0d while every channel waited", order[rank],
                       order[rank - 1]));
      end
      if (finished_after[rank] - finished_by[rank - 1] > SERVICE_LIMIT) begin
        fail($sformatf("channel %0d took over %0d cycles to drain and update", order[rank],
                       finished_after[rank] - finished_by[rank - 1]));
      end
    end
  endtask

  // Let every partition run one block, then stop starts. With a word check across the commit, the sources turn to
  // random codes once every block has its samples, and the words are logged until the new sets are known.
  task automatic run_one_block(int block_log2, bit across_commit);
    int unsigned enabled_edge;
    if (across_commit) begin
      set_checks(CHECK_EXACT);
    end
    write_reg(REG_CTRL, 16'h0001);
    enabled_edge = s_edge;
    wait_cycles(24);
    write_reg(REG_CTRL, 16'h0000);
    if (across_commit) begin
      while (s_edge < enabled_edge + (1 << block_log2) + START_ALLOWANCE) begin
        @(posedge CLK_S);
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        source_mode[channel] = SOURCE_RANDOM;
        log_count[channel] = 0;
        check_mode[channel] = CHECK_DEFER;
      end
    end
    watch_blocks(enabled_edge, block_log2);
    wait_cycles(200);
  endtask

  // Check words against the learned copies with random codes
  task automatic check_learned_words(int cycles);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_mode[channel] = SOURCE_RANDOM;
    end
    wait_cycles(LATENCY + 4);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_mode[channel] = CHECK_EXACT;
      exact_until[channel] = 32'hFFFF_FFFF;
      check_from[channel] = s_edge + 1;
    end
    wait_cycles(cycles);
    note($sformatf("random codes against the learned copies: %0d cycles checked", cycles));
  endtask

  task automatic set_checks(int mode);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_mode[channel] = mode;
      exact_until[channel] = 32'hFFFF_FFFF;
      if (check_from[channel] < s_edge + 1) begin
        check_from[channel] = s_edge + 1;
      end
    end
  endtask

  // Converter error sets
  task automatic clear_errors();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int half = 0; half < 2; half++) begin
        for (int stage = 0; stage < 8; stage++) begin
          error_gain[channel][half][stage] = 0;
          error_m1[channel][half][stage] = 0;
          error_m2[channel][half][stage] = 0;
          model_d1[channel][half][stage] = 0;
          model_d2[channel][half][stage] = 0;
          for (int level = 0; level < 7; level++) begin
            error_offset[channel][half][stage][level] = 0;
          end
        end
      end
      error_inter[channel] = 0;
      fixed_thresholds[channel] = 0;
    end
  endtask

  task automatic set_stage_error(int channel, int half, int stage, int scale, int gain, int m1, int m2, int o_m3,
                                 int o_m2, int o_m1, int o_p1, int o_p2);
    error_gain[channel][half][stage] = scale * gain;
    error_m1[channel][half][stage] = scale * m1;
    error_m2[channel][half][stage] = scale * m2;
    error_offset[channel][half][stage][0] = scale * o_m3;
    error_offset[channel][half][stage][1] = scale * o_m2;
    error_offset[channel][half][stage][2] = scale * o_m1;
    error_offset[channel][half][stage][3] = 0;
    error_offset[channel][half][stage][4] = scale * o_p1;
    error_offset[channel][half][stage][5] = scale * o_p2;
    error_offset[channel][half][stage][6] = 0;
  endtask

  // Errors of stages 1 to 3 in one half, different per channel
  task automatic set_half_errors(int half);
    set_stage_error(0, half, 1, 1, 2600, 800, -400, 300, -200, 150, -250, 100);
    set_stage_error(0, half, 2, 1, -700, 200, 100, -80, 60, -40, 50, -70);
    set_stage_error(0, half, 3, 1, 150, -60, 40, 20, -30, 25, -15, 10);
    set_stage_error(1, half, 1, -1, 2600, 800, -400, 300, -200, 150, -250, 100);
    set_stage_error(1, half, 2, -1, -700, 200, 100, -80, 60, -40, 50, -70);
    set_stage_error(1, half, 3, -1, 150, -60, 40, 20, -30, 25, -15, 10);
    set_stage_error(2, half, 1, 1, -1800, -500, 300, -200, 250, -100, 150, -300);
    set_stage_error(2, half, 2, 1, 900, -150, 80, 60, -40, 90, -60, 30);
    set_stage_error(2, half, 3, 1, -200, 50, -30, -25, 15, -20, 30, -10);
    set_stage_error(3, half, 1, 1, 3000, 0, 0, 0, 0, 0, 0, 0);
    set_stage_error(3, half, 2, 1, -600, 0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic model_sources(bit exact_input, longint peak);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_mode[channel] = SOURCE_MODEL;
      amplitude[channel] = peak;
      quantize[channel] = exact_input;
      marker_every[channel] = 0;
      clip_every[channel] = 0;
    end
  endtask

  // Runs

  task automatic test_workload();
    int unsigned start_edge;
    int steady_start_ns;
    int steady_end_ns;
    int blocks;
    longint monitor;
    real lowest = 1.0e9;
    clear_errors();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_stage_error(channel, 0, 1, (channel % 2) ? -1 : 1, 900, 300, -150, 120, -80, 60, -100, 40);
      set_stage_error(channel, 1, 2, (channel < 2) ? 1 : -1, -400, 120, 60, -50, 30, -20, 40, -30);
      error_inter[channel] = (channel % 2) ? -800 : 800;
    end
    model_sources(0, (STAGE1_WEIGHT * 34) / 10);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      marker_every[channel] = 331 + 2 * channel;
      clip_every[channel] = 1009;
    end
    note("phase workload: four channels loaded, 32768-sample blocks");
    power_on_reset();
    start_edge = release_edge;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_mode[channel] = CHECK_EXACT;
      exact_until[channel] = start_edge + 32768 + 400;
    end
    wait_cycles(1000);
    steady_start_ns = int'($time);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      count_on[channel] = 1;
    end
    wait_cycles(32000);
    steady_end_ns = int'($time);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      count_on[channel] = 0;
      marker_every[channel] = 0;
    end
    note("steady window ends; waiting for the first block of every channel");
    for (int attempt = 0; attempt < 400; attempt++) begin
      bit all = 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        read_blocks(channel, blocks);
        all = all && (blocks >= 1);
      end
      if (all) begin
        break;
      end
      wait_cycles(200);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_monitor(channel, monitor, blocks);
      note($sformatf("channel %0d: BLOCKS %0d, monitor %0d, words %0d of %0d cycles", channel, blocks, monitor,
                     window_words[channel], window_cycles[channel]));
      if (blocks < 1) begin
        fail($sformatf("channel %0d finished no 32768-sample block", channel));
      end
      if (monitor == 0) begin
        fail($sformatf("channel %0d monitor is zero with errors in both halves", channel));
      end
      expect_reg(channel_reg(channel, REG_ILLEGAL_A), 16'h0000, "no illegal codes");
      expect_reg(channel_reg(channel, REG_ILLEGAL_B), 16'h0000, "no illegal codes");
      if (window_cycles[channel] == 0) begin
        fail("empty throughput window");
      end else if (real'(window_words[channel]) / real'(window_cycles[channel]) < lowest) begin
        lowest = real'(window_words[channel]) / real'(window_cycles[channel]);
      end
    end
    $display("FIGURE steady_start_ns %0d", steady_start_ns);
    $display("FIGURE steady_end_ns %0d", steady_end_ns);
    $display("FIGURE words_per_cycle %.4f", lowest);
    $display("FIGURE latency_cycles %0d", latency_max);
    note($sformatf("%0d marked samples seen", markers_seen));
    if (markers_seen < 100) begin
      fail("too few marked samples to measure latency");
    end
    if (lowest < 1.0) begin
      fail($sformatf("words_per_cycle %.4f below 1.0", lowest));
    end
    if (latency_max > 7) begin
      fail($sformatf("latency %0d cycles above 7", latency_max));
    end
  endtask

  // Measure the words of every channel over some cycles
  task automatic measure_words(int cycles);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      clear_stats(channel);
      stats_on[channel] = 1;
    end
    wait_cycles(cycles);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      stats_on[channel] = 0;
      measured_residual[channel] = fit_residual(channel);
      measured_error[channel] = word_error(channel);
      fit_line(channel, measured_gain[channel], measured_offset[channel]);
    end
  endtask

  // Follow the monitor block by block until every channel has finished the target. With an interval, the words of a
  // channel are also measured over a window that opens after every interval of its blocks, while calibration goes on.
  task automatic follow_monitor(int target, int unsigned deadline, string what, int interval, int window);
    bit measuring [CHANNELS];
    int unsigned window_end [CHANNELS];
    bit done = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      measuring[channel] = 0;
      checkpoints_taken[channel] = 0;
    end
    while (!done) begin
      done = 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int blocks;
        longint monitor;
        read_blocks(channel, blocks);
        if (blocks != blocks_followed[channel]) begin
          read_monitor(channel, monitor, blocks);
          if (blocks != blocks_followed[channel] + 1) begin
            fail($sformatf("channel %0d block count jumped from %0d to %0d between reads", channel,
                           blocks_followed[channel], blocks));
          end
          if (blocks >= 1 && blocks <= FOLLOWED_BLOCKS) begin
            monitor_by_block[channel][blocks - 1] = monitor;
          end
          blocks_followed[channel] = blocks;
          if (blocks % CAL_STAGES == 0) begin
            note($sformatf("channel %0d block %0d monitor %0d", channel, blocks, monitor));
          end
          if (interval > 0 && blocks % interval == 0 && blocks <= target && !measuring[channel]
              && checkpoints_taken[channel] < CHECKPOINTS) begin
            clear_stats(channel);
            stats_on[channel] = 1;
            measuring[channel] = 1;
            window_end[channel] = s_edge + window;
          end
        end

        // Close a measurement window
        if (measuring[channel] && s_edge >= window_end[channel]) begin
          stats_on[channel] = 0;
          measuring[channel] = 0;
          checkpoint_residual[channel][checkpoints_taken[channel]] = fit_residual(channel);
          checkpoint_error[channel][checkpoints_taken[channel]] = word_error(channel);
          checkpoints_taken[channel]++;
        end
        done = done && (blocks_followed[channel] >= target) && !measuring[channel];
      end
      if (s_edge > deadline) begin
        fail($sformatf("%s did not finish", what));
        break;
      end
    end
  endtask

  // Monitor sum of one rotation of the calibrated stages
  function automatic real rotation_monitor(int channel, int rotation);
    real sum = 0.0;
    for (int b = 0; b < CAL_STAGES; b++) begin
      sum += real'(monitor_by_block[channel][rotation * CAL_STAGES + b]);
    end
    return sum;
  endfunction

  // Highest monitor sum of the rotations after the first
  function automatic real highest_rotation(int channel, int rotations);
    real highest = 0.0;
    for (int rotation = 1; rotation < rotations; rotation++) begin
      if (rotation_monitor(channel, rotation) > highest) begin
        highest = rotation_monitor(channel, rotation);
      end
    end
    return highest;
  endfunction

  task automatic test_converge(int half);
    int target = 6 * CAL_STAGES;
    real start_residual [CHANNELS];
    real end_residual [CHANNELS];
    real worst_monitor = 0.0;
    real worst_words = 0.0;
    clear_errors();
    set_half_errors(half);
    if (half == 1) begin
      error_inter[0] = 2560;
      error_inter[1] = -2560;
      error_inter[2] = 2560;
      error_inter[3] = -2560;
    end
    model_sources(0, (STAGE1_WEIGHT * 34) / 10);
    note($sformatf("phase convergence with errors in half %s only", half ? "B" : "A"));
    power_on_reset();
    set_checks(CHECK_LOOSE);
    configure_after_reset(10);

    // Measure the words with nominal coefficients
    for (int channel = 0; channel < CHANNELS; channel++) begin
      blocks_followed[channel] = 0;
    end
    measure_words(4096);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      start_residual[channel] = measured_residual[channel];
    end

    write_reg(REG_CTRL, 16'h0001);
    follow_monitor(target, int'(4000000.0 / period_ns), "convergence blocks", 0, 0);
    write_reg(REG_CTRL, 16'h0000);
    wait_cycles(8000);

    // Measure the words with the learned coefficients
    measure_words(4096);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      real first = 0.0;
      real last = 0.0;
      real previous = 0.0;
      int rotations = target / CAL_STAGES;
      end_residual[channel] = measured_residual[channel];
      for (int rotation = 0; rotation < rotations; rotation++) begin
        real sum = rotation_monitor(channel, rotation);
        if (rotation == 0) begin
          first = sum;
        end else if (sum >= previous) begin
          fail($sformatf("channel %0d monitor of blocks %0d to %0d (%.4g) not below the previous group (%.4g)", channel,
                         rotation * CAL_STAGES + 1, (rotation + 1) * CAL_STAGES, sum, previous));
        end
        previous = sum;
        last = sum;
      end
      note($sformatf("channel %0d: monitor falls from %.4g to %.4g (ratio %.4f); fit residual %.3f -> %.3f LSB",
                     channel, first, last, last / first, start_residual[channel], end_residual[channel]));
      if (first <= 0.0 || last / first > 0.125) begin
        fail($sformatf("channel %0d monitor did not fall below 1/8 of its start", channel));
      end
      if (start_residual[channel] < 1.5) begin
        fail($sformatf("channel %0d errors too small to judge the words", channel));
      end
      if (end_residual[channel] > 0.85 * start_residual[channel]) begin
        fail($sformatf("channel %0d words did not approach the ideal converter", channel));
      end
      if (first > 0.0 && last / first > worst_monitor) begin
        worst_monitor = last / first;
      end
      if (end_residual[channel] / start_residual[channel] > worst_words) begin
        worst_words = end_residual[channel] / start_residual[channel];
      end
    end
    $display("FIGURE monitor_ratio %.4f", worst_monitor);
    $display("FIGURE word_residual_ratio %.4f", worst_words);
    if (half == 0) begin
      test_fixed_thresholds();
      test_constant_input();
    end else begin
      test_slow_sines();
    end
  endtask

  // Errors of the calibrated stages in both halves, at most 20 flash LSBs of stage 1 gain per code step, 6 and 3 of
  // memory, 8 of level offset, divided by the stage number in stages 2 and 3
  task automatic set_small_errors();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int sign = (channel % 2) ? -1 : 1;
      for (int stage = 1; stage <= 3; stage++) begin
        set_stage_error(channel, 0, stage, sign, 320 / stage, 96 / stage, -48 / stage, 128 / stage, -96 / stage,
                        64 / stage, -112 / stage, 80 / stage);
        set_stage_error(channel, 1, stage, (channel < 2) ? 1 : -1, -256 / stage, -64 / stage, 48 / stage, -80 / stage,
                        112 / stage, -128 / stage, 96 / stage, -64 / stage);
      end
      // half B reads 1.5 flash LSBs high
      error_inter[channel] = -24;
    end
  endtask

  // Set small errors in both halves, fix half A's thresholds 0.21 of a step above nominal and half B's 0.23 below,
  // and drive sines with 3,000 flash LSBs of uniform noise
  task automatic set_fixed_threshold_errors();
    clear_errors();
    set_small_errors();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      fixed_thresholds[channel] = 1;
      threshold_shift[channel][0] = 0.21;
      threshold_shift[channel][1] = -0.23;
      source_mode[channel] = SOURCE_SINE;
      one_sine[channel] = 0;
      quantize[channel] = 0;
      noise[channel] = 3000 * 16;
      marker_every[channel] = 0;
      clip_every[channel] = 0;
    end
  endtask

  // Return every register to its reset value with a CLK_S reset, write only BLOCK_LOG2 before the engine's first
  // start, and measure the words with nominal coefficients before the first commit
  task automatic restart_at_reset_steps();
    int unsigned window_end;
    logic [1:0] status;
    logic [15:0] value;
    bit replied;
    bit done = 0;
    @(negedge CLK_S);
    rst_s_n = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_from[channel] = 32'hFFFF_FFFF;
    end
    wait_cycles(4);
    release_clk_s_reset();

    // Hold the words to the nominal correction while they are measured. The engine commits half A's first set of
    // channel 0 about 1,380 edges after the release, before BLOCKS counts that block, so the window ends at 1,280.
    window_end = release_edge + 1280;
    set_checks(CHECK_EXACT);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      exact_until[channel] = window_end;
    end

    // Write BLOCK_LOG2 before the engine's first start
    for (int attempt = 0; attempt < 40 && !done; attempt++) begin
      ring.access(1, REG_BLOCK_LOG2, 16'h0008, status, value, replied);
      done = replied && (status == STATUS_OK);
    end
    read_reg(REG_ENGINE_STATUS, value);
    if (!done || value[0]) begin
      fail($sformatf("BLOCK_LOG2 not written before the first start (written %0d, ENGINE_STATUS %h)", done, value));
    end

    // Measure the words with nominal coefficients, before the first commit
    for (int channel = 0; channel < CHANNELS; channel++) begin
      blocks_followed[channel] = 0;
    end
    measure_words(int'(window_end - s_edge));
  endtask

  // Calibrate from the reset step sizes with fixed thresholds. CTRL, MU_GAIN and MU_OFFSET keep their reset values.
  task automatic test_fixed_thresholds();
    int target = 6 * CAL_STAGES;
    int rotations = target / CAL_STAGES;
    real start_residual [CHANNELS];
    real end_residual [CHANNELS];
    set_fixed_threshold_errors();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      // uniform input on channels 1 and 3, two sines and noise on channels 0 and 2
      source_mode[channel] = (channel % 2) ? SOURCE_MODEL : SOURCE_SINE;
      amplitude[channel] = (FULL_SCALE * ((channel == 0) ? 46 : 61)) / 100;
      sine_cycles[channel] = 0.008 + 0.001 * channel;
    end
    note("phase fixed thresholds from the reset step sizes");
    restart_at_reset_steps();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      start_residual[channel] = measured_residual[channel];
    end
    follow_monitor(target, s_edge + 40000 * target, "fixed-threshold blocks", 0, 0);

    // Measure the words while calibration goes on
    measure_words(4096);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      real first = rotation_monitor(channel, 0);
      real last = rotation_monitor(channel, rotations - 1);
      real highest = highest_rotation(channel, rotations);
      end_residual[channel] = measured_residual[channel];
      note($sformatf("channel %0d fixed thresholds: monitor %.4g -> %.4g (highest later group %.4g); fit residual %.3f -> %.3f LSB",
                     channel, first, last, highest, start_residual[channel], end_residual[channel]));
      if (first <= 0.0 || highest >= first || last > 0.5 * first) begin
        fail_shown($sformatf("channel %0d monitor with fixed thresholds did not fall: first group %.4g, highest later %.4g, last %.4g",
                       channel, first, highest, last));
      end
      if (end_residual[channel] > 1.25 * start_residual[channel]) begin
        fail_shown($sformatf("channel %0d words with fixed thresholds got worse: fit residual %.3f -> %.3f LSB", channel,
                       start_residual[channel], end_residual[channel]));
      end
    end
  endtask

  // Calibrate from the reset step sizes on one slow sine per channel, with the thresholds and errors of the phase
  // above. Near the peaks the codes dwell on one or two levels, where the gain and both memory taps of a stage act as
  // one coefficient and the steps of both halves add.
  task automatic test_slow_sines();
    int rotations = 16;
    int target = rotations * CAL_STAGES;
    int points = rotations / 4;
    int peaks [CHANNELS] = '{46, 61, 75, 90};
    real start_residual [CHANNELS];
    real start_error [CHANNELS];
    set_fixed_threshold_errors();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      one_sine[channel] = 1;
      amplitude[channel] = (FULL_SCALE * peaks[channel]) / 100;
      sine_cycles[channel] = 0.008 + (0.004 * channel) / 3.0;
    end
    note("phase slow sines from the reset step sizes");
    restart_at_reset_steps();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      start_residual[channel] = measured_residual[channel];
      start_error[channel] = measured_error[channel];
    end

    // Measure the words after every four rotations, while calibration goes on
    follow_monitor(target, s_edge + 10000 * target, "slow-sine blocks", 4 * CAL_STAGES, 4096);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      real first = rotation_monitor(channel, 0);
      real last = rotation_monitor(channel, rotations - 1);
      real highest = highest_rotation(channel, rotations);
      string residuals = "";
      string errors = "";
      for (int point = 0; point < checkpoints_taken[channel]; point++) begin
        residuals = {residuals, $sformatf(" %.3f", checkpoint_residual[channel][point])};
        errors = {errors, $sformatf(" %.3f", checkpoint_error[channel][point])};
      end
      note($sformatf("channel %0d sine of 0.%0d of full scale: monitor %.4g -> %.4g (highest later rotation %.4g)",
                     channel, peaks[channel], first, last, highest));
      note($sformatf("channel %0d fit residual %.3f LSB with nominal coefficients, after every 4 rotations%s", channel,
                     start_residual[channel], residuals));
      note($sformatf("channel %0d error against the input with its straight gain %.3f LSB rms, after every 4 rotations%s",
                     channel, start_error[channel], errors));
      if (first <= 0.0 || highest >= first || last > 0.125 * first) begin
        fail_shown($sformatf("channel %0d monitor on a slow sine did not fall: first rotation %.4g, highest later %.4g, last %.4g",
                             channel, first, highest, last));
      end
      if (checkpoints_taken[channel] != points) begin
        fail_shown($sformatf("channel %0d words measured at %0d of %0d points", channel, checkpoints_taken[channel],
                             points));
      end

      // The residual can rise in the first rotations while the halves are pulled together, on channels whose halves
      // start far apart, so the last point is held to the start and the earlier ones to 1.25 times it
      for (int point = 0; point < checkpoints_taken[channel]; point++) begin
        real limit = (point == points - 1) ? start_residual[channel] : 1.25 * start_residual[channel];
        if (checkpoint_residual[channel][point] > limit) begin
          fail_shown($sformatf("channel %0d words on a slow sine got worse: fit residual %.3f LSB after rotation %0d, %.3f with nominal coefficients",
                               channel, checkpoint_residual[channel][point], 4 * (point + 1), start_residual[channel]));
        end
      end
    end
  endtask

  // Calibrate from the reset step sizes on a constant with noise, between two runs of one sine, with the thresholds
  // and errors of the fixed-threshold phase. On a constant the codes of the stage under calibration stay on one or
  // two levels for whole blocks.
  task automatic test_constant_input();
    int rotations = 16;
    int target = rotations * CAL_STAGES;
    int levels [CHANNELS] = '{-81, -63, -34, 51};
    real block_power [CHANNELS][2];
    real sine_error [CHANNELS][2];
    real sine_residual [CHANNELS][2];
    real sine_gain [CHANNELS][2];
    real sine_offset [CHANNELS][2];
    real constant_error [CHANNELS];
    real worst_power = 0.0;
    real worst_sine = 0.0;
    logic [15:0] value;
    int total;
    set_fixed_threshold_errors();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      one_sine[channel] = 1;
      noise[channel] = 0;
      amplitude[channel] = (FULL_SCALE * 90) / 100;
      sine_cycles[channel] = 0.012 + 0.001 * channel;
      constant_level[channel] = (FULL_SCALE * levels[channel]) / 100;
    end
    note("phase constant input from the reset step sizes");
    restart_at_reset_steps();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sine_error[channel][0] = measured_error[channel];
      sine_residual[channel][0] = measured_residual[channel];
      sine_gain[channel][0] = measured_gain[channel];
      sine_offset[channel][0] = measured_offset[channel];
    end

    // Turn to the constants while the first blocks, taken on the sine, are updated
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_mode[channel] = SOURCE_CONSTANT;
      noise[channel] = 3000 * 16;
    end
    wait_cycles(LATENCY + 4);
    measure_words(1024);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      constant_error[channel] = measured_error[channel];
    end
    follow_monitor(target, s_edge + 10000 * target, "constant-input blocks", 4 * CAL_STAGES, 4096);

    // Stop starts, let the blocks in flight be updated, and check that no update is still to come
    write_reg(REG_CTRL, 16'h0000);
    wait_cycles((1 << 8) + START_ALLOWANCE + CHANNELS * SERVICE_LIMIT);
    read_reg(REG_ENGINE_STATUS, value);
    total = int'(value[15:8]);
    wait_cycles(SERVICE_LIMIT);
    read_reg(REG_ENGINE_STATUS, value);
    if (int'(value[15:8]) != total) begin
      fail_shown("blocks still finished after CTRL.enable was written to 0");
    end

    // Measure the words on the sine with the coefficients the constant left
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_mode[channel] = SOURCE_SINE;
      noise[channel] = 0;
    end
    wait_cycles(LATENCY + 4);
    measure_words(4096);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      string errors = "";
      sine_error[channel][1] = measured_error[channel];
      sine_residual[channel][1] = measured_residual[channel];
      sine_gain[channel][1] = measured_gain[channel];
      sine_offset[channel][1] = measured_offset[channel];
      for (int point = 0; point < checkpoints_taken[channel]; point++) begin
        errors = {errors, $sformatf(" %.3f", checkpoint_error[channel][point])};
      end

      // Difference power per sample over the second rotation and over the last three blocks
      block_power[channel][0] = rotation_monitor(channel, 1) / real'(CAL_STAGES << 8);
      block_power[channel][1] = 0.0;
      for (int b = target - 3; b < target; b++) begin
        block_power[channel][1] += real'(monitor_by_block[channel][b]) / real'(3 << 8);
      end
      note($sformatf("channel %0d constant of %0d%% of full scale: difference power %.4g -> %.4g per sample (second rotation, last three blocks)",
                     channel, levels[channel], block_power[channel][0], block_power[channel][1]));
      note($sformatf("channel %0d word error on the constant %.3f LSB rms at the start, after every 4 rotations%s",
                     channel, constant_error[channel], errors));
      note($sformatf("channel %0d word error on the sine %.3f -> %.3f LSB rms, fit residual %.3f -> %.3f LSB", channel,
                     sine_error[channel][0], sine_error[channel][1], sine_residual[channel][0],
                     sine_residual[channel][1]));
      note($sformatf("channel %0d fitted line on the sine: gain error %.2e -> %.2e, offset %.3f -> %.3f LSB", channel,
                     sine_gain[channel][0] - 1.0, sine_gain[channel][1] - 1.0, sine_offset[channel][0],
                     sine_offset[channel][1]));
      if (checkpoints_taken[channel] != rotations / 4) begin
        fail_shown($sformatf("channel %0d words on the constant measured at %0d of %0d points", channel,
                             checkpoints_taken[channel], rotations / 4));
      end
      if (block_power[channel][0] <= 0.0 || block_power[channel][1] > block_power[channel][0]) begin
        fail_shown($sformatf("channel %0d difference power on a constant grew from %.4g to %.4g per sample", channel,
                             block_power[channel][0], block_power[channel][1]));
      end

      // Allow half an LSB rms. A constant sets the level offsets and the inter-half offset only in the combination
      // that its own levels see, so the words on other levels can take a small offset.
      if (sine_error[channel][1] > sine_error[channel][0] + 0.5) begin
        fail_shown($sformatf("channel %0d words on the sine got worse after the constant: %.3f -> %.3f LSB rms", channel,
                             sine_error[channel][0], sine_error[channel][1]));
      end
      if (block_power[channel][0] > 0.0 && block_power[channel][1] / block_power[channel][0] > worst_power) begin
        worst_power = block_power[channel][1] / block_power[channel][0];
      end
      if (sine_error[channel][1] / sine_error[channel][0] > worst_sine) begin
        worst_sine = sine_error[channel][1] / sine_error[channel][0];
      end
    end
    $display("FIGURE constant_power_ratio %.4f", worst_power);
    $display("FIGURE constant_sine_error_ratio %.4f", worst_sine);
  endtask

  task automatic test_reset_s();
    logic [1:0] status;
    logic [15:0] value;
    bit replied;
    int unsigned start_frames;
    int blocks;
    int unsigned ring_latency;
    reset_settle = LATENCY + 2;
    clear_errors();
    model_sources(1, (STAGE1_WEIGHT * 34) / 10);
    note("phase traffic with calibration running");
    power_on_reset();
    set_checks(CHECK_EXACT);
    configure_after_reset(8);
    write_reg(REG_CTRL, 16'h0001);
    wait_cycles(3000);
    read_blocks(0, blocks);
    if (blocks == 0) begin
      fail("no block finished before the reset");
    end

    note("phase 25 ns CLK_S reset pulse while a read is pending");
    start_frames = ring.frames;
    @(posedge CLK_RING);
    fork
      ring.send_frame({1'b0, 5'b00000, REG_CTRL}, 16'h0000);
    join_none
    @(posedge CLK_RING);
    @(posedge CLK_RING);
    #(1.0);
    rst_s_n = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_from[channel] = 32'hFFFF_FFFF;
    end
    #(25.0);
    rst_s_n = 1;
    release_edge = s_edge;
    reset_expected_state();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_from[channel] = release_edge + reset_settle;
    end
    ring.wait_reply(start_frames, 200, replied);
    wait_cycles(100);
    if (!replied) begin
      fail("no reply to the read pending at the reset pulse");
    end else begin
      if (ring.frames != start_frames + 1) begin
        fail($sformatf("%0d replies to the read pending at the reset pulse", ring.frames - start_frames));
      end
      if (ring.last_header != {1'b0, 2'(STATUS_RESET), 3'b000, REG_CTRL} || ring.last_data != 16'h0000) begin
        fail($sformatf("reply %h %h to the read pending at the reset pulse", ring.last_header, ring.last_data));
      end
    end
    configure_after_reset(8);
    write_reg(REG_CTRL, 16'h0001);
    wait_cycles(2000);
    read_blocks(0, blocks);
    if (blocks == 0) begin
      fail("calibration did not restart after the reset pulse");
    end

    note("phase pattern traffic with nonzero differences before the reset");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_pattern_length(channel, 3);
      pattern_a[channel][0] = make_code(1, 5, 2, 4, 0, 6, 3, 9);
      pattern_b[channel][0] = make_code(1, 5, 2, 4, 0, 6, 1, 2);
      pattern_a[channel][1] = make_code(5, 0, 6, 1, 3, 2, 6, 4);
      pattern_b[channel][1] = make_code(5, 0, 6, 1, 3, 2, 0, 15);
      pattern_a[channel][2] = make_code(3, 3, 1, 6, 2, 5, 4, 11);
      pattern_b[channel][2] = make_code(3, 3, 1, 6, 2, 5, 2, 0);
      source_mode[channel] = SOURCE_PATTERN;
    end
    set_checks(CHECK_OFF);
    wait_cycles(2700 + 37);

    note("phase CLK_S reset in mid-traffic");
    @(negedge CLK_S);
    rst_s_n = 0;
    wait_cycles(3);
    expect_reg(REG_ID, ID_VALUE, "ID during the CLK_S reset");
    ring_latency = ring.last_frame_cycle - ring.last_request_cycle;
    expect_status(0, REG_CTRL, 16'h0000, STATUS_RESET, "read of CTRL during the CLK_S reset");
    if (ring.last_frame_cycle - ring.last_request_cycle > ring_latency + 2) begin
      fail($sformatf("RESET reply took %0d ring cycles, a ring register %0d", ring.last_frame_cycle -
                     ring.last_request_cycle, ring_latency));
    end
    note($sformatf("RESET reply after %0d ring cycles, ID after %0d", ring.last_frame_cycle - ring.last_request_cycle,
                   ring_latency));
    expect_status(1, REG_MU_GAIN, 16'h0009, STATUS_RESET, "write of MU_GAIN during the CLK_S reset");
    expect_status(0, channel_reg(2, REG_BLOCKS), 16'h0000, STATUS_RESET, "read of BLOCKS during the CLK_S reset");
    expect_reg(REG_RING_STATUS, 16'h0002, "RING_STATUS during the CLK_S reset");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_mode[channel] = SOURCE_MODEL;
    end
    wait_cycles(20);

    // Release, then access on the first ring edge after
    @(negedge CLK_S);
    rst_s_n = 1;
    release_edge = s_edge;
    reset_expected_state();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_mode[channel] = CHECK_EXACT;
      exact_until[channel] = 32'hFFFF_FFFF;
      check_from[channel] = release_edge + reset_settle;
    end
    start_frames = ring.frames;
    ring.access(0, REG_MU_GAIN, 16'h0000, status, value, replied);
    if (!replied) begin
      fail("no reply to the access in the first ring cycle after the CLK_S reset");
    end else if (!((status == STATUS_RESET && value == 16'h0000) || (status == STATUS_OK && value == RESET_MU_GAIN))) begin
      fail($sformatf("access after the CLK_S reset: status %0d value %h", status, value));
    end else begin
      note($sformatf("access in the first ring cycle after the reset answered with status %0d", status));
    end
    configure_after_reset(8);
    expect_reg(REG_MU_GAIN, RESET_MU_GAIN, "MU_GAIN after a write during the reset");
    expect_reg(REG_RING_STATUS, 16'h0000, "RING_STATUS after the CLK_S reset");

    note("phase first block after the reset from cleared bins");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_pattern_length(channel, 1);
      pattern_a[channel][0] = pattern_code(1, channel, 6, 12 - channel);
      pattern_b[channel][0] = pattern_code(1, channel, 1, 5);
      source_mode[channel] = SOURCE_PATTERN;
    end
    wait_cycles(20);
    run_one_block(8, 1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_pattern_block(channel, 8);
    end
    check_learned_words(1500);

    note("phase writes cut by short CLK_S reset pulses");
    set_checks(CHECK_OFF);
    cut_writes_by_clk_s_reset();
    expect_reg(REG_RING_STATUS, 16'h0000, "RING_STATUS after the cut writes");

    // Words again after one more reset
    @(negedge CLK_S);
    rst_s_n = 0;
    wait_cycles(4);
    release_clk_s_reset();
    set_checks(CHECK_EXACT);
    wait_cycles(400);
  endtask

  // Writes cut by CLK_S reset pulses, by reply
  int unsigned cut_frames;
  int cut_reset;
  int cut_ok;
  int cut_wrong;

  // Write one register and cut the write by a CLK_S reset pulse that asserts after the data word's edge, before the
  // request can reach the CLK_S side. A write answered RESET must leave the reset value, and one answered OK must
  // hold the written value.
  task automatic cut_one_write(input logic [9:0] address, input logic [15:0] data, input logic [15:0] reset_value,
                               input real delay, input real width);
    logic [15:0] header = {1'b1, 5'b00000, address};
    logic [15:0] value;
    logic [1:0] status;
    bit replied;
    int unsigned start_frames = ring.frames;
    if (start_frames != cut_frames) begin
      fail($sformatf("%0d reply frames where %0d requests were sent, before the write of %h", start_frames, cut_frames,
                     header));
    end

    // Header on one edge, data on the next, then the pulse
    @(posedge CLK_RING);
    fork
      ring.send_frame(header, data);
    join_none
    @(posedge CLK_RING);
    @(posedge CLK_RING);
    #(delay);
    rst_s_n = 0;
    #(width);
    rst_s_n = 1;
    ring.wait_reply(start_frames, 200, replied);
    cut_frames = start_frames + 1;
    status = ring.last_header[14:13];
    if (!replied) begin
      fail($sformatf("write %h %h cut %.2f ns after its data edge for %.2f ns: no reply", header, data, delay, width));
      return;
    end
    if (ring.last_header != {1'b1, status, 3'b000, address} || ring.last_data != 16'h0000 ||
        !(status == STATUS_OK || status == STATUS_RESET)) begin
      fail($sformatf("write %h %h cut %.2f ns after its data edge for %.2f ns: reply %h %h", header, data, delay, width,
                     ring.last_header, ring.last_data));
    end

    // Read back once the CLK_S reset is over
    value = 16'h0002;
    for (int attempt = 0; attempt < 20 && value[1]; attempt++) begin
      read_reg(REG_RING_STATUS, value);
      cut_frames++;
    end
    if (value[1]) begin
      fail("RING_STATUS.clk_s_reset stayed 1 after a reset pulse");
    end
    read_reg(address, value);
    cut_frames++;
    if (status == STATUS_RESET) begin
      cut_reset++;
    end else begin
      cut_ok++;
    end
    if (value != ((status == STATUS_RESET) ? reset_value : data)) begin
      cut_wrong++;
      fail($sformatf("write %h %h cut %.2f ns after its data edge for %.2f ns: answered %s, reads %h", header, data, delay,
                     width, (status == STATUS_RESET) ? "RESET" : "OK", value));
    end
  endtask

  // Cut writes of every RW register by pulses of 50 ps to 60 ns that assert 0 to 60 ns after the data word's edge
  task automatic cut_writes_by_clk_s_reset();
    logic [9:0] addresses [4];
    logic [15:0] reset_values [4];
    logic [15:0] written [4];
    real delays [13];
    real widths [10];
    addresses = '{REG_CTRL, REG_BLOCK_LOG2, REG_MU_GAIN, REG_MU_OFFSET};
    reset_values = '{RESET_CTRL, RESET_BLOCK_LOG2, RESET_MU_GAIN, RESET_MU_OFFSET};
    written = '{16'h0000, 16'h000B, 16'h000B, 16'h0006};
    delays = '{0.0, 1.0, 2.6, 7.0, 13.0, 19.5, 26.0, 33.0, 39.5, 41.0, 48.0, 57.0, 60.0};
    widths = '{0.05, 0.6, 3.0, 8.5, 14.0, 20.7, 29.0, 38.0, 49.0, 60.0};
    for (int index = 0; index < 4; index++) begin
      if (written[index] == reset_values[index]) begin
        fail($sformatf("register %h written with its reset value", addresses[index]));
      end
    end
    cut_frames = ring.frames;
    cut_reset = 0;
    cut_ok = 0;
    cut_wrong = 0;

    // MU_GAIN written with 11, cut 2.6 ns after the data edge for 20.7 ns
    cut_one_write(REG_MU_GAIN, 16'h000B, RESET_MU_GAIN, 2.6, 20.7);

    for (int index = 0; index < 4; index++) begin
      int wrong_before = cut_wrong;
      foreach (delays[d]) begin
        foreach (widths[w]) begin
          cut_one_write(addresses[index], written[index], reset_values[index], delays[d], widths[w]);
        end
      end
      note($sformatf("register %h: %0d of %0d cut writes read back wrong", addresses[index], cut_wrong - wrong_before,
                     $size(delays) * $size(widths)));
    end
    repeat (20) @(negedge CLK_RING);
    if (ring.frames != cut_frames) begin
      fail($sformatf("%0d reply frames where %0d requests were sent, after the cut writes", ring.frames, cut_frames));
    end
    note($sformatf("writes cut by CLK_S reset pulses: %0d answered RESET, %0d answered OK, %0d read back wrong",
                   cut_reset, cut_ok, cut_wrong));
  endtask

  // Cut a write of MU_GAIN (0x5 before) by a ring reset at eight points of its way to CLK_S. Each write must be
  // completed intact or dropped whole, without a reply.
  task automatic cut_writes_by_ring_reset();
    logic [15:0] value;
    logic [15:0] old_value = 16'h0005;
    logic [15:0] new_value;
    int unsigned start_frames;
    int unsigned release_cycle;
    int kept_old = 0;
    int took_new = 0;
    for (int delay = 0; delay < 8; delay++) begin
      new_value = (old_value == 16'h0005) ? 16'h000A : 16'h0005;
      start_frames = ring.frames;
      @(posedge ring_clock);
      fork
        ring.send_frame({1'b1, 5'b00000, REG_MU_GAIN}, new_value);
      join_none
      @(posedge ring_clock);
      @(posedge ring_clock);
      repeat (delay) @(posedge ring_clock);
      #(3.0);
      rst_ring_n = 0;
      repeat (3) @(negedge ring_clock);
      rst_ring_n = 1;
      release_cycle = ring.cycle;
      repeat (12) @(negedge ring_clock);
      if (ring.frames > start_frames + 1) begin
        fail("more than one reply to a write cut by the ring reset");
      end
      if (ring.frames > start_frames && ring.last_frame_cycle > release_cycle) begin
        fail("a reply lost to the ring reset was sent after it");
      end
      read_reg(REG_MU_GAIN, value);
      if (value == old_value) begin
        kept_old++;
      end else if (value == new_value) begin
        took_new++;
        old_value = new_value;
      end else begin
        fail($sformatf("MU_GAIN %h after a ring reset during its write of %h over %h", value, new_value, old_value));
        old_value = value;
      end
    end
    note($sformatf("writes cut by the ring reset: %0d kept the old value, %0d took the new one", kept_old, took_new));
    if (took_new == 0) begin
      fail("no write completed although the ring reset came after it reached CLK_S");
    end
  endtask

  task automatic test_reset_ring();
    logic [1:0] status;
    logic [15:0] value;
    bit replied;
    int blocks_before;
    int blocks_after;
    int unsigned start_frames;
    int unsigned release_cycle;
    clear_errors();
    model_sources(1, (STAGE1_WEIGHT * 34) / 10);
    power_on_reset();
    set_checks(CHECK_EXACT);
    configure_after_reset(8);
    write_reg(REG_MU_GAIN, 16'h0005);
    write_reg(REG_CTRL, 16'h0001);
    wait_cycles(4000);

    note("phase ring reset in mid-traffic");
    read_blocks(1, blocks_before);
    @(negedge CLK_RING);
    rst_ring_n = 0;
    repeat (6) @(negedge CLK_RING);
    rst_ring_n = 1;
    repeat (4) @(negedge CLK_RING);
    expect_reg(REG_ID, ID_VALUE, "ID after the ring reset");
    expect_reg(REG_CTRL, 16'h0001, "CTRL after the ring reset");
    expect_reg(REG_BLOCK_LOG2, 16'h0008, "BLOCK_LOG2 after the ring reset");
    expect_reg(REG_MU_GAIN, 16'h0005, "MU_GAIN after the ring reset");
    expect_reg(REG_RING_STATUS, 16'h0000, "RING_STATUS after the ring reset");
    wait_cycles(6000);
    read_blocks(1, blocks_after);
    if (blocks_after <= blocks_before) begin
      fail($sformatf("BLOCKS stopped at %0d across the ring reset", blocks_after));
    end
    note($sformatf("BLOCKS of channel 1 went from %0d to %0d across the ring reset", blocks_before, blocks_after));

    note("phase ring reset while a write is pending");
    cut_writes_by_ring_reset();
    read_blocks(1, blocks_before);
    wait_cycles(6000);
    read_blocks(1, blocks_after);
    if (blocks_after <= blocks_before) begin
      fail("calibration stopped after the ring resets");
    end

    // A data word that would write CTRL if it were taken as a header
    note("phase access in the first ring cycle after a ring reset");
    @(negedge CLK_RING);
    rst_ring_n = 0;
    repeat (3) @(negedge CLK_RING);
    rst_ring_n = 1;
    ring.access(0, REG_BLOCK_LOG2, 16'h8010, status, value, replied);
    if (replied && !(status == STATUS_OK && value == 16'h0008)) begin
      fail($sformatf("access in the first ring cycle after the ring reset: status %0d value %h", status, value));
    end
    note($sformatf("access in the first ring cycle after the ring reset %s", replied ? "answered" : "dropped whole"));
    ring.access(0, REG_ID, 16'h0000, status, value, replied);
    if (!replied || status != STATUS_OK || value != ID_VALUE) begin
      fail($sformatf("next access after the ring reset: replied %0d status %0d value %h", replied, status, value));
    end
    expect_reg(REG_CTRL, 16'h0001, "CTRL after the access in the first ring cycle");

    // The engine's clear pass after a CLK_S reset holds a COEF read at the CLK_S side, so the ring reset finds it
    // there, and the next request must wait for the busy line
    note("phase ring reset while a COEF read waits for the engine");
    @(negedge CLK_S);
    rst_s_n = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_from[channel] = 32'hFFFF_FFFF;
    end
    wait_cycles(4);
    release_clk_s_reset();
    value = 16'h0002;
    for (int attempt = 0; attempt < 20 && value[1]; attempt++) begin
      read_reg(REG_RING_STATUS, value);
    end
    release_cycle = ring.cycle;
    start_frames = ring.frames;
    fork
      ring.send_frame({1'b0, 5'b00000, REG_COEF + 10'h105}, 16'h0000);
    join_none
    repeat (8) @(posedge CLK_RING);
    #(3.0);
    rst_ring_n = 0;
    repeat (2) @(negedge CLK_RING);
    rst_ring_n = 1;
    repeat (3) @(negedge CLK_RING);
    ring.access(1, REG_MU_GAIN, 16'h000B, status, value, replied);
    if (!replied || status != STATUS_OK) begin
      fail($sformatf("write after the ring reset: replied %0d status %0d", replied, status));
    end
    if (ring.frames != start_frames + 1) begin
      fail($sformatf("%0d replies to the COEF read cut by the ring reset and the write after it", ring.frames -
                     start_frames));
    end
    note($sformatf("write after the ring reset answered %0d ring cycles after the COEF read began",
                   ring.last_frame_cycle - release_cycle));
    expect_reg(REG_MU_GAIN, 16'h000B, "MU_GAIN written after the ring reset");
    expect_reg(REG_CTRL, 16'h0001, "CTRL after the ring reset");
  endtask

  // Count the block ends that leave bins 1 and 0 last in half A
  int ends_zero;
  int ends_one;
  int ends_one_zero;

  task automatic count_block_ends(int channel);
    if (matched_count[channel] != 1) begin
      return;
    end
    if (matched_last[channel] == 0 && pattern_length[channel] == 1) begin
      ends_zero++;
    end
    if (matched_last[channel] == 1) begin
      ends_one++;
    end
    if (matched_last[channel] == 0 && matched_second[channel] == 1) begin
      ends_one_zero++;
    end
  endtask

  // Bins 64, 8, 1 and 0 in turn, with a difference of period 12
  task automatic set_end_pattern(int channel, int stage, int offset);
    set_pattern_length(channel, 12);
    for (int position = 0; position < 12; position++) begin
      int code = ((position + offset) % 4 == 0) ? 1 : 0;
      pattern_a[channel][position] = pattern_code(stage, code, (position * 5 + channel) % 7, (position * 7 + 3) % 16);
      pattern_b[channel][position] = pattern_code(stage, code, (position * 3 + 1) % 7, (position * 11 + channel) % 16);
    end
  endtask

  task automatic test_bins();
    int round = 0;
    ends_zero = 0;
    ends_one = 0;
    ends_one_zero = 0;
    clear_errors();
    model_sources(1, (STAGE1_WEIGHT * 34) / 10);
    power_on_reset();
    set_checks(CHECK_EXACT);
    configure_after_reset(8);

    // Same-bin distances 1, 2 and 3 on every stage index
    for (round = 0; round < CAL_STAGES; round++) begin
      int stage = (blocks_done[0] % CAL_STAGES) + 1;
      // Distance 1 on a constant input at bin 0
      set_pattern_length(0, 1);
      pattern_a[0][0] = pattern_code(stage, 0, 6, 12);
      pattern_b[0][0] = pattern_code(stage, 0, 1, 5);
      // Distance 2
      set_pattern_length(1, 2);
      pattern_a[1][0] = pattern_code(stage, 2, 6, 12);
      pattern_b[1][0] = pattern_code(stage, 2, 1, 5);
      pattern_a[1][1] = pattern_code(stage, 5, 0, 3);
      pattern_b[1][1] = pattern_code(stage, 5, 4, 9);
      // Distance 3
      set_pattern_length(2, 3);
      pattern_a[2][0] = pattern_code(stage, 1, 5, 9);
      pattern_b[2][0] = pattern_code(stage, 1, 0, 2);
      pattern_a[2][1] = pattern_code(stage, 4, 2, 14);
      pattern_b[2][1] = pattern_code(stage, 4, 3, 7);
      pattern_a[2][2] = pattern_code(stage, 6, 6, 0);
      pattern_b[2][2] = pattern_code(stage, 6, 1, 11);
      set_end_pattern(3, stage, 0);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        source_mode[channel] = SOURCE_PATTERN;
      end
      wait_cycles(20 + 3 * round);
      note($sformatf("phase bins round %0d, distances 1 to 3 on stage %0d", round + 1, stage));
      run_one_block(8, 1);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_pattern_block(channel, 8);
        count_block_ends(channel);
      end
      check_learned_words(300);
    end

    // Block ends on bins 1 and 0, one offset per channel
    for (int extra = 0; extra < 6 && (ends_one == 0 || ends_one_zero == 0); extra++) begin
      int stage = (blocks_done[0] % CAL_STAGES) + 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        set_end_pattern(channel, stage, channel + extra);
        source_mode[channel] = SOURCE_PATTERN;
      end
      wait_cycles(20 + 5 * extra);
      note($sformatf("phase bins round %0d, block ends on stage %0d", CAL_STAGES + extra + 1, stage));
      run_one_block(8, 1);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_pattern_block(channel, 8);
        count_block_ends(channel);
      end
      check_learned_words(300);
    end
    note($sformatf("block ends: %0d on bin 0 with a constant input, %0d on bin 1, %0d on bin 1 then bin 0", ends_zero,
                   ends_one, ends_one_zero));
    if (ends_zero == 0 || ends_one == 0 || ends_one_zero == 0) begin
      fail("the block ends on bins 0 and 1 were not all reached");
    end

    // Mixed codes give every coefficient an uneven value, then odd differences reach the monitor
    for (int round = 0; round < 2 * CAL_STAGES; round++) begin
      int stage = (blocks_done[0] % CAL_STAGES) + 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        set_pattern_length(channel, 16);
        for (int position = 0; position < 16; position++) begin
          logic [24:0] code = random_code(channel);
          logic [24:0] other = random_code(channel);
          pattern_a[channel][position] = code;
          pattern_b[channel][position] = {code[24:16], other[15:0]};
        end
        source_mode[channel] = SOURCE_PATTERN;
      end
      wait_cycles(20);
      note($sformatf("phase bins round %0d, mixed codes on stage %0d", round + 1, stage));
      run_one_block(8, 1);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_pattern_block(channel, 8);
      end
      check_learned_words(300);
    end
    check_learned_words(2000);
  endtask

  task automatic test_illegal();
    int expect_a [CHANNELS];
    int expect_b [CHANNELS];
    logic [15:0] value;
    clear_errors();
    model_sources(1, (STAGE1_WEIGHT * 34) / 10);
    power_on_reset();
    set_checks(CHECK_EXACT);
    configure_after_reset(12);

    note("phase illegal codes outside a block are not counted");
    inject_a[3] = 9;
    inject_b[3] = 9;
    wait_cycles(400);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      injected_a[channel] = 0;
      injected_b[channel] = 0;
    end

    note("phase illegal codes inside a 4096-sample block");
    write_reg(REG_CTRL, 16'h0001);
    wait_cycles(24);
    write_reg(REG_CTRL, 16'h0000);
    wait_cycles(300);
    inject_a[0] = 37;
    inject_b[1] = 23;
    inject_a[2] = 11;
    inject_b[2] = 5;
    inject_double[2] = 1;
    wait_cycles(2000);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (inject_a[channel] != 0 || inject_b[channel] != 0) begin
        fail($sformatf("channel %0d injection did not finish", channel));
      end
      expect_a[channel] = injected_a[channel];
      expect_b[channel] = injected_b[channel];
    end
    for (int attempt = 0; attempt < 200; attempt++) begin
      int blocks;
      bit all = 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        read_blocks(channel, blocks);
        all = all && (blocks == 1);
      end
      if (all) begin
        break;
      end
      wait_cycles(200);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      longint monitor;
      int blocks;
      read_monitor(channel, monitor, blocks);
      expect_reg(channel_reg(channel, REG_ILLEGAL_A), 16'(expect_a[channel]), "ILLEGAL_A");
      expect_reg(channel_reg(channel, REG_ILLEGAL_B), 16'(expect_b[channel]), "ILLEGAL_B");
      if (blocks != 1 || monitor != 0) begin
        fail($sformatf("channel %0d BLOCKS %0d monitor %0d, expected 1 and 0", channel, blocks, monitor));
      end
      note($sformatf("channel %0d: %0d and %0d illegal samples injected and read back", channel, expect_a[channel],
                     expect_b[channel]));
    end

    note("phase a clean block clears the counts");
    blocks_done[0] = 1;
    blocks_done[1] = 1;
    blocks_done[2] = 1;
    blocks_done[3] = 1;
    write_reg(REG_BLOCK_LOG2, 16'h0008);
    run_one_block(8, 0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_reg(channel_reg(channel, REG_ILLEGAL_A), 16'h0000, "ILLEGAL_A after a clean block");
      expect_reg(channel_reg(channel, REG_ILLEGAL_B), 16'h0000, "ILLEGAL_B after a clean block");
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int j = 0; j < 8; j++) begin
        read_reg(coef_address(channel, 0, 0, j), value);
        if (value != 16'h0000) begin
          fail($sformatf("channel %0d coefficient %0d moved to %h with no difference", channel, j, value));
        end
      end
    end
  endtask

  task automatic test_saturate();
    clear_errors();
    power_on_reset();

    note("phase word saturation with nominal coefficients");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_pattern_length(channel, 8);
      for (int position = 0; position < 8; position++) begin
        pattern_a[channel][position] = extreme_code((position + channel) % 6);
        pattern_b[channel][position] = extreme_code((position * 3 + channel) % 6);
      end
      pattern_a[channel][7] = extreme_code(1);
      pattern_b[channel][7] = extreme_code(1);
      source_mode[channel] = SOURCE_PATTERN;
    end
    set_checks(CHECK_EXACT);
    configure_after_reset(8);
    wait_cycles(200);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel_errors[channel] == 0) begin
        note($sformatf("channel %0d extreme words and ovr exact", channel));
      end
    end

    // One stage off the rail in either half, opposite halves near opposite rails, so only a wrong clip sets ovr
    note("phase codes one stage short of clipping");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_pattern_length(channel, 14);
      for (int position = 0; position < 7; position++) begin
        int stage = position + 1;
        int below_high = (position + channel) % 6;
        int above_low = 1 + (position + 2 * channel) % 6;
        pattern_a[channel][position] = set_stage(extreme_code(0), stage, below_high);
        pattern_b[channel][position] = set_stage(extreme_code(2), stage, above_low);
        pattern_a[channel][position + 7] = set_stage(extreme_code(2), stage, above_low);
        pattern_b[channel][position + 7] = set_stage(extreme_code(0), stage, below_high);
      end
    end
    wait_cycles(200);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel_errors[channel] == 0) begin
        note($sformatf("channel %0d near-clip words exact without ovr", channel));
      end
    end

    note("phase coefficient saturation with zero shifts");
    write_reg(REG_MU_GAIN, 16'h0000);
    write_reg(REG_MU_OFFSET, 16'h0000);
    mu_gain = 0;
    mu_offset = 0;

    // The level counts set the extra shift, which keeps the gain's step far from saturation on any block, so the
    // limits are reached by the offsets. Stage 1 is on one free level of one half and on level 0 of the other, which
    // gives the extra shift of 3 and the largest difference of either sign.
    // Level -1 of half A: the step saturates negative and w positive
    set_pattern_length(0, 1);
    pattern_a[0][0] = make_code(2, 3, 3, 3, 3, 3, 3, 8);
    pattern_b[0][0] = make_code(3, 3, 3, 3, 3, 3, 3, 8);
    // Level +1 of half B: the step saturates positive and the copy is clamped
    set_pattern_length(1, 1);
    pattern_a[1][0] = make_code(3, 3, 3, 3, 3, 3, 3, 8);
    pattern_b[1][0] = make_code(4, 3, 3, 3, 3, 3, 3, 8);
    // Level 0 in both halves leaves no extra shift, and the inter-half offset saturates
    set_pattern_length(2, 1);
    pattern_a[2][0] = make_code(3, 6, 3, 3, 3, 3, 3, 8);
    pattern_b[2][0] = make_code(3, 0, 3, 3, 3, 3, 3, 8);
    // A small difference on level -3 in both halves, with the largest extra shift of valid counts
    set_pattern_length(3, 1);
    pattern_a[3][0] = make_code(0, 3, 3, 3, 3, 3, 6, 12);
    pattern_b[3][0] = make_code(0, 3, 3, 3, 3, 3, 1, 5);
    wait_cycles(20);
    run_one_block(8, 1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_pattern_block(channel, 8);
    end
    note($sformatf("copies at the limits: channel 0 half A level -1 %0d, channel 1 half B level +1 %0d, channel 2 inter-half %0d",
                   copy_coef[0][0][0][5], copy_coef[1][1][0][6], copy_inter[2]));
    if (copy_coef[0][0][0][5] != 32767 || copy_coef[1][1][0][6] != -32767 || copy_inter[2] != 32767) begin
      fail("coefficients did not reach their limits");
    end
    check_learned_words(4000);
    note($sformatf("exact saturated words without clipping: %0d at 8191, %0d at -8192", saturated_high,
                   saturated_low));
    if (saturated_high == 0 || saturated_low == 0) begin
      fail("word saturation without clipping not reached at both ends");
    end
    test_shift_thresholds();
  endtask

  // Put the bound of the update with five fraction bits, Q, next to its threshold of 48 (1.5) at the reset step
  // sizes, with the codes of the stage under calibration on the same levels in both halves
  task automatic test_shift_thresholds();
    int stage = (blocks_done[0] % CAL_STAGES) + 1;
    int lengths [CHANNELS] = '{3, 2, 4, 1};
    int levels [CHANNELS][4] = '{'{0, 2, 4, 0}, '{1, 3, 0, 0}, '{0, 1, 2, 5}, '{0, 0, 0, 0}};
    int shifts [CHANNELS] = '{1, 1, 0, 2};
    note("phase extra shift next to its thresholds at the reset step sizes");
    write_reg(REG_MU_GAIN, RESET_MU_GAIN);
    write_reg(REG_MU_OFFSET, RESET_MU_OFFSET);
    mu_gain = int'(RESET_MU_GAIN);
    mu_offset = int'(RESET_MU_OFFSET);

    // Q is 49 on levels -3, -1 and +1 in turn (1.49 before the terms are rounded up, where both terms round), 49 on
    // levels -2 and 0 in turn, exactly 48 on levels -3, -2, -1 and +2, and 123 on level -3 alone
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_pattern_length(channel, lengths[channel]);
      for (int position = 0; position < lengths[channel]; position++) begin
        int code = levels[channel][position];
        pattern_a[channel][position] = pattern_code(stage, code, (position * 2 + 1) % 7, 9 + position);
        pattern_b[channel][position] = pattern_code(stage, code, (position * 3 + channel) % 7, 6 + 2 * position);
      end
      source_mode[channel] = SOURCE_PATTERN;
    end
    wait_cycles(20);
    run_one_block(8, 1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_pattern_block(channel, 8);
      if (block_shift != shifts[channel]) begin
        fail($sformatf("channel %0d pattern gives the extra shift %0d, not %0d", channel, block_shift, shifts[channel]));
      end
    end
    check_learned_words(300);
  endtask

  task automatic test_min_block();
    int total = 0;
    logic [15:0] value;
    int seen [CHANNELS];
    bit done = 0;
    clear_errors();
    model_sources(1, (STAGE1_WEIGHT * 34) / 10);
    power_on_reset();
    set_checks(CHECK_EXACT);
    configure_after_reset(8);

    note("phase BLOCK_LOG2 clamp");
    write_reg(REG_BLOCK_LOG2, 16'h0003);
    expect_reg(REG_BLOCK_LOG2, 16'h0008, "BLOCK_LOG2 after a write of 3");
    write_reg(REG_BLOCK_LOG2, 16'h0000);
    expect_reg(REG_BLOCK_LOG2, 16'h0008, "BLOCK_LOG2 after a write of 0");
    write_reg(REG_BLOCK_LOG2, 16'h0007);
    expect_reg(REG_BLOCK_LOG2, 16'h0008, "BLOCK_LOG2 after a write of 7");
    write_reg(REG_BLOCK_LOG2, 16'h000F);
    expect_reg(REG_BLOCK_LOG2, 16'h000F, "BLOCK_LOG2 after a write of 15");
    write_reg(REG_BLOCK_LOG2, 16'h0009);
    expect_reg(REG_BLOCK_LOG2, 16'h0009, "BLOCK_LOG2 after a write of 9");
    write_reg(REG_BLOCK_LOG2, 16'h0008);
    expect_reg(REG_BLOCK_LOG2, 16'h0008, "BLOCK_LOG2 after a write of 8");

    note("phase 256-sample blocks, every sample illegal in half A");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_pattern_length(channel, 1);
      pattern_a[channel][0] = make_code(3, 3, 3, 3, 3, 7, 6, 12 - channel);
      pattern_b[channel][0] = make_code(3, 3, 3, 3, 3, 6, 0, 4);
      source_mode[channel] = SOURCE_PATTERN;
    end
    wait_cycles(20);
    run_one_block(8, 1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_pattern_block(channel, 8);
    end
    note("phase one 512-sample block");
    write_reg(REG_BLOCK_LOG2, 16'h0009);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_mode[channel] = SOURCE_PATTERN;
    end
    run_one_block(9, 1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_pattern_block(channel, 9);
    end

    note("phase continuous 256-sample blocks and block counting");
    write_reg(REG_BLOCK_LOG2, 16'h0008);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_mode[channel] = SOURCE_PATTERN;
    end
    set_checks(CHECK_OFF);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      seen[channel] = blocks_done[channel];
    end
    write_reg(REG_CTRL, 16'h0001);
    while (!done) begin
      done = 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int blocks;
        read_blocks(channel, blocks);
        if (blocks != seen[channel] && blocks != seen[channel] + 1) begin
          fail($sformatf("channel %0d BLOCKS went from %0d to %0d", channel, seen[channel], blocks));
        end
        seen[channel] = blocks;
        done = done && (blocks >= blocks_done[channel] + 4);
      end
      if ($time > 3000000) begin
        fail("continuous blocks did not finish");
        break;
      end
    end
    write_reg(REG_CTRL, 16'h0000);
    wait_cycles(6000);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int blocks;
      longint monitor;
      read_monitor(channel, monitor, blocks);
      while (blocks_done[channel] < blocks - 1) begin
        simulate_block(channel, blocks_done[channel] % CAL_STAGES, 0, 256);
        engine_step(channel, blocks_done[channel] % CAL_STAGES, 8);
        commit_candidate(channel, blocks_done[channel] % CAL_STAGES);
        blocks_done[channel]++;
      end
      check_pattern_block(channel, 8);
      total += blocks;
    end
    read_reg(REG_ENGINE_STATUS, value);
    if (value[15:8] != 8'(total) || value[0] != 1) begin
      fail($sformatf("ENGINE_STATUS %h, expected %0d blocks", value, total));
    end
    note($sformatf("ENGINE_STATUS counts %0d blocks over the channels", value[15:8]));
    check_learned_words(1000);
  endtask

  task automatic test_clip();
    logic [15:0] before_values [CHANNELS][17];
    logic [15:0] value;
    clear_errors();
    power_on_reset();
    set_checks(CHECK_EXACT);
    configure_after_reset(8);

    note("phase learn coefficients in half A");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_pattern_length(channel, 4);
      for (int position = 0; position < 4; position++) begin
        int code = (position * 3 + channel) % 7;
        pattern_a[channel][position] = make_code(code, 3, 3, 3, 3, 3, (position * 2 + 1) % 7, 12);
        pattern_b[channel][position] = make_code(code, 3, 3, 3, 3, 3, 3, 8);
      end
      source_mode[channel] = SOURCE_PATTERN;
    end
    wait_cycles(20);
    run_one_block(8, 1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_pattern_block(channel, 8);
    end
    check_learned_words(500);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int j = 0; j < 8; j++) begin
        read_reg(coef_address(channel, 0, 0, j), before_values[channel][j]);
        read_reg(coef_address(channel, 1, 0, j), before_values[channel][8 + j]);
      end
      read_reg(REG_COEF + 10'(256 + 160 + channel), before_values[channel][16]);
    end

    note("phase clipped samples through every stage index");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      set_pattern_length(channel, 4);
      for (int position = 0; position < 4; position++) begin
        pattern_a[channel][position] = extreme_code(0);
        pattern_b[channel][position] = extreme_code(0);
      end
      source_mode[channel] = SOURCE_PATTERN;
    end
    pattern_b[2][1] = make_code(6, 2, 6, 1, 3, 3, 6, 15);
    pattern_b[2][3] = make_code(0, 5, 4, 3, 2, 1, 0, 7);
    pattern_a[3][0] = extreme_code(2);
    pattern_b[3][0] = extreme_code(2);
    pattern_a[3][2] = make_code(1, 4, 6, 0, 5, 2, 3, 9);
    pattern_b[3][2] = extreme_code(2);
    wait_cycles(20);
    for (int round = 0; round < CAL_STAGES; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        source_mode[channel] = SOURCE_PATTERN;
      end
      wait_cycles(20);
      run_one_block(8, 1);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check_pattern_block(channel, 8);
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      longint monitor;
      int blocks;
      read_monitor(channel, monitor, blocks);
      if (monitor != 0) begin
        fail($sformatf("channel %0d monitor %0d after clipped samples", channel, monitor));
      end
      for (int j = 0; j < 17; j++) begin
        logic [9:0] address = (j < 8) ? coef_address(channel, 0, 0, j) :
                              (j < 16) ? coef_address(channel, 1, 0, j - 8) : (REG_COEF + 10'(256 + 160 + channel));
        read_reg(address, value);
        if (value != before_values[channel][j]) begin
          fail($sformatf("channel %0d coefficient %0d moved from %h to %h on clipped samples", channel, j,
                         before_values[channel][j], value));
        end
      end
    end
    note("learned coefficients unchanged after clipped blocks");
    check_learned_words(1500);
  endtask

  // Wait for the engine to finish the next block of any channel
  int watched_blocks [CHANNELS];

  task automatic wait_next_block(input int unsigned deadline, output int channel, output int unsigned finished_after,
                                 output int unsigned finished_by);
    logic [15:0] value;
    int first_total;
    channel = -1;
    read_reg(REG_ENGINE_STATUS, value);
    first_total = int'(value[15:8]);
    finished_after = s_edge;
    finished_by = s_edge;
    while (channel < 0 && finished_after < deadline) begin
      read_reg(REG_ENGINE_STATUS, value);
      finished_by = s_edge;
      if (int'(value[15:8]) != first_total) begin
        for (int candidate = 0; candidate < CHANNELS; candidate++) begin
          int blocks;
          read_blocks(candidate, blocks);
          if (blocks != watched_blocks[candidate]) begin
            if (channel >= 0 || blocks != ((watched_blocks[candidate] + 1) & 16'hFFFF)) begin
              fail($sformatf("channel %0d BLOCKS went from %0d to %0d in one block time", candidate,
                             watched_blocks[candidate], blocks));
            end
            watched_blocks[candidate] = blocks;
            channel = candidate;
          end
        end
      end else begin
        finished_after = finished_by;
      end
    end
  endtask

  // Give one channel a short block while the others run long ones. It then asks for the bin link alone, straight
  // after the engine served it, and must be served again within its block and one drain.
  task automatic test_served_alone();
    int channel;
    int alone;
    int unsigned finished_after;
    int unsigned finished_by;
    int unsigned alone_from;
    note("phase one channel served alone twice in a row");
    write_reg(REG_CTRL, 16'h0000);
    wait_cycles(6000);
    for (int candidate = 0; candidate < CHANNELS; candidate++) begin
      read_blocks(candidate, watched_blocks[candidate]);
    end
    write_reg(REG_CTRL, 16'h0001);
    write_reg(REG_BLOCK_LOG2, 16'h000F);
    for (int rank = 0; rank < CHANNELS; rank++) begin
      wait_next_block(s_edge + 4 * SERVICE_LIMIT + 2048, channel, finished_after, finished_by);
      if (channel < 0) begin
        fail("the first round of blocks did not finish");
        return;
      end
      if (rank == CHANNELS - 2) begin
        write_reg(REG_BLOCK_LOG2, 16'h0008);
      end
      if (rank == CHANNELS - 1) begin
        alone = channel;
        alone_from = finished_by;
        write_reg(REG_CTRL, 16'h0000);
      end
    end
    wait_next_block(alone_from + 256 + START_ALLOWANCE + SERVICE_LIMIT, channel, finished_after, finished_by);
    if (channel != alone) begin
      fail($sformatf("channel %0d with a 256-sample block alone not served within %0d cycles", alone,
                     256 + START_ALLOWANCE + SERVICE_LIMIT));
    end else begin
      note($sformatf("channel %0d served alone again by %0d cycles after its previous block", alone,
                     finished_by - alone_from));
    end
  endtask

  task automatic test_ring();
    logic [1:0] status;
    logic [15:0] value;
    bit replied;
    int unsigned start_frames;
    logic [9:0] unmapped [10];
    clear_errors();
    model_sources(1, (STAGE1_WEIGHT * 34) / 10);
    power_on_reset();
    set_checks(CHECK_EXACT);
    configure_after_reset(8);
    write_reg(REG_CTRL, 16'h0001);

    note("phase identifier and status");
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_RING_STATUS, 16'h0000, "RING_STATUS");
    expect_reg(REG_CTRL, 16'h0001, "CTRL");
    expect_reg(REG_MU_GAIN, RESET_MU_GAIN, "MU_GAIN reset value");
    expect_reg(REG_MU_OFFSET, RESET_MU_OFFSET, "MU_OFFSET reset value");

    note("phase decode errors");
    for (int bit_index = 10; bit_index < 15; bit_index++) begin
      ring.access_raw(16'(1 << bit_index), 16'h0000, status, value, replied);
      if (!replied || status != STATUS_DECODE) begin
        fail($sformatf("read of ID with reserved bit %0d: replied %0d status %0d", bit_index, replied, status));
      end
    end
    ring.access_raw(16'hFC10, 16'h0000, status, value, replied);
    if (!replied || status != STATUS_DECODE) begin
      fail("write of CTRL with reserved bits not answered DECODE");
    end
    expect_reg(REG_CTRL, 16'h0001, "CTRL after a write with reserved bits");
    unmapped = '{10'h002, 10'h00F, 10'h015, 10'h01F, 10'h026, 10'h027, 10'h03E, 10'h040, 10'h100, 10'h1FF};
    foreach (unmapped[index]) begin
      expect_status(0, unmapped[index], 16'h0000, STATUS_DECODE, $sformatf("read of unmapped %h", unmapped[index]));
    end
    expect_status(1, 10'h003, 16'hFFFF, STATUS_DECODE, "write of unmapped 003");

    note("phase read-only registers");
    write_reg(REG_ID, 16'h1234);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    write_reg(channel_reg(1, REG_MON0), 16'h5555);
    expect_reg(channel_reg(1, REG_MON0), 16'h0000, "MON0 after a write");
    write_reg(channel_reg(2, REG_ILLEGAL_A), 16'h0077);
    expect_reg(channel_reg(2, REG_ILLEGAL_A), 16'h0000, "ILLEGAL_A after a write");
    write_reg(REG_COEF + 10'h005, 16'h4321);
    expect_reg(REG_COEF + 10'h005, 16'h0000, "COEF after a write");
    write_reg(REG_COEF + 10'h1A3, 16'h4321);
    expect_reg(REG_COEF + 10'h1A3, 16'h0000, "inter-half offset after a write");
    read_reg(REG_ENGINE_STATUS, value);
    write_reg(REG_ENGINE_STATUS, 16'h0000);
    read_reg(REG_ENGINE_STATUS, value);
    if (value[0] != 1) begin
      fail("ENGINE_STATUS.init_done cleared by a write");
    end

    note("phase read-write registers");
    write_reg(REG_MU_GAIN, 16'h0007);
    expect_reg(REG_MU_GAIN, 16'h0007, "MU_GAIN");
    write_reg(REG_MU_OFFSET, 16'h0003);
    expect_reg(REG_MU_OFFSET, 16'h0003, "MU_OFFSET");
    write_reg(REG_MU_GAIN, RESET_MU_GAIN);
    write_reg(REG_MU_OFFSET, RESET_MU_OFFSET);
    write_reg(REG_BLOCK_LOG2, 16'h000C);
    expect_reg(REG_BLOCK_LOG2, 16'h000C, "BLOCK_LOG2");
    write_reg(REG_BLOCK_LOG2, 16'h0008);

    note("phase overrun");
    for (int variant = 0; variant < 2; variant++) begin
      start_frames = ring.frames;
      // Send the second header on the edge after the first request's data word
      if (variant == 0) begin
        ring.send_frame_pair({1'b0, 5'b00000, REG_CTRL}, 16'h0000, {1'b0, 5'b00000, REG_ID}, 16'h0000);
      end else begin
        ring.send_frame_pair({1'b0, 5'b00000, REG_CTRL}, 16'h0000, {1'b1, 5'b00000, REG_CTRL}, 16'h0000);
      end
      ring.wait_reply(start_frames, 200, replied);
      repeat (40) @(negedge CLK_RING);
      if (ring.frames != start_frames + 1) begin
        fail($sformatf("overrun %0d: %0d replies, expected 1", variant, ring.frames - start_frames));
      end else if (ring.last_header != {1'b0, 2'(STATUS_OK), 3'b000, REG_CTRL} || ring.last_data != 16'h0001) begin
        fail($sformatf("overrun %0d: reply %h %h", variant, ring.last_header, ring.last_data));
      end
      expect_reg(REG_RING_STATUS, 16'h0001, "RING_STATUS after an overrun");
      expect_reg(REG_CTRL, 16'h0001, "CTRL after a discarded write");
      write_reg(REG_RING_STATUS, 16'h0001);
      expect_reg(REG_RING_STATUS, 16'h0000, "RING_STATUS after write 1 to clear");
    end
    write_reg(REG_RING_STATUS, 16'h0000);
    expect_reg(REG_RING_STATUS, 16'h0000, "RING_STATUS after a write of 0");

    test_served_alone();

    note("phase COEF reads while the engine runs");
    for (int index = 0; index < 16; index++) begin
      expect_reg(REG_COEF + 10'(index * 37 % 512), 16'h0000, "COEF with no difference");
    end
    wait_cycles(500);
  endtask

  // Test mode with scan_en low. SCAN_CLK is the only running clock, and it reaches the capture registers through each
  // channel's DCLK mux and the ring node through the CLK_RING mux.
  task automatic test_scan_capture();
    int unsigned words_before;
    clear_errors();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_mode[channel] = SOURCE_RANDOM;
    end
    note("phase test mode, SCAN_CLK only");
    // In test mode the resets reach the registers around their synchronizers,
    // so they are asserted away from the clock edge: a netlist's clock buffers
    // would otherwise let an edge and the reset race within one time step.
    repeat (3) @(posedge SCAN_CLK);
    @(negedge SCAN_CLK);
    rst_s_n = 0;
    rst_ring_n = 0;
    ring_master_armed = 1;
    $asserton;
    repeat (6) @(posedge SCAN_CLK);
    @(negedge SCAN_CLK);
    rst_s_n = 1;
    rst_ring_n = 1;
    reset_expected_state();
    note("reset released");

    // check every word from the first sample captured after the release
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_mode[channel] = CHECK_EXACT;
      exact_until[channel] = 32'hFFFF_FFFF;
      check_from[channel] = s_edge + LATENCY + 1;
    end
    configure_after_reset(8);
    repeat (200) @(posedge SCAN_CLK);
    note($sformatf("%0d words checked against codes captured on SCAN_CLK", checked_words));

    // Both sides of the bridge run on SCAN_CLK here. A ring edge can then fall between the ring reset and the edge
    // at which the CLK_S side takes the request fields.
    note("phase ring reset while a write is pending, in test mode");
    write_reg(REG_MU_GAIN, 16'h0005);
    cut_writes_by_ring_reset();
    expect_reg(REG_ID, ID_VALUE, "ID after the ring resets");
    expect_reg(REG_BLOCK_LOG2, 16'h0008, "BLOCK_LOG2 after the ring resets");

    // check words across the ring resets
    words_before = checked_words;
    repeat (100) @(posedge SCAN_CLK);
    if (checked_words < words_before + 4 * 100) begin
      fail($sformatf("%0d words checked in the last 100 SCAN_CLK cycles", checked_words - words_before));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel_errors[channel] == 0) begin
        note($sformatf("channel %0d words exact through the test clock", channel));
      end
    end
  endtask

  // Main sequence

  int run_index;

  initial begin
    int unsigned timeout_ns;
    failures = 0;
    checked_words = 0;
    s_edge = 0;
    release_edge = 0;
    released = 0;
    latency_max = 0;
    markers_seen = 0;
    saturated_high = 0;
    saturated_low = 0;
    clocks_ready = 0;
    reset_settle = LATENCY + 2;
    $timeformat(-9, 1, " ns", 12);
    rst_s_n = 1;
    rst_ring_n = 1;
    ring_master_armed = 0;
    $assertoff;
    scan_mode = 0;
    scan_en = 0;
    scan_run = 0;
    scan_in = 4'b0000;
    code_a = '0;
    code_b = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_mode[channel] = SOURCE_MODEL;
      seed[channel] = 32'h1234_5678 + 32'h0101_0101 * (channel + 1);
      amplitude[channel] = STAGE1_WEIGHT;
      sine_cycles[channel] = 0.0;
      one_sine[channel] = 0;
      constant_level[channel] = 0;
      noise[channel] = 0;
      threshold_shift[channel][0] = 0.0;
      threshold_shift[channel][1] = 0.0;
      quantize[channel] = 1;
      marker_every[channel] = 0;
      clip_every[channel] = 0;
      sample_count[channel] = 0;
      inject_a[channel] = 0;
      inject_b[channel] = 0;
      injected_a[channel] = 0;
      injected_b[channel] = 0;
      inject_double[channel] = 0;
      next_x[channel] = 0;
      next_has_x[channel] = 0;
      next_marker[channel] = 0;
      pattern_length[channel] = 1;
      pattern_position[channel] = 0;
      for (int position = 0; position < 16; position++) begin
        pattern_a[channel][position] = make_code(3, 3, 3, 3, 3, 3, 3, 8);
        pattern_b[channel][position] = make_code(3, 3, 3, 3, 3, 3, 3, 8);
      end
      for (int index = 0; index < HISTORY; index++) begin
        captured_a[channel][index] = '0;
        captured_b[channel][index] = '0;
        captured_x[channel][index] = 0;
        captured_has_x[channel][index] = 0;
        captured_edge[channel][index] = 32'hFFFF_FFFF;
      end
      check_mode[channel] = CHECK_OFF;
      check_from[channel] = 32'hFFFF_FFFF;
      exact_until[channel] = 32'hFFFF_FFFF;
      channel_errors[channel] = 0;
      count_on[channel] = 0;
      window_cycles[channel] = 0;
      window_words[channel] = 0;
      stats_on[channel] = 0;
      marker_pending[channel] = 0;
      marker_edge[channel] = 0;
      marker_word[channel] = 0;
      matched_phase[channel] = -1;
      matched_last[channel] = -1;
      matched_second[channel] = -1;
      matched_count[channel] = 0;
      log_count[channel] = 0;
      clear_stats(channel);
    end
    block_last_address = -1;
    block_second_address = -1;
    clear_errors();
    reset_expected_state();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.138;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (test_name == "scan_capture") begin
      scan_run = 1;
      scan_mode = 1;
    end

    // Sweep DCLK offset and duty over the runs. The workload run, which measures the latency, gives each channel a
    // corner of its own. The other runs give every channel the same one, so that the four DCLKs share their edges,
    // because each distinct edge time costs the simulator a full evaluation.
    case (test_name)
      "workload": run_index = 0;
      "converge_a": run_index = 1;
      "converge_b": run_index = 2;
      "reset_s": run_index = 3;
      "reset_ring": run_index = 4;
      "bins": run_index = 5;
      "illegal": run_index = 6;
      "saturate": run_index = 7;
      "min_block": run_index = 8;
      "clip": run_index = 9;
      "ring": run_index = 10;
      default: run_index = -1;
    endcase
    for (int channel = 0; channel < CHANNELS; channel++) begin
      real offsets [5];
      real duties [5];
      int choice;
      offsets = '{1.0, 2.4, 1.0, 2.4, 1.7};
      duties = '{0.45, 0.55, 0.55, 0.45, 0.50};
      choice = (run_index <= 0) ? channel : run_index % 5;
      dclk_offset_ns[channel] = offsets[choice];
      dclk_duty[channel] = duties[choice];
      if (!scan_run) begin
        $display("DCLK%0d rises %.2f ns after CLK_S, duty %.0f%%", channel, dclk_offset_ns[channel],
                 100.0 * dclk_duty[channel]);
      end
    end
    if (scan_run) begin
      $display("test mode: SCAN_CLK runs, CLK_S, CLK_RING and DCLK0 to DCLK3 held low");
    end
    $display("test %s, CLK_S period %.3f ns, CAL_STAGES %0d", test_name, period_ns, CAL_STAGES);
    clocks_ready = 1;

    // Watchdog
    timeout_ns = (test_name == "converge_a" || test_name == "converge_b") ? 6000000 : 3000000;
    fork
      begin
        #(real'(timeout_ns));
        $display("BENCH FAIL watchdog expired in test %s", test_name);
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "converge_a": test_converge(0);
      "converge_b": test_converge(1);
      "reset_s": test_reset_s();
      "reset_ring": test_reset_ring();
      "bins": test_bins();
      "illegal": test_illegal();
      "saturate": test_saturate();
      "min_block": test_min_block();
      "clip": test_clip();
      "ring": test_ring();
      "scan_capture": test_scan_capture();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    failures = failures + ring.errors;
    note($sformatf("%0d words checked, %0d ring reply errors", checked_words, ring.errors));
    $display("FIGURE cycles %0d", s_edge);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    end
    $finish;
  end

endmodule
