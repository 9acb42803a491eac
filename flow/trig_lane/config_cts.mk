# trig_lane: ORFS settings of the clock tree stage, over those of the placed lane

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# Liberty's fanout limit of 8 binds the clock nets as well, so a leaf buffer
# drives at most eight sinks. Trunk buffers every 300 um and clusters of
# 120 um gave the shallowest tree that the gated branches allow.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 120
export CTS_BUF_DISTANCE = 300

# The port delays count from the mean clock arrival, which exists only once
# the tree is built. Timing is therefore repaired in the hook, against the
# constraints read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl

# Routing took 0.057 ns from the worst setup path (lane_signoff_first)
export SETUP_SLACK_MARGIN = 0.10

# Hold is repaired on estimated wires, and the SRAM data inputs need about
# 0.9 ns of it at the slow corner. A margin of 0.20 ns here took 1,723 hold
# buffers for 3,392 endpoints and overflowed global routing; the global
# route stage repairs with a wider one.
export HOLD_SLACK_MARGIN = 0.10
