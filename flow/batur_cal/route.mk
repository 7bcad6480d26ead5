# Calibrator top clock tree, routing and finishing settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Parasitics
# From the tree on, repair sees the wire capacitance that sign-off uses at
# each corner.
export LAYER_PARASITICS_FILE = $(PROJECT_FLOW_DIR)/lib/layer_rc.tcl

# Electrical repair
# Extraction of the top's long routed nets reads far more slew than the
# global-route estimate (a 1 mm net from a small gate, repaired to 80% of the
# limit of 2.51 ns, reached 3.59 ns), so repair leaves half of the limits free.
export SLEW_MARGIN = 50
export CAP_MARGIN = 50

# Each round of the extracted-parasitics repair routes every net again. With
# placement that was not timing-driven, later rounds moved the long nets into
# worse paths (setup -0.115, -0.519, -0.978 ns after rounds 1 to 3). With
# timing-driven placement, one round left three tap-store A_DIN pins over
# their slew limit after the reroute (0.635 ns against 0.595 ns, driven by
# sg13g2_buf_1 through 71 fF), and a second round cleared them at +0.852 ns
# setup and +0.056 ns hold, so the top takes up to two rounds.
export ECO_ROUNDS = 2

# Clock tree
# The tap stores' clock pins join the register tree after it is built.
# Leaf clusters keep to the kit's fanout limit of 8.
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/lib/pre_clock.tcl
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/lib/post_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
# The flow repairs hold on the functional SDC. In shift the ring inputs are
# timed from the test clock's mean arrival, and with a margin of 0.05 ns
# ring_in_valid missed hold there by 0.005 ns at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
# Routed and extracted, the top's setup came out up to 0.56 ns below the
# global-route estimate, so repair leaves 0.25 ns.
export SETUP_SLACK_MARGIN = 0.25
# The repair stage reads extracted wires, so its margin is the one that
# the block keeps at sign-off: +0.5 ns of setup at the slow corner.
export ECO_SETUP_SLACK_MARGIN = 0.55
# After a shift hold repair margin of 0.05 ns, run 14's top kept +0.062 ns
# of shift hold at the fast corner, and flat timing read +0.045 ns there:
# repair to 0.12 ns, so that sign-off keeps +0.1 ns.
export SHIFT_HOLD_SLACK_MARGIN = 0.12

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/batur_cal/global_route.tcl
# The partition's abstract carries no antenna data, so the gates that its
# outputs drive get diodes beside them (flow/lib/diodes.tcl).
export PIN_DIODE_DRIVERS = chan_cal

# Fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Repair stage
# Each round first balances the CLK_S groups again on the extracted wires.
export ECO_ROUND_TCL = $(PROJECT_FLOW_DIR)/batur_cal/eco_round.tcl
