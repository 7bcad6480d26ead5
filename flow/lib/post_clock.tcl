# Clock pins and timing repair after the tree

set block [ord::get_db_block]

# Follow a net back through the tree's buffers and inverters to its root,
# and count the cells on the way.
proc tree_trace { net } {
  set depth 0
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [list $net $depth]
    }
    set inst [$driver getInst]
    if { ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]
         && ![string match {sg13g2_inv_*} [[$inst getMaster] getName]] } {
      return [list $net $depth]
    }
    set net [[$inst findITerm A] getNet]
    incr depth
  }
}

# Hang each memory clock pin on the nearest leaf net of flops on its own
# tree that still has room under the fanout limit of 8.
foreach entry $::memory_clocks {
  lassign $entry pin root_name
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if { ![string match clknet_leaf_* [$net getName]] || [llength [$net getITerms]] > 8 } {
      continue
    }
    if { [[lindex [tree_trace $net] 0] getName] ne $root_name } {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if { [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] } {
        incr flops
      }
    }
    if { !$flops } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found driver_x driver_y
        set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 930 "No leaf of the $root_name tree can take [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  $pin connect $best
  puts "[[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its buffer"
}

# Join each clock mux's test input to the branch of its tree nearest to it,
# no more than four buffers below the root and with room under the fanout
# limit. The branches of the clock gates, which carry the tree builder's
# delay buffers, are deeper than that.
foreach entry $::test_clocks {
  lassign $entry pin root_name
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if { ![string match clknet_* [$net getName]] || [llength [$net getITerms]] > 8 } {
      continue
    }
    lassign [tree_trace $net] root depth
    if { [$root getName] ne $root_name || $depth > 4 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] found driver_x driver_y
        set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 931 "No branch of the $root_name tree can take [[$pin getInst] getName]/A1"
  }
  $pin connect $best
  puts "[[$pin getInst] getName]/A1 on [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its buffer"
}

# Read the SDC again with the tree marked as built, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/flow.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold with the flow's margin at every corner.
repair_timing_helper -setup
source $::env(PROJECT_FLOW_DIR)/lib/buffer_chains.tcl
remove_buffer_chains
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
