# Calibrator top, scan shift

source /opt/signoff/sdc.tcl

# SCAN_CLK
# The CLK_S root mux selects SCAN_CLK, and the CLK_RING mux and every
# partition's DCLK mux take it from the CLK_S side.
create_clock -name SCAN_CLK -period 40.0 [get_ports SCAN_CLK]
set_clock_uncertainty -setup 0.25 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks SCAN_CLK]

# Test controls
# Select the test clocks, bypass the reset synchronizers and shift every chain.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Scan chains
set outside [at_mean_arrival SCAN_CLK]
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds or samples the functional ports on SCAN_CLK with the scan
# ports' budget.
set data_inputs [get_ports {DCLK* ch*_code_a[*] ch*_code_b[*] ring_in_valid ring_in_data[*]}]
set data_outputs [get_ports {ch*_word[*] ch*_ovr ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -max 16.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 16.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Ring inputs
# ring_in_valid and ring_in_data reach only D pins of the ring node's
# registers, which are sg13g2_sdfrbpq_1 flops whose Liberty function takes SCD
# when SCE is 1; SCE is scan_en, held at 1 above. Those D pins are therefore
# not selected in shift, and the ring inputs have no real check against the
# test clock there. The tester may hold them at any level during shift.
set_false_path -from [get_ports {ring_in_valid ring_in_data[*]}] \
  -to [get_pins {u_ring_node.*/D}]

# Partition inputs in flat timing
# The partition's shift constraints declare its code inputs and its DCLK
# transfer false to the D pins that scan_en deselects. Its timing view keeps
# those pins hidden, so the top's sign-off needs nothing here; flat timing of
# both netlists sees them, and takes the same false paths.
if { [llength [get_pins -quiet {u_chan*/u_capture.captured_a*/D}]] } {
  set_false_path -from [get_ports {ch*_code_a[*] ch*_code_b[*]}] \
    -to [get_pins {u_chan*/u_capture.captured_a*/D u_chan*/u_capture.captured_b*/D}]
  set_false_path -from [get_cells {u_chan*/u_capture.captured_a* u_chan*/u_capture.captured_b*}] \
    -to [get_pins {u_chan*/u_capture.code_a*/D u_chan*/u_capture.code_b*/D}]
}

# Resets
# In shift both resets bypass their synchronizers and reach every reset pin.
set_max_delay -ignore_clock_latency -from [get_ports {rst_s_n rst_ring_n}] 16.0
# The partitions synchronize rst_s_n themselves, so bound its arrival at
# their pins, which their timing views leave without a check.
set_max_delay -ignore_clock_latency -to [get_pins {u_chan*/rst_s_n}] 16.0
# A bounded asynchronous input has no hold relation to SCAN_CLK.
set_false_path -hold -from [get_ports {rst_s_n rst_ring_n}]

# Ring bridge
# scan_en is held at 1, so the D pins of the bridge registers that capture
# from the other tree are not selected; their checks between the CLK_RING and
# CLK_S trees are not real in shift.
set_false_path -from [get_pins {u_bridge_ring.*/CLK}] \
  -to [get_pins {u_bridge_sample.u_reset_seen_sync.stage1*/D u_bridge_sample.u_request_sync.stage1*/D \
    u_bridge_sample.access_write*/D u_bridge_sample.access_address*/D}]
# The same holds for the ring side's captures from the CLK_S side.
set_false_path -from [get_pins {u_bridge_sample.*/CLK}] \
  -to [get_pins {u_bridge_ring.u_acknowledge_sync.stage1*/D u_bridge_ring.u_busy_sync.stage1*/D u_bridge_ring.read_data*/D}]
