Lane pins held to the budget in the top's flow (top_lane_budget)
================================================================

Run ``release_1_1_first`` signed off both levels, but flat timing found
``u_lane2/scan_in[0]`` 0.069 ns over partition budget version 2 on the top's
side, where the top's flow saw 0.58 ns of slack. The top's flow times the
wires into a lane against the lane's Liberty view, whose setup check counts
the lane's real path behind the pin, and nothing in it holds those wires to
the top's share. The same run had the top's worst clock-pin slew at
143.69 ps of 150, on a register that the clock split leaves beside two split
buffers.

Both trials below rebuilt the top from its clock tree in a copy of
``release_1_1_first``'s build folder, with that run's lane and the top's
placed database, and ran ``signoff run --only
parasitics,slack,clocks,electrical`` and ``make flat-timing`` on the result.
The flow's thread counts were those that the Makefile pins.

First trial, commit 3662d31
---------------------------

The clock tree hook gave each register on a net that also drives clock
buffers a buffer of its own, as the lane's hook does. Eight registers moved,
``u_cfg_parser.read_delay[3]`` among them. The hook and both post-route ECO
rounds then set a flow-only ``set_max_delay`` on each edge of each lane input,
whose required time at slow is the budget's edge less 0.10 ns (the budget's
section on the top's flow). 2,728 input edges were bounded. The ECO's
weak-driver step then found the scan_in wire of ``u_lane2`` among its paths
and buffered the port ``scan_in[8]``, the port buffer ``input1438`` and the
wire buffer after it.

.. code-block:: text

   [INFO FLW-0413] 8 clock sinks moved off branch nets
   [INFO FLW-0433] lane input edges: 2728 bounded to the budget, 0 held by their own check; 52 pins untimed
   [INFO FLW-0705] weak driver scan_in[8] (port): buffer weak_driver_buffer_66
   FAIL  slack  38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.41055 ns (at least 0), u_fe_rx.pin_time[0]$_DFF_PN1_/Q to u_desc_queue.lane_desc[1]$_DFF_PN0_/D; 16 of 13643 endpoints miss
   PASS  clocks       10 of 10 items passed
   Mode func, pins by status: version 2, 1527 met, 1 over budget, 72 untimed, 4 clock

Every lane input met the budget. The worst scan_in bit kept 0.462 ns on the
top's side and ``dsc_blank_i`` 0.336 ns. The top's worst clock-pin slew fell
to 52.5 ps. Two new misses came instead.

Sign-off found 16 endpoints of ``u_desc_queue`` short by up to 0.411 ns. The
path runs through ``fanout20188`` and ``fanout20275``, two ``sg13g2_buf_1``
that ``repair_design`` put in, one in each ECO round, on a net of eight logic
loads and one antenna diode (``ANTENNA_506``). The resizer counts the diode
as a ninth load against Liberty's fanout limit of 8, and sign-off counts it
as capacitance only. Each buffer drives over 120 fF with about 0.8 ns of
slew. The routed top had five such nets, with six diodes.

Flat timing found one lane output, ``u_lane2/vio_edges_o[1]``, 0.004 ns
short of the budget's hold edge on the top's side. The lane's view gives the
top the lane's real clock-to-output delay, which is later than the budget's
edge, so the top's flow, which holds hold with 0.05 ns of margin against that
real delay, does not see the top's share. In ``release_1_1_first`` the worst
such output had 0.018 ns.

Second trial, commit dcbef00
----------------------------

The hook also sets a ``set_min_delay`` through each edge of each ``vio_``
output, whose value is how much later the lane's real output arrives at fast
than the budget's hold edge, so that hold repair leaves the top's wire its
share. The top's ECO takes the antenna diodes off each net whose fanout they
alone push over 8 while ``repair_design`` runs, and puts them back after it.
The lane's ECO runs without that step, so that its release layout stays as
it is.

.. code-block:: text

   [INFO FLW-0433] lane pins: 2728 input edges and 280 output edges bounded to the budget, 0 edges held by their own check, 68 pins untimed
   [INFO FLW-0706] 8 antenna diodes out of the fanout count
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=7.27 setup_slack_ns=0.13321 hold_slack_ns=0.008791
   Mode func, pins by status: version 2, 1528 met, 0 over budget, 72 untimed, 4 clock
   flat_timing: PASS

Neither ECO round repaired any fanout. The clock tree database came out bit
for bit as in the first trial, since the outputs' bounds asked nothing of
hold repair there, where the lanes' clock pins read about 0.5 ns later than
after routing. The bounds took effect after routing and in the ECO.

.. list-table:: The top before and after, sign-off and flat timing
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``release_1_1_first``
     - First trial
     - Second trial
   * - Setup slack, slow
     - +0.082 ns
     - -0.411 ns
     - +0.133 ns
   * - Hold slack, fast
     - +0.040 ns
     - +0.003 ns
     - +0.009 ns
   * - Worst clock-pin slew, typical
     - 143.69 ps
     - 52.52 ps
     - 52.09 ps
   * - Port skew, slow
     - 0.261 ns
     - 0.269 ns
     - 0.237 ns
   * - Flat setup and hold slack
     - +0.082 ns, +0.017 ns
     - -0.410 ns, +0.003 ns
     - +0.089 ns, +0.009 ns
   * - Lane pin bits within version 2, func
     - 1,527 of 1,528
     - 1,527 of 1,528
     - 1,528 of 1,528
   * - Worst scan_in bit, top's setup side
     - -0.069 ns
     - +0.462 ns
     - +0.454 ns
   * - ``dsc_blank_i``, top's setup side
     - +0.116 ns
     - +0.336 ns
     - +0.286 ns
   * - Worst ``vio_`` bit, top's hold side
     - +0.018 ns
     - -0.004 ns
     - +0.166 ns

The flat hold slack of +0.009 ns is the top's own, at the scan input of a
slot register of the credit link, as in sign-off. The flat setup slack of
+0.089 ns is inside the lanes, which are those of ``release_1_1_first``.

What was not checked
--------------------

The trials ran only the sign-off checks named above and flat timing, not
DRC, LVS, power, IR drop or the antenna decks. The lane's mean clock arrival
that ``make lane-abstract`` writes is measured with the lane's own clock
driver, and the flat arrival inside the top is later (2.23 ns against about
2.37 ns at slow), so the bounds are stricter than flat timing by that much.
In the clean runs of both commits (``release_1_1_second`` and
``release_1_1``) the top's clock tree database was bit for bit the trial's
and its global route database was not. For commit ``dcbef00`` the routed,
ECO and final databases were again bit for bit the trial's, so the
difference at global route does not reach the layout. Its cause was not
traced.
