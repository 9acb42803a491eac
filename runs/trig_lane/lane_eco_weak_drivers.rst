Routed ECO without the rebuffer move (lane_eco_weak_drivers)
============================================================

Inputs: the routed lane of ``lane_enable_rebuild`` (commit ``b8aab4b`` with
the descriptor-intake fix), its sign-off parasitics, and four versions of
``flow/eco.tcl``. Each try reran only the lane's ECO stage at the Makefile's
6 threads and then ``signoff run --only slack`` on the ECO's layout. The
fourth version is the one committed in ``9515c01``.

Cause
-----

In ``lane_enable_rebuild`` the lane's ECO could not repair its worst path,
and the top's second ECO round crashed. Both came from the buffer move of
``repair_timing``. On a routed database it builds the buffered tree of a net
from global routes, and for nets that the ECO had touched there were none.
On the lane it gave up on every driver (RSZ-0075) and made four resizes. On
the top it stopped the run (RSZ-0074). The lane's path has two weak cells on
long wires, a ``mux2_2`` 285 um from its loads with 214 fF, and a
``nand4_1`` 230 um away with 57 fF.

Tries
-----

1. Parasitics estimated from placement for every net the ECO touches
   (``est::set_parasitics_src placement``). The buffer move then worked, but
   the ECO's view of the nets moved away from sign-off's. It started from 43
   endpoints instead of 27 and ended at -0.427 ns on a scan input. Stopped.
2. The buffer move left out, and a ``buf_8`` put beside each combinational
   cell on a short path that takes over 0.35 ns to reach loads over 80 um
   away. Four cells took one. The matcher path was mended, and sign-off read
   -0.030 ns on ``scan_in[2]`` to ``u_data_queue/read_word[4]``. The ECO
   itself had read -0.416 ns, since sign-off's parasitics still gave the
   driver the whole wire.
3. As 2, with ``repair_design -max_wire_length 800``. Repair put ``buf_1``
   repeaters on 30 long wires, which it judged on the platform's wire
   values, and the tool warned that wires under 1,471 um lose by it
   (RSZ-0065). Sign-off read -1.438 ns. Dropped.
4. As 2, with input ports treated like weak cells, and both halves of each
   split net estimated afresh from placement before repair. The lane's scan
   input ``scan_in[2]`` runs 2 mm from its pin on the north edge to the
   chain's first flop in the south-west corner, driven by the constraints'
   ``buf_4``. A ``buf_8`` at the pin takes the wire. Six drivers were
   buffered, and repair sized two cells.

.. code-block:: text

   [INFO FLW-0705] weak driver _2033_/X (0.688 ns): buffer weak_driver_buffer_0
   [INFO FLW-0705] weak driver u_matcher/_14978_/Y (0.934 ns): buffer weak_driver_buffer_2
   [INFO FLW-0705] weak driver scan_in[2] (port): buffer weak_driver_buffer_5
   [INFO FLW-0704] weak drivers: 6 buffered on 27 paths
   PASS  slack        42 of 42 items passed
   figures: wire_length_um=1.7514e+06 period_ns=7.27 setup_slack_ns=0.022308 hold_slack_ns=0.049846

Results
-------

Sign-off's slack check on the ECO's layout, mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``lane_enable_rebuild``
     - Try 2
     - Try 3
     - Try 4
   * - Setup at slow
     - -0.094 ns
     - -0.030 ns
     - -1.438 ns
     - +0.022 ns
   * - Setup at typical
     - n/a
     - +0.537 ns
     - -0.241 ns
     - +0.557 ns
   * - Hold at fast
     - +0.050 ns
     - +0.050 ns
     - +0.052 ns
     - +0.050 ns

With try 4, ``electrical``, ``routing`` (no router violation) and ``antenna``
passed as well on that layout. The worst setup path is now ``scan_in[0]`` to
``u_strobe_queue/read_word[62]``.

What failed or went unchecked
-----------------------------

Tries 1 to 3 failed as shown. Try 4 was checked by sign-off's slack,
electrical, routing and antenna checks only. The whole run of both levels
with this ECO is the next ``make signoff``. The buffers go into the database
by hand, as the SRAM pin buffers before them, since ``insert_buffer`` crashed
on this hierarchical database in an earlier run. The threshold of 0.35 ns and
the reach of 80 um were read from the two weak cells of this path and were
not tuned further.
