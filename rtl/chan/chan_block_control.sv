// Block controller of the bins
module chan_block_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        start_valid,
  input  logic [2:0]  start_stage_a,
  input  logic [2:0]  start_stage_b,
  input  logic [3:0]  start_log2,
  input  logic        s1_busy,
  input  logic        drain_credit,
  input  logic        drain_done,
  output logic        s0_clear,
  output logic        s0_update,
  output logic        s0_drain,
  output logic [10:0] s0_index,
  output logic [2:0]  stage_a,
  output logic [2:0]  stage_b,
  output logic        block_start
);

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_WAIT,
    STATE_ACCUMULATE,
    STATE_FLUSH,
    STATE_DRAIN
  } state_t;

  localparam logic [14:0] CLEAR_WORDS = 15'd512;
  // The drain sends the level counts (words 1032 to 1038) ahead of words 0 to
  // 1026, because the engine sizes the block's steps from them.
  localparam logic [14:0] DRAIN_END = 15'd1027;
  localparam logic [14:0] LEVEL_FIRST = 15'd1032;
  localparam logic [14:0] LEVEL_LAST = 15'd1038;

  state_t      state_q;
  logic [14:0] count_q;
  logic [14:0] last_sample_q;
  logic [2:0]  stage_a_q;
  logic [2:0]  stage_b_q;
  logic        held_q;
  logic [2:0]  held_stage_a_q;
  logic [2:0]  held_stage_b_q;
  logic [3:0]  held_log2_q;

  logic        take;
  logic [2:0]  take_stage_a;
  logic [2:0]  take_stage_b;
  logic [3:0]  take_log2;

  // take a start, the newer one first
  assign take = (state_q == STATE_WAIT) & (start_valid | held_q);
  assign take_stage_a = start_valid ? start_stage_a : held_stage_a_q;
  assign take_stage_b = start_valid ? start_stage_b : held_stage_b_q;
  assign take_log2 = start_valid ? start_log2 : held_log2_q;

  // issue operations
  assign s0_clear = (state_q == STATE_CLEAR) & (count_q != CLEAR_WORDS);
  assign s0_update = (state_q == STATE_ACCUMULATE) & sample_valid;
  assign s0_drain = (state_q == STATE_DRAIN) & (count_q != DRAIN_END) & drain_credit;
  assign s0_index = count_q[10:0];
  assign stage_a = stage_a_q;
  assign stage_b = stage_b_q;
  assign block_start = take;

  // hold a start outside WAIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q         <= 1'b0;
      held_stage_a_q <= '0;
      held_stage_b_q <= '0;
      held_log2_q    <= '0;
    end else if (start_valid & (state_q != STATE_WAIT)) begin
      held_q         <= 1'b1;
      held_stage_a_q <= start_stage_a;
      held_stage_b_q <= start_stage_b;
      held_log2_q    <= start_log2;
    end else if (take) begin
      held_q <= 1'b0;
    end
  end

  // Count clear words, binned samples or drain words. CLEAR and FLUSH end
  // when stage 1 is empty, because the operation in stage 2 is then written
  // on the same edge and no later read can meet it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= STATE_CLEAR;
      count_q       <= '0;
      last_sample_q <= '0;
      stage_a_q     <= '0;
      stage_b_q     <= '0;
    end else begin
      case (state_q)
        STATE_CLEAR: begin
          if (s0_clear) begin
            count_q <= count_q + 15'd1;
          end else if (!s1_busy) begin
            state_q <= STATE_WAIT;
            count_q <= '0;
          end
        end
        STATE_WAIT: begin
          if (take) begin
            state_q       <= STATE_ACCUMULATE;
            count_q       <= '0;
            last_sample_q <= 15'h7FFF >> (4'd15 - take_log2);
            stage_a_q     <= take_stage_a;
            stage_b_q     <= take_stage_b;
          end
        end
        STATE_ACCUMULATE: begin
          if (s0_update) begin
            if (count_q == last_sample_q) begin
              state_q <= STATE_FLUSH;
              count_q <= '0;
            end else begin
              count_q <= count_q + 15'd1;
            end
          end
        end
        STATE_FLUSH: begin
          if (!s1_busy) begin
            state_q <= STATE_DRAIN;
            count_q <= LEVEL_FIRST;
          end
        end
        STATE_DRAIN: begin
          if (s0_drain) begin
            count_q <= (count_q == LEVEL_LAST) ? 15'd0 : count_q + 15'd1;
          end
          if (drain_done) begin
            state_q <= STATE_WAIT;
            count_q <= '0;
          end
        end
        default: begin
          state_q <= STATE_CLEAR;
          count_q <= '0;
        end
      endcase
    end
  end

endmodule
