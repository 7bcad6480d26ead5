// Scan shift bench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int WINDOW = 256;
  localparam int RESET_CYCLES = 4;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real SAMPLE_PERIOD = 8.138;
  localparam real RING_PERIOD = 40.0;

  int scan_cells;
  int netlist_length [CHAINS];
  int shift_cycles;
  int failures;
  bit [CHAINS-1:0] sent [];
  bit [CHAINS-1:0] received [];
  logic [31:0] pattern_state [CHAINS];
  logic [31:0] data_state;

  logic shift_clock;
  logic [3:0] dclk;
  logic rst_s_n;
  logic rst_ring_n;
  logic scan_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

`ifdef TOP_LEVEL
  logic sample_clock;
  logic ring_clock;
  logic [3:0][24:0] code_a;
  logic [3:0][24:0] code_b;
  logic [3:0][13:0] word;
  logic [3:0] ovr;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  batur_cal dut (
    .CLK_S(sample_clock),
    .rst_s_n(rst_s_n),
    .DCLK0(dclk[0]),
    .DCLK1(dclk[1]),
    .DCLK2(dclk[2]),
    .DCLK3(dclk[3]),
    .ch0_code_a(code_a[0]),
    .ch0_code_b(code_b[0]),
    .ch1_code_a(code_a[1]),
    .ch1_code_b(code_b[1]),
    .ch2_code_a(code_a[2]),
    .ch2_code_b(code_b[2]),
    .ch3_code_a(code_a[3]),
    .ch3_code_b(code_b[3]),
    .ch0_word(word[0]),
    .ch1_word(word[1]),
    .ch2_word(word[2]),
    .ch3_word(word[3]),
    .ch0_ovr(ovr[0]),
    .ch1_ovr(ovr[1]),
    .ch2_ovr(ovr[2]),
    .ch3_ovr(ovr[3]),
    .CLK_RING(ring_clock),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .SCAN_CLK(shift_clock),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // drive the functional data ports with noise
  task automatic drive_data();
    for (int c = 0; c < 4; c++) begin
      code_a[c] = 25'(next_data());
      code_b[c] = 25'(next_data());
    end
    ring_in_valid = data_state[3];
    ring_in_data = 16'(next_data());
  endtask
`else
  logic [24:0] code_a;
  logic [24:0] code_b;
  logic [13:0] word;
  logic ovr;
  logic bin_valid;
  logic bin_ready;
  logic [31:0] bin_data;
  logic bin_last;
  logic coef_valid;
  logic coef_ready;
  logic [7:0] coef_addr;
  logic [15:0] coef_data;

  // The partition's CLK_S is the shift clock, as the top's clock mux gives it.
  chan_cal dut (
    .DCLK(dclk[0]),
    .code_a(code_a),
    .code_b(code_b),
    .word(word),
    .ovr(ovr),
    .CLK_S(shift_clock),
    .rst_s_n(rst_s_n),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_data(bin_data),
    .bin_last(bin_last),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_addr(coef_addr),
    .coef_data(coef_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // drive the functional data ports with noise
  task automatic drive_data();
    code_a = 25'(next_data());
    code_b = 25'(next_data());
    bin_ready = data_state[5];
    coef_valid = data_state[9];
    coef_addr = 8'(next_data());
    coef_data = 16'(next_data());
  endtask
`endif

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] next_data();
    data_state = xorshift(data_state);
    return data_state;
  endfunction

  // Run the functional clocks; the clock muxes must keep them off the chains.
`ifdef TOP_LEVEL
  initial begin
    sample_clock = 0;
    #(1.3);
    forever #(SAMPLE_PERIOD / 2) sample_clock = ~sample_clock;
  end

  initial begin
    ring_clock = 0;
    #(7.1);
    forever #(RING_PERIOD / 2) ring_clock = ~ring_clock;
  end
`endif

  for (genvar c = 0; c < 4; c++) begin : g_dclk
    initial begin
      dclk[c] = 0;
      #(2.3 + 0.4 * c);
      forever #(SAMPLE_PERIOD / 2) dclk[c] = ~dclk[c];
    end
  end

  // One shift cycle from the falling edge: inputs, a sample 2 ns before the rising edge, both edges
  task automatic shift_cycle(input int cycle);
    if (cycle >= 0) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern_state[c] = xorshift(pattern_state[c]);
        scan_in[c] = pattern_state[c][7];
      end
      sent[cycle] = scan_in;
    end
    drive_data();
    #(SHIFT_PERIOD / 2 - 2.0);

    // The last window follows the flush of the longest chain, so nothing in it may be unknown.
    if (cycle >= shift_cycles - WINDOW && $isunknown(scan_out)) begin
      $display("FAIL scan_out is %b at shift cycle %0d", scan_out, cycle);
      failures++;
    end
    if (cycle >= 0) begin
      received[cycle] = scan_out;
    end
    #(2.0);
    shift_clock = 1;
    #(SHIFT_PERIOD / 2);
    shift_clock = 0;
  endtask

  // Find the delay at which a chain's output repeats its input
  function automatic int chain_delay(int chain);
    for (int delay = 0; delay <= shift_cycles - WINDOW; delay++) begin
      bit match = 1;
      for (int cycle = delay; cycle < shift_cycles && match; cycle++) begin
        match = received[cycle][chain] == sent[cycle - delay][chain];
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int length;
    failures = 0;
    if (!$value$plusargs("scan_cells=%d", scan_cells)) begin
      $display("FAIL no +scan_cells given");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      netlist_length[c] = -1;
    end
    void'($value$plusargs("netlist_length0=%d", netlist_length[0]));
    void'($value$plusargs("netlist_length1=%d", netlist_length[1]));
    void'($value$plusargs("netlist_length2=%d", netlist_length[2]));
    void'($value$plusargs("netlist_length3=%d", netlist_length[3]));
    // Shift past the longest chain, or past every scan cell where a chain is not known
    shift_cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (netlist_length[c] < 0) begin
        shift_cycles = scan_cells + WINDOW;
        break;
      end
      if (netlist_length[c] + 2 * WINDOW > shift_cycles) begin
        shift_cycles = netlist_length[c] + 2 * WINDOW;
      end
    end
    sent = new[shift_cycles];
    received = new[shift_cycles];
    data_state = 32'h1234_5679;
    for (int c = 0; c < CHAINS; c++) begin
      pattern_state[c] = 32'h9E37_79B9 * (c + 1);
    end

    // reset in shift mode
    scan_mode = 1;
    scan_en = 1;
    scan_in = '0;
    shift_clock = 0;
    rst_s_n = 0;
    rst_ring_n = 0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      shift_cycle(-1);
    end
    rst_s_n = 1;
    rst_ring_n = 1;
    shift_cycle(-1);
    $display("reset done, shifting %0d cycles through %0d chains", shift_cycles, CHAINS);

    // shift
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      shift_cycle(cycle);
      if ((cycle + 1) % 2000 == 0) begin
        $display("shifted %0d of %0d cycles", cycle + 1, shift_cycles);
      end
    end

    // measure and compare
    for (int c = 0; c < CHAINS; c++) begin
      length = chain_delay(c);
      if (length < 0) begin
        $display("FAIL chain %0d: scan_out[%0d] repeats scan_in[%0d] at no delay up to %0d cycles", c, c, c,
                 shift_cycles - WINDOW);
        failures++;
      end else if (length == 0) begin
        $display("FAIL chain %0d: length 0, scan_out follows scan_in without a flop", c);
        failures++;
      end else if (netlist_length[c] >= 0 && length != netlist_length[c]) begin
        $display("FAIL chain %0d: length %0d, netlist has %0d scan flops on it", c, length, netlist_length[c]);
        failures++;
      end else if (netlist_length[c] >= 0) begin
        $display("chain %0d: length %0d, equal to the netlist's %0d scan flops", c, length, netlist_length[c]);
      end else begin
        $display("chain %0d: length %0d, netlist count not known", c, length);
      end
    end
    if (failures == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL %0d", failures);
    end
    $finish;
  end

endmodule
