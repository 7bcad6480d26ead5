// Register bridge, CLK_S side
module ring_bridge_sample (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_seen,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [15:0] request_data,
  output logic        acknowledge,
  output logic        busy,
  output logic [15:0] reply_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [15:0] access_write_data,
  input  logic        access_done,
  input  logic [15:0] access_read_data
);

  typedef enum logic [2:0] {
    BRIDGE_WAIT_RESET,
    BRIDGE_WAIT_RELEASE,
    BRIDGE_IDLE,
    BRIDGE_ACCESS,
    BRIDGE_DONE
  } bridge_state_t;

  bridge_state_t state;
  logic          reset_seen_sync;
  logic          request_sync;
  logic          take;

  // Ring side's view of the CLK_S reset.
  // A short reset can end here before the ring side has seen it, while that
  // side still raises a request that it will answer with RESET. Nothing is
  // served after a reset until the ring side's flag has been seen to rise and
  // fall, and by then any request that the reset ended has fallen.
  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_reset_seen_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(reset_seen),
    .sync_out(reset_seen_sync)
  );

  // Request level
  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign take = state == BRIDGE_IDLE && request_sync;

  // Handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BRIDGE_WAIT_RESET;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
      busy <= 1'b0;
    end else begin
      access_valid <= take;
      case (state)
        BRIDGE_WAIT_RESET: begin
          if (reset_seen_sync) begin
            state <= BRIDGE_WAIT_RELEASE;
          end
        end
        BRIDGE_WAIT_RELEASE: begin
          if (!reset_seen_sync) begin
            state <= BRIDGE_IDLE;
          end
        end
        BRIDGE_IDLE: begin
          if (take) begin
            state <= BRIDGE_ACCESS;
            busy <= 1'b1;
          end
        end
        BRIDGE_ACCESS: begin
          if (access_done) begin
            state <= BRIDGE_DONE;
            acknowledge <= 1'b1;
          end
        end
        BRIDGE_DONE: begin
          if (!request_sync) begin
            state <= BRIDGE_IDLE;
            acknowledge <= 1'b0;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= BRIDGE_WAIT_RESET;
        end
      endcase
    end
  end

  // Take the request fields, held stable by the ring side
  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_data;
    end
  end

  // Read data, no reset.
  // A CLK_S reset must not change it while the ring side may be taking it.
  always_ff @(posedge clk) begin
    if (state == BRIDGE_ACCESS && access_done) begin
      reply_data <= access_read_data;
    end
  end

endmodule
