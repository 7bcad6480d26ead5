# Scan stitching and checks at global placement

source $::env(PROJECT_FLOW_DIR)/lib/scan_stitch.tcl

estimate_parasitics -placement

# Stop on an unconstrained endpoint, an unclocked register, a combinational
# loop or a broken generated clock. Registers behind a clock mux that case
# analysis holds still count as having two clocks, so that check is left out.
# A hardened block's asynchronous input has no check in its timing view and
# is bounded by set_max_delay alone, so its pins are left to the SDC check.
set findings 0
foreach finding [sta::check_timing_cmd 0 0 0 1 1 1 1] {
  set names {}
  foreach name [lrange $finding 1 end] {
    set pin [sta::find_pin $name]
    if { $pin ne "NULL" && ![$pin is_top_level_port]
         && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    lappend names $name
  }
  if { [llength $names] } {
    puts "[lindex $finding 0] [join $names {, }]"
    incr findings
  }
}
if { $findings } {
  utl::error FLW 902 "check_setup found unconstrained or unclocked logic"
}
