# Parasitics for repair on a routed layout
#
# After read_spef alone, the resizer has no estimate for a net that repair
# creates or changes: a new buffer then sees only its loads' pin capacitance
# (EST-0027). In run 14 the top's second repair round put two sg13g2_buf_1
# fanout buffers on a net that, once routed and extracted, drove 0.243 pF at
# a slew of 1.53 ns, and setup went from +0.404 to -0.513 ns. The first
# round's sg13g2_buf_1 drivers of tap-store A_DIN pins broke their slew limit
# the same way.
#
# Estimating every net from placement first and reading the extracted files
# over it keeps the extracted wires for every net that repair leaves alone,
# while the resizer estimates each net it creates or changes from placement
# as it goes (the resizer's parasitics source stays the placement estimate).
proc spef_under_estimates { stem } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set file ${stem}_$corner.spef
    if { ![file exists $file] } {
      utl::error FLW 942 "No extracted parasitics $file"
    }
    read_spef -corner $corner $file
  }
  puts "Parasitics: extracted from $stem, placement estimates for nets that repair changes"
}
