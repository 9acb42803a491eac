# Runs of the top-level bench that the RTL fails today, kept out of the
# bench's run list

ifndef TOP_RTL
  $(error flow/bench_misses.mk needs LANE_RTL and TOP_RTL: include it from the Makefile)
endif

BENCH_MISSES ?= misses/lane_enable
MISS_BUILD ?= $(BUILD)/bench_misses
MISS_THREADS ?= 2
MISS_PERIOD_NS := 7.27

# The bench reads tests/cases below the folder it runs in, so a regenerated
# copy of the cases can be run in place of the committed ones
MISS_ROOT ?= $(CURDIR)

.PHONY: bench-misses

# The SRAM's functional model from the kit, and the scan check's latch model
# of the clock gate without the SRAM black box that follows it there
MISS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MISS_MODELS := $(MISS_BUILD)/clock_gate.v $(MISS_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(MISS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MISS_BENCH := tb/trig_link_controller.sv tb/ephraim_trig_tb.sv

$(MISS_BUILD)/clock_gate.v: scripts/scan_shift/kit_cells.v
	@mkdir -p $(dir $@)
	sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $< > $@
	grep -q '^endmodule' $@

$(MISS_BUILD)/obj/bench: $(MISS_MODELS) $(LANE_RTL) $(TOP_RTL) $(MISS_BENCH)
	@mkdir -p $(dir $@)
	verilator --binary --timing -j $(MISS_THREADS) --build-jobs $(MISS_THREADS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-assign unique --x-initial unique \
	  --top-module ephraim_trig_tb -Mdir $(dir $@) -o bench $^ > $(MISS_BUILD)/verilate.log 2>&1 \
	  || { tail -20 $(MISS_BUILD)/verilate.log; exit 1; }

# A run passes with a zero exit, a BENCH PASS line and no BENCH FAIL or error
# line. Every run is made, and the target fails while any one fails.
bench-misses: $(MISS_BUILD)/obj/bench
	@mkdir -p $(MISS_BUILD)/runs
	@status=0; \
	for name in $(BENCH_MISSES); do \
	  log=$(abspath $(MISS_BUILD))/runs/$$(echo $$name | tr / .).log; \
	  ( cd $(MISS_ROOT) && $(abspath $(MISS_BUILD))/obj/bench +verilator+seed+1 +test=$$name \
	    +period_ns=$(MISS_PERIOD_NS) ) > $$log 2>&1; code=$$?; \
	  grep -E '^(ERROR|SUMMARY|  triggers|  stream)' $$log; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '^(BENCH FAIL|ERROR|%Error)' $$log; then \
	    echo "bench-misses: $$name PASS"; \
	  else \
	    echo "bench-misses: $$name FAIL (exit $$code, log $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
