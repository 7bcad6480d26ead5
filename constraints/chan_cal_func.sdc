# Channel partition, functional mode

source /opt/signoff/sdc.tcl

# CLK_S
create_clock -name CLK_S -period 8.138 [get_ports CLK_S]
set_clock_uncertainty -setup 0.25 [get_clocks CLK_S]
set_clock_uncertainty -hold 0.05 [get_clocks CLK_S]

# DCLK
# At the partition's pins DCLK leads its nominal phase by the top's CLK_S
# insertion less the top's DCLK insertion, planned at 2.0 and 0.3 ns.
create_clock -name DCLK -period 8.138 -waveform {0.0 4.069} [get_ports DCLK]
set_clock_uncertainty -setup 0.25 [get_clocks DCLK]
set_clock_uncertainty -hold 0.05 [get_clocks DCLK]

# Widen the transfer window by the offset and duty spread of the DCLK
# falling edge, 1.107 ns either way, on top of the plain uncertainty.
set_clock_uncertainty -fall_from [get_clocks DCLK] -to [get_clocks CLK_S] -setup 1.357
set_clock_uncertainty -fall_from [get_clocks DCLK] -to [get_clocks CLK_S] -hold 1.157

# Test controls
# Hold the scan controls at their functional values.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Codes
# The top's port buffers delay the codes and DCLK alike, so the codes keep the
# top's window against DCLK at the pin.
set code_inputs [get_ports {code_a[*] code_b[*]}]
set_input_delay -clock DCLK -clock_fall -max 6.538 $code_inputs
set_input_delay -clock DCLK -clock_fall -min 1.6 $code_inputs

# Words
# The top's output buffer and channel wire take 0.4 ns of the word's budget.
set word_outputs [get_ports {word[*] ovr}]
set outside [at_mean_arrival CLK_S]
set_output_delay {*}$outside -max 4.0 $word_outputs
set_output_delay {*}$outside -min 0.0 $word_outputs

# Bin and coefficient links
# The engine's registers lie up to 1.7 mm away in the band, so the top takes
# 3.5 ns of each link cycle for its clock-to-output and buffered wire.
set link_inputs [get_ports {bin_ready coef_valid coef_addr[*] coef_data[*]}]
set link_outputs [get_ports {bin_valid bin_data[*] bin_last coef_ready}]
set_input_delay {*}$outside -max 3.5 $link_inputs
set_input_delay {*}$outside -min 0.1 $link_inputs
set_output_delay {*}$outside -max 3.5 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Reset
# rst_s_n is asynchronous and released through the partition's own
# synchronizer, so only its arrival at the first stages is bounded.
set_max_delay -ignore_clock_latency -from [get_ports rst_s_n] 4.0
# A bounded asynchronous input has no hold relation to CLK_S.
set_false_path -hold -from [get_ports rst_s_n]

# Scan ports
# The chains shift only in the shift mode, but their ends are timed here too,
# against CLK_S with half a period each side, so that no endpoint is left
# unconstrained.
set outside [at_mean_arrival CLK_S]
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
