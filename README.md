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

![ephraim_trig, the assembled chip with its four lanes](runs/ephraim_trig/chip_catch_up.png)

The picture is the hand-off GDS of run `catch_up` (`make chip-picture`),
with the four lanes along the south edge, each with its four SRAMs, and the
top's strip and SRAM above them.

## Targets

The main line's RTL stands at `c2882a8`. Since the last layout that was
signed off at both levels with every own check passing (run `scan_ports`,
`c2417fd`), it mends four defects around deskew writes in traffic (D1 to D4
below), and the descriptor queue was rebuilt for them and for timing. The
lane, whose RTL has not changed since `eacd7ad`, was built from synthesis in
run `deskew_traffic`, and its whole sign-off run passed again in run
`catch_up` with the present top RTL and bench. The top was built from
synthesis in run `catch_up` with the flow of `20fc607`. Its whole sign-off
run passed 31 checks and failed only `record`, since the recorded figures
were those of `scan_ports`; `--record` runs renewed them, and the whole run
repeated on the same layout gave SIGNOFF PASS, 32 checks. Flat timing fails on two lane reset pins in
mode shift, so the chip is not signed off with every own check passing. The
record is [runs/catch_up.rst](runs/catch_up.rst).

| Target | Limit | Measured | Run | Commit | State |
| --- | --- | --- | --- | --- | --- |
| Bench runs, top and lane | all pass | 12 of 12 entries (30 cases), 15 of 15 sign-off bench items at both levels; lane testbench passes | catch_up_top_signoff, catch_up_lane_signoff | `4da0c48` | closed |
| Descriptor catch-up after a forward step of the matcher time | done before the first record after the range, all rated traffic | the specification's bound leaves 2 of 30 places at `L = 0`; `catch_up` passes (22 errors on `3eba516`); 1,000 of 1,000 sweep seeds pass (973 on `3eba516`) | catch_up_case, catch_up_sweep | `c2882a8` | closed |
| Lane sign-off, whole run | SIGNOFF PASS | PASS, 31 checks, on the layout of `deskew_traffic` | catch_up_lane_signoff | `4da0c48` | closed |
| Lane setup and hold slack, sign-off | not negative | +0.039 ns slow, +0.052 ns fast | deskew_traffic, catch_up_lane_signoff | `eacd7ad` | closed |
| Lane starting utilization, own floorplan check | 52% +/- 1 | 52.5% | deskew_traffic | `eacd7ad` | closed |
| Top placement, setup (flow report) | near 0 before routing | -0.334 ns, TNS -7.745 ns, the link's entry records | catch_up_top_place_2 | `c2882a8` | reported |
| Top global route, setup after repair (sign-off's wire capacitance) | near 0 before detailed routing | -0.68 ns, TNS -8.58 ns; overflow 0 | catch_up_top_grt_4 | `8c049df` | reported |
| Top detailed route, setup (ORFS finish report) | near 0 before the ECO | -0.37 ns, TNS -1.00 ns, 0 violations; sign-off's extraction -0.71 ns before the first ECO round, -0.02 ns after it | catch_up_top_route_2, catch_up_top_eco | `20fc607` | reported |
| Top sign-off, setup and hold | not negative | +0.112 ns slow, +0.020 ns fast, 45,892 endpoints | catch_up_top_timing | `20fc607` | closed |
| Top sign-off, electrical | no pin over its limit | none over | catch_up_top_timing | `20fc607` | closed |
| Top sign-off, whole run | SIGNOFF PASS | PASS, 32 checks, after `--record` runs renewed six figures recorded for `scan_ports` (synthesized cells 23,349 against 16,853), on which a first whole run failed `record` alone | catch_up_top_signoff_2 | `20fc607` | closed |
| Flat setup and hold slack, own check | not negative | +0.019 ns slow, +0.025 ns fast | catch_up_flat | `20fc607` | closed |
| Lane ports within budget version 2, modes func and shift, own check | all | func 1,544 of 1,544 timed bits; shift 1,542 of 1,544, `u_lane0/rst_n` 3.232 ns and `u_lane3/rst_n` 3.132 ns against 3.00 ns (`signoff/pending`, `top_flat_reset`) | catch_up_flat | `20fc607` | open |
| Scan shift through every chain and the four-state reset check, final netlists | pass | lane 4 chains in 1,549 cycles, top 20 chains in 2,299 cycles; 19 control outputs, 0 unknown samples over 96 cycles | catch_up_checks | `20fc607` | closed |
| Strict antenna deck on the top's GDS | ratio 220 at most | 204.5 | catch_up_antenna | `20fc607` | closed |
| Mutants caught, top / lane: all and control | 85% / 70% | top 29 of 30 (survivor 31), 20 of 20; lane 29 of 30, 18 of 20 | catch_up_ci, catch_up_lane_signoff | `20fc607`, `4da0c48` | closed |
| RTL coverage, lines / branches | 90% / 90% | top 99.6% / 98.8%, lane 100% / 99.6% | catch_up_top_signoff, catch_up_lane_signoff | `20fc607`, `4da0c48` | closed |
| CI (`make test`), with the lane testbench | about 20 minutes | 12 minutes from a clean clone of `53f9e63` with an empty HOME; later commits change documents and records only | catch_up_ci_final | `53f9e63` | closed |

Every figure in the table below is from run `scan_ports` on commit `c2417fd`,
the last layout of both levels that was signed off: the main line after
release 1.1 with the mends of six functional defects around register writes
in traffic, a synchronous clear of the link and trigger outputs, and the flow
and constraint fixes that runs `register_writes` and `slew_contract` called
for. Both levels were built from synthesis in a fresh checkout with an empty
build folder, and the own checks ran on the final databases. The lane's
whole sign-off run passed, and so did the top's. The record is
[runs/scan_ports.rst](runs/scan_ports.rst).

| Target | Limit | Measured | Run | Commit | State |
| --- | --- | --- | --- | --- | --- |
| Sustained throughput, `bench_records_per_clock` | at least 1.0 | 1.0 | scan_ports | `c2417fd` | closed |
| Sample in to trigger out at zero deskew, `bench_latency_cycles` | at most 22 | 22 | scan_ports | `c2417fd` | closed |
| Bench runs | all pass | 12 of 12 entries (21 cases), 15 of 15 sign-off bench items at both levels | scan_ports | `c2417fd` | closed |
| Mutants caught, top: all / control | 85% / 70% | 30 of 30 / 20 of 20 | scan_ports | `c2417fd` | closed |
| Mutants caught, lane's own draw: all / control | 85% / 70% | 29 of 30 / 19 of 20 | scan_ports | `c2417fd` | closed |
| RTL coverage, lines / branches | 90% / 90% | top 99.7% / 98.6%, lane 99.8% / 99.1% | scan_ports | `c2417fd` | closed |
| Lane sign-off, whole run | SIGNOFF PASS | PASS, 31 checks | scan_ports | `c2417fd` | closed |
| Top sign-off, whole run | SIGNOFF PASS | PASS, 32 checks | scan_ports | `c2417fd` | closed |
| Lane setup and hold slack, sign-off | not negative | +0.021 ns slow, +0.050 ns fast | scan_ports | `c2417fd` | closed |
| Top setup and hold slack, sign-off | not negative | +0.056 ns slow, +0.020 ns fast | scan_ports | `c2417fd` | closed |
| Clock slew at typical, lane / top | 150 ps at most | 35.84 ps / 72.91 ps | scan_ports | `c2417fd` | closed |
| Port skew at slow, lane / top | 0.5 ns at most | 0.215 ns / 0.215 ns | scan_ports | `c2417fd` | closed |
| Flat setup and hold slack, own check | not negative | +0.056 ns slow, +0.009 ns fast | scan_ports | `c2417fd` | closed |
| Flat clock insertion, own check | 5.1 ns at most | 4.238 ns slow | scan_ports | `c2417fd` | closed |
| Clock skew within each lane instance, own check | 0.6 ns at most | 0.304 ns slow | scan_ports | `c2417fd` | closed |
| Lane ports within budget version 2, modes func and shift | all | func 1,536 of 1,536 timed bits, shift 1,536 of 1,536 | scan_ports | `c2417fd` | closed |
| Clear of the link and trigger output registers from the reset synchronizer, flat timing | not negative | 96 registers, setup +3.388 ns slow, hold +0.611 ns fast | scan_ports | `c2417fd` | closed |
| DRC with the extra rules, LVS, router violations | none | lane 0, pass, 0; top 0, pass, 0 | scan_ports | `c2417fd` | closed |
| Strict antenna deck on the chip's GDS | ratio 220 at most | 205.0, on a net of the top; no net inside a lane reported | scan_ports | `c2417fd` | closed |
| Static IR drop | 1.5% at most | lane 0.096%, top 0.431% | scan_ports | `c2417fd` | closed |
| Power on the workload, typical | n/a | lane 86.2 mW, top with lanes 438.3 mW | scan_ports | `c2417fd` | n/a |
| Die area | lane 1,254,800 um2, top 6,626,000 um2 at most | 1,254,734 and 6,625,965 um2 | scan_ports | `c2417fd` | closed |
| Lane starting utilization, own floorplan check | 52% +/- 1 | 52.6% | scan_ports | `c2417fd` | closed |
| Cells, sign-off's `synth_cells` | about 16,000 a lane, 13,000 the top | lane 28,014, top 16,853 | scan_ports | `c2417fd` | reported as is |
| Scan shift through every chain, own check | all bits arrive | lane 4 chains (1,553 cycles) and top 20 chains (2,057 cycles) pass, final netlists | scan_ports | `c2417fd` | closed |
| No control output unknown after a 3-clock reset, own check | none unknown | none unknown, 19 control outputs over 96 cycles, final netlists | scan_ports | `c2417fd` | closed |
| Floorplan and placement checks, own check | pass | lane and top pass | scan_ports | `c2417fd` | closed |
| CI (`make test`) | about 20 minutes | 15 minutes from a clean clone of `dad98dc` with an empty HOME; later commits change documents and records only | `.ci/run` | `dad98dc` | closed |

`ENGINES` is 3, the value the specification fixes for DDR2-400, since two
engines lose an edge in an ordinary DDR2-400 burst. Sign-off's cell count,
four lanes and the top, is about 1.7 times the 77,000 that the requirements
estimate. The lane's matcher and edge
finder are the largest units, and the speed-oriented mapping that closes
7.27 ns on this kit adds cells. We report the count as it is: the design is
neither padded nor cut to reach the estimate.

## Releases

| Release | Commit | Run | `trig_lane` | `ephraim_trig` | Own checks | Record |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | `45549b8` | release_1_0 | SIGNOFF PASS, 31 checks; `--release` PASS | SIGNOFF PASS, 32 checks; `--release` PASS | flat timing FAIL (13 lane `scan_out` bits over budget version 2); one bench run failing, kept out of sign-off's bench | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1, first run, not a release | `5751a8d` | release_1_1_first | SIGNOFF PASS, 31 checks; `--release` PASS | SIGNOFF PASS, 32 checks; `--release` PASS | flat timing FAIL (one lane `scan_in` bit 0.069 ns over budget version 2); scan shift, reset check, floorplan checks, die outline and strict antenna deck pass | [runs/release_1_1_first.rst](runs/release_1_1_first.rst) |
| 1.1 | `dcbef00` | release_1_1 | SIGNOFF PASS, 31 checks; `--release` PASS | SIGNOFF PASS, 32 checks; `--release` PASS | all pass: flat timing with 1,528 of 1,528 lane bits within budget version 2, scan shift, reset check, floorplan checks, die outline, strict antenna deck | [runs/release_1_1.rst](runs/release_1_1.rst) |
| Main line, not a release | `6315a7d` | register_writes | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | flat timing FAIL (hold -0.010 ns on 8 top endpoints, 11 lane pin bits over budget version 2) and strict antenna deck FAIL (233.9); scan shift, reset check, floorplan checks, die outline pass | [runs/register_writes.rst](runs/register_writes.rst) |
| Main line, not a release | `173f58b` | slew_contract | SIGNOFF PASS, 31 checks | no final database: the second ECO round stopped on the lanes' `scan_in` pins (`RSZ-0090`) | flat timing on the first ECO round's layout FAIL (2 lane `scan_out` bits over budget version 2 on the top's side), hold +0.024 ns and the configuration pins within budget; nothing else run on the top | [runs/slew_contract.rst](runs/slew_contract.rst) |
| Main line, not a release | `c2417fd` | scan_ports | SIGNOFF PASS, 31 checks; `--release` PASS | SIGNOFF PASS, 32 checks | all pass: flat timing with 1,536 of 1,536 lane bits within budget version 2, scan shift, reset check, floorplan checks, die outline, strict antenna deck (205.0) | [runs/scan_ports.rst](runs/scan_ports.rst) |
| Main line, not a release | `6cf1e2b` | deskew_traffic | SIGNOFF PASS, 31 checks, on the lane RTL of `eacd7ad`, which later commits leave unchanged | not laid out: global route at -0.969 ns after repair, stopped | none run on this RTL but the lane's floorplan and placement checks, which pass | [runs/deskew_traffic.rst](runs/deskew_traffic.rst) |
| Main line, not a release | `6587b48` | queue_timing | SIGNOFF PASS, 31 checks, on the layout of `deskew_traffic` with this top RTL in its bench | routed with both ECO rounds; `--only timing` FAIL on setup (-0.352 ns, 7 endpoints) and one lane pin's slew; the area-mapped layout of `aa0564c` missed by -0.313 ns; whole run not complete when written | scan shift, the four-state reset check and the strict antenna deck (204.5) pass; flat timing and hand-off not run to the end | [runs/queue_timing.rst](runs/queue_timing.rst) |
| Main line, not a release | `20fc607` | catch_up | SIGNOFF PASS, 31 checks, on the layout of `deskew_traffic` with this top RTL and bench | SIGNOFF PASS, 32 checks (a first whole run failed only `record`, on figures of `scan_ports`, which `--record` renewed) | scan shift, the four-state reset check and the strict antenna deck (204.5) pass; flat timing FAIL (2 lane reset pins over budget version 2 in mode shift) | [runs/catch_up.rst](runs/catch_up.rst) |

Release 1.1 is the hand-off release. The main line's history since release
1.0 is in the first section of the first run's record, and the changes since
that run in release 1.1's record.

Since release 1.1 the main line mends ten functional defects that directed
cases showed at the ports, each named with its failing bench case in its
commit message and kept in the design review (W1 to W6, D1 to D4):
a PREAMBLE or THRESHOLD write that gave one strobe record two values, a BURST
write that built a descriptor of both values, blanking records lost without
a trace, a deskew write that blanked records it could not affect, and bursts
of the old command alignment checked after a COMMAND_DESKEW write. Deskew
values are now put in use 20 clocks after the packet, and the lanes blank the
affected strobe records counted in records (the interface description, Where
requests meet). The link and trigger output registers clear synchronously at
the third clock edge of a reset, so their clear is timed like any other path
(W7). Nine new bench cases check the records around each write against the
old and the new value, and cover the defects and the mutants that survived
them. Run `register_writes` built both levels again on this RTL
with four flow fixes that the new layout needed, each in its record: no
Metal5 capacity over the upright SRAMs in the lane's global route, the
lane's blanking range summed from a register, the ECO's new nets estimated
from placement, and antenna diodes out of the lane ECO's fanout count.
Runs `slew_contract` and `scan_ports` then added a 0.30 ns transition limit
at the lane's inputs, diodes beside SRAM inputs whose driver lies far away,
an ECO that leaves the cells it does not change in place, and buffers at the
lane's scan ports. Three more defects came with deskew writes in traffic:
applies that kept one blanked range open past 127 records blanked about half
of all records until reset (D1), a deskew write that changes `L` lost the
descriptors next to the matcher time's step (D2), and a pulse of
`dsc_blank_i` in a disabled lane raised `vio_blank_o` for a stale record
(D3). Each lane record now carries its blanking flag from stage 1, and the
descriptor queue reads its records at a time that follows only the command
deskew and sends every due descriptor once, two a clock while the lanes
catch up (the specification, Deskew changes). Six new bench cases and a
testbench of the lane alone cover them. At the densest rated traffic that
catch-up still ended after the first records past the range (D4). The queue
now counts the descriptors of the records that the command decoder has
formed, six clocks ahead of the read, and passes every record that eight
newer ones follow, which bounds the catch-up for all rated traffic. Run
`catch_up` laid the top out on this RTL with the largest deskew lateness
registered, the count's sums over two cycles, no buffer move in setup
repair, more horizontal capacity in global route and the SRAM's tie cells
under their pins.

Open: flat timing's budget check in mode shift. The flow bounds the reset
bypass from `rst_n` by five functional periods only (`aa0564c`) and leaves
the lanes' reset pins out of the lane budget, so nothing held the bypass to
the lanes' `rst_n` to the budget's 3.00 ns, and two pins arrive 0.232 ns and
0.132 ns late. `signoff/pending` lists it as `top_flat_reset`, with the
mend: a bound on those pins in the flow from the clock-tree stage on, and
the top's layout and sign-off again.

The project lists these weaknesses, under which no check fails:

- The flow's bounds on the lane pins count from the lane's mean clock
  arrival as measured in the lane alone, about 0.14 ns earlier than inside
  the top in release 1.1, so they are stricter than flat timing, and their
  margin was not tuned.
- Two mutants of the lane's own draw survive, and neither changes anything
  at the ports (the test plan's mutants section).
- The flow's port delays after the clock tree count from one register that
  `write_sdc` names, 0.215 ns after the mean on the routed lane, so ORFS's own
  reports differ from sign-off's at the ports
  ([runs/trig_lane/lane_report_gap.rst](runs/trig_lane/lane_report_gap.rst)).
- The ECO's weak-driver thresholds are read from one path and not tuned.
- The lane's sign-off times its inputs with an `sg13g2_buf_4` on both edges,
  since sign-off's `sdc` check asks for driving cells, so only the lane's
  flow and flat timing hold it to the 0.30 ns input transition limit. The
  limit and the diode reach of 100 um at the SRAM inputs are each read from
  one net and not tuned.
- The lane's mutant draw leaves three survivors (7, 110, 111; 29 of 30 and
  18 of 20 caught) and the top's one (31, a lost reset of the descriptor
  ring's data, which no record reads before it is written; 29 of 30 and 20
  of 20 caught), each described in the test plan.
- `make queue-lockstep`, which showed that commits `26bc4f2` and `17aa02b`
  kept the queue's behaviour, runs at commit `3eba516` (`git checkout
  3eba516 && make queue-lockstep`). The queue's behaviour changed with
  `e3d7bdf`, and the target left the tree.
- The top's setup repair after the clock tree and in global route runs
  without the resizer's buffer move, since the move built a chain of 42
  buffers in run `catch_up`. One trial with the move back in global route
  gave the same result; no other setting was compared.
- The wire capacitance that global route now uses was fitted on one routed
  top and covers Metal2 to Metal5. TopMetal1 gets no figure from the
  platform or the fit, since too few nets ran on it.
- `signoff run --release` ran on `scan_ports` at the lane only, where it
  passed. The hand-off views were built once, in the run's own checkout,
  with no clean-clone comparison.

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
| `make test` | What CI runs: lint, the committed bench cases against their generator, the lane testbench, `signoff run --only lock,design,bench,coverage,mutants` at the top and `lock,design,bench,coverage` at the lane, the lane through placement with its floorplan and scan checks and `signoff run --early` on its placed database, and the top's synthesis with a port stub of the lane and `signoff run --early` on that netlist. Routing, the ECO and the views are left to `make signoff` |
| `make lint` | Verilator lint of all RTL |
| `make check-cases` | Regenerates the bench cases from `tests/generate_cases.py` and the model, and compares them with the committed ones |
| `make lane-bench` | The testbench of `trig_lane` alone (`tb/trig_lane_tb.sv`), built with Verilator, which checks the lane's outputs against the lane timing contract in every cycle |
| `make descriptor-sweep` | Random cases of deskew writes in dense command traffic, built from the model and run on the top's bench, seeds 1 to 200 unless `SWEEP_SEEDS` says otherwise; not part of `make test` |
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
were built in the clean clone of run `release_1_1`, after its `make signoff`,
and those of runs `scan_ports` and `catch_up` in each run's checkout, after
its sign-off runs and flat timing. Those of `catch_up` come from the first
whole sign-off run of the top, which failed only on its figure record.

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
