top_clocks: the clock hook leaves balanced gates alone
====================================================

Inputs: the top RTL of ``a67f378`` on the views of ``lane_budget_v2``, the
top flow of ``top_closure`` with the clock hook and the constraints changed as
below. ``make top-final`` on eight threads (ten from detailed routing on),
``make check-scan check-reset CHECK_STAGE=6_final``, then
``signoff run signoff/ephraim_trig.toml --record`` in full and
``make flat-timing``.

Cause and fix
-------------

``top_closure`` left two clock items open, both from the clock hook. A probe
of the tree stage's database before the hook (``CTS_SNAPSHOTS``, arrivals with
placement parasitics at the slow corner) showed that the tree builder already
balances the gated branches. The registers below each of the 27 clock gates
arrive within 0.17 ns of the mean of all 6,095 clock pins (4.159 ns), the
link's data gate at 4.172 ns, and the SRAM at 4.298 ns. The hook moved every
gate anyway, to a register tree net whose arrival best matched the mean less
the gate's branch. The data gate found no such net with room and hung 0.59 ns
late, which became the port skew of 0.634 ns at sign-off.

The hook now moves a gate or the SRAM only when its registers arrive more
than 0.20 ns from the register tree's mean. One entry gate of the link moved
(+0.22 ns), the other 26 gates and the SRAM stayed. The split of wide and
heavy clock nets now runs before that decision, so that each gate's branch
includes the added level, and it no longer takes the tree builder's dummy
load inverters for buffers. The configuration parser's leaf of 1.56 mm, the
cause of the clock slew, was split into three groups.

The same run carried a first fix for the three ``scan_out`` bits of
``flat_timing_second``, whose top side missed budget version 2 on hold by up
to 0.056 ns. The flow asked 0.45 ns of hold at every ``scan_out`` port
(a minimum output delay of -0.45 ns, flow only). That was too much, as the
results show.

.. code-block:: text

   [INFO FLW-0409] 37 clock buffers added for fanout and spread
   [INFO FLW-0408] clknet_3_5_0_u_cfg_parser.register_clk: 7 loads in 3 groups
   [INFO FLW-0402] register tree: 4279 registers, mean arrival 4.150 ns
   [INFO FLW-0411] u_link_tx.u_data_gate.u_cell: stays, registers +0.125 ns from the mean
   [INFO FLW-0404] u_link_tx.g_entry\[2\].u_entry_gate.u_cell: branch 0.766 ns, target 3.384 ns, onto clknet_1_1_2_clk_regs at 3.369 ns, 523 um away
   [INFO FLW-0405] 1 clock gates and SRAMs moved onto the register tree
   [INFO FLW-0009] Clock clk slack -0.023        (global route)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_closure``
     - ``top_clocks``
   * - Global route: overflow, setup
     - 0, +0.004 ns
     - 0, -0.023 ns
   * - First ECO round, setup on sign-off's wires before repair
     - -0.93 ns, 81 endpoints
     - -0.44 ns, 98 endpoints
   * - Setup slack, sign-off, slow
     - +0.198 ns
     - +0.110 ns
   * - Hold slack, sign-off, fast
     - +0.002 ns
     - +0.001 ns
   * - Clock slew at typical
     - 235.35 ps on 4 pins
     - 87.60 ps
   * - Port skew at slow
     - 0.634 ns
     - 0.200 ns
   * - Clock skew of the top's registers at slow
     - 0.874 ns
     - 0.539 ns
   * - Power, IR drop
     - 429.9 mW, 0.384%
     - 430.0 mW, 0.357%
   * - DRC, LVS
     - 0, pass
     - 0, pass (DRC 7,390 s)
   * - Verdict
     - FAIL, stale pending row
     - SIGNOFF PASS, 31 checks
   * - Flat timing, lane pins over budget version 2
     - 3 (``scan_out``, top hold)
     - 13 (``scan_out``, top setup)

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 412 s
   PASS  slack        39 of 39 items passed, 109 s
   PASS  drc          3 of 3 items passed, 7390 s
   PASS  faults       3 of 3 items passed, 69 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ephraim_trig: 31 passed; not applicable: frozen, rebuilt, record

Scan shift passed on all 20 chains in 2,034 cycles and the four-state reset
check passed on the final netlists of this run.

The flat run (``make flat-timing`` on this run's and ``lane_budget_v2``'s
sign-off outputs) met every path, with setup +0.037 ns and hold +0.001 ns,
insertion 4.329 ns and lane skew at most 0.400 ns. But 13 ``scan_out`` bits
now miss budget version 2 on the top's setup side, the worst by 0.888 ns.
Hold repair at the fast corner padded each lane-to-port wire until the lane's
real output, itself 0.06 to 0.41 ns after the edge, plus the wire reached
0.45 ns. The padding costs about twice as much at the slow corner, where the
budget leaves the top about 1.2 ns for these wires. The bits with the earliest
real output got the most delay. The top's own sign-off does not see this,
since it times the lane's real output, which is early enough.

Second try, ``top_scan_out``
----------------------------

A copy of the checkout with its own build folder replaced the -0.45 ns with
a flow-only ``set_min_delay 0.25`` from each lane's ``scan_out`` pin to the
``scan_out`` ports. ``sta`` takes the lane's pin as the start of such a path
(warning STA-1554), so hold repair padded only the wires that the budget's
edge needs, and only by that. Everything else was as above, rebuilt from
synthesis, with the same sign-off run and flat timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_clocks``
     - ``top_scan_out``
   * - Global route, setup
     - -0.023 ns
     - -0.008 ns
   * - Setup and hold slack, sign-off
     - +0.110 ns, +0.001 ns
     - setup passes, hold -0.0006 ns at one scan input of the link
   * - Lane pins over budget version 2 (``scan_out``)
     - 13, top setup -0.888 ns
     - 7, top setup -0.428 ns
   * - Worst top hold margin on ``scan_out``
     - +0.297 ns
     - +0.231 ns
   * - Verdict of the whole run
     - SIGNOFF PASS, 31 checks
     - SIGNOFF FAIL, 29 passed, slack and faults failed

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 90 s
         fail hold/func/fast_1p32V_m40C: -0.000572 ns (at least 0), u_cfg_parser.read_delay[6]$_DFF_PN0_/Q to u_link_tx.g_lane[1].g_slot[1].slot_record[34]$_DFF_PN0_/SCD; 1 of 13641 endpoints miss
   flat_timing: FAIL, hold func fast_1p32V_m40C WNS -0.001 ns; ... 7 lane pins over budget version 2 in mode func

The faults check failed because ``make check-top`` fails on the clean copy
already: its ``check_setup`` finds the 16 ``scan_out`` ports unconstrained in
the flow's constraints. This is the same effect as below, seen by the project's
own placement check.

.. code-block:: text

   error top_die_one_site_wider: the command fails without the fault: make: *** [flow/ephraim_trig/flow.mk:116: check-top] Error 1
   FAIL: check_setup finds unconstrained endpoints, unclocked registers or ports without delays
   SIGNOFF FAIL ephraim_trig (not signed off): 29 passed; failed: slack, faults; not applicable: frozen, rebuilt, record

The hold side of every ``scan_out`` bit now meets, and the three bits of the
near lane keep +0.37 to +0.48 ns on the setup side. The seven bits still over
are the far lanes' bit 0 and a few others whose wires cross the die to the
ports, where budget version 2 leaves the top about 1.2 ns at the slow corner.
The minimum delay takes those paths out of the flow's setup view, since
``sta`` starts them at the pin for both checks, so repair never sized those
wires for the budget. The next try adds a flow-only maximum delay from the
same pins, derived from the budget, beside the minimum. The one hold miss of
0.6 ps is on a scan path inside the link, which the second ECO round left at
+0.05 ns on its own wires.

A third try at global route added a flow-only ``set_max_delay 4.9`` from the
same pins, which leaves 1.08 ns for the wire after the port's 3.6 ns and the
0.22 ns of uncertainty, against about 1.2 ns in budget version 2. Every
``scan_out`` wire then met the maximum, with 0.26 to 0.63 ns to spare, but
hold repair no longer padded them: the minimum delays read 0.15 to 0.28 ns
against 0.30 ns. Why repair skips these endpoints once both bounds are set
was not found. The try stopped at global route.

What failed or went unchecked
-----------------------------

``make flat-timing`` fails on 13 bits with this run's layout, which is the
one that landed. ``top_scan_out`` was not landed, and its constraint is not
committed. The strict antenna deck and the hand-off views were run on
``top_clocks`` (see ``top_antenna_strict`` and the README). The typical
corner's setup is judged only by sign-off.
