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

# Abstract views of the routed lane for the top, one corner a session, from
# the constraints without drivers. Each corner is timed on sign-off's
# extraction of the ECO's layout at that corner, which scales the wire
# capacitance as sign-off's timing does.
LANE_VIEW_PARASITICS := $(BUILD)/signoff/trig_lane.views

$(LANE_STAMPS)/view_parasitics.done: $(LANE_STAMPS)/eco.done
	-signoff run signoff/trig_lane.toml --only parasitics \
	  --out $(LANE_VIEW_PARASITICS) -j $(LANE_CORES)
	test -s $(LANE_VIEW_PARASITICS)/parasitics/slow_1p08V_125C.spef
	test -s $(LANE_VIEW_PARASITICS)/parasitics/typ_1p20V_25C.spef
	test -s $(LANE_VIEW_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	touch $@

$(LANE_VIEWS)/trig_lane.lef: $(LANE_STAMPS)/view_parasitics.done flow/trig_lane/abstract.tcl
	@mkdir -p $(LANE_VIEWS)
	LANE_CORNER=fast LANE_LIBS="$(LANE_FAST_LIBS)" \
	  LANE_SPEF=$(LANE_VIEW_PARASITICS)/parasitics/fast_1p32V_m40C.spef $(LANE_VIEW_SESSION)
	LANE_CORNER=typ LANE_LIBS="$(LANE_TYP_LIBS)" \
	  LANE_SPEF=$(LANE_VIEW_PARASITICS)/parasitics/typ_1p20V_25C.spef $(LANE_VIEW_SESSION)
	LANE_CORNER=slow LANE_LIBS="$(LANE_SLOW_LIBS)" \
	  LANE_SPEF=$(LANE_VIEW_PARASITICS)/parasitics/slow_1p08V_125C.spef $(LANE_VIEW_SESSION)

LANE_VIEW_SESSION = LANE_VIEWS=1 LANE_ODB=$(LANE_ECO_RESULTS)/6_final.odb LANE_SDC=$(LANE_SDC) \
  LANE_VIEWS_DIR=$(LANE_VIEWS) $(LANE_OPENROAD) flow/trig_lane/abstract.tcl

# Clock tree, routing and the final database. These stages read their own
# configurations, which add to the placed lane's, so the placed database
# stays as the stages above build it.
LANE_CTS_CONFIG := flow/trig_lane/config_cts.mk
LANE_ROUTE_CONFIG := flow/trig_lane/config_route.mk
LANE_CTS_TCL := flow/trig_lane/post_cts.tcl
LANE_ROUTE_TCL := flow/trig_lane/global_route.tcl flow/trig_lane/routing_layers.tcl flow/sram_diodes.tcl

LANE_ORFS_LAYOUT = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  WORK_HOME=$(ROOT)/$(LANE_WORK) FLOW_VARIANT=$(LANE_VARIANT) NUM_CORES=$(LANE_CORES) \
  LANE_VERILOG="$(addprefix $(ROOT)/,$(LANE_VERILOG))"

.PHONY: lane-cts lane-grt lane-route lane-final

lane-cts: $(LANE_REPORTS)/clock_slow.rpt $(LANE_REPORTS)/clock_fast.rpt
lane-grt: $(LANE_STAMPS)/grt.done
lane-route: $(LANE_STAMPS)/route.done
lane-final: $(LANE_STAMPS)/final.done

# Clock tree, then setup and hold repair against the tree
$(LANE_STAMPS)/cts.sha: $(LANE_STAMPS)/place.sha $(LANE_CTS_CONFIG) $(LANE_CTS_TCL) FORCE
	$(stamp)

$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/cts.sha $(LANE_STAMPS)/place.done
	$(LANE_ORFS_LAYOUT) DESIGN_CONFIG=$(ROOT)/$(LANE_CTS_CONFIG) do-cts
	touch $@

# Insertion delay and skew of the tree at each corner, one corner a session
$(LANE_REPORTS)/clock_%.rpt: $(LANE_STAMPS)/cts.done scripts/clock_report.tcl
	LANE_ODB=$(LANE_RESULTS)/4_cts.odb LANE_SDC=$(LANE_SDC) LANE_CORNER=$* \
	  LANE_LIBS="$(LANE_$(call uppercase,$*)_LIBS)" LANE_REPORT=$@.new \
	  $(LANE_OPENROAD) scripts/clock_report.tcl
	mv $@.new $@

uppercase = $(subst fast,FAST,$(subst slow,SLOW,$(subst typ,TYP,$1)))

# Global route with repair and antenna diodes. ORFS stops on any overflow.
$(LANE_STAMPS)/grt.sha: $(LANE_STAMPS)/cts.sha $(LANE_ROUTE_CONFIG) $(LANE_ROUTE_TCL) FORCE
	$(stamp)

# The clock reports only have to pass, so their dates rerun nothing.
$(LANE_STAMPS)/grt.done: $(LANE_STAMPS)/grt.sha $(LANE_STAMPS)/cts.done \
                         | $(LANE_REPORTS)/clock_slow.rpt $(LANE_REPORTS)/clock_fast.rpt
	$(LANE_ORFS_LAYOUT) DESIGN_CONFIG=$(ROOT)/$(LANE_ROUTE_CONFIG) do-5_1_grt
	touch $@

# Detailed route, antenna repair and fill
$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/grt.done
	$(LANE_ORFS_LAYOUT) DESIGN_CONFIG=$(ROOT)/$(LANE_ROUTE_CONFIG) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, reports and GDS, then the tree again on extracted wires
$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/route.done
	$(LANE_ORFS_LAYOUT) DESIGN_CONFIG=$(ROOT)/$(LANE_ROUTE_CONFIG) do-finish do-gds
	touch $@

# Post-route ECO (variant eco) on sign-off's extracted wires of the routed
# lane. Sign-off's verdict on the base variant belongs to no record; the ECO
# needs only its parasitics, which are tested for.
LANE_ECO_RESULTS := $(LANE_WORK)/results/ihp-sg13g2/trig_lane/eco
LANE_ECO_REPORTS := $(LANE_WORK)/reports/ihp-sg13g2/trig_lane/eco
LANE_ECO_PARASITICS := $(BUILD)/signoff/trig_lane.routed
LANE_ECO_MARGINS := ECO_SETUP_MARGIN=0.03 ECO_HOLD_MARGIN=0.05 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
  ECO_SRAM_REACH=150 ECO_WEAK_DELAY=0.35 ECO_WEAK_REACH=80 ECO_DIODES_NO_FANOUT=1

$(LANE_STAMPS)/parasitics.done: $(LANE_STAMPS)/final.done
	-signoff run signoff/trig_lane.toml -D variant=base --only parasitics \
	  --out $(LANE_ECO_PARASITICS) -j $(LANE_CORES)
	test -s $(LANE_ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
	test -s $(LANE_ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	touch $@

# The ECO's script and settings, by content
$(LANE_STAMPS)/eco.sha: flow/eco.tcl FORCE
	@mkdir -p $(dir $@)
	@{ cat flow/eco.tcl; echo '$(LANE_ECO_MARGINS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

$(LANE_STAMPS)/eco.done: $(LANE_STAMPS)/parasitics.done $(LANE_STAMPS)/eco.sha
	rm -rf $(LANE_ECO_RESULTS)
	mkdir -p $(LANE_ECO_RESULTS)
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/5_route.sdc
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/6_1_fill.sdc
	ECO_SOURCE_ODB=$(ROOT)/$(LANE_RESULTS)/6_final.odb ECO_SDC=$(ROOT)/$(LANE_SDC) \
	  ECO_PARASITICS=$(ROOT)/$(LANE_ECO_PARASITICS)/parasitics $(LANE_ECO_MARGINS) \
	  $(LANE_ORFS_ECO) DESIGN_CONFIG=$(ROOT)/$(LANE_ROUTE_CONFIG) run \
	  RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(LANE_ECO_RESULTS)/6_1_fill.odb
	$(LANE_ORFS_ECO) DESIGN_CONFIG=$(ROOT)/$(LANE_ROUTE_CONFIG) do-6_final.sdc do-6_report do-gds
	test -s $(LANE_ECO_RESULTS)/6_final.gds
	touch $@

# The ECO's thread count is pinned, since its routing repeats exactly only on
# the same count
LANE_ECO_CORES := 6
LANE_ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  WORK_HOME=$(ROOT)/$(LANE_WORK) FLOW_VARIANT=eco NUM_CORES=$(LANE_ECO_CORES) \
  LANE_VERILOG="$(addprefix $(ROOT)/,$(LANE_VERILOG))"

lane-final: $(LANE_REPORTS)/final_clock_slow.rpt $(LANE_REPORTS)/final_clock_fast.rpt

$(LANE_REPORTS)/final_clock_%.rpt: $(LANE_STAMPS)/eco.done scripts/clock_report.tcl
	LANE_ODB=$(LANE_ECO_RESULTS)/6_final.odb LANE_SDC=$(LANE_SDC) LANE_CORNER=$* \
	  LANE_LIBS="$(LANE_$(call uppercase,$*)_LIBS)" LANE_REPORT=$@.new \
	  $(LANE_OPENROAD) scripts/clock_report.tcl
	mv $@.new $@

