# Channel partition clock tree, routing and finishing settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Parasitics
# From the tree on, repair sees the wire capacitance that sign-off uses at
# each corner.
export LAYER_PARASITICS_FILE = $(PROJECT_FLOW_DIR)/lib/layer_rc.tcl

# Electrical repair
# Sign-off's extraction of a few long routed nets reads up to 14% more slew
# than the global-route estimate, so repair leaves 20% of the limits free.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# The bin memories' clock pins join the register tree after it is built.
# Leaf clusters keep to the kit's fanout limit of 8.
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/lib/pre_clock.tcl
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/lib/post_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
# The flow repairs hold on the functional SDC. Shift gives the link inputs
# 0.1 ns less input hold, counted from the test clock's mean arrival, which
# sits up to 0.05 ns away from the functional one; the margin covers both.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.1

# Global routing
# Antenna diodes beside the bin memories' inputs. The memories' outputs carry
# their drivers' diffusion in their views, so no master's outputs need
# diodes beside the gates they drive.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW_DIR)/chan_cal/global_route.tcl
export PIN_DIODE_DRIVERS =

# Fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
