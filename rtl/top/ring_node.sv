// Register ring node
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        clk_s_reset,
  input  logic        bridge_idle,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [9:0]  bridge_address,
  output logic [15:0] bridge_write_data,
  input  logic        bridge_done,
  input  logic        bridge_reset,
  input  logic [15:0] bridge_read_data
);

  localparam logic [15:0] IDENTIFIER = 16'hBA7C;
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_RING_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_CTRL = 10'h010;
  localparam logic [9:0] ADDRESS_ENGINE_STATUS = 10'h014;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_DECODE = 2'd2;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_COLLECT,
    NODE_DISPATCH,
    NODE_START,
    NODE_ACCESS,
    NODE_SEND
  } node_state_t;

  node_state_t state;
  logic        expect_data;
  logic        request_write;
  logic        request_reserved;
  logic [9:0]  request_address;
  logic [15:0] request_data;
  logic        overrun;
  logic [15:0] reply_data;

  logic        previous_valid;
  logic        resync;
  logic        header_taken;
  logic        data_taken;
  logic        select_id;
  logic        select_ring_status;
  logic        select_control;
  logic        select_channel;
  logic        select_coefficient;
  logic        select_clk_s;
  logic        decode_error;
  logic        overrun_clear;
  logic        reply_load;
  logic [1:0]  reply_status;
  logic [15:0] reply_value;
  logic [15:0] reply_header;

  // Frame words
  // Right after a reset, a word that follows another one is the tail of a
  // frame whose header came during the reset, so it is not taken as a header.
  assign header_taken = ring_in_valid & ~expect_data & ~(resync & previous_valid);
  assign data_taken = ring_in_valid & expect_data;

  // Sample the port in reset too, which is why this flop has no reset
  always_ff @(posedge clk) begin
    previous_valid <= ring_in_valid;
  end

  // Hold the resync rule until the port is first seen idle or a header is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
    end else begin
      resync <= resync & ring_in_valid & previous_valid;
    end
  end

  // Address decode
  assign select_id = request_address == ADDRESS_ID;
  assign select_ring_status = request_address == ADDRESS_RING_STATUS;
  assign select_control = request_address >= ADDRESS_CTRL && request_address <= ADDRESS_ENGINE_STATUS;
  assign select_channel = request_address[9:5] == 5'b00001 && request_address[2:0] <= 3'd5;
  assign select_coefficient = request_address[9];
  assign select_clk_s = select_control | select_channel | select_coefficient;
  assign decode_error = request_reserved | ~(select_id | select_ring_status | select_clk_s);

  // Write one to clear the overrun flag
  assign overrun_clear = state == NODE_DISPATCH && !decode_error && select_ring_status && request_write && request_data[0];

  // Reply of the current request
  always_comb begin
    reply_load = 1'b0;
    reply_status = STATUS_OK;
    reply_value = 16'h0000;
    case (state)
      NODE_DISPATCH: begin
        if (decode_error) begin
          reply_load = 1'b1;
          reply_status = STATUS_DECODE;
        end else if (select_id) begin
          reply_load = 1'b1;
          reply_value = request_write ? 16'h0000 : IDENTIFIER;
        end else if (select_ring_status) begin
          reply_load = 1'b1;
          reply_value = request_write ? 16'h0000 : {14'd0, clk_s_reset, overrun};
        end else if (clk_s_reset) begin
          reply_load = 1'b1;
          reply_status = STATUS_RESET;
        end
      end
      NODE_START: begin
        if (clk_s_reset) begin
          reply_load = 1'b1;
          reply_status = STATUS_RESET;
        end
      end
      NODE_ACCESS: begin
        if (bridge_done) begin
          reply_load = 1'b1;
          reply_status = bridge_reset ? STATUS_RESET : STATUS_OK;
          reply_value = bridge_reset || request_write ? 16'h0000 : bridge_read_data;
        end
      end
      default: reply_load = 1'b0;
    endcase
  end

  assign reply_header = {request_write, reply_status, 3'b000, request_address};

  // Start a CLK_S access once the previous handshake is idle
  assign bridge_start = state == NODE_START && !clk_s_reset && bridge_idle;
  assign bridge_write = request_write;
  assign bridge_address = request_address;
  assign bridge_write_data = request_data;

  // Request state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= NODE_IDLE;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (header_taken) begin
            state <= NODE_COLLECT;
          end
        end
        NODE_COLLECT: begin
          if (data_taken) begin
            state <= NODE_DISPATCH;
          end
        end
        NODE_DISPATCH: begin
          if (reply_load) begin
            state <= NODE_SEND;
          end else begin
            state <= NODE_START;
          end
        end
        NODE_START: begin
          if (reply_load) begin
            state <= NODE_SEND;
          end else if (bridge_start) begin
            state <= NODE_ACCESS;
          end
        end
        NODE_ACCESS: begin
          if (reply_load) begin
            state <= NODE_SEND;
          end
        end
        NODE_SEND: begin
          state <= NODE_IDLE;
        end
        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // Word position in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
    end else if (header_taken) begin
      expect_data <= 1'b1;
    end else if (data_taken) begin
      expect_data <= 1'b0;
    end
  end

  // Take the header of an accepted request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_reserved <= 1'b0;
      request_address <= 10'd0;
    end else if (header_taken && state == NODE_IDLE) begin
      request_write <= ring_in_data[15];
      request_reserved <= |ring_in_data[14:10];
      request_address <= ring_in_data[9:0];
    end
  end

  // Take its data word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_data <= 16'h0000;
    end else if (data_taken && state == NODE_COLLECT) begin
      request_data <= ring_in_data;
    end
  end

  // Set overrun on a header that arrives before the reply.
  // A new overrun wins over a clear on the same edge, so that none is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (header_taken && state != NODE_IDLE) begin
      overrun <= 1'b1;
    end else if (overrun_clear) begin
      overrun <= 1'b0;
    end
  end

  // Reply words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'h0000;
      reply_data <= 16'h0000;
    end else if (reply_load) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= reply_header;
      reply_data <= reply_value;
    end else if (state == NODE_SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= reply_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'h0000;
    end
  end

endmodule
