// Testbench arithmetic
package batur_tb_pkg;

  localparam int CHANNELS = 4;
  localparam int STAGES = 7;
  localparam int CAL_STAGES = batur_pkg::CAL_STAGES;

  // Ring registers
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_RING_STATUS = 10'h001;
  localparam logic [9:0] REG_CTRL = 10'h010;
  localparam logic [9:0] REG_BLOCK_LOG2 = 10'h011;
  localparam logic [9:0] REG_MU_GAIN = 10'h012;
  localparam logic [9:0] REG_MU_OFFSET = 10'h013;
  localparam logic [9:0] REG_ENGINE_STATUS = 10'h014;
  localparam logic [9:0] REG_MON0 = 10'h020;
  localparam logic [9:0] REG_MON1 = 10'h021;
  localparam logic [9:0] REG_MON2 = 10'h022;
  localparam logic [9:0] REG_ILLEGAL_A = 10'h023;
  localparam logic [9:0] REG_ILLEGAL_B = 10'h024;
  localparam logic [9:0] REG_BLOCKS = 10'h025;
  localparam logic [9:0] REG_COEF = 10'h200;

  // Reply status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_DECODE = 2'd2;

  localparam logic [15:0] ID_VALUE = 16'hBA7C;

  // Reset values of the RW registers
  localparam logic [15:0] RESET_CTRL = 16'h0001;
  localparam logic [15:0] RESET_BLOCK_LOG2 = 16'h000F;
  localparam logic [15:0] RESET_MU_GAIN = 16'h0003;
  localparam logic [15:0] RESET_MU_OFFSET = 16'h0003;

  // Fine-unit weight of stage 1 to 7
  function automatic longint stage_weight(int stage);
    return longint'(16) <<< (17 - 2 * stage);
  endfunction

  // Raw code of stage 1 to 7, before the clamp
  function automatic int stage_code(logic [24:0] code, int stage);
    return int'(code[24 - 3 * (stage - 1) -: 3]);
  endfunction

  function automatic int clamped_code(logic [24:0] code, int stage);
    int value = stage_code(code, stage);
    return (value == 7) ? 6 : value;
  endfunction

  function automatic int flash_code(logic [24:0] code);
    return int'(code[3:0]);
  endfunction

  function automatic bit is_illegal(logic [24:0] code);
    bit found = 0;
    for (int stage = 1; stage <= STAGES; stage++) begin
      if (stage_code(code, stage) == 7) begin
        found = 1;
      end
    end
    return found;
  endfunction

  function automatic bit is_clipped(logic [24:0] code);
    bit all_high = (flash_code(code) == 15);
    bit all_low = (flash_code(code) == 0);
    for (int stage = 1; stage <= STAGES; stage++) begin
      if (clamped_code(code, stage) != 6) begin
        all_high = 0;
      end
      if (clamped_code(code, stage) != 0) begin
        all_low = 0;
      end
    end
    return all_high || all_low;
  endfunction

  // Build a code word from stage codes and the flash code
  function automatic logic [24:0] make_code(int c1, int c2, int c3, int c4, int c5, int c6, int c7, int flash);
    logic [24:0] code;
    code[24:22] = 3'(c1);
    code[21:19] = 3'(c2);
    code[18:16] = 3'(c3);
    code[15:13] = 3'(c4);
    code[12:10] = 3'(c5);
    code[9:7] = 3'(c6);
    code[6:4] = 3'(c7);
    code[3:0] = 4'(flash);
    return code;
  endfunction

  // Replace the code of one stage
  function automatic logic [24:0] set_stage(logic [24:0] code, int stage, int value);
    logic [24:0] result = code;
    result[24 - 3 * (stage - 1) -: 3] = 3'(value);
    return result;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // Coefficient index of an offset level, or -1 for the fixed levels 0 and +3
  function automatic int offset_index(int level);
    case (level)
      -3: return 3;
      -2: return 4;
      -1: return 5;
      1: return 6;
      2: return 7;
      default: return -1;
    endcase
  endfunction

  // Word and overrange from the two corrected halves
  function automatic int average_word(longint y_a, longint y_b);
    return int'(clamp((y_a + y_b + 256) >>> 9, -8192, 8191));
  endfunction

  function automatic bit word_saturates(longint y_a, longint y_b);
    longint value = (y_a + y_b + 256) >>> 9;
    return (value > 8191) || (value < -8192);
  endfunction

  // Engine step of one coefficient
  function automatic longint coefficient_step(longint w, longint gradient, int shift);
    longint step = saturate(((gradient <<< 16) + (longint'(1) <<< (shift - 1))) >>> shift, 32);
    return saturate(w - step, 32);
  endfunction

  function automatic int coefficient_copy(longint w);
    return int'(clamp((w + 32768) >>> 16, -32767, 32767));
  endfunction

  // Pseudo-random numbers, xorshift32
  function automatic int unsigned next_random(int unsigned state);
    int unsigned value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
