Whole run after release 1.0 (closure_clean)
===========================================

Inputs: commit ``9515c01``, which holds the lane's descriptor-intake fix, the
padding of the lanes' ``scan_out`` wires in the top's clock tree hook, and the
routed ECO of ``lane_eco_weak_drivers``. ``make signoff`` in a fresh clone
with an empty build folder, at the thread counts that the Makefile pins.

Beside it, the same commit's flow ran in a copy of the checkout from the
lane's views on (``closure_preview``), with the top at six threads. Its final
databases of both levels came out bit for bit those of ``closure_clean``, so
the preview's strict antenna deck below speaks for this run's layout as well.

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
     - lane 889.92 by 1413.72 um at 51.9% starting utilization,
       ``top floorplan matches``
   * - Scan shift and four-state reset on the final netlists
     - ``scan_shift: PASS`` (20 chains at the top), ``reset_four_state: PASS``
   * - ``signoff run signoff/trig_lane.toml``
     - ``SIGNOFF FAIL trig_lane (not signed off): 30 passed; failed: goals``
   * - ``signoff run signoff/ephraim_trig.toml``
     - ``SIGNOFF FAIL ephraim_trig (not signed off): 31 passed; failed:
       levels``, only because the lane's run failed. DRC with the kit's extra
       rules passed in 6,982 s, LVS, slack, clocks and goals passed
   * - ``make flat-timing``
     - ``flat_timing: PASS``, 1,528 of 1,528 timed lane pin bits within
       budget version 2 in mode func, setup +0.018 ns and hold +0.007 ns,
       insertion 4.433 ns, skew within a lane instance 0.385 ns
   * - Strict antenna deck on the chip's GDS (preview, same layout)
     - ``antenna: PASS``, worst ratio 203.4, 7 nets at 200 or more, none
       over 220

Cause of the lane's miss
------------------------

The descriptor-intake fix added 940 um2 of cells to the lane (446,221 to
447,161 um2). The lane's floorplan took its height from the cell area at 52%
starting utilization, so the outline gained one row, 1409.94 to 1413.72 um,
and its area passed the die-area goal of the limits.

.. code-block:: text

   lane outline 889.92 x 1413.72 um: cells 447161 um2, macros 201957 um2, utilization 51.9%
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 1.2581e+06 (at most 1.2548e+06)
   figures: ... synth_cells=27746 die_area_um2=1.2581e+06 ... power_mw=85.347 period_ns=7.27
     setup_slack_ns=0.022308 hold_slack_ns=0.049846 timed_endpoints=25202
   SIGNOFF FAIL trig_lane (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
   figures: ... synth_cells=16328 die_area_um2=6.626e+06 ... power_mw=433.18 period_ns=7.27
     setup_slack_ns=0.19378 hold_slack_ns=0.006894 timed_endpoints=39697
   SIGNOFF FAIL ephraim_trig (not signed off): 31 passed; failed: levels; not applicable: frozen, rebuilt
   flat_timing: PASS

Commit ``a470da2`` holds the lane at 1409.94 um (``LANE_HEIGHT``), the
outline of the goal, at 52.1% starting utilization. Every other check of the
lane passed, among them DRC with the kit's extra rules, LVS, slack, the
clocks and the mutants.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``release_1_0``
     - ``closure_clean``
   * - Lane setup / hold slack, sign-off
     - +0.037 / +0.047 ns
     - +0.022 / +0.050 ns
   * - Lane die area
     - 1,254,734 um2
     - 1,258,101 um2 (over the goal)
   * - Lane power, typical
     - 84.3 mW
     - 85.3 mW
   * - Top setup / hold slack, sign-off
     - +0.110 / +0.001 ns
     - +0.194 / +0.007 ns
   * - Top power, typical, with the lanes
     - 430.0 mW
     - 433.2 mW
   * - Top first ECO round, setup before / after repair (the ECO's estimate)
     - -0.440 / +0.035 ns
     - -0.68 / +0.032 ns, 62 weak drivers buffered
   * - Flat timing, lane ports over budget version 2
     - 13 of 1,528 bits
     - none
   * - Strict antenna deck, worst ratio
     - 205.0
     - 203.4 (preview)

What failed or went unchecked
-----------------------------

The lane failed sign-off's goals check on its die area, and the top failed
``levels`` with it. ``make signoff`` ended with status 2. The strict antenna
deck ran on the preview's layout, which equals this run's, not in this run's
own folder. ``signoff run --release`` and ``make handoff`` did not run. The
run's layouts are not the block's, since ``a470da2`` changes the lane's
outline and so every stage of both levels from the lane's floorplan on.
No layout picture is committed for this run, whose layouts ``a470da2``
supersedes.
