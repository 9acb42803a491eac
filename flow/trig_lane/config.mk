# trig_lane: ORFS design configuration, included by flow.mk through DESIGN_CONFIG

export DESIGN_NAME = trig_lane
export DESIGN_NICKNAME = trig_lane
export PLATFORM = ihp-sg13g2

LANE_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
LANE_ROOT := $(abspath $(LANE_FLOW)/../..)
SRAM_HOME := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist

export VERILOG_FILES = $(LANE_VERILOG)
export SDC_FILE = $(LANE_ROOT)/constraints/trig_lane.sdc
export LANE_SDC = $(SDC_FILE)

# Libraries and corners
export ADDITIONAL_LEFS = $(SRAM_HOME)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_HOME)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Synthesis maps at the slow corner, where setup is signed off.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7270
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export LANE_WIDTH = 889.92
export LANE_UTILIZATION = 52

# The outline is held at the 52% outline of the die-area goal. Taken from the
# cell area, the height gained a row when the descriptor-intake fix added
# 940 um2 of cells (closure_clean), and the die then missed the goal.
export LANE_HEIGHT = 1409.94
export LANE_STROBE_BAND = 90

# TopMetal1 straps, which the upright SRAMs are placed to meet
export LANE_STRAP_PITCH = 37.80
export LANE_STRAP_OFFSET = 13.60

export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl

# The pins go in through FOOTPRINT_TCL, which makes ORFS skip its own pin
# placer. The platform would then load its pad views, which a lane does not
# need.
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MAKE_TRACKS = $(LANE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LANE_FLOW)/routing_layers.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.60

# Repair keeps a quarter of each slew and capacitance limit in hand. The
# estimates fell short of extraction by up to 20% on the SRAMs' long data
# nets (lane_signoff_first: A_DOUT 76.7 fF of 64, A_DIN slew 0.607 ns).
export CAP_MARGIN = 25
export SLEW_MARGIN = 25
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(LANE_FLOW)/standin_pins.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan_stitch.tcl
# The optimizer after legalization breaks the site alignment of cells next
# to the cut rows, so legalization alone places the cells.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/repair_place.tcl
export SCAN_CHAINS = 4
