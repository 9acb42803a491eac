# trig_lane: synthesis, floorplan, placement, checks and views of the partition

LANE_VARIANT ?= base
LANE_VERILOG ?= $(LANE_RTL)
LANE_CORES ?= 8

LANE_CONFIG := flow/trig_lane/config.mk
LANE_SDC := constraints/trig_lane.sdc
LANE_WORK := $(BUILD)/flow/trig_lane
LANE_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/trig_lane/$(LANE_VARIANT)
LANE_REPORTS := $(LANE_WORK)/reports/ihp-sg13g2/trig_lane/$(LANE_VARIANT)
LANE_LOGS := $(LANE_WORK)/logs/ihp-sg13g2/trig_lane/$(LANE_VARIANT)
LANE_STAMPS := $(LANE_WORK)/stamps/$(LANE_VARIANT)
LANE_VIEWS := $(BUILD)/views

LANE_FLOORPLAN_TCL := flow/trig_lane/floorplan.tcl flow/trig_lane/pins.tcl \
                      flow/trig_lane/macros.tcl flow/trig_lane/tracks.tcl \
                      flow/trig_lane/routing_layers.tcl flow/trig_lane/pdn.tcl \
                      flow/trig_lane/scan_replace.tcl
LANE_PLACE_TCL := flow/trig_lane/standin_pins.tcl flow/trig_lane/scan_stitch.tcl flow/trig_lane/repair_place.tcl \
                  flow/trig_lane/report_place.tcl

SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LANE_SRAM_LIB := $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist
LANE_SLOW_LIBS := $(LANE_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_SRAM_LIB)_slow_1p08V_125C.lib
LANE_FAST_LIBS := $(LANE_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_SRAM_LIB)_fast_1p32V_m55C.lib
LANE_TYP_LIBS := $(LANE_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(LANE_SRAM_LIB)_typ_1p20V_25C.lib

LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/$(LANE_CONFIG) WORK_HOME=$(ROOT)/$(LANE_WORK) \
  FLOW_VARIANT=$(LANE_VARIANT) NUM_CORES=$(LANE_CORES) \
  LANE_VERILOG="$(addprefix $(ROOT)/,$(LANE_VERILOG))"
LANE_OPENROAD = openroad -no_init -exit -threads $(LANE_CORES)

.PHONY: lane-synth lane-floorplan lane-place lane-abstract check-lane

lane-synth: $(LANE_STAMPS)/synth.done
lane-floorplan: $(LANE_STAMPS)/floorplan.done
lane-place: $(LANE_STAMPS)/place.done
lane-abstract: $(LANE_VIEWS)/trig_lane.lef

# Synthesis
$(LANE_STAMPS)/synth.sha: $(LANE_VERILOG) $(LANE_SDC) $(LANE_CONFIG) FORCE
	$(stamp)

$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.sha
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Floorplan, macros, pins, scan flops and power grid
$(LANE_STAMPS)/floorplan.sha: $(LANE_STAMPS)/synth.sha $(LANE_FLOORPLAN_TCL) FORCE
	$(stamp)

$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/floorplan.sha $(LANE_STAMPS)/synth.done
	$(LANE_ORFS) do-floorplan
	touch $@

# Global placement, scan stitching, repair, detailed placement, then a global
# route for the congestion map
$(LANE_STAMPS)/place.sha: $(LANE_STAMPS)/floorplan.sha $(LANE_PLACE_TCL) FORCE
	$(stamp)

$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/place.sha $(LANE_STAMPS)/floorplan.done
	$(LANE_ORFS) do-place
	cd $(LANE_REPORTS) && LANE_ODB=$(ROOT)/$(LANE_RESULTS)/3_place.odb LANE_SDC=$(ROOT)/$(LANE_SDC) \
	  LANE_LIBS="$(LANE_SLOW_LIBS)" LANE_FLOW=$(ROOT)/flow/trig_lane \
	  $(LANE_OPENROAD) $(ROOT)/flow/trig_lane/report_place.tcl 2>&1 | tee $(ROOT)/$(LANE_LOGS)/3_6_report_place.log
	touch $@

# Checks of the placed lane
check-lane: $(LANE_STAMPS)/place.done
	LANE_ODB=$(LANE_RESULTS)/3_place.odb LANE_SDC=$(LANE_SDC) LANE_LIBS="$(LANE_SLOW_LIBS)" \
	  $(LANE_OPENROAD) scripts/check_place.tcl
	LANE_ODB=$(LANE_RESULTS)/3_place.odb LANE_CONFIG=$(LANE_CONFIG) LANE_REPORT=$(LANE_REPORTS)/lane_place.rpt \
	  $(LANE_OPENROAD) scripts/check_floorplan_lane.tcl

# Abstract views of the placed lane for the top, one corner a session, from
# the constraints without drivers
$(LANE_VIEWS)/trig_lane.lef: $(LANE_STAMPS)/place.done flow/trig_lane/abstract.tcl
	@mkdir -p $(LANE_VIEWS)
	LANE_CORNER=fast LANE_LIBS="$(LANE_FAST_LIBS)" $(LANE_VIEW_SESSION)
	LANE_CORNER=typ LANE_LIBS="$(LANE_TYP_LIBS)" $(LANE_VIEW_SESSION)
	LANE_CORNER=slow LANE_LIBS="$(LANE_SLOW_LIBS)" $(LANE_VIEW_SESSION)

LANE_VIEW_SESSION = LANE_VIEWS=1 LANE_ODB=$(LANE_RESULTS)/3_place.odb LANE_SDC=$(LANE_SDC) \
  LANE_VIEWS_DIR=$(LANE_VIEWS) $(LANE_OPENROAD) flow/trig_lane/abstract.tcl
