# Scan chain stitching

set block [ord::get_db_block]
set chain_count 4
set main_clock CLK_S

# Sort the scan flops by clock tree
set flops_of [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set flops_of $name {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [$inst findITerm SCD] ne "NULL" } {
      dict lappend flops_of $name $inst
    }
  }
}

# A flop that another tree reaches belongs to that tree's segment.
set main_flops {}
foreach inst [dict get $flops_of $main_clock] {
  set other 0
  dict for {clock flops} $flops_of {
    if { $clock ne $main_clock && [lsearch -exact $flops $inst] >= 0 } {
      set other 1
    }
  }
  if { !$other } {
    lappend main_flops $inst
  }
}
puts "Scan flops on $main_clock: [llength $main_flops]"

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order the main tree's flops in slices from west to east, one a chain, each
# walked in columns up and down so that it starts and ends by the band edge.
set column_width [ord::microns_to_dbu 40.0]
set by_x [lsort -command {apply {{a b} {
  expr { [lindex [location $a] 0] - [lindex [location $b] 0] }
}}} $main_flops]
set per_chain [expr { ([llength $by_x] + $chain_count - 1) / $chain_count }]
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set slice [lrange $by_x [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
  set keyed {}
  foreach inst $slice {
    lassign [location $inst] x y
    set column [expr { $x / $column_width }]
    set height [expr { $column % 2 ? $y : -$y }]
    lappend keyed [list $column $height $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  lappend chains $ordered
}

# Insert the other trees' flops as segments after the first flop of the
# westmost chain. Each segment ends in a lockup latch on its own clock, since
# its tree runs ahead of the main tree in shift.
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_release]
[$tie findITerm L_HI] connect $tie_net
set first_chain [lindex $chains 0]
set segment_items [list [lindex $first_chain 0]]
dict for {clock flops} $flops_of {
  if { $clock eq $main_clock || ![llength $flops] } {
    continue
  }
  set segment [lsort -command {apply {{a b} {
    expr { [lindex [location $a] 1] - [lindex [location $b] 1] }
  }}} $flops]
  set last [lindex $segment end]
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$clock]
  [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect $tie_net
  lassign [location $last] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend segment_items {*}$segment $latch
  puts "Segment on $clock: [llength $segment] flops and a lockup latch"
}
lset chains 0 [concat $segment_items [lrange $first_chain 1 end]]

# End no chain on a synchronizer's first stage.
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set items [lindex $chains $chain]
  if { [string match *stage1* [[lindex $items end] getName]] } {
    lset chains $chain [concat [lrange $items 0 end-2] [lindex $items end] [lindex $items end-1]]
  }
}

proc output_net { inst } {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

proc data_input { inst } {
  set pin [$inst findITerm SCD]
  if { $pin eq "NULL" } {
    set pin [$inst findITerm D]
  }
  return $pin
}

# Give an input port a buffer of its own, unless it has one, and return the
# net that the buffer drives.
set ::scan_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffer_master $::scan_buffer_master
proc port_buffer_output { name } {
  set buffer_master $::scan_buffer_master
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $buffer_master } {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  set stem [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master "${stem}_buffer"]
  set buffered [odb::dbNet_create $block "${stem}_buffered"]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffered
}

foreach name {scan_mode scan_en} {
  port_buffer_output $name
}

# Follow a net through single-load buffers, such as the port buffers that
# placement adds, and return the net that the last of them drives.
proc buffered_net { net } {
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[$inst findITerm X] getNet]
  }
}

# Stitch each chain from scan_in. Where scan_in already feeds a hardened
# block's scan input, the chain runs through this level's flops first and
# then on into the block; otherwise it ends at scan_out.
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set items [lindex $chains $chain]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  if { $port_net ne "NULL" } {
    set previous [buffered_net $port_net]
  }
  if { $previous eq "" || $previous eq $port_net } {
    set previous [port_buffer_output "scan_in\[$chain\]"]
  }

  # Take the block's scan input off the buffered port net.
  set block_inputs {}
  foreach load [$previous getITerms] {
    if { [[[$load getInst] getMaster] isBlock] } {
      lappend block_inputs $load
    }
  }
  foreach load $block_inputs {
    $load disconnect
  }

  foreach inst $items {
    [data_input $inst] connect $previous
    set previous [output_net $inst]
  }

  if { [llength $block_inputs] } {
    foreach load $block_inputs {
      $load connect $previous
    }
    puts "Chain $chain: [llength $items] cells, then [[[lindex $block_inputs 0] getInst] getName]"
    continue
  }

  # Move scan_out from its tie to the chain's last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $buffered
  $port connect $buffered
  lassign [location [lindex $items end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Remove the tie and the port buffer that drove scan_out before, working
  # back from the port while each cell drives nothing else.
  set net $old_net
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if { $loads || $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master] } {
      break
    }
    set input [$inst findITerm A]
    set next "NULL"
    if { $input ne "NULL" } {
      set next [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
  puts "Chain $chain: [llength $items] cells"
}
