Lane input transition, SRAM diodes and ECO placement (slew_contract)
=====================================================================

Run ``slew_contract`` built both levels again for the three items that run
``register_writes`` left open: flat hold at the top's link buffer, eleven lane
pin bits over budget version 2, and one net over the strict antenna deck's
limit inside each lane. It ran in a clean clone of the main line on commit
``173f58b``, with the lane from synthesis and the top from synthesis on the
lane's new views. The lane reached sign-off and passed. The top's second ECO
round stopped on a lane pin that no top driver can bring within the new input
transition limit, so the top has no final database from this run. The first
ECO round's layout was timed by sign-off's slack checks and by flat timing,
and the strict antenna deck read its GDS. On that layout flat hold, the
configuration pins and the antenna net pass.

Causes and fixes
----------------

Lane pins over budget (``e110ba3``, ``173f58b``). A flat STA session on
``register_writes`` at the slow corner traced ``u_lane0/cfg_data_i[0]``. The
top drove it straight from ``u_cfg_parser.cfg_data[0]``, whose output carried
0.279 pF, and the edge reached the lane's first cell at 0.741 ns. The lane's
hold delay cell at the pin then took 0.938 ns, where the same cell in
``u_lane2``, behind a top buffer, took 0.701 ns at an edge of 0.172 ns. The lane alone is driven by an ``sg13g2_buf_4`` and had met
the pin by 0.224 ns. Inside the chip its side was 0.066 ns short.

.. code-block:: text

               0.741    0.071    0.957 v u_lane0/hold11917/A (sg13g2_dlygate4sd3_1)
      0.003    0.060    0.938    1.895 v u_lane0/hold11917/X (sg13g2_dlygate4sd3_1)
               0.172    0.045    2.026 v u_lane2/hold11917/A (sg13g2_dlygate4sd3_1)
      0.003    0.060    0.701    2.728 v u_lane2/hold11917/X (sg13g2_dlygate4sd3_1)

The partition budget now limits the transition at every lane input except
``clk`` to 0.30 ns. The lane's flow and its views time setup at that edge, and
the flow times hold with the ``sg13g2_buf_4``. The views carry 0.30 ns as each
input pin's ``max_transition``, so the top's repair and sign-off hold its nets
to it. Sign-off's ``sdc`` check asks for driving cells on both edges, so in
sign-off's modes the lane keeps the ``sg13g2_buf_4`` on both (the first
version, without it, failed CI's early lane run on 344 inputs).

Strict antenna deck (``22d67b4``). The net at 233.9 was ``u_data_ram0``'s
``A_ADDR[5]``. Its driver, a buffer 300 um away, met it over 234 um of
Metal4, so the gate inside the macro carried its Metal2 and Metal3 alone. The
SRAM's own GDS passes the strict deck. An ``sg13g2_antennanp`` now goes
beside each SRAM input whose driver lies more than 100 um away, ahead of
global routing, at both levels: 105 in the lane and 19 at the top.

Hold at the link buffer (``2aa3a43``). In the top's second ECO round of
``register_writes``, about 30 new and resized cells moved others in
legalization, 288 nets were routed again, and the link buffer's hold read
0.05 ns in the ECO and 0.003 ns at sign-off. Cells that the ECO leaves alone
are now held in place in its legalization, and the top's ECO repairs hold to
0.07 ns, above the 12.7 ps by which flat timing clocked the link buffer later.
The top's ECO stages now rerun on the content of their script and settings.

Lane
----

The lane ran from synthesis to its views once. Global route ended at +0.003
ns with the flow's margin. The ECO found -0.128 ns on extracted wires at
``strobe_deskew[12]``, a configuration path timed at the 0.30 ns edge, sized
five cells and repaired hold with 19 buffers.

``signoff run signoff/trig_lane.toml`` ended ``SIGNOFF PASS trig_lane: 31
passed; not applicable: frozen, rebuilt, levels``.

.. code-block:: text

   setup_slack_ns=0.065458 hold_slack_ns=0.051723 clock_slew_ps=37.142
   port_skew_ns=0.213 ir_drop_pct=0.0965 power_mw=86.119 drc 1188 s
   mutants 29 of 30, 19 of 20; lines 99.8%, branches 99.1%

Top
---

The top ran from synthesis on the new views. Its clock tree and global route
ended short of the flow's margin on paths that only the flow times: the flow
leaves ``test_mode`` free, and the port ``rst_n`` then reaches the lanes'
``rst_n`` pins and the registers' reset pins through the synchronizer's
bypass (-0.29 ns at ``u_lane0/rst_n`` after global route). The worst real path
after global route was -0.18 ns, ``u_link_tx.blank_count[0]`` to an
``entry_record``.

The first ECO round found -0.33 ns at ``u_link_tx.rec_data_o`` and -0.78 ns at
``entry_record[56]`` on sign-off's extraction, buffered 111 weak drivers on
679 paths, sized 186 cells and added 10 hold buffers. Legalization placed only
the 286 new and resized cells. Sign-off's slack, parasitics, clocks and
electrical checks on that layout read:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane2/scan_in[0] 0.3001 ns (at most 0.3)
   figures: setup_slack_ns=0.1027 hold_slack_ns=0.021467

The second round stopped in ``repair_design``:

.. code-block:: text

   [ERROR RSZ-0090] Max transition time from SDC is 0.300ns. Best achievable
   transition time is 0.554ns with a load of 0.34pF

The lane's ``scan_in`` pins carry up to 0.344 pF in its view. The lane's scan
stitching put each ``scan_in`` port's buffer on the chain's first flop, up to
1.9 mm from the port, so the port's net is the wire across the lane. Since
``e5552e5`` the buffer sits at the port, inside the core. A lane built on that
commit to global route (clone of ``e5552e5``, lane from placement) has
``scan_in_buffer_0`` at the port and ended global route at +0.041 ns.

Flat timing of the first ECO round
----------------------------------

``make flat-timing`` ran on the lane's whole sign-off run and on the top's
first-round layout as sign-off extracted it (``FLAT_TOP_SIGNOFF`` set to that
run, ``FLAT_RUN`` to a folder of its own). The layout is not final, so these
figures show the fixes at work and sign off nothing.

.. code-block:: text

   func   slow_1p08V_125C  setup 0.073   hold 0.117
   func   fast_1p32V_m40C  setup 2.281   hold 0.024
   Mode func, pins by status: version 2, 1534 met, 2 over budget, 64 untimed, 4 clock
   flat_timing: FAIL, 2 lane pins over budget version 2 in mode func; 2 lane pins over budget version 2 in mode shift

Hold passes, and ``cfg_data_i``, ``cfg_write_i`` and ``scan_in`` are within
the budget. The two pins over are new and lie on the top's side:
``u_lane2/scan_out[0]`` and ``scan_out[2]`` take 0.022 and 0.063 ns more of
the top's wire than version 2 gives it. The top's flow bounds no ``scan_out``
pin to the budget, and the second ECO round, which might have sized these
paths, did not run.

.. list-table:: Before and after, flat timing and the strict antenna deck
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``register_writes``, final
     - ``slew_contract``, first ECO round
   * - Flat setup and hold slack
     - +0.054 ns, -0.010 ns
     - +0.073 ns, +0.024 ns
   * - Lane side of ``cfg_data_i``, worst
     - -0.145 ns
     - +0.123 ns
   * - Lane side of ``cfg_write_i``, worst
     - -0.016 ns
     - +0.438 ns
   * - Lane pin bits over version 2, func
     - 11
     - 2 (``scan_out``, top side)
   * - Top's own hold slack at sign-off
     - +0.0027 ns
     - +0.0215 ns
   * - Clock insertion at slow, lane skew
     - 4.429 ns, 0.269 ns
     - 4.289 ns, 0.307 ns
   * - Output clear, setup and hold
     - +3.684 ns, +0.569 ns
     - +3.718 ns, +0.497 ns
   * - Strict antenna deck, worst ratio
     - 233.9
     - 203.2

Strict antenna deck
-------------------

``make antenna-strict`` read the GDS of the top's first ECO round, with this
run's lanes (``ANTENNA_GDS`` and ``ANTENNA_TOP_ODB`` set to that round,
``ANTENNA_RUN`` to a folder of its own). It passes, and no net inside a lane
is reported.

.. code-block:: text

   Rule              Gates  Nets   Worst  Nets over
   Ant.b_Metal3          0     0       -          0
   Ant.b_Metal4          8     4   203.2          0
   antenna: PASS

Not run or not closed
---------------------

- The top has no final database from this run: its second ECO round stopped
  with ``RSZ-0090``. The top's whole sign-off run, scan shift, the four-state
  reset check, ``make die-outline``, ``--release``, ``make handoff`` and
  ``make chip-picture`` did not run on it.
- The fix for the lane's ``scan_in`` pins (``e5552e5``) ran to global route
  only. Both levels need another layout on it.
- The two ``scan_out`` pins over budget on the top's side have no fix yet.
- Flat timing and the strict antenna deck read a layout that is not final.
  The three items of ``register_writes`` stay open in ``signoff/pending``
  until a final layout of both levels passes them.
- The lane of this run is not the main line's lane, since ``e5552e5`` changes
  its placement. ``runs/signoff.csv`` and the README's targets keep the
  figures of ``register_writes``.

The lane's final view is ``runs/trig_lane/lane_slew_contract.png`` and the
top's first ECO round ``runs/ephraim_trig/top_slew_contract_first_eco.png``,
ORFS's final pictures of each.
