# Calibrator top power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps keep the partitions' pitch, and their first strap lies
# 56.32 um from the die's west edge (53.92 um from the core's), within
# 0.48 um of the partitions' first supply pin, so the top's straps meet
# the partitions' TopMetal1 supply pins end to end at every partition edge.
# Both grids start with VSS. The straps run to the die's south and north
# edges and end there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 53.92 -starts_with GROUND \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Store grid
# The tap stores' supply pins run upright on Metal4, so Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -name store -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -halo {2 2 2 2} \
  -grid_over_boundary
add_pdn_stripe -grid store -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid store -layers {Metal4 Metal5}
add_pdn_connect -grid store -layers {Metal5 TopMetal1}
