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

![ephraim_trig placed, lanes as abstracts](runs/ephraim_trig/top_place.png)

## Status

The RTL of both levels, the reference model and the self-checking bench are
complete. Both levels are placed at 137.5 MHz with timing met at the slow
corner, and the lane's global route has no overflow. The lane also has a clock
tree, a detailed route with no violation and a GDS that passes the kit's DRC
deck and LVS in its first whole sign-off run (run `lane_signoff_first`).

The design is not signed off. That run found the lane's routed netlist to
differ from synthesis in 58 registers, so the gate-level runs, power and IR
drop failed with it. The cause was a dead tie cell on each scan output net,
left by scan stitching, whose name clashes with the port in a written netlist.
The stitch step now removes them and the placed lane is equivalent to its
synthesis, but the routed lane has not been rebuilt since. The top has no clock
tree or route yet, and flat timing and the second partition budget are not
written. Each open item is in [signoff/pending](signoff/pending). Slack figures
of placed designs rest on the lane's abstract views and on parasitics estimated
from placement, with ideal clocks, so they are estimates.

Figures below come from commit `ffffa4f` and the runs named beside them
(records in [runs/](runs/)).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained throughput, `bench_records_per_clock` | at least 1.0 | 1.0 | signoff bench, run `test=workload` |
| Sample in to trigger out at zero deskew, `bench_latency_cycles` | at most 22 | 22 | signoff bench, run `test=workload` |
| Bench runs | all pass | 9 of 9 | signoff bench |
| Mutants caught, all / control | 85% / 70% | 30 of 30 / 20 of 20 | signoff mutants |
| RTL coverage, lines / branches | 90% / 90% | 99.5% / 98.4% | signoff coverage |
| Lane setup slack after placement, slow corner | at least -0.36 ns (5%) | +0.025 ns | lane_flat_data_ram0 |
| Top setup slack after placement, slow corner | at least -0.36 ns (5%) | +0.242 ns | top_place_columns |
| Lane cells, synthesized (logic / all) | 32,000 planned | 25,464 / 27,756 | lane synthesis |
| Top's own cells, synthesized (logic / all) | 26,000 planned | 15,324 / 16,344 | top synthesis |
| Cells in all, four lanes and the top | about 77,000 | 117,180 / 127,368 | both syntheses |
| Lane outline | 52% starting utilization | 889.92 by 1409.94 um, 52.3% | lane_flat_data_ram0 |
| Top outline | twice as wide as tall | 3640.32 by 1820.16 um | top_place_columns |
| Lane global-route overflow | 0 | 0 (top: 26) | lane_flat_data_ram0, top_place_columns |
| Scan shift through every chain (own check) | all bits arrive | 24 chains pass, placed netlists | `make check-scan` |
| No control output unknown after a 3-clock reset (own check) | none unknown | none of 19 unknown, placed netlists | `make check-reset` |
| Lane clock insertion and skew, slow corner (own script) | 5.1 ns and 0.6 ns at most | 2.58 ns and 0.42 ns | lane_cts_route |
| Lane after routing: DRC, LVS, router violations | none | 0, pass, 0 | lane_signoff_first |
| Lane after routing: setup and hold slack, sign-off | not negative | -0.007 ns slow, -0.039 ns fast hold | lane_signoff_first |
| Lane netlist equal to synthesis | equal | routed: 58 of 4,090 registers differ; placed after the fix: equal | lane_signoff_first |
| Top clock tree, routing, IR drop, DRC, LVS | spec | not run | none |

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
| `make test` | What CI runs: lint, the committed bench cases against their generator, `signoff run --only lock,design,bench,mutants` at the top and `lock,design,bench` at the lane, both levels through placement with their floorplan and constraint checks, and `signoff run --early` on both placed databases |
| `make lint` | Verilator lint of all RTL |
| `make check-cases` | Regenerates the bench cases from `tests/generate_cases.py` and the model, and compares them with the committed ones |
| `make lane-synth`, `lane-floorplan`, `lane-place`, `check-lane` | Lane flow stages and the lane's floorplan and constraint checks |
| `make lane-abstract` | The lane's LEF and Liberty views (slow, fast, typical) for the top |
| `make lane-cts`, `lane-grt`, `lane-route`, `lane-final` | The lane's clock tree, global and detailed routing, and final database and GDS |
| `make top-synth`, `top-floorplan`, `top-place`, `check-top` | Top flow stages and checks |
| `make check-scan`, `check-reset` | Own checks: a shift through every scan chain of both placed levels, and a four-state simulation in which no control output is unknown after a reset of minimum length |
| `make signoff` | Every level as far as the flow goes today, the own checks, then `signoff run` on what exists |

A stage reruns only when the content of its inputs changes. `build/` may be a
link to a cache folder.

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
