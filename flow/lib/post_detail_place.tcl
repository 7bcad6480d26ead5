# Setup repair and checks after detailed placement

# Repair setup on the placed netlist; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Stop on a cell, macro or pin that is placed illegally.
check_placement -verbose

source $::env(PROJECT_FLOW_DIR)/lib/check_grid.tcl
