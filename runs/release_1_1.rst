Release 1.1 (release_1_1)
=========================

Release 1.1 is ``make signoff`` in a fresh clone of commit ``dcbef00`` with
an empty build folder, run once from start to end in 197 minutes. Both
levels gave ``SIGNOFF PASS``, with 31 checks for the lane and 32 for the top,
and every own check passed, flat timing with all 1,528 timed lane pin bits
within partition budget version 2. ``signoff/pending`` has no row.

In the same clone, after each level's inputs were final, ``signoff run
--release`` ran on each level, ``signoff run --record`` on each level, and
``make antenna-strict``, ``make handoff`` and ``make chip-picture``. The lane's
``--release`` and ``--record`` runs went beside the top's flow, and the top's
``--release`` and ``--record`` runs and the antenna deck beside the top's
whole sign-off run. The flows ran at the thread counts that the Makefile pins.

Changes since the first release run
-----------------------------------

The first run for this release, ``release_1_1_first`` on commit ``5751a8d``
(record ``runs/release_1_1_first.rst``, which also lists the main line's
changes since release 1.0), passed both sign-off runs, but flat timing found
``u_lane2/scan_in[0]`` 0.069 ns over budget version 2 on the top's side. The
top's flow timed the wires into the lanes only against the lanes' Liberty
views. Three changes to the top's flow followed, each tried in a copy rerun
from the top's clock tree (``runs/ephraim_trig/top_lane_budget.rst``).

- The clock tree hook and both post-route ECO rounds hold the lanes' data,
  configuration and scan inputs to the budget's setup edge and every ``vio_``
  output to its hold edge, with
  flow-only ``set_max_delay`` and ``set_min_delay`` whose values come from
  the lane's mean clock arrival, which ``make lane-abstract`` now writes
  beside the views (the budget document's section on the top's flow).
- The clock tree hook gives each register left on a net that also drives
  clock buffers a buffer of its own, as the lane's hook does. Eight
  registers moved, and the top's worst clock-pin slew at typical fell from
  143.69 ps to 52.09 ps.
- The top's ECO takes the antenna diodes off each net whose fanout they alone
  push over Liberty's limit of 8 while ``repair_design`` runs. The first
  trial lost 0.41 ns to two ``sg13g2_buf_1`` that ``repair_design`` put into
  such a net. The lane's ECO runs as before.

A clean run of the intermediate commit ``3662d31`` (``release_1_1_second``)
was stopped in the top's detailed route once the trial of that commit had
failed sign-off. Neither it nor the trials are releases.

``rtl/``, the constraints and the bench are as at ``3df6813``. The lane came
out bit for bit as in ``release_1_1_first``, and its views are the same
files. The top's final database is bit for bit that of the second trial. Its
global route database differed from the trial's by content, but its routed,
ECO and final databases did not.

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
       levels``
   * - ``signoff run signoff/ephraim_trig.toml``
     - ``SIGNOFF PASS ephraim_trig: 32 passed; not applicable: frozen,
       rebuilt``. DRC with the kit's extra rules 5,615 s
   * - ``make flat-timing``
     - ``flat_timing: PASS``. Setup +0.089 ns and hold +0.009 ns, insertion
       4.551 ns at slow, skew within a lane instance 0.294 ns, 1,528 of 1,528
       timed lane pin bits within version 2 in modes ``func`` and ``shift``
   * - ``signoff run signoff/trig_lane.toml --release``
     - ``SIGNOFF PASS trig_lane: 31 passed; not applicable: frozen, rebuilt,
       levels``
   * - ``signoff run signoff/ephraim_trig.toml --release``
     - ``SIGNOFF PASS ephraim_trig: 32 passed; not applicable: frozen,
       rebuilt``
   * - Strict antenna deck on the chip's GDS (``make antenna-strict``)
     - ``antenna: PASS``, worst ratio 202.3, 4 nets at 200 or more, none
       over 220
   * - ``make handoff``, ``make chip-picture``
     - 27 files in ``build/handoff/`` with both sign-off runs judged PASS, and
       the chip picture

Figures
-------

.. code-block:: text

   figures: ... synth_cells=27746 die_area_um2=1.2547e+06 ... power_mw=85 period_ns=7.27
     setup_slack_ns=0.072088 hold_slack_ns=0.049092 timed_endpoints=25202
   SIGNOFF PASS trig_lane: 31 passed; not applicable: frozen, rebuilt, levels
   figures: ... synth_cells=16328 die_area_um2=6.626e+06 ... power_mw=433.42 period_ns=7.27
     setup_slack_ns=0.13321 hold_slack_ns=0.008791 timed_endpoints=39700
   SIGNOFF PASS ephraim_trig: 32 passed; not applicable: frozen, rebuilt
   Mode func, pins by status: version 2, 1528 met, 0 over budget, 72 untimed, 4 clock
   flat_timing: PASS

.. list-table:: Main figures, ``release_1_1_first`` and release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release_1_1_first``
     - ``release_1_1``
   * - Lane setup and hold slack
     - +0.072 ns, +0.049 ns
     - +0.072 ns, +0.049 ns
   * - Top setup and hold slack
     - +0.082 ns, +0.040 ns
     - +0.133 ns, +0.009 ns
   * - Top's worst clock-pin slew, typical
     - 143.69 ps
     - 52.09 ps
   * - Top's port skew, slow
     - 0.261 ns
     - 0.237 ns
   * - Flat setup and hold slack
     - +0.082 ns, +0.017 ns
     - +0.089 ns, +0.009 ns
   * - Flat clock insertion at slow
     - 4.575 ns
     - 4.551 ns
   * - Lane pin bits within budget version 2, func
     - 1,527 of 1,528
     - 1,528 of 1,528
   * - Power on the workload, typical, top with lanes
     - 433.2 mW
     - 433.4 mW
   * - Static IR drop at the top
     - 0.373%
     - 0.364%
   * - Strict antenna deck, worst ratio
     - 203.8, 5 nets at 200 or more
     - 202.3, 4 nets at 200 or more

``make signoff`` ended with status 0 after 11,842 s.

The port report of ``make flat-timing`` gives, for each port group, the
worst margin of each side over the four lanes in mode ``func``, in ns. These
are its lines for the groups whose smallest margin is on the top's side or
was over budget in an earlier run.

.. code-block:: text

   port               bits  timed  v2 max / min  over  top setup  lane setup  top hold  lane hold
   cfg_data_i         96    64     3.95 / 0.10   0     0.295      0.354       0.240     0.390
   dsc_blank_i        4     4      3.50 / 0.10   0     0.286      0.120       0.343     0.485
   scan_in            16    16     5.60 / 0.15   0     0.454      0.506       0.274     0.057
   scan_out           16    16     4.30 / 0.00   0     0.467      0.417       0.039     0.069
   vio_edge_o         40    40     3.50 / -0.25  0     1.907      1.375       0.166     0.027
   vio_offset_o       40    28     3.50 / -0.25  0     1.997      1.327       0.172     0.028

The smallest margin on the top's side is now the hold side of the
``scan_out`` wires, 0.039 ns. Those wires are padded to the budget's window
by their own step in the clock tree hook and carry no flow bound.

The top's hold slack is 8.8 ps, at the scan input of a slot register of the
credit link, in sign-off and in flat timing alike. The second ECO round ended
its hold repair at +0.052 ns by its own estimate, on another path. Why the
two differ was not traced, and it is listed below as a weakness.

Stage times
-----------

Wall-clock times from the modification times of each stage's logs and
stamps in the build folder, and from the first and last lines of the
``make signoff`` log. The trial of the same commit ran beside the lane's
stages.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Time
     - Started
   * - Lint and bench cases
     - 0.5 min
     - 06:04:13
   * - Lane synthesis, floorplan, placement and its checks
     - 4 min
     - 06:04:20
   * - Lane clock tree and global route
     - 5 min
     - 06:08:15
   * - Lane detailed route and final database
     - 12.5 min
     - 06:13:09
   * - Lane ECO (sign-off's extraction, repair, final database)
     - 10 min
     - 06:25:32
   * - Lane views (sign-off's extraction, LEF, Liberty and mean clock arrival at three corners)
     - 2 min
     - 06:35:45
   * - Top synthesis, floorplan, placement and its checks
     - 9 min
     - 06:37:45
   * - Top clock tree and global route
     - 11.5 min
     - 06:47:02
   * - Top detailed route and final database
     - 18 min
     - 06:58:33
   * - Top ECO, two rounds
     - 24 min
     - 07:16:20
   * - Die outline, scan shift, four-state reset
     - 2.5 min
     - 07:40:12
   * - Lane sign-off, beside the top's flow
     - 18.5 min
     - 06:37:45
   * - Top sign-off
     - 94.5 min
     - 07:42:39
   * - Flat timing
     - 4.5 min
     - 09:17:05
   * - ``make signoff`` in all
     - 197 min
     - 06:04:13

Pictures and records
--------------------

The chip picture in the README, ``runs/ephraim_trig/chip_release_1_1.png``,
was drawn by ``make chip-picture`` from this run's hand-off GDS. The top's
layout, ``runs/ephraim_trig/top_release_1_1.png``, is ORFS's final report of
the top's second ECO round. ``runs/signoff.csv`` holds this run's figures,
written by ``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions,record
--record`` at each level in the same clone. The lane's rows did not change.

What failed or went unchecked
-----------------------------

- Nothing failed. The top's hold slack of 8.8 ps is the smallest margin of
  the release, where the ECO's own estimate gave at least 0.05 ns.
- The flow's bounds on the lane pins use the lane's mean clock arrival as
  measured in the lane alone, which is earlier than the flat arrival inside
  the top (2.23 ns against about 2.37 ns at slow), so they are stricter than
  flat timing. Their margin of 0.10 ns at inputs was not tuned.
- Three mutants of the lane's own draw survive, with the tests tried in the
  test plan's mutants section.
- The flow's port delays after the clock tree still count from the one
  register that ``write_sdc`` names, 0.215 ns after the mean on the routed
  lane (``runs/trig_lane/lane_report_gap.rst``), so ORFS's own reports differ
  from sign-off's at the ports.
- The ECO's weak-driver thresholds are read from one path and not tuned. Why
  the tree builder leaves registers on branch nets and why the resizer's
  unbuffer move crashed were not traced. Why the top's global route database
  differs between two runs with the same inputs while the later ones do not
  was not traced.
- The ``--release`` and ``--record`` runs and the antenna deck ran in the
  clone while ``make signoff`` was still going, each after the inputs it
  reads were final. They read the build folder and wrote only their own
  folders and, for ``--record``, ``runs/signoff.csv``.
- The hand-off views were checked only by the checks that ``make handoff``
  itself makes.
