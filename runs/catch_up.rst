Descriptor catch-up at the densest traffic and the top's layout (catch_up)
==========================================================================

Run ``catch_up`` mends the descriptor queue's catch-up after a forward step
of the matcher time, finishes the queue's timing repair in the same RTL
change, and builds the top from synthesis on it. The lane's layout is that
of run ``deskew_traffic``, since the lane's RTL has not changed since
``eacd7ad``.

Cause and fix of the late catch-up
----------------------------------

At a CK of 176 fine units with a WRITE at every CK edge, a fall of the
largest lateness from 12 to 0 left the queue behind at the blanked range's
end. The queue could leave out a descriptor only once eight newer ones had
been read, and the read runs just one clock ahead of the lanes' matcher time
after such a fall. At the step it therefore still held about eight
descriptors that it had to send, and two places a cycle against about 1.45
new descriptors a clock did not clear them before record ``P + 34``.
``catch_up`` shows it with six falls at six phases of the CK pattern. On
``3eba516`` it fails with 22 errors in records ``P + 34`` to ``P + 36``.

The command decoder forms every record at least six clocks before the
descriptor time reaches it. Commit ``e3d7bdf`` keeps the descriptor counts
of the last 36 records formed in a shift register and counts, for each
position, the descriptors newer than it up to the range's end, with the first
record of a new alignment counted as eight. Every record that eight newer
descriptors follow is displaced, and while the lanes blank the sending point
moves past all of them in one step. The old skip count at the sending point
and its mux went, and the near records' flags are registered from the
distances of the next cycle. The specification's Deskew changes gives the
bound: 28 of 30 places at ``L = 0`` after the step, more spare for a larger
``L``.

Timing repair
-------------

The first global route of ``e3d7bdf`` ended at -1.511 ns. Three causes
showed in its paths, and ``c2882a8`` and ``8c74d37`` answer each:

- The largest deskew lateness in ``u_cfg_parser`` is a compare tree over
  nine streams, and it fed the queue's next-state distances and flags
  combinationally (-1.09 ns at ``near_due``). It is now formed from the
  values being written and registered beside them, which Yosys proves
  equivalent to the parser of ``2e82e1d`` (411 of 411 cells, the clock
  gate modelled as a wire in both).
- The prefix sums over the 36 formed records took six levels in one cycle
  (-0.58 ns, and -0.97 ns once the other paths were gone). They now take
  two cycles, which costs one clock of the count's look-ahead.
- Setup repair's buffer move had put 42 minimum buffers in series, 5.2 ns
  within 40 um, on the path to ``u_cfg_parser.target_lateness[0]``. The
  top's setup repair after the clock tree and in global route now runs
  without it. A trial with the move back in global route gave the same
  endpoints and figures.

Global route of ``c2882a8`` then stopped with three horizontal overflows at
the north edge after 30 iterations, while the overflow was still falling.
Global route now reserves 0.35 of Metal3 instead of placement's 0.40 and
runs up to 60 iterations, and ends with none.

After both ECO rounds of run ``queue_timing``, ``u_lane0/dsc_time_i[5]`` had
0.385 ns of transition at slow against the lane's 0.30 ns, driven by an
``sg13g2_inv_1`` about 90 um away. The top's ECO rounds now aim at 0.22 ns at
every lane input (``61dc0f1``).

Checks of the RTL
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Bench, 12 entries, 30 cases
     - All pass on ``4da0c48``, 15 of 15 sign-off bench items
   * - ``catch_up`` on ``3eba516``
     - 22 errors
   * - ``make descriptor-sweep``, seeds 1 to 1000
     - 1000 pass on ``e3d7bdf`` and on ``c2882a8``; 973 on ``3eba516``
   * - Mutants, top, draw on ``c2882a8``
     - 27 of 30 and 20 of 20 with the entries before ``kept_boundary``,
       which then catches survivors 24 and 25 on the mutated bench
   * - Lane testbench
     - Passes

Top layout
----------

The top was built from synthesis on ``c2882a8``. Global route stopped once
on congestion and detailed route once around the SRAM (below), and each time
the flow restarted from the stage that changed. The layout that sign-off
read is the second ECO round on the tree of ``20fc607``.

Global placement had left 103 of the 206 tie cells of the descriptor SRAM's
unused BIST and mask inputs above the macro, among the pin registers, while
every pin lies on its south edge. Their wires crossed the macro's supply
straps, and detailed route kept 324 violations there after ten iterations.
Commit ``8c049df`` moves each such tie cell under its pin in the clock-tree
stage, and detailed route then converged to none.

A first ECO round with a 0.22 ns transition limit at the lanes' inputs
(``61dc0f1``) stopped at once, since OpenSTA's ``set_max_transition`` takes
no pins, and ``20fc607`` reverts it. The ECO's own repair then left every
pin within its limit.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Stage
     - Worst setup (ns)
     - Notes
   * - Placement, ``c2882a8``
     - -0.334
     - TNS -7.745 ns, the link's entry records; ``6587b48`` placed at
       -0.708 ns in the queue's sending loop
   * - Clock tree, after repair
     - -0.06
     - without the buffer move
   * - Global route, after repair
     - -0.68
     - TNS -8.58 ns on sign-off's wire capacitance, the link's records and
       ``u_cfg_parser.read_delay``; overflow 0
   * - Detailed route, ORFS finish
     - -0.37
     - TNS -1.00 ns, 0 violations
   * - Sign-off's extraction before the first ECO round
     - -0.71
     - a slot gate of the link; hold -0.02 ns
   * - After the first round
     - -0.02
     - ``u_cfg_parser.read_delay[8]``; 19 weak drivers buffered, 4 hold
       buffers, 368 nets changed
   * - Sign-off, ``--only timing``, after the second round
     - +0.112
     - hold +0.020 ns, 45,892 endpoints, no pin over its slew limit; 2 hold
       buffers, 8 nets changed

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 44 s
   PASS  slack        39 of 39 items passed, 44 s
   figures: period_ns=7.27 setup_slack_ns=0.11151 hold_slack_ns=0.020421 timed_endpoints=45892

Sign-off and own checks
-----------------------

The lane's whole sign-off run passed again on the layout of
``deskew_traffic`` with the present top RTL and the bench of ``4da0c48``:
31 checks, setup +0.039 ns and hold +0.052 ns, lines 100%, branches 99.6%,
mutants 29 of 30 and 18 of 20 with the same three survivors as before. The
top's whole sign-off run passed 31 of its 32 checks, DRC (4,066 s), LVS,
gate-level simulation and equivalence among them, with lines 99.62%,
branches 98.77%, mutants 29 of 30 and 20 of 20, and IR drop 0.37% at most.
It failed only ``record``, on six figures recorded for run ``scan_ports``
(23,349 synthesized cells against 16,853, and the cell area, wire length,
power and endpoint counts that follow). Two ``--record`` runs renewed them
in ``runs/signoff.csv``, and the whole run was started again on the same
layout, which gave SIGNOFF PASS, 32 checks. CI passed on a clean clone of
``20fc607`` with an empty HOME in 11 minutes 42 seconds, where the top's
mutant draw caught 29 of 30 and 20 of 20 with ``kept_boundary`` in the bench.

The scan chains shift every bit on the final netlists (the lane's 4 chains
in 1,549 cycles, the top's 20 in 2,299), no control output is unknown in 96
cycles after a 3-clock reset, and the strict antenna deck passes on the
top's GDS with a worst ratio of 204.5.

Flat timing passes setup and hold in both modes (+0.019 ns at slow inside
``u_lane0``, +0.025 ns of hold at fast), and the clear of the link and
trigger registers has +0.388 ns of setup. Its budget check fails in mode
shift on two lane reset pins:

.. code-block:: text

   Mode func, pins by status: version 2, 1544 met, 0 over budget, 56 untimed, 4 clock
   Mode shift, pins by status: version 2, 1542 met, 2 over budget, 56 untimed, 4 clock
   shift  u_lane0  rst_n  arrival 3.232  budget 3.00  -0.232  top_setup  over budget
   shift  u_lane3  rst_n  arrival 3.132  budget 3.00  -0.132  top_setup  over budget

In mode shift the port ``rst_n`` reaches every reset pin through the
test-mode bypass. Since ``aa0564c`` the flow bounds that bypass by five
functional periods, and ``lane_budget.tcl`` leaves the lanes' reset pins out
of the lane budget, so nothing in the flow held the bypass to the lanes to
the budget's 3.00 ns. The slowest stages are the port's input buffer, an
``sg13g2_buf_1`` into 0.094 pF (0.51 ns at slow), and one ``sg13g2_buf_2``
of the tree (0.47 ns). The mend is a bound on the lanes' ``rst_n`` pins from
the port in the flow from the clock-tree stage on, and the top's layout again;
it was not run in this session, and ``signoff/pending`` lists it as
``top_flat_reset``.

What failed or went unchecked
-----------------------------

- Flat timing's budget check, as above.
- The first layout of ``e3d7bdf`` was stopped in detailed route, the first
  global route of ``c2882a8`` stopped on congestion, its detailed route was
  stopped around the SRAM, and the first ECO round with the lane-input limit
  of ``61dc0f1`` stopped at once. Each is a row of the runs table.
- The catch-up bound is a counting argument in the specification. The bench
  and the sweep agree with it, and no formal tool checks it on the RTL.
- The equivalence proof of ``u_cfg_parser`` models the clock gate as a wire
  in both netlists, so it does not cover the gated register file's enables.
- The hand-off views were built in this checkout after the sign-off runs,
  with no clean-clone comparison.
