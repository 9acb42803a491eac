Scan port buffers and the final layout of both levels (scan_ports)
===================================================================

Run ``scan_ports`` built both levels from synthesis on commit ``c2417fd``, in
a fresh checkout with an empty build folder, with ``make lane-place check-lane
lane-final lane-abstract`` and then ``make top-place check-top top-final
die-outline``. It is the first final layout with every mend since run
``register_writes``: the 0.30 ns input transition limit at the lane's inputs,
diodes at far-driven SRAM inputs, an ECO that leaves untouched cells in place
with a 0.07 ns hold margin at the top, and buffers at the lane's scan ports.
Both levels signed off, and every own check passed.

Causes and fixes
----------------

Run ``slew_contract`` left two items on the lane's scan ports. Its top's
second ECO round stopped with ``RSZ-0090``, because each lane ``scan_in`` pin
carried up to 0.344 pF: the lane's scan stitching had put the port's buffer on
the chain's first flop, up to 1.9 mm from the port. Since ``e5552e5`` the
buffer stands at the port, inside the core. Flat timing of that run's first
ECO round found ``u_lane2/scan_out[0]`` and ``scan_out[2]`` 0.022 and
0.063 ns over budget version 2 on the top's side, where the lane drove each
``scan_out`` port from an ``sg13g2_buf_2`` on the chain's last flop. Since
``c2417fd`` an ``sg13g2_buf_8`` at the port drives the top's wire.

In this run the top's second ECO round ran to the end. Sign-off's electrical
check reads 0.27 ns at the worst lane ``scan_in`` pin, and flat timing puts
every ``scan_in`` and ``scan_out`` bit within the budget.

Lane
----

Global route ended at +0.009 ns with the flow's margin. The ECO on sign-off's
extraction found -0.26 ns at ``data_deskew[0]``, a configuration path timed at
the 0.30 ns input edge, buffered 12 weak drivers on 24 paths, sized 6 cells
and added 18 hold buffers, changing 178 nets.

``signoff run signoff/trig_lane.toml`` ended ``SIGNOFF PASS trig_lane: 31
passed; not applicable: frozen, rebuilt, levels``.

.. code-block:: text

   setup_slack_ns=0.021221 hold_slack_ns=0.050424 power_mw=86.166
   clock slew 35.837 ps (typ), port skew 0.21511 ns (slow), IR 0.096417 %
   mutants 29 of 30, 19 of 20; lines 99.76 %, branches 99.149 %; drc 1499 s

Top
---

The top ran from synthesis on the lane's new views. Its global route ended at
-0.18 ns at ``u_link_tx.credits[6]`` in the flow's report. The first ECO round
found -0.62 ns at ``u_link_tx.g_entry[6].entry_record[9]`` on sign-off's
extraction, buffered 96 weak drivers on 181 paths, sized 16 cells and added 30
hold buffers, changing 373 nets. The second round buffered 3 weak drivers and
added 3 hold buffers, changing 12 nets.

``signoff run signoff/ephraim_trig.toml`` ended ``SIGNOFF PASS ephraim_trig:
32 passed; not applicable: frozen, rebuilt``. Its check of levels read the
lane's whole run above.

.. code-block:: text

   setup_slack_ns=0.056126 hold_slack_ns=0.020098 power_mw=438.25
   clock slew 72.91 ps (typ), port skew 0.21548 ns (slow), IR 0.43142 %
   electrical: 0 pins over; worst u_lane2/scan_in[1] 0.27 ns (at most 0.3)
   mutants 30 of 30, 20 of 20; lines 99.709 %, branches 98.571 %; drc 7283 s
   lvs: compared 198878 instances, 28431 nets and 1429 ports

Own checks
----------

``make check-scan check-reset CHECK_STAGE=6_final`` passed on the final
netlists: the lane's 4 chains in 1,553 cycles and the top's 20 chains in
2,057 cycles shift every bit, and none of the 19 control outputs is unknown
over 96 cycles after a 3-clock reset. ``check_floorplan_lane``,
``check_floorplan_top`` and ``check_place`` passed in the flows, the lane's
starting utilization is 52.6%, and ``make die-outline`` reports 3640.32 by
1820.16 um, matching the top floorplan.

``make flat-timing`` passed on both levels' whole sign-off runs.

.. code-block:: text

   func   slow_1p08V_125C  setup 0.056   hold 0.139
   func   fast_1p32V_m40C  setup 2.280   hold 0.009
   Mode func, pins by status: version 2, 1536 met, 0 over budget, 64 untimed, 4 clock
   Mode shift, pins by status: version 2, 1536 met, 0 over budget, 64 untimed, 4 clock
   flat_timing: PASS

The worst flat hold, +0.009 ns at ``u_link_tx.g_entry[0].entry_record[23]``,
is the scan-data input that missed by 0.010 ns in ``register_writes``. Clock
insertion is 4.238 ns at the slow corner against 5.1 ns, and the skew within
each lane instance is at most 0.304 ns against 0.6 ns. The clear of the 96
link and trigger output registers from the reset synchronizer meets setup by
3.388 ns and hold by 0.611 ns.

``make antenna-strict`` read the top's final GDS with this run's lanes and
passed, worst ratio 205.0 on the top's ``fe_ana_i[502]`` net, with no net
inside a lane reported.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``register_writes``, final
     - ``slew_contract``, first ECO round
     - ``scan_ports``, final
   * - Top's second ECO round
     - ran
     - stopped, ``RSZ-0090``
     - ran
   * - Worst lane ``scan_in`` transition at sign-off
     - no limit then, not read
     - 0.3001 ns, FAIL
     - 0.27 ns
   * - Flat setup and hold slack
     - +0.054 ns, -0.010 ns
     - +0.073 ns, +0.024 ns
     - +0.056 ns, +0.009 ns
   * - Lane side of ``cfg_data_i``, worst
     - -0.145 ns
     - +0.123 ns
     - +0.045 ns
   * - Top side of ``scan_out``, worst
     - +0.205 ns
     - -0.063 ns
     - +0.524 ns
   * - Lane pin bits over version 2, func
     - 11
     - 2
     - 0
   * - Strict antenna deck, worst ratio
     - 233.9
     - 203.2
     - 205.0

Not run or not closed
---------------------

- ``signoff run signoff/trig_lane.toml --release`` ended ``SIGNOFF PASS
  trig_lane: 31 passed``. Its DRC left out the kit's extra rules, as its
  note says for a release of over 10,000 cells; the whole run above ran
  them. The top's ``--release`` run did not run, since its DRC alone takes
  about two hours.
- ``make handoff`` ran once after both sign-off runs and flat timing. Its
  checks passed (``check_gds: pass``, ``link_netlist: pass``, 27 files in the
  manifest), and ``make chip-picture`` drew
  ``runs/ephraim_trig/chip_scan_ports.png`` from its GDS. The views were not
  built a second time in a clean clone for comparison.
- The ECO's weak-driver thresholds, the 0.30 ns input transition limit and
  the 100 um diode reach are each read from one net and not tuned.

The lane's final view is ``runs/trig_lane/lane_scan_ports.png`` and the top's
``runs/ephraim_trig/top_scan_ports.png``, ORFS's final pictures of each.
