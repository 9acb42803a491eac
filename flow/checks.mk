# Checks that sign-off does not make: scan shift through every chain and
# four-state reset, on the netlists of the placed lane and top

ifndef TOP_RESULTS
  $(error flow/checks.mk needs LANE_RESULTS and TOP_RESULTS: include it after the flows)
endif

CHECK_STAGE ?= 3_place
CHECKS := $(BUILD)/checks/$(CHECK_STAGE)

# The final databases of both levels are the post-route ECO's (the second round at the top)
CHECK_LANE_RESULTS := $(if $(filter 6_final,$(CHECK_STAGE)),$(LANE_ECO_RESULTS),$(LANE_RESULTS))
CHECK_TOP_RESULTS := $(if $(filter 6_final,$(CHECK_STAGE)),$(TOP_ECO2_RESULTS),$(TOP_RESULTS))
CHECK_THREADS := 4
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: check-scan check-reset check-scan-broken check-reset-broken

# Netlists of the placed databases

WRITE_NETLIST = rm -f $@; CHECK_ODB=$< CHECK_NETLIST=$@ \
  openroad -no_init -no_splash -exit -threads 1 scripts/scan_shift/write_netlist.tcl > $(@:.v=.log) 2>&1 \
  && test -s $@ || { cat $(@:.v=.log); exit 1; }

$(CHECKS)/netlist/trig_lane.v: $(CHECK_LANE_RESULTS)/$(CHECK_STAGE).odb scripts/scan_shift/write_netlist.tcl
	@mkdir -p $(dir $@)
	$(WRITE_NETLIST)

$(CHECKS)/netlist/ephraim_trig.v: $(CHECK_TOP_RESULTS)/$(CHECK_STAGE).odb scripts/scan_shift/write_netlist.tcl
	@mkdir -p $(dir $@)
	$(WRITE_NETLIST)

# Scan shift

SCAN := $(CHECKS)/scan
SCAN_CHAINS := $(PYTHON) scripts/scan_shift/scan_chains.py
SCAN_SOURCES := $(SCAN)/models/sg13g2_liberty.v scripts/scan_shift/kit_cells.v
SCAN_BENCH := scripts/scan_shift/scan_shift_tb.sv
SCAN_VERILATE = verilator --binary --timing -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign fast --top-module scan_shift_tb

# read_liberty models every cell but the clock gate, which kit_cells.v adds
$(SCAN)/models/sg13g2_liberty.v: $(CHECK_CELL_LIB)
	@mkdir -p $(dir $@)
	yosys -q -l $(@:.v=.log) -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(SCAN)/trig_lane/chains.svh: $(CHECKS)/netlist/trig_lane.v scripts/scan_shift/scan_chains.py
	@mkdir -p $(dir $@)
	rm -f $@
	$(SCAN_CHAINS) $< --top trig_lane --chains 4 --json $(@:.svh=.json) --include $@ \
	  --break-copy $(dir $@)broken.v > $(@:.svh=.log) 2>&1; status=$$?; cat $(@:.svh=.log); exit $$status

$(SCAN)/ephraim_trig/chains.svh: $(CHECKS)/netlist/ephraim_trig.v $(SCAN)/trig_lane/chains.svh \
    scripts/scan_shift/scan_chains.py
	@mkdir -p $(dir $@)
	rm -f $@
	$(SCAN_CHAINS) $< --top ephraim_trig --chains 20 --box trig_lane=$(SCAN)/trig_lane/chains.json \
	  --json $(@:.svh=.json) --include $@ --break-copy $(dir $@)broken.v > $(@:.svh=.log) 2>&1; \
	  status=$$?; cat $(@:.svh=.log); exit $$status

# The top runs with the placed lane's netlist in each of its four lanes
$(SCAN)/trig_lane/obj/Vscan_shift_tb: $(SCAN)/trig_lane/chains.svh $(SCAN_SOURCES) $(SCAN_BENCH)
	$(SCAN_VERILATE) -DDUT=trig_lane -I$(SCAN)/trig_lane -Mdir $(dir $@) \
	  $(SCAN_SOURCES) $(CHECKS)/netlist/trig_lane.v $(SCAN_BENCH) > $(SCAN)/trig_lane/verilate.log 2>&1 \
	  || { tail -20 $(SCAN)/trig_lane/verilate.log; exit 1; }

$(SCAN)/ephraim_trig/obj/Vscan_shift_tb: $(SCAN)/ephraim_trig/chains.svh $(SCAN_SOURCES) $(SCAN_BENCH)
	$(SCAN_VERILATE) -DDUT=ephraim_trig -I$(SCAN)/ephraim_trig -Mdir $(dir $@) \
	  $(SCAN_SOURCES) $(CHECKS)/netlist/trig_lane.v $(CHECKS)/netlist/ephraim_trig.v $(SCAN_BENCH) \
	  > $(SCAN)/ephraim_trig/verilate.log 2>&1 || { tail -20 $(SCAN)/ephraim_trig/verilate.log; exit 1; }

# Each copy has the SCD pin of one flop in the middle of a chain tied low
$(SCAN)/broken/%/obj/Vscan_shift_tb: $(SCAN)/%/chains.svh $(SCAN_SOURCES) $(SCAN_BENCH)
	@mkdir -p $(SCAN)/broken/$*
	$(SCAN_VERILATE) -DDUT=$* -I$(SCAN)/$* -Mdir $(dir $@) $(SCAN_SOURCES) \
	  $(if $(filter ephraim_trig,$*),$(CHECKS)/netlist/trig_lane.v) $(SCAN)/$*/broken.v $(SCAN_BENCH) \
	  > $(SCAN)/broken/$*/verilate.log 2>&1 || { tail -20 $(SCAN)/broken/$*/verilate.log; exit 1; }

check-scan: $(SCAN)/trig_lane/obj/Vscan_shift_tb $(SCAN)/ephraim_trig/obj/Vscan_shift_tb
	for level in trig_lane ephraim_trig; do \
	  ( cd $(SCAN)/$$level && ./obj/Vscan_shift_tb > shift.log 2>&1 ); status=$$?; \
	  grep '^scan_shift' $(SCAN)/$$level/shift.log; \
	  test $$status -eq 0 && grep -q 'scan_shift: PASS' $(SCAN)/$$level/shift.log || exit 1; \
	done

# Passes only when the bench finds the cut chain
check-scan-broken: $(SCAN)/broken/trig_lane/obj/Vscan_shift_tb $(SCAN)/broken/ephraim_trig/obj/Vscan_shift_tb
	for level in trig_lane ephraim_trig; do \
	  ( cd $(SCAN)/broken/$$level && ./obj/Vscan_shift_tb > shift.log 2>&1 ); \
	  grep 'scan_shift' $(SCAN)/broken/$$level/shift.log; \
	  grep -q 'scan_shift: FAIL' $(SCAN)/broken/$$level/shift.log || exit 1; \
	done

# Four-state reset

RESET := $(CHECKS)/reset
RESET_BENCH := scripts/reset_four_state/reset_tb.v
RESET_BROKEN_FLOP ?= \u_link_tx.ready_run[0]$$_DFFE_PN0P_
RESET_MODELS := $(RESET)/sg13g2_stdcell_qdelay.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
RESET_COMPILE = iverilog -g2012 -DFUNCTIONAL -s reset_tb

# With zero-delay flops, Icarus lets a register behind a clock gate or buffer
# see its neighbour's new value. A 0.1 ns delay on Q orders them.
$(RESET)/sg13g2_stdcell_qdelay.v: $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(dir $@)
	sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' $< > $@
	test $$(grep -c 'buf #0.1 (Q' $@) -gt 0

$(RESET)/reset.vvp: $(CHECKS)/netlist/trig_lane.v $(CHECKS)/netlist/ephraim_trig.v $(RESET_MODELS) $(RESET_BENCH)
	$(RESET_COMPILE) -o $@ $(RESET_MODELS) $(CHECKS)/netlist/trig_lane.v $(CHECKS)/netlist/ephraim_trig.v \
	  $(RESET_BENCH) > $(RESET)/iverilog.log 2>&1 || { grep -v 'sorry: ifnone' $(RESET)/iverilog.log; exit 1; }

$(RESET)/broken/reset.vvp: $(CHECKS)/netlist/trig_lane.v $(CHECKS)/netlist/ephraim_trig.v $(RESET_MODELS) \
    $(RESET_BENCH) scripts/reset_four_state/tie_pin.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/reset_four_state/tie_pin.py $(CHECKS)/netlist/ephraim_trig.v $(dir $@)ephraim_trig.v \
	  '$(RESET_BROKEN_FLOP)' RESET_B 1
	$(RESET_COMPILE) -o $@ $(RESET_MODELS) $(CHECKS)/netlist/trig_lane.v $(dir $@)ephraim_trig.v \
	  $(RESET_BENCH) > $(dir $@)iverilog.log 2>&1 || { grep -v 'sorry: ifnone' $(dir $@)iverilog.log; exit 1; }

check-reset: $(RESET)/reset.vvp
	vvp -n $< > $(RESET)/reset.log 2>&1; status=$$?; \
	  grep 'reset_four_state\|FATAL\|ERROR' $(RESET)/reset.log; \
	  test $$status -eq 0 && grep -q 'reset_four_state: PASS' $(RESET)/reset.log

# Passes only when the bench finds the flop that reset does not reach
check-reset-broken: $(RESET)/broken/reset.vvp
	vvp -n $< > $(RESET)/broken/reset.log 2>&1; \
	  grep 'reset_four_state' $(RESET)/broken/reset.log; \
	  grep -q 'reset_four_state: FAIL$$' $(RESET)/broken/reset.log
