# Shift-mode false paths to scan flop D pins

# Each set_false_path of the level's shift SDC that ends on D pins holds only
# if none of those pins is selected in shift. This session loads the final
# netlist with the shift constraints and proves, for every such pin, that its
# cell takes SCD when SCE is 1 and that case analysis holds its SCE pin at 1.

source [file join [file dirname [info script]] timing_design.tcl]

# Break the proof on purpose
if { [info exists ::env(BREAK_SCAN_ENABLE)] && $::env(BREAK_SCAN_ENABLE) ne "" } {
  puts "Holding scan_en at 0 to show that the check fails"
  set_case_analysis 0 [get_ports scan_en]
}

# Collect the D-pin patterns of the false paths, joining continued lines
set channel [open $constraints]
set lines [split [read $channel] \n]
close $channel
set groups {}
set statement ""
set line_number 0
foreach line $lines {
  incr line_number
  if { $statement eq "" } {
    set first_line $line_number
  }
  if { [string index $line end] eq "\\" } {
    append statement [string range $line 0 end-1] " "
    continue
  }
  append statement $line
  set command [string trim $statement]
  set statement ""
  if { ![string match "set_false_path *" $command] || [string match "*-hold*" $command]
       || [string match "*-setup*" $command] } {
    continue
  }
  if { [regexp -- {-to \[get_pins \{([^\}]*)\}\]} $command -> patterns] } {
    lappend groups [list $first_line $patterns]
  }
}
if { ![llength $groups] } {
  fail "no false path to pins found in $constraints"
}

# Check the cells and their scan enables
set scan_function "(SCE*SCD)+(SCE'*D)"
set failures 0
set proved 0
foreach group $groups {
  lassign $group line_number patterns
  set pins [get_pins -quiet $patterns]
  if { ![llength $pins] } {
    fail "false path of line $line_number matches no pin: $patterns"
  }
  set count 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if { [get_property $pin lib_pin_name] ne "D" } {
      puts "line $line_number: $name is not a D pin"
      incr failures
      continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    set cell [get_property [get_cells $instance] ref_name]
    if { ![string match sg13g2_sdfrbpq_* $cell] } {
      puts "line $line_number: $instance is a $cell, not a scan flop"
      incr failures
      continue
    }
    set enable [get_pins $instance/SCE]
    set value [sta::pin_sim_logic_value $enable]
    if { $value ne "1" } {
      puts "line $line_number: $instance/SCE is '$value' in shift, not 1"
      incr failures
      continue
    }
    incr count
  }
  puts "line $line_number: $count D pins, each of a scan flop whose SCE is 1 in shift"
  incr proved $count
}

# Confirm the scan flops' function in the Liberty read above
set library [open [setting FLOW_HOME]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
set liberty [read $library]
close $library
foreach cell {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} {
  set start [string first "cell ($cell)" $liberty]
  if { $start < 0 || ![regexp -start $start {next_state : "([^"]*)"} $liberty -> function] } {
    fail "cannot find the next-state function of $cell"
  }
  if { $function ne $scan_function } {
    fail "$cell has next_state $function, not $scan_function"
  }
}
puts "Scan flops take SCD when SCE is 1: $scan_function"

if { $failures } {
  puts "FAIL shift exceptions of $level: $failures pins not proved"
  exit 1
}
puts "SHIFT EXCEPTIONS PROVED $level: $proved D pins in [llength $groups] false paths"
