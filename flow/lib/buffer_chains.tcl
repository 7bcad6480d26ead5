# Repair buffer chains

# repair_timing can string dozens of rebuffer cells in a row on one path,
# and legalization then spreads them into the worst path of the block.
# Remove every run of four or more and repair setup again without buffering.
proc remove_buffer_chains { } {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }

    # Walk the run that starts here while each cell feeds only the next.
    set run [list $inst]
    set current $inst
    while { [llength $run] < 1000 } {
      set loads {}
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength $loads] != 1 || ![string match rebuffer* [[[lindex $loads 0] getInst] getName]] } {
        break
      }
      set current [[lindex $loads 0] getInst]
      lappend run $current
    }
    if { [llength $run] >= 4 } {
      foreach cell $run {
        lappend names [$cell getName]
      }
    }
  }
  set names [lsort -unique $names]
  puts "Repair buffers in chains of four or more: [llength $names]"

  # Name the cells, since remove_buffers with no names strips every buffer.
  if { ![llength $names] } {
    return
  }
  remove_buffers {*}$names
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -match_cell_footprint -sequence "unbuffer,sizeup,swap,clone" -verbose
}
