top_closure: the top rebuilt on the lane of budget version 2
===========================================================

Inputs: the top RTL of ``a67f378`` (one descriptor, descriptor time, sample
valid and sample time register for each lane), the top flow of ``63da67f``
and the second ECO round of ``dd58e67``, on the views of ``lane_budget_v2``.
``make top-place check-top top-final`` on eight threads (ten from detailed
routing on), then ``signoff run signoff/ephraim_trig.toml`` in full.

Cause and fix
-------------

``top_signoff_first`` left four classes open. Each was traced to its cause.

*Transport nets.* The 80 wire buffers over 300 fF and the 68 slews at the
lanes' antenna diodes sat on 76 nets of 1.7 to 1.9 mm, from the one
descriptor broadcast register and the far lanes' strobe registers, each with
a single buffer at its driver. Their routes (the first run's DEF) lay 63% on
Metal5 and 25% on Metal3 and extracted at 0.209 fF and 0.74 ohm per um, where
the platform estimates 0.173 fF and 2.07 ohm. Three changes follow. The RTL
keeps a copy of each broadcast register for each lane. A placement script
fixes every register that feeds the pins of one lane alone (1,230 of them) in
the rows just above those pins, as the partition budget assumes, and
``check-top`` holds them there. And a placement-stage repair with the
extracted wire values and a wire limit of 800 um buffered 1,069 long nets
before routing, so the post-route ECO no longer guesses at them.

*Clock fanout and slew.* The tree builder gave the link's gated roots 16
leaf buffers each, and the clock hook hung gates on nets that already had 8
loads. The hook now skips full nets and splits clock nets over a fanout of 8
and leaf nets spread over 400 um (33 buffers).

*Setup into clock gates.* Each gate hangs on the register tree one gated
branch (0.6 to 0.9 ns) earlier than its registers, and the enable of a link
slot gate comes through the round robin. The flow now holds the 27 gates'
enables to 0.15 ns more than sign-off does.

*Hold from the lanes' outputs.* Budget version 2 gives it to the lane, which
holds its ``vio_`` outputs 0.25 ns past its edge (``lane_budget_v2``).

Fixed registers are sized up in place by repair, so each takes the width of
the widest cell of its family; the first placement with them overlapped 167
times and stopped in legalization. Two earlier tries of the clock split were
stopped at the tree stage: one that split every net with two or more loads
(1,305 buffers) and one with a 250 um limit (99 buffers).

.. code-block:: text

   [INFO FLW-0613] 1230 lane input registers over their lanes
   [INFO RSZ-0037] Found 823 long wires.
   [INFO RSZ-0038] Inserted 1091 buffers in 1069 nets.
   [INFO FLW-0409] 33 clock buffers added for fanout and spread
   [INFO FLW-0009] Clock clk slack 0.004        (global route)
   [INFO DRT-0199]   Number of violations = 0.  (detailed route)

The first post-route ECO found 81 setup endpoints, the worst -0.93 ns, on
sign-off's wires and repaired them, but its own new wires left a ``nor4_1``
driving 65 fF into the link's entry registers: -0.068 ns of setup and
-0.002 ns of hold, with every electrical item passing. A second round of the
same script on the first round's extracted wires (variant ``eco2``) repaired
17 setup and 6 hold endpoints and rerouted 91 nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_first``
     - ``top_closure``
   * - Global route: overflow, setup, hold buffers at the tree
     - 0, -0.938 ns, 7,301 (``top_cts_second``)
     - 0, +0.004 ns, 2,223
   * - Setup slack, sign-off, slow
     - -0.061 ns
     - +0.198 ns
   * - Hold slack, sign-off, fast
     - -0.021 ns
     - +0.002 ns
   * - Electrical items
     - 80 capacitance, 68 slew, 11 fanout over
     - all pass
   * - Clock slew at typical
     - 154.85 ps on 4 pins
     - 235.35 ps on 4 pins
   * - Port skew at slow
     - pass
     - 0.634 ns of 0.5 on 64 link output registers
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Verdict
     - SIGNOFF OPEN
     - FAIL, only from a stale pending row; slack passes alone (see below)

The whole run (``signoff run signoff/ephraim_trig.toml``, DRC 6,809 s) passed
28 checks, DRC, LVS, routing, equivalence, gate-level runs, electrical, power
(429.9 mW), IR drop (0.384%), levels and the die area goal among them. Its
verdict reads FAIL only because the pending list still held the slack row
written for the first ECO round: slack itself passed, and the check failed
on "nothing fails under the pending row". The row was removed and an
``--only slack`` run passed 39 of 39 items.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6809 s
   OPEN  clocks       7 of 10 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.63458 ns (at most 0.5), u_link_tx.rec_data_o[2]$_DFF_PN0_/CLK at 4.616, mean 3.981
         fail slew/func/typ_1p20V_25C: 235.35 ps (at most 150), u_cfg_parser.command_deskew[2]$_DFFE_PN0P_/CLK; 4 of 6090 pins over
   SIGNOFF FAIL ephraim_trig (not signed off): 28 passed; failed: slack; open: clocks, record
   PASS  slack        39 of 39 items passed         (--only slack, pending list corrected)
   setup/func/slow_1p08V_125C 0.19777 ns, u_fe_rx.pin_time[0]$_DFF_PN1_/Q to u_desc_queue.lane_desc[26]$_DFF_PN0_/D

Still open
----------

The clock items are the hook's. The configuration parser's leaf of 1.56 mm
was taken for a trunk, because the tree builder's dummy inverter counted as a
buffer load, so it was not split. The link's data clock gate found no early
tap with room within 300 um and hung 0.59 ns late, so its 64 output
registers are clocked 0.63 ns after the mean. A third version of the hook
(splitting before the gates move, a reach of 600 um, dummy loads ignored) was
run from the tree stage to global route in a work folder of its own, with
four threads. It split the parser's leaf into three, and global route read a
clock slack of +0.044 ns, but the data gate still hung 0.63 ns late, 445 um
away, and the tree stage left the parser's gate enable at -0.211 ns. Its
detailed route was stopped to free the cores for this run's sign-off, and the
change is not committed.

Not checked: the strict antenna deck on this GDS is in ``top_antenna_strict``;
the typical corner's setup is judged only by sign-off.
