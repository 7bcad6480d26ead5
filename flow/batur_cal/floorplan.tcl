# Calibrator top floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set row_height 3.78

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Partitions
# From the south: u_chan0 and u_chan1 upright, the band, then u_chan2 and
# u_chan3 mirrored, so that every partition's band-facing edge meets the
# band. Each pair is split by a plain channel of at most 40 um. The band
# takes the height that the engine's cells need at 53% with the die frozen,
# so the plain channels are one row narrower than 40 um allows.
set partitions [instances_of chan_cal]
if { [llength $partitions] != 4 } {
  utl::error FLW 920 "Expected four partitions, found [llength $partitions]"
}
set partition_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
set left 39.84
set channel 34.0
set band_height 310.0
set margin 11.34

proc row_below { y } {
  return [expr { floor($y / 3.78) * 3.78 }]
}

set bottoms [list $margin]
lappend bottoms [row_below [expr { [lindex $bottoms 0] + $partition_height + $channel }]]
set band_bottom [expr { [lindex $bottoms 1] + $partition_height }]
lappend bottoms [row_below [expr { $band_bottom + $band_height }]]
set band_top [lindex $bottoms 2]
lappend bottoms [row_below [expr { [lindex $bottoms 2] + $partition_height + $channel }]]
if { [lindex $bottoms 3] + $partition_height > $die_top } {
  utl::error FLW 921 "The partitions do not fit below the die's top edge"
}

foreach inst $partitions bottom $bottoms orientation {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation
}

# Tap stores
# Both sit side by side in the middle of the band, mirrored so that their
# pins face the engine above them. They stand four sites apart: abutted,
# the Metal1 shapes 0.06 um inside each store's facing edge are 0.12 um
# apart (M1.b asks for 0.18) and the n-wells at both edges join, while the
# kit's deck wants 1.8 um of p-well between n-wells of different nets
# (NW.b1). The gap stays under the 2 um row cuts beside each store, so no
# row is left between them.
set stores [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set store_width [ord::dbu_to_microns [[[lindex $stores 0] getMaster] getWidth]]
set store_height [ord::dbu_to_microns [[[lindex $stores 0] getMaster] getHeight]]
set store_gap 1.92
set store_left [expr { round(($die_right - 2 * $store_width - $store_gap) / 2 / 0.48) * 0.48 }]
set store_bottom [row_below [expr { ($band_bottom + $band_top - $store_height) / 2 }]]
foreach inst $stores {
  place_macro -macro_name [$inst getName] -location [list $store_left $store_bottom] -orientation MX
  set store_left [expr { $store_left + $store_width + $store_gap }]
}

# Release the tie cells that the floorplan step set beside the macros'
# former places; global placement puts them by their loads.
foreach inst [$block getInsts] {
  if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus NONE
  }
}

# Store keep-out
# Keep cells 10 um clear of each store, so that its pins and the supply
# straps over it stay reachable.
set halo 10.0
foreach inst $stores {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr { [$box xMin] - [ord::microns_to_dbu $halo] }] \
    [expr { [$box yMin] - [ord::microns_to_dbu $halo] }] \
    [expr { [$box xMax] + [ord::microns_to_dbu $halo] }] \
    [expr { [$box yMax] + [ord::microns_to_dbu $halo] }]
}

# Pins
proc bus { name width } {
  set bits {}
  for { set bit [expr { $width - 1 }] } { $bit >= 0 } { incr bit -1 } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc place_side_pins { names x first last } {
  set step [expr { ($last - $first) / max([llength $names] - 1, 1) }]
  set position $first
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -pin_size {1.0 0.3} -force_to_die_boundary \
      -location [list $x [expr { round($position / 0.42) * 0.42 }]]
    set position [expr { $position + $step }]
  }
}

# Each channel's codes and DCLK enter on the west edge level with its
# partition, and its word leaves on the east edge level with it.
foreach channel {0 1 2 3} bottom $bottoms {
  set codes [concat [bus ch${channel}_code_a 25] DCLK$channel [bus ch${channel}_code_b 25]]
  place_side_pins $codes 0 [expr { $bottom + 20 }] [expr { $bottom + $partition_height - 20 }]
  set words [concat [bus ch${channel}_word 14] ch${channel}_ovr]
  place_side_pins $words $die_right [expr { $bottom + 200 }] [expr { $bottom + $partition_height - 200 }]
}

# CLK_S and the ring enter the band from the west, scan from the east.
set west_band [concat CLK_S rst_s_n CLK_RING rst_ring_n ring_in_valid [bus ring_in_data 16] \
  ring_out_valid [bus ring_out_data 16]]
place_side_pins $west_band 0 [expr { $band_bottom + 20 }] [expr { $band_top - 20 }]
set east_band [concat SCAN_CLK scan_mode scan_en [bus scan_in 4] [bus scan_out 4]]
place_side_pins $east_band $die_right [expr { $band_bottom + 60 }] [expr { $band_top - 60 }]
