# Calibrator top, functional mode

source /opt/signoff/sdc.tcl

# CLK_S
create_clock -name CLK_S -period 8.138 [get_ports CLK_S]
set_clock_uncertainty -setup 0.25 [get_clocks CLK_S]
set_clock_uncertainty -hold 0.05 [get_clocks CLK_S]

# DCLK0 to DCLK3
# Each data clock is defined at its nominal phase, rising 1.7 ns after CLK_S.
foreach channel {0 1 2 3} {
  create_clock -name DCLK$channel -period 8.138 -waveform {1.7 5.769} [get_ports DCLK$channel]
  set_clock_uncertainty -setup 0.25 [get_clocks DCLK$channel]
  set_clock_uncertainty -hold 0.05 [get_clocks DCLK$channel]

  # Widen the transfer window by the offset and duty spread of the DCLK
  # falling edge, 1.107 ns either way, on top of the plain uncertainty.
  set_clock_uncertainty -fall_from [get_clocks DCLK$channel] -to [get_clocks CLK_S] -setup 1.357
  set_clock_uncertainty -fall_from [get_clocks DCLK$channel] -to [get_clocks CLK_S] -hold 1.157
}

# CLK_RING
create_clock -name CLK_RING -period 40.0 [get_ports CLK_RING]
set_clock_uncertainty -setup 0.25 [get_clocks CLK_RING]
set_clock_uncertainty -hold 0.05 [get_clocks CLK_RING]

# Ring crossings
# CLK_RING is asynchronous to CLK_S. Bound the bridge's held request and reply
# fields to one CLK_S period, the least time before the far side's
# synchronizer can select them.
set_max_delay -ignore_clock_latency -from [get_clocks CLK_RING] -to [get_clocks CLK_S] 8.0
# The bounded ring-to-sample crossing has no hold relation.
set_false_path -hold -from [get_clocks CLK_RING] -to [get_clocks CLK_S]
# Bound the sample-to-ring crossing the same way.
set_max_delay -ignore_clock_latency -from [get_clocks CLK_S] -to [get_clocks CLK_RING] 8.0
# The bounded sample-to-ring crossing has no hold relation.
set_false_path -hold -from [get_clocks CLK_S] -to [get_clocks CLK_RING]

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
# Codes are valid from 1.6 ns before to 1.6 ns after each DCLK falling edge
# at the pins.
foreach channel {0 1 2 3} {
  set code_inputs [get_ports "ch${channel}_code_a[*] ch${channel}_code_b[*]"]
  set_input_delay -clock DCLK$channel -clock_fall -max 6.538 $code_inputs
  set_input_delay -clock DCLK$channel -clock_fall -min 1.6 $code_inputs
}

# Words
set word_outputs [get_ports {ch*_word[*] ch*_ovr}]
set outside [at_mean_arrival CLK_S]
set_output_delay {*}$outside -max 3.6 $word_outputs
set_output_delay {*}$outside -min 0.0 $word_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set outside [at_mean_arrival CLK_RING]
set_input_delay {*}$outside -max 16.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 16.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# Resets
# Both resets are asynchronous and released through synchronizers, so only
# their arrival at the first stages and the partitions' pins is bounded.
set_max_delay -ignore_clock_latency -from [get_ports {rst_s_n rst_ring_n}] 4.0
# The partitions synchronize rst_s_n themselves, so bound its arrival at
# their pins, which their timing views leave without a check.
set_max_delay -ignore_clock_latency -to [get_pins {u_chan*/rst_s_n}] 4.0
# A bounded asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_s_n rst_ring_n}]

# Scan ports
# The chains shift only in the shift mode, but their ends are timed here too,
# against CLK_S with half a period each side, so that no endpoint is left
# unconstrained.
set outside [at_mean_arrival CLK_S]
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
