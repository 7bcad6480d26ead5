# Hold repair in shift on extracted parasitics
#
# The flow repairs with the functional constraints, in which the ring and
# scan ports are timed against their functional clocks. In shift every port
# is timed against the mean SCAN_CLK arrival, and the ring node's output
# flops sit on the CLK_RING tree, which in shift runs about 0.3 ns ahead of
# that mean. This stage reads the repaired layout with the level's shift
# constraints, extracts it as sign-off does, and repairs any hold miss there,
# then routes every signal net again as the repair stage does.

source $::env(SCRIPTS_DIR)/load.tcl

# After the repair stage of run 09, ring_out_data[0] missed output hold in
# shift by 0.002 ns at the fast corner; the repair leaves this margin.
set margin 0.05
if { [env_var_exists_and_non_empty SHIFT_HOLD_SLACK_MARGIN] } {
  set margin $::env(SHIFT_HOLD_SLACK_MARGIN)
}
set ::clock_tree_built 1
load_design 5_route.odb 5_shift.sdc
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]

source $::env(PROJECT_FLOW_DIR)/lib/extract.tcl
set ::spef_dir $::env(RESULTS_DIR)/eco_shift
file mkdir $::spef_dir

proc report_shift { label } {
  puts "$label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

extract_corners $::spef_dir/before
report_shift "Shift, extracted"
if { [sta::worst_slack_cmd min] >= $margin } {
  puts "Shift hold met: nothing to repair"
  exit
}

# Repair hold in shift, with the nets that repair changes estimated from
# placement (flow/lib/repair_parasitics.tcl). The estimates come after the
# fillers are removed: removed with the resizer estimating from placement,
# they left its parasitics inconsistent, and repair stopped with EST-0104.
remove_fillers
global_route -start_incremental
source $::env(PROJECT_FLOW_DIR)/lib/repair_parasitics.tcl
spef_under_estimates $::spef_dir/before
repair_timing -hold -hold_margin $margin -verbose
# A hold buffer in a net can leave a pin without its diode
source $::env(PROJECT_FLOW_DIR)/lib/diodes.tcl
diodes::cover $::env(PIN_DIODE_DRIVERS)
detailed_placement
check_placement -verbose

# Route every signal net again from its guide, as the repair stage does
foreach net [$::block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args {-verbose 1}
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_shift_drc.rpt {*}$route_args
diodes::repair_routed $::env(REPORTS_DIR)/5_5_shift_drc.rpt $route_args
if { ![design_is_routed] } {
  utl::error FLW 941 "The shift hold repair left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the result, then read it again (extraction drops the router's
# minimum-area patches, so the database is written first)
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract_corners $::spef_dir/after
report_shift "Shift hold repaired, extracted"
