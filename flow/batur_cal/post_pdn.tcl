# Partition supply joints

# The partitions' TopMetal1 supply pins run their full height and meet the
# top's straps end to end at each partition edge. Lay a short strap piece
# across each such edge, 8 um each way, past the spacing at which the
# top's straps stop short of the partition, so that the two overlap. A
# piece ends at the die's edge where a partition stands closer to it.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set reach [ord::microns_to_dbu 8.0]
set die [$block getDieArea]
set joints 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "chan_cal" } {
    continue
  }
  set outline [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    set swire [lindex [$net getSWires] 0]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] ne $layer || [$shape yMin] != 0 || [$shape yMax] != $height } {
          continue
        }
        set left [expr { [$outline xMin] + [$shape xMin] }]
        set right [expr { [$outline xMin] + [$shape xMax] }]
        foreach edge [list [$outline yMin] [$outline yMax]] {
          set bottom [expr { max($edge - $reach, [$die yMin]) }]
          set top [expr { min($edge + $reach, [$die yMax]) }]
          odb::dbSBox_create $swire $layer $left $bottom $right $top STRIPE
          incr joints
        }
      }
    }
  }
}
puts "Partition supply joints: $joints"

source $::env(PROJECT_FLOW_DIR)/lib/check_grid.tcl
