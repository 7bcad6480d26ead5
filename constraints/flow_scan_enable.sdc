# Scan enable in the flow

# The flow's SDC is the functional one with scan_en left free, so that
# placement buffers the enable's net and hold repair sees the shift paths.
# Sign-off holds scan_en by case analysis in each mode instead.
set outside [at_mean_arrival CLK_S]
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
# scan_en is static in every signed-off mode, so the setup of its paths is
# left out, and repair spends nothing on its wide buffer tree.
set_false_path -setup -from [get_ports scan_en]
