// Batur-CAL top level
module batur_cal
  import batur_pkg::*;
(
  input  logic        CLK_S,
  input  logic        rst_s_n,
  input  logic        DCLK0,
  input  logic        DCLK1,
  input  logic        DCLK2,
  input  logic        DCLK3,
  input  logic [24:0] ch0_code_a,
  input  logic [24:0] ch0_code_b,
  input  logic [24:0] ch1_code_a,
  input  logic [24:0] ch1_code_b,
  input  logic [24:0] ch2_code_a,
  input  logic [24:0] ch2_code_b,
  input  logic [24:0] ch3_code_a,
  input  logic [24:0] ch3_code_b,
  output logic [13:0] ch0_word,
  output logic [13:0] ch1_word,
  output logic [13:0] ch2_word,
  output logic [13:0] ch3_word,
  output logic        ch0_ovr,
  output logic        ch1_ovr,
  output logic        ch2_ovr,
  output logic        ch3_ovr,
  input  logic        CLK_RING,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        SCAN_CLK,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // clocks and resets
  logic clk_s;
  logic clk_ring;
  logic rst_s_sync_n;
  logic rst_ring_sync_n;
  logic clk_s_reset_ring_n;

  // ring node to bridge
  logic        clk_s_reset;
  logic        bridge_idle;
  logic        bridge_start;
  logic        bridge_write;
  logic [9:0]  bridge_address;
  logic [15:0] bridge_write_data;
  logic        bridge_done;
  logic        bridge_reset;
  logic [15:0] bridge_read_data;

  // crossing between the bridge halves
  logic        reset_seen;
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [15:0] request_data;
  logic        acknowledge;
  logic        busy;
  logic [15:0] reply_data;

  // register access
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [15:0] access_write_data;
  logic        access_done;
  logic [15:0] access_read_data;

  // engine settings and status
  logic                   cfg_enable;
  logic [3:0]             cfg_block_log2;
  logic [3:0]             cfg_mu_gain;
  logic [3:0]             cfg_mu_offset;
  logic                   init_done;
  logic [7:0]             block_count;
  logic [CHANNELS*48-1:0] chan_monitor;
  logic [CHANNELS*16-1:0] chan_illegal_a;
  logic [CHANNELS*16-1:0] chan_illegal_b;
  logic [CHANNELS*16-1:0] chan_blocks;
  logic                   coef_read_request;
  logic [8:0]             coef_read_address;
  logic                   coef_read_ack;
  logic [15:0]            coef_read_data;

  // links, channel c at bit c and slice c
  logic [CHANNELS-1:0]    bin_valid;
  logic [CHANNELS-1:0]    bin_ready;
  logic [CHANNELS*32-1:0] bin_data;
  logic [CHANNELS-1:0]    bin_last;
  logic [CHANNELS-1:0]    coef_valid;
  logic [CHANNELS-1:0]    coef_ready;
  logic [CHANNELS*8-1:0]  coef_addr;
  logic [CHANNELS*16-1:0] coef_data;

  // scan chains between partitions
  logic [3:0] chan0_scan_out;
  logic [3:0] chan1_scan_out;
  logic [3:0] chan2_scan_out;

  // Select SCAN_CLK as the CLK_S root in test
  clock_mux u_clk_s_mux (
    .clk_func   (CLK_S),
    .clk_test   (SCAN_CLK),
    .select_test(scan_mode),
    .clk_out    (clk_s)
  );

  // Take the ring clock from the CLK_S side in test
  clock_mux u_clk_ring_mux (
    .clk_func   (CLK_RING),
    .clk_test   (clk_s),
    .select_test(scan_mode),
    .clk_out    (clk_ring)
  );

  // CLK_S reset of the top
  reset_sync u_rst_s_sync (
    .clk      (clk_s),
    .rst_in_n (rst_s_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_s_sync_n)
  );

  // Ring reset
  reset_sync u_rst_ring_sync (
    .clk      (clk_ring),
    .rst_in_n (rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_ring_sync_n)
  );

  // CLK_S reset seen on the ring clock.
  // Its asynchronous assertion holds the output low until two ring edges
  // after the release, so a pulse of the specified minimum width is seen by
  // the ring side.
  reset_sync u_clk_s_reset_ring_sync (
    .clk      (clk_ring),
    .rst_in_n (rst_s_n),
    .scan_mode(scan_mode),
    .rst_out_n(clk_s_reset_ring_n)
  );

  // Ring node
  ring_node u_ring_node (
    .clk              (clk_ring),
    .rst_n            (rst_ring_sync_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .clk_s_reset      (clk_s_reset),
    .bridge_idle      (bridge_idle),
    .bridge_start     (bridge_start),
    .bridge_write     (bridge_write),
    .bridge_address   (bridge_address),
    .bridge_write_data(bridge_write_data),
    .bridge_done      (bridge_done),
    .bridge_reset     (bridge_reset),
    .bridge_read_data (bridge_read_data)
  );

  // Bridge, ring side
  ring_bridge_ring u_bridge_ring (
    .clk            (clk_ring),
    .rst_n          (rst_ring_sync_n),
    .clk_s_reset_n  (clk_s_reset_ring_n),
    .clk_s_reset    (clk_s_reset),
    .reset_seen     (reset_seen),
    .start          (bridge_start),
    .write          (bridge_write),
    .address        (bridge_address),
    .write_data     (bridge_write_data),
    .idle           (bridge_idle),
    .done           (bridge_done),
    .done_reset     (bridge_reset),
    .read_data      (bridge_read_data),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .busy           (busy),
    .reply_data     (reply_data)
  );

  // Bridge, CLK_S side
  ring_bridge_sample u_bridge_sample (
    .clk              (clk_s),
    .rst_n            (rst_s_sync_n),
    .reset_seen       (reset_seen),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .busy             (busy),
    .reply_data       (reply_data),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  // Registers
  reg_file u_reg_file (
    .clk              (clk_s),
    .rst_n            (rst_s_sync_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .cfg_enable       (cfg_enable),
    .cfg_block_log2   (cfg_block_log2),
    .cfg_mu_gain      (cfg_mu_gain),
    .cfg_mu_offset    (cfg_mu_offset),
    .init_done        (init_done),
    .block_count      (block_count),
    .chan_monitor     (chan_monitor),
    .chan_illegal_a   (chan_illegal_a),
    .chan_illegal_b   (chan_illegal_b),
    .chan_blocks      (chan_blocks),
    .coef_read_request(coef_read_request),
    .coef_read_address(coef_read_address),
    .coef_read_ack    (coef_read_ack),
    .coef_read_data   (coef_read_data)
  );

  // LMS engine
  cal_engine u_engine (
    .clk              (clk_s),
    .rst_n            (rst_s_sync_n),
    .scan_en          (scan_en),
    .bin_valid        (bin_valid),
    .bin_ready        (bin_ready),
    .bin_data         (bin_data),
    .bin_last         (bin_last),
    .coef_valid       (coef_valid),
    .coef_ready       (coef_ready),
    .coef_addr        (coef_addr),
    .coef_data        (coef_data),
    .cfg_enable       (cfg_enable),
    .cfg_block_log2   (cfg_block_log2),
    .cfg_mu_gain      (cfg_mu_gain),
    .cfg_mu_offset    (cfg_mu_offset),
    .init_done        (init_done),
    .block_count      (block_count),
    .chan_monitor     (chan_monitor),
    .chan_illegal_a   (chan_illegal_a),
    .chan_illegal_b   (chan_illegal_b),
    .chan_blocks      (chan_blocks),
    .coef_read_request(coef_read_request),
    .coef_read_address(coef_read_address),
    .coef_read_ack    (coef_read_ack),
    .coef_read_data   (coef_read_data)
  );

  // Channel partitions in scan chain order.
  // Each takes the raw rst_s_n and synchronizes it itself.
  chan_cal u_chan0 (
    .DCLK      (DCLK0),
    .code_a    (ch0_code_a),
    .code_b    (ch0_code_b),
    .word      (ch0_word),
    .ovr       (ch0_ovr),
    .CLK_S     (clk_s),
    .rst_s_n   (rst_s_n),
    .bin_valid (bin_valid[0]),
    .bin_ready (bin_ready[0]),
    .bin_data  (bin_data[31:0]),
    .bin_last  (bin_last[0]),
    .coef_valid(coef_valid[0]),
    .coef_ready(coef_ready[0]),
    .coef_addr (coef_addr[7:0]),
    .coef_data (coef_data[15:0]),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (chan0_scan_out)
  );

  chan_cal u_chan1 (
    .DCLK      (DCLK1),
    .code_a    (ch1_code_a),
    .code_b    (ch1_code_b),
    .word      (ch1_word),
    .ovr       (ch1_ovr),
    .CLK_S     (clk_s),
    .rst_s_n   (rst_s_n),
    .bin_valid (bin_valid[1]),
    .bin_ready (bin_ready[1]),
    .bin_data  (bin_data[63:32]),
    .bin_last  (bin_last[1]),
    .coef_valid(coef_valid[1]),
    .coef_ready(coef_ready[1]),
    .coef_addr (coef_addr[15:8]),
    .coef_data (coef_data[31:16]),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (chan0_scan_out),
    .scan_out  (chan1_scan_out)
  );

  chan_cal u_chan2 (
    .DCLK      (DCLK2),
    .code_a    (ch2_code_a),
    .code_b    (ch2_code_b),
    .word      (ch2_word),
    .ovr       (ch2_ovr),
    .CLK_S     (clk_s),
    .rst_s_n   (rst_s_n),
    .bin_valid (bin_valid[2]),
    .bin_ready (bin_ready[2]),
    .bin_data  (bin_data[95:64]),
    .bin_last  (bin_last[2]),
    .coef_valid(coef_valid[2]),
    .coef_ready(coef_ready[2]),
    .coef_addr (coef_addr[23:16]),
    .coef_data (coef_data[47:32]),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (chan1_scan_out),
    .scan_out  (chan2_scan_out)
  );

  chan_cal u_chan3 (
    .DCLK      (DCLK3),
    .code_a    (ch3_code_a),
    .code_b    (ch3_code_b),
    .word      (ch3_word),
    .ovr       (ch3_ovr),
    .CLK_S     (clk_s),
    .rst_s_n   (rst_s_n),
    .bin_valid (bin_valid[3]),
    .bin_ready (bin_ready[3]),
    .bin_data  (bin_data[127:96]),
    .bin_last  (bin_last[3]),
    .coef_valid(coef_valid[3]),
    .coef_ready(coef_ready[3]),
    .coef_addr (coef_addr[31:24]),
    .coef_data (coef_data[63:48]),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (chan2_scan_out),
    .scan_out  (scan_out)
  );

endmodule
