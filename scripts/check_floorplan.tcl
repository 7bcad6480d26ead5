# Partition floorplan and scan check

set failures 0
set target_utilization 53.0
set utilization_tolerance 2.0
set keep_out 10.0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass { message } {
  puts "pass $message"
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
foreach name {DIE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![dict exists $settings $name] } {
    puts "FAIL the flow's settings lack $name"
    exit 1
  }
}

# Check the settings
# The outline is frozen with the RTL; the settings and the placed die must
# both give it.
set die_setting [regexp -all -inline {\S+} [dict get $settings DIE_AREA]]
set frozen_setting {0 0 1807.405 605.075}
if { $die_setting ne $frozen_setting } {
  fail "DIE_AREA is '[dict get $settings DIE_AREA]', not the frozen '$frozen_setting'"
} else {
  pass "DIE_AREA $die_setting"
}
if { [dict get $settings MAX_ROUTING_LAYER] ne "Metal5" } {
  fail "signals may reach [dict get $settings MAX_ROUTING_LAYER], above Metal5"
} else {
  pass "signals routed up to Metal5"
}

# Read the placed partition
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
proc um { value } {
  return [ord::dbu_to_microns $value]
}

# Check the outline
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

# Check the utilization at global placement
set cell_area 0.0
set placer_area 0.0
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  # Timing-driven global placement buffers nets (placeNNN), as the placement
  # repair used to after it; utilization is judged without them, as at the
  # RTL freeze, and reported with them.
  if { [regexp {^place\d+$} [$inst getName]] } {
    set placer_area [expr { $placer_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    continue
  }
  if { [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED" } {
    fail "[$inst getName] is not placed"
    continue
  }
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    lappend memories $inst
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set placed_utilization [expr { 100.0 * $cell_area / $core_area }]
if { abs($placed_utilization - $target_utilization) > $utilization_tolerance } {
  fail "utilization at placement is [format %.1f $placed_utilization]%, not $target_utilization%"
} else {
  pass "utilization at placement [format %.1f $placed_utilization]%"
}
puts "utilization at placement with [format %.0f $placer_area] um2 of placement buffers:\
  [format %.1f [expr { 100.0 * ($cell_area + $placer_area) / $core_area }]]%"

# Check the bin memories
if { [llength $memories] != 2 } {
  fail "found [llength $memories] bin memories, not 2"
}
set memory_bottoms {}
foreach inst $memories {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getOrient] ne "MX" } {
    fail "$name is [$inst getOrient], so its pins do not face the logic"
  }
  if { [$box yMin] != [$core yMin] } {
    fail "$name is not on the south edge of the core"
  }
  lappend memory_bottoms [$box yMin]

  # Require a blockage over the memory and its keep-out; detailed placement
  # then keeps every cell out of it.
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$area xMin] <= [$box xMin] - [ord::microns_to_dbu $keep_out] || [$area xMin] <= [$core xMin] } {
      if { [$area xMax] >= [$box xMax] + [ord::microns_to_dbu $keep_out] || [$area xMax] >= [$core xMax] } {
        if { [$area yMax] >= [$box yMax] + [ord::microns_to_dbu $keep_out] && [$area yMin] <= [$box yMin] } {
          set covered 1
        }
      }
    }
  }
  if { !$covered } {
    fail "$name has no $keep_out um keep-out"
  }

  pass "$name [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
}
if { [llength [lsort -unique $memory_bottoms]] > 1 } {
  fail "the bin memories are not side by side"
}

# Check the pin sides and layers
set edges [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { ![llength $pins] } {
    fail "port $name has no pin"
    continue
  }
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { $layer ni {Metal2 Metal3 Metal4 Metal5} } {
    fail "port $name is on $layer"
  }
  if { [$box xMin] <= [$die xMin] } {
    set edge west
  } elseif { [$box xMax] >= [$die xMax] } {
    set edge east
  } elseif { [$box yMax] >= [$die yMax] } {
    set edge north
  } else {
    set edge south
  }
  if { [regexp {^(code_a|code_b)\[|^DCLK$} $name] } {
    set wanted west
  } elseif { [regexp {^word\[|^ovr$} $name] } {
    set wanted east
  } else {
    set wanted north
  }
  dict incr edges $edge
  if { $edge ne $wanted } {
    fail "port $name is on the $edge edge, not the $wanted edge"
  }
}
pass "ports by edge: $edges"

# Trace each scan chain from scan_in to scan_out
proc next_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    dict set scan_flops [$inst getName] 0
  }
}
set chain 0
while { [set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL" } {
  set net [$port getNet]
  set length 0
  set last ""
  set ended 0
  while { $net ne "NULL" && $length < 100000 } {
    if { [$block findBTerm "scan_out\[$chain\]"] ne "NULL" && [[$block findBTerm "scan_out\[$chain\]"] getNet] eq $net } {
      set ended 1
      break
    }
    set step ""
    set rank 4
    foreach load [next_loads $net] {
      set pin [[$load getMTerm] getName]
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if { $pin eq "SCD" } {
        set this 1
      } elseif { $pin eq "D" && [string match *dllrq* $master] } {
        set this 2
      } elseif { $pin eq "A" && [string match scan*_buffer* [$inst getName]] } {
        set this 3
      } else {
        continue
      }
      if { $this < $rank } {
        set rank $this
        set step $inst
      }
    }
    if { $step eq "" } {
      break
    }
    if { [dict exists $scan_flops [$step getName]] } {
      if { [dict get $scan_flops [$step getName]] } {
        fail "[$step getName] is in two chains"
        break
      }
      dict set scan_flops [$step getName] 1
      set last [$step getName]
      incr length
    }
    set output [$step findITerm Q]
    if { $output eq "NULL" } {
      set output [$step findITerm X]
    }
    set net [$output getNet]
  }
  if { !$ended } {
    fail "chain $chain stops after $length flops without reaching scan_out\[$chain\]"
  } elseif { [string match *stage1* $last] } {
    fail "chain $chain ends on the synchronizer stage $last"
  } else {
    pass "chain $chain: $length flops, ends on $last"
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
  fail "$loose scan flops are in no chain"
}

# Check that no signal wire lies above Metal5
set high 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { [$shape isVia] } {
      continue
    }
    if { [[$shape getTechLayer] getRoutingLevel] > 5 } {
      incr high
    }
  }
}
if { $high } {
  fail "$high signal wire shapes lie above Metal5"
}

if { $failures } {
  puts "FLOORPLAN CHECK FAILED: $failures findings"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
