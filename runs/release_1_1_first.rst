First release run for release 1.1 (release_1_1_first)
=====================================================

This run was made to be release 1.1: ``make signoff`` in a fresh clone of
commit ``5751a8d`` with an empty build folder, run once from start to end in
193 minutes. Both levels gave ``SIGNOFF PASS``, with 31 checks for the lane
and 32 for the top, but ``make flat-timing`` failed on one lane pin bit over
partition budget version 2, so the run is not a release. The miss stands in
``signoff/pending``. The release needs a fix of its cause and another whole
run from a clean checkout.

In the same clone, after each level's inputs were final, ``signoff run
--release`` ran on each level, ``signoff run --record`` on each level, and
``make antenna-strict``, ``make handoff`` and ``make chip-picture``. The lane's
``--release`` and ``--record`` runs went beside the top's flow, and the top's
``--release`` run and the antenna deck beside the top's whole sign-off run.
The flows ran at the thread counts that the Makefile pins. The lane's whole
sign-off run took six jobs beside the top's flow, and the top's took eight.

Changes since release 1.0
-------------------------

Release 1.0 (commit ``45549b8``, record ``runs/release_1_0.rst``) signed off
both levels but left two items open outside sign-off. ``make flat-timing``
failed on 13 lane ``scan_out`` bits over budget version 2, and a bench run
with a lane disabled before a READ and enabled shortly after its command
failed. The main line then took six changes, each with a record of its own.

- The lane's descriptor intake runs on the free-running clock, so a disabled
  lane still takes in every command. The three disabled-lane cases
  ``lane_enable``, ``lane_enable_late`` and ``lane_enable_long`` are regular
  bench runs, and the failing run is gone. This is the one change to the
  lane's RTL since its freeze.
- The top's clock tree hook pads the wires from the lanes' ``scan_out`` pins
  to the ports to the budget's window, in place of the flow's 0.45 ns of hold
  at the ports (``runs/ephraim_trig/top_scan_out_pad.rst``).
- The routed ECO repairs setup only by sizing, pin swaps, cloning and load
  splitting. ``repair_timing``'s buffer move failed on routed nets and crashed
  the top's second round, and its unbuffer move crashed the lane's ECO. A
  strong buffer goes beside each weak driver of a long wire on a short path
  instead (``runs/trig_lane/lane_eco_weak_drivers.rst``).
- The lane is held at the die-area goal's outline, 889.92 by 1409.94 um
  (``runs/trig_lane/closure_outline.rst``).
- The lane's clock tree hook gives each register that the tree builder leaves
  on a branch net a leaf buffer of its own, which took the lane's worst
  clock-pin slew at typical from 276.63 ps to 34.42 ps
  (``runs/closure_sinks.rst``).
- The lane's timing views are written on sign-off's extraction at each
  corner (below).

Run ``closure_sinks`` (commit ``ec5ebd6``, record ``runs/closure_sinks.rst``)
was the first ``make signoff`` of the main line to give ``SIGNOFF PASS`` at
both levels, with flat timing, the scan shift and the reset check passing.
It was resumed once in the same clone after the lane's ECO crashed, so it
could not stand as a release. The two whole runs before it, ``closure_clean`` (``runs/closure_clean.rst``)
and ``closure_outline``, each missed one check, the lane's die-area goal and
one clock pin's slew.

Lane timing views per corner
----------------------------

Up to ``3df6813`` the lane's Liberty views at slow, typical and fast were all
written on the one SPEF of the lane's ECO, which carries typical wire
capacitance. Sign-off and flat timing read each corner's own extraction, in
which the capacitance is scaled by 1.12 at slow and 0.88 at fast. The top's
flow, the top's sign-off and the hand-off Liberty all read these views, so
the top was timed against lane arcs that were too fast at slow and too slow at
fast.

``make lane-abstract`` now runs ``signoff run --only parasitics`` on the
ECO's layout and writes each corner's view, one corner a session, on that
corner's SPEF. The typical view came out byte for byte the same as before,
which shows that the flow's extraction and sign-off's agree at typical. At
slow and fast 1,901 and 1,899 of the 1,939 table and capacitance values
changed. The largest changes are on the high-fanout scan nets.

.. list-table:: Lane arcs before and after, first table entry, ns or pF
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Arc
     - Slow before
     - Slow after
     - Fast before
     - Fast after
   * - ``clk`` to ``scan_out[2]``, cell rise
     - 3.34472
     - 3.49224
     - 1.51371
     - 1.44590
   * - ``scan_en`` setup to ``clk``, rise constraint
     - 3.58389
     - 3.91119
     - 1.31573
     - 1.19205
   * - ``scan_en`` hold to ``clk``, rise constraint
     - -0.47323
     - -0.64121
     - -0.05043
     - 0.01776
   * - ``dsc_blank_i`` hold to ``clk``, rise constraint
     - 1.46635
     - 1.51272
     - 0.70139
     - 0.67954
   * - ``scan_in[2]`` pin capacitance
     - 0.3093
     - 0.3460
     - 0.3096
     - 0.2729

The before column is the views of the ``closure_sinks`` lane, and the after
column the views written from the same ECO database by this commit's
``make lane-abstract`` in a trial folder. The release run's views are bit for
bit those of the trial.

The same top layout, ``closure_sinks``' final database, timed by sign-off
with the new views (``signoff run --only parasitics,slack`` in a trial
folder) kept its worst setup and hold slack exactly, +0.08519 ns and
+0.005667 ns, since both paths lie inside the top. This run then built
the top afresh against the new views. Its synthesis netlist and floorplan
came out as before, and global placement, which is timing-driven, is where
the two runs part. The new top closes with more hold margin.

.. list-table:: The top before and after the lane's views per corner
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``closure_sinks``
     - ``release_1_1_first``
   * - Setup slack, slow
     - +0.085 ns, ``rec_ready_i`` to ``u_link_tx.link_count[3]``
     - +0.082 ns, ``u_cfg_parser.burst[2]`` to ``u_cmd_decoder.first_write``
   * - Hold slack, fast
     - +0.006 ns
     - +0.040 ns, ``u_cfg_parser.control[0]`` to a record slot of
       ``u_link_tx``
   * - Worst clock-pin slew, typical
     - 71.05 ps
     - 143.69 ps, ``u_cfg_parser.read_delay[3]``
   * - Port skew, slow
     - 0.200 ns
     - 0.261 ns
   * - Power on the workload, typical
     - 432.6 mW
     - 433.2 mW
   * - Static IR drop
     - 0.366%
     - 0.373%

The worst clock-pin slew of the new top is 6.3 ps inside the limit. The
register ``u_cfg_parser.read_delay[3]`` sits on the net
``clknet_3_5_0_u_cfg_parser.register_clk`` together with two buffers
(``clkbuf_split_5`` and ``clkbuf_split_6``) that the top's clock tree hook
added when it split that net for spread. The hook leaves a group of one load
on the net it splits, so the register shares a net with two buffer inputs.
It is the pattern that the lane's hook now removes, and the top's hook does
not yet do the same. It is listed below as a weakness. The fix for the flat
timing miss changes the top's flow as well, so both belong before the next
release run.

Lane mutants
------------

The three survivors of the lane's own draw were given a test each, as the
test plan's mutants section records. A check at the SRAM macros' pins, that
no SRAM is written in reset (now stated in the specification's queues
section), catches the forced enable of the data SRAM, but sign-off's design
check does not let the testbench bind a checker inside the design, so the
testbench does not carry it. The matcher's first-stage valid bit and the data
queue's even-record register reach no port, macro pin or clock gate that a
test could observe, and mutants are simulated on a flattened netlist that
keeps no internal name. All three still survive, and the bars hold with 29 of
30 and 18 of 20.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Lint, committed bench cases against the generator
     - pass
   * - Lane and top floorplan and placement checks
     - ``check_place: PASS``, ``check_floorplan_lane: PASS``,
       ``check_floorplan_top: PASS``
   * - Lane clock reports after the tree and after the ECO
     - ``clock_report: PASS`` at slow and fast, both times
   * - Die outline (``make die-outline``)
     - lane 889.92 by 1409.94 um at 52.1% starting utilization, die 3640.32
       by 1820.16 um, ``top floorplan matches``
   * - Scan shift on the final netlists
     - ``scan_shift: PASS``, lane 4 chains in 1,535 cycles, top 20 chains
       in 2,034 cycles at 40 ns
   * - Four-state reset on the final netlists
     - ``reset_four_state: PASS``, 19 control outputs over 96 cycles, 0
       unknown samples
   * - ``signoff run signoff/trig_lane.toml``
     - ``SIGNOFF PASS trig_lane: 31 passed; not applicable: frozen, rebuilt,
       levels``. DRC with the kit's extra rules 922 s
   * - ``signoff run signoff/ephraim_trig.toml``
     - ``SIGNOFF PASS ephraim_trig: 32 passed; not applicable: frozen,
       rebuilt``. DRC with the kit's extra rules 5,581 s
   * - ``make flat-timing``
     - ``flat_timing: FAIL, 1 lane pins over budget version 2 in mode func;
       1 lane pins over budget version 2 in mode shift``. Every flat path
       meets, setup +0.082 ns and hold +0.017 ns, insertion 4.575 ns, skew
       within a lane instance 0.294 ns
   * - ``signoff run signoff/trig_lane.toml --release``
     - ``SIGNOFF PASS trig_lane: 31 passed; not applicable: frozen, rebuilt,
       levels``
   * - ``signoff run signoff/ephraim_trig.toml --release``
     - ``SIGNOFF PASS ephraim_trig: 32 passed; not applicable: frozen,
       rebuilt``
   * - Strict antenna deck on the chip's GDS (``make antenna-strict``)
     - ``antenna: PASS``, worst ratio 203.8, 5 nets at 200 or more, none
       over 220
   * - ``make handoff``, ``make chip-picture``
     - 27 files in ``build/handoff/`` with both sign-off runs judged PASS, and
       the chip picture

``make signoff`` ended with status 2 after 11,565 s, on flat timing alone,
as its recipe runs every step whatever the verdict before it.

The miss is ``u_lane2/scan_in[0]``, which the top drives from the port
``scan_in[8]``. The budget lets that signal reach the lane pin up to 5.60 ns
after the lane's mean clock arrival at slow, and it arrives at 5.669 ns. The
lane's own side of the same bit has 0.684 ns to spare and the flat path meets
with room, so the chip works, but the partition contract is broken on the
top's side. The wire from the port runs through the port buffer
``input1438``, a ``sg13g2_buf_1``, which drives 0.211 pF toward a wire buffer
with 1.33 ns of slew. The first line below is the flat port report's, the
rest ``report_checks`` in OpenROAD on the top's final database with
sign-off's SPEF at slow, timed from the ideal clock.

.. code-block:: text

   u_lane2 scan_in[0]  arrival_max 5.669  v2_max 5.60  v2_top_setup -0.069  v2_lane_setup 0.684
   scan_in[8] (in)                  0.069    2.969 ^
   input1438/X (sg13g2_buf_1)       1.032    4.002 ^   cap 0.211  slew 1.331
   wire15576/X (sg13g2_buf_8)       0.709    4.710 ^
   u_lane2/scan_in[0] (trig_lane)   0.033    4.744 ^

The top's flow times these wires only against the lane's Liberty arcs, which
leave them almost 5 ns of slack, and nothing in it holds them to the budget.
The wires from the lanes' scan_out pins are padded to the budget's window in
the top's clock tree hook since ``closure_clean``, and the scan_in wires have
no such step. In ``closure_sinks`` the worst scan_in bit had 0.095 ns to
spare. The top placed against the new lane views moved the wire and used up
that margin. The fix belongs in the top's flow,
which then changes the top, so release 1.1 needs another whole run.

Figures
-------

.. code-block:: text

   figures: ... synth_cells=27746 die_area_um2=1.2547e+06 ... power_mw=85 period_ns=7.27
     setup_slack_ns=0.072088 hold_slack_ns=0.049092 timed_endpoints=25202
   SIGNOFF PASS trig_lane: 31 passed; not applicable: frozen, rebuilt, levels
   figures: ... synth_cells=16328 die_area_um2=6.626e+06 ... power_mw=433.23 period_ns=7.27
     setup_slack_ns=0.082277 hold_slack_ns=0.040267 timed_endpoints=39697
   SIGNOFF PASS ephraim_trig: 32 passed; not applicable: frozen, rebuilt
   Mode func, pins by status: version 2, 1527 met, 1 over budget, 72 untimed, 4 clock
   flat_timing: FAIL, 1 lane pins over budget version 2 in mode func; 1 lane pins over budget version 2 in mode shift

The lane came out bit for bit as in ``closure_sinks``. Its clock tree and
final databases, its ECO's database and its ECO's netlist are the same files, and so are its sign-off figures, so
``runs/signoff.csv``'s lane rows did not change when ``--record`` wrote them
again. Only the lane's views at slow and fast differ, as described above.
The top's sign-off figures changed within the record check's bounds, and
``--record`` wrote the new ones.

.. list-table:: Main figures, ``closure_sinks`` and this run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``closure_sinks``
     - ``release_1_1_first``
   * - Lane setup and hold slack
     - +0.072 ns, +0.049 ns
     - +0.072 ns, +0.049 ns
   * - Top setup and hold slack
     - +0.085 ns, +0.006 ns
     - +0.082 ns, +0.040 ns
   * - Flat setup and hold slack
     - +0.085 ns, +0.006 ns
     - +0.082 ns, +0.017 ns
   * - Flat clock insertion at slow
     - 4.417 ns
     - 4.575 ns
   * - Lane pin bits within budget version 2, func
     - 1,528 of 1,528
     - 1,527 of 1,528
   * - Strict antenna deck, worst ratio
     - 204.5, 4 nets at 200 or more
     - 203.8, 5 nets at 200 or more

Stage times
-----------

Wall-clock times from the modification times of each stage's logs and
reports in the build folder, and from the first and last lines of the
``make signoff`` log.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Time
     - Started
   * - Lint and bench cases
     - 0.5 min
     - 23:22:20
   * - Lane synthesis, floorplan, placement and its checks
     - 4.5 min
     - 23:22:45
   * - Lane clock tree and global route
     - 5 min
     - 23:26:45
   * - Lane detailed route and final database
     - 11 min
     - 23:31:43
   * - Lane ECO (sign-off's extraction, repair, final database)
     - 9.5 min
     - 23:42:31
   * - Lane views (sign-off's extraction, LEF, Liberty at three corners)
     - 2 min
     - 23:51:56
   * - Top synthesis, floorplan, placement and its checks
     - 6 min
     - 23:53:43
   * - Top clock tree and global route
     - 9 min
     - 23:59:57
   * - Top detailed route and final database
     - 23 min
     - 00:09:05
   * - Top ECO, two rounds
     - 22 min
     - 00:32:06
   * - Die outline, scan shift, four-state reset
     - 3 min
     - 00:54:19
   * - Lane sign-off, beside the top's flow
     - 16.5 min
     - 23:53:43
   * - Top sign-off
     - 94 min
     - 00:57:10
   * - Flat timing
     - 4 min
     - 02:30:53
   * - ``make signoff`` in all
     - 193 min
     - 23:22:20

Running the lane's sign-off beside the top's flow took its 16.5 minutes off
the whole run. Release 1.0's run, with the same steps one after another, took
228 minutes.

Pictures and records
--------------------

The chip picture in the README, ``runs/ephraim_trig/chip_release_1_1_first.png``,
was drawn by ``make chip-picture`` from this run's hand-off GDS. The top's
layout, ``runs/ephraim_trig/top_release_1_1_first.png``, is ORFS's final
report of the top's second ECO round. The lane's layout is bit for bit the one in
``runs/trig_lane/lane_closure_sinks.png``. ``runs/signoff.csv`` holds this
run's figures, written by ``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions,record
--record`` at each level in the same clone. The lane's rows did not change.

What failed or went unchecked
-----------------------------

- ``make flat-timing`` failed on ``u_lane2/scan_in[0]``, 0.069 ns over
  budget version 2 on the top's side, as above. It is listed in
  ``signoff/pending``, and this run is not release 1.1. A try that made the
  buffers on the scan_in wires strong fixed that bit but moved another lane
  input over its budget and the top's clock-pin slew over its limit
  (``runs/ephraim_trig/top_scan_in_drivers.rst``).
- The top's worst clock-pin slew at typical is 143.69 ps of the 150 ps limit,
  on a register that the top's clock split leaves beside two split buffers.
  Sign-off passes it, and the hook was not changed.
- Three mutants of the lane's own draw survive, with the tests tried in the
  test plan's mutants section. A model of the SRAM that carries the reset
  check in place of the kit's was not tried.
- The flow's port delays after the clock tree still count from the one
  register that ``write_sdc`` names, 0.215 ns after the mean on the routed
  lane (``runs/trig_lane/lane_report_gap.rst``), so ORFS's own reports differ
  from sign-off's at the ports.
- The ECO's weak-driver thresholds are read from one path and not tuned. Why
  the tree builder leaves registers on branch nets and why the resizer's
  unbuffer move crashed were not traced.
- The ``--release`` and ``--record`` runs and the antenna deck ran in the
  clone while ``make signoff`` was still going, each after the inputs it
  reads were final. They read the build folder and wrote only their own
  folders and, for ``--record``, ``runs/signoff.csv``.
- The hand-off views of this run were built, but no view was compared with
  release 1.0's beyond the checks that ``make handoff`` itself makes.
