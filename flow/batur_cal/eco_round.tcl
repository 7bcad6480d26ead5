# Clock balance after routing

# In the first repair round, before any detailed routing in the session,
# bring the CLK_S groups into the free registers' window again on the
# extracted wires (flow/lib/clock_balance.tcl). Later rounds leave the
# chains as they are: the step tries hundreds of chains by creating and
# deleting cells, and in a session whose router had already run, the
# second round's detailed_route then stopped with a segmentation fault in
# pin access (a top built on run 12's partition). After each round's
# extraction the groups are reported; the round count follows timing alone.
source $::env(PROJECT_FLOW_DIR)/lib/clock_balance.tcl
source $::env(PROJECT_FLOW_DIR)/lib/repair_parasitics.tcl

# Each round's repair reads the last extraction, with the nets it changes
# estimated from placement (flow/lib/repair_parasitics.tcl). The balance
# comes first, on the extracted wires alone: run after the estimates, its
# trial cells left the resizer's parasitics inconsistent, and repair_design
# stopped with EST-0104. The extracted file still describes the clock nets
# that the balance changed as they were before it; the chains' own nets are
# not in it and keep their placement estimates.
proc eco_round_edit { } {
  if { [info exists ::clock_balance::routed_done] } {
    puts "Clock balance: chains kept from the first round"
  } else {
    clock_balance::balance routed 1 0.03
    set ::clock_balance::routed_done 1
  }
  if { $::round == 1 } {
    spef_under_estimates $::spef_dir/before
  } else {
    spef_under_estimates $::spef_dir/round_[expr { $::round - 1 }]
  }
}

proc eco_round_met { } {
  clock_balance::report [clock_balance::groups] "routed, extracted"
  return 1
}
