# Hand-off views for chip integration, from the final databases and the
# sign-off run of each level

ifndef TOP_ECO2_RESULTS
  $(error flow/handoff.mk needs TOP_ECO2_RESULTS and LANE_ECO_RESULTS: include it after the flows)
endif

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_THREADS := 2
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# Sign-off runs of the final databases, and the flat timing run of their
# netlists, whose port report goes with the views
HANDOFF_LANE_SIGNOFF ?= $(BUILD)/signoff/trig_lane.full
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/ephraim_trig.full
HANDOFF_FLAT ?= $(BUILD)/flat

HANDOFF_BUDGET := scripts/flat_timing/budget.tsv
HANDOFF_SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
HANDOFF_SRAM_GDS := $(SRAM_VIEWS)/gds/$(HANDOFF_SRAM).gds
HANDOFF_LANE_VIEWS := $(LANE_VIEWS)/trig_lane.lef $(addprefix $(LANE_VIEWS)/trig_lane_,slow.lib typ.lib fast.lib)

HANDOFF_CORNERS := slow typ fast
HANDOFF_EXTRACTION_slow := slow_1p08V_125C
HANDOFF_EXTRACTION_typ := typ_1p20V_25C
HANDOFF_EXTRACTION_fast := fast_1p32V_m40C
HANDOFF_KIT_LIBS_slow = $(LANE_SLOW_LIBS)
HANDOFF_KIT_LIBS_typ = $(LANE_TYP_LIBS)
HANDOFF_KIT_LIBS_fast = $(LANE_FAST_LIBS)
HANDOFF_TOP_LIBS_slow = $(LANE_SLOW_LIBS) $(LANE_VIEWS)/trig_lane_slow.lib
HANDOFF_TOP_LIBS_typ = $(LANE_TYP_LIBS) $(LANE_VIEWS)/trig_lane_typ.lib
HANDOFF_TOP_LIBS_fast = $(LANE_FAST_LIBS) $(LANE_VIEWS)/trig_lane_fast.lib

handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(1)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef)
HANDOFF_LANE_RUN_FILES := $(addprefix $(HANDOFF_LANE_SIGNOFF)/,report.json layout/final.v layout/final.odb) \
  $(call handoff_spefs,$(HANDOFF_LANE_SIGNOFF))
HANDOFF_TOP_RUN_FILES := $(addprefix $(HANDOFF_TOP_SIGNOFF)/,report.json layout/final.v layout/final.odb) \
  $(call handoff_spefs,$(HANDOFF_TOP_SIGNOFF))
HANDOFF_PORTS := $(HANDOFF_FLAT)/ports.tsv $(HANDOFF_FLAT)/ports_summary.txt

.PHONY: handoff handoff-inputs
.NOTPARALLEL: handoff

handoff: handoff-inputs $(HANDOFF)/MANIFEST.sha256

# Inputs are tested here and hashed into stamps below, never made, so that
# the hand-off starts no flow stage, sign-off run or flat timing
handoff_need = for file in $(1); do test -s $$file || { echo "handoff: FAIL, missing $$file, from $(2)"; missing=1; }; done;

handoff-inputs:
	@missing=0; \
	$(call handoff_need,$(LANE_ECO_RESULTS)/6_final.odb $(LANE_ECO_RESULTS)/6_final.gds,make lane-final) \
	$(call handoff_need,$(HANDOFF_LANE_VIEWS),make lane-abstract) \
	$(call handoff_need,$(TOP_ECO2_RESULTS)/6_final.odb $(TOP_ECO2_RESULTS)/6_final.gds,make top-final) \
	$(call handoff_need,$(HANDOFF_LANE_RUN_FILES),signoff run signoff/trig_lane.toml --out $(HANDOFF_LANE_SIGNOFF)) \
	$(call handoff_need,$(HANDOFF_TOP_RUN_FILES),signoff run signoff/ephraim_trig.toml --out $(HANDOFF_TOP_SIGNOFF)) \
	$(call handoff_need,$(HANDOFF_PORTS),make flat-timing) \
	$(call handoff_need,$(HANDOFF_SRAM_GDS) $(HANDOFF_KIT_LIBS_slow) $(HANDOFF_KIT_LIBS_typ) $(HANDOFF_KIT_LIBS_fast),the kit) \
	exit $$missing
	$(PYTHON) scripts/handoff/signoff_inputs.py --run $(HANDOFF_LANE_SIGNOFF) --config signoff/trig_lane.toml \
	  $(LANE_ECO_RESULTS)/6_final.odb $(LANE_ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/handoff/signoff_inputs.py --run $(HANDOFF_TOP_SIGNOFF) --config signoff/ephraim_trig.toml \
	  $(TOP_ECO2_RESULTS)/6_final.odb $(TOP_ECO2_RESULTS)/6_final.gds $(HANDOFF_LANE_VIEWS)
	@for file in $(HANDOFF_PORTS); do \
	  for netlist in $(HANDOFF_LANE_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SIGNOFF)/layout/final.v; do \
	    test $$file -nt $$netlist || { echo "handoff: FAIL, $$file is older than $$netlist: run make flat-timing"; exit 1; }; \
	  done; \
	done

# A stamp of the files listed, rewritten only when their content changes
define handoff_stamp
	@mkdir -p $(dir $@)
	@set -o pipefail; cat $(sort $(1)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# GDS. The top's final GDS already holds the lanes and the SRAMs, so it is
# handed off as sign-off checked it, once each part is found in it unchanged.
HANDOFF_GDS_INPUTS := $(TOP_ECO2_RESULTS)/6_final.gds $(LANE_ECO_RESULTS)/6_final.gds $(HANDOFF_SRAM_GDS) \
  scripts/handoff/check_gds.py

$(HANDOFF_LOGS)/gds.sha: FORCE | handoff-inputs
	$(call handoff_stamp,$(HANDOFF_GDS_INPUTS))

$(HANDOFF)/gds/ephraim_trig.gds: $(HANDOFF_LOGS)/gds.sha
	@mkdir -p $(dir $@)
	klayout -b -r scripts/handoff/check_gds.py -rd chip=$(TOP_ECO2_RESULTS)/6_final.gds -rd top=ephraim_trig \
	  -rd parts="$(LANE_ECO_RESULTS)/6_final.gds $(HANDOFF_SRAM_GDS)" \
	  -rd placements="trig_lane:4 $(HANDOFF_SRAM):1" -rd report=$(HANDOFF_LOGS)/gds_check.txt \
	  > $(HANDOFF_LOGS)/gds_check.log 2>&1 || { cat $(HANDOFF_LOGS)/gds_check.log; exit 1; }
	cat $(HANDOFF_LOGS)/gds_check.txt
	cp $(LANE_ECO_RESULTS)/6_final.gds $(HANDOFF)/gds/trig_lane.gds
	cp $(TOP_ECO2_RESULTS)/6_final.gds $@

# Netlist of the chip: the lane's module and the top's in one file, linked
# against the kit's cells with no module left undefined
HANDOFF_NETLISTS := $(HANDOFF_LANE_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SIGNOFF)/layout/final.v

$(HANDOFF_LOGS)/netlist.sha: FORCE | handoff-inputs
	$(call handoff_stamp,$(HANDOFF_NETLISTS) scripts/handoff/link_netlist.tcl)

$(HANDOFF)/netlist/ephraim_trig.v: $(HANDOFF_LOGS)/netlist.sha
	@mkdir -p $(dir $@)
	cat $(HANDOFF_NETLISTS) > $@.new
	HANDOFF_LIBS="$(HANDOFF_KIT_LIBS_slow)" HANDOFF_NETLIST=$@.new HANDOFF_TOP=ephraim_trig \
	  HANDOFF_LANE=trig_lane HANDOFF_LANES=4 sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
	  scripts/handoff/link_netlist.tcl > $(HANDOFF_LOGS)/link_netlist.log 2>&1; \
	  status=$$?; grep '^link_netlist' $(HANDOFF_LOGS)/link_netlist.log; \
	  test $$status -eq 0 && grep -q '^link_netlist: pass' $(HANDOFF_LOGS)/link_netlist.log
	mv $@.new $@

# Constraints of each level and mode, resolved on the final netlist with all
# three corners loaded. Arguments: level, its SDC, its sign-off run, the
# Liberty variable of the level.
define handoff_resolve
	HANDOFF_LIBS_slow="$($(4)_slow)" HANDOFF_LIBS_typ="$($(4)_typ)" HANDOFF_LIBS_fast="$($(4)_fast)" \
	  HANDOFF_ODB=$(3)/layout/final.odb HANDOFF_SPEF_slow=$(3)/parasitics/$(HANDOFF_EXTRACTION_slow).spef \
	  HANDOFF_SPEF_typ=$(3)/parasitics/$(HANDOFF_EXTRACTION_typ).spef \
	  HANDOFF_SPEF_fast=$(3)/parasitics/$(HANDOFF_EXTRACTION_fast).spef \
	  HANDOFF_MODE=$* HANDOFF_SDC=$(2) HANDOFF_OUT=$@.new \
	  $(HANDOFF_OPENROAD) scripts/handoff/resolve_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$*_sdc.log 2>&1 \
	  && grep -q '^create_clock' $@.new || { tail -20 $(HANDOFF_LOGS)/$(1)_$*_sdc.log; exit 1; }
	mv $@.new $@
endef

$(HANDOFF_LOGS)/lane_sdc.sha: FORCE | handoff-inputs
	$(call handoff_stamp,$(LANE_SDC) $(filter-out %.json %.v,$(HANDOFF_LANE_RUN_FILES)) scripts/handoff/resolve_sdc.tcl)

$(HANDOFF)/sdc/trig_lane_%.sdc: $(HANDOFF_LOGS)/lane_sdc.sha
	@mkdir -p $(dir $@)
	$(call handoff_resolve,trig_lane,$(LANE_SDC),$(HANDOFF_LANE_SIGNOFF),HANDOFF_KIT_LIBS)

$(HANDOFF_LOGS)/top_sdc.sha: FORCE | handoff-inputs
	$(call handoff_stamp,constraints/ephraim_trig.sdc $(filter-out %.json %.v,$(HANDOFF_TOP_RUN_FILES)) \
	  $(filter %.lib,$(HANDOFF_LANE_VIEWS)) scripts/handoff/resolve_sdc.tcl)

$(HANDOFF)/sdc/ephraim_trig_%.sdc: $(HANDOFF_LOGS)/top_sdc.sha
	@mkdir -p $(dir $@)
	$(call handoff_resolve,ephraim_trig,constraints/ephraim_trig.sdc,$(HANDOFF_TOP_SIGNOFF),HANDOFF_TOP_LIBS)

# The top's abstract and timing models, one corner a session, as for the
# lane. The constraints lose their drivers, which write_timing_model would
# count into every arc.
HANDOFF_VIEWS_SDC := $(HANDOFF_LOGS)/ephraim_trig_views.sdc

$(HANDOFF_LOGS)/views.sha: FORCE | handoff-inputs
	$(call handoff_stamp,constraints/ephraim_trig.sdc $(filter-out %.json %.v,$(HANDOFF_TOP_RUN_FILES)) \
	  $(filter %.lib,$(HANDOFF_LANE_VIEWS)) scripts/handoff/views.tcl)

$(HANDOFF)/lef/ephraim_trig.lef: $(HANDOFF_LOGS)/views.sha
	@mkdir -p $(dir $@) $(HANDOFF)/lib
	grep -v '^[[:space:]]*set_driving_cell ' constraints/ephraim_trig.sdc > $(HANDOFF_VIEWS_SDC)
	! grep -q set_driving_cell $(HANDOFF_VIEWS_SDC)
	$(call handoff_view,fast)
	$(call handoff_view,typ)
	$(call handoff_view,slow,HANDOFF_LEF=$@.new)
	mv $@.new $@

handoff_view = HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(HANDOFF_TOP_LIBS_$(1))" \
  HANDOFF_ODB=$(HANDOFF_TOP_SIGNOFF)/layout/final.odb \
  HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION_$(1)).spef \
  HANDOFF_SDC=$(HANDOFF_VIEWS_SDC) HANDOFF_LIB=$(HANDOFF)/lib/ephraim_trig_$(1).lib $(2) \
  $(HANDOFF_OPENROAD) scripts/handoff/views.tcl > $(HANDOFF_LOGS)/views_$(1).log 2>&1 \
  && test -s $(HANDOFF)/lib/ephraim_trig_$(1).lib || { tail -20 $(HANDOFF_LOGS)/views_$(1).log; exit 1; }

# Copies, each written only when its content differs, then the README and
# the manifest
handoff_copy = cmp -s $(1) $(2) || { mkdir -p $(dir $(2)) && cp $(1) $(2); } || exit 1;

HANDOFF_MADE := $(HANDOFF)/gds/ephraim_trig.gds $(HANDOFF)/netlist/ephraim_trig.v $(HANDOFF)/lef/ephraim_trig.lef \
  $(foreach mode,func shift,$(HANDOFF)/sdc/trig_lane_$(mode).sdc $(HANDOFF)/sdc/ephraim_trig_$(mode).sdc)

$(HANDOFF)/MANIFEST.sha256: $(HANDOFF_MADE) FORCE | handoff-inputs
	@$(call handoff_copy,$(LANE_VIEWS)/trig_lane.lef,$(HANDOFF)/lef/trig_lane.lef) \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_copy,$(LANE_VIEWS)/trig_lane_$(corner).lib,$(HANDOFF)/lib/trig_lane_$(corner).lib) \
	  $(call handoff_copy,$(HANDOFF_LANE_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef,$(HANDOFF)/spef/trig_lane_$(HANDOFF_EXTRACTION_$(corner)).spef) \
	  $(call handoff_copy,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef,$(HANDOFF)/spef/ephraim_trig_$(HANDOFF_EXTRACTION_$(corner)).spef)) \
	$(call handoff_copy,$(LANE_SDC),$(HANDOFF)/sdc/source/trig_lane.sdc) \
	$(call handoff_copy,constraints/ephraim_trig.sdc,$(HANDOFF)/sdc/source/ephraim_trig.sdc) \
	$(call handoff_copy,$(HANDOFF_BUDGET),$(HANDOFF)/budget/budget.tsv) \
	$(call handoff_copy,$(HANDOFF_FLAT)/ports.tsv,$(HANDOFF)/budget/ports.tsv) \
	$(call handoff_copy,$(HANDOFF_FLAT)/ports_summary.txt,$(HANDOFF)/budget/ports_summary.txt)
	$(PYTHON) scripts/handoff/readme.py --folder $(HANDOFF) --top-run $(HANDOFF_TOP_SIGNOFF) \
	  --lane-run $(HANDOFF_LANE_SIGNOFF) --top-results $(TOP_ECO2_RESULTS) --lane-results $(LANE_ECO_RESULTS) \
	  --lane-views $(LANE_VIEWS) --top-sdc constraints/ephraim_trig.sdc --lane-sdc $(LANE_SDC) \
	  --budget $(HANDOFF_BUDGET) --flat $(HANDOFF_FLAT) --gds-check $(HANDOFF_LOGS)/gds_check.txt \
	  --link-log $(HANDOFF_LOGS)/link_netlist.log

# Picture of the assembled chip, from the hand-off GDS with every level drawn
.PHONY: chip-picture
chip-picture:
	@test -s $(HANDOFF)/gds/ephraim_trig.gds || { echo "chip-picture: FAIL, no $(HANDOFF)/gds/ephraim_trig.gds, from make handoff"; exit 1; }
	@mkdir -p $(HANDOFF)/picture
	$(PYTHON_EXE) scripts/handoff/chip_picture.py --gds $(HANDOFF)/gds/ephraim_trig.gds \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --out $(HANDOFF)/picture/ephraim_trig.png
