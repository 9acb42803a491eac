# ephraim_trig: ORFS settings of routing and the final database, over those of the clock tree

include $(dir $(lastword $(MAKEFILE_LIST)))config_cts.mk

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# The overflow still fell at the thirtieth iteration in run catch_up
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export HOLD_SLACK_MARGIN = 0.08

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# GDS
ifeq ($(strip $(TOP_LANE_GDS)),)
  $(error TOP_LANE_GDS is empty: run the top's layout stages through the project Makefile)
endif
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(TOP_LANE_GDS)
