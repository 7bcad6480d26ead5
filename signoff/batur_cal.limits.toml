# Calibrator top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 19000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "CLK_S"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "DCLK*"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "CLK_RING"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "SCAN_CLK"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Codes: valid 1.6 ns either side of each DCLK falling edge at the pins
[[timing.port]]
name = "ch*_code_*"
modes = ["func"]
input_ns = [1.6, 6.538]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

# Corrected words to the serializer, whose clock is balanced to CLK_S
[[timing.port]]
name = "ch*_word*"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ch*_ovr"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains
[[timing.port]]
name = "scan_in*"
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

# Clocks, resets and static test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency from the workload run
[[goal]]
figure = "bench_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 7

# Outline at RTL freeze: 1887.09 x 2816.10 um
[[goal]]
figure = "die_area_um2"
max = 5315000
