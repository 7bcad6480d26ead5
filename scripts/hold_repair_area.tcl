# Hold-repair area by cause

set limit_percent 8.0
if { [info exists ::env(HOLD_LIMIT_PERCENT)] } {
  set limit_percent $::env(HOLD_LIMIT_PERCENT)
}
if { ![string is double -strict $limit_percent] } {
  puts "FAIL HOLD_LIMIT_PERCENT is not a number: $limit_percent"
  exit 1
}

if { ![info exists ::env(CHECK_ODB)] } {
  puts "FAIL set CHECK_ODB to the routed database"
  exit 1
}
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

proc area { inst } {
  set master [$inst getMaster]
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

proc is_hold_cell { inst } {
  return [string match hold* [$inst getName]]
}

# Name the clock root behind a register by walking its clock net back
# through buffers, inverters and clock gates to the clock mux or port.
proc clock_root { inst } {
  set pin [$inst findITerm CLK]
  if { $pin eq "NULL" } {
    return ""
  }
  set net [$pin getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 100 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set source [$driver getInst]
    if { [string match sg13g2_mux2* [[$source getMaster] getName]] } {
      return [$source getName]
    }
    set input [$source findITerm A]
    if { $input eq "NULL" } {
      set input [$source findITerm CLK]
    }
    if { $input eq "NULL" } {
      return [$source getName]
    }
    set net [$input getNet]
  }
  return ""
}

# Sort each hold cell by the register and memory pins that it delays,
# through any logic: memory pins, scan data, the DCLK transfer (data
# launched from the capture clock's tree), the CLK_RING tree at either end,
# or other logic.
proc cause { inst } {
  set endpoints {}
  set queue [list $inst]
  set seen {}
  while { [llength $queue] } {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$cell getName]] } {
      continue
    }
    dict set seen [$cell getName] 1
    foreach output [$cell getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if { [$load isOutputSignal] } {
          continue
        }
        set next [$load getInst]
        if { [[$next getMaster] isBlock] || [$next findITerm CLK] ne "NULL" || [$next findITerm GATE_N] ne "NULL" } {
          lappend endpoints $load
        } else {
          lappend queue $next
        }
      }
    }
  }
  foreach load $endpoints {
    if { [string match RM_IHPSG13_* [[[$load getInst] getMaster] getName]] } {
      return "SRAM pins"
    }
  }
  foreach load $endpoints {
    set pin [[$load getMTerm] getName]
    set master [[$load getInst] getMaster]
    if { $pin in {SCD SCE} || [string match *dllrq* [$master getName]] } {
      return "scan"
    }
    if { [$master isBlock] && [regexp {^scan_(in|en|mode)} $pin] } {
      return "scan"
    }
  }

  # Walk back through the hold chain to the register that launches it.
  set launch_root ""
  set cell $inst
  for { set depth 0 } { $depth < 50 } { incr depth } {
    set input [$cell findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      break
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    if { [$driver findITerm CLK] ne "NULL" } {
      set launch_root [clock_root $driver]
      break
    }
    set cell $driver
  }
  if { [string match *dclk* $launch_root] } {
    return "DCLK transfer"
  }
  if { [string match *clk_ring* $launch_root] } {
    return "CLK_RING"
  }
  foreach load $endpoints {
    if { [string match *clk_ring* [clock_root [$load getInst]]] } {
      return "CLK_RING"
    }
  }
  return "other"
}

# Find the level
# A hardened partition is any block that is not a kit memory. At the top the
# partitions are abstracts, so only the top's own cells are counted.
set partitions 0
set repair_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && ![string match RM_IHPSG13_* [$master getName]] } {
    incr partitions
  }
  if { [regexp {^(hold|clkbuf_|clkload)} [$inst getName]] } {
    incr repair_cells
  }
}
if { $partitions } {
  puts "Level [$block getName]: the top's own cells, $partitions partitions left out"
  set causes {"DCLK transfer" "SRAM pins" scan CLK_RING other}
  set area_name "standard-cell area of the top's own logic"
} else {
  puts "Level [$block getName]: a partition"
  set causes {"DCLK transfer" "SRAM pins" scan other}
  set area_name "standard-cell area"
}

# Require a database after the tree and hold repair
if { !$repair_cells } {
  puts "FAIL [$block getName] holds no clock tree and no hold cells, so hold has not been repaired on it"
  exit 1
}

# Sum the cell area and the hold cells by cause
set cell_area 0.0
set by_cause [dict create]
set counts [dict create]
foreach reason $causes {
  dict set by_cause $reason 0.0
  dict set counts $reason 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  set cell_area [expr { $cell_area + [area $inst] }]
  if { [is_hold_cell $inst] } {
    set reason [cause $inst]
    dict set by_cause $reason [expr { [dict get $by_cause $reason] + [area $inst] }]
    dict incr counts $reason
  }
}

if { $cell_area <= 0.0 } {
  puts "FAIL [$block getName] holds no standard cells"
  exit 1
}

# Report against the limit
set total 0.0
dict for {reason value} $by_cause {
  set total [expr { $total + $value }]
  puts [format "%-14s %5d cells %9.1f um2 %5.2f%%" $reason [dict get $counts $reason] $value \
    [expr { 100.0 * $value / $cell_area }]]
}
set percent [expr { 100.0 * $total / $cell_area }]
puts [format "hold repair    %9.1f um2 of %.1f um2 %s, %.2f%%" $total $cell_area $area_name $percent]
if { $percent > $limit_percent } {
  puts "FAIL hold repair is [format %.2f $percent]% of $area_name, over $limit_percent%"
  exit 1
}
puts "HOLD REPAIR AREA PASSED"
exit 0
