# Calibrator top sign-off
include = "signoff/batur_cal.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/batur_cal/1_synth.v"
odb = "build/flow/batur_cal/6_final.odb"
gds = "build/flow/batur_cal/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/batur_cal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/batur_cal_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "chan_cal"
lef = "build/flow/chan_cal/chan_cal.lef"
gds = "build/flow/chan_cal/6_final.gds"
lib = { slow = "build/flow/chan_cal/chan_cal_slow.lib", typical = "build/flow/chan_cal/chan_cal_typ.lib", fast = "build/flow/chan_cal/chan_cal_fast.lib" }

# Crossings between CLK_S and CLK_RING, and the resets

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_ring.reset_seen", "u_bridge_ring.request", "u_bridge_sample.acknowledge", "u_bridge_sample.busy"]
modes = ["func"]
reason = "four-phase handshake of the ring bridge: the ring side's CLK_S reset flag and request into CLK_S, acknowledge and busy back into CLK_RING, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_ring.request_data", "u_bridge_ring.request_write", "u_bridge_ring.request_address"]
to = ["u_bridge_sample.access_write_data", "u_bridge_sample.access_write", "u_bridge_sample.access_address"]
modes = ["func"]
reason = "request fields load only as the request is raised from idle and hold until it is acknowledged; the CLK_S side samples them after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_sample.reply_data"]
to = ["u_bridge_ring.read_data"]
modes = ["func"]
reason = "reply data is loaded before acknowledge rises and held until the request falls; the ring side takes it after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
modes = ["func"]
reason = "rst_ring_n asserts asynchronously and is released through the ring domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_s_n"]
to = ["u_clk_s_reset_ring_sync.stage1", "u_clk_s_reset_ring_sync.stage2", "u_rst_s_sync.stage1", "u_rst_s_sync.stage2"]
modes = ["func"]
reason = "rst_s_n asserts asynchronously and is released through the CLK_S reset synchronizer, and a second synchronizer tells the ring side of a CLK_S reset"

[[crossing]]
scheme = "other"
from = ["rst_s_n"]
to = ["u_chan*.rst_s_n"]
modes = ["func"]
reason = "each partition releases rst_s_n through its own two-flop reset synchronizer, which the partition's sign-off checks as a reset crossing"

# Scan chain ends in the functional mode

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Data ports in shift, held or sampled by the tester on SCAN_CLK

[[timing.port]]
name = "DCLK*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ch*_code_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ch*_word*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ch*_ovr"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin before the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain leaves the CLK_RING tree for the later CLK_S tree"
