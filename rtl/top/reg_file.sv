// CLK_S register file
module reg_file
  import batur_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [9:0]              access_address,
  input  logic [15:0]             access_write_data,
  output logic                    access_done,
  output logic [15:0]             access_read_data,
  output logic                    cfg_enable,
  output logic [3:0]              cfg_block_log2,
  output logic [3:0]              cfg_mu_gain,
  output logic [3:0]              cfg_mu_offset,
  input  logic                    init_done,
  input  logic [7:0]              block_count,
  input  logic [CHANNELS*48-1:0]  chan_monitor,
  input  logic [CHANNELS*16-1:0]  chan_illegal_a,
  input  logic [CHANNELS*16-1:0]  chan_illegal_b,
  input  logic [CHANNELS*16-1:0]  chan_blocks,
  output logic                    coef_read_request,
  output logic [8:0]              coef_read_address,
  input  logic                    coef_read_ack,
  input  logic [15:0]             coef_read_data
);

  localparam logic [9:0] ADDRESS_CTRL = 10'h010;
  localparam logic [9:0] ADDRESS_BLOCK_LOG2 = 10'h011;
  localparam logic [9:0] ADDRESS_MU_GAIN = 10'h012;
  localparam logic [9:0] ADDRESS_MU_OFFSET = 10'h013;
  localparam logic [9:0] ADDRESS_ENGINE_STATUS = 10'h014;

  localparam logic [3:0] BLOCK_LOG2_MIN = 4'd8;

  logic        select_channel;
  logic        select_coefficient;
  logic [1:0]  channel;
  logic [47:0] monitor;
  logic [15:0] illegal_a;
  logic [15:0] illegal_b;
  logic [15:0] blocks;
  logic        write_enable;
  logic        register_access;
  logic        read_coefficient;
  logic [15:0] register_value;

  // Access decode
  assign select_channel = access_address[9:5] == 5'b00001;
  assign select_coefficient = access_address[9];
  assign channel = access_address[4:3];
  assign write_enable = access_valid & access_write;
  assign read_coefficient = access_valid & ~access_write & select_coefficient;
  assign register_access = access_valid & ~read_coefficient;

  // Channel status of the addressed channel
  assign monitor = chan_monitor[48*channel +: 48];
  assign illegal_a = chan_illegal_a[16*channel +: 16];
  assign illegal_b = chan_illegal_b[16*channel +: 16];
  assign blocks = chan_blocks[16*channel +: 16];

  // Read mux
  always_comb begin
    register_value = 16'h0000;
    if (select_channel) begin
      case (access_address[2:0])
        3'd0: register_value = monitor[15:0];
        3'd1: register_value = monitor[31:16];
        3'd2: register_value = monitor[47:32];
        3'd3: register_value = illegal_a;
        3'd4: register_value = illegal_b;
        3'd5: register_value = blocks;
        default: register_value = 16'h0000;
      endcase
    end else begin
      case (access_address)
        ADDRESS_CTRL: register_value = {15'd0, cfg_enable};
        ADDRESS_BLOCK_LOG2: register_value = {12'd0, cfg_block_log2};
        ADDRESS_MU_GAIN: register_value = {12'd0, cfg_mu_gain};
        ADDRESS_MU_OFFSET: register_value = {12'd0, cfg_mu_offset};
        ADDRESS_ENGINE_STATUS: register_value = {block_count, 7'd0, init_done};
        default: register_value = 16'h0000;
      endcase
    end
  end

  // Settings, BLOCK_LOG2 clamped to 8 and above
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_block_log2 <= 4'd15;
      cfg_mu_gain <= 4'd3;
      cfg_mu_offset <= 4'd3;
    end else if (write_enable) begin
      if (access_address == ADDRESS_CTRL) begin
        cfg_enable <= access_write_data[0];
      end
      if (access_address == ADDRESS_BLOCK_LOG2) begin
        cfg_block_log2 <= access_write_data[3] ? access_write_data[3:0] : BLOCK_LOG2_MIN;
      end
      if (access_address == ADDRESS_MU_GAIN) begin
        cfg_mu_gain <= access_write_data[3:0];
      end
      if (access_address == ADDRESS_MU_OFFSET) begin
        cfg_mu_offset <= access_write_data[3:0];
      end
    end
  end

  // Coefficient read through the engine, held until its acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_request <= 1'b0;
      coef_read_address <= 9'd0;
    end else if (read_coefficient) begin
      coef_read_request <= 1'b1;
      coef_read_address <= access_address[8:0];
    end else if (coef_read_ack) begin
      coef_read_request <= 1'b0;
    end
  end

  // Completion and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_read_data <= 16'h0000;
    end else if (register_access) begin
      access_done <= 1'b1;
      access_read_data <= register_value;
    end else if (coef_read_request && coef_read_ack) begin
      access_done <= 1'b1;
      access_read_data <= coef_read_data;
    end else begin
      access_done <= 1'b0;
    end
  end

endmodule
