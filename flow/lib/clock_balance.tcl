# CLK_S balance between the top's sink groups
#
# The tree builder balances each clock gate's branch against the free
# registers coarsely (run 12: the two gated branches of the gradient unit
# arrived 0.20 and 0.12 ns before the free registers at the slow corner),
# and it reaches each partition's CLK_S pin well before the top's registers
# once the partition's own insertion is counted. This step measures the
# window of arrivals of each group of CLK_S sinks: the top's free registers
# and tap stores, the registers behind each clock gate, and each
# partition's flops (its pin's arrival plus the view's earliest and latest
# clock-tree paths). It then puts a chain of buffers before the clock
# input of each gate and the CLK_S pin of each partition whose window lies
# outside the free registers' window, so that the middles of the two
# windows meet. The cells that the step placed after a chain's head are
# taken out and chosen again each time, so it runs at the tree stage on
# estimated wires and again after routing on extracted ones.
#
# Arrivals are the late ones of the slow corner; the SDC's late derate is
# taken out, so that a figure is the midpoint between early and late, as
# the project's clocks check reads it.

namespace eval clock_balance {
  variable root u_clk_s_mux.u_cell
  variable prefix clkbal_
  variable late_derate 1.05
  variable candidates {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  variable most_cells 5
  variable head_master sg13g2_buf_8
}

proc clock_balance::arrival { pin_name } {
  variable late_derate
  return [expr { [get_property [get_pins $pin_name] arrival_max_rise] / $late_derate }]
}

proc clock_balance::pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_balance::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin's net back through buffers, inverters and clock gates
# to the first other cell. Give that cell's name and the clock gate nearest
# the pin, if any.
proc clock_balance::trace { iterm } {
  set net [$iterm getNet]
  set gate ""
  for { set depth 0 } { $depth < 100 } { incr depth } {
    set source [driver $net]
    if { $source eq "" } {
      return [list "" $gate]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match {sg13g2_*lgcp*} $master] } {
      if { $gate eq "" } {
        set gate $inst
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $gate]
    }
  }
  return [list "" $gate]
}

# Read the view's earliest and latest clock-tree paths for CLK_S
proc clock_balance::view_tree { } {
  set view ""
  foreach lib $::env(ADDITIONAL_LIBS) {
    if { [string match *chan_cal_slow.lib $lib] } {
      set view $lib
    }
  }
  if { $view eq "" } {
    utl::error FLW 970 "No slow view of chan_cal among ADDITIONAL_LIBS"
  }
  set channel [open $view]
  set liberty [read $channel]
  close $channel
  set start [string first {pin("CLK_S")} $liberty]
  if { $start < 0
       || ![regexp -start $start {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $liberty -> early]
       || ![regexp -start $start {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $liberty -> late] } {
    utl::error FLW 971 "No clock-tree path for CLK_S in $view"
  }
  return [list $early $late]
}

# Sort the CLK_S sinks into groups. Each group has the pin before which
# its chain stands, and either its sinks' clock pins or, for a partition,
# the view's clock-tree paths.
proc clock_balance::groups { } {
  variable root
  set block [ord::get_db_block]
  set free {}
  set gated [dict create]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] eq "chan_cal" } {
      set pin [$inst findITerm CLK_S]
      if { [lindex [trace $pin] 0] ne $root } {
        utl::error FLW 972 "[$inst getName]/CLK_S is not on the $root tree"
      }
      dict set groups [$inst getName] [list entry [pin_name $pin] tree [view_tree]]
      continue
    }
    if { [string match {sg13g2_*lgcp*} [$master getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isClocked] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      lassign [trace $iterm] found gate
      if { $found ne $root } {
        continue
      }
      if { $gate eq "" } {
        lappend free [pin_name $iterm]
      } else {
        dict lappend gated [$gate getName] [pin_name $iterm]
      }
    }
  }
  if { ![llength $free] } {
    utl::error FLW 973 "No free register on the $root tree"
  }
  dict set groups free [list entry "" sinks $free]
  dict for { gate sinks } $gated {
    dict set groups $gate [list entry $gate/CLK sinks $sinks]
  }
  return $groups
}

# Window of arrivals of one group
proc clock_balance::window { group } {
  if { [dict exists $group tree] } {
    set pin [arrival [dict get $group entry]]
    lassign [dict get $group tree] early late
    return [list [expr { $pin + $early }] [expr { $pin + $late }]]
  }
  set low ""
  set high ""
  foreach pin [dict get $group sinks] {
    set time [arrival $pin]
    if { $low eq "" || $time < $low } {
      set low $time
    }
    if { $high eq "" || $time > $high } {
      set high $time
    }
  }
  return [list $low $high]
}

# Shift that a group needs: none if its window lies inside the free
# registers' window, else the distance between the two middles
proc clock_balance::offset { group free_low free_high } {
  lassign [window $group] low high
  if { $low >= $free_low && $high <= $free_high } {
    return 0.0
  }
  return [expr { ($free_low + $free_high) / 2 - ($low + $high) / 2 }]
}

# The chain of this step's cells that ends at a pin, from its input side
proc clock_balance::chain { pin_name } {
  variable prefix
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term
  set iterm [[$block findInst $inst_name] findITerm $term]
  set cells {}
  while { 1 } {
    set source [driver [$iterm getNet]]
    if { $source eq "" || ![string match ${prefix}* [[$source getInst] getName]] } {
      break
    }
    set cells [linsert $cells 0 [$source getInst]]
    set iterm [[$source getInst] findITerm A]
  }
  return $cells
}

# Take a chain out, joining the pin to the chain's input net again
proc clock_balance::remove_chain { pin_name } {
  set block [ord::get_db_block]
  set cells [chain $pin_name]
  if { ![llength $cells] } {
    return
  }
  lassign [split $pin_name /] inst_name term
  set iterm [[$block findInst $inst_name] findITerm $term]
  set input [[[lindex $cells 0] findITerm A] getNet]
  set nets {}
  foreach cell $cells {
    lappend nets [[$cell findITerm X] getNet]
  }
  $iterm disconnect
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $iterm connect $input
}

# Put a chain of the given cells before a pin, beside it
proc clock_balance::insert_chain { pin_name masters tag } {
  variable prefix
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term
  set iterm [[$block findInst $inst_name] findITerm $term]
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  $iterm disconnect
  set index 0
  foreach master_name $masters {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${prefix}${tag}_$index"]
    set next [odb::dbNet_create $block "${prefix}${tag}_net_$index"]
    $next setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $next
    $cell setLocation [expr { int($x) }] [expr { int($y) }]
    $cell setPlacementStatus PLACED
    set net $next
    incr index
  }
  $iterm connect $net
}

# Take out every cell of a chain after its first
proc clock_balance::remove_tail { pin_name } {
  set block [ord::get_db_block]
  set cells [chain $pin_name]
  if { [llength $cells] < 2 } {
    return
  }
  lassign [split $pin_name /] inst_name term
  set iterm [[$block findInst $inst_name] findITerm $term]
  set head_net [[[lindex $cells 0] findITerm X] getNet]
  set nets {}
  foreach cell [lrange $cells 1 end] {
    lappend nets [[$cell findITerm X] getNet]
  }
  $iterm disconnect
  foreach cell [lrange $cells 1 end] {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $iterm connect $head_net
}

# Put cells between a chain's first cell and the pin
proc clock_balance::insert_tail { pin_name masters tag } {
  variable prefix
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term
  set iterm [[$block findInst $inst_name] findITerm $term]
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  $iterm disconnect
  set index 1
  foreach master_name $masters {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${prefix}${tag}_$index"]
    set next [odb::dbNet_create $block "${prefix}${tag}_net_$index"]
    $next setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $next
    $cell setLocation [expr { int($x) }] [expr { int($y) }]
    $cell setPlacementStatus PLACED
    set net $next
    incr index
  }
  $iterm connect $net
}

# Every multiset of up to most_cells candidates, weakest first
proc clock_balance::chains { } {
  variable candidates
  variable most_cells
  set found {{}}
  set last {{}}
  for { set size 1 } { $size <= $most_cells } { incr size } {
    set next {}
    foreach chain $last {
      set start [expr { [llength $chain] ? [lsearch $candidates [lindex $chain end]] : 0 }]
      foreach master [lrange $candidates $start end] {
        lappend next [concat $chain [list $master]]
      }
    }
    set found [concat $found $next]
    set last $next
  }
  return $found
}

# Report every group's window against the free registers' window, and
# give the largest shift that a group needs
proc clock_balance::report { groups label } {
  lassign [window [dict get $groups free]] low high
  set worst 0.0
  set all_low $low
  set all_high $high
  puts "Clock balance, $label: free registers [format %.3f $low] to [format %.3f $high] ns,\
    [llength [dict get $groups free sinks]] sinks"
  dict for { name group } $groups {
    if { $name eq "free" } {
      continue
    }
    lassign [window $group] group_low group_high
    set offset [expr { -[offset $group $low $high] }]
    set worst [expr { max($worst, abs($offset)) }]
    set all_low [expr { min($all_low, $group_low) }]
    set all_high [expr { max($all_high, $group_high) }]
    set count [expr { [dict exists $group sinks] ? [llength [dict get $group sinks]] : "partition" }]
    puts "  $name ($count): [format %.3f $group_low] to [format %.3f $group_high] ns,\
      [format %+.3f $offset] ns off the free registers' window, chain [llength [chain [dict get $group entry]]] cells"
  }
  puts "Clock balance, $label: all groups [format %.3f $all_low] to [format %.3f $all_high] ns,\
    spread [format %.3f [expr { $all_high - $all_low }]] ns, largest offset [format %.3f $worst] ns"
  set ::clock_balance::spread [expr { $all_high - $all_low }]
  return $worst
}

# Balance every group that lies outside the free registers' window and
# whose middle lies off theirs by more than the tolerance. Each chain
# starts with a head buffer, which stays once placed, so that the net before it, and its extracted wires,
# are left alone; the cells after the head are chosen by trying each set of
# candidates and measuring from the head's output to the pin, on the short
# nets beside the pin. Offsets are measured for every group before any
# edit, and again in the next pass, once the command in refresh has
# estimated the wires again. A group that arrives late with no chain to
# shorten is reported and left. Give the number of groups changed in the
# last pass.
proc clock_balance::balance { label passes tolerance { refresh "" } } {
  variable head_master
  set options [chains]
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    set groups [groups]
    report $groups "$label, pass $pass"
    lassign [window [dict get $groups free]] low high
    set plans {}
    dict for { name group } $groups {
      if { $name eq "free" } {
        continue
      }
      set offset [offset $group $low $high]
      set entry [dict get $group entry]
      lappend plans [list $name $entry $offset [llength [chain $entry]]]
    }
    set changed 0
    foreach plan $plans {
      lassign $plan name entry offset cells
      if { abs($offset) <= $tolerance } {
        continue
      }
      set tag [string map {. _ / _} [lindex [split $entry /] 0]]
      if { !$cells } {
        if { $offset < 0 } {
          puts "  $name: arrives [format %.3f [expr { -$offset }]] ns late with no chain to shorten; left"
          continue
        }
        insert_chain $entry [list $head_master] $tag
        puts "  $name: head buffer placed, the rest in the next pass"
        incr changed
        continue
      }
      set wanted [expr { [arrival $entry] + $offset }]
      remove_tail $entry
      set best {}
      set best_arrival [arrival $entry]
      foreach option [lrange $options 1 end] {
        insert_tail $entry $option $tag
        set time [arrival $entry]
        remove_tail $entry
        if { abs($time - $wanted) < abs($best_arrival - $wanted) } {
          set best $option
          set best_arrival $time
        }
      }
      if { [llength $best] } {
        insert_tail $entry $best $tag
      }
      puts "  $name: pin wanted at [format %.3f $wanted] ns, [llength $best] cells after the head\
        ([join $best {, }]) bring it to [format %.3f $best_arrival] ns"
      incr changed
    }
    if { $refresh ne "" } {
      uplevel #0 $refresh
    }
    if { !$changed } {
      break
    }
  }
  return $changed
}
