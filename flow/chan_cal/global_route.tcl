# Antenna diodes beside the bin memories' inputs (flow/lib/diodes.tcl)

source $::env(PROJECT_FLOW_DIR)/lib/diodes.tcl
diodes::cover $::env(PIN_DIODE_DRIVERS)
global_connect
detailed_placement
check_placement -verbose
