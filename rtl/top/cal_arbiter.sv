// Round-robin bin-link arbiter
module cal_arbiter
  import batur_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [CHANNELS-1:0]         request,
  input  logic                        advance,
  output logic                        found,
  output logic [$clog2(CHANNELS)-1:0] channel
);

  localparam int INDEX_BITS = $clog2(CHANNELS);

  logic [INDEX_BITS-1:0] last;
  logic [INDEX_BITS-1:0] candidate;

  // search from the channel after the last one served
  always_comb begin
    found = 1'b0;
    channel = last;
    candidate = last;
    for (int step = 0; step < CHANNELS; step++) begin
      candidate = candidate + 1'b1;
      if (!found && request[candidate]) begin
        found = 1'b1;
        channel = candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= INDEX_BITS'(CHANNELS - 1);
    end else if (advance) begin
      last <= channel;
    end
  end

endmodule
