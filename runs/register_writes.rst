Register writes in traffic (register_writes)
============================================

Run ``register_writes`` built both levels again from synthesis on the RTL that
mends the six functional defects of release 1.1 around register writes in
traffic and gives the link and trigger output registers a synchronous clear
(the specification's RTL freeze section lists the commits). It ran in a clean
clone of the main line with an empty build folder. Four faults stopped the
lane on the way, and each was mended on the main line before the lane ran
again from the stage that its fix changed. The top and both whole sign-off
runs then ran once, on commit ``6315a7d``, in the order of ``make signoff``.

Lane: what stopped it, and the fixes
------------------------------------

Global route (``c3ca687``). The first lane stopped in global route with
``GRT-0116``, an overflow of 10 on Metal5. Every overflowing gcell lay in the
column x 158.4 to 165.6 um over ``u_strobe_ram``, with no capacity at all:
the via stack from the upright macro's Metal4 supply pins up to the
TopMetal1 strap above cuts every Metal5 track across it. The nets were bits
of ``presented_strobe``, which the even and odd select drives from the strobe
band to the matcher in the data band. The floorplan takes such nets round the
north end of the columns, but the router, offered Metal5 over the rest of the
macro, ran them up to the via column and stalled there. The upright macros
now get no Metal5 capacity in global route, and the same route ended with no
overflow.

.. code-block:: text

   before  Metal5  273113  17558  6.43%  1 / 0 / 10   [ERROR GRT-0116]
   after   Metal5  268245  16610  6.19%  0 / 0 / 0

Setup from ``smp_time_i`` (``33230c3``, ``c960bcc``). With the routes round
the columns, global route ended at -0.22 ns (propagated clocks, slow corner)
on ``u_matcher/range_last``. The path ran from ``smp_time_i``, which arrives
4.0 ns into the cycle under budget version 2, through the sum, the range's
growth and its compare, about 2.6 ns of logic. The ends of the blanking range
are now summed from the lane's own input register of the sample time, which
is one less than ``smp_time_i`` in every cycle outside reset. A first version
gave the two sums 16 registers of their own, which took the starting
utilization to 53.05% and failed the lane's floorplan check (52% +/- 1 at the
outline that the die-area goal holds). The second uses the existing register
and starts at 52.9%. The bench passed unchanged on both.

Setup at sign-off (``f097eb6``, ``e842495``). The lane's first sign-off
missed setup by 0.296 ns, ``cfg_data_i[7]`` to ``read_window[7]``, through a
``sg13g2_buf_1`` (``fanout12411``) that drove 189 fF at 1.19 ns of slew. The
post-route ECO's ``repair_design`` had put it there to split a net of 9
loads, 4 of them antenna diodes, over Liberty's fanout limit of 8. The top's
ECO already takes such diodes off their nets while ``repair_design`` runs, and
the lane's now does too. The ECO also estimates every net that it made or
changed from placement before ``repair_timing``, since sign-off's SPEF has no
wire for a new net. The ECO stage now reruns when its settings change.

.. code-block:: text

   before  fail setup/func/slow_1p08V_125C: -0.29576 ns (at least 0), cfg_data_i[7] to read_window[7]$_DFFE_PN0P_/D
   after   [INFO FLW-0706] 25 antenna diodes out of the fanout count
           [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
           PASS  slack        42 of 42 items passed

Structure (``6315a7d``). The same sign-off run failed its structure check on
two ``[[allow]]`` names that no longer matched a finding. Bit 15 of the first
descriptor now marks the first record of a new command alignment, and every
bit of the registered sample time is read. They left the allowances.

Top and sign-off
----------------

The top ran from synthesis on the lane's new views, in the order of ``make
signoff``: placement and its checks, clock tree, global and detailed route,
the final database, both post-route ECO rounds, the die outline, and scan
shift and the four-state reset check on the final netlists. The lane's whole
sign-off run went beside the top's flow. The top's whole sign-off run
followed, and then ``make flat-timing``. A ``signoff run --record`` of the
figure checks went beside each whole run and wrote ``runs/signoff.csv``.

The top's flow needed no change. Its clock tree stage ended at -0.221 ns on
its own estimate, with the flow's setup margin, and global route at +0.028
ns. The first ECO round found -0.64 ns at ``u_link_tx`` entry registers on
sign-off's extraction and buffered 119 weak drivers on 390 paths. In both
rounds some of what the ECO chased was the flow's own view: the flow leaves
``test_mode`` free, so ``rst_n`` reaches the output registers' data inputs
and the lanes' ``rst_n`` pins through the synchronizer's bypass, under the
one-period bound of the port. Sign-off times each mode with ``test_mode``
held, where that path does not exist in ``func`` and has 40 ns in ``shift``.

Sign-off's figure runs of the final top read setup +0.068 ns at slow
(``u_combiner.result_offset[7]`` to ``hit_offset[8]``) and hold +0.0027 ns
at fast, on a scan-data path of the link buffer
(``u_link_tx.g_lane[3].g_slot[1].slot_record[15]`` to ``g_slot[3]``'s
``SCD``).

Flat timing
-----------

``make flat-timing`` ran on the lane's whole sign-off run and on the top's
``--record`` run of the same final database (``FLAT_TOP_SIGNOFF``), since
the top's whole run was still in its DRC. Its first session stopped: the
new search for the reset synchronizer matched the flop and the tie cell that
the flow names after it. Its second finished, but the port report read
``rst_n`` of every lane 6 ns over budget with a required time of 0. The
output-clear section ran before the port figures, and its path searches with
``-from`` and ``-to`` left arrivals behind; a session without them read the
same pins at +0.648 ns. The section now runs last (``e2069f8``), and the
third run gave the figures below. Flat timing fails on two items, which
``signoff/pending`` lists.

.. code-block:: text

   func   slow_1p08V_125C  setup 0.054   hold 0.088
   func   fast_1p32V_m40C  setup 2.481   hold -0.010  (8 failing)
   Clear of the link and trigger output registers, func: 96 registers,
     setup +3.684 ns at slow, hold +0.569 ns at fast
   Mode func, pins by status: version 2, 1525 met, 11 over budget, 64 untimed, 4 clock
   Mode shift, pins by status: version 2, 1536 met, 0 over budget, 64 untimed, 4 clock
   flat_timing: FAIL, hold func fast_1p32V_m40C WNS -0.010 ns; hold shift
     fast_1p32V_m40C WNS -0.010 ns; 11 lane pins over budget version 2 in mode func

The hold miss lies on eight scan-data paths between the link buffer's slot
registers, which the top's own sign-off meets by 2.7 ps. Inside the chip the
clock reaches them 12.7 ps differently, and the top's ECO, which repairs
hold to 0.05 ns on its own estimate, left only 2.7 ps after extraction. The
eleven pin bits over budget are on the lane's side of
``cfg_data_i[0, 3, 4, 7, 8]`` of lanes 0 and 1, ``cfg_write_i`` of lane 0 and
one ``scan_in`` bit. The lane alone meets them. Inside the chip the lane's
registers are clocked about 1 ns later (mean 3.398 ns against 2.386 ns at
slow), over the top's tree, where the early and late derates part; that this
is the cause was not traced path by path. ``cfg_data_i[7]`` also passes a
``sg13g2_dlygate4sd3_1`` of 0.86 ns that the lane's hold repair put at the
pin. Each needs another layout of the level that it lies in.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Lint, committed bench cases against the generator, CI's checks
     - pass (``.ci/run`` on a clean clone with an empty HOME, ``762c84d``, whose code is ``6315a7d``'s, in 12 minutes)
   * - Lane floorplan and placement checks
     - ``check_place: PASS``, ``check_floorplan_lane: PASS``, utilization
       52.9% as floorplanned and 55.4% placed
   * - Top floorplan and placement checks
     - ``check_place: PASS``, ``check_floorplan_top: PASS``, worst setup +0.006 ns after placement
   * - Die outline (``make die-outline``)
     - die 3640.32 by 1820.16 um, 6,625,965 um2, ``top floorplan matches``
   * - Scan shift on the final netlists
     - ``scan_shift: PASS``, lane 4 chains in 1,553 cycles, top 20 chains in 2,057 cycles at 40 ns
   * - Four-state reset on the final netlists
     - ``reset_four_state: PASS``, 19 control outputs over 96 cycles, 0 unknown samples, ``rec_link_o`` rose 9 cycles after the release
   * - ``signoff run signoff/trig_lane.toml``
     - ``SIGNOFF PASS trig_lane: 31 passed; not applicable: frozen, rebuilt,
       levels``. Setup +0.054 ns, hold +0.055 ns, clock slew 33.98 ps at
       typical, port skew 0.207 ns, IR 0.098%, DRC with the extra rules
       943 s
   * - ``signoff run signoff/ephraim_trig.toml``
     - ``SIGNOFF PASS, 32 checks``, DRC with the extra rules 5886 s: setup
       +0.068 ns, hold +0.0027 ns, clock slew 59.39 ps at typical, port skew
       0.208 ns, IR 0.421%, LVS, gate-level simulation, equivalence and
       mutants (30 of 30, 20 of 20)
   * - ``make flat-timing``
     - ``flat_timing: FAIL``, hold -0.010 ns on 8 top endpoints at fast in both modes, 11 lane pin bits over budget version 2 in mode ``func``; setup +0.054 ns, insertion 4.429 ns at slow, skew within a lane instance 0.269 ns

Release 1.1 and this run
------------------------

.. list-table:: Main figures (sign-off's, and the own checks')
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release_1_1``
     - ``register_writes``
   * - Lane setup and hold slack
     - +0.072 ns, +0.049 ns
     - +0.054 ns, +0.055 ns
   * - Top setup and hold slack
     - +0.133 ns, +0.009 ns
     - +0.068 ns, +0.0027 ns
   * - Clock slew at typical, lane and top
     - 34.42 ps, 52.09 ps
     - 33.98 ps, 59.39 ps
   * - Static IR drop, lane and top
     - 0.089%, 0.364%
     - 0.098%, 0.421%
   * - Power on the workload, lane and top with lanes
     - 85.0 mW, 433.4 mW
     - 86.0 mW, 437.9 mW
   * - Sign-off's ``synth_cells``, lane and top
     - 27,746, 16,328
     - 28,014, 16,853
   * - Lane starting utilization
     - 52.4%
     - 52.9%
   * - Flat setup and hold slack
     - +0.089 ns, +0.009 ns
     - +0.054 ns, -0.010 ns
   * - Lane pin bits within budget version 2, func
     - 1,528 of 1,528
     - 1,525 of 1,536
   * - Strict antenna deck, worst ratio
     - 202.3
     - 233.9

The release 1.1 utilization is from its RTL floorplanned again
(``make lane-floorplan`` on ``9a3c6cd``, 450,690 um2 of cells). The
pictures of the final top and lane are ``runs/ephraim_trig/top_register_writes.png``
and ``runs/trig_lane/lane_register_writes.png``, ORFS's final views.

Not run or not closed
---------------------

- ``make signoff`` did not run once from start to end. The lane ran four
  times from the stage that each fix changed, and the rest ran as the
  steps of ``make signoff`` with the ``--record`` runs beside the whole
  runs. Every stage of the final databases ran on the inputs of
  ``6315a7d``.
- ``make antenna-strict`` fails on one net inside each lane, ratio 233.9
  against 220, by the flat SRAM's pins (``signoff/pending``). The kit's own
  deck passes at both levels.
- ``signoff run --release``, ``make handoff`` and ``make chip-picture`` were
  not run on this layout. The hand-off views and the picture in the README
  are release 1.1's.
- Flat timing fails on the top's hold and on eleven lane pin bits, as above
  (``signoff/pending``). Closing them, and the strict antenna deck, needs
  another layout of both levels.
