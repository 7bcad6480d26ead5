// LMS engine
module cal_engine
  import batur_pkg::*;
(
  input  logic clk, input logic rst_n, input logic scan_en,
  // bin links from the four partitions, channel c at bit c / slice c
  input  logic [3:0] bin_valid, output logic [3:0] bin_ready, input logic [127:0] bin_data, input logic [3:0] bin_last,
  // coefficient links to the four partitions
  output logic [3:0] coef_valid, input logic [3:0] coef_ready, output logic [31:0] coef_addr, output logic [63:0] coef_data,
  // configuration from the register file (CLK_S domain, static between writes)
  input  logic cfg_enable, input logic [3:0] cfg_block_log2, input logic [3:0] cfg_mu_gain, input logic [3:0] cfg_mu_offset,
  // status to the register file
  output logic init_done, output logic [7:0] block_count,
  output logic [191:0] chan_monitor,      // 48 bits per channel
  output logic [63:0] chan_illegal_a, output logic [63:0] chan_illegal_b, output logic [63:0] chan_blocks,   // 16 bits per channel
  // coefficient reads for the ring: request held high until ack; ack is a one-cycle pulse with the data
  input  logic coef_read_request, input logic [8:0] coef_read_address, output logic coef_read_ack, output logic [15:0] coef_read_data
);

  localparam int CHANNEL_BITS = $clog2(CHANNELS);
  localparam logic [3:0] LAST_COEFFICIENT_A = 4'd7;
  localparam logic [3:0] LAST_COEFFICIENT_B = 4'd8;
  localparam logic [3:0] INTER_HALF = 4'd8;
  localparam logic [8:0] LAST_HALF_WORD = 9'd511;
  localparam logic [7:0] START_ADDRESS = 8'hC0;
  localparam logic [7:0] INTER_HALF_BASE = 8'd160;
  localparam logic [2:0] LAST_STAGE = 3'(CAL_STAGES - 1);
  localparam logic [3:0] MIN_LENGTH = 4'd8;
  localparam logic [8:0] LAST_LEVEL_WORD = 9'd6;
  localparam logic [2:0] MAX_SCALE_SHIFT = 3'd7;
  localparam logic [19:0] BOUND_LIMIT = 20'd48;

  typedef enum logic [3:0] {
    CLEAR,
    INIT,
    INIT_DRAIN,
    IDLE,
    COUNT,
    SCALE_LOAD,
    SCALE_GAIN,
    SCALE_OFFSET,
    SCALE_SEARCH,
    ACCEPT,
    FLUSH,
    ISSUE,
    UPDATE,
    COMMIT,
    FINISH
  } state_t;

  state_t state;

  // block sequence
  logic [7:0]              clear_address;
  logic [CHANNEL_BITS-1:0] channel;
  logic [CHANNELS-1:0]     serving;
  logic                    half;
  logic                    tail;
  logic [2:0]              block_stage;
  logic [3:0]              coefficient;
  logic [8:0]              word_count;
  logic [7:0]              coefficient_base;
  logic [7:0]              coefficient_address;

  // per-channel block state
  logic [2:0]          stage [CHANNELS];
  logic [3:0]          block_length [CHANNELS];
  logic [CHANNELS-1:0] start_owed;

  // received word
  logic        word_valid;
  logic        word_level;
  logic        word_tail;
  logic [8:0]  word_index;
  logic [31:0] word_data;
  logic [31:0] monitor_low;
  logic [15:0] monitor_high;

  logic                    take;
  logic                    phase_end;
  logic                    last_word;
  logic [3:0]              last_coefficient;
  logic                    found;
  logic [CHANNEL_BITS-1:0] grant;
  logic                    gradient_busy;
  logic signed [43:0]      gradient;
  logic [3:0]              length;
  logic [5:0]              shift;
  logic [7:0]              issue_address;
  logic                    updated_valid;
  logic signed [31:0]      updated;
  logic                    copy_valid;
  logic signed [15:0]      copy;
  logic                    copy_taken;

  // step scaling from the level counts
  logic [16:0]         level_sum;
  logic [18:0]         level_sum_3;
  logic [23:0]         weighted_sum;
  logic                free_level;
  logic [15:0]         peak_count_a;
  logic [15:0]         peak_count_b;
  logic [23:0]         scale_value;
  logic                scale_sticky;
  logic [4:0]          scale_count;
  logic [19:0]         scale_bound;
  logic [19:0]         term_sum;
  logic [19:0]         inter_half_term;
  logic [2:0]          scale_shift;
  logic [3:0]          block_mu_gain;
  logic [3:0]          block_mu_offset;

  // links
  logic [CHANNELS-1:0] link_free;
  logic [CHANNELS-1:0] link_load;
  logic [7:0]          link_address [CHANNELS];
  logic [15:0]         link_data [CHANNELS];
  logic                all_free;
  logic                init_load;
  logic                engine_load;
  logic [7:0]          message_address;
  logic [15:0]         message_data;
  logic [7:0]          commit_address;
  logic [3:0]          start_length;
  logic [CHANNELS-1:0] start_load;

  // tap stores
  logic [1:0]  store_enable;
  logic [1:0]  store_write;
  logic [7:0]  store_address [2];
  logic [31:0] store_write_data;
  logic [31:0] store_read_data [2];
  logic [1:0]  store_claimed;
  logic [31:0] stored_data;
  logic [1:0]  ring_issue;
  logic [7:0]  ring_address;

  // end each half after 512 words, flagged one take ahead, and the tail on the word flagged last
  assign take = bin_valid[channel] && bin_ready[channel];
  assign phase_end = tail ? bin_last[channel] : last_word;
  assign last_coefficient = half ? LAST_COEFFICIENT_B : LAST_COEFFICIENT_A;
  assign commit_address = {3'b100, half, 1'b0, block_stage};
  assign all_free = &link_free;

  // serve drains only from channels whose start has been sent
  cal_arbiter u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(bin_valid & ~start_owed),
    .advance(state == IDLE && found),
    .found  (found),
    .channel(grant)
  );

  // sequence clear, initialisation and blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_address <= '0;
      channel <= '0;
      serving <= '0;
      half <= 1'b0;
      tail <= 1'b0;
      block_stage <= '0;
      coefficient <= '0;
      word_count <= '0;
      last_word <= 1'b0;
      coefficient_base <= '0;
      coefficient_address <= '0;
      bin_ready <= '0;
      init_done <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          clear_address <= clear_address + 1'b1;
          if (clear_address == 8'hFF) begin
            state <= INIT;
          end
        end

        INIT: begin
          if (all_free) begin
            coefficient <= coefficient + 1'b1;
            if (coefficient > last_coefficient) begin
              coefficient <= '0;
              block_stage <= block_stage + 1'b1;
              if (block_stage == LAST_STAGE) begin
                block_stage <= '0;
                half <= 1'b1;
                if (half) begin
                  half <= 1'b0;
                  state <= INIT_DRAIN;
                end
              end
            end
          end
        end

        INIT_DRAIN: begin
          if (coef_valid == '0) begin
            init_done <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (found) begin
            channel <= grant;
            serving <= CHANNELS'(1) << grant;
            half <= 1'b0;
            tail <= 1'b0;
            word_count <= '0;
            last_word <= 1'b0;
            block_stage <= stage[grant];
            coefficient_base <= {5'(grant) * 5'd5 + 5'(stage[grant]), 3'b000};
            bin_ready[grant] <= 1'b1;
            state <= COUNT;
          end
        end

        // take the seven level-count words and wait for the last one to be added
        COUNT: begin
          if (take) begin
            word_count <= word_count + 1'b1;
            if (word_count == LAST_LEVEL_WORD) begin
              bin_ready[channel] <= 1'b0;
            end
          end
          if (word_valid && word_level && word_index == LAST_LEVEL_WORD) begin
            state <= SCALE_LOAD;
          end
        end

        SCALE_LOAD: begin
          state <= SCALE_GAIN;
        end

        SCALE_GAIN: begin
          if (scale_count == '0) begin
            state <= SCALE_OFFSET;
          end
        end

        SCALE_OFFSET: begin
          if (scale_count == '0) begin
            state <= SCALE_SEARCH;
          end
        end

        // raise the shift until the bound fits, then take half A's bins
        SCALE_SEARCH: begin
          if (scale_bound <= BOUND_LIMIT || scale_shift == MAX_SCALE_SHIFT) begin
            word_count <= '0;
            last_word <= 1'b0;
            bin_ready[channel] <= 1'b1;
            state <= ACCEPT;
          end
        end

        ACCEPT: begin
          if (take) begin
            word_count <= word_count + 1'b1;
            last_word <= word_count == LAST_HALF_WORD - 1'b1;
            if (phase_end) begin
              bin_ready[channel] <= 1'b0;
              state <= FLUSH;
              if (tail) begin
                state <= FINISH;
              end
            end
          end
        end

        // wait for the last word of the half to reach the accumulators
        FLUSH: begin
          if (!gradient_busy) begin
            coefficient <= '0;
            state <= ISSUE;
          end
        end

        ISSUE: begin
          coefficient_address <= issue_address;
          state <= UPDATE;
        end

        UPDATE: begin
          if (engine_load) begin
            coefficient <= coefficient + 1'b1;
            state <= ISSUE;
            if (coefficient == last_coefficient) begin
              state <= COMMIT;
            end
          end
        end

        COMMIT: begin
          if (engine_load) begin
            word_count <= '0;
            last_word <= 1'b0;
            half <= 1'b1;
            tail <= half;
            bin_ready[channel] <= 1'b1;
            state <= ACCEPT;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // receive words at the link end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_level <= 1'b0;
      word_tail <= 1'b0;
      word_index <= '0;
      word_data <= '0;
    end else begin
      word_valid <= take;
      word_level <= state == COUNT;
      word_tail <= tail;
      word_index <= word_count;
      word_data <= bin_data[32*channel +: 32];
    end
  end

  cal_gradient u_gradient (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .word_valid(word_valid && !word_tail && !word_level),
    .word_index(word_index),
    .word_data (word_data),
    .select    (coefficient),
    .selected  (gradient),
    .busy      (gradient_busy)
  );

  // Sum three times the level counts of both halves, weighted by the squared
  // level, and keep each half's largest count on a level with a free offset.
  assign level_sum = {1'b0, word_data[15:0]} + {1'b0, word_data[31:16]};
  assign level_sum_3 = {1'b0, level_sum, 1'b0} + 19'(level_sum);
  assign free_level = word_index[2:0] != 3'd3 && word_index[2:0] != 3'd6;

  always_comb begin
    case (word_index[2:0])
      3'd0, 3'd6: weighted_sum = {2'b00, level_sum_3, 3'b000} + 24'(level_sum_3);
      3'd1, 3'd5: weighted_sum = {3'b000, level_sum_3, 2'b00};
      3'd2, 3'd4: weighted_sum = 24'(level_sum_3);
      default:    weighted_sum = '0;
    endcase
  end

  // Work out the bound with 5 fraction bits: the gain and offset terms are
  // shifted right one bit a cycle and rounded up, so the figure never falls
  // below the bound, and the inter-half offset adds 2^(5-MU_OFFSET).
  assign term_sum = scale_bound + scale_value[19:0] + 20'(scale_sticky);
  assign inter_half_term = cfg_mu_offset > 4'd5 ? 20'd1 : 20'd32 >> cfg_mu_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_value <= '0;
      scale_sticky <= 1'b0;
      scale_count <= '0;
      scale_bound <= '0;
      scale_shift <= '0;
      peak_count_a <= '0;
      peak_count_b <= '0;
      block_mu_gain <= '0;
      block_mu_offset <= '0;
    end else begin
      case (state)
        IDLE: begin
          scale_value <= 24'd54;
          peak_count_a <= '0;
          peak_count_b <= '0;
        end

        COUNT: begin
          if (word_valid && word_level) begin
            scale_value <= scale_value + weighted_sum;
            if (free_level && word_data[15:0] > peak_count_a) begin
              peak_count_a <= word_data[15:0];
            end
            if (free_level && word_data[31:16] > peak_count_b) begin
              peak_count_b <= word_data[31:16];
            end
          end
        end

        SCALE_LOAD: begin
          scale_sticky <= 1'b0;
          scale_count <= 5'(6'(length) + 6'(cfg_mu_gain) - 6'd3);
          scale_bound <= inter_half_term;
          scale_shift <= '0;
          block_mu_gain <= cfg_mu_gain;
          block_mu_offset <= cfg_mu_offset;
        end

        SCALE_GAIN, SCALE_OFFSET: begin
          if (scale_count != '0) begin
            scale_value <= scale_value >> 1;
            scale_sticky <= scale_sticky | scale_value[0];
            scale_count <= scale_count - 1'b1;
          end else begin
            scale_bound <= term_sum;
            scale_value <= 24'({1'b0, peak_count_a} + {1'b0, peak_count_b});
            scale_sticky <= 1'b0;
            scale_count <= 5'(6'(length) + 6'(block_mu_offset) - 6'd8);
          end
        end

        SCALE_SEARCH: begin
          if (scale_bound > BOUND_LIMIT && scale_shift != MAX_SCALE_SHIFT) begin
            scale_bound <= (scale_bound >> 1) + 20'(scale_bound[0]);
            scale_shift <= scale_shift + 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Choose the shift of the coefficient from the length the block ran with.
  // The step settings are those the bound was worked out with, so a ring
  // write during the update cannot raise the loop gain above the bound.
  assign length = block_length[channel];

  always_comb begin
    if (coefficient < 4'd3) begin
      shift = 6'(length) + 6'd2 + 6'(block_mu_gain) + 6'(scale_shift);
    end else if (coefficient < INTER_HALF) begin
      shift = 6'(length) - 6'd3 + 6'(block_mu_offset) + 6'(scale_shift);
    end else begin
      shift = 6'(length) + 6'(block_mu_offset) + 6'(scale_shift);
    end
  end

  assign issue_address = coefficient == INTER_HALF ? INTER_HALF_BASE + 8'(channel) : coefficient_base + 8'(coefficient);

  // Register the stored word of the coefficient in service. The engine issues
  // one coefficient at a time and holds the claimed store's read register
  // until the update is written, so the word is stable from the cycle after
  // ISSUE and this register holds it two cycles before the subtraction
  // reads it. It takes the store's read-data wires and the half select off
  // the subtraction's path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_data <= '0;
    end else begin
      stored_data <= store_read_data[half];
    end
  end

  cal_update u_update (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (state == ISSUE),
    .gradient     (gradient),
    .negate       (half),
    .shift        (shift),
    .stored       (stored_data),
    .updated_valid(updated_valid),
    .updated      (updated),
    .copy_valid   (copy_valid),
    .copy_taken   (copy_taken),
    .copy         (copy)
  );

  // build link messages: broadcast during initialisation, copies and commits for the channel in service
  assign init_load = state == INIT && all_free;
  assign engine_load = link_free[channel] && ((state == UPDATE && copy_valid) || state == COMMIT);
  assign copy_taken = state == UPDATE && engine_load;
  assign start_length = cfg_block_log2 < MIN_LENGTH ? MIN_LENGTH : cfg_block_log2;

  always_comb begin
    if ((state == INIT && coefficient > last_coefficient) || state == COMMIT) begin
      message_address = commit_address;
      message_data = '0;
    end else begin
      message_address = 8'(coefficient);
      message_data = state == INIT ? 16'd0 : copy;
    end
  end

  // send each owed start while enabled, after the copies of the channel in service
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      start_load[c] = start_owed[c] && cfg_enable && link_free[c] && !(engine_load && channel == CHANNEL_BITS'(c));
      link_load[c] = init_load || (engine_load && channel == CHANNEL_BITS'(c)) || start_load[c];
      link_address[c] = message_address;
      link_data[c] = message_data;
      if (start_load[c]) begin
        link_address[c] = START_ADDRESS;
        link_data[c] = {4'd0, start_length, 1'b0, stage[c], 1'b0, stage[c]};
      end
    end
  end

  // advance the stage and owe a start after each block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_owed <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        stage[c] <= '0;
        block_length[c] <= MIN_LENGTH;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (start_load[c]) begin
          start_owed[c] <= 1'b0;
          block_length[c] <= start_length;
        end
      end
      if (state == INIT_DRAIN && coef_valid == '0) begin
        start_owed <= '1;
      end
      if (state == FINISH) begin
        start_owed[channel] <= 1'b1;
        stage[channel] <= stage[channel] == LAST_STAGE ? 3'd0 : stage[channel] + 1'b1;
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_link
    cal_link_master u_link (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (link_load[c]),
      .load_address(link_address[c]),
      .load_data   (link_data[c]),
      .free        (link_free[c]),
      .coef_valid  (coef_valid[c]),
      .coef_ready  (coef_ready[c]),
      .coef_addr   (coef_addr[8*c +: 8]),
      .coef_data   (coef_data[16*c +: 16])
    );
  end

  // drive the stores: clear, engine read and write, then ring reads in free cycles.
  // The engine claims a store for the whole update of a half, because each
  // coefficient's read data must stay in the store's read register until it is used.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      store_claimed[h] = state == CLEAR || ((state == ISSUE || state == UPDATE) && half == 1'(h));
      store_enable[h] = 1'b0;
      store_write[h] = 1'b0;
      store_address[h] = ring_address;
      if (state == CLEAR) begin
        store_enable[h] = 1'b1;
        store_write[h] = 1'b1;
        store_address[h] = clear_address;
      end else if (state == ISSUE && half == 1'(h)) begin
        store_enable[h] = 1'b1;
        store_address[h] = issue_address;
      end else if (updated_valid && half == 1'(h)) begin
        store_enable[h] = 1'b1;
        store_write[h] = 1'b1;
        store_address[h] = coefficient_address;
      end else if (ring_issue[h]) begin
        store_enable[h] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write_data <= '0;
    end else begin
      store_write_data <= state == CLEAR ? '0 : updated;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_store
    cal_store u_store (
      .clk            (clk),
      .rst_n          (rst_n),
      .command_enable (store_enable[h]),
      .command_write  (store_write[h]),
      .command_address(store_address[h]),
      .write_data     (store_write_data),
      .read_data      (store_read_data[h])
    );
  end

  cal_read_port u_read_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (coef_read_request),
    .address      (coef_read_address),
    .ack          (coef_read_ack),
    .data         (coef_read_data),
    .claimed      (store_claimed),
    .issue        (ring_issue),
    .issue_address(ring_address),
    .upper_a      (store_read_data[0][31:16]),
    .upper_b      (store_read_data[1][31:16])
  );

  // keep the monitor words until the illegal counts arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_low <= '0;
      monitor_high <= '0;
    end else if (word_valid && word_tail) begin
      if (word_index == 9'd0) begin
        monitor_low <= word_data;
      end
      if (word_index == 9'd1) begin
        monitor_high <= word_data[15:0];
      end
    end
  end

  // Publish the channel status in one cycle. Each channel's update is
  // selected by its own bit of the one-hot copy of the channel, so synthesis
  // keeps four block counters rather than one behind a channel mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      chan_monitor <= '0;
      chan_illegal_a <= '0;
      chan_illegal_b <= '0;
      chan_blocks <= '0;
    end else if (state == FINISH) begin
      block_count <= block_count + 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (serving[c]) begin
          chan_monitor[48*c +: 48] <= {monitor_high, monitor_low};
          chan_illegal_a[16*c +: 16] <= word_data[15:0];
          chan_illegal_b[16*c +: 16] <= word_data[31:16];
          chan_blocks[16*c +: 16] <= chan_blocks[16*c +: 16] + 1'b1;
        end
      end
    end
  end

endmodule
