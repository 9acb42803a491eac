# ephraim-trig

ephraim-trig is the memory-bus timing trigger of an oscilloscope's trigger
ASIC. It watches a 32-bit DDR2 or LPDDR bus through the acquisition front end,
sixteen samples per channel per 7.27 ns clock, finds each byte lane's strobe
edges to 1/16 sample, lines strobe, data and commands up across ±100 ns of
probe deskew, and checks every data transition against the setup and hold
window of its strobe edge. A violation raises `trig_o` with a fine timestamp
22 clocks after the sample at zero deskew, and a record goes to the
acquisition memory controller over a credit link.

The design is four identical byte-lane partitions (`trig_lane`, four SRAMs
each) and a top (`ephraim_trig`, one SRAM) in IHP SG13G2, built with
OpenROAD-flow-scripts. The specification is [doc/spec.rst](doc/spec.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst).

![ephraim_trig, the assembled chip with its four lanes](runs/ephraim_trig/chip_closure_sinks.png)

The picture is the chip's hand-off GDS of run `closure_sinks`, with the four
lanes along the south edge, each with its four SRAMs, and the top's strip and
SRAM above them (`make chip-picture`). Release 1.0's is
[runs/ephraim_trig/chip_release_1_0.png](runs/ephraim_trig/chip_release_1_0.png).

## Release 1.0

Release 1.0 is commit `45549b8`. Its figures come from one `make signoff` in a
clean clone of that commit with an empty build folder (run `release_1_0`,
record [runs/release_1_0.rst](runs/release_1_0.rst)), which took 228 minutes.
It gave `SIGNOFF PASS trig_lane` with 31 checks and `SIGNOFF PASS
ephraim_trig` with 32 checks, and `signoff run --release` passed at both
levels. The final databases of both levels are bit for bit those of runs
`lane_budget_v2` and `top_clocks`, which the release therefore reproduces.

Both levels were signed off in release 1.0. Two items that sign-off does not
measure stayed open. `make flat-timing` failed on 13 lane `scan_out` bits
over budget version 2 on the top's setup side (the worst by 0.888 ns), while
every flat path met (setup +0.037 ns, hold +0.001 ns). A bench run with a
lane disabled before a READ and enabled shortly after its command failed and
was kept as a listed miss.

## After release 1.0

The main line has five changes since the release, each with its run record.

- The lane's descriptor intake runs on the free-running clock, so a
  disabled lane still takes in every command. The three disabled-lane cases
  `lane_enable`, `lane_enable_late` and `lane_enable_long` are regular bench
  runs, and the listed miss is gone. This is the one change to the lane's
  RTL since its freeze.
- The top's clock tree hook pads the wires from the lanes' `scan_out` pins to
  the ports to the budget's window, in place of the flow's 0.45 ns of hold
  at the ports ([runs/ephraim_trig/top_scan_out_pad.rst](runs/ephraim_trig/top_scan_out_pad.rst)).
- The routed ECO repairs setup only by sizing, pin swaps, cloning and load
  splitting. `repair_timing`'s buffer move failed on routed nets and crashed
  the top's second round, and its unbuffer move crashed the lane's ECO. A
  strong buffer goes beside each weak driver of a long wire on a short path
  instead ([runs/trig_lane/lane_eco_weak_drivers.rst](runs/trig_lane/lane_eco_weak_drivers.rst)).
- The lane is held at the die-area goal's outline, 889.92 by 1409.94 um
  ([runs/trig_lane/closure_outline.rst](runs/trig_lane/closure_outline.rst)).
- The lane's clock tree hook gives each register that the tree builder leaves
  on a branch net a leaf buffer of its own, which took the lane's worst
  clock-pin slew at typical from 276.63 ps to 34.42 ps
  ([runs/closure_sinks.rst](runs/closure_sinks.rst)).

One `make signoff` of commit `ec5ebd6` (run `closure_sinks`, record
[runs/closure_sinks.rst](runs/closure_sinks.rst)) gave `SIGNOFF PASS
trig_lane` with 31 checks and `SIGNOFF PASS ephraim_trig` with 32 checks.
`make flat-timing`, the scan shift and the four-state reset check passed on
its final layouts, with all 1,528 timed lane pin bits within budget version 2,
and `signoff run --release` passed at both levels. The run started in a clean
clone of `e987542` and stopped in the lane's ECO on the resizer's crash. It
went on in the same clone from `1036fd7`, which changes only the ECO script,
so every stage from the lane's ECO on ran on the final inputs and the stages
before it were kept by their content stamps. The lane rebuilt from a clean
clone of `996a813` through its ECO came out bit for bit the same. The two
whole runs before it, `closure_clean`
([runs/closure_clean.rst](runs/closure_clean.rst)) and `closure_outline`, each
missed one check, the lane's die-area goal and one clock pin's slew.

Closed on the main line since release 1.0: the disabled-lane bench miss, the
13 `scan_out` bits of the port report, the routed ECO's crashes (the buffer
move's RSZ-0074 and the unbuffer move's signal 11), the lane's die-area goal,
the lane's clock pin over the slew limit, SIGNOFF PASS at both levels on one
`make signoff` (resumed once, as above), and CI at about 20 minutes. Open:
nothing that sign-off or the project's own checks fail. `signoff/pending`
lists no open item. The weaknesses that the record lists are the lane's timing
views, written on the ECO's unscaled SPEF at every corner, the port delays of
the stages after the clock tree, which count from one register that the tree
stage found nearest the mean arrival, the ECO's weak-driver thresholds, read
from one path and not tuned, and three mutants of the lane's own draw that the
bench does not catch (the test plan's mutants section).

The lane's RTL was frozen at commit `fb958b7` and changed once since, in
`10731ca`, for the failing disabled-lane bench case. The top's is frozen at
`a67f378` (the specification's RTL freeze section). The first table below
gives release 1.0's figures, from `release_1_0` unless a row names another
run.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Sustained throughput, `bench_records_per_clock` | at least 1.0 | 1.0 | release_1_0 | `45549b8` |
| Sample in to trigger out at zero deskew, `bench_latency_cycles` | at most 22 | 22 | release_1_0 | `45549b8` |
| Bench runs | all pass | 9 of 9 runs, 12 of 12 sign-off bench items at both levels | release_1_0 | `45549b8` |
| Mutants caught, top: all / control | 85% / 70% | 30 of 30 / 20 of 20 | release_1_0 | `45549b8` |
| Mutants caught, lane's own draw: all / control | 85% / 70% | 29 of 30 / 18 of 20 | release_1_0 | `45549b8` |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 98.4% | release_1_0 | `45549b8` |
| Lane sign-off, whole run and release bars | SIGNOFF PASS | PASS, 31 checks; `--release` PASS | release_1_0 | `45549b8` |
| Top sign-off, whole run and release bars | SIGNOFF PASS | PASS, 32 checks; `--release` PASS | release_1_0 | `45549b8` |
| Lane setup and hold slack, sign-off | not negative | +0.037 ns slow, +0.047 ns fast | release_1_0 | `45549b8` |
| Top setup and hold slack, sign-off | not negative | +0.110 ns slow, +0.001 ns fast | release_1_0 | `45549b8` |
| Top clock slew at typical | 150 ps at most | 87.60 ps | release_1_0 | `45549b8` |
| Top port skew at slow | 0.5 ns at most | 0.200 ns | release_1_0 | `45549b8` |
| Flat setup and hold slack, own check | not negative | +0.037 ns slow, +0.001 ns fast | release_1_0 | `45549b8` |
| Flat clock insertion, own check | 5.1 ns at most | 4.329 ns slow | release_1_0 | `45549b8` |
| Clock skew within each lane instance, own check | 0.6 ns at most | 0.400 ns slow | release_1_0 | `45549b8` |
| Lane ports within budget version 2, mode func | all | 1,515 of 1,528 timed bits | release_1_0 | `45549b8` |
| DRC, LVS, router violations | none | lane 0, pass, 0; top 0, pass, 0 | release_1_0 | `45549b8` |
| Strict antenna deck on the chip's GDS | ratio 220 at most | 205.0, 7 nets at 200 or more | release_1_0 | `45549b8` |
| Static IR drop | 1.5% at most | lane 0.090%, top 0.357% | release_1_0 | `45549b8` |
| Power on the workload, typical | n/a | lane 84.3 mW, top with lanes 430.0 mW | release_1_0 | `45549b8` |
| Die area | lane 1,254,800 um2, top 6,626,000 um2 at most | 1,254,734 and 6,625,965 um2 | release_1_0 | `45549b8` |
| Die outline, lane at 52% | 2:1 | 3640.32 by 1820.16 um, 6.626 mm2 | release_1_0, `make die-outline` | `45549b8` |
| Cells in all, four lanes and the top | about 77,000 | 117,177 logic cells (25,464 a lane, 15,321 in the top) | release_1_0, sign-off's size check | `45549b8` |
| Scan shift through every chain (own check) | all bits arrive | lane 4 chains and top 20 chains pass, final netlists | release_1_0, `make check-scan CHECK_STAGE=6_final` | `45549b8` |
| No control output unknown after a 3-clock reset (own check) | none unknown | none unknown, final netlists | release_1_0, `make check-reset CHECK_STAGE=6_final` | `45549b8` |
| CI (`make test`) | about 20 minutes | 13 minutes at the landing of `45549b8`; 11 minutes from a clean clone of `e288189` with an empty HOME | `.ci/run` | `45549b8`, `e288189` |

Figures of the main line, from run `closure_sinks` on commit `ec5ebd6`. The
sign-off figures are those of the whole runs of `make signoff`, and the
release bars were judged in runs of their own on the same layouts.

| Target | Limit | Measured | Run | Commit | State |
| --- | --- | --- | --- | --- | --- |
| Sustained throughput, `bench_records_per_clock` | at least 1.0 | 1.0 | closure_sinks | `ec5ebd6` | closed |
| Sample in to trigger out at zero deskew, `bench_latency_cycles` | at most 22 | 22 | closure_sinks | `ec5ebd6` | closed |
| Bench runs | all pass | 12 of 12 runs, 15 of 15 sign-off bench items at both levels | closure_sinks | `ec5ebd6` | closed |
| Mutants caught, top: all / control | 85% / 70% | 30 of 30 / 20 of 20 | closure_sinks | `ec5ebd6` | closed |
| Mutants caught, lane's own draw: all / control | 85% / 70% | 29 of 30 / 18 of 20 | closure_sinks | `ec5ebd6` | closed |
| RTL coverage, lines / branches | 90% / 90% | top 99.5% / 98.4%, lane 99.5% / 98.5% | closure_sinks | `ec5ebd6` | closed |
| Lane sign-off, whole run and release bars | SIGNOFF PASS | PASS, 31 checks; `--release` PASS | closure_sinks | `ec5ebd6` | closed |
| Top sign-off, whole run and release bars | SIGNOFF PASS | PASS, 32 checks; `--release` PASS | closure_sinks | `ec5ebd6` | closed |
| Lane setup and hold slack, sign-off | not negative | +0.072 ns slow, +0.049 ns fast | closure_sinks | `ec5ebd6` | closed |
| Top setup and hold slack, sign-off | not negative | +0.085 ns slow, +0.006 ns fast | closure_sinks | `ec5ebd6` | closed |
| Clock slew at typical, lane / top | 150 ps at most | 34.42 ps / 71.05 ps | closure_sinks | `ec5ebd6` | closed |
| Port skew at slow, lane / top | 0.5 ns at most | 0.217 ns / 0.200 ns | closure_sinks | `ec5ebd6` | closed |
| Flat setup and hold slack, own check | not negative | +0.085 ns slow, +0.006 ns fast | closure_sinks | `ec5ebd6` | closed |
| Flat clock insertion, own check | 5.1 ns at most | 4.417 ns slow | closure_sinks | `ec5ebd6` | closed |
| Clock skew within each lane instance, own check | 0.6 ns at most | 0.294 ns slow | closure_sinks | `ec5ebd6` | closed |
| Lane ports within budget version 2, modes func and shift | all | 1,528 of 1,528 timed bits in each mode | closure_sinks | `ec5ebd6` | closed |
| DRC with the extra rules, LVS, router violations | none | lane 0, pass, 0; top 0, pass, 0 | closure_sinks | `ec5ebd6` | closed |
| Strict antenna deck on the chip's GDS | ratio 220 at most | 204.5, 4 nets at 200 or more | closure_sinks | `ec5ebd6` | closed |
| Static IR drop | 1.5% at most | lane 0.089%, top 0.366% | closure_sinks | `ec5ebd6` | closed |
| Power on the workload, typical | n/a | lane 85.0 mW, top with lanes 432.6 mW | closure_sinks | `ec5ebd6` | n/a |
| Die area | lane 1,254,800 um2, top 6,626,000 um2 at most | 1,254,734 and 6,625,965 um2 | closure_sinks | `ec5ebd6` | closed |
| Die outline, lane at 52% | 2:1 | 3640.32 by 1820.16 um, 6.626 mm2 (`make die-outline`) | closure_sinks | `ec5ebd6` | closed |
| Cells in all, four lanes and the top | about 77,000 | 117,277 logic cells (25,489 a lane, 15,321 in the top) | closure_sinks | `ec5ebd6` | reported as is |
| Scan shift through every chain (own check) | all bits arrive | lane 4 chains and top 20 chains pass, final netlists | closure_sinks | `ec5ebd6` | closed |
| No control output unknown after a 3-clock reset (own check) | none unknown | none unknown, final netlists | closure_sinks | `ec5ebd6` | closed |
| CI (`make test`) | about 20 minutes | passed in 11 minutes from clean clones of `ec5ebd6` and `996a813` with an empty HOME | `.ci/run` | `ec5ebd6`, `996a813` | closed |

`signoff` is the project's sign-off and is needed to build and check the
design. The project's own scripts cover only what it does not measure: flat
timing across the hierarchy with the budget against the flat arrivals and the
clock insertion and skew, scan shift, the four-state reset check, the
floorplan and pin order, and the die outline.

`ENGINES` is 3, the value the specification fixes for DDR2-400, since two
engines lose an edge in an ordinary DDR2-400 burst. The cell count is about
half again the 77,000 that the requirements estimate (16,000 a lane and 13,000
for the top). The lane's matcher alone has 10,454 cells and its edge finder
5,390, and the speed-oriented mapping that closes 7.27 ns on this kit adds
cells. We report the count as it is: the design is neither padded nor cut to
reach the estimate. The counts are from ORFS synthesis (Yosys and ABC with
`ABC_AREA = 1`), logic cells without buffers and ties, and all cells with the
SRAMs.

## Use

Tools the project needs, all on the chip machine image: `signoff` (the
project's sign-off command), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Python 3, KLayout, and the
IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
| --- | --- |
| `make test` | What CI runs: lint, the committed bench cases against their generator, `signoff run --only lock,design,bench,coverage,mutants` at the top and `lock,design,bench,coverage` at the lane, the lane through placement with its floorplan and scan checks and `signoff run --early` on its placed database, and the top's synthesis with a port stub of the lane and `signoff run --early` on that netlist. Routing, the ECO and the views are left to `make signoff` |
| `make lint` | Verilator lint of all RTL |
| `make check-cases` | Regenerates the bench cases from `tests/generate_cases.py` and the model, and compares them with the committed ones |
| `make lane-synth`, `lane-floorplan`, `lane-place`, `check-lane` | Lane flow stages and the lane's floorplan and constraint checks |
| `make lane-cts`, `lane-grt`, `lane-route` | The lane's clock tree, global route and detailed route |
| `make lane-final` | The lane's final database and GDS, then the post-route ECO on sign-off's parasitics (variant `eco`) and its clock reports |
| `make lane-abstract` | The routed lane's LEF and Liberty views (slow, fast, typical), one corner a session |
| `make top-synth`, `top-floorplan`, `top-place`, `check-top` | Top flow stages and checks |
| `make top-synth-early` | The top's synthesis before the lane is routed, with a stub that has the ports of the lane's synthesized netlist, for CI's early run |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | The top's clock tree, global route with diodes at the lanes' pins, detailed route, final database and GDS |
| `make check-scan`, `check-reset` | Own checks: a shift through every scan chain of both levels, and a four-state simulation in which no control output is unknown after a reset of minimum length; `CHECK_STAGE=6_final` takes the final netlists |
| `make flat-timing` | Own check: flat timing of the whole chip in `sta` with both levels' final netlists and parasitics, and the partition budget against the flat arrival at every lane port |
| `make antenna-strict` | The kit's antenna deck made stricter at run time, on the top's final GDS; fails above a ratio of 220 |
| `make handoff` | The hand-off views of both levels, from the final databases and sign-off runs (see below) |
| `make chip-picture` | A picture of the assembled chip from the hand-off GDS, every cell level drawn, into `build/handoff/picture/` |
| `make die-outline` | The die outline that the lane, the channels and the 2:1 rule give, compared with the top's floorplan |
| `make signoff` | Every result from committed files: both levels to GDS, the own checks on the final netlists, `signoff run` in full on each level, flat timing |

A stage reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff/`,
with a README for the integrator and `MANIFEST.sha256`. It makes nothing
upstream. It needs both levels' final databases, the lane's views, the whole
sign-off run of each level in `build/signoff/trig_lane.full` and
`build/signoff/ephraim_trig.full`, and the port report of `make flat-timing`,
all of which `make signoff` makes. It fails on a missing input, on a sign-off
run whose recorded inputs differ from the final database or the lane's views,
and on a port report older than sign-off's netlists. It was built from the
databases of `top_clocks` and `lane_budget_v2` and again in the clean clone of
release 1.0 (`release_1_0`). Of its 27 files, 19 came out byte for byte the
same. The two GDS files differ only in their time stamps, with layouts that
KLayout's `strmcmp` finds equal, and the six SPEF files only in their `*DATE`
line. The views of release 1.0 are those of `release_1_0`. The main line's
views were built from the databases and sign-off runs of `closure_sinks`,
where the hand-off found both runs' verdicts PASS and its GDS check passed.

| View | In `build/handoff/` | Made from |
| --- | --- | --- |
| GDS of the chip | `gds/ephraim_trig.gds` | The top's final GDS (variant `eco2`), into which the flow merged the lane's GDS and the SRAM's, after KLayout finds every cell of those two unchanged in it (`make top-final`) |
| GDS of the lane | `gds/trig_lane.gds` | The lane's final GDS (`make lane-final`) |
| Netlist of the chip | `netlist/ephraim_trig.v` | Sign-off's `layout/final.v` of the lane and of the top in one file, linked in `sta` |
| LEF | `lef/ephraim_trig.lef`, `lef/trig_lane.lef` | The top's from `write_abstract_lef` on the final database, the lane's from `make lane-abstract` |
| Liberty, slow, typ, fast | `lib/ephraim_trig_CORNER.lib`, `lib/trig_lane_CORNER.lib` | The top's from `write_timing_model`, one corner a session, on sign-off's parasitics with the constraints without drivers, the lane's from `make lane-abstract` |
| SPEF of each corner | `spef/LEVEL_CORNER.spef` | Sign-off's parasitics of each level |
| SDC of each mode | `sdc/LEVEL_MODE.sdc`, `sdc/source/LEVEL.sdc` | The committed constraints read with the mode set and written back with every reference pin resolved, and as committed |
| Budget and port report | `budget/budget.tsv`, `ports.tsv`, `ports_summary.txt` | Both versions of the partition budget, and the port report of `make flat-timing` |

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking top-level testbench and its controller model |
| `model/` | The bit-accurate reference model |
| `tests/` | The case generator and the generated cases (`tests/cases/`) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | ORFS configurations and the hook scripts of each level |
| `scripts/` | Own checks of the placed designs |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `designs/` | Design descriptions for `signoff` |
| `doc/` | Specification, interface, floorplan, budget, test plan, design review |
| `runs/` | Runs table, run records, layout pictures |
