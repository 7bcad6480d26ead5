# Extraction by corner

# Extract the routed wires as sign-off does: the kit's extraction rules, its
# via resistances, and capacitance scaled by 1.12 at the slow corner and 0.88
# at the fast one. Each loaded corner reads its own file. The tech's own via
# values are put back afterwards, so the database is left as it came.
proc extract_corners { stem } {
  set tech [ord::get_db_tech]
  set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  set kept {}
  dict for { name ohms } $cuts {
    set layer [$tech findLayer $name]
    lappend kept $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  if { ![info exists ::extraction_corner] } {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $stem.spef
  foreach { layer ohms } $kept {
    $layer setResistance $ohms
  }

  foreach corner {slow typ fast} {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set input [open $stem.spef]
    set output [open ${stem}_$corner.spef w]
    while { [gets $input line] >= 0 } {
      if { [regexp {^\*C_UNIT 1 PF} $line] } {
        set line "*C_UNIT $scale PF"
      }
      puts $output $line
    }
    close $input
    close $output
    if { $corner in $::env(CORNERS) } {
      read_spef -corner $corner ${stem}_$corner.spef
    }
  }
}
