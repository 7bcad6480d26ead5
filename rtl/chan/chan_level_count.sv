// Level counts of one half
module chan_level_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        block_start,
  input  logic        count_enable,
  input  logic [2:0]  code,
  output logic [15:0] selected
);

  logic [5:0][15:0] count_q;
  logic [5:0]       gated_clk;
  logic [5:0]       gate_enable;
  logic [2:0]       slot;
  logic [15:0]      count_next;

  // Keep a count for every code but 3 (level 0), which no step needs; codes
  // 4 to 6 take slots 3 to 5, and code 3 reads 0.
  assign slot = (code > 3'd3) ? code - 3'd1 : code;
  assign selected = (code == 3'd3) ? 16'd0 : count_q[slot];

  // Share one incrementer, and clear at the block start. The counters clock
  // only when they load, so no register needs a hold multiplexer.
  assign count_next = block_start ? 16'd0 : selected + 16'd1;

  for (genvar k = 0; k < 6; k++) begin : g_slot
    assign gate_enable[k] = block_start | (count_enable & (code != 3'd3) & (slot == 3'(k)));

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (gate_enable[k]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk[k])
    );

    always_ff @(posedge gated_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        count_q[k] <= '0;
      end else begin
        count_q[k] <= count_next;
      end
    end
  end

endmodule
