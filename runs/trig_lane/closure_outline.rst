Lane at the goal's outline (closure_outline)
============================================

Inputs: commit ``a470da2``, which holds the lane at 889.92 by 1409.94 um.
``make signoff`` in a fresh clone with an empty build folder, at the thread
counts that the Makefile pins. While its top was still in the flow, the
lane's whole sign-off run was started on the lane's final layout into a
folder of its own (``trig_lane.ahead``, 5 jobs), to have the lane's verdict
early. ``make signoff`` itself stopped in the top's second ECO round, so this
record holds the lane and that stop.

Findings
--------

The floorplan came out at the goal's outline, at 52.1% starting utilization.
The routed ECO buffered six weak drivers in the matcher and found no setup
violation left. Sign-off's slack check passed, with setup +0.047 ns at slow
and hold +0.043 ns at fast in mode ``func``.

The clocks check failed on one clock pin. The tree builder left register
``u_strobe_queue/read_word[28]`` on the branch net
``clknet_4_10__leaf_read_clk``, between four leaf buffers and a load
inverter, instead of on a leaf net. That net spans about 200 by 340 um, and
the register's pin sees a slew of 277 ps at the typical corner, against the
limit of 150 ps. In ``closure_clean``, on the one-row-taller outline, every
clock pin met the limit.

.. code-block:: text

   lane outline 889.92 x 1409.94 um: cells 447161 um2, macros 201957 um2, utilization 52.1%
   [INFO FLW-0704] weak drivers: 6 buffered on 11 paths
   [INFO RSZ-0098] No setup violations found
   PASS  slack        42 of 42 items passed, 147 s
   FAIL  clocks       8 of 10 items passed, 281 s
           fail slew/func/typ_1p20V_25C: 276.63 ps (at most 150), u_strobe_queue/read_word[28]$_DFF_PN0_/CLK; 1 of 4089 pins over
   PASS  drc          3 of 3 items passed, 1195 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... synth_cells=27746 die_area_um2=1.2547e+06 ... power_mw=84.818 period_ns=7.27
     setup_slack_ns=0.047355 hold_slack_ns=0.043234 timed_endpoints=25202
   SIGNOFF FAIL trig_lane (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, levels

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``closure_clean``
     - ``closure_outline``
   * - Lane outline
     - 889.92 by 1413.72 um
     - 889.92 by 1409.94 um
   * - Lane setup / hold slack, sign-off
     - +0.022 / +0.050 ns
     - +0.047 / +0.043 ns
   * - Worst clock-pin slew at typical
     - within 150 ps
     - 276.63 ps, one pin
   * - Lane die area
     - 1,258,101 um2 (over the goal)
     - 1,254,734 um2
   * - Lane sign-off
     - 30 of 31 checks, goals failed
     - 30 of 31 checks, clocks failed

The top's second ECO round found weak drivers again, which in
``closure_clean`` it had not. Its buffers took the names that the first round
had used, ``odb::dbNet_create`` returned no net for such a name, and the run
stopped. Commit ``a829bb9`` takes names that are free in the database.

.. code-block:: text

   [ERROR ODB-0440] Attempt to connect iterm _17256_/C to a null net
   Error: eco.tcl, 221 ODB-0440
   make: *** [Makefile:77: signoff] Error 2

What failed or went unchecked
-----------------------------

The lane fails sign-off's clocks check on one pin, listed in
``signoff/pending``. The fix belongs in the lane's clock tree hook, which
should move any register left on a branch net onto a leaf buffer, and it was
not made. Every other check of the
lane's run passed, DRC with the kit's extra rules and the die-area goal among
them. The top has no final layout from this run, so it was not signed off, and
flat timing, the antenna deck and the hand-off did not run.

A rerun of only the top's second round with ``a829bb9``'s script was started
in the same clone and stopped by hand while make was still rerunning the
lane's ECO ahead of it. It decided nothing, and it emptied the lane's ECO
results in that build folder.
