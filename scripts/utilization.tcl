# Utilization and channel check

set failures 0
set rows {}
set target_utilization 53.0
set utilization_tolerance 2.0
if { [info exists ::env(UTILIZATION_TOLERANCE)] } {
  set utilization_tolerance $::env(UTILIZATION_TOLERANCE)
}
set channel_limit 40.0
if { [info exists ::env(CHANNEL_LIMIT)] } {
  set channel_limit $::env(CHANNEL_LIMIT)
}
if { ![string is double -strict $utilization_tolerance] || ![string is double -strict $channel_limit] } {
  puts "FAIL UTILIZATION_TOLERANCE and CHANNEL_LIMIT must be numbers"
  exit 1
}

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc row { level stage figure measured limit result } {
  global rows
  lappend rows [list $level $stage $figure $measured $limit $result]
}

# Record a utilization against the target at placement, or as reported
proc utilization_row { level stage figure value } {
  global target_utilization utilization_tolerance
  set measured [format %.1f%% $value]
  if { $stage ne "placement" } {
    row $level $stage $figure $measured "reported" -
  } elseif { abs($value - $target_utilization) > $utilization_tolerance } {
    fail "$level $figure at placement is $measured, not $target_utilization +/- $utilization_tolerance%"
    row $level $stage $figure $measured "$target_utilization +/- $utilization_tolerance%" FAIL
  } else {
    row $level $stage $figure $measured "$target_utilization +/- $utilization_tolerance%" pass
  }
}

# Record a channel width against the limit
proc channel_row { level stage figure width } {
  global channel_limit
  set measured [format "%.2f um" $width]
  if { $width < 0.0 || $width > $channel_limit } {
    fail "$level $figure is $measured at $stage, outside 0 to $channel_limit um"
    row $level $stage $figure $measured "$channel_limit um" FAIL
  } else {
    row $level $stage $figure $measured "$channel_limit um" pass
  }
}

# Read one database
# read_db holds one database a session, so each stage is read into a
# database object of its own.
proc read_block { stage variable } {
  if { ![info exists ::env($variable)] } {
    fail "set $variable to the $stage database"
    return ""
  }
  set path $::env($variable)
  if { ![file readable $path] } {
    fail "cannot read the $stage database $path"
    return ""
  }
  puts "Reading $path"
  set database [odb::dbDatabase_create]
  if { [catch { odb::read_db $database $path } message] } {
    fail "cannot read $path: $message"
    return ""
  }
  set chip [$database getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    fail "$path holds no design"
    return ""
  }
  return [$chip getBlock]
}

# Measure one level at one stage
proc measure { block stage } {
  set level [$block getName]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  puts "Measuring $level at $stage: core [format %.2f [expr { double([$core dx]) / $dbu }]] x\
    [format %.2f [expr { double([$core dy]) / $dbu }]] um"

  # Sort the instances
  set cells {}
  set macros {}
  set partitions {}
  set scan_flops 0
  set repair_cells 0
  set placer_buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] } {
      continue
    }
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      fail "[$inst getName] is not placed in the $stage database"
      continue
    }
    if { [$master getName] eq "chan_cal" } {
      lappend partitions $inst
    } elseif { [$master isBlock] } {
      lappend macros $inst
    } else {
      lappend cells $inst
      if { [$inst findITerm SCD] ne "NULL" } {
        incr scan_flops
      }
      if { [regexp {^(hold|clkbuf_|clkload)} [$inst getName]] } {
        incr repair_cells
      }
      if { [regexp {^place\d+$} [$inst getName]] } {
        lappend placer_buffers $inst
      }
    }
  }

  # Require the scan netlist before the tree and repairs
  if { $stage eq "placement" } {
    if { !$scan_flops } {
      fail "the placed $level holds no scan flops, so it is not the scan netlist"
    }
    if { $repair_cells } {
      fail "the placed $level holds $repair_cells clock-tree or hold cells, so it is not taken before the tree"
    }
  }

  set cell_area 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set cell_area [expr { $cell_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu }]
  }

  # Timing-driven global placement buffers nets (placeNNN) as the placement
  # repair used to after it. The utilization at placement is judged on the
  # netlist without them, as at the RTL freeze, and reported with them.
  set placer_area 0.0
  set placer_band_area 0.0
  foreach inst $placer_buffers {
    set box [$inst getBBox]
    set placer_area [expr { $placer_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu }]
  }
  if { $stage ne "placement" } {
    set placer_buffers {}
    set placer_area 0.0
  }
  set placer_names [dict create]
  foreach inst $placer_buffers {
    dict set placer_names [$inst getName] 1
  }
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr { $macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu }]
  }
  puts [format "  %d cells, %.0f um2; %d macros, %.0f um2; %d scan flops; %d placement buffers, %.0f um2" \
    [llength $cells] $cell_area [llength $macros] $macro_area $scan_flops [llength $placer_buffers] $placer_area]
  set result [dict create level $level core_area $core_area cell_area $cell_area \
    core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

  # Measure a partition
  if { $level eq "chan_cal" } {
    utilization_row $level $stage utilization [expr { 100.0 * ($cell_area - $placer_area + $macro_area) / $core_area }]
    if { $stage eq "placement" } {
      row $level $stage "with placement buffers" \
        [format %.1f%% [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]] "reported" -
    }
    return $result
  }
  if { $level ne "batur_cal" } {
    fail "$level is neither chan_cal nor batur_cal"
    return $result
  }

  # Find the partition stack
  set boxes [dict create]
  foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] getName] ne "chan_cal" } {
      fail "the $stage top has no partition $name"
      return $result
    }
    dict set boxes $name [$inst getBBox]
  }
  if { [llength $partitions] != 4 } {
    fail "the $stage top holds [llength $partitions] partitions, not 4"
  }

  # Measure the band
  set band_bottom [[dict get $boxes u_chan1] yMax]
  set band_top [[dict get $boxes u_chan2] yMin]
  set band_area [expr { double([$core dx]) * ($band_top - $band_bottom) / $dbu / $dbu }]
  set band_cells 0.0
  set band_count 0
  foreach inst $cells {
    set box [$inst getBBox]
    set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $middle >= $band_bottom && $middle <= $band_top } {
      set area [expr { double([$box getDX]) * [$box getDY] / $dbu / $dbu }]
      if { [dict exists $placer_names [$inst getName]] } {
        set placer_band_area [expr { $placer_band_area + $area }]
      } else {
        set band_cells [expr { $band_cells + $area }]
        incr band_count
      }
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$box yMin] < $band_bottom || [$box yMax] > $band_top } {
      fail "[$inst getName] lies outside the band at $stage"
    }
  }
  if { $band_area <= 0.0 } {
    fail "u_chan2 does not lie above u_chan1 at $stage"
    return $result
  }
  puts [format "  band %.2f um high: %d cells, %.0f um2, and %.0f um2 of macros" \
    [expr { double($band_top - $band_bottom) / $dbu }] $band_count $band_cells $macro_area]
  utilization_row $level $stage "band utilization" [expr { 100.0 * ($band_cells + $macro_area) / $band_area }]
  if { $stage eq "placement" } {
    row $level $stage "with placement buffers" \
      [format %.1f%% [expr { 100.0 * ($band_cells + $placer_band_area + $macro_area) / $band_area }]] "reported" -
  }

  # Measure the die
  set partition_area 0.0
  foreach inst $partitions {
    set box [$inst getBBox]
    set partition_area [expr { $partition_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu }]
  }
  set die_utilization [expr { 100.0 * ($cell_area + $macro_area + $partition_area) / $core_area }]
  row $level $stage "die utilization" [format %.1f%% $die_utilization] "reported" -

  # Measure the channels and margins
  set west 0
  set east 0
  foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
    set box [dict get $boxes $name]
    set west [expr { max($west, [$box xMin] - [$die xMin]) }]
    set east [expr { max($east, [$die xMax] - [$box xMax]) }]
  }
  foreach {lower upper} {u_chan0 u_chan1 u_chan2 u_chan3} {
    channel_row $level $stage "channel $lower to $upper" \
      [expr { double([[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]) / $dbu }]
  }
  channel_row $level $stage "west channel" [expr { double($west) / $dbu }]
  channel_row $level $stage "east channel" [expr { double($east) / $dbu }]
  channel_row $level $stage "south margin" [expr { double([[dict get $boxes u_chan0] yMin] - [$die yMin]) / $dbu }]
  channel_row $level $stage "north margin" [expr { double([$die yMax] - [[dict get $boxes u_chan3] yMax]) / $dbu }]
  return $result
}

# Measure at global placement
set placed [read_block placement CHECK_PLACED_ODB]
if { $placed ne "" } {
  set placed_figures [measure $placed placement]
}

# Measure the final layout
set final [read_block final CHECK_FINAL_ODB]
if { $final ne "" } {
  set final_figures [measure $final final]
}

# Compare the two stages
if { [info exists placed_figures] && [info exists final_figures] } {
  set level [dict get $placed_figures level]
  if { [dict get $final_figures level] ne $level } {
    fail "the databases hold $level and [dict get $final_figures level]"
  } elseif { [dict get $final_figures core] ne [dict get $placed_figures core] } {
    fail "the placed and final $level have different cores, so they come from different floorplans"
  } else {
    set growth [expr { 100.0 * ([dict get $final_figures cell_area] / [dict get $placed_figures cell_area] - 1.0) }]
    row $level final "cell area over placement" [format %+.1f%% $growth] "reported" -
  }
}

# Print the table
if { [llength $rows] } {
  puts ""
  puts [format "%-10s %-10s %-26s %-11s %-14s %s" level stage figure measured limit result]
  foreach entry $rows {
    puts [format "%-10s %-10s %-26s %-11s %-14s %s" {*}$entry]
  }
  puts ""
}

if { $failures } {
  puts "UTILIZATION CHECK FAILED: $failures findings"
  exit 1
}
puts "UTILIZATION CHECK PASSED"
exit 0
