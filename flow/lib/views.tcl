# Block views

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW_DIR)/lib/extract.tcl

# Read the views' SDC, which has no port driving cell, since the timing
# model would count that cell into every arc from an input.
set source $::env(ABSTRACT_SOURCE)
set corner [lindex $::env(CORNERS) 0]
set views $::env(RESULTS_DIR)/views
file mkdir $views
if { $source ne "3_place" } {
  set ::clock_tree_built 1
}
load_design $source.odb views.sdc
if { $source eq "6_final" } {
  extract_corners $views/$::env(DESIGN_NAME)
} else {
  estimate_parasitics -placement
}
if { $source ne "3_place" } {
  set_propagated_clock [all_clocks]
}

# Leave the port clock's source latency to the level above, since the timing
# model would count it into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner ne "slow" } {
  exit
}

# Obstruct every layer that the block uses. A partition then frees
# TopMetal1, whose only shapes there are the supply pins, so that the top's
# TopMetal1 straps can join them and its signals can cross between them.
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef_file
if { $::env(DESIGN_NAME) ne "chan_cal" } {
  exit
}
set channel [open $lef_file]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  }
  if { $in_obstruction && [regexp {^\s*(LAYER|END)\s*(\S*)} $line -> keyword layer] } {
    set skipping [expr { $keyword eq "LAYER" && $layer eq "TopMetal1" }]
    set in_obstruction [expr { $keyword eq "LAYER" }]
  }
  if { !$skipping } {
    lappend kept $line
  }
}
set channel [open $lef_file w]
puts -nonewline $channel [join $kept "\n"]
close $channel
