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
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
chip integrator's notes are in [doc/integration.rst](doc/integration.rst).

![ephraim_trig, the assembled chip with its four lanes](runs/ephraim_trig/chip_release_1_1.png)

The picture is the hand-off GDS of release 1.1, run `release_1_1` (`make
chip-picture`), with the four lanes along the south edge, each with its four
SRAMs, and the top's strip and SRAM above them.

## Targets

Every figure below is from release 1.1, run `release_1_1` on commit
`dcbef00`: one `make signoff` in a clean clone with an empty build folder,
run once from start to end, and in the same clone `signoff run --release` at
each level and `make antenna-strict`. The record is
[runs/release_1_1.rst](runs/release_1_1.rst).

| Target | Limit | Measured | Run | Commit | State |
| --- | --- | --- | --- | --- | --- |
| Sustained throughput, `bench_records_per_clock` | at least 1.0 | 1.0 | release_1_1 | `dcbef00` | closed |
| Sample in to trigger out at zero deskew, `bench_latency_cycles` | at most 22 | 22 | release_1_1 | `dcbef00` | closed |
| Bench runs | all pass | 12 of 12 runs, 15 of 15 sign-off bench items at both levels | release_1_1 | `dcbef00` | closed |
| Mutants caught, top: all / control | 85% / 70% | 30 of 30 / 20 of 20 | release_1_1 | `dcbef00` | closed |
| Mutants caught, lane's own draw: all / control | 85% / 70% | 29 of 30 / 18 of 20 | release_1_1 | `dcbef00` | closed |
| RTL coverage, lines / branches | 90% / 90% | top 99.5% / 98.4%, lane 99.5% / 98.5% | release_1_1 | `dcbef00` | closed |
| Lane sign-off, whole run and release bars | SIGNOFF PASS | PASS, 31 checks; `--release` PASS | release_1_1 | `dcbef00` | closed |
| Top sign-off, whole run and release bars | SIGNOFF PASS | PASS, 32 checks; `--release` PASS | release_1_1 | `dcbef00` | closed |
| Lane setup and hold slack, sign-off | not negative | +0.072 ns slow, +0.049 ns fast | release_1_1 | `dcbef00` | closed |
| Top setup and hold slack, sign-off | not negative | +0.133 ns slow, +0.009 ns fast | release_1_1 | `dcbef00` | closed |
| Clock slew at typical, lane / top | 150 ps at most | 34.42 ps / 52.09 ps | release_1_1 | `dcbef00` | closed |
| Port skew at slow, lane / top | 0.5 ns at most | 0.217 ns / 0.237 ns | release_1_1 | `dcbef00` | closed |
| Flat setup and hold slack, own check | not negative | +0.089 ns slow, +0.009 ns fast | release_1_1 | `dcbef00` | closed |
| Flat clock insertion, own check | 5.1 ns at most | 4.551 ns slow | release_1_1 | `dcbef00` | closed |
| Clock skew within each lane instance, own check | 0.6 ns at most | 0.294 ns slow | release_1_1 | `dcbef00` | closed |
| Lane ports within budget version 2, modes func and shift | all | 1,528 of 1,528 timed bits in each mode | release_1_1 | `dcbef00` | closed |
| DRC with the extra rules, LVS, router violations | none | lane 0, pass, 0; top 0, pass, 0 | release_1_1 | `dcbef00` | closed |
| Strict antenna deck on the chip's GDS | ratio 220 at most | 202.3, 4 nets at 200 or more | release_1_1 | `dcbef00` | closed |
| Static IR drop | 1.5% at most | lane 0.089%, top 0.364% | release_1_1 | `dcbef00` | closed |
| Power on the workload, typical | n/a | lane 85.0 mW, top with lanes 433.4 mW | release_1_1 | `dcbef00` | n/a |
| Die area | lane 1,254,800 um2, top 6,626,000 um2 at most | 1,254,734 and 6,625,965 um2 | release_1_1 | `dcbef00` | closed |
| Die outline, lane at 52% | 2:1 | 3640.32 by 1820.16 um, 6.626 mm2 (`make die-outline`) | release_1_1 | `dcbef00` | closed |
| Cells in all, four lanes and the top | about 77,000 | 117,277 logic cells (25,489 a lane, 15,321 in the top) | release_1_1 | `dcbef00` | reported as is |
| Scan shift through every chain, own check | all bits arrive | lane 4 chains and top 20 chains pass, final netlists | release_1_1 | `dcbef00` | closed |
| No control output unknown after a 3-clock reset, own check | none unknown | none unknown, final netlists | release_1_1 | `dcbef00` | closed |
| Floorplan and placement checks, own check | pass | lane and top pass | release_1_1 | `dcbef00` | closed |
| CI (`make test`) | about 20 minutes | 10.5 minutes from a clean clone of `d1f0744`, whose code is `dcbef00`'s, with an empty HOME | `.ci/run` | `d1f0744` | closed |

`ENGINES` is 3, the value the specification fixes for DDR2-400, since two
engines lose an edge in an ordinary DDR2-400 burst. The cell count is about
half again the 77,000 that the requirements estimate (16,000 a lane and 13,000
for the top). The lane's matcher alone has 10,454 cells and its edge finder
5,390, and the speed-oriented mapping that closes 7.27 ns on this kit adds
cells. We report the count as it is: the design is neither padded nor cut to
reach the estimate. The counts are from ORFS synthesis (Yosys and ABC with
`ABC_AREA = 1`), logic cells without buffers and ties, and all cells with the
SRAMs.

## Releases

| Release | Commit | Run | `trig_lane` | `ephraim_trig` | Own checks | Record |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | `45549b8` | release_1_0 | SIGNOFF PASS, 31 checks; `--release` PASS | SIGNOFF PASS, 32 checks; `--release` PASS | flat timing FAIL (13 lane `scan_out` bits over budget version 2); one bench run failing, kept out of sign-off's bench | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1, first run, not a release | `5751a8d` | release_1_1_first | SIGNOFF PASS, 31 checks; `--release` PASS | SIGNOFF PASS, 32 checks; `--release` PASS | flat timing FAIL (one lane `scan_in` bit 0.069 ns over budget version 2); scan shift, reset check, floorplan checks, die outline and strict antenna deck pass | [runs/release_1_1_first.rst](runs/release_1_1_first.rst) |
| 1.1 | `dcbef00` | release_1_1 | SIGNOFF PASS, 31 checks; `--release` PASS | SIGNOFF PASS, 32 checks; `--release` PASS | all pass: flat timing with 1,528 of 1,528 lane bits within budget version 2, scan shift, reset check, floorplan checks, die outline, strict antenna deck | [runs/release_1_1.rst](runs/release_1_1.rst) |

Release 1.1 is the hand-off release. The main line's history since release
1.0 is in the first section of the first run's record, and the changes since
that run in release 1.1's record. A second clean run, of the intermediate
commit `3662d31`, was stopped once a trial of that commit had failed
sign-off ([runs/ephraim_trig/top_lane_budget.rst](runs/ephraim_trig/top_lane_budget.rst)).

Closed since release 1.0: both items that it left open (the 13 lane
`scan_out` bits over budget version 2 and the failing disabled-lane bench
run), the routed ECO's crashes, the lane's die-area goal, the lane's clock pin
over the slew limit, the lane's timing views, which are now written on
sign-off's extraction at each corner, and the lane pin bit over budget in the
first run for release 1.1. The top's flow now holds the lanes' data and
configuration inputs, their `scan_in` pins and their `vio_` outputs to budget
version 2, and gives each register that the clock
split leaves beside clock buffers a buffer of its own, which took the top's
worst clock-pin slew from 143.69 ps to 52.09 ps.

Open: `signoff/pending` has no row. The project lists these weaknesses,
under which no check fails:

- The top's hold slack is 8.8 ps at sign-off, where the ECO's own estimate
  had 0.05 ns. The difference was not traced.
- The flow's bounds on the lane pins count from the lane's mean clock
  arrival as measured in the lane alone, about 0.14 ns earlier than inside
  the top, so they are stricter than flat timing, and their margin was not
  tuned.
- Three mutants of the lane's own draw survive. A check at the SRAM pins
  catches one, but the testbench may not bind it, and the other two reach no
  point that a test can observe (the test plan's mutants section).
- The flow's port delays after the clock tree count from one register that
  `write_sdc` names, 0.215 ns after the mean on the routed lane, so ORFS's own
  reports differ from sign-off's at the ports
  ([runs/trig_lane/lane_report_gap.rst](runs/trig_lane/lane_report_gap.rst)).
- The ECO's weak-driver thresholds are read from one path and not tuned.

The lane's RTL was frozen at commit `fb958b7` and changed once since, in
`10731ca`, for the failing disabled-lane bench run of release 1.0. The top's
is frozen at `a67f378` (the specification's RTL freeze section).

`signoff` is the project's sign-off and is needed to build and check the
design. The project's own scripts cover only what it does not measure: flat
timing across the hierarchy with the budget against the flat arrivals and the
clock insertion and skew, scan shift, the four-state reset check, the
floorplan and pin order, and the die outline.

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
| `make lane-abstract` | The routed lane's LEF and Liberty views (slow, fast, typical), one corner a session, each on sign-off's extraction of the lane at that corner, and the lane's mean clock arrival at each corner, which the top's flow holds the lane pins to the budget with |
| `make top-synth`, `top-floorplan`, `top-place`, `check-top` | Top flow stages and checks |
| `make top-synth-early` | The top's synthesis before the lane is routed, with a stub that has the ports of the lane's synthesized netlist, for CI's early run |
| `make top-cts`, `top-grt`, `top-route`, `top-final` | The top's clock tree, global route with diodes at the lanes' pins, detailed route, final database and GDS |
| `make check-scan`, `check-reset` | Own checks: a shift through every scan chain of both levels, and a four-state simulation in which no control output is unknown after a reset of minimum length; `CHECK_STAGE=6_final` takes the final netlists |
| `make flat-timing` | Own check: flat timing of the whole chip in `sta` with both levels' final netlists and parasitics, and the partition budget against the flat arrival at every lane port |
| `make antenna-strict` | The kit's antenna deck made stricter at run time, on the top's final GDS; fails above a ratio of 220 |
| `make handoff` | The hand-off views of both levels, from the final databases and sign-off runs (see below) |
| `make chip-picture` | A picture of the assembled chip from the hand-off GDS, every cell level drawn, into `build/handoff/picture/` |
| `make die-outline` | The die outline that the lane, the channels and the 2:1 rule give, compared with the top's floorplan |
| `make signoff` | Every result from committed files: both levels to GDS, the own checks on the final netlists, `signoff run` in full on each level (the lane's beside the top's flow), flat timing |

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
and on a port report older than sign-off's netlists. The views of release 1.1
were built in the clean clone of run `release_1_1`, after its `make signoff`.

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
