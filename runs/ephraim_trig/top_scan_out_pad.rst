Top scan_out wires padded to the budget's window (top_scan_out_pad)
====================================================================

Cause
-----

Budget version 2 bounds the top's wires from a lane's ``scan_out`` pin to its
port, counted from the budget's edge at the lane pin. Read against the port
report of ``top_clocks``, with the top's delays from its sign-off parasitics,
those wires may take 1.11 to 1.24 ns at slow on bit 0 of each lane and 1.38 to
1.46 ns on bits 1 to 3. At fast they must take at least 0.10 ns on bits 1 to
3, and bit 0 needs no minimum. Bit 0 of each lane drives about four times the
load of the others, 0.35 to 0.43 pF against about 0.1 pF.

The flow asked 0.45 ns of hold at every ``scan_out`` port, measured from the
lane's real output, which the lane's view puts 0.16 to 0.64 ns after the clock
at fast. Bits with an early output took one or two ``sg13g2_dlygate4sd3_1``
hold cells in global route and the ECO. Such a cell alone costs 0.75 to
1.2 ns at slow on these wires. In ``top_clocks`` the 16 wires carried 19 of
them and took 1.12 to 2.30 ns at slow, so 13 bits missed the setup side by up
to 0.888 ns. The two earlier tries bounded the wires from the lane pin in
``sta`` and lost the path either to the setup view (``top_scan_out``) or to
hold repair (``top_scan_out_max``). The second loss has a plain reason: with
both bounds set, a ``dlygate4sd3_1`` no longer fits under the maximum, and
hold repair inserts no cell that breaks setup.

Fix
---

The flow-only hold at the ports goes, so the ports carry the tester's figures
in every step. A new step of the clock tree hook, ``scan_out_wires.tcl``, runs
after the hook's timing repair. It measures each of the 16 wires from the lane
pin to the port at both corners and both edges, and pads each wire below
0.20 ns at fast with ``sg13g2_dlygate4sd1_1`` cells ahead of the port buffer,
one cell a round, until it reaches 0.20 ns. That cell adds about 0.12 ns at
fast and 0.28 ns at slow. The step warns when a wire ends outside 0.20 ns at
fast or above 1.00 ns at slow. The targets keep 0.10 ns to the budget's
minimum and 0.11 ns to its smallest maximum.

How it was run
--------------

This run is an experiment in a copy of the checkout and is not landed. It
reused the placed top of ``top_clocks``, which the change cannot reach, since
placement repairs no hold. The hook set the ports' minimum output delay back
to 0.0 ns after reading the constraints, instead of a changed SDC, and both
ECO rounds read a copy of the SDC without the flow-only block. The clock tree
and global route ran on 6 threads and detailed routing and the ECO on 4,
against 8 and 10 in the committed flow, so the layout is not the one that the
committed flow would make. Sign-off was run with ``--only slack`` to extract
the final layout, and ``make flat-timing`` read that run with the lane of
``lane_budget_v2``.

.. code-block:: text

   [INFO FLW-0425] 8 delay cells on the lanes' scan_out wires
   [INFO FLW-0424] u_lane0/scan_out[3]  scan_out[3]    fast 0.271 ns  slow 0.752 ns
   PASS  slack        39 of 39 items passed, 89 s
   figures: period_ns=7.27 setup_slack_ns=0.032959 hold_slack_ns=0.000843
   flat_timing: PASS
   scan_out           16    16     4.30 / 0.00   0     0.348      1.103       0.100     0.064

Results
-------

At global route the 16 wires took 0.20 to 0.40 ns at fast and 0.58 to 0.92 ns
at slow, measured by the hook's own procedure on the routed estimate. Global
route and the ECO added no hold cell to them.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``top_clocks``
     - ``top_scan_out_pad``
   * - Delay cells on the 16 wires
     - 19 ``dlygate4sd3_1``
     - 8 ``dlygate4sd1_1``
   * - Global route, worst setup slack (ORFS report)
     - -0.02 ns
     - +0.03 ns
   * - Sign-off slack, setup / hold
     - +0.110 / +0.001 ns
     - +0.033 / +0.001 ns
   * - Flat slack, setup / hold
     - +0.037 / +0.001 ns
     - +0.033 / +0.001 ns
   * - Lane pins over budget version 2 (mode ``func``)
     - 13 of 1,528
     - 0 of 1,528
   * - ``scan_out``, worst top setup / top hold margin
     - -0.888 / +0.297 ns
     - +0.348 / +0.100 ns
   * - ``make flat-timing``
     - FAIL
     - PASS

The top's setup slack in sign-off fell from +0.110 to +0.033 ns on paths that
the change does not touch. Those paths lie in the link and move with every
routing of the top, and this run routed on other thread counts.

What failed or went unchecked
-----------------------------

Only the slack check of sign-off ran on this layout. DRC, LVS, power, IR, the
faults and the other checks were not run, so the layout is not signed off. The
change in the form it would land in (the SDC without the flow-only block, the
hook step, and the clock tree stage's inputs) has not gone through a whole run
from synthesis at the committed thread counts. The windows in the hook come
from one layout's port report, and a layout that moves a lane's edge by more
than the 0.10 ns margin would need them read again.
