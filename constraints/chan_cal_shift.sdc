# Channel partition, scan shift

source /opt/signoff/sdc.tcl

# SCAN_CLK
# The top's root mux puts SCAN_CLK on the partition's CLK_S port in shift.
create_clock -name SCAN_CLK -period 40.0 [get_ports CLK_S]
set_clock_uncertainty -setup 0.25 [get_clocks SCAN_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks SCAN_CLK]

# Test controls
# Select the test clock in the DCLK mux, bypass the reset synchronizer and
# shift every chain.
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
set data_inputs [get_ports {code_a[*] code_b[*] bin_ready coef_valid coef_addr[*] coef_data[*]}]
set data_outputs [get_ports {word[*] ovr bin_valid bin_data[*] bin_last coef_ready}]
set_input_delay {*}$outside -max 16.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 16.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Reset
# In shift rst_s_n bypasses the synchronizer and reaches every reset pin.
set_max_delay -ignore_clock_latency -from [get_ports rst_s_n] 16.0
# A bounded asynchronous input has no hold relation to SCAN_CLK.
set_false_path -hold -from [get_ports rst_s_n]

# Code capture
# The capture registers are sg13g2_sdfrbpq_1, whose Liberty function takes
# SCD when SCE is 1, and SCE is scan_en, which is held at 1 above. Their D
# pins are therefore not selected in shift, and the codes, which reach only
# those pins, have no real check against the test clock.
set_false_path -from [get_ports {code_a[*] code_b[*]}] \
  -to [get_pins {u_capture.captured_a*/D u_capture.captured_b*/D}]

# DCLK transfer
# scan_en is held at 1, so the transfer registers' D pins are not selected;
# their checks against the capture registers, which SCAN_CLK reaches through
# the DCLK tree, are not real in shift.
set_false_path -from [get_cells {u_capture.captured_a* u_capture.captured_b*}] \
  -to [get_pins {u_capture.code_a*/D u_capture.code_b*/D}]
