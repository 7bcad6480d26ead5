# Setup repair and checks after detailed placement

# Repair setup on the placed netlist; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
source $::env(PROJECT_FLOW_DIR)/lib/buffer_chains.tcl
remove_buffer_chains
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Stop on a cell, macro or pin that is placed illegally.
check_placement -verbose

source $::env(PROJECT_FLOW_DIR)/lib/check_grid.tcl
