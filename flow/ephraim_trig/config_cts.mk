# ephraim_trig: ORFS settings of the clock tree stage, over those of the placed top

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# Liberty's fanout limit of 8 binds the clock nets too. The lanes' clock pins
# carry their own tree's insertion delay in the views, which the builder
# balances the top's registers against.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 120
export CTS_BUF_DISTANCE = 300

# The port delays count from the mean clock arrival, which exists only once
# the tree is built, so timing is repaired in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0.10

# A hold margin of 0.20 ns took 3,530 hold buffers against the spread of the
# register tree across the die, some of them on input paths that then
# missed setup (top_cts_gates). Global route and the ECO repair hold again.
export HOLD_SLACK_MARGIN = 0.05

# Repair keeps a quarter of each slew and capacitance limit in hand for
# extraction, as in the lane.
export CAP_MARGIN = 25
export SLEW_MARGIN = 25

# Setup repair here and in global route sizes, swaps pins, clones and splits
# loads, but does not rebuffer. In run catch_up its buffer move put 42
# minimum-size buffers in series, 5.2 ns within 40 um, on the path to
# u_cfg_parser.target_lateness[0], and global route ended at -1.51 ns; the
# same placement without the move ended at -0.97 ns. repair_design still
# buffers long wires and heavy loads.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split
