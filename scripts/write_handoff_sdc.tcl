# Resolved constraints for the hand-off

source [file join [file dirname [info script]] timing_design.tcl]

# Write the constraints as the session holds them
# The timestamp is left out so that an unchanged layout gives the same file.
set sdc $output/${level}_$mode.sdc
puts "Writing $sdc"
file delete $sdc
write_sdc -no_timestamp $sdc

# Check that the file stands alone
set handle [open $sdc]
set text [read $handle]
close $handle
set sourced [regexp -all -line {^\s*source\M} $text]
set outside [regexp -all {/opt\M} $text]
set clocks [regexp -all -line {^\s*create_clock\M} $text]
puts "Written: [file size $sdc] bytes, $clocks create_clock, $sourced source lines, $outside references to /opt"
if { $sourced || $outside } {
  fail "$sdc still sources a file or refers to /opt"
}
if { !$clocks } {
  fail "$sdc creates no clock"
}
puts "HANDOFF SDC DONE $level $mode $corner in [expr { [clock seconds] - $start_time }] s"
