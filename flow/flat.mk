# Flat timing of ephraim_trig with its four lanes, its clock insertion and
# skew, and the lane budget against the flat arrivals

ifndef TOP_RESULTS
  $(error flow/flat.mk needs TOP_RESULTS: include it after the flows)
endif

FLAT := $(BUILD)/flat
FLAT_THREADS := 4
FLAT_MODES := func shift
FLAT_SLOW := slow_1p08V_125C
FLAT_FAST := fast_1p32V_m40C
FLAT_BUDGET := scripts/flat_timing/budget.tsv
FLAT_SCRIPTS := scripts/flat_timing/flat_timing.tcl scripts/flat_timing/flat_report.py $(FLAT_BUDGET)

# Liberty of each corner. The SRAM's fast view is characterized at -55 C.
FLAT_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_LIBS_slow_1p08V_125C := $(FLAT_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLAT_SRAM_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBS_fast_1p32V_m40C := $(FLAT_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(FLAT_SRAM_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib

# Final results of both levels, as each level's sign-off run extracted them.
# The netlist comes from the same run as the SPEF, because the flow's
# 6_final.v leaves out the antenna diodes that the SPEF names, and the nets
# whose wire passes a diode pin then lose part of their RC tree.
FLAT_LANE_SIGNOFF ?= $(BUILD)/signoff/trig_lane.full
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/ephraim_trig.full
FLAT_LANE_NETLIST ?= $(FLAT_LANE_SIGNOFF)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_LANE_PARASITICS ?= $(FLAT_LANE_SIGNOFF)/parasitics
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_SIGNOFF)/parasitics
FLAT_LANE_SPEF ?= $(FLAT_LANE_PARASITICS)/$(1).spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_PARASITICS)/$(1).spef
FLAT_LANE_TIMING ?= $(FLAT_LANE_SIGNOFF)/timing
FLAT_TOP_TIMING ?= $(FLAT_TOP_SIGNOFF)/timing
FLAT_LANE_SDC ?= constraints/trig_lane.sdc
FLAT_TOP_SDC ?= constraints/ephraim_trig.sdc
FLAT_RUN = $(FLAT)

.PHONY: flat-timing flat-timing-dev flat-timing-broken

# One sta session in a subshell: mode $(1), corner $(2), lane SPEF $(3)
flat_session = ( \
  echo "flat_timing: session $(1) $(2)"; \
  for file in $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST) $(3) $(call FLAT_TOP_SPEF,$(2)) $(FLAT_LIBS_$(2)); do \
    test -f $$file || { echo "flat_timing: FAIL, missing $$file"; exit 1; }; \
  done; \
  rm -rf $(FLAT_RUN)/$(1)/$(2) && mkdir -p $(FLAT_RUN)/$(1)/$(2) || exit 1; \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
    FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
    FLAT_LANE_SPEF=$(3) FLAT_TOP_SPEF=$(call FLAT_TOP_SPEF,$(2)) \
    FLAT_LANE_SDC=$(FLAT_LANE_SDC) FLAT_TOP_SDC=$(FLAT_TOP_SDC) \
    FLAT_OUT=$(FLAT_RUN)/$(1)/$(2) \
    sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing/flat_timing.tcl \
    > $(FLAT_RUN)/$(1)/$(2)/session.log 2>&1; \
  status=$$?; \
  grep '^flat_timing' $(FLAT_RUN)/$(1)/$(2)/session.log; \
  test $$status -eq 0 && grep -q '^flat_timing: session .* done' $(FLAT_RUN)/$(1)/$(2)/session.log )

# Four sessions in turn, so that no more than FLAT_THREADS threads run, then
# the report, which fails on a timing miss or a pin over its budget
define flat_sessions
	@$(call flat_session,func,$(FLAT_SLOW),$(call FLAT_LANE_SPEF,$(FLAT_SLOW)))
	@$(call flat_session,func,$(FLAT_FAST),$(call FLAT_LANE_SPEF,$(FLAT_FAST)))
	@$(call flat_session,shift,$(FLAT_SLOW),$(call FLAT_LANE_SPEF,$(FLAT_SLOW)))
	@$(call flat_session,shift,$(FLAT_FAST),$(call FLAT_LANE_SPEF,$(FLAT_FAST)))
endef

# Clock limits of the specification, and the fewest sinks that an instance
# can have before its count is taken as a sign of a broken clock net
FLAT_INSERTION_LIMIT ?= 5.1
FLAT_SKEW_LIMIT ?= 0.6
FLAT_MIN_SINKS ?= 1000

FLAT_REPORT = $(PYTHON) scripts/flat_timing/flat_report.py --run $(FLAT_RUN) --lane-alone $(FLAT_LANE_TIMING) \
  --budget $(FLAT_BUDGET) --lane-sdc $(FLAT_LANE_SDC) --modes $(FLAT_MODES) --slow $(FLAT_SLOW) --fast $(FLAT_FAST) \
  --insertion-limit $(FLAT_INSERTION_LIMIT) --skew-limit $(FLAT_SKEW_LIMIT) --min-sinks $(FLAT_MIN_SINKS) \
  --inputs "Lane $(FLAT_LANE_NETLIST) with $(call FLAT_LANE_SPEF,CORNER), top $(FLAT_TOP_NETLIST) with $(call FLAT_TOP_SPEF,CORNER)."

# The report also compares the top's paths with the top's own sign-off run,
# and writes ports.tsv and ports_summary.txt beside report.txt
flat-timing: $(FLAT_SCRIPTS)
	$(flat_sessions)
	$(FLAT_REPORT) --top-alone $(FLAT_TOP_TIMING)

# The top before it is routed, from its placed database or, with
# FLAT_DEV_STAGE=4_cts, from its clock tree. Its parasitics are estimated
# from the placement, one set for both corners. A timing miss is expected
# there and still gives the report (status 1). A clock miss (status 3) is
# accepted only from the placed top, which has no clock tree.
FLAT_DEV := $(FLAT)/dev
FLAT_DEV_LANE_NETLIST ?= $(FLAT_LANE_SIGNOFF)/layout/final.v
FLAT_DEV_STAGE ?= 3_place
FLAT_DEV_TOP_ODB ?= $(TOP_RESULTS)/$(FLAT_DEV_STAGE).odb
FLAT_DEV_TOP := $(FLAT_DEV)/$(FLAT_DEV_STAGE)
FLAT_DEV_ACCEPTED := $(if $(filter 3_place,$(FLAT_DEV_STAGE)),1 3,1)

$(FLAT_DEV_TOP)/ephraim_trig.v: $(FLAT_DEV_TOP_ODB) scripts/flat_timing/placed_top.tcl
	@mkdir -p $(dir $@)
	rm -f $@
	FLAT_TOP_ODB=$< FLAT_TOP_NETLIST=$@ FLAT_TOP_SPEF=$(FLAT_DEV_TOP)/ephraim_trig.estimate.spef \
	  FLAT_LIBS="$(FLAT_LIBS_$(FLAT_SLOW))" openroad -no_init -no_splash -exit -threads $(FLAT_THREADS) \
	  scripts/flat_timing/placed_top.tcl > $(FLAT_DEV_TOP)/placed_top.log 2>&1 \
	  && test -s $@ || { tail -20 $(FLAT_DEV_TOP)/placed_top.log; exit 1; }

flat-timing-dev: FLAT_RUN = $(FLAT_DEV_TOP)/run
flat-timing-dev: FLAT_LANE_NETLIST = $(FLAT_DEV_LANE_NETLIST)
flat-timing-dev: FLAT_TOP_NETLIST = $(FLAT_DEV_TOP)/ephraim_trig.v
flat-timing-dev: FLAT_TOP_SPEF = $(FLAT_DEV_TOP)/ephraim_trig.estimate.spef
flat-timing-dev: $(FLAT_DEV_TOP)/ephraim_trig.v $(FLAT_SCRIPTS)
	$(flat_sessions)
	$(FLAT_REPORT) || { status=$$?; [[ " $(FLAT_DEV_ACCEPTED) " == *" $$status "* ]]; }

# Passes only when a lane SPEF whose names match no net of the lane stops the
# first session. The copy renames every entry of its name map.
FLAT_BROKEN := $(FLAT)/broken
FLAT_BROKEN_SOURCE := $(call FLAT_LANE_SPEF,$(FLAT_SLOW))

flat-timing-broken: FLAT_RUN = $(FLAT_BROKEN)
flat-timing-broken: $(FLAT_SCRIPTS)
	@mkdir -p $(FLAT_BROKEN)
	awk '/^\*NAME_MAP/ { names = 1 } /^\*PORTS|^\*D_NET/ { names = 0 } \
	  names && /^\*[0-9]+ / { $$2 = "stale_" $$2 } { print }' \
	  $(FLAT_BROKEN_SOURCE) > $(FLAT_BROKEN)/$(FLAT_SLOW).spef
	@! $(call flat_session,func,$(FLAT_SLOW),$(FLAT_BROKEN)/$(FLAT_SLOW).spef)
	grep -q '^flat_timing: FAIL, unannotated nets in .*u_lane0 (' $(FLAT_BROKEN)/func/$(FLAT_SLOW)/session.log
