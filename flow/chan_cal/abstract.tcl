# Partition views

source $::env(SCRIPTS_DIR)/load.tcl

# Read the views' SDC, which has no port driving cell, since the timing
# model would count that cell into every arc from an input.
set source $::env(ABSTRACT_SOURCE)
if { $source ne "3_place" } {
  set ::clock_tree_built 1
}
load_design $source.odb views.sdc
if { [file exists $::env(RESULTS_DIR)/$source.spef] } {
  read_spef $::env(RESULTS_DIR)/$source.spef
} else {
  estimate_parasitics -placement
}
if { $source ne "3_place" } {
  set_propagated_clock [all_clocks]
}

# Leave the port clock's source latency to the top, since the timing model
# would count it into every arc.
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/chan_cal_$corner.lib

# Obstruct every layer that the partition uses, then free TopMetal1. Its only
# shapes there are the supply pins, so the top's TopMetal1 straps can join
# them and its signals can cross between them.
set lef_file $::env(RESULTS_DIR)/chan_cal.lef
write_abstract_lef -bloat_occupied_layers $lef_file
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
