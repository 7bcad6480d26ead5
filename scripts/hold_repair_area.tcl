# Hold-repair area by cause

set limit_percent 8.0
if { [info exists ::env(HOLD_LIMIT_PERCENT)] } {
  set limit_percent $::env(HOLD_LIMIT_PERCENT)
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
# launched from the capture clock's tree), or other logic.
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
    if { [[$load getMTerm] getName] in {SCD SCE} || [string match *dllrq* [[[$load getInst] getMaster] getName]] } {
      return "scan"
    }
  }

  # Walk back through the hold chain to the register that launches it.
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
      if { [string match *dclk* [clock_root $driver]] } {
        return "DCLK transfer"
      }
      break
    }
    set cell $driver
  }
  return "other"
}

set cell_area 0.0
set by_cause [dict create "DCLK transfer" 0.0 "SRAM pins" 0.0 scan 0.0 other 0.0]
set counts [dict create "DCLK transfer" 0 "SRAM pins" 0 scan 0 other 0]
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

set total 0.0
dict for {reason value} $by_cause {
  set total [expr { $total + $value }]
  puts [format "%-14s %5d cells %9.1f um2 %5.2f%%" $reason [dict get $counts $reason] $value \
    [expr { 100.0 * $value / $cell_area }]]
}
set percent [expr { 100.0 * $total / $cell_area }]
puts [format "hold repair    %9.1f um2 of %.1f um2 standard-cell area, %.2f%%" $total $cell_area $percent]
if { $percent > $limit_percent } {
  puts "FAIL hold repair is [format %.2f $percent]% of the cell area, over $limit_percent%"
  exit 1
}
puts "HOLD REPAIR AREA PASSED"
exit 0
