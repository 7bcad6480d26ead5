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

  logic [CODE_BITS-1:0] captured_a;
  logic [CODE_BITS-1:0] captured_b;

  // capture on the falling DCLK edge, without reset
  always_ff @(posedge capture_clk) begin
    captured_a <= code_a_in;
    captured_b <= code_b_in;
  end

  // edge 1: transfer to CLK_S
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_a <= '0;
      code_b <= '0;
      transfer_valid <= 1'b0;
    end else begin
      code_a <= captured_a;
      code_b <= captured_b;
      transfer_valid <= 1'b1;
    end
  end

endmodule
