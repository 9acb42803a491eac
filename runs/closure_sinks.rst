Whole run with the lane's clock sinks on leaf buffers (closure_sinks)
=====================================================================

Inputs: ``make signoff`` in a fresh clone of commit ``e987542`` with an
empty build folder, at the thread counts that the Makefile pins. Commit
``e987542`` gives every register that the tree builder leaves on a branch net
a leaf buffer of its own. The run stopped in the lane's routed ECO with a
crash of the resizer. The same clone then took commit ``1036fd7``, which
changes only ``flow/eco.tcl``, and ``make signoff`` was started again. The
content stamps kept every stage before the lane's ECO, which ran afresh, and
every later stage of both levels ran from there. While the top was in the
flow the clone took ``ec5ebd6``, which changes only ``signoff/pending``.
The final databases are therefore those of ``ec5ebd6``, whose flow inputs
equal ``1036fd7``'s. The first start reached the crash after 22 minutes. The
second took 192 minutes from the lane's ECO to the end of flat timing, of
which the top's whole sign-off run took 102 minutes, most of it in DRC.

Beside ``make signoff``, runs of their own on the final layouts gave early
verdicts and the release bars. They were the lane's whole sign-off run
(``trig_lane.ahead``), the top's slack, clocks, electrical and corners checks
(``ephraim_trig.preview``), ``signoff run --release`` at both levels
(``trig_lane.release``, ``ephraim_trig.release``) and ``make
antenna-strict``. The verdicts below are those of ``make signoff``, except
the antenna deck's.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Lint, committed bench cases against the generator
     - pass, 12 bench runs a level
   * - Lane and top floorplan and placement checks
     - ``check_place: PASS``, ``check_floorplan_lane: PASS``,
       ``check_floorplan_top: PASS``
   * - Die outline (``make die-outline``)
     - lane 889.92 by 1409.94 um at 52.1% starting utilization,
       ``top floorplan matches``
   * - Scan shift and four-state reset on the final netlists
     - ``scan_shift: PASS`` (4 chains in the lane, 20 at the top),
       ``reset_four_state: PASS``
   * - ``signoff run signoff/trig_lane.toml``
     - ``SIGNOFF PASS trig_lane: 31 passed; not applicable: frozen, rebuilt,
       levels``
   * - ``signoff run signoff/ephraim_trig.toml``
     - ``SIGNOFF PASS ephraim_trig: 32 passed; not applicable: frozen,
       rebuilt``. DRC with the kit's extra rules passed in 6,058 s
   * - ``make flat-timing``
     - ``flat_timing: PASS``, 1,528 of 1,528 timed lane pin bits within
       budget version 2 in modes func and shift, setup +0.085 ns and hold
       +0.006 ns, insertion 4.417 ns, skew within a lane instance 0.294 ns
   * - Strict antenna deck on the chip's GDS (``make antenna-strict``)
     - ``antenna: PASS``, worst ratio 204.5, 4 nets at 200 or more, none
       over 220

Clock sinks on branch nets
--------------------------

In ``closure_outline`` one register of the lane sat on a branch net of the
read clock, among four leaf buffers and a load inverter, and its clock pin
saw 276.63 ps of slew at typical. The tree built on this commit's placed
lane has ten such registers, in the trees of ``clk_regs``, ``lane_clk_regs``
and ``read_clk``. Why the tree builder leaves them there was not traced in its
source. The clock tree hook now finds every register on a clock net that also
drives a tree buffer and gives it a ``sg13g2_buf_16``, the leaf buffers' size,
at its own place.

.. code-block:: text

   u_strobe_queue/read_word\[28\]$_DFF_PN0_: clock sink on branch net clknet_4_10__leaf_read_clk
   10 clock sinks moved off branch nets

One of them, ``u_edge_finder/record_time[1]``, had been the tree's earliest
sink. The project's clock report on the placed tree, at slow, shows the skew
falling with the fix.

.. code-block:: text

   closure_outline  earliest_sink_ns 2.212 at u_edge_finder/record_time[1]$_DFF_PN0_/CLK  skew_ns 0.525
   closure_sinks    earliest_sink_ns 2.325 at u_edge_finder/record_time[1]$_DFF_PN0_/CLK  skew_ns 0.412

Sign-off's worst clock-pin slew in the lane is now 34.42 ps at typical.

Crash in the lane's ECO
-----------------------

With the new tree, setup repair in the lane's routed ECO crashed on its first
move. The stack ends in the unbuffer move's slew estimate.

.. code-block:: text

   [INFO FLW-0704] weak drivers: 10 buffered on 12 paths
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
          0* | ... |   -0.102 | ... | u_strobe_queue/read_word\[34\]$_DFF_PN0_/D
   Signal 11 received
   13# rsz::Resizer::stitchTrees(...)
   14# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   16# rsz::UnbufferMove::doMove(sta::Path const*, float)

Two variants of the ECO script ran on the same routed lane, as far as
setup and hold repair. With the
weak-driver buffers held by ``set_dont_touch`` the crash came again, so the
new buffers were not its trigger. Without the unbuffer move three resizes
closed the endpoint. Commit ``1036fd7`` drops the unbuffer move, which leaves
setup repair to sizing, pin swaps, cloning and load splitting. The top's two
ECO rounds ran with the same script.

.. code-block:: text

   lane ECO    final | 0 | 3 | 0 | 0 | 0 | +0.0% |  0.077 | ... | 0 |
   lane ECO    [INFO RSZ-0032] Inserted 16 hold buffers.
   top round 1 [INFO FLW-0704] weak drivers: 48 buffered on 61 paths
   top round 1 [INFO RSZ-0098] No setup violations found
   top round 1 [INFO RSZ-0032] Inserted 111 hold buffers.
   top round 2 [INFO FLW-0704] weak drivers: 0 buffered on 0 paths
   top round 2 [INFO RSZ-0032] Inserted 1 hold buffers.

The top's second round buffered no weak driver, so this run did not use the
naming fix of ``a829bb9``. That fix ran in a rerun of only the second round on
``closure_outline``'s databases. The round ended normally and named its one
buffer ``weak_driver_buffer_57``, a name that was free in the database.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - ``closure_sinks``
   * - Lane sign-off
     - 30 of 31 checks, clocks failed (``closure_outline``)
     - ``SIGNOFF PASS``, 31 checks
   * - Top sign-off
     - 31 of 32 checks, levels failed (``closure_clean``)
     - ``SIGNOFF PASS``, 32 checks
   * - Lane worst clock-pin slew at typical
     - 276.63 ps (``closure_outline``)
     - 34.42 ps
   * - Lane setup / hold slack, sign-off
     - +0.047 / +0.043 ns (``closure_outline``)
     - +0.072 / +0.049 ns
   * - Top setup / hold slack, sign-off
     - +0.194 / +0.007 ns (``closure_clean``)
     - +0.085 / +0.006 ns
   * - Top clock slew at typical / port skew at slow
     - 65.69 ps / 0.201 ns (``closure_clean``)
     - 71.05 ps / 0.200 ns
   * - Flat setup / hold slack
     - +0.018 / +0.007 ns (``closure_clean``)
     - +0.085 / +0.006 ns
   * - Flat insertion / skew within a lane instance
     - 4.433 / 0.385 ns (``closure_clean``)
     - 4.417 / 0.294 ns
   * - Lane pin bits within budget version 2
     - 1,528 of 1,528 (``closure_clean``)
     - 1,528 of 1,528
   * - Strict antenna deck, worst ratio
     - 203.4, 7 nets at 200 or more (``closure_preview``)
     - 204.5, 4 nets at 200 or more
   * - Power, lane / top with lanes
     - 84.8 / 433.2 mW
     - 85.0 / 432.6 mW
   * - Lane die area
     - 1,254,734 um2 (``closure_outline``)
     - 1,254,734 um2

The top's worst setup path now starts at the input port ``rec_ready_i`` and
ends at ``u_link_tx.link_count[3]``. Its worst hold path is a scan chain
connection between two entries of the link's record queue, into the second
register's scan data pin. The flat run ends its worst top paths at the same
two endpoints. Inside the lanes the worst setup path ends at
``u_matcher/owned_until[1]``, at +0.085 ns in ``u_lane0``.

.. code-block:: text

   setup/func/slow_1p08V_125C  0.08519 ns, rec_ready_i to u_link_tx.link_count[3]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C   0.005672 ns, u_link_tx.g_entry[7].entry_record[22]$_DFF_PN0_/Q
                               to u_link_tx.g_entry[5].entry_record[20]$_DFF_PN0_/SCD
   func  setup  inside u_lane0  7998  0  0.085  u_lane0/u_matcher/owned_until[1]$_DFF_PN0_/D
   flat_timing: PASS

The power figure of the "Before" column is the lane's of ``closure_outline``
and the top's of ``closure_clean``.

Layout pictures of this run are ``runs/trig_lane/lane_closure_sinks.png`` and
``runs/ephraim_trig/top_closure_sinks.png``, from ORFS's final report of each
level's last ECO round, and the chip's hand-off GDS in
``runs/ephraim_trig/chip_closure_sinks.png``. ``runs/signoff.csv`` holds this
run's figures, written by ``signoff run --only ... --record`` on the final
layouts of both levels.

What failed or went unchecked
-----------------------------

``make signoff`` was not one uninterrupted run from a clean checkout. It was
resumed once in the same clone, after the ECO fix, and the stages before the
lane's ECO come from ``e987542``. Their inputs equal those of ``ec5ebd6`` in
content, since the two later commits change only ``flow/eco.tcl`` and
``signoff/pending``. No second, uninterrupted run of both levels was made.
A fresh clone of ``996a813`` with an empty build folder ran ``make lane-place
check-lane lane-final`` in 32 minutes, through the lane's ECO. Its clock tree
database, its final database before and after the ECO and the ECO's netlist
are bit for bit those of this run, and its SPEF differs only in the
``*DATE`` line. Every stage of the top ran after the resumption, on the final
inputs.

The lane's run ahead (``trig_lane.ahead``) failed clocks only on the row for
the clock pin that ``signoff/pending`` still held. That row was removed before
``make signoff`` reached the lane's run, which passed. The release bars were
judged in runs of their own (``trig_lane.release``, ``ephraim_trig.release``)
on the same layouts. Those runs leave out the kit's extra DRC rules, as the
tool notes for a design of over 10,000 cells, and the whole runs of
``make signoff`` ran them.

Why the tree builder leaves a register on a branch net was not traced in its
source, and the unbuffer move's crash was not reduced to a test case. The
hook moves every such register whatever the cause, and the ECO no longer
calls the move.

The lane's own mutant draw still has three survivors, as in ``closure_clean``:
the data SRAM's enable, the matcher's first-stage valid bit and the even-record
register of the data queue (the test plan's mutants section). The weaknesses
that ``lane_report_gap`` lists stand. The lane's timing views are written on
the ECO's unscaled SPEF at every corner, and the stages after the clock tree
read an SDC whose port delays count from the one register that the tree stage
found nearest the mean arrival. The ECO's weak-driver thresholds were read
from one path (``lane_eco_weak_drivers``) and not tuned.

``make handoff`` ran on this run's databases and whole sign-off runs and wrote
its 27 files, and ``make chip-picture`` drew
``runs/ephraim_trig/chip_closure_sinks.png`` from its GDS. Those views were
not compared file by file with release 1.0's.
