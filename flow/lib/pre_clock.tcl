# Clock pins off the tree

# The tree builder gives macro clock pins a tree of their own and balances it
# only coarsely against the registers. Take the memories' clock pins off
# their nets here, and hang them on the register tree once it is built.
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && $net ne "NULL" } {
      lappend ::memory_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Memory clock pins taken off the tree: [llength $::memory_clocks]"

# Count the register clock pins on a net.
proc clock_sinks { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" } {
      incr count
    }
  }
  return $count
}

# Test clocks off the tree
# A clock mux whose test input comes from another tree would hang on that
# tree beside the clock gates, which the tree builder delays to balance
# their branches. Take such test inputs off here and join each to an early
# branch of its tree once it is built, so that in shift the mux's own tree
# still runs ahead of the main tree, as the lockup latches assume.
set ::test_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match sg13g2_mux2* [[$inst getMaster] getName]] } {
    continue
  }
  set test_input [$inst findITerm A1]
  set net [$test_input getNet]
  set output_net [[$inst findITerm X] getNet]
  if { $net eq "NULL" || $output_net eq "NULL" } {
    continue
  }
  if { [clock_sinks $net] && [clock_sinks $output_net] } {
    lappend ::test_clocks [list $test_input [$net getName]]
    $test_input disconnect
  }
}
puts "Clock mux test inputs taken off the tree: [llength $::test_clocks]"
