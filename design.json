{
 "top": "batur_cal",
 "files": [
  "rtl/batur_pkg.sv",
  "rtl/lib/clock_gate.sv",
  "rtl/lib/clock_inv.sv",
  "rtl/lib/clock_mux.sv",
  "rtl/lib/reset_sync.sv",
  "rtl/lib/sram_1p_256x32.sv",
  "rtl/lib/sram_2p_512x32.sv",
  "rtl/lib/sync_2ff.sv",
  "rtl/chan/chan_bin_bank.sv",
  "rtl/chan/chan_bin_history.sv",
  "rtl/chan/chan_bins.sv",
  "rtl/chan/chan_block_control.sv",
  "rtl/chan/chan_cal.sv",
  "rtl/chan/chan_capture.sv",
  "rtl/chan/chan_carry_save.sv",
  "rtl/chan/chan_carry_save_tree.sv",
  "rtl/chan/chan_coef.sv",
  "rtl/chan/chan_combine.sv",
  "rtl/chan/chan_correct.sv",
  "rtl/chan/chan_drain_buffer.sv",
  "rtl/chan/chan_level_count.sv",
  "rtl/chan/chan_monitor.sv",
  "rtl/chan/chan_offset_select.sv",
  "rtl/chan/chan_product.sv",
  "rtl/top/batur_cal.sv",
  "rtl/top/cal_arbiter.sv",
  "rtl/top/cal_engine.sv",
  "rtl/top/cal_gradient.sv",
  "rtl/top/cal_link_master.sv",
  "rtl/top/cal_read_port.sv",
  "rtl/top/cal_store.sv",
  "rtl/top/cal_update.sv",
  "rtl/top/reg_file.sv",
  "rtl/top/ring_bridge_ring.sv",
  "rtl/top/ring_bridge_sample.sv",
  "rtl/top/ring_node.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "CLK_S",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "DCLK0",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "DCLK1",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "DCLK2",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "DCLK3",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "CLK_RING",
   "period_ns": 40.0,
   "target_ns": 40.0
  },
  {
   "port": "SCAN_CLK",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_s_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "batur_cal_tb",
  "files": [
   "tb/batur_tb_pkg.sv",
   "tb/ring_master.sv",
   "tb/batur_cal_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 14,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=converge_a",
   "+test=converge_b",
   "+test=reset_s",
   "+test=reset_ring",
   "+test=bins",
   "+test=illegal",
   "+test=saturate",
   "+test=min_block",
   "+test=clip",
   "+test=ring",
   "+test=scan_capture"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/batur_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "chan_cal"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/batur_cal/config.mk",
  "sdc": [
   "constraints/batur_cal_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ]
}