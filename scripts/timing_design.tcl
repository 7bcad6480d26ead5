# Timing session setup

proc fail { message } {
  puts "FAIL $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "set $name"
  }
  return $::env($name)
}

# Read one file, failing on a missing file or an error
proc read_input { command path args } {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
  puts "Reading $path"
  if { [catch { $command {*}$args $path } message] } {
    fail "$command $path: $message"
  }
}

set level [setting TIMING_LEVEL]
set corner [setting TIMING_CORNER]
set mode [setting TIMING_MODE]
set output [file normalize [setting TIMING_OUT]]
file mkdir $output
set repository [file normalize [file join [file dirname [info script]] ..]]
set start_time [clock seconds]
puts "Session $level $mode $corner"

# Name the corner's views
# The kit has no SRAM view at -40 C; its -55 C fast view stands in.
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
    set role slow
  }
  typ {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
    set role typical
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
    set role fast
  }
  default {
    fail "unknown corner $corner, use slow, typ or fast"
  }
}
if { $mode ni {func shift} } {
  fail "unknown mode $mode, use func or shift"
}
if { $level ni {chan_cal batur_cal} } {
  fail "unknown level $level, use chan_cal or batur_cal"
}

# Read the cell and SRAM views
read_input read_liberty [setting FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_input read_liberty [setting PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Read the netlists and link the level
foreach netlist [setting TIMING_NETLISTS] {
  read_input read_verilog $netlist
}
puts "Linking $level"
if { [catch { link_design -no_black_boxes $level } linked] || !$linked } {
  fail "cannot link $level from [setting TIMING_NETLISTS]"
}

# Find the partition instances
set partitions {}
if { $level eq "batur_cal" } {
  foreach instance [get_cells *] {
    if { [get_property $instance ref_name] ne "chan_cal" } {
      continue
    }
    set partition [get_full_name $instance]
    if { ![llength [get_cells -quiet $partition/*]] } {
      fail "$partition holds no cells: the partition netlist is missing or empty"
    }
    lappend partitions $partition
  }
  set partitions [lsort $partitions]
  if { ![llength $partitions] } {
    fail "batur_cal holds no chan_cal instance"
  }
  puts "Partitions: $partitions"
}
puts "Instances: [llength [get_cells -hierarchical *]]"

# Read the parasitics of the level, then of each partition under its instance
# The final netlist leaves out the antenna diodes that the layout and its SPEF
# hold, so only their pin load is lost. A diode name that the netlist lacks is
# counted; any other missing name fails the session.
proc read_parasitics {} {
  set spef_files [list [setting TIMING_SPEF] {}]
  foreach partition $::partitions {
    lappend spef_files [setting TIMING_PARTITION_SPEF] [list -path $partition]
  }
  set diodes 0
  foreach {spef arguments} $spef_files {
    if { ![file readable $spef] } {
      fail "cannot read $spef"
    }
    puts "Reading $spef $arguments"
    sta::redirect_string_begin
    set failed [catch { read_spef {*}$arguments $spef } message]
    set text [sta::redirect_string_end]
    if { $failed } {
      puts $text
      fail "read_spef $spef: $message"
    }
    foreach line [split [string trim $text] \n] {
      if { $line eq "" } {
        continue
      }
      if { [regexp {(instance|net) ANTENNA_\d+(:\S+)? not found} $line] } {
        incr diodes
        continue
      }
      puts $line
      fail "read_spef $spef gave an unexpected message"
    }
  }
  return $diodes
}
puts "Reading parasitics"
set diode_messages [read_parasitics]

# Tell the constraints the mode, the corner and that the tree is built
foreach {name value} [list SIGNOFF_CORNER $cell_corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# Read the constraints from the repository's root
set constraints $repository/constraints/${level}_$mode.sdc
if { ![file readable $constraints] } {
  fail "cannot read $constraints"
}
puts "Reading $constraints"
set session_directory [pwd]
cd $repository
sta::redirect_string_begin
set failed [catch { source $constraints } message]
set constraint_messages [string trim [sta::redirect_string_end]]
cd $session_directory
if { $constraint_messages ne "" } {
  puts $constraint_messages
}
if { $failed } {
  fail "$constraints: $message"
}
set constraint_warnings [regexp -all -line {^Warning} $constraint_messages]

# Propagate every clock and time with on-chip variation
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, because a net model reduced for an arrival query
# inside the constraints keeps the port load that it saw then.
puts "Reading parasitics again after the constraints"
read_parasitics

# Check the annotation
# A driver with no load, such as a spare SRAM output or a clock-tree load
# cell, has no extracted net and is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $output/annotation.rpt w]
puts -nonewline $report $annotation
close $report
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
  || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  puts $annotation
  fail "cannot parse report_parasitic_annotation"
}
set floating 0
set bare {}
set partly {}
set listing ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { [string match "Found * partially*" $line] } {
    set listing partial
  } elseif { [string match "Found * unannotated*" $line] } {
    set listing unannotated
  } elseif { $name eq "" } {
    continue
  } elseif { $listing eq "partial" && [string match "  *" $line] } {
    lset partly end "[lindex $partly end], load $name"
  } elseif { $listing eq "partial" } {
    lappend partly $name
  } elseif { [string match "  *" $line] } {
    continue
  } elseif { $listing eq "unannotated" } {
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } {
      fail "cannot find unannotated driver $name"
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while { [$edges has_next] } {
        if { [[$edges next] role] eq "wire" } {
          incr loads
        }
      }
      $edges finish
    }
    if { $loads } {
      lappend bare $name
    } else {
      incr floating
    }
  }
}
if { $floating + [llength $bare] != $unannotated || [llength $partly] != $partial } {
  fail "cannot match the drivers that report_parasitic_annotation lists with its counts"
}
puts "Parasitics: $unannotated unannotated drivers, $floating of them without load;\
  $partial partially annotated; $diode_messages SPEF messages on antenna diodes absent from the netlist"
if { [llength $bare] || $partial } {
  foreach name [lrange $bare 0 19] {
    puts "  unannotated: $name"
  }
  foreach name [lrange $partly 0 19] {
    puts "  partially annotated: $name"
  }
  fail "[llength $bare] loaded nets unannotated, $partial partially annotated"
}
puts "Loaded in [expr { [clock seconds] - $start_time }] s"
