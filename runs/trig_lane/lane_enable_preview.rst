lane_enable_preview: the disabled-lane fix as far as global route
=================================================================

Inputs: the lane RTL of ``fb958b7`` with a candidate fix of the disabled-lane
bench miss, applied in a copy of the checkout with its own build folder, and
the lane flow of ``lane_budget_v2``. ``make lane-grt LANE_CORES=4``. The fix
is not committed.

Cause and fix
-------------

The matcher takes descriptors in on the gated lane clock. A descriptor that
reaches a disabled lane is never stored, so the burst of a READ issued just
before the lane is enabled again goes unchecked (``misses/lane_enable`` in
``signoff/pending``). Entries already in the list freeze with the clock, and one
that is still valid comes back valid when the lane is enabled 256 to 383
clocks after its command. The fix clocks the matcher's two-stage descriptor
delay, its eight-entry descriptor list and ``presented_time`` from the
free-running clock, through a second clock input of ``lane_matcher``. Of
4,180 registers, 272 more stay clocked while the lane is disabled.

With the fix, ``misses/lane_enable`` and two further generated cases pass, and
the nine bench runs pass on seeds 1, 2, 3 and 7. Coverage is 99.5% of lines
and 98.4% of branches, and the top's mutants are 30 of 30 caught.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_budget_v2``
     - ``lane_enable_preview``
   * - Global route, setup
     - +0.078 ns, eight threads
     - -0.050 ns, four threads
   * - Global route overflow
     - 0
     - 0

.. code-block:: text

   [INFO FLW-0009] Clock clk slack -0.050
   Startpoint: cfg_data_i[6] (input port clocked by clk)
   Endpoint: strobe_deskew[1]$_DFFE_PN0P_

The worst path is a configuration input into a register that the fix does
not touch. The thread count differs from the signed-off run, so placement
differs too, and the figures only show that the fix adds no path that the
global route stage cannot meet.

What failed or went unchecked
-----------------------------

No detailed route, ECO, views or sign-off were run, and the lane's own mutants
and gate-level runs were not run with the fix. The paths from the free-running
clock into the gated one and the skew between the two branches were not
examined. Landing the fix needs the lane and then the top rebuilt.
