// Four-state reset run
`timescale 1ns/1ps
module four_state_tb;

  import batur_tb_pkg::*;

  localparam real SAMPLE_PERIOD = 8.138;
  localparam real RING_PERIOD = 40.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int BLOCKS = 2;
  localparam int MIN_BLOCK_LOG2 = 8;
  localparam int TIMEOUT_CYCLES = 40000;

  // Checks start two edges after each reset release, when the reset synchronizers have let go
  localparam int SETTLE_CYCLES = 2;
  localparam int RING_SETTLE_CYCLES = 2;

  logic CLK_S;
  logic CLK_RING;
  logic SCAN_CLK;
  logic [3:0] dclk;
  logic rst_s_n;
  logic rst_ring_n;
  logic [3:0][24:0] code_a;
  logic [3:0][24:0] code_b;
  logic [3:0][13:0] word;
  logic [3:0] ovr;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  int unsigned s_edges;
  int unsigned ring_edges;
  int unsigned checked_edges;
  int unsigned s_release_edge;
  int unsigned ring_release_edge;
  bit s_released;
  bit ring_released;
  bit failed;
  logic [31:0] code_state [4];

  batur_cal dut (
    .CLK_S(CLK_S),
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
    .CLK_RING(CLK_RING),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .SCAN_CLK(SCAN_CLK),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ring_master ring (
    .clk(CLK_RING),
    .rst_n(rst_ring_n),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

`ifdef SKIP_CLEAR
  // Hold channel 2's clear pass off, so that its bin memory keeps the model's unknown contents
  initial begin
    force dut.u_chan2.u_bins.u_block_control.s0_clear = 1'b0;
  end
`endif

  // Clocks
  initial begin
    CLK_S = 0;
    #(5.0);
    forever #(SAMPLE_PERIOD / 2) CLK_S = ~CLK_S;
  end

  for (genvar c = 0; c < 4; c++) begin : g_dclk
    initial begin
      dclk[c] = 0;
      #(5.0 + 1.0 + 0.45 * c);
      forever #(SAMPLE_PERIOD / 2) dclk[c] = ~dclk[c];
    end
  end

  initial begin
    CLK_RING = 0;
    #(3.317);
    forever #(RING_PERIOD / 2) CLK_RING = ~CLK_RING;
  end

  initial begin
    SCAN_CLK = 0;
    #(11.3);
    forever #(SCAN_PERIOD / 2) SCAN_CLK = ~SCAN_CLK;
  end

  // Codes: legal stage codes and a flash code, new at each rising DCLK edge
  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_code
    initial begin
      code_state[c] = 32'h2545_F491 + 32'(c);
      code_a[c] = '0;
      code_b[c] = '0;
    end

    always @(posedge dclk[c]) begin
      logic [24:0] value;
      for (int stage = 0; stage < 7; stage++) begin
        code_state[c] = xorshift(code_state[c]);
        value[24 - 3 * stage -: 3] = 3'(code_state[c] % 7);
      end
      code_state[c] = xorshift(code_state[c]);
      value[3:0] = code_state[c][11:8];
      code_a[c] <= value;
      code_b[c] <= value ^ {22'd0, code_state[c][16], 2'd0};
    end
  end

  // X and Z checks
  task automatic check(input string name, input logic [127:0] value, input int width);
    string bits;
    if (!failed && $isunknown(value)) begin
      failed = 1;
      bits = "";
      for (int i = width - 1; i >= 0; i--) begin
        bits = {bits, value[i] === 1'bx ? "x" : value[i] === 1'bz ? "z" : value[i] ? "1" : "0"};
      end
      $display("FAIL %s is %0d'b%s at %t", name, width, bits, $realtime);
      $display("FOUR-STATE FAIL");
      $finish;
    end
  endtask

  always @(posedge CLK_S) begin
    s_edges++;
  end

  always @(posedge CLK_RING) begin
    ring_edges++;
  end

  // Sample the CLK_S outputs and the links mid-cycle
  always @(negedge CLK_S) begin
    if (s_released && s_edges >= s_release_edge + SETTLE_CYCLES) begin
      checked_edges++;
      check("ch0_word", word[0], 14);
      check("ch1_word", word[1], 14);
      check("ch2_word", word[2], 14);
      check("ch3_word", word[3], 14);
      check("ch0_ovr", ovr[0], 1);
      check("ch1_ovr", ovr[1], 1);
      check("ch2_ovr", ovr[2], 1);
      check("ch3_ovr", ovr[3], 1);
      check("scan_out", scan_out, 4);
      check("dut.bin_valid", dut.bin_valid, 4);
      check("dut.bin_ready", dut.bin_ready, 4);
      check("dut.bin_last", dut.bin_last, 4);
      check("dut.coef_valid", dut.coef_valid, 4);
      check("dut.coef_ready", dut.coef_ready, 4);
      check("dut.coef_addr", dut.coef_addr, 32);
      check("dut.coef_data", dut.coef_data, 64);
      for (int c = 0; c < 4; c++) begin
        check($sformatf("dut.bin_data[%0d:%0d], channel %0d", 32 * c + 31, 32 * c, c), dut.bin_data[32*c +: 32], 32);
      end
    end
  end

  always @(negedge CLK_RING) begin
    if (ring_released && ring_edges >= ring_release_edge + RING_SETTLE_CYCLES) begin
      check("ring_out_valid", ring_out_valid, 1);
      check("ring_out_data", ring_out_data, 16);
    end
  end

  // Stimulus
  task automatic read_register(input logic [9:0] address, output logic [15:0] value, output logic [1:0] status);
    bit replied;
    ring.access(0, address, 16'h0000, status, value, replied);
    if (!replied) begin
      $display("FAIL no ring reply to a read of %h at %t", address, $realtime);
      $display("FOUR-STATE FAIL");
      $finish;
    end
  endtask

  initial begin
    logic [1:0] status;
    logic [15:0] value;
    bit replied;
    int unsigned blocks [4];
    int unsigned attempts;
    bit done;

    $timeformat(-9, 3, " ns", 0);
    s_edges = 0;
    ring_edges = 0;
    checked_edges = 0;
    s_released = 0;
    ring_released = 0;
    failed = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_s_n = 0;
    rst_ring_n = 0;

    // reset both domains
    repeat (12) @(posedge CLK_S);
    @(negedge CLK_RING);
    rst_ring_n = 1;
    ring_release_edge = ring_edges;
    ring_released = 1;
    repeat (10) @(posedge CLK_S);
    @(negedge CLK_S);
    rst_s_n = 1;
    s_release_edge = s_edges;
    s_released = 1;
    $display("[%t] resets released, checks from %0d CLK_S and %0d CLK_RING edges on", $realtime, SETTLE_CYCLES,
             RING_SETTLE_CYCLES);

    // shortest blocks, written while the engine initializes
    attempts = 0;
    do begin
      ring.access(1, REG_BLOCK_LOG2, 16'(MIN_BLOCK_LOG2), status, value, replied);
      attempts++;
    end while ((!replied || status != STATUS_OK) && attempts < 50);
    if (!replied || status != STATUS_OK) begin
      $display("FAIL BLOCK_LOG2 not written after %0d attempts", attempts);
      $display("FOUR-STATE FAIL");
      $finish;
    end
    read_register(REG_BLOCK_LOG2, value, status);
    $display("[%t] BLOCK_LOG2 reads %0d after %0d write attempts", $realtime, value, attempts);

    // wait for the blocks of every channel
    for (int c = 0; c < 4; c++) begin
      blocks[c] = 0;
    end
    done = 0;
    while (!done) begin
      if (s_edges > s_release_edge + TIMEOUT_CYCLES) begin
        $display("FAIL %0d blocks per channel not done within %0d CLK_S cycles", BLOCKS, TIMEOUT_CYCLES);
        $display("FOUR-STATE FAIL");
        $finish;
      end
      done = 1;
      for (int c = 0; c < 4; c++) begin
        read_register(REG_BLOCKS + 10'(8 * c), value, status);
        if (status == STATUS_OK && value != blocks[c]) begin
          blocks[c] = value;
          $display("[%t] channel %0d: %0d blocks, %0d CLK_S edges checked", $realtime, c, value, checked_edges);
        end
        done = done && blocks[c] >= BLOCKS;
      end
    end
    read_register(REG_ENGINE_STATUS, value, status);
    $display("[%t] ENGINE_STATUS %h", $realtime, value);

    // Run on for a partition's pipeline, so that the last copies reach the words
    repeat (64) @(posedge CLK_S);
    $display("%0d CLK_S edges checked, %0d ring reply errors", checked_edges, ring.errors);
    if (ring.errors != 0) begin
      $display("FAIL ring reply errors");
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
