Release 1.0 (release_1_0)
=========================

Release 1.0 is commit ``45549b8``. This record is of the run that makes its
figures: ``make signoff`` in a fresh clone of that commit, with an empty build
folder, followed by ``signoff run --release`` on each level, ``make handoff``
and the strict antenna deck on the chip's GDS. The flows ran at the thread
counts that the Makefile pins (eight, ten from the top's detailed routing on,
six in the lane's ECO) and each sign-off run with ``-j 8``, except the two
``--release`` runs, which took three and six jobs beside the others.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Lint, committed bench cases against the generator
     - pass
   * - Lane floorplan and placement checks (``check-lane``)
     - ``check_place: PASS``, ``check_floorplan_lane: PASS``
   * - Top floorplan and placement checks (``check-top``)
     - ``check_floorplan_top: PASS``, ``check_place: PASS``
   * - Die outline (``make die-outline``)
     - 3640.32 by 1820.16 um, 6,625,965 um2, ``top floorplan matches``
   * - Scan shift on the final netlists
     - ``scan_shift: PASS``, lane 4 chains in 1,535 cycles, top 20 chains in
       2,034 cycles at 40 ns
   * - Four-state reset on the final netlists
     - ``reset_four_state: PASS``, 19 control outputs over 96 cycles, 0
       unknown samples
   * - ``signoff run signoff/trig_lane.toml``
     - ``SIGNOFF PASS trig_lane: 31 passed; not applicable: frozen, rebuilt,
       levels``
   * - ``signoff run signoff/ephraim_trig.toml``
     - ``SIGNOFF PASS ephraim_trig: 32 passed; not applicable: frozen,
       rebuilt``
   * - ``make flat-timing``
     - ``flat_timing: FAIL, 13 lane pins over budget version 2 in mode func;
       13 lane pins over budget version 2 in mode shift``. Every path meets,
       setup +0.037 ns and hold +0.001 ns, insertion 4.329 ns, skew within a
       lane instance 0.400 ns at most
   * - ``signoff run signoff/trig_lane.toml --release``
     - ``SIGNOFF PASS trig_lane: 31 passed; not applicable: frozen, rebuilt,
       levels``
   * - ``signoff run signoff/ephraim_trig.toml --release``
     - ``SIGNOFF PASS ephraim_trig: 32 passed; not applicable: frozen,
       rebuilt``
   * - Strict antenna deck on the chip's GDS (``make antenna-strict``)
     - ``antenna: PASS``, worst ratio 205.0, 7 nets at 200 or more, none over
       220

``make signoff`` therefore ends with status 2 after 13,689 s, on flat timing
alone, as its recipe runs every step whatever the verdict before it.

The release bars of ``--release`` passed at both levels, with nothing open.
Neither level's sign-off fails an item, so neither run leans on the pending
list. The two open items of release 1.0 lie outside sign-off's checks, in the
project's own flat timing and in a bench run kept out of sign-off's bench.
The ``--release`` runs judge less layout than the whole runs. Both note that
the kit's extra DRC rules are not run on a release of over 10,000 cells, and
the top's treats ``trig_lane`` as a black box in DRC, passed in the lane's own
``--release`` run. The whole runs of ``make signoff`` ran the extra rules,
1,055 s of DRC on the lane and 6,078 s on the top, against 564 s and 635 s in
the ``--release`` runs.

Figures
-------

.. code-block:: text

   figures: ... synth_cells=27752 die_area_um2=1.2547e+06 ... power_mw=84.291 period_ns=7.27
     setup_slack_ns=0.037037 hold_slack_ns=0.047015 timed_endpoints=25202
   SIGNOFF PASS trig_lane: 31 passed; not applicable: frozen, rebuilt, levels
   figures: ... synth_cells=16328 die_area_um2=6.626e+06 ... power_mw=430.04 period_ns=7.27
     setup_slack_ns=0.10993 hold_slack_ns=0.000942 timed_endpoints=39697
   SIGNOFF PASS ephraim_trig: 32 passed; not applicable: frozen, rebuilt
   flat_timing: FAIL, 13 lane pins over budget version 2 in mode func; 13 lane pins over budget version 2 in mode shift

The figures equal those of ``lane_budget_v2`` and ``top_clocks`` in
``runs/signoff.csv``, and sign-off's record check passed at both levels. The
flat report and the port report equal those of ``top_clocks`` line for line,
apart from the seconds that each session took.

The run rebuilt the same layouts. Every final database is bit for bit the one
of those runs (``6_final.odb`` of the lane's variant ``eco`` and of the top's
variant ``eco2``, and the top's placed and routed databases on the way), and
so are the synthesis statistics and the final netlists and constraints of the
flow. The GDS files differ only in the time stamps that the writer puts into
them. KLayout's ``strmcmp`` finds no difference between the two runs' GDS of
either level, and it does report a difference on a pair of unlike files.

Stage times
-----------

Wall-clock times from the time-stamped log of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Time
     - Started
   * - Lint and bench cases
     - 0.5 min
     - 02:38:34
   * - Lane synthesis, floorplan, placement and its checks
     - 6.5 min
     - 02:39:03
   * - Lane clock tree and global route
     - 7 min
     - 02:45:31
   * - Lane detailed route and final database
     - 14 min
     - 02:52:19
   * - Lane ECO (sign-off's extraction, repair, final database)
     - 12 min
     - 03:06:33
   * - Lane views (LEF, Liberty at three corners)
     - 1.5 min
     - 03:18:40
   * - Top synthesis, floorplan, placement and its checks
     - 9 min
     - 03:20:15
   * - Top clock tree and global route
     - 8 min
     - 03:29:09
   * - Top detailed route and final database
     - 22 min
     - 03:37:21
   * - Top ECO, two rounds
     - 19 min
     - 03:59:12
   * - Die outline, scan shift, four-state reset
     - 3 min
     - 04:18:45
   * - Lane sign-off
     - 19 min
     - 04:21:40
   * - Top sign-off
     - 102 min
     - 04:40:30
   * - Flat timing
     - 4 min
     - 06:22:31
   * - ``make signoff`` in all
     - 228 min
     - 02:38:34

Hand-off
--------

``make handoff`` in the same clone built the hand-off views from the run's
final databases and sign-off runs in 2.4 minutes, with 27 files in its
manifest. Against the hand-off built earlier from the databases of
``top_clocks`` and ``lane_budget_v2``, 19 files are equal byte for byte,
among them the chip's netlist, both LEF abstracts, the six Liberty views, the
SDC of each level and mode, both budget files and the port report. The two GDS
files differ only in their time stamps, and ``strmcmp`` finds their layouts
equal. The six SPEF files differ only in their ``*DATE`` line.

``make chip-picture``, committed after the release, drew the chip's hand-off
GDS into ``runs/ephraim_trig/chip_release_1_0.png``, with every cell level
shown. The picture is byte for byte the one drawn from the hand-off of
``top_clocks``.

Open at the release
-------------------

``signoff/pending`` lists two items. Flat timing fails on 13 lane
``scan_out`` bits over budget version 2 on the top's side, the worst by
0.888 ns. A change that pads these wires in the clock tree hook instead of
asking hold at the ports passed flat timing in a copy of the checkout
(``top_scan_out_pad``) and is not part of the release. The bench run of a
lane disabled around a READ fails (``make bench-misses``, which is not part
of ``make signoff`` and was not run here), and its fix,
which clocks the lane's descriptor intake from the free-running clock, is not
part of the release either.

What was not run
----------------

CI (``make test``) is not part of ``make signoff``. It passed on this commit
when the commit landed, in 747 s from a clean clone. The typical corner is
judged only by sign-off.
