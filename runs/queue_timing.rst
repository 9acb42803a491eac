Descriptor queue timing and the top's layout on the new RTL (queue_timing)
===========================================================================

Run ``queue_timing`` restructured the descriptor queue for timing, in two
commits that keep its behaviour cycle for cycle, and built the top from
synthesis on commit ``17aa02b`` with the lane views of run
``deskew_traffic``. The lane's layout is that run's, since its RTL has not
changed since ``eacd7ad``.

Causes and fixes
----------------

Run ``deskew_traffic`` placed the top on ``6cf1e2b`` at -1.266 ns, TNS
-315.3 ns, with 463 of the 557 short endpoints in the link's entry records,
and its global route repair stopped at -0.969 ns. A placement of the top RTL
of ``c2417fd`` with the same lanes and flow met timing with about 7,200
cells fewer, so the queue's size looked like the cause. This run shows that
it was the queue's logic depth instead. The queue of ``17aa02b`` has the same
registers and almost the same cell count after placement (30,317 cells in
the top against 30,351), yet the top places at -0.244 ns, TNS -1.733 ns.

The queue's paths were deep in three places:

- The skip counts of the four points that the sending can reach came from
  four trees over 17 slots, each slot with an 8-bit distance to
  ``next_clock`` and a compare with ``range_last``. ``26bc4f2`` sums the ring
  slots after the present point in one tree and takes the counts of the next
  one, two and three slots off it.
- The near ports formed ``next_clock + k``, compared it with the descriptor
  time and the lanes' matcher time, and compared a picked 4-bit tag with its
  high bits, all on the loop through the advance. ``26bc4f2`` keeps the two
  distances from ``next_clock`` in registers (``seen_room``, ``due_room``)
  that step with the advance, and ``17aa02b`` gives each ring slot one flag
  for lying within the 15 records after ``next_clock``, which the ports pick
  with the record.
- The arrival record comes from the macro's read register through the half
  select on ``descriptor_time[0]`` and entered the count tree. In
  ``17aa02b`` its count of zero to two picks one of three compares of the
  ring slots' count at the end.

A first form of the single tree decoded the range from ``range_last -
next_clock`` and picked each slot's flag by its distance. It placed at
-2.295 ns with 9 ns through the count, and was replaced before any commit
by each slot's own compare with ``range_last``.

``make queue-lockstep`` binds the queue of ``6cf1e2b`` beside the design's
in the top's bench and compares their outputs in every cycle. On
``17aa02b`` it ran all 12 bench entries with no differing cycle. With the
skip held off in one record clock it found one differing cycle in
``lpddr,descriptor_stress``, while the bench's own checks passed.

Top placements
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Top RTL
     - Worst setup (ns)
     - TNS (ns)
     - Worst paths
   * - ``6cf1e2b`` (run ``deskew_traffic``)
     - -1.266
     - -315.305
     - 463 link entry records at up to -1.27 ns, skip counts -1.21 ns
   * - One tree, range decoded
     - -2.295
     - -166.752
     - ``plenty_held`` -2.30 ns, ``next_clock`` to ``next_slot`` -2.25 ns,
       link -0.65 ns on 176 endpoints
   * - Compare per slot, registered distances
     - -1.321
     - -27.066
     - ``plenty_held`` -1.32 ns from ``descriptor_time[0]``, link -0.59 ns
       on 135 endpoints
   * - ``26bc4f2``
     - -1.665
     - -58.099
     - ``plenty_held`` -1.66 ns, ``due_room`` -1.34 ns, ``seen_room``
       -1.11 ns, link -0.26 ns on 40 endpoints
   * - ``17aa02b``
     - -0.244
     - -1.733
     - the link's entry records only

The flow of ``26bc4f2`` went on to the clock tree, whose repair ended at
-1.013 ns, and was stopped in the global route repair at -1.051 ns on
``plenty_held``, to start again on ``17aa02b``. The placement of
``17aa02b`` gave the same figures with four threads in a scratch build
folder and with the flow's eight in the build folder.

First route of ``17aa02b``
--------------------------

The clock tree stage's repair ended at -0.529 ns, and global route ended
without overflow at -0.45 ns on ``plenty_held``, TNS -66.0 ns. After detailed
routing ORFS's report read -1.04 ns at ``u_lane2/cfg_data_i[5]``, whose
configuration net from ``u_cfg_parser`` to all four lanes ran through
``sg13g2_buf_1`` drivers of 0.20 pF with 1.26 ns of slew. The ECO found
-1.42 ns on the same pin on sign-off's extraction, with 3,452 endpoints
short. It buffered 213 weak drivers on 1,297 paths and sized 599 cells,
changing 1,595 nets, and its incremental global route stopped with
``[ERROR GRT-0116] Global routing finished with congestion``.

A trial of the same ECO that let the incremental route keep congestion (not
kept in the tree) showed an overflow of one gcell on Metal2, setup repair
ending at -0.486 ns with 1,821 endpoints short, and a clean detailed route,
after which 20 nets broke the antenna rule and the second detailed route
stopped with ``[ERROR DRT-0352] Input route guides are congested``.

Wire capacitance in global route
--------------------------------

Global route had read -0.45 ns where sign-off's extraction read -1.42 ns.
A least-squares fit of sign-off's slow-corner wire capacitance of the 3,463
routed nets longer than 200 um against their length on each layer gives
the figures below. The long nets extract at a median of 1.83 times the
platform's estimate, almost all of it on Metal5, which carries most of the
top's long wires (1,215 mm of the route). Since ``ec7b1c9`` the top's global
route sets these capacitances before its repair, and keeps the platform's
resistances.

.. list-table:: Wire capacitance, fF/um
   :header-rows: 1
   :widths: 25 25 50

   * - Layer
     - Platform estimate
     - Sign-off, slow corner, fitted
   * - Metal2
     - 0.169
     - 0.174
   * - Metal3
     - 0.183
     - 0.204
   * - Metal4
     - 0.166
     - 0.162
   * - Metal5
     - 0.086
     - 0.236
   * - TopMetal1
     - none
     - 0.117, from few nets, not used

Second route, with the fitted capacitance
-----------------------------------------

From global route on, the flow ran again on ``ec7b1c9``. Global route's
repair now saw 6,461 endpoints short and ended at -0.788 ns, TNS
-1,886.6 ns. After detailed routing ORFS's report read -0.35 ns and the
ECO found -0.53 ns on sign-off's extraction in clock group ``clk``, against
-1.04 and -1.42 ns in the first route. Most of the TNS, and most of the
ECO's work, was one bound of the flow's own. The flow leaves ``test_mode``
free, so it timed ``rst_n`` through the synchronizer's test-mode bypass to
about 7,000 reset pins at one functional period, a path that sign-off's
mode ``func`` switches off and mode ``shift`` bounds by 40 ns. The ECO sized
1,039 cells for it, changed 1,684 nets and stopped in its incremental route
with ``GRT-0116`` again. Since ``aa0564c`` the bound is five functional
periods outside the sign-off modes, as the constraints already give
``scan_en`` and ``test_mode``.

Third route, from synthesis on ``aa0564c``
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage, setup
     - First route (``17aa02b``)
     - Second (``ec7b1c9``)
     - Third (``aa0564c``)
   * - Clock tree repair, end
     - -0.529 ns
     - same database
     - -0.095 ns, 2 endpoints
   * - Global route repair, end
     - -0.378 ns
     - -0.788 ns, TNS -1,886.6 ns
     - -0.825 ns, 39 endpoints
   * - ORFS finish report
     - -1.04 ns, TNS -136.8 ns
     - -0.35 ns, TNS -319.1 ns
     - -0.18 ns, TNS -0.43 ns
   * - Sign-off's extraction before the ECO, group ``clk``
     - -1.42 ns
     - -0.53 ns
     - -0.44 ns
   * - ECO
     - 213 weak drivers, 599 sized, 1,595 nets, stopped
     - 121 weak drivers, 1,039 sized, 1,684 nets, stopped
     - 4 weak drivers, 14 sized, 36 hold buffers, 278 nets

The global route figures of the second and third runs use the fitted
capacitance, the first the platform's, so they do not compare with each
other. The third placement read -1.004 ns, TNS -14.8 ns, with the skip
count from ``range_last`` to ``plenty_held`` worst, and after global
route's repair ``plenty_held`` stayed the worst path at -0.825 ns: its
sum runs through about 40 gates as synthesis maps it for area.

A placement with ``ABC_AREA = 0`` in a scratch build folder, not kept, gave
20,918 synthesized cells against 23,516 and -0.708 ns, with the sending
loop (``due_room``, ``seen_room``, ``sent_start``) at -0.5 to -0.7 ns and
``plenty_held`` at -0.36 ns. The section on delay-mapped synthesis below
follows it through the whole flow.

ECO rounds and sign-off
-----------------------

The first ECO round of the third route buffered 4 weak drivers on 6 paths,
sized 14 cells and added 36 hold buffers, changing 278 nets, and routed
cleanly. On sign-off's extraction of its layout only the skip count was
short, ``plenty_held[3]`` at -0.39 ns. The second round sized 19 cells and
swapped 85 pins, changing 213 nets, and ORFS's finish report read -0.14 ns,
TNS -0.17 ns.

``signoff run signoff/ephraim_trig.toml --record --only
bench,size,layout,timing`` on that layout failed two checks when this was
written, with its DRC and LVS still running:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_desc_queue.u_desc_ram.u_macro/A_DIN[38] 0.8427 ns (at most 0.5952)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.31253 ns (at least 0), u_desc_queue.next_clock[3]$_DFF_PN0_/Q
              to u_desc_queue.plenty_held[3]$_DFF_PN0_/D; 4 of 15117 endpoints miss, by 0.6265 ns in all

The skip count's path runs through about 45 gates from ``next_clock`` to
``plenty_held``: the slot's window flag, its part, the tree, the counts of
the near slots taken off and the compare. Two ECO rounds could only size it.
Each of the three SRAM inputs is driven by an ``sg13g2_dlygate4sd3_1`` that
hold repair put about 95 um from the pin, on the far side of the macro's
edge. Bench, size, placement, grid, routing, antenna, parasitics, corners,
macros, power and IR passed.

``make check-scan check-reset CHECK_STAGE=6_final`` passed on the final
netlists: the lane's 4 chains in 1,549 cycles and the top's 20 chains in
2,216 cycles shift every bit, and none of the 19 control outputs is unknown
in 96 cycles after a 3-clock reset. The top's floorplan and placement checks
passed in the flow, and ``make die-outline`` matches the floorplan.

The layout picture ``runs/ephraim_trig/top_queue_timing.png`` is ORFS's final
picture of the second ECO round of the delay-mapped layout below, which the
build folder holds.

Delay-mapped synthesis
----------------------

Commit ``6587b48`` maps the top for delay (``ABC_AREA = 0``), and the top ran
again from synthesis. The skip count became short enough, but the sending
loop through the advance took its place, and sign-off's timing misses by
about the same amount.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage, setup
     - Mapped for area (``aa0564c``)
     - Mapped for delay (``6587b48``)
   * - Synthesized cells
     - 23,516
     - 20,918
   * - Placement
     - -1.004 ns, TNS -14.8 ns
     - -0.708 ns, TNS -28.5 ns
   * - Clock tree repair, end
     - -0.095 ns, 2 endpoints
     - -0.176 ns, 7 endpoints
   * - Global route repair, end
     - -0.825 ns, 39 endpoints
     - -0.906 ns, 81 endpoints
   * - ORFS finish report after the second ECO round
     - -0.14 ns, TNS -0.17 ns
     - -0.17 ns, TNS -0.51 ns
   * - Sign-off setup, func, slow
     - -0.313 ns, 4 endpoints, ``plenty_held``
     - -0.352 ns, 7 endpoints, ``due_room`` and ``seen_room``
   * - Sign-off electrical
     - 3 SRAM ``A_DIN`` pins, up to 0.843 ns against 0.595 ns
     - ``u_lane0/dsc_time_i[5]``, 0.385 ns against 0.30 ns
   * - Scan shift and reset check, final netlists
     - pass
     - pass
   * - Strict antenna deck, final GDS
     - no net over, worst ratio 204.2
     - PASS, no net over, worst ratio 204.5

``signoff run signoff/ephraim_trig.toml --only timing`` on the delay-mapped
layout:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane0/dsc_time_i[5] 0.3852 ns (at most 0.3)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.35247 ns (at least 0), u_desc_queue.next_clock[2]$_DFF_PN1_/Q
              to u_desc_queue.due_room[7]$_DFF_PN0_/D; 7 of 15117 endpoints miss, by 1.427 ns in all
   PASS  exceptions, clocks, constrained, sdc, corners, parasitics
   setup_slack_ns=-0.35247 hold_slack_ns=0.020167

Both mappings leave about 0.3 ns in the queue, in two different paths,
so the mend belongs in the RTL: the skip count and the sending loop each
need a shorter path from their registers, kept equal to the present queue
by ``make queue-lockstep``. The tree stays on delay mapping, since that is
the layout the build folder holds. The whole sign-off run of this layout
was started but had not finished when this record was written.

Lane
----

The lane's layout is that of run ``deskew_traffic``. Its whole sign-off run
passed again with the top RTL of ``17aa02b`` in its bench: ``SIGNOFF PASS
trig_lane: 31 passed``, lines 99.76%, branches 99.14%, mutants 29 of 30 and
18 of 20 with survivors 7, 110 and 111.

Not done
--------

On neither layout did the top's whole sign-off run, flat timing with the
port report or the hand-off views finish in this run. A whole run on the
delay-mapped layout, followed by flat timing, was started after CI and had
passed lock, design, size, placement, bench and structure when this record
was written. A flat timing run started on an incomplete sign-off run was
stopped without a result. The record run on the
area-mapped layout was stopped during its DRC and LVS, when the delay-mapped
flow started. ``make antenna-strict`` on the area-mapped layout reported no
net over the limits, worst ratio 204.2, though its exit status was lost when
its parent script was stopped. The top is therefore not signed off on this
RTL, and the layout signed off stays that of run ``scan_ports``. What is left
is open in ``signoff/pending`` with its causes.
