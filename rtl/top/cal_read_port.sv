// Tap-store read port for the ring
module cal_read_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [8:0]  address,
  output logic        ack,
  output logic [15:0] data,
  input  logic [1:0]  claimed,
  output logic [1:0]  issue,
  output logic [7:0]  issue_address,
  input  logic [15:0] upper_a,
  input  logic [15:0] upper_b
);

  logic       holding;
  logic       store;
  logic [2:0] progress;
  logic       start;

  // read when the engine leaves the store free, once per request
  assign start = request && !holding && !claimed[address[8]];
  assign issue[0] = start && !address[8];
  assign issue[1] = start && address[8];
  assign issue_address = address[7:0];

  // follow the read through command, macro and read register, then hold until the request drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      store <= 1'b0;
      progress <= '0;
      ack <= 1'b0;
      data <= '0;
    end else begin
      progress <= {progress[1:0], start};
      ack <= progress[2];
      if (start) begin
        holding <= 1'b1;
        store <= address[8];
      end else if (!request && progress == 3'd0 && !ack) begin
        holding <= 1'b0;
      end
      if (progress[2]) begin
        data <= store ? upper_b : upper_a;
      end
    end
  end

endmodule
