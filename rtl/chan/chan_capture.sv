// Code capture and transfer
module chan_capture
  import batur_pkg::*;
(
  input  logic                 capture_clk,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [CODE_BITS-1:0] code_a_in,
  input  logic [CODE_BITS-1:0] code_b_in,
  output logic [CODE_BITS-1:0] code_a,
  output logic [CODE_BITS-1:0] code_b,
  output logic                 transfer_valid
);

  // every stage at code 3 and the flash at 8, the middle of the range
  localparam logic [CODE_BITS-1:0] MIDSCALE = {{STAGES{3'd3}}, 4'd8};

  logic [CODE_BITS-1:0] captured_a;
  logic [CODE_BITS-1:0] captured_b;

  // capture on the falling DCLK edge, without reset
  always_ff @(posedge capture_clk) begin
    captured_a <= code_a_in;
    captured_b <= code_b_in;
  end

  // Edge 1: transfer to CLK_S.
  // The reset value feeds code 3 into the code history, so the first sample
  // after reset sees a history of code 3 without a select on every code.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_a <= MIDSCALE;
      code_b <= MIDSCALE;
      transfer_valid <= 1'b0;
    end else begin
      code_a <= captured_a;
      code_b <= captured_b;
      transfer_valid <= 1'b1;
    end
  end

endmodule
