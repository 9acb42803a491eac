# ephraim_trig top through placement, and its floorplan checks

TOP_WORK := $(BUILD)/flow/ephraim_trig
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/ephraim_trig/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/ephraim_trig/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_THREADS := 4

TOP_VERILOG ?= $(TOP_RTL) rtl/trig_sram64x64.sv rtl/trig_clock_gate.sv
TOP_LANE_RTL ?= $(filter-out $(TOP_VERILOG),$(LANE_RTL))
TOP_LANE_VIEWS ?= $(BUILD)/views
TOP_LANE_LEF := $(TOP_LANE_VIEWS)/trig_lane.lef
TOP_LANE_LIBS := $(addprefix $(TOP_LANE_VIEWS)/trig_lane_,slow.lib fast.lib typ.lib)

TOP_VIEWS := $(TOP_WORK)/views

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/ephraim_trig/config.mk \
  WORK_HOME=$(ROOT)/$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  TOP_VERILOG="$(abspath $(TOP_VERILOG))" TOP_LANE_RTL="$(abspath $(TOP_LANE_RTL))" \
  TOP_LANE_VIEWS=$(abspath $(TOP_VIEWS))
TOP_OPENROAD = openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
TOP_CHECK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(TOP_VIEWS)/trig_lane_slow.lib

.PHONY: top-synth top-floorplan top-place check-top

# The lane's views come with its abstract. Each run takes a copy, so that a
# new abstract written during the run can't mix with the old one.
$(TOP_LANE_LIBS): $(TOP_LANE_LEF)
	test -f $@

$(TOP_STAMPS)/views.sha: $(TOP_LANE_LEF) $(TOP_LANE_LIBS) FORCE
	$(stamp)

$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.sha
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_LANE_LEF) $(TOP_LANE_LIBS) $(TOP_VIEWS)/
	touch $@

# Synthesis, the lanes as black boxes. Its database holds the lane's LEF, so
# a new abstract starts the top again from here.
$(TOP_STAMPS)/synth.sha: $(TOP_VERILOG) $(TOP_STAMPS)/views.sha constraints/ephraim_trig.sdc \
    flow/ephraim_trig/config.mk FORCE
	$(stamp)

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sha $(TOP_STAMPS)/views.done
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ephraim_trig/report_synth.tcl
	touch $@

top-synth: $(TOP_STAMPS)/synth.done

# floorplan, lanes, SRAM, pins, scan flops, rows and power grid
$(TOP_STAMPS)/floorplan.sha: $(TOP_STAMPS)/synth.sha \
    $(addprefix flow/ephraim_trig/,floorplan.tcl pins.tcl rows.tcl pdn.tcl tracks.tcl \
      fastroute.tcl scan_replace.tcl) FORCE
	$(stamp)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sha $(TOP_STAMPS)/synth.done
	$(TOP_ORFS) do-floorplan
	touch $@

top-floorplan: $(TOP_STAMPS)/floorplan.done

# pin registers, global placement, scan stitching, repair and legalization,
# with the lane's placed views at the slow and fast corners
$(TOP_STAMPS)/place.sha: $(TOP_STAMPS)/floorplan.sha \
    $(addprefix flow/ephraim_trig/,pin_registers.tcl scan_stitch.tcl supplies.tcl report_place.tcl) FORCE
	$(stamp)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sha $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ephraim_trig/report_place.tcl
	touch $@

top-place: $(TOP_STAMPS)/place.done

# floorplan and placement checks on the placed top
check-top: $(TOP_STAMPS)/place.done
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_CONFIG=flow/ephraim_trig/config.mk \
	  $(TOP_OPENROAD) scripts/check_floorplan_top.tcl
	LANE_ODB=$(TOP_RESULTS)/3_place.odb LANE_SDC=constraints/ephraim_trig.sdc \
	  LANE_LIBS="$(TOP_CHECK_LIBS)" $(TOP_OPENROAD) scripts/check_place.tcl
