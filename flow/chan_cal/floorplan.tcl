# Channel partition floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Bin memories
# Both lie side by side on the south edge, away from the band, mirrored so
# that their pins, all on one edge, face the bin logic above them. Bins A
# take the west place, bins B the east.
set bin_memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    lappend bin_memories $inst
  }
}
set bin_memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bin_memories]
if { [llength $bin_memories] != 2 } {
  utl::error FLW 910 "Expected two bin memories, found [llength $bin_memories]"
}

set memory_width [ord::dbu_to_microns [[[lindex $bin_memories 0] getMaster] getWidth]]
set memory_height [ord::dbu_to_microns [[[lindex $bin_memories 0] getMaster] getHeight]]
# Keep the two memories 8 um apart: their n-buried layers need 3.2 um of
# p-well between them, and the gap stays under the two 10 um row cuts of
# the tapcell step, so no short row without a strap is left between them.
set memory_gap 8.16
set pair_left [expr { ($core_left + $core_right - 2 * $memory_width - $memory_gap) / 2 }]
set pair_left [expr { round($pair_left / 0.48) * 0.48 }]

set memory_left $pair_left
foreach inst $bin_memories {
  place_macro -macro_name [$inst getName] -location [list $memory_left $core_bottom] \
    -orientation MX
  set memory_left [expr { ceil(($memory_left + $memory_width + $memory_gap) / 0.48) * 0.48 }]
}

# Release the tie cells that the floorplan step set beside the memories'
# former place; global placement puts them by their loads.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_TIEHIGH" || [[$inst getMaster] getType] eq "CORE_TIELOW"
       || [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus NONE
  }
}

# Memory keep-out
# Keep cells 10 um clear of each memory's sides and of its pin edge, so that
# the pins and the supply straps over the memory stay reachable.
set halo 10.0
foreach inst $bin_memories {
  set box [$inst getBBox]
  set left [expr { max([ord::dbu_to_microns [$box xMin]] - $halo, $core_left) }]
  set right [expr { min([ord::dbu_to_microns [$box xMax]] + $halo, $core_right) }]
  set top [expr { [ord::dbu_to_microns [$box yMax]] + $halo }]
  odb::dbBlockage_create $block [ord::microns_to_dbu $left] [$core yMin] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
}

# Pins
# Codes and DCLK enter on the west edge, words leave on the east edge, and
# the links, CLK_S, reset and scan face the band on the north edge.
proc place_edge_pins { names edge first last } {
  upvar 1 die_right die_right die_top die_top
  set count [llength $names]
  set step [expr { ($last - $first) / max($count - 1, 1) }]
  set position $first
  foreach name $names {
    switch $edge {
      west {
        set location [list 0 [expr { round($position / 0.42) * 0.42 }]]
        place_pin -pin_name $name -layer Metal3 -location $location -pin_size {1.0 0.3} \
          -force_to_die_boundary
      }
      east {
        set location [list $die_right [expr { round($position / 0.42) * 0.42 }]]
        place_pin -pin_name $name -layer Metal3 -location $location -pin_size {1.0 0.3} \
          -force_to_die_boundary
      }
      north {
        set location [list [expr { round($position / 0.48) * 0.48 }] $die_top]
        place_pin -pin_name $name -layer Metal4 -location $location -pin_size {0.3 1.0} \
          -force_to_die_boundary
      }
    }
    set position [expr { $position + $step }]
  }
}

proc bus { name width } {
  set bits {}
  for { set bit [expr { $width - 1 }] } { $bit >= 0 } { incr bit -1 } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread the codes over the edge's upper part with DCLK between the halves.
set west_pins [concat [bus code_a 25] DCLK [bus code_b 25]]
place_edge_pins $west_pins west [expr { $core_bottom + $memory_height / 2 }] [expr { $core_top - 20 }]

set east_pins [concat [bus word 14] ovr]
place_edge_pins $east_pins east [expr { $core_top - 200 }] [expr { $core_top - 20 }]

# The band-facing edge carries two groups at its ends, beside the side
# channels of the top: CLK_S, reset, test mode and the coefficient link at
# the west end, the bin link and scan at the east end. An outer partition's
# group then runs along the plain channel and up the side channel beside its
# neighbour to the band, as the floorplan of the architecture plans, rather
# than over its neighbour.
set pitch 1.44
set end_gap 6.0
set west_group [concat CLK_S rst_s_n scan_mode coef_valid coef_ready [bus coef_addr 8] [bus coef_data 16]]
place_edge_pins $west_group north $end_gap [expr { $end_gap + ([llength $west_group] - 1) * $pitch }]
set east_group [concat [bus scan_out 4] [bus scan_in 4] scan_en bin_valid bin_ready bin_last [bus bin_data 32]]
set east_last [expr { $die_right - $end_gap }]
place_edge_pins $east_group north [expr { $east_last - ([llength $east_group] - 1) * $pitch }] $east_last
