# Top floorplan and scan check

set failures 0
set target_utilization 53.0
set utilization_tolerance 2.0
set channel_limit 40.0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass { message } {
  puts "pass $message"
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

# Read the flow's settings
if { ![info exists ::env(CHECK_CONFIG)] || ![info exists ::env(CHECK_ODB)] } {
  puts "FAIL set CHECK_CONFIG to the flow's config.mk and CHECK_ODB to the placed database"
  exit 1
}
puts "Reading $::env(CHECK_CONFIG)"
if { [catch { open $::env(CHECK_CONFIG) } channel] } {
  puts "FAIL cannot read $::env(CHECK_CONFIG): $channel"
  exit 1
}
set settings [dict create]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^export\s+([A-Z_0-9]+)\s*[:?]?=\s*(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
close $channel
foreach name {DIE_AREA MAX_ROUTING_LAYER} {
  if { ![dict exists $settings $name] } {
    puts "FAIL the flow's settings lack $name"
    exit 1
  }
}
if { [dict get $settings MAX_ROUTING_LAYER] ne "TopMetal1" } {
  fail "signals may reach [dict get $settings MAX_ROUTING_LAYER], not TopMetal1"
} else {
  pass "signals routed up to TopMetal1"
}
# The outline is frozen with the RTL; the settings and the placed die must
# both give it.
set die_setting [regexp -all -inline {\S+} [dict get $settings DIE_AREA]]
set frozen_setting {0 0 1887.085 2816.10}
if { $die_setting ne $frozen_setting } {
  fail "DIE_AREA is '[dict get $settings DIE_AREA]', not the frozen '$frozen_setting'"
} else {
  pass "DIE_AREA $die_setting"
}

# Read the placed top
puts "Reading $::env(CHECK_ODB)"
if { [catch { read_db $::env(CHECK_ODB) } message] } {
  puts "FAIL cannot read $::env(CHECK_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "FAIL $::env(CHECK_ODB) holds no design"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set differs 0
foreach value $outline frozen $frozen_setting {
  if { abs($value - $frozen) > 0.0005 } {
    set differs 1
  }
}
if { $differs } {
  fail "the die is $outline um, not the frozen outline $frozen_setting um"
} else {
  pass "outline [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um, as frozen"
}

# Sort the instances
set partitions {}
set stores {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    fail "[$inst getName] is not placed"
    continue
  }
  if { [$master getName] eq "chan_cal" } {
    lappend partitions $inst
  } elseif { [$master getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
    lappend stores $inst
  } else {
    lappend cells $inst
  }
}

# Check the partition stack
set partitions [lsort -command {apply {{a b} {
  expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }
}}} $partitions]
if { [llength $partitions] != 4 } {
  puts "FAIL found [llength $partitions] partitions, not 4"
  exit 1
}
foreach inst $partitions name {u_chan0 u_chan1 u_chan2 u_chan3} orientation {R0 R0 MX MX} {
  if { [$inst getName] ne $name } {
    fail "[$inst getName] is where $name belongs"
  }
  if { [$inst getOrient] ne $orientation } {
    fail "[$inst getName] is [$inst getOrient], not $orientation"
  } else {
    set box [$inst getBBox]
    pass "[$inst getName] $orientation at ([um [$box xMin]], [um [$box yMin]])"
  }
}
foreach {lower upper} {0 1 2 3} {
  set gap [um [expr { [[[lindex $partitions $upper] getBBox] yMin] - [[[lindex $partitions $lower] getBBox] yMax] }]]
  if { $gap > $channel_limit } {
    fail "the channel between [[lindex $partitions $lower] getName] and [[lindex $partitions $upper] getName] is $gap um, over $channel_limit um"
  } else {
    pass "channel between [[lindex $partitions $lower] getName] and [[lindex $partitions $upper] getName]: $gap um"
  }
}
set west [um [expr { [[[lindex $partitions 0] getBBox] xMin] - [$core xMin] }]]
set east [um [expr { [$core xMax] - [[[lindex $partitions 0] getBBox] xMax] }]]
if { $west > $channel_limit + 0.5 || $east > $channel_limit + 0.5 } {
  fail "the side channels are $west and $east um, over $channel_limit um"
} else {
  pass "side channels: west $west um, east $east um"
}

# Measure the band's utilization
# The band lies between u_chan1 and u_chan2 across the core. Its cells and
# tap stores over its area must come to the specification's utilization.
set band_bottom [[[lindex $partitions 1] getBBox] yMax]
set band_top [[[lindex $partitions 2] getBBox] yMin]
set band_height [um [expr { $band_top - $band_bottom }]]
set band_area [expr { [um [$core dx]] * $band_height }]
set band_cells 0.0
set band_count 0
set outside_cells 0.0
set outside_count 0
# Timing-driven global placement buffers nets (placeNNN), as the placement
# repair used to after it; the band is judged without them, as at the RTL
# freeze, and reported with them.
set placer_cells 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set area [expr { [um [$box getDX]] * [um [$box getDY]] }]
  if { [regexp {^place\d+$} [$inst getName]] } {
    if { $middle >= $band_bottom && $middle <= $band_top } {
      set placer_cells [expr { $placer_cells + $area }]
    }
    continue
  }
  if { $middle >= $band_bottom && $middle <= $band_top } {
    set band_cells [expr { $band_cells + $area }]
    incr band_count
  } else {
    set outside_cells [expr { $outside_cells + $area }]
    incr outside_count
  }
}
set store_area 0.0
foreach inst $stores {
  set box [$inst getBBox]
  if { [$box yMin] < $band_bottom || [$box yMax] > $band_top } {
    fail "[$inst getName] is not inside the band"
  }
  if { [$inst getOrient] ne "MX" } {
    fail "[$inst getName] is [$inst getOrient], so its pins do not face the engine"
  }
  set store_area [expr { $store_area + [um [$box getDX]] * [um [$box getDY]] }]
}
if { [llength $stores] != 2 } {
  fail "found [llength $stores] tap stores, not 2"
}
set band_utilization [expr { 100.0 * ($band_cells + $store_area) / $band_area }]
set needed_height [expr { ($band_cells + $store_area) / ($target_utilization / 100.0) / [um [$core dx]] }]
puts "band: $band_height um high, [format %.0f $band_cells] um2 in $band_count cells,\
  [format %.0f $store_area] um2 of tap stores"
puts "band: [format %.0f $needed_height] um high would give $target_utilization%"
puts "band: [format %.0f $placer_cells] um2 of placement buffers, which give\
  [format %.1f [expr { 100.0 * ($band_cells + $placer_cells + $store_area) / $band_area }]]% with them"
puts "outside the band: [format %.0f $outside_cells] um2 in $outside_count cells (port buffers and channel cells)"
if { abs($band_utilization - $target_utilization) > $utilization_tolerance } {
  fail "band utilization at placement is [format %.1f $band_utilization]%, not $target_utilization%"
} else {
  pass "band utilization at placement [format %.1f $band_utilization]%"
}

# Check the pin sides
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [$bterm getBPins]
  if { ![llength $pins] } {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if { [$box xMin] <= [$die xMin] } {
    set edge west
  } elseif { [$box xMax] >= [$die xMax] } {
    set edge east
  } else {
    set edge inside
  }
  if { [regexp {^(ch\d_code_[ab]\[|DCLK\d$|CLK_S$|rst_|CLK_RING$|ring_)} $name] } {
    set wanted west
  } else {
    set wanted east
  }
  if { $edge ne $wanted } {
    fail "port $name is on the $edge edge, not the $wanted edge"
  }
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [regexp {^(CLK_S|rst_|CLK_RING|ring_|SCAN_CLK|scan_)} $name] && ($y < $band_bottom || $y > $band_top) } {
    fail "port $name is not level with the band"
  }
  if { [regexp {^ch(\d)_} $name -> channel] } {
    set box [[lindex $partitions $channel] getBBox]
    if { $y < [$box yMin] || $y > [$box yMax] } {
      fail "port $name is not level with u_chan$channel"
    }
  }
}
pass "port sides"

# Name the clock root behind a clock pin by following its net back through
# buffers, inverters and clock gates to the clock mux that drives it.
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 100 } { incr depth } {
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver $pin
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_mux2* $master] } {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" } {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

# Trace each chain from scan_in through the four partitions and then the
# top's segment to scan_out.
set scan_flops {}
foreach inst $cells {
  if { [$inst findITerm SCD] ne "NULL" } {
    dict set scan_flops [$inst getName] 0
  }
}
proc next_step { net } {
  set step ""
  set rank 9
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] } {
      continue
    }
    set pin [[$load getMTerm] getName]
    set inst [$load getInst]
    set master [$inst getMaster]
    if { $pin eq "SCD" } {
      set this 1
    } elseif { $pin eq "D" && [string match *dllrq* [$master getName]] } {
      set this 2
    } elseif { [$master isBlock] && [string match scan_in* $pin] } {
      set this 3
    } elseif { $pin eq "A" && [string match sg13g2_buf_* [$master getName]] } {
      set this 4
    } else {
      continue
    }
    if { $this < $rank } {
      set rank $this
      set step $load
    }
  }
  return $step
}

set chain 0
while { [set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL" } {
  set net [$port getNet]
  set segment {}
  set visited {}
  set ended 0
  set message ""
  set count 0
  set ahead 0
  while { $net ne "NULL" && $count < 100000 } {
    incr count
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if { $out_port ne "NULL" && [$out_port getNet] eq $net } {
      set ended 1
      break
    }
    set load [next_step $net]
    if { $load eq "" } {
      break
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if { [[$inst getMaster] isBlock] } {
      lappend visited "[$inst getName]/$pin"
      set output [$inst findITerm [string map {scan_in scan_out} $pin]]
    } else {
      if { [dict exists $scan_flops [$inst getName]] } {
        if { [dict get $scan_flops [$inst getName]] } {
          set message "[$inst getName] is in two chains"
          break
        }
        dict set scan_flops [$inst getName] 1
        lappend segment $inst
        if { ![llength $visited] } {
          incr ahead
        }
      } elseif { [string match *dllrq* [[$inst getMaster] getName]] } {
        lappend segment $inst
      }
      set output [$inst findITerm Q]
      if { $output eq "NULL" } {
        set output [$inst findITerm X]
      }
    }
    set net [$output getNet]
  }

  set wanted {}
  foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
    lappend wanted "$name/scan_in\[$chain\]"
  }
  set flops {}
  foreach inst $segment {
    if { [$inst findITerm SCD] ne "NULL" } {
      lappend flops $inst
    }
  }
  if { $message ne "" } {
    fail "chain $chain: $message"
  } elseif { !$ended } {
    fail "chain $chain stops after [llength $segment] top cells and [join $visited {, }] without reaching scan_out\[$chain\]"
  } elseif { $visited ne $wanted } {
    fail "chain $chain passes [join $visited {, }], not u_chan0 to u_chan3 in order"
  } elseif { ![llength $flops] } {
    fail "chain $chain has no top segment"
  } elseif { $ahead } {
    fail "chain $chain has $ahead top flops ahead of u_chan0, which rewires the partition's scan input"
  } else {
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set first_root [clock_root [$first findITerm CLK]]
    set last_root [clock_root [$last findITerm CLK]]
    set main_root [clock_root [[lindex $partitions 0] findITerm CLK_S]]
    if { $first_root ne $main_root || $last_root ne $main_root } {
      fail "chain $chain's top segment runs from [$first getName] ($first_root) to [$last getName] ($last_root), not from and to the $main_root tree"
    } elseif { [string match *stage1* [$last getName]] } {
      fail "chain $chain leaves the top on the synchronizer stage [$last getName]"
    } else {
      # Require a lockup latch after each run of flops on another tree.
      set previous_root $main_root
      set bad ""
      foreach inst $segment {
        if { [$inst findITerm SCD] eq "NULL" } {
          set previous_root $main_root
          continue
        }
        set root [clock_root [$inst findITerm CLK]]
        if { $previous_root ne $main_root && $root eq $main_root } {
          set bad [$inst getName]
        }
        set previous_root $root
      }
      if { $bad ne "" } {
        fail "chain $chain enters the $main_root tree at $bad with no lockup latch"
      } else {
        pass "chain $chain: u_chan0 to u_chan3, then [llength $flops] top flops, ends at scan_out\[$chain\]"
      }
    }
  }
  incr chain
}
if { $chain != 4 } {
  fail "found $chain scan chains, not 4"
}
set loose 0
dict for {name stitched} $scan_flops {
  if { !$stitched } {
    incr loose
  }
}
if { $loose } {
  fail "$loose top scan flops are in no chain"
}

if { $failures } {
  puts "TOP FLOORPLAN CHECK FAILED: $failures findings"
  exit 1
}
puts "TOP FLOORPLAN CHECK PASSED"
exit 0
