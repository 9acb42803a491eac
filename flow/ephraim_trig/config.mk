# ephraim_trig top: four trig_lane instances and the descriptor SRAM

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/ephraim_trig

export DESIGN_NAME = ephraim_trig
export DESIGN_NICKNAME = ephraim_trig
export PLATFORM = ihp-sg13g2

# design
ifeq ($(strip $(TOP_VERILOG)),)
  $(error TOP_VERILOG is empty: run the top through the project Makefile)
endif
export SDC_FILE = $(PROJECT_DIR)/constraints/ephraim_trig.sdc

SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
# The kit's own SRAM views: the platform's copy of the Liberty gives A_DOUT a
# maximum capacitance of zero, which stops repair.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_LANE_VIEWS ?= $(PROJECT_DIR)/build/views
TOP_LANE_LEF ?= $(TOP_LANE_VIEWS)/trig_lane.lef
# Synthesis alone may run before the lane is routed (TOP_SYNTH_ONLY = 1)
ifeq ($(wildcard $(TOP_LANE_LEF)),)
  ifneq ($(TOP_SYNTH_ONLY),1)
    $(error lane abstract $(TOP_LANE_LEF) is missing: run make lane-abstract)
  endif
endif
LANE_LIBS = $(wildcard $(TOP_LANE_VIEWS)/trig_lane_slow.lib)
ifeq ($(LANE_LIBS),)
  $(warning no Liberty view of trig_lane: its RTL gives the ports, and the lanes are not timed)
  export VERILOG_FILES = $(TOP_VERILOG) $(TOP_LANE_RTL)
else
  export VERILOG_FILES = $(TOP_VERILOG)
endif

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(TOP_LANE_LEF)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(LANE_LIBS)
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
  $(wildcard $(TOP_LANE_VIEWS)/trig_lane_fast.lib)
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib \
  $(wildcard $(TOP_LANE_VIEWS)/trig_lane_typ.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = trig_lane
# Mapped for delay: mapped for area, the descriptor queue's skip count ran
# through about 45 gates and missed setup by 0.313 ns at sign-off
# (queue_timing), and a delay-mapped synthesis had 2,598 cells fewer.
export ABC_AREA = 0
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7270

# floorplan
# The die is twice as wide as tall. Its width is four lanes, three channels
# and an edge on each side, rounded up to two sites.
export LANE_CHANNEL = 20.16
export DIE_EDGE = 10.08
DIE_SIZE = $(shell awk -v channel=$(LANE_CHANNEL) -v edge=$(DIE_EDGE) \
  '$$1 == "SIZE" { width = 4 * $$2 + 3 * channel + 2 * edge; \
                   width = 0.96 * int(width / 0.96 + 0.999); \
                   printf "%.2f %.2f", width, width / 2; exit }' $(TOP_LANE_LEF))
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = $(DIE_EDGE) $(DIE_EDGE) \
  $(shell echo $(DIE_SIZE) | awk -v edge=$(DIE_EDGE) '{ printf "%.2f %.2f", $$1 - edge, $$2 - edge }')
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# place
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair_wires.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/supplies.tcl
