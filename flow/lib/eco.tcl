# Repair on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]
set ::tech [ord::get_db_tech]

source $::env(PROJECT_FLOW_DIR)/lib/extract.tcl
source $::env(PROJECT_FLOW_DIR)/lib/diodes.tcl
set ::spef_dir $::env(RESULTS_DIR)/eco
file mkdir $::spef_dir

proc report_state { label } {
  puts "$label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Read the routed layout. Every signal wire is routed again below, so the
# patches that extraction drops here come back.
extract_corners $::spef_dir/before
report_state "Routed, extracted"

# Record each net's pins, to count the nets that repair touches
proc net_pins { } {
  set pins [dict create]
  foreach net [$::block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# A level may edit its layout at the start of each round, before repair,
# and judge the edit once the round's wiring is extracted: ECO_ROUND_TCL
# then defines the procedures eco_round_edit and eco_round_met.
if { [env_var_exists_and_non_empty ECO_ROUND_TCL] } {
  source $::env(ECO_ROUND_TCL)
}

# Repair slew, capacitance, setup and hold in rounds: the new wiring of a
# round is extracted again, and a round follows while a miss remains.
proc clean { } {
  if { [llength [info procs ::eco_round_met]] && ![eco_round_met] } {
    return 0
  }
  return [expr { [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
                 && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 }]
}

set rounds 3
if { [env_var_exists_and_non_empty ECO_ROUNDS] } {
  set rounds $::env(ECO_ROUNDS)
}
# A level may repair setup here to a margin of its own
set setup_margin $::env(SETUP_SLACK_MARGIN)
if { [env_var_exists_and_non_empty ECO_SETUP_SLACK_MARGIN] } {
  set setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
}
for { set round 1 } { $round <= $rounds } { incr round } {
  remove_fillers
  set before [net_pins]
  global_route -start_incremental
  if { [llength [info procs ::eco_round_edit]] } {
    eco_round_edit
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  # A buffer that repair puts into a net can leave a pin without its diode
  diodes::cover $::env(PIN_DIODE_DRIVERS)
  detailed_placement
  check_placement -verbose

  set after [net_pins]
  set touched 0
  dict for { name pins } $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      incr touched
    }
  }
  puts "Round $round, nets touched by repair: $touched"
  if { !$touched && $round == 1 } {
    puts "Repaired, extracted: nothing to repair"
    file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
    exit
  }
  if { !$touched } {
    break
  }

  # Route every signal net again from its guide. The router can't read back
  # its own jogs to off-grid macro and port pins (DRT-1010), so a partial
  # reroute on the routed database stops.
  foreach net [$::block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Route and check antennas
  set route_args {-verbose 1}
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args
  diodes::repair_routed $::env(REPORTS_DIR)/5_4_eco_drc.rpt $route_args
  if { ![design_is_routed] } {
    utl::error FLW 940 "The repair left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Write the result, then read it again. Extraction drops the router's
  # minimum-area patches, so the database is written first.
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  extract_corners $::spef_dir/round_$round
  report_state "Repaired, extracted (round $round)"
  if { [clean] } {
    break
  }
}
