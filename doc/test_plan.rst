Test plan
=========

The top-level testbench drives ``ephraim_trig`` with recorded front-end words and
checks every trigger and every record on the link against an expectation. Both
come from two Python programs in the repository. ``model/ephraim_trig_model.py``
is the reference model, written from the design specification and the interface
description alone. ``tests/generate_cases.py`` builds the probed bus waveforms of
each run, runs the model on them and writes ``tests/cases/NAME/stimulus.hex`` and
``expected.txt``. Both use the standard library only.

.. code-block:: sh

   python3 model/ephraim_trig_model.py --selftest
   python3 tests/generate_cases.py            # all runs, or name some
   python3 model/ephraim_trig_model.py tests/cases/workload/stimulus.hex --figure-window

Reference model
---------------

The model works clock record by clock record, with one function or class for
each unit of the design: the pin registers and time base, the configuration
parser, the deskew shift, the edge finder with its preamble tracker and carry,
the interpolator, the data encoder, the command decoder, the matcher, the
combiner and the record formats. It does not model the link's timing (credits,
round robin, staging), because the testbench matches each record stream in
order and accepts loss records where a run allows them. The pipeline offsets it
uses are those of the specification.

.. list-table:: Offsets in the model (``n0`` is the first cycle with ``rst_n`` high, plus 2)
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Cycle
   * - Word of time ``T`` at the pins
     - ``n0 + T``
   * - Lane results of strobe record ``C``
     - ``n0 + C + 19 + L``
   * - Trigger and lane record of strobe record ``C``
     - ``n0 + C + 22 + L``
   * - Lane blanking after reset
     - ``n0`` to ``n0 + 47``
   * - Register write of a packet in cycle ``n``
     - reaches the lanes in ``n + 4``, in use from ``n + 5``
   * - Blanking after a deskew write or a lane enable in cycle ``n``
     - ``n + 5`` to ``n + 52``
   * - Status counters of a request in cycle ``n``
     - lane results up to cycle ``n + 2``

Where the documents give a range rather than a cycle, the model takes one value
and the runs are built so that the choice shows only inside an ignored interval.
The exception is the count of strobe records checked in a status record, which
depends on the exact cycle in which a lane enable takes effect. The model takes
the latest that the interface allows (4 clocks) and blanks a newly enabled lane
for the 48 cycles after the write reaches it, as after a deskew write, so a
design that applies the enable earlier reports a few records more. The model
also makes these readings, which the documents leave open.

* The lines of a violation whose transition is not a named event are reported
  as zero, with the complete bit clear.
* A preamble counts the last run of low samples before a rising crossing, even
  when mid-level samples of the rising ramp lie between the run and the
  crossing. A high sample ends the run.
* A status request sends the lane status records of lanes 0 to 3, then the top
  status record.
* The command decoder keeps the CK level of the last valid word across an
  invalid word, as the edge finder keeps its level.

Expectations
------------

Every run starts with ``rst_n`` low for at least three cycles. Around each
configuration packet the expectation ignores records and triggers whose time
lies from 40 clocks before to 48 clocks after the packet, and after each reset
those of times 0 to 48. Records and triggers that leave within 16 cycles
before a reset asserts are optional. When the controller is stalled or in reset
in those 16 cycles, everything since 40 cycles before the stall began is
optional. Records that leave in the last 40 cycles that the testbench runs are
optional too.

The generator checks each run against the model before it writes it. Every
planted violation must appear as a required record or trigger in the lane and
clock where it was planted, with the expected distance to its edge where the
case is about a window bound. Every required violation and unresolved record
must belong to a planted case, and each edge that a case declares clean must
be checked and free of violations. A run whose scenario does not do what it
claims is not written.

Stimulus
--------

The generator draws the bus at the probes in fine units. A DDR2-400 or
LPDDR-400 controller issues commands on CK (176 fine units, 5 ns) with the
command lines valid for one CK period around the rising edge. A strobe is an
8-bit waveform at about 40 when low, 216 when high and 128 when tri-stated,
with ramps over about one sample and noise of two codes. A burst train begins
with a preamble of one CK and ends with a postamble of half a CK. Write data
are centred between the strobe edges and read data change at the edges, each
line with its own skew. Probe delays shift a channel group as a whole, so a
configured deskew that matches the delay restores the bus timing.

Unless a run says otherwise the lanes use a high threshold of 176 and a low
threshold of 80, a preamble of 8 samples, CL 3 and WL 2, a write window of 20
fine units on each side of the edge, and a read window from 32 to 72 fine units
after the edge, which matches edge-aligned read data.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 8 62 20

   * - Run
     - Cycles
     - What it covers
     - Review finding
   * - ``workload``
     - 2866
     - All four lanes busy with DDR2-400 reads and writes, BL4 and then BL8
       after a ``BURST`` write, about 90% of clocks holding checked edges.
       Sixteen planted violations at zero deskew give the latency figure. Two
       status requests bracket the busy phase for the throughput figure. This
       run also gives the activity for power.
     - R4 (latency at zero deskew)
   * - ``windows``
     - 700
     - Lane 0 has noise-free strobe edges halfway between samples, so its
       window bounds fall on possible transition times. Transitions exactly on
       the open bound or outside give no violation, and one sample inside gives
       one, on the setup and the hold side of reads and writes. Lane 1 moves DM
       in the middle of read eyes (no violation) and inside a write window
       (violation). Lane 2 carries reads at the full 0.8 ns line spread and
       writes at the full 2.1 ns spread without a violation. Its write window,
       10 fine units before the edge and 6 after, is the 0.45 ns that the
       spread leaves and holds no sample boundary. Lane 3 has a
       glitch inside a window with its lines named, and one after more than
       four changes in its clock, with lines unknown.
     - R1, DM in reads
   * - ``strobe``
     - 1150
     - A 35/65 write strobe at 400 MT/s swept over the clock phase, so that
       four crossings fall in one clock and the fourth is carried. Violations
       are planted at carried edges, and a status request counts the edges
       checked. Strobe glitches leave crossings without a slot and give
       unresolved records. Seamless reads, seamless writes and a read train
       running into writes, with violations in the later bursts.
     - R2, R8
   * - ``lpddr``
     - 900
     - LPDDR-400 BL2 reads on every CK edge, with violations in the second
       command of clocks that hold two. Reads and writes alternating at tCCD
       of one CK, told apart by transitions that only the right direction's
       window catches. Three commands in one clock while CK runs at 3.4 ns,
       the third counted in the top status record. A write 258 clocks after
       the last commands, which catches a matcher that keeps too few bits of a
       descriptor's clock.
     - R3
   * - ``deskew``
     - 2050
     - Strobe deskews of +100 ns and -100 ns and data deskews of +100 ns and
       -100 ns on four lanes at once with a command deskew of 45 ns, so the
       trigger leaves 35 clocks after its strobe word. Deskew writes in
       mid-traffic with their blanking records, down to a lateness of 0 and
       up again to 3.
     - R4
   * - ``config``
     - 1150
     - A bad-key packet in the first cycle after ``rst_n`` rises (not taken),
       the first packet in the word of time 0, another bad-key packet, and a
       status request. In mid-traffic: a read window narrowed on lane 1, a
       high threshold lowered on lane 2 whose strobe never reached the old
       one, lane 3 disabled and enabled again, and the trigger and record
       enables turned off and on.
     - Reset requirements
   * - ``reset``
     - 1450
     - Five resets of this block alone in mid-traffic, three of them at the
       minimum length of three cycles, each asserted at a different distance
       from the output of a planted violation. The first packet after each
       reset is in the word of time 0, and traffic never stops.
     - R6, reset requirements
   * - ``link``
     - 1300
     - The controller reset alone in mid-traffic. This block reset while the
       controller is full and stalled, and again just after the controller
       starts to drain, with credits in flight. Both resets together. Then
       one violation record every clock for about 190 clocks with the
       controller at its minimum of 8 slots, which must arrive without loss.
     - R5, controller reset alone, full rate
   * - ``loss``
     - 650
     - Violations in every clock of all four lanes while the controller is
       stalled for 100 cycles, so records are lost and loss records stand for
       them, then isolated violations once the link has recovered. Loss
       records are allowed only in this run.
     - Lossy link
   * - total
     - 12216
     - 3.9 MB in ``tests/cases``
     -

What is not covered
-------------------

The runs do not exercise scan, the clock gates' test enable, or the link's round
robin order between lanes, which the testbench does not check. A carried
crossing that meets an invalid word never occurs in the runs, and the documents
do not say which record takes it.

One limit of the specification shows in the runs without being tested as a
fault. An LPDDR read strobe that trails CK by the
2 ns to 6 ns that tDQSCK allows falls outside a descriptor's margin of a quarter
CK, so the runs keep tDQSCK small.
