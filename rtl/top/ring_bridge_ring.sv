// Register bridge, ring side
module ring_bridge_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_s_reset_n,
  output logic        clk_s_reset,
  output logic        reset_seen,
  input  logic        start,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [15:0] write_data,
  output logic        idle,
  output logic        done,
  output logic        done_reset,
  output logic [15:0] read_data,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic        busy,
  input  logic [15:0] reply_data
);

  logic clk_s_reset_n_sync;
  logic acknowledge_sync;
  logic busy_sync;
  logic finish;

  // CLK_S reset as seen on the ring clock.
  // clk_s_reset_n comes from a reset synchronizer and asserts asynchronously,
  // so it passes a second synchronizer before any logic samples it.
  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_clk_s_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(clk_s_reset_n),
    .sync_out(clk_s_reset_n_sync)
  );

  assign clk_s_reset = ~clk_s_reset_n_sync;

  // Tell the CLK_S side that the reset has been seen here.
  // It falls one ring cycle after clk_s_reset, so a request that the reset
  // ended has fallen a full cycle before, and no new request starts until it
  // has fallen. The CLK_S side serves nothing after its reset until it has
  // seen this level rise and fall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= clk_s_reset;
    end
  end

  // Handshake return.
  // Both reset to 1, so that after a ring reset no request starts before the
  // CLK_S side is seen idle, even if it still serves a request caught before.
  // That side raises busy within two CLK_S cycles of taking such a request,
  // while the first real sample here comes at least two ring cycles after the
  // ring reset asserts.
  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(busy),
    .sync_out(busy_sync)
  );

  // End a request on acknowledge or on a CLK_S reset
  assign finish = request & (acknowledge_sync | clk_s_reset);
  assign idle = ~request & ~acknowledge_sync & ~busy_sync & ~reset_seen;

  // Request level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // Request fields, no reset.
  // They load only as a request is raised from idle, so a ring reset never
  // changes an access that the CLK_S side has already taken.
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= write;
      request_address <= address;
      request_data <= write_data;
    end
  end

  // Completion to the ring node
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_reset <= 1'b0;
    end else begin
      done <= finish;
      done_reset <= clk_s_reset;
    end
  end

  // Take the read data held on the CLK_S side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 16'h0000;
    end else if (finish && !clk_s_reset) begin
      read_data <= reply_data;
    end
  end

endmodule
