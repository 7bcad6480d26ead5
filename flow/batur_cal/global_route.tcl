# Routing resources and last clock and antenna edits

# The top's own logic is sparse, so little of the lower layers is held in
# reserve.
set_global_routing_layer_adjustment Metal2-Metal5 0.15

# Keep the top's nets off the partitions. Over a partition only TopMetal1 is
# free, and where its few tracks between the supply pins run short the
# router leaves nets on the partition's blocked layers. With TopMetal1
# obstructed there, the outer partitions' links run along the plain channel
# and up the side channel to the band, as the floorplan plans.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "chan_cal" } {
    continue
  }
  lappend partitions $inst
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Split clock nets over the fanout limit
# The tree builder gives the ring tree's root 16 branches, twice the kit's
# limit of 8. Put each group of up to 8 branches, taken from west to east,
# behind a copy of the root buffer, which adds one level to every branch.
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] <= 8 || ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }
  set master [[$driver getInst] getMaster]
  set loads [lsort -command {apply {{a b} {
    expr { [lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1 }
  }}} $loads]
  set groups [expr { ([llength $loads] + 7) / 8 }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  for { set group 0 } { $group < $groups } { incr group } {
    set buffer [odb::dbInst_create $block $master "clkbuf_split_${group}_[[$driver getInst] getName]"]
    set branch [odb::dbNet_create $block "[$net getName]_split_$group"]
    $branch setSigType CLOCK
    set members [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set x 0
    set y 0
    foreach load $members {
      lassign [$load getAvgXY] found load_x load_y
      set x [expr { $x + $load_x }]
      set y [expr { $y + $load_y }]
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr { $x / [llength $members] }] [expr { $y / [llength $members] }]
    $buffer setPlacementStatus PLACED
  }
  puts "Clock net [$net getName]: [llength $loads] loads split over $groups buffers"
}

# CLK_S groups
# Bring each partition's flops and each clock gate's registers into the
# window of the top's free registers (flow/lib/clock_balance.tcl). The
# first pass places the head buffers, the second the cells after them, and
# the third checks.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_FLOW_DIR)/lib/clock_balance.tcl
clock_balance::balance tree 3 0.03 { estimate_parasitics -placement }

# Ring tree in shift
# In shift the ring tree hangs on an early branch of the CLK_S tree, which
# puts the ring's port registers 1.4 ns ahead of the block's mean arrival at
# the slow corner and breaks the port budgets there. Move the clock mux's
# test input to the CLK_S branch that brings the ring's registers level
# with the top's CLK_S registers, less 0.3 ns, so that the ring tree still
# runs ahead for the lockup latches.
proc arrival { pin } {
  return [get_property [get_pins $pin] arrival_max_rise]
}
set mux u_clk_ring_mux.u_cell
set ring_sum 0.0
set ring_count 0
set main_sum 0.0
set main_count 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]] } {
    continue
  }
  set time [arrival "[$inst getName]/CLK"]
  if { [string match *clk_ring* [[$clock getNet] getName]] } {
    set ring_sum [expr { $ring_sum + $time }]
    incr ring_count
  } else {
    set main_sum [expr { $main_sum + $time }]
    incr main_count
  }
}
if { !$ring_count || !$main_count } {
  utl::error FLW 960 "Found $ring_count ring and $main_count other registers on clock trees"
}
set ring_tree [expr { $ring_sum / $ring_count - [arrival $mux/X] }]
set mux_delay [expr { [arrival $mux/X] - [arrival $mux/A0] }]
set wanted [expr { $main_sum / $main_count - 0.3 - $ring_tree - $mux_delay }]
set tap ""
set tap_time 0.0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![string match -nocase *clk_s* $name] || [llength [$net getITerms]] > 8 } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" || ![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]] } {
    continue
  }
  set time [arrival "[[$driver getInst] getName]/X"]
  if { $time <= $wanted && ($tap eq "" || $time > $tap_time) } {
    set tap $net
    set tap_time $time
  }
}
if { $tap eq "" } {
  utl::error FLW 961 "No CLK_S branch arrives by [format %.3f $wanted] ns"
}
set test_input [[$block findInst $mux] findITerm A1]
set old_tap [[$test_input getNet] getName]
$test_input disconnect
$test_input connect $tap
puts "Ring mux test input moved from $old_tap to [$tap getName]: branch at [format %.3f $tap_time] ns,\
  wanted [format %.3f $wanted] ns (ring tree [format %.3f $ring_tree] ns, mux [format %.3f $mux_delay] ns)"

# Antenna diodes beside the tap stores' and partitions' inputs, and beside
# each top gate that a partition output drives (flow/lib/diodes.tcl)
source $::env(PROJECT_FLOW_DIR)/lib/diodes.tcl
diodes::cover $::env(PIN_DIODE_DRIVERS)

# Diodes beside the block's own inputs
# The chip's wire to an input reaches gates that the block's abstract does
# not show, and a port net alone reached 200.6 on Metal3 in the kit's strict
# antenna deck. Each input port gets a diode just inside the core.
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set port_diodes 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr { max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2)) }]
  set y [expr { max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2)) }]
  if { ![diodes::covered $net $x $y] } {
    diodes::add $net $x $y
    incr port_diodes
  }
}
puts "Port diodes added: $port_diodes"

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
