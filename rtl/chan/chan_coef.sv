// Coefficient link end
module chan_coef
  import batur_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      coef_valid,
  output logic                                      coef_ready,
  input  logic [7:0]                                coef_addr,
  input  logic [COEF_BITS-1:0]                      coef_data,
  output logic [CAL_STAGES-1:0][7:0][COEF_BITS-1:0] coefficients_a,
  output logic [CAL_STAGES-1:0][7:0][COEF_BITS-1:0] coefficients_b,
  output logic [COEF_BITS-1:0]                      inter_half_offset,
  output logic                                      start_valid,
  output logic [2:0]                                start_stage_a,
  output logic [2:0]                                start_stage_b,
  output logic [3:0]                                start_log2
);

  localparam logic [7:0] COMMIT_A = 8'h80;
  localparam logic [7:0] COMMIT_B = 8'h90;
  localparam logic [7:0] START = 8'hC0;

  logic                           transfer;
  logic [7:0]                     link_addr;
  logic [COEF_BITS-1:0]           link_data;
  logic [7:0][COEF_BITS-1:0]      staged;
  logic [COEF_BITS-1:0]           staged_inter_half;
  logic [CAL_STAGES-1:0]          commit_a;
  logic [CAL_STAGES-1:0]          commit_b;
  logic                           commit_inter_half;
  logic [CAL_STAGES-1:0]          gated_clk_a;
  logic [CAL_STAGES-1:0]          gated_clk_b;
  logic                           gated_clk_inter_half;

  // link handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= 1'b1;
    end
  end

  // Register the link at the pins, so that the top's path ends in one flop
  // and the decode below starts from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer <= 1'b0;
      link_addr <= '0;
      link_data <= '0;
    end else begin
      transfer <= coef_valid & coef_ready;
      link_addr <= coef_addr;
      link_data <= coef_data;
    end
  end

  // staging writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
      staged_inter_half <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (transfer && link_addr == 8'(index)) begin
          staged[index] <= link_data;
        end
      end
      if (transfer && link_addr == 8'd8) begin
        staged_inter_half <= link_data;
      end
    end
  end

  // Decode commits into flops, so that each clock gate enable comes from a
  // register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_a <= '0;
      commit_b <= '0;
    end else begin
      for (int stage = 0; stage < CAL_STAGES; stage++) begin
        commit_a[stage] <= transfer && link_addr == COMMIT_A + 8'(stage);
        commit_b[stage] <= transfer && link_addr == COMMIT_B + 8'(stage);
      end
    end
  end

  assign commit_inter_half = |commit_b;

  // coefficient registers per half-stage
  for (genvar stage = 0; stage < CAL_STAGES; stage++) begin : g_stage
    clock_gate u_gate_a (
      .clk        (clk),
      .enable     (commit_a[stage]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk_a[stage])
    );

    clock_gate u_gate_b (
      .clk        (clk),
      .enable     (commit_b[stage]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk_b[stage])
    );

    logic [7:0][COEF_BITS-1:0] bank_a;
    logic [7:0][COEF_BITS-1:0] bank_b;

    always_ff @(posedge gated_clk_a[stage] or negedge rst_n) begin
      if (!rst_n) begin
        bank_a <= '0;
      end else begin
        bank_a <= staged;
      end
    end

    always_ff @(posedge gated_clk_b[stage] or negedge rst_n) begin
      if (!rst_n) begin
        bank_b <= '0;
      end else begin
        bank_b <= staged;
      end
    end

    assign coefficients_a[stage] = bank_a;
    assign coefficients_b[stage] = bank_b;
  end

  // inter-half offset, committed with every half-B set
  clock_gate u_gate_inter_half (
    .clk        (clk),
    .enable     (commit_inter_half),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_inter_half)
  );

  always_ff @(posedge gated_clk_inter_half or negedge rst_n) begin
    if (!rst_n) begin
      inter_half_offset <= '0;
    end else begin
      inter_half_offset <= staged_inter_half;
    end
  end

  // decode the start command and clamp the block length to 8..15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_stage_a <= '0;
      start_stage_b <= '0;
      start_log2 <= '0;
    end else begin
      start_valid <= transfer && link_addr == START;
      if (transfer && link_addr == START) begin
        start_stage_a <= link_data[2:0];
        start_stage_b <= link_data[6:4];
        start_log2 <= link_data[11] ? link_data[11:8] : 4'd8;
      end
    end
  end

endmodule
