# Clock insertion and skew of one corner and mode

source [file join [file dirname [info script]] timing_design.tcl]

# Read a limit, which the environment can tighten for a test
proc limit { name default } {
  if { ![info exists ::env($name)] } {
    return $default
  }
  if { ![string is double -strict $::env($name)] } {
    fail "$name is not a number: $::env($name)"
  }
  puts "Limit $name set to $::env($name) ns"
  return $::env($name)
}

# Set the specification's limits
set clk_s_insertion_limit [limit CLK_S_INSERTION_LIMIT_NS 5.1]
set clk_s_partition_skew_limit [limit CLK_S_PARTITION_SKEW_LIMIT_NS 0.5]
set clk_s_block_skew_limit [limit CLK_S_BLOCK_SKEW_LIMIT_NS 0.8]
set dclk_insertion_limit [limit DCLK_INSERTION_LIMIT_NS 1.2]
set dclk_skew_limit [limit DCLK_SKEW_LIMIT_NS 0.5]

set failures 0
set checks [open $output/checks.tsv w]
puts $checks "check\tfigure_ns\tlimit_ns\tverdict"

# Print and record one limit check
proc judge { check figure limit { detail "" } } {
  if { $figure <= $limit } {
    set verdict PASS
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts [format "%s %s %.3f ns, limit %.3f ns%s" $verdict $check $figure $limit $detail]
  puts $::checks [format "%s\t%.6f\t%.3f\t%s" $check $figure $limit $verdict]
}

# Find the clock edge that launches or captures at a register or SRAM pin
proc active_edge { pin } {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach roles {{"Reg Clk to Q" "Latch En to Q"} {setup}} {
    set edges [$vertex out_edge_iterator]
    while { $found eq "" && [$edges has_next] } {
      set edge [$edges next]
      if { [$edge role] in $roles } {
        set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
    if { $found ne "" } {
      break
    }
  }
  return $found
}

# Measure each propagated clock's early and late latency at a pin, in ns
proc latencies { pin edge } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] } {
        continue
      }
      set source_edge [expr { $mark eq "^" ? "rise" : "fall" }]
      set latency [expr { ([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9 }]
      if { [dict exists $found $clock $side] } {
        set latency [tcl::mathfunc::$side $latency [dict get $found $clock $side]]
      }
      dict set found $clock $side $latency
    }
    $paths finish
  }
  return $found
}

# Name the partition or the top that holds a pin
proc group_of { name } {
  if { $::level eq "chan_cal" } {
    return chan_cal
  }
  set head [lindex [split $name /] 0]
  if { $head in $::partitions } {
    return $head
  }
  return top
}

# Time the clock network
puts "Timing the clock trees"
sta::worst_slack_cmd max

# Collect every register and SRAM clock pin with its clocks
# A sink's arrival is taken midway between early and late, where the
# derates cancel.
set sinks [open $output/sinks.tsv w]
puts $sinks "clock\tgroup\tpin\tearly_ns\tlate_ns"
array set arrivals {}
set latency {}
set register_pins 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  incr register_pins
  set edge [active_edge $pin]
  set name [get_full_name $pin]
  set clocked [expr { $edge eq "" ? {} : [latencies $pin $edge] }]
  if { ![dict size $clocked] } {
    incr unclocked
  }
  dict for {clock sides} $clocked {
    if { ![dict exists $sides min] || ![dict exists $sides max] } {
      fail "$clock at $name has no early or no late arrival"
    }
    set early [dict get $sides min]
    set late [dict get $sides max]
    set group [group_of $name]
    lappend arrivals($clock,$group) [expr { ($early + $late) / 2.0 }]
    lappend arrivals($clock,all) [expr { ($early + $late) / 2.0 }]
    dict set latency $name $clock [expr { ($early + $late) / 2.0 }]
    puts $sinks [format "%s\t%s\t%s\t%.6f\t%.6f" $clock $group $name $early $late]
  }
}
close $sinks
puts "Register and SRAM clock pins: $register_pins, $unclocked of them reached by no propagated clock"

# Summarize each clock by group
set table [open $output/clocks.tsv w]
puts $table "clock\tgroup\tsinks\tinsertion_min_ns\tinsertion_max_ns\tinsertion_mean_ns\tskew_ns"
puts [format "%-9s %-9s %6s %8s %8s %8s %8s" clock group sinks min max mean skew]
proc summary { clock group } {
  set values $::arrivals($clock,$group)
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [llength $values] $low $high $mean [expr { $high - $low }]]
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
  if { ![info exists arrivals($clock,all)] } {
    puts "FAIL $clock reaches no register or SRAM clock pin"
    incr failures
    continue
  }
  foreach group [lsort [concat all $level $partitions top]] {
    if { ![info exists arrivals($clock,$group)] || ($group eq "all" && $level eq "chan_cal") } {
      continue
    }
    lassign [summary $clock $group] count low high mean skew
    set summaries($clock,$group) [list $count $low $high $mean $skew]
    puts [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $group $count $low $high $mean $skew]
    puts $table [format "%s\t%s\t%d\t%.6f\t%.6f\t%.6f\t%.6f" $clock $group $count $low $high $mean $skew]
  }
}
close $table

# Check the clocks against the limits
# At the partition level, insertion counts from the partition's pins.
set origin [expr { $level eq "chan_cal" ? " (from the partition's pins)" : "" }]
set measured_groups [expr { $level eq "chan_cal" ? "chan_cal" : [concat $partitions top] }]
foreach clock [lsort $clocks] {
  if { ![info exists arrivals($clock,all)] } {
    continue
  }
  if { $clock eq "CLK_S" } {
    set whole [expr { $level eq "chan_cal" ? "chan_cal" : "all" }]
    lassign $summaries($clock,$whole) count low high mean block_skew
    judge "CLK_S insertion" $high $clk_s_insertion_limit ", mean [format %.3f $mean] ns over $count sinks$origin"
    if { $level eq "chan_cal" } {
      judge "CLK_S skew in chan_cal" $block_skew $clk_s_partition_skew_limit
    }
    foreach group $partitions {
      if { ![info exists summaries($clock,$group)] } {
        puts "FAIL CLK_S reaches no register or SRAM clock pin in $group"
        incr failures
        continue
      }
      lassign $summaries($clock,$group) count low high mean skew
      judge "CLK_S skew in $group" $skew $clk_s_partition_skew_limit
    }
    if { $level eq "batur_cal" } {
      judge "CLK_S skew across batur_cal" $block_skew $clk_s_block_skew_limit
    }
  } elseif { [string match DCLK* $clock] } {
    foreach group $measured_groups {
      if { ![info exists summaries($clock,$group)] } {
        continue
      }
      lassign $summaries($clock,$group) count low high mean skew
      judge "$clock insertion in $group" $high $dclk_insertion_limit ", mean [format %.3f $mean] ns over $count sinks$origin"
      judge "$clock skew in $group" $skew $dclk_skew_limit
    }
  } else {
    lassign $summaries($clock,[expr { $level eq "chan_cal" ? "chan_cal" : "all" }]) count low high mean skew
    puts [format "INFO %s insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns over %d sinks; the specification sets no limit" \
      $clock $low $high $mean $skew $count]
  }
}

# Check L_S - L_D at the transfer registers
# The DCLK transfer window is the range of L_S - L_D over which the transfer
# meets setup and hold. It is found from each transfer register's own slacks,
# so it holds the falling-edge spread, clock-to-output, path and checks.
if { $mode eq "func" } {
  set transfers [open $output/transfer.tsv w]
  puts $transfers "transfer_pin\tcapture_pin\tl_s_ns\tl_d_ns\tdifference_ns\tsetup_slack_ns\thold_slack_ns\tlow_ns\thigh_ns"
  foreach group $measured_groups {
    if { $group eq "top" } {
      continue
    }
    set prefix [expr { $level eq "chan_cal" ? "" : "$group/" }]
    set captures [get_pins -quiet "${prefix}u_capture.captured_a*/CLK ${prefix}u_capture.captured_b*/CLK"]
    set transfer_pins [get_pins -quiet "${prefix}u_capture.code_a*/D ${prefix}u_capture.code_b*/D"]
    if { ![llength $captures] || ![llength $transfer_pins] } {
      puts "FAIL transfer in $group: no capture or transfer registers found"
      incr failures
      continue
    }
    puts "Transfer in $group: [llength $captures] capture and [llength $transfer_pins] transfer registers"

    # Collect each transfer register's worst setup and hold path
    set slack {}
    foreach side {max min} {
      foreach end [find_timing_paths -path_delay $side -from $captures -to $transfer_pins \
          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        dict set slack $pin $side [expr { [$end slack] * 1e9 }]
        dict set slack $pin start [get_full_name [[get_property $end startpoint] instance]]
      }
    }
    set differences {}
    set lows {}
    set highs {}
    set outside 0
    set complete 1
    foreach transfer_pin $transfer_pins {
      set pin [get_full_name $transfer_pin]
      if { ![dict exists $slack $pin max] || ![dict exists $slack $pin min] } {
        puts "FAIL transfer in $group: no timed path from a capture register to $pin"
        incr failures
        set complete 0
        continue
      }
      set transfer_clock "[get_full_name [$transfer_pin instance]]/CLK"
      set capture_clock "[dict get $slack $pin start]/CLK"
      set dclk ""
      if { [dict exists $latency $capture_clock] } {
        foreach candidate [dict keys [dict get $latency $capture_clock]] {
          if { $candidate ne "CLK_S" } {
            set dclk $candidate
          }
        }
      }
      if { ![dict exists $latency $transfer_clock CLK_S] || $dclk eq "" } {
        puts "FAIL transfer in $group: no CLK_S arrival at $transfer_clock or no DCLK arrival at $capture_clock"
        incr failures
        set complete 0
        continue
      }
      set l_s [dict get $latency $transfer_clock CLK_S]
      set l_d [dict get $latency $capture_clock $dclk]
      set difference [expr { $l_s - $l_d }]
      set setup_slack [dict get $slack $pin max]
      set hold_slack [dict get $slack $pin min]
      set low [expr { $difference - $setup_slack }]
      set high [expr { $difference + $hold_slack }]
      if { $difference < $low || $difference > $high } {
        incr outside
      }
      lappend differences $difference
      lappend lows $low
      lappend highs $high
      puts $transfers [format "%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f\t%.6f\t%.6f\t%.6f" $pin $capture_clock \
        $l_s $l_d $difference $setup_slack $hold_slack $low $high]
    }
    if { !$complete || ![llength $differences] } {
      continue
    }
    set low [tcl::mathfunc::max {*}$lows]
    set high [tcl::mathfunc::min {*}$highs]
    set centre [expr { ($low + $high) / 2.0 }]
    set mean [expr { [tcl::mathop::+ {*}$differences] / [llength $differences] }]
    set verdict [expr { $outside ? "FAIL" : "PASS" }]
    if { $outside } {
      incr failures
    }
    puts [format "%s transfer in %s: L_S - L_D %.3f ns (%.3f to %.3f over %d registers), window %.3f to %.3f ns, centre %.3f ns, %d registers outside their own window" \
      $verdict $group $mean [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
      [llength $differences] $low $high $centre $outside]
    puts [format "  mean offset from the centre %+.3f ns, nearest window edge %.3f ns" \
      [expr { $mean - $centre }] [expr { min($mean - $low, $high - $mean) }]]
    puts $checks [format "transfer L_S - L_D in %s\t%.6f\t%.3f..%.3f\t%s" $group $mean $low $high $verdict]
  }
  close $transfers
}

close $checks
if { $failures } {
  puts "CLOCK REPORT FAILED $level $mode $corner, failed checks: $failures"
  exit 1
}
puts "CLOCK REPORT PASSED $level $mode $corner in [expr { [clock seconds] - $start_time }] s"
