// Bin address of one half
module chan_bin_history
  import batur_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sample_valid,
  input  logic [3*CAL_STAGES-1:0] sample_code,
  input  logic [2:0]              stage,
  output logic [8:0]              address
);

  localparam logic [3*CAL_STAGES-1:0] ALL_CODE_3 = {CAL_STAGES{3'd3}};

  // previous two samples
  logic [3*CAL_STAGES-1:0] previous_q;
  logic [3*CAL_STAGES-1:0] earlier_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_q <= ALL_CODE_3;
      earlier_q  <= ALL_CODE_3;
    end else if (sample_valid) begin
      previous_q <= sample_code;
      earlier_q  <= previous_q;
    end
  end

  // Select one stage. A stage index of CAL_STAGES or more gives code 0.
  function automatic logic [2:0] stage_code(
    input logic [3*CAL_STAGES-1:0] codes,
    input logic [2:0]              index
  );
    logic [2:0] code;
    code = 3'd0;
    for (int k = 0; k < CAL_STAGES; k++) begin
      if (index == 3'(k)) begin
        code = codes[3*k +: 3];
      end
    end
    return code;
  endfunction

  // form 64*c[n] + 8*c[n-1] + c[n-2]
  assign address = {stage_code(sample_code, stage), stage_code(previous_q, stage), stage_code(earlier_q, stage)};

endmodule
