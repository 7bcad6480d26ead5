# Partition abstract

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Leave the port clock's source latency to the top, since the timing model
# would count it into every arc.
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/chan_cal_$corner.lib

# Obstruct only the shapes that the partition uses, so that the top's
# TopMetal1 straps can lie on the partition's TopMetal1 supply pins.
write_abstract_lef -bloat_factor 0 $::env(RESULTS_DIR)/chan_cal.lef
