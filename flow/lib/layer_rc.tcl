# Wire parasitics by corner

# Time each corner with the wire capacitance that sign-off extracts there.
# The kit's extraction rules are nominal only, and sign-off scales their
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, so the
# platform's nominal layer values are scaled the same way here.
set scales [dict create slow 1.12 fast 0.88 typ 1.0]
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set nominal [split [read $channel] "\n"]
close $channel
foreach corner $::env(CORNERS) {
  set scale [dict get $scales $corner]
  foreach line $nominal {
    if { ![regexp {^set_(layer|wire)_rc } $line] } {
      continue
    }
    if { [regexp {^(.*-capacitance )(\S+)(.*)$} $line -> head value tail] } {
      set line "$head[expr { $value * $scale }]$tail"
    }
    eval "$line -corner $corner"
  }
}
