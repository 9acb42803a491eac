# ephraim_trig top through placement, and its floorplan checks

TOP_WORK := $(BUILD)/flow/ephraim_trig
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/ephraim_trig/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/ephraim_trig/base
TOP_STAMPS := $(TOP_WORK)/stamps
# Thread counts are pinned, since a stage repeats exactly only on the same count
TOP_THREADS := 8
TOP_ROUTE_THREADS := 10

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

.PHONY: top-synth top-synth-early top-floorplan top-place check-top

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

# Synthesis for CI's early run, before the lane has views. A stub with the
# ports of the lane's synthesized netlist stands for the lane, since the
# lane's RTL would leave its parameters on each instance, which sta can't read.
TOP_EARLY_WORK := $(BUILD)/flow/ephraim_trig.early
TOP_EARLY_NETLIST := $(TOP_EARLY_WORK)/results/ihp-sg13g2/ephraim_trig/base/1_2_yosys.v
TOP_EARLY_STUB := $(TOP_EARLY_WORK)/trig_lane_stub.v

$(TOP_EARLY_STUB): $(LANE_STAMPS)/synth.done
	@mkdir -p $(dir $@)
	awk '/^module trig_lane\(/ { head = 1 } \
	     head { print; if (/\);[ \t]*$$/) { head = 0; ports = 1 }; next } \
	     ports && /^ *(input|output|inout) / { print } \
	     ports && /^endmodule/ { print; exit }' $(LANE_RESULTS)/1_2_yosys.v > $@.new
	grep -q '^endmodule' $@.new && grep -q 'input clk;' $@.new
	mv $@.new $@

$(TOP_EARLY_WORK)/synth.sha: $(TOP_VERILOG) $(TOP_EARLY_STUB) constraints/ephraim_trig.sdc \
    flow/ephraim_trig/config.mk FORCE
	$(stamp)

$(TOP_EARLY_WORK)/synth.done: $(TOP_EARLY_WORK)/synth.sha
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/ephraim_trig/config.mk \
	  WORK_HOME=$(ROOT)/$(TOP_EARLY_WORK) NUM_CORES=$(TOP_THREADS) TOP_SYNTH_ONLY=1 \
	  TOP_VERILOG="$(abspath $(TOP_VERILOG))" TOP_LANE_RTL=$(abspath $(TOP_EARLY_STUB)) \
	  TOP_LANE_VIEWS=$(ROOT)/$(TOP_EARLY_WORK)/no_views \
	  do-yosys-canonicalize do-yosys
	touch $@

top-synth-early: $(TOP_EARLY_WORK)/synth.done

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
    $(addprefix flow/ephraim_trig/,pre_place.tcl pin_registers.tcl lane_registers.tcl scan_stitch.tcl \
      repair_wires.tcl supplies.tcl report_place.tcl) FORCE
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


# Clock tree, routing and the final database
TOP_ORFS_LAYOUT = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  WORK_HOME=$(ROOT)/$(TOP_WORK) NUM_CORES=$(TOP_LAYOUT_THREADS) \
  TOP_VERILOG="$(abspath $(TOP_VERILOG))" TOP_LANE_RTL="$(abspath $(TOP_LANE_RTL))" \
  TOP_LANE_VIEWS=$(abspath $(TOP_VIEWS)) \
  TOP_LANE_GDS=$(ROOT)/$(LANE_ECO_RESULTS)/6_final.gds \
  TOP_LANE_BUDGET=$(ROOT)/$(TOP_LANE_BUDGET) TOP_LANE_MEAN_ARRIVALS=$(abspath $(LANE_VIEWS))

# The partition budget and the lane's mean clock arrival at slow and fast,
# which the flow holds the lanes' pins to from the clock tree on
TOP_LANE_BUDGET := scripts/flat_timing/budget.tsv
TOP_LANE_MEAN_ARRIVAL := $(addprefix $(LANE_VIEWS)/trig_lane_,slow.mean_arrival fast.mean_arrival)
TOP_LANE_BUDGET_INPUTS := flow/ephraim_trig/lane_budget.tcl $(TOP_LANE_BUDGET) $(TOP_LANE_MEAN_ARRIVAL)

$(TOP_LANE_MEAN_ARRIVAL): $(LANE_VIEWS)/trig_lane.lef
	test -s $@

.PHONY: top-cts top-grt top-route top-final

# Detailed routing and the stages after it run on more threads
$(TOP_STAMPS)/cts.done $(TOP_STAMPS)/grt.done: TOP_LAYOUT_THREADS = $(TOP_THREADS)
$(TOP_STAMPS)/route.done $(TOP_STAMPS)/final.done $(TOP_STAMPS)/parasitics.done \
  $(TOP_STAMPS)/eco.done $(TOP_STAMPS)/parasitics2.done $(TOP_STAMPS)/eco2.done: \
  TOP_LAYOUT_THREADS = $(TOP_ROUTE_THREADS)

# Clock tree, then setup and hold repair against it
$(TOP_STAMPS)/cts.sha: $(TOP_STAMPS)/place.sha $(addprefix flow/ephraim_trig/,config_cts.mk post_cts.tcl scan_out_wires.tcl) \
    $(TOP_LANE_BUDGET_INPUTS) FORCE
	$(stamp)

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sha $(TOP_STAMPS)/place.done
	$(TOP_ORFS_LAYOUT) DESIGN_CONFIG=$(ROOT)/flow/ephraim_trig/config_cts.mk do-cts
	touch $@

top-cts: $(TOP_STAMPS)/cts.done

# Global route with antenna diodes at the lanes' pins, repair and antenna
# repair
$(TOP_STAMPS)/grt.sha: $(TOP_STAMPS)/cts.sha $(addprefix flow/ephraim_trig/,config_route.mk global_route.tcl lane_diodes.tcl) \
                     flow/sram_diodes.tcl FORCE
	$(stamp)

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sha $(TOP_STAMPS)/cts.done
	$(TOP_ORFS_LAYOUT) DESIGN_CONFIG=$(ROOT)/flow/ephraim_trig/config_route.mk do-5_1_grt
	touch $@

top-grt: $(TOP_STAMPS)/grt.done

# Detailed route, antenna repair and fill
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done
	$(TOP_ORFS_LAYOUT) DESIGN_CONFIG=$(ROOT)/flow/ephraim_trig/config_route.mk \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

top-route: $(TOP_STAMPS)/route.done

# Final database, reports and GDS with the routed lane's GDS
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done $(LANE_STAMPS)/eco.done
	$(TOP_ORFS_LAYOUT) DESIGN_CONFIG=$(ROOT)/flow/ephraim_trig/config_route.mk do-finish do-gds
	touch $@

# Post-route ECO (variant eco) on sign-off's extracted wires of the routed
# top, as for the lane
TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/ephraim_trig/eco
TOP_ECO_PARASITICS := $(BUILD)/signoff/ephraim_trig.routed

# The hold margin is wider than the lane's, since flat timing clocked the
# top's link buffer 12.7 ps later than the top's own sign-off did
# (register_writes).
TOP_ECO_MARGINS := ECO_SETUP_MARGIN=0.03 ECO_HOLD_MARGIN=0.07 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
  ECO_SRAM_REACH=150 ECO_WEAK_DELAY=0.35 ECO_WEAK_REACH=80 \
  ECO_CONSTRAINTS_TCL=$(ROOT)/flow/ephraim_trig/lane_budget.tcl ECO_DIODES_NO_FANOUT=1

$(TOP_STAMPS)/parasitics.done: $(TOP_STAMPS)/final.done
	-signoff run signoff/ephraim_trig.toml -D variant=base --only parasitics \
	  --out $(TOP_ECO_PARASITICS) -j $(TOP_LAYOUT_THREADS)
	test -s $(TOP_ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
	test -s $(TOP_ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	touch $@

# The ECO's script, settings and budget, by content
$(TOP_STAMPS)/eco.sha: flow/eco.tcl $(TOP_LANE_BUDGET_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@{ cat flow/eco.tcl $(TOP_LANE_BUDGET_INPUTS); echo '$(subst $(ROOT)/,,$(TOP_ECO_MARGINS))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/parasitics.done $(TOP_STAMPS)/eco.sha
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	ECO_SOURCE_ODB=$(ROOT)/$(TOP_RESULTS)/6_final.odb ECO_SDC=$(ROOT)/constraints/ephraim_trig.sdc \
	  ECO_PARASITICS=$(ROOT)/$(TOP_ECO_PARASITICS)/parasitics $(TOP_ECO_MARGINS) \
	  $(TOP_ORFS_LAYOUT) FLOW_VARIANT=eco DESIGN_CONFIG=$(ROOT)/flow/ephraim_trig/config_route.mk run \
	  RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ORFS_LAYOUT) FLOW_VARIANT=eco DESIGN_CONFIG=$(ROOT)/flow/ephraim_trig/config_route.mk \
	  do-6_final.sdc do-6_report do-gds
	test -s $(TOP_ECO_RESULTS)/6_final.gds
	touch $@

# Second ECO round (variant eco2) on sign-off's extracted wires of the first
# round's layout. The first round's new wires took up to 1.4 ns from a few
# link paths that it had met (top_closure), and a second round on their
# extracted wires repairs what is left.
TOP_ECO2_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/ephraim_trig/eco2
TOP_ECO2_PARASITICS := $(BUILD)/signoff/ephraim_trig.eco_routed

$(TOP_STAMPS)/parasitics2.done: $(TOP_STAMPS)/eco.done
	-signoff run signoff/ephraim_trig.toml -D variant=eco --only parasitics \
	  --out $(TOP_ECO2_PARASITICS) -j $(TOP_LAYOUT_THREADS)
	test -s $(TOP_ECO2_PARASITICS)/parasitics/slow_1p08V_125C.spef
	test -s $(TOP_ECO2_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	touch $@

$(TOP_STAMPS)/eco2.done: $(TOP_STAMPS)/parasitics2.done $(TOP_STAMPS)/eco.sha
	rm -rf $(TOP_ECO2_RESULTS)
	mkdir -p $(TOP_ECO2_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO2_RESULTS)/5_route.sdc
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO2_RESULTS)/6_1_fill.sdc
	ECO_SOURCE_ODB=$(ROOT)/$(TOP_ECO_RESULTS)/6_final.odb ECO_SDC=$(ROOT)/constraints/ephraim_trig.sdc \
	  ECO_PARASITICS=$(ROOT)/$(TOP_ECO2_PARASITICS)/parasitics $(TOP_ECO_MARGINS) \
	  $(TOP_ORFS_LAYOUT) FLOW_VARIANT=eco2 DESIGN_CONFIG=$(ROOT)/flow/ephraim_trig/config_route.mk run \
	  RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -s $(TOP_ECO2_RESULTS)/6_1_fill.odb
	$(TOP_ORFS_LAYOUT) FLOW_VARIANT=eco2 DESIGN_CONFIG=$(ROOT)/flow/ephraim_trig/config_route.mk \
	  do-6_final.sdc do-6_report do-gds
	test -s $(TOP_ECO2_RESULTS)/6_final.gds
	touch $@

top-final: $(TOP_STAMPS)/eco2.done

# Die outline from the lane's outline, the channels and the 2:1 rule,
# compared with the top's floorplan
.PHONY: die-outline
die-outline: $(TOP_STAMPS)/floorplan.done
	@mkdir -p $(BUILD)/outline
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb $(TOP_OPENROAD) scripts/die_outline/die_area.tcl \
	  > $(BUILD)/outline/die_area.log 2>&1 || { cat $(BUILD)/outline/die_area.log; exit 1; }
	$(PYTHON) scripts/die_outline/die_outline.py --lef $(TOP_VIEWS)/trig_lane.lef \
	  --lane-log $(LANE_LOGS)/2_1_floorplan.log --top-config flow/ephraim_trig/config.mk \
	  --die "$$(sed -n 's/^DIE //p' $(BUILD)/outline/die_area.log)" > $(BUILD)/outline/die_outline.txt \
	  || { cat $(BUILD)/outline/die_outline.txt; exit 1; }
	cat $(BUILD)/outline/die_outline.txt
