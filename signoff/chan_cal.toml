# Channel partition sign-off
include = "signoff/chan_cal.limits.toml"
design = "designs/chan_cal.json"

# DCLK comes from the same source as CLK_S and keeps its phase within the
# specification's offset and duty ranges; the transfer is timed as a
# synchronous path, with the spread of the DCLK fall as uncertainty.
related_clocks = [["CLK_S", "DCLK"]]

[files]
synth = "build/flow/chan_cal/1_synth.v"
odb = "build/flow/chan_cal/6_final.odb"
gds = "build/flow/chan_cal/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chan_cal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chan_cal_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_s_n"]
modes = ["func"]
reason = "rst_s_n asserts asynchronously and is released through the partition's two-flop reset synchronizer"

# The top's tap store, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Codes: the top's window, against DCLK at the pin

[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [1.6, 6.538]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

# Words: the top's 3.6 ns and 0.4 ns of top buffer and wire

[[timing.port]]
name = "word*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ovr"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Links: the top takes 3.5 ns of each cycle

[[timing.port]]
name = "bin_ready"
modes = ["func"]
input_ns = [0.1, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_valid"
modes = ["func"]
input_ns = [0.1, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_addr*"
modes = ["func"]
input_ns = [0.1, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_data*"
modes = ["func"]
input_ns = [0.1, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bin_valid"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bin_data*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bin_last"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_ready"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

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

# Every data port in shift, as at the top

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "code_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bin_ready"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_valid"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_addr*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_data*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "word*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ovr"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bin_valid"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bin_data*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bin_last"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "coef_ready"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, reset and static test controls
[[timing.port]]
name = "*"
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
reason = "lockup latch where a chain leaves the DCLK tree for the later CLK_S tree"
