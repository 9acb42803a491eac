# ephraim-trig build: RTL checks, bench cases, flow stages per level, sign-off

SHELL := /bin/bash
export TMPDIR := /tmp
ROOT := $(CURDIR)
BUILD := build
PYTHON ?= python3

LANE_RTL := rtl/trig_sram64x64.sv rtl/trig_clock_gate.sv rtl/lane_interp.sv \
            rtl/lane_preamble.sv rtl/lane_edge_finder.sv rtl/lane_data_encoder.sv \
            rtl/lane_queue.sv rtl/lane_matcher.sv rtl/trig_lane.sv
TOP_RTL := rtl/trig_reset_sync.sv rtl/trig_fe_rx.sv rtl/trig_cfg_parser.sv \
           rtl/trig_cmd_decoder.sv rtl/trig_desc_queue.sv rtl/trig_combiner.sv \
           rtl/trig_link_tx.sv rtl/ephraim_trig.sv

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a fresh checkout with new dates rebuilds nothing.
define stamp
	@mkdir -p $(dir $@)
	@cat $(sort $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: all help lint check-cases lane-bench descriptor-sweep test signoff views FORCE
FORCE:

help:
	@echo "targets: test lint check-cases lane-bench descriptor-sweep top-synth-early lane-synth lane-floorplan lane-place lane-abstract check-lane lane-cts lane-route lane-final top-synth top-floorplan top-place check-top check-scan check-reset flat-timing antenna-strict handoff chip-picture signoff views"

# Port-only stand-ins for the two kit cells keep the kit's models out of lint
lint: $(BUILD)/lint/kit_stubs.sv
	verilator --lint-only -Wall $< $(LANE_RTL) $(TOP_RTL) --top-module ephraim_trig

$(BUILD)/lint/kit_stubs.sv:
	@mkdir -p $(dir $@)
	@printf '%s\n' '/* verilator lint_off DECLFILENAME */' '/* verilator lint_off UNUSEDSIGNAL */' \
	  'module RM_IHPSG13_1P_64x64_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [5:0] A_ADDR,' \
	  '  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK,' \
	  '  input A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [5:0] A_BIST_ADDR,' \
	  '  input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);' '  assign A_DOUT = 64'"'"'d0;' 'endmodule' \
	  'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);' \
	  '  assign GCLK = CLK;' 'endmodule' > $@

# The committed cases must equal what the generator and the model make now
check-cases:
	rm -rf $(BUILD)/regen
	mkdir -p $(BUILD)/regen/tests
	cp -r model $(BUILD)/regen/
	cp tests/generate_cases.py $(BUILD)/regen/tests/
	cd $(BUILD)/regen && $(PYTHON) model/ephraim_trig_model.py --selftest
	cd $(BUILD)/regen && $(PYTHON) tests/generate_cases.py > generate.log
	diff -rq $(BUILD)/regen/tests/cases tests/cases

# The lane's own testbench, on the kit's SRAM model. The kit's clock gate
# model needs its timing checks to drive its delayed inputs, which Verilator
# does not run, so a latch model of the same function stands in for it.
LANE_BENCH := $(BUILD)/lane_bench
LANE_BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANE_BENCH_MODELS := $(LANE_BENCH_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(LANE_BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(LANE_BENCH)/clock_gate.sv

$(LANE_BENCH)/clock_gate.sv:
	@mkdir -p $(dir $@)
	@printf '%s\n' 'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);' \
	  '  logic enable;' '  always_latch if (!CLK) enable = GATE | SCE;' '  assign GCLK = CLK & enable;' 'endmodule' > $@

$(LANE_BENCH)/obj/trig_lane_tb: $(LANE_BENCH)/clock_gate.sv $(LANE_RTL) tb/trig_lane_tb.sv
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module trig_lane_tb -Mdir $(dir $@) -o trig_lane_tb $(LANE_BENCH_MODELS) $(LANE_RTL) tb/trig_lane_tb.sv \
	  > $(LANE_BENCH)/build.log 2>&1 || { tail -20 $(LANE_BENCH)/build.log; exit 1; }

lane-bench: $(LANE_BENCH)/obj/trig_lane_tb
	$< > $(LANE_BENCH)/run.log 2>&1; grep '^ERROR\|^SUMMARY\|^BENCH' $(LANE_BENCH)/run.log; \
	  grep -v '^- ' $(LANE_BENCH)/run.log | tail -n 1 | grep -qx 'BENCH PASS'

# Random cases of deskew writes in dense command traffic, built in the build
# tree from the reference model and run on the top bench, which finds each
# case through a +test path relative to tests/cases. Every case checks the
# first twelve records after each blanked range against the descriptors of
# all command clocks up to them. Not part of test.
SWEEP := $(BUILD)/sweep
SWEEP_SEEDS ?= 1-200
SWEEP_JOBS ?= 4

$(SWEEP)/obj/bench: $(LANE_BENCH)/clock_gate.sv $(LANE_RTL) $(TOP_RTL) \
    tb/trig_link_controller.sv tb/ephraim_trig_tb.sv
	@mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-UNOPTFLAT -Wno-ZERODLY --top-module ephraim_trig_tb -Mdir $(dir $@) -o bench \
	  $(LANE_BENCH_MODELS) $(LANE_RTL) $(TOP_RTL) tb/trig_link_controller.sv tb/ephraim_trig_tb.sv \
	  > $(SWEEP)/build.log 2>&1 || { tail -20 $(SWEEP)/build.log; exit 1; }

descriptor-sweep: $(SWEEP)/obj/bench
	$(PYTHON) tests/sweep_descriptors.py --out $(SWEEP) --bench $< --jobs $(SWEEP_JOBS) $(SWEEP_SEEDS)

SIGNOFF_CORES ?= 8

# The README's test command, what CI runs on every landing: the RTL and bench
# checks of both levels, the lane through placement with its floorplan and
# scan checks, and each level's constraints before routing
test: lint check-cases lane-bench
	signoff run signoff/ephraim_trig.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci.ephraim_trig.function -j $(SIGNOFF_CORES)
	signoff run signoff/trig_lane.toml --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/ci.trig_lane.function -j $(SIGNOFF_CORES)
	$(MAKE) lane-place check-lane
	signoff run signoff/trig_lane.toml --early $(LANE_RESULTS)/3_place.odb \
	  --out $(BUILD)/signoff/ci.trig_lane.early -j $(SIGNOFF_CORES)
	$(MAKE) top-synth-early
	signoff run signoff/ephraim_trig.toml --early $(TOP_EARLY_NETLIST) \
	  --out $(BUILD)/signoff/ci.ephraim_trig.early -j $(SIGNOFF_CORES)

# Every result from committed files: both levels to GDS, the own checks on
# the final netlists, the whole sign-off run of each level, then flat timing
# and the die outline. The lane's run goes alongside the top's flow, and its
# log is shown when both have ended. It comes before the top's run, since
# the top's check levels reads it, and every run is made whatever the verdict
# before it.
LANE_SIGNOFF_CORES ?= 6

signoff: lint check-cases
	$(MAKE) lane-place check-lane lane-final lane-abstract
	@mkdir -p $(BUILD)/signoff
	status=0; flow=0; \
	signoff run signoff/trig_lane.toml --out $(BUILD)/signoff/trig_lane.full -j $(LANE_SIGNOFF_CORES) \
	  > $(BUILD)/signoff/trig_lane.full.log 2>&1 & lane=$$!; \
	$(MAKE) top-place check-top top-final die-outline || flow=1; \
	test $$flow -eq 1 || $(MAKE) check-scan check-reset CHECK_STAGE=6_final || flow=1; \
	wait $$lane || status=1; \
	cat $(BUILD)/signoff/trig_lane.full.log; \
	test $$flow -eq 0 || exit 1; \
	signoff run signoff/ephraim_trig.toml --out $(BUILD)/signoff/ephraim_trig.full -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status

# Hand-off views that exist before routing: the lane's LEF and Liberty, the
# synthesized netlists and the constraints
HANDOFF := $(BUILD)/handoff
views: lane-abstract top-synth
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/views/trig_lane.lef $(BUILD)/views/trig_lane_*.lib $(HANDOFF)/
	cp $(LANE_RESULTS)/1_2_yosys.v $(HANDOFF)/trig_lane.synth.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(HANDOFF)/ephraim_trig.synth.v
	cp constraints/trig_lane.sdc constraints/ephraim_trig.sdc $(HANDOFF)/

-include flow/trig_lane/flow.mk
-include flow/ephraim_trig/flow.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/antenna.mk
-include flow/handoff.mk
