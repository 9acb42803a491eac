# trig_lane: ORFS settings of routing and the final database, over those of the clock tree

include $(dir $(lastword $(MAKEFILE_LIST)))config_cts.mk

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Extraction at the fast corner took 0.14 ns more from the SRAM data inputs'
# hold than the estimates (lane_signoff_first), so repair on the global
# route's wires keeps a wider hold margin than the tree stage.
export HOLD_SLACK_MARGIN = 0.15

# Detailed route
# Antennas are repaired again after the router, where the diodes still find
# room, and fill goes in last, without decap cells.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
