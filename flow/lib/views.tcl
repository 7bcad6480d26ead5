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

# Time the data inputs at a slew of 1.2 ns, above the slowest that the top
# brought to a partition pin in run 12 (1.08 ns at the slow corner). The
# model keeps one setup value a pin, and at the default input slew of zero
# it left out most of the input buffers' delay: through the run 12 view the
# top read up to 0.26 ns more setup slack on the code ports than flat
# timing of both netlists. Hold keeps the slew of zero, and the clock
# inputs keep theirs, since a slower clock edge would make setup look
# better.
set_input_transition -max 1.2 [all_inputs -no_clocks]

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
