Both candidate fixes through the flow (lane_enable_rebuild)
===========================================================

Inputs: commit ``b8aab4b`` with two changes that are not landed, the fix of
the disabled-lane bench miss (the lane matcher's descriptor delay, descriptor
list and ``presented_time`` on the free-running ``clk``, with the three
disabled-lane cases as regular bench runs) and the ``scan_out`` padding of
``top_scan_out_pad`` in the form it would land in. ``make signoff`` in a copy
of the checkout with an empty build folder, at the thread counts that the
Makefile pins, beside the release run. The run stopped in the top's second
ECO round.

Cause and findings
------------------

The fix moves 272 registers of the lane from ``lane_clk`` to ``clk``. The lane
placed and routed with no overflow, but setup was already short at global
route (-0.05 ns), and the post-route ECO left four endpoints short. Sign-off's
slack check on the ECO's layout reads -0.094 ns. The worst path starts at
``present_even`` on ``lane_clk`` and crosses a ``sg13g2_mux2_2`` that drives
214 fF in 0.69 ns and a ``sg13g2_nand4_1`` that drives 57 fF in 0.95 ns
before ``u_matcher/record_violating[120]``. The ECO's setup repair logged
``makeBufferedNet failed`` on these drivers and made only four resizes, so
rebuffering on the routed nets did not take.

On the new lane's views the top's clock tree hook padded the lane
``scan_out`` wires with 7 delay cells and warned on one wire at 1.040 ns at
slow, above the hook's 1.00 ns target but inside the budget's window of about
1.4 ns for that bit. The top's first ECO round started from -0.995 ns on 173
endpoints of the link's entry registers, against -0.440 ns on 98 in
``top_clocks``, and left 7 endpoints at -0.090 ns. The second round crashed in
``repair_timing -setup``.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.094131 ns (at least 0), present_even$_DFF_PN0_/Q to u_matcher/record_violating[120]$_DFF_PN0_/D; 4 of 8472 endpoints miss, by 0.1443 ns in all
   [WARNING FLW-0426] scan_out[13]: 0.355 ns at fast, 1.040 ns at slow, outside 0.20 to 1.00 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13047/X' and net 'net13046' at grid (2912400, 1558800): found route to 1 pins, expected 8
   Error: eco.tcl, 136 RSZ-0074

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``release_1_0``
     - ``lane_enable_rebuild``
   * - Lane global route, overflow and worst setup (ORFS report)
     - 0, -0.01 ns
     - 0, -0.05 ns
   * - Lane sign-off slack, setup / hold
     - +0.037 / +0.047 ns
     - -0.094 / +0.050 ns (slack check only)
   * - Top global route, overflow and worst setup
     - 0, -0.02 ns
     - 0, +0.03 ns
   * - Top first ECO round, setup before / after repair
     - -0.440 / +0.035 ns
     - -0.995 / -0.090 ns
   * - Top second ECO round
     - completed
     - crashed, RSZ-0074

What failed or went unchecked
-----------------------------

The run failed: the lane misses setup and the top has no final layout. No
sign-off check other than the lane's slack ran, and neither change is landed.
The next steps are to size or restructure the two weak drivers of the lane's
matcher path, and to make the routed ECO's setup repair survive a failed
rebuffer, before both changes land for one clean ``make signoff``.
