# Clock balance after routing

# At the start of each repair round, bring the CLK_S groups into the free
# registers' window again on the extracted wires (flow/lib/clock_balance.tcl),
# and after the round's extraction ask for another round while a group
# still lies more than 0.05 ns off.
source $::env(PROJECT_FLOW_DIR)/lib/clock_balance.tcl

proc eco_round_edit { } {
  clock_balance::balance routed 1 0.03
}

proc eco_round_met { } {
  set worst [clock_balance::report [clock_balance::groups] "routed, extracted"]
  return [expr { $worst <= 0.05 }]
}
