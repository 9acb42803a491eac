flat_timing_second: flat timing of the rebuilt chip
===================================================

Inputs: ``make flat-timing`` on the netlists and extracted parasitics of
``lane_budget_v2`` (the lane's whole sign-off run on budget version 2) and of
the top's whole sign-off run of ``top_closure`` (variant ``eco2``), with the
reference fixed as in ``flat_timing_reference``. Four ``sta`` sessions of 69 to
84 s on four threads.

Cause and fix
-------------

The first flat run (``flat_timing_first``) missed setup by 0.061 ns and hold
by 0.038 ns, and 121 lane pins took more than budget version 1. Since then the
lane is built on version 2, which holds its ``vio_`` outputs 0.25 ns past its
edge, and the top has a copy of the descriptor and descriptor time registers
for each lane, fixed with every other register that feeds one lane alone in
the rows just above that lane (``top_closure``). Long transport nets are
buffered before routing, so no lane pin sees the slow edge of a 1.9 mm net.

.. code-block:: text

   mode   corner           setup WNS  TNS  failing  hold WNS  TNS  failing
   func   slow_1p08V_125C  0.037      0.0  0        0.077     0.0  0
   func   fast_1p32V_m40C  2.429      0.0  0        0.002     0.0  0
   shift  slow_1p08V_125C  30.607     0.0  0        0.077     0.0  0
   shift  fast_1p32V_m40C  35.159     0.0  0        0.002     0.0  0

   Mode func, pins by status: version 2, 1525 met, 3 over budget, 72 untimed, 4 clock;
   version 1, 1361 met, 167 over budget, 72 untimed, 4 clock
   flat_timing: FAIL, 3 lane pins over budget version 2 in mode func; 3 lane pins over
   budget version 2 in mode shift

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flat_timing_first``
     - ``flat_timing_second``
   * - Setup WNS, slow
     - -0.061 ns
     - +0.037 ns, inside the lanes
   * - Hold WNS, fast
     - -0.038 ns
     - +0.002 ns, in the top's link
   * - Lane bits within budget version 2, func
     - not judged
     - 1,525 of 1,528
   * - Clock insertion, slow
     - 4.413 ns
     - 4.846 ns (limit 5.1)
   * - Skew within a lane instance, slow
     - 0.462 ns
     - 0.399 ns (limit 0.6)
   * - Skew of the top's own registers, slow
     - 0.500 ns
     - 0.874 ns, reported only

Every timing path of the chip now meets. The three pins over budget are
``scan_out`` bits, where the top's hold side reads -0.056 ns against a minimum
output delay of 0.00 ns and the lane's side has +0.064 ns, so the path itself
holds with 8 ps to spare. The lane's ``dsc_time_i`` side now has +0.431 ns of
setup and the top's +1.483 ns, against -0.245 and -0.475 ns before.

Not checked
-----------

The split of ``scan_out`` needs a minimum output delay of about -0.06 ns, which
is a change of the lane's constraints and a rebuild of the lane, not made in
this run. The top's clock insertion rose by 0.43 ns with the late data clock
branch of the link (``top_closure``). The typical corner is not timed by this
check.
