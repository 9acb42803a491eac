Deskew writes in traffic: blanking flags and the descriptor queue (deskew_traffic)
===================================================================================

Run ``deskew_traffic`` built the lane from synthesis on the RTL that mends
three defects around a deskew write in traffic, and signed it off. It also
placed the top four times while the descriptor queue's timing was brought
down from -10.131 ns. The top was not routed in this run.

Causes and fixes
----------------

The lane kept the first and last record of a deskew write's blanked range in
8 bits and closed the range only when the record at stage 2 lay within 128
records of its first, so a range of 128 records or more never closed.
Bench case ``blanking_chain`` shows 134 of every 256 records blanked after
six applies 21 clocks apart. A pulse of ``dsc_blank_i`` in a disabled lane
compared the stale record of the stopped stages with the new range (the
lane testbench's ``stopped_clock``). Each record now takes its blanking flag
when it enters stage 1, from a compare with the range's end alone.

The descriptor queue read its records at the matcher time, three clocks
ahead, and cleared each word as it read it, so a step of the matcher time
lost the descriptors of the clocks it skipped and of those read ahead
before a step back (``deskew_descriptors``). Two designs that kept the lane's
intake were tried first and failed the lane's own floorplan checks:

- A ring of 16 records in each lane, fed at a descriptor time ahead of the
  matcher time, took the lane's starting utilization to 57.8% against the
  target of 52% +/- 1.
- A second 32-bit record port with its clock, fed from a ring in the top,
  made ``floorplan.tcl`` stop with ``[ERROR FLW-0912] pins need 892.8 um of
  the lane's 851.52 um``.

The queue now reads its records at a descriptor time that moves only with
the command deskew, keeps them in a ring of 16 registers in the top, and
sends the lanes two due descriptors a cycle with their start counted from
the clock they arrive in, skipping while the lanes blank those that eight
newer ones follow. The lanes keep their pins, and their starting
utilization is 52.5%.

Lane
----

The lane's RTL is that of commit ``eacd7ad``, and no later commit changes it.
Global route ended at -0.057 ns with the flow's margin and no overflow. The
ECO on sign-off's extraction found -0.128 ns at
``u_strobe_queue/read_word[33]``, buffered 3 weak drivers, sized 3 cells and
added 16 hold buffers, changing 196 nets.

``signoff run signoff/trig_lane.toml`` ended ``SIGNOFF PASS trig_lane: 31
passed; not applicable: frozen, rebuilt, levels``. Its bench, coverage and
mutant checks ran with the top's RTL of ``eacd7ad``, which the lane's bench
includes. On ``6cf1e2b``, with the cases added since, ``--only
design,bench,coverage,mutants`` passed again: 15 of 15 bench items, lines
99.76% and branches 99.14%, mutants 29 of 30 and 18 of 20.

.. code-block:: text

   setup_slack_ns=0.038959 hold_slack_ns=0.052051 power_mw=85.791
   clock slew 37.358 ps (typ), port skew 0.262 ns (slow), IR 0.0877 %
   mutants 93.3 % and 90.0 % of the control draw; lines 99.76 %, branches 99.14 %

Top placements
--------------

Each placement was judged on the flow's placement report
(``place_timing.txt``, ``place_paths_slow.txt``).

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - RTL
     - Worst setup (ns)
     - TNS (ns)
     - Worst path and cause
   * - ``eacd7ad``
     - -10.131
     - -375.298
     - ``range_last`` to ``sent_record``: synthesis built the skip window's
       count as a chain of 17 adders
   * - ``764b571``
     - -5.457
     - -216.273
     - ``pin_time`` to ``next_clock``: the descriptor time's subtraction, the
       count and the advance in one cycle, and a 4 ns buffer tree on the
       ring's select bits
   * - ``5e822d7``
     - -1.742
     - -219.932
     - 340 endpoints of the link's entry records, on wires that the larger
       queue spread; the queue's worst -1.156 ns at the relabelled start
   * - ``6cf1e2b``
     - -1.266
     - -315.305
     - 557 endpoints: 463 of the link's entry records at up to -1.27 ns,
       the queue's skip counts at -1.21 ns and its sent starts at -0.98 ns

Top clock tree and global route
-------------------------------

On ``6cf1e2b`` the clock tree stage first stopped in the budget hook
(``[WARNING STA-0363] pin 'u_lane0_149/clk' not found``, ``Error: cts.tcl,
90 Empty command name``), since the tie cells that hold each lane's
``dsc_desc_i[18]`` at zero are named after the lane. With the hook taking
only instances of ``trig_lane`` (``b40eff8``) the stage ran. Its repair
started from -4.42 ns, TNS -10,642.9 ns, and ended at -1.45 ns in group
``clk``, -1.00 ns in the lane budget's path delays and TNS -1,364.9 ns.
Global route ended without overflow, and its repair stopped at -0.969 ns,
TNS -590.7 ns, with 2,331 endpoints short, most of them the link's entry
records, so the flow's report read a clock slack of -1.077 ns. The run was
stopped before detailed routing, since it was not converging.

In the placement of ``6cf1e2b`` the middle 90% of the link's 2,183 cells
span x = 588 to 3,577 um and those of the descriptor queue's 1,259 cells
x = 885 to 3,012 um, with the queue's median at 1,635 um, left of its SRAM.
To tell, the top RTL of ``c2417fd`` was placed with the same lane views and
flow files in a scratch build folder (``make BUILD=... TOP_VERILOG=...
top-place``). It placed at +0.012 ns with no negative slack, 23,122 cells and
562,555 um2 in 43.9% of the rows, against 30,351 cells and 655,552 um2 in
51.1% for ``6cf1e2b``. The new queue thus adds about 7,200 cells, and with
them the link's paths lose more than a nanosecond, so the queue has to become
smaller or be kept away from the link before the top can close.

Function checks
---------------

On ``6cf1e2b`` both levels ran ``signoff run CONFIG --only
design,bench,coverage,mutants``. The top passed 15 of 15 bench items with
lines 99.73% and branches 98.76%, and caught 29 of 30 mutants and 19 of 20 in
control logic (survivors 8 and 91, in the test plan). The lane passed the same
with 99.76% and 99.14%, 29 of 30 and 18 of 20 (survivors 7, 110, 111).
``make lane-bench`` passed.

Not done
--------

The top was not routed, so neither its sign-off run, nor flat timing, the
scan and reset checks on final netlists, the strict antenna deck nor the
hand-off views ran on this RTL. The layout signed off stays that of run
``scan_ports`` on ``c2417fd``. Both open items stand in ``signoff/pending``
as ``top_timing`` and ``top_signoff``.
