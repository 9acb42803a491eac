Test plan
=========

The top-level testbench drives ``ephraim_trig`` with recorded front-end words
and checks every trigger and every record on the link against an expectation.
Both come from two Python programs in the repository.
``model/ephraim_trig_model.py`` is the reference model, written from the design
specification and the interface description alone. ``tests/generate_cases.py``
builds the probed bus waveforms of each run, runs the model on them and writes
``tests/cases/NAME/stimulus.hex`` and ``expected.txt``. Both use the standard
library only.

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
   * - Strobe records with either value, write of packet time ``P``
     - ``P - 32`` to ``P + 24``
   * - Deskew write of a packet in cycle ``n``
     - reaches the register in ``n + 4``, in effect from ``n + 21``
   * - Lanes' ``dsc_blank_i`` and blanking record of a deskew write in cycle ``n``
     - ``n + 20``
   * - Matcher lateness after a deskew write in cycle ``n``
     - new ``L`` in ``dsc_time_i`` from ``n + 33``, in stage 1 from ``n + 34``
   * - Strobe records blanked by a deskew write of packet time ``P``
     - ``P + 5 - L_old`` to ``P + 33``, or ``P + 42`` when ``L_old - L_new`` is odd
   * - Blanking after a lane enable in cycle ``n``
     - ``n + 6`` to ``n + 53``
   * - Status counters of a request in cycle ``n``
     - lane results up to cycle ``n + 2``

Where the documents give a range rather than a cycle, the model takes one value
and the runs are built so that the choice shows only inside an ignored interval.
The exception is the count of strobe records checked in a status record, which
depends on the exact cycle in which a lane enable takes effect. The model takes
the latest that the interface allows (4 clocks) and blanks a newly enabled lane
for the 48 cycles after the write reaches it, so a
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
* A deskew write applied while the matcher time's step of an earlier one is
  still to come joins that step, which takes the lateness of the latest write.

A deskew write takes effect as the interface describes it. Each stream moves
from the last record of its old alignment to the first of its new one and
carries its state across. The blanked strobe records of several writes are
the union of their ranges. A write that changes ``COMMAND_DESKEW`` drops every
descriptor of the old alignment from the record of the first command clock of
the new one on.

Expectations
------------

Every run starts with ``rst_n`` low for at least three cycles. Around each
configuration packet the expectation ignores records and triggers whose time
lies from 40 clocks before to 48 clocks after the packet, and after each reset
those of times 0 to 48. The runs about register writes in traffic instead
check every record near their writes, as the next subsection describes. The
runs about deskew writes set no ignored interval around the writes they name
and check every record that the model does not blank. Records and triggers that leave within 16 cycles
before a reset asserts are optional. When the controller is stalled or in reset
in those 16 cycles, everything since 40 cycles before the stall began is
optional. Records that leave in the last 40 cycles that the testbench runs are
optional too.

The generator checks each run against the model before it writes it. Every
planted violation must appear as a required record or trigger in the lane and
clock where it was planted, with the expected distance to its edge where the
case is about a window bound. Where a case is about the lines or the
interpolation, the reported lines and the exact edge time must be the ones the
case intends, and where it is about the windows of several edges, the count of
edges that violate.

Every required violation and unresolved record must belong to a planted case.
Each edge that a case declares clean must be checked and free of violations,
and each edge that a case declares unchecked must lie in a reported record with
no edge checked. An edge that a case declares quiet must lie in a reported
record without a violation, whatever else that record checks. A run whose
scenario does not do what it claims is not written.

Next to an idle word the generator accepts the violations that the model finds,
since a line that changes during the gap shows as a transition at the first
sample after it. The testbench checks those records like any other.

Records near a write
~~~~~~~~~~~~~~~~~~~~

The interface lets each strobe record from 32 clocks before to 24 clocks after
a write's packet take the old or the new value, but only one of them. For the
writes that a run names, the expectation sets no ignored interval. It gives
every strobe record time ``C`` of that interval twice, with the records and
the trigger that the model finds when the write is in use from the latest
record the interval allows (old value) and from the earliest (new value).
The latest and the earliest are those that leave every record outside the
interval as the expectation has it. For ``BURST`` they lie a few clocks inside
the interval, since a descriptor reaches the records after its command.

The testbench takes each received record or trigger that one of the two lists
names under its record time. At the end it requires, for every such time,
exactly the records and trigger of one list. A record or trigger within two
clocks before to one clock after such an interval that neither list nor the
plain expectation holds fails at once. Before it writes such a run, the
generator runs the model once for each first record with the new value
between the two bounds and checks that every record time then fits one list
and every other record stays as expected.

A loss record of the top (type 3, lane field 0, bit 16 set) stands for
blanking records in the top's stream, which it counts from the packet time
in its time field, as a lane's loss record does for that lane. It may
cover only blanking records and is accepted only in runs that allow loss.

.. list-table:: Lines of ``expected.txt``
   :header-rows: 1
   :widths: 30 70

   * - Line
     - Meaning
   * - ``CYCLES N``, ``LOSS_ALLOWED 0|1``
     - Stimulus lines, and whether loss records may appear
   * - ``IGNORE A B``
     - Lane records and triggers of coarse times ``A`` to ``B`` are not read
   * - ``EITHER A B``
     - Strobe record times ``A`` to ``B`` are checked with either value
   * - ``FIGURE_WINDOW A B``
     - Status requests at these times give the throughput figure
   * - ``T CYCLE TIME CLOCK R|O``
     - Trigger in a cycle, required or optional, of strobe record ``CLOCK``
   * - ``R STREAM RECORD R|O``
     - Record of a stream (lanes 0 to 3, the top 4), in stream order
   * - ``A CLOCK STREAM RECORD``, ``B ...``
     - Lane record of strobe record ``CLOCK`` with the old or the new value
   * - ``TA CLOCK CYCLE TIME``, ``TB ...``
     - Trigger of strobe record ``CLOCK`` with the old or the new value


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

Where a case depends on the interpolation, the generator sets the sample at a
crossing and the one before it directly. It picks pairs whose fraction lies
exactly on a step (rising) or just below one (falling), so that clearing most
of their set bits moves the edge by at least one fine unit. Each planted
violation on such an edge then shows the fraction in its record. Where a case
depends on the shape of the strobe within one clock, such as ringing, a glitch,
a slow ramp or the exact length of a preamble, the generator sets every sample
of that clock.

Runs
----

The ``signoff`` bench takes twelve runs at most. One plusargs entry may
therefore name several runs, separated by commas (``+test=a,b``), which the
testbench plays one after the other from their own resets, each with its own
summary and ``CASE`` verdict line. The three ``lane_enable`` runs share one
entry, ``preamble_write`` and ``threshold_write`` another, ``burst_write``,
``blanking_loss`` and ``blanking_chain`` a third, ``strobe`` and
``preamble_hold`` a fourth, ``lpddr``, ``descriptor_stress``, ``catch_up``,
``kept_records`` and ``kept_boundary`` a fifth, and ``deskew``, ``deskew_write``, ``command_deskew_write``,
``command_deskew_list``, ``deskew_restart``, ``deskew_descriptors``,
``restart_commands``, ``descriptor_latency`` and ``ahead_descriptors`` a
sixth.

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
     - 2660
     - The command probe is one clock late and configured to match. The
       whole run therefore has a lateness of one clock, and the queues write
       in the other phase against their reads than at zero deskew.

       There is no command for the first 256 clocks after reset, with a lane
       CK period of 1023, and write bursts without a command come around
       clock 256, where the reset contents of the descriptor list alias.
       Their edges must not be checked.

       Then come seamless and then isolated writes and reads with one
       violation a clock, lanes in turn, at named event 0, 1, 2 or 3 of its
       data record. Every line, one line or DM alone changes, with up to two
       further changes after it, on an edge with chosen samples. A last
       sweep changes alternate lines (``0x155`` and ``0x0AA``) at each named
       event of data records ``C - 1`` to ``C + 1``, so that every bit of the
       reported lines is seen set and clear.

       Then come four phases in which each lane takes each of four roles. In
       the first, noise-free edges lie halfway between samples. Transitions
       exactly on the open bounds or outside give no violation, while one
       sample inside gives one, on the setup and the hold side of reads and
       writes. In the second, DM moves in the middle of read eyes
       (no violation) and inside a write window on either side (violation).
       In the third, reads at the full 0.8 ns line spread and writes at the
       full 2.1 ns spread give no violation, with a write window of 10 fine
       units before the edge and 6 after, the 0.45 ns that the spread leaves.
       In the fourth, a glitch inside a window has its lines named, and one
       after more than four changes has them unknown.

       Last, a ringing strobe carries its fourth crossing into the next clock,
       where a write setup limit of 127 fine units reaches data record
       ``C - 2``, at each of its named events. The same ringing with a single
       data change shows that lines which stay high are not reported, and with
       alternate lines changing it repeats the named events of ``C - 2``.
       Ringing that carries its fourth crossing from sample 6, 7 or 8 reaches
       samples 6 to 8 of ``C - 1`` and no earlier. Then write windows that lie
       wholly after the edge hold a violation at each named event of data
       record ``C + 1``, also with alternate lines, from a falling edge that is
       the first or the second of its clock and opens the window at sample 4,
       5, 6 or 7. A read window that ends before the edge, on a strobe that
       rings in the first samples of its clock, puts the edge of the third slot
       at 21 fine units with a window reaching data record ``C - 1``.
     - R1, DM in reads
   * - ``strobe``
     - 2370
     - A 35/65 write strobe at 400 MT/s swept over the clock phase, so that
       four crossings fall in one clock and the fourth is carried. Violations
       are planted at carried edges, and a status request counts the edges
       checked. Strobe glitches to a low and to a high level leave crossings
       without a slot and give unresolved records in every lane. Seamless
       reads, seamless writes and a read train running into writes, with
       violations in the later bursts of every lane. A glitch just after a
       rising edge, at every sample phase, whose rising crossing has chosen
       samples and a violation. A glitch before a falling edge that puts one
       crossing in samples 8 to 11 and three in samples 12 to 15, with a
       violation at the carried fourth. Falling edges over one or two
       mid-level samples, and trains that start after three mid-level samples
       or after a preamble of exactly ``PREAMBLE`` samples. Postambles whose
       fourth mid-level sample falls on each sample of a clock, followed by a
       short pulse that must not be checked, and three mid-level samples
       across a clock boundary, after which the pulse is checked. A preamble
       with an idle word in it, which counts only its valid samples. A
       preamble that ends with its clock and mid-level samples up to a
       rising crossing at every sample of the next clock, or a whole clock of
       them. Crossing samples exactly on the high and on the low threshold at
       every sample phase, with a violation at that edge. Preambles two
       samples shorter and two samples longer than each lane's own
       ``PREAMBLE`` of 18, 10, 21 or 13 samples, at every sample phase, of
       which only the longer start a train. Their first rising edge takes one
       to eight samples, so the armed state must hold over mid-level samples.
       Then runs of exactly ``PREAMBLE`` and of ``PREAMBLE - 1`` low samples
       for settings of 8 to 11, with the sample before the run at every
       position of its clock or the clock before, and for settings of 48 to
       63, where the run spans four clocks or more, together with runs of
       over 64 samples. The status request comes after all of these.
     - R2, R8
   * - ``preamble_hold``
     - 420
     - Isolated writes on every lane after a run of 12 low samples, six
       mid-level samples, a new run of one or two low samples and 11 to 26
       mid-level samples up to the rising crossing. The new run ends at
       every sample of its clock. It replaces the long run, so against a
       ``PREAMBLE`` of 8 the write starts no train and is not checked. The
       same shape without the new run keeps the long run over the mid-level
       samples, and that write is checked.
     - Preamble run restarted after mid-level samples
   * - ``lpddr``
     - 1690
     - LPDDR-400 BL2 reads on every CK edge, with violations in the second
       command of clocks that hold two. Reads and writes alternating at tCCD of
       one CK, told apart by transitions that only the right direction's window
       catches. Reads on every CK edge at CL 6, where a burst's own descriptor
       is the sixth or seventh newest when its edges are checked. Three READs
       in each of 24 clocks, the third at samples 4 to 15, and later a READ on
       every CK edge while CK runs at 2.4 ns, three in almost every clock for
       116 clocks, so that the two top status records count 24 and 136 dropped
       commands. A write on every lane 258 clocks after the last commands,
       which catches a matcher that keeps too few bits of a descriptor's clock.
       Last, with CL and WL of 9 and the lane ``CK_PERIOD`` written again, BL2
       writes whose first edge lies on ``S - Q`` or one fine unit before it, or
       whose last edge lies one fine unit before ``S + D - Q`` or on it, with 0
       to 7 newer descriptors in the list, and BL8 and BL16 writes after
       ``BURST`` writes whose last edge lies at the end of the extent. Only the
       edges inside it violate.
     - R3
   * - ``deskew``
     - 2550
     - Strobe deskews of +100 ns and -100 ns and data deskews of +100 ns and
       -100 ns on four lanes at once with a command deskew of 45 ns, so the
       trigger leaves 35 clocks after its strobe word. The other four lane
       streams have small deskews that are not whole clocks. Idle words without
       a packet, single and in pairs, in mid-traffic with these deskews and
       later with none. Deskew writes in mid-traffic with their blanking
       records, down to a lateness of 0 and up again to 3. Then the command
       group alone sets the largest lateness, at the odd values of 3 and 9
       clocks.
     - R4
   * - ``config``
     - 1630
     - A bad-key packet in the first cycle after ``rst_n`` rises (not taken),
       the first packet in the word of time 0, another bad-key packet, and a
       status request. In mid-traffic, each lane's own registers are written.
       The high thresholds are lowered on strobes that never reached the old
       ones, the read windows are narrowed, lanes 0 and 2 and then lanes 1
       and 3 are disabled and enabled again, and the trigger and record
       enables are turned off and on. Last, a slow bus with CK at 28.4 ns and
       CL 15, so that reads start 59 clocks after their command.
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
       records are allowed only in this run and ``blanking_loss``.
     - Lossy link
   * - ``lane_enable``
     - 460
     - Three READs on a slow bus with CK at 28.4 ns and CL 15, so that each
       burst starts 59 clocks after its command, with a violation planted in
       every lane. Lane 0 is disabled 21 clocks before the second READ and
       enabled again 9 clocks after its command. The burst lies past the
       blanking of the enable and must be checked against the descriptor
       that reached the lane while it was disabled.
     - Disabled lane
   * - ``lane_enable_late``
     - 460
     - As ``lane_enable``, with the enable 11 clocks after the second READ's
       command, the latest that leaves its burst outside the 48 clocks
       that the expectation ignores after a packet. The descriptor joins the
       list while the lane's clock is stopped.
     - Disabled lane
   * - ``lane_enable_long``
     - 620
     - Lane 0 is disabled about 110 clocks after a READ, while that READ's
       entry is still in the descriptor list, and enabled again 268 clocks
       after the command. A WRITE burst then starts where the READ's burst
       would lie 256 clocks later, with one transition 15 fine units after an
       edge, inside the write window and outside the read window. It must be
       reported as a write violation, which shows that an entry whose 8-bit
       clock has wrapped does not come back.
     - Disabled lane
   * - ``preamble_write``
     - 900
     - Thresholds 170 and 90. A ``PREAMBLE`` write between a run of low
       samples and a rising crossing from mid-level samples 150 clocks later.
       A run of 2 after a raise from 0 to 3 must start no train, and a run
       of 3 after a fall from 8 to 3 must start one. Lane 1 has runs of 4
       and 10, which start a train with either value. Each edge is owned by
       a BL8 read and DQ0 changes at every sample around it.
     - Preamble against the value at the crossing
   * - ``threshold_write``
     - 1800
     - Lane 0's ``THRESHOLD`` alternates 16 times between (150, 100) and
       (200, 60), 60 to 140 clocks apart. Every strobe word has a rising
       crossing at sample 8 with the first (edge at 117, violated by data
       changes at 120 and 136) and none with the second. BL16 reads every 8
       clocks at a lane ``CK_PERIOD`` of 1023 own every edge. Records near
       each write are checked with either value.
     - Crossings and interpolation from one ``THRESHOLD``
   * - ``burst_write``
     - 720
     - ``BURST`` switches six times between BL2 on CS0 (``0x4``) and BL16 on
       CS1 alone (``0xB``), at each phase of READs on CS0 every third clock
       at CL 2. Lane 0's strobe toggles every 88 fine units and DQ0 changes
       at every sample, so each owned edge violates. Records near each
       write are checked with either value.
     - Descriptor from one ``BURST``
   * - ``blanking_loss``
     - 1000
     - Sixteen ``STROBE_DESKEW`` writes three clocks apart while the
       controller is in reset for 250 clocks, then 24 ``DATA_DESKEW`` writes
       two clocks apart while the controller frees one slot every 40 clocks.
       Each blanking record must arrive in order or be counted in a loss
       record of the top.
     - Blanking records beyond the queue
   * - ``deskew_write``
     - 1440
     - Lane 0 violates in every clock, with BL16 reads every 8 clocks at a
       lane ``CK_PERIOD`` of 1023 owning every edge. Lane 2's
       ``DATA_DESKEW`` is written with its present value at a lateness of 0.
       Then lane 2's ``STROBE_DESKEW`` takes the lateness up to 13 and the
       same writes of lanes 2 and 3 follow. Further writes take it down to 3
       and 0 and up to 2, so that the steps are odd and even in both
       directions. Then lane 1 violates in every clock while its own
       ``STROBE_DESKEW`` and ``DATA_DESKEW`` change, and a status request
       follows. No read command lies in the clocks next to a step of the
       matcher time. Every record outside the blanked range is checked.
     - Deskew write blanks only the records it can affect
   * - ``command_deskew_write``
     - 900
     - CK at 1023 fine units, CL 15 and BL2, so bursts start 60 clocks after
       their command, with lane 3's ``DATA_DESKEW`` of 208 samples holding
       the lateness at 13. Lane 0's strobe toggles every 88 fine units and
       DQ0 changes at every sample. A READ 20 clocks before a
       ``COMMAND_DESKEW`` write of 208 and another 10 clocks before the write
       back to 0 have bursts past the blanked range at their old alignment.
       No record may check them. READs well before and after each write are
       checked.
     - Bursts of the old command alignment
   * - ``command_deskew_list``
     - 900
     - As ``command_deskew_write``, with ``COMMAND_DESKEW`` writes of 16
       samples and back to 0. Before each write, eight BL2 READs at
       consecutive CK edges fill the descriptor list, all with bursts past
       the blanked range at their old alignment and commands that the new
       alignment places at clocks already passed. No record may check them,
       whichever entry of the list each READ holds when the first record of
       the new alignment arrives.
     - Bursts of the old command alignment
   * - ``deskew_restart``
     - 1300
     - Lane 0 violates in every clock, with BL16 reads every 8 clocks at a
       lane ``CK_PERIOD`` of 1023 owning every edge. Three ``DATA_DESKEW``
       writes of lane 3 step the lateness between 13 and 12. About 240
       clocks before each, lane 0 is disabled, so that its clock stops, and
       its enable reaches it in the cycle in which the deskew write is put in
       use. The blanking of the enable then ends five or six records before
       the deskew write's blanked range, whose last records must not be
       reported. The disable comes 8, 22 and 36 clocks later from one write
       to the next, and the records after each range are checked.
     - Deskew write in a lane whose clock was stopped
   * - ``blanking_chain``
     - 1400
     - Lane 0 violates in every clock. Its strobe toggles every 88 fine units
       between levels beyond both thresholds (170 and 90), all eight DQ lines
       change at every sample, and BL16 reads every 8 clocks at a lane
       ``CK_PERIOD`` of 1023 own every edge. Six writes of lane 2's
       ``DATA_DESKEW``, 21 clocks apart, keep its value of 0, so neither the
       alignment nor the lateness changes. Each is put in use while the range
       of the one before is still open, so one blanked range runs from record
       ``P1 + 5`` to ``P6 + 33``, 134 records, more than a distance of 8 bits
       from its first record can tell apart. Every record after it is
       checked, about 1,060 of them.
     - Several deskew writes, one range past 128 records
   * - ``deskew_descriptors``
     - 1150
     - CK at 1023 fine units with CL 7 and BL2, and a READ on CS0 at every
       CK edge, so each burst starts 28 clocks after its command and lasts
       one CK, and the next follows at once. Lane 0's strobe toggles every 88
       fine units and DQ0 changes at every sample, so every record has a
       violation. Lane 3's ``DATA_DESKEW`` takes the lateness from 13 to 0,
       and 260 clocks later back to 13. The first records after each blanked
       range belong to the bursts of the command clocks next to the step of
       the matcher time, and each must be checked with its violation. Then
       CL and WL become 6 and CK, with the top's and the lanes'
       ``CK_PERIOD``, 960 fine units, and the lateness falls from 13 to 3.
       That step is even, so its range ends at ``P + 33``.
     - Descriptors next to the matcher time's step, for any ``CL``,
       ``CK_PERIOD`` and change of ``L``
   * - ``restart_commands``
     - 1300
     - As ``deskew_restart``, with the same disables and enables of lane 0 and
       the same ``DATA_DESKEW`` writes, but with a READ or a WRITE on CS0 or
       CS1 at every second edge of a CK of 1023 fine units. Commands also lie
       in the command clocks next to each step of the matcher time, which
       ``deskew_restart`` leaves empty. At CL and WL of 12 and BL4 each burst
       starts 48 clocks after its command and the next follows at once, so
       every edge of lane 0's strobe belongs to exactly one burst. A burst's
       descriptor is at most the seventh newest when its edges are checked.
       DQ0 changes at every sample, and the read window (32 to 72 fine units
       after the edge) and the write window (20 either side) tell the two
       directions apart. The first edge of every record after a range that
       lies in the burst of a command next to the step must be checked, 22
       records in all.
     - Commands next to the step in a lane whose clock was stopped
   * - ``descriptor_stress``
     - 3130
     - LPDDR-400 BL2 traffic with a READ or a WRITE on CS0 or CS1 at every CK
       edge, so that 45% of the command clocks hold two descriptors and the
       descriptor list is always full. CL and WL are equal, 3 and after a
       ``LATENCY`` write 6, so each burst follows the one before on the bus
       and every edge of lane 0's strobe belongs to exactly one burst. A
       burst's own descriptor is then the fourth or fifth newest, and at CL 6
       the seventh or eighth. DQ0 changes at every sample, so each record
       reports its first owned edge in the window of that burst's direction,
       and the number of owned edges.

       Fifty-four deskew writes of lane 3's ``DATA_DESKEW``, lane 2's
       ``STROBE_DESKEW`` and ``COMMAND_DESKEW`` make the largest lateness
       fall by 1 to 13 clocks and rise by 1 to 13, with the command probe
       moved to match. Some raise the command lateness above the old largest
       lateness, some change the command deskew by samples alone, and some
       take it to -220 samples, where the new alignment starts at the end of
       the range. The falls from 12 to 0, 13 to 1, 11 to 1, 12 to 2 and 8 to 0
       are even, so the range ends at ``P + 33`` and the lanes finish
       catching up between its last record and four records before it. In
       pairs of writes 12, 13, 17, 18 and 25 clocks apart the second is put
       in use before the first's step, at it, while the lanes catch up after
       it, or while its range is open, and two ``COMMAND_DESKEW`` changes 17
       clocks apart each mark a record. The first twelve records after each
       of the 39 ranges must be checked at their first edge.
     - R3 and R4, a full descriptor list across every kind of step
   * - ``catch_up``
     - 1100
     - LPDDR-400 BL2 WRITEs on CS0 or CS1 at every CK edge with WL 1, so
       each burst starts 11 samples after its command and owns the strobe
       edges of one CK, and sixteen descriptors arrive in every eleven
       clocks. Lane 0's strobe toggles every 88 fine units between levels
       beyond both thresholds (170 and 90), all eight DQ lines change at
       every sample, and both windows reach 120 fine units each way, so
       every record has a violation. Lane 3's ``DATA_DESKEW`` takes the
       lateness from 12 to 0 and 71 clocks later back to 12, six times. The
       falls lie 141 clocks apart, so each meets another phase of the CK
       pattern, which repeats every 11 clocks. After each fall the matcher
       time steps by 13 clocks at ``P + 33``, and the top must catch up on
       the descriptors of the skipped clocks before record ``P + 34``. Every
       record after the configuration and outside the twelve ranges is
       checked, and the first twelve after each range at their first edge.
     - R3 and R4, catch-up after a fall of the lateness with two
       descriptors in many clocks
   * - ``descriptor_latency``
     - 2830
     - Bursts that start long after their commands, across the same kinds of
       steps as ``descriptor_stress``, with CL and WL of 15 and the command
       probe moved with ``COMMAND_DESKEW``. With CK at 512 fine units and BL2
       each burst starts 30 clocks after its command, and commands come in
       groups of one to four on consecutive CK edges, so a burst's descriptor
       may be anything from the newest to the eighth newest. With CK at 1023
       and BL4 bursts start 60 clocks after commands that come every 4 to 11
       CK edges. With CK at 176 and BL4 they start 10 clocks after commands
       every 4 to 9 edges, while the lateness falls by 12 and 13, so the
       descriptors that the first records after a range need reach the lanes
       while they catch up. Commands are placed without regard to the writes,
       also before each packet and next to each step, so those records belong
       to bursts whose descriptors reached the top long before the step, or
       while the command lateness was above the matcher's. Where a burst's
       first edge opens a record after a range, it must be checked, 73 edges
       in all, or must not be when a ``COMMAND_DESKEW`` change has dropped
       its descriptor, 7 edges.
     - Descriptors of long bursts held across a step
   * - ``ahead_descriptors``
     - 1000
     - Descriptors that a backward step of the matcher time leaves ahead of
       the records it repeats. Lane 3's ``DATA_DESKEW`` raises the lateness
       from 1 to 13 eight times, and 60 clocks after each rise a second write
       takes it back to 1. CK runs at 464 fine units with CL 15 and BL2, so
       each burst starts 27.19 clocks after its command. Before the ``n``-th
       rise, ``n`` READs on consecutive CK edges fall in command clocks
       ``P + 6`` to ``P + 18``, the newest late in ``P + 18``, and no command
       follows them. They reach the lanes before the step takes the matcher
       time from ``P + 18`` back to ``P + 7``, so the oldest of them is entry
       ``n - 1`` of the descriptor list while its clock lies ahead of the
       record. Its burst reaches past the blanked range, and its first edge
       in each record there must be checked against it. Lane 0's strobe
       toggles every 88 fine units and DQ0 changes at every sample, so every
       owned edge violates.
     - Descriptors kept ahead of the record after a backward step
   * - ``kept_records``
     - 1200
     - Few commands with long bursts, where the top must neither leave out
       a descriptor that fewer than eight newer ones follow up to the
       range's end nor pass a record that it has not read. CK runs at 512
       fine units with CL and WL of 15 and BL2, so each burst starts 30
       clocks after its command. First ``COMMAND_DESKEW`` is -220 samples
       and lane 3's ``DATA_DESKEW`` holds the lateness at 13, so the decoder
       forms records 34 clocks ahead of the matcher time. Five deskew writes
       that keep every value blank records ``P - 8`` to ``P + 33``. Before
       each, eight commands on consecutive CK edges begin in command clock
       ``P + 8`` to ``P + 12``, and the first edge after the range of the
       oldest burst, which seven descriptors follow, must be checked. Then
       the lateness is 0, and ``COMMAND_DESKEW`` writes of 4 to 7 clocks
       raise the command lateness above it, so the descriptor time steps
       back behind the matcher time until the step. The first edge after the
       range of the bursts of commands in the first and the fifth record
       after the new alignment's first record must be checked. Lane 0's
       strobe toggles every 88 fine units and DQ0 changes at every sample,
       so every owned edge violates.
     - R3 and R4, descriptors passed while the lanes blank
   * - ``kept_boundary``
     - 760
     - The oldest record that the top keeps while the lanes blank, at the
       boundary of the displacement count, with the largest lateness set by
       one lane's strobe. Lane 1's ``STROBE_DESKEW`` alone holds the lateness
       at 13. It is written with 3840 and 3584, above the register's limit,
       and both are clamped to 3520, the delay of lane 1's strobe probe. The
       command group has a deskew of -220 samples and every other stream 0.
       CK runs at 512 fine units with CL and WL of 15 and BL2, so each burst
       starts 30 clocks after its command, and the decoder forms records 34
       clocks ahead of the matcher time. Six writes of lane 1's
       ``STROBE_DESKEW`` keep the value in use and blank records ``P - 8`` to
       ``P + 33``. Before each, eight commands begin in command clock
       ``P + 4`` to ``P + 9``. The seven newer ones lie within 28 clocks of
       the oldest, and at most three of them 9 to 16 clocks after it, so the
       oldest command's record is the last one kept when the decoder has
       formed the record 28 clocks after it. The first edge after the range
       of the oldest burst must be checked. Lane 0's strobe toggles every 88
       fine units and DQ0 changes at every sample, so every owned edge
       violates.
     - R4, largest lateness from one strobe, oldest record kept
   * - total
     - 41956
     - 13.4 MB in ``tests/cases``
     -

Lane testbench
--------------

The top reads no ``vio_blank_o``, so it shows a lane that blanks too early or
too late only where the records concerned hold a violation, and never what a
lane does while its clock is stopped. ``tb/trig_lane_tb.sv`` therefore drives
one ``trig_lane`` at its own ports as the lane timing contract in
*Interface of ephraim-trig* allows, and checks its outputs in every cycle.
``dsc_time_i`` is ``smp_time_i - 11``, since ``L`` stays 0, and each cycle's
descriptor record is that of command clock ``dsc_time_i``. The strobe toggles
every 88 fine units between 40 and 216 and DQ0 changes at every sample, with
thresholds of 170 and 90, windows of 60 fine units each way, and a BL16 read
every 8 clocks at a lane ``CK_PERIOD`` of 1023, so every reported record has
a violation. Inputs change at the falling edge of ``clk``, away from the
edges of the lane's gated clocks.

.. list-table:: Checks of the lane testbench in every cycle
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Expected
   * - ``vio_blank_o``
     - High in reset, in the first 48 cycles after reset, in the 48 cycles
       after the first cycle with the lane enable set, and for the outputs of
       strobe records ``dsc_time_i - 2`` to ``smp_time_i + 15`` of each
       cycle with ``dsc_blank_i`` high. A pulse while a range is open
       extends that range to its own end. Low in every other cycle.
   * - ``vio_record_o``
     - High exactly when the lane is enabled and not blanking. The records
       that a ``LANE_CONTROL`` write leaves to either value are not judged.
   * - Other ``vio_`` outputs
     - Zero while ``vio_record_o`` is low. A reported record has at least
       one edge checked and ``vio_valid_o`` high.

.. list-table:: Scenarios of the lane testbench (``+scenario=NAME``, both by default)
   :header-rows: 1
   :widths: 18 82

   * - Scenario
     - What it covers
   * - ``stopped_clock``
     - A reset of three cycles, the lane enabled in traffic, a single
       ``dsc_blank_i`` pulse and three pulses 3 and 4 cycles apart. Then
       ``LANE_CONTROL`` is written 0, and 250 cycles later, with the lane's
       clock stopped, a single pulse must blank only its own range, although
       the lane's pipeline still holds the record from before the stop. The
       lane is enabled again 60 cycles after the pulse, a pulse in traffic
       follows, and a reset in mid-traffic ends the run.
   * - ``long_range``
     - Twenty-two pulses five cycles apart keep one range open for 134
       records. No output after the range is blanked. A single pulse about
       300 cycles later, and two pulses two cycles apart after it, must
       blank their own ranges and nothing before or after them.

``make lane-bench`` builds the testbench with Verilator in
``build/lane_bench``, on the kit's SRAM model and a latch model of the clock
gate, and ``make test`` runs it. Sign-off takes it as an extra bench of
``trig_lane``, which its coverage and mutant checks run and its bench check
does not.

Random sweep of the descriptor catch-up
---------------------------------------

``make descriptor-sweep`` builds random cases of deskew writes in dense
command traffic in ``build/sweep`` from the reference model and runs each on
the top's bench, four at a time. A case draws CK from 176 to 256 fine units,
CL from 3 to 5, WL from 1 to 5, BL2 or BL4, one or both chip selects, and
READs, WRITEs or a mix at every CK edge or in dense groups. Lane 0 violates
at every owned edge. Sixteen to twenty groups of deskew writes of lane 3's
data, lane 2's strobe and the command group move the largest lateness up
and down, in single writes, in several writes of one apply and in a second
apply while a range is open. The draws favour the densest traffic and large
falls of the lateness, since a uniform draw rarely reaches the limit of the
catch-up. Every case is checked for legal input before it runs (at most 16
descriptors in 11 clocks and two in one clock, every command decoded at its
own clock, and the blanked ranges as the model forms them), and the first
twelve records after each range are checked at their first owned edge. The
target runs seeds 1 to 200 by default (``SWEEP_SEEDS``) and fails when any
case cannot be built or run, or fails. It is not part of ``make test``.

.. list-table:: Runs of the sweep
   :header-rows: 1
   :widths: 40 60

   * - Descriptor queue
     - Result
   * - The RTL of commits ``e3d7bdf`` and ``c2882a8``, seeds 1 to 1000
     - 1000 pass on each
   * - The RTL of commit ``3eba516``, seeds 1 to 1000
     - 973 pass, 27 fail, each in the first one to three records after a
       fall of the lateness at a CK of 176 to 182 fine units with WL 1

What is not covered
-------------------

The runs do not exercise scan, the clock gates' test enable, or the link's round
robin order between lanes, which the testbench does not check. Nor does the
testbench read ``rec_data_o`` in cycles without ``rec_valid_o``, which the
interface leaves open. A carried crossing that meets an invalid word never
occurs in the runs, and the documents do not say which record takes it. A fourth
READ or WRITE in one clock never occurs either, since it needs CK faster than
the supported 550 MT/s. The count of dropped commands grows by one for each
clock that loses any, and no run checks that rule with four commands.

The interpolation cases cannot reach every slot at every sample. With a
DDR2-400 strobe the third crossing of a clock lies at sample 11 or later, and
earlier only after a glitch, which the ``strobe`` run places at every phase but
with a previous sample at or below the low threshold. A lost bit of a sample
is shown only where the pair's fraction depends on it, which is most but not
all set bits of each pair.

Five or more crossings in one clock occur only in the strobe glitch cases, and
four only in the phase sweep, the ringing strobes and the split cases, each at a
few positions, so the crossing counter is not taken through every split of such
patterns. The loss counter reaches about a hundred records, and its upper bits
and its saturation at 65535 would need a stall of over a thousand cycles for
each bit. A descriptor's clock field drops entries that are too old or too far
ahead of the record. Entries lie ahead only after a backward step of the
matcher time, and never so far that they are dropped, so ``ahead_descriptors``
checks only that they are kept.

The enable of the data queue's SRAM matters at the ports only for what a write
cycle without a word does. Forced on, it writes the write buffer's old word once
more to that word's address. The strobe queue's write-buffer valid bit, stuck
high or inverted while a word arrives, does the same to the strobe SRAM. Since
words arrive every second cycle, every write cycle holds either a new word or a
buffered one, except where the phase between the record time and the matcher
time changes. That happens only in the first cycles after reset, after a deskew
write and when a lane's clock starts again, and each of these starts a
blanking. The extra write goes to the word of a record that the
matcher reads within the queue residency of 40 clocks at most, so inside the
blanking, and the stream writes that word afresh before it is read again. No
input sequence can therefore show it at the ports. In reset every cycle is a
write cycle without a word, so the forced enable also writes the cleared write
buffer to word 0 there, which only a check at the SRAM's pins could see.

In the same way, the matcher's first-stage valid bit and the lane's
presented-record valid bit are low only in the first cycles after reset, and
the queue's even-record register sees an odd record before an even one only
after a jump of the record time, all inside the blanking. Each of these mutants
passes all twelve runs in the lane's mutants checks below.

A disabled lane reports nothing but still takes in every descriptor, since the
matcher's descriptor list and the presented record time run on the free-running
clock. A command that reaches a disabled lane matters only when its burst comes
more than about 48 clocks later, past the blanking of the enable (CL times
``CK_PERIOD`` above about 12,300 fine units), far beyond DDR2 and LPDDR at
400 MT/s. The three ``lane_enable`` runs use such a slow bus. The flush count
now only keeps the lane's clock running until the matcher's outputs are zero,
so a count of 9 instead of 8 after the enable clears cannot show in the runs.

One limit of the specification shows in the runs without being tested as a
fault. An LPDDR read strobe that trails CK by the
2 ns to 6 ns that tDQSCK allows falls outside a descriptor's margin of a quarter
CK, so the runs keep tDQSCK small.

Mutants
-------

The table gives the default draw of each level on the RTL before commit
``eacd7ad``, before and after the runs ``preamble_hold``,
``command_deskew_list`` and ``deskew_restart`` were added. The figures before come from ``signoff run
CONFIG --only mutants``, those after from ``--only
lock,design,bench,coverage,mutants``.

.. list-table:: Mutants caught in the default draws
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Level
     - Before, all modules
     - Before, control logic
     - After, all modules
     - After, control logic
     - Survivors after
   * - Top
     - 29 of 30
     - 19 of 20
     - 30 of 30
     - 20 of 20
     - none
   * - Lane
     - 27 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
     - 7, 111

The added runs catch three of the survivors before.

- Mutant 18 of both draws keeps one entry of the descriptor list, not the
  newest, when the first record of a new command alignment arrives. It
  shows only if that entry holds a READ whose burst at the old alignment
  lies past the blanked range. ``command_deskew_write`` has one such READ,
  always the newest entry, and ``command_deskew_list`` has eight, one in
  every entry.
- Mutant 95 of the top's control draw ends a deskew write's blanking as
  soon as a record from before the range reaches the matcher's output after
  one inside it. In a lane that runs this never happens, since a step of the
  matcher time goes back at most to the first record of the range. When the
  deskew write restarts the clock of a disabled lane, the first output is
  the record left in the stopped pipeline, whose 8-bit time, about 250
  clocks old, can fall inside the range, and the next one lies before it.
  The mutant then reports the last records of the range that the enable's
  blanking does not cover, which ``deskew_restart`` checks.
- Mutant 20 of the lane's draw drops samples 4 and 5 from the prefix that
  finds the last sample of a word that is not mid-level. When samples 6 to
  15 are mid-level, a new run of low samples at samples 4 and 5 after
  mid-level samples is then lost and the run before it stays.
  ``preamble_hold`` has such runs at every sample of a clock.

The lane's two other survivors, 7 (the data SRAM's enable) and 111 (the
matcher's first-stage valid bit), change nothing at the ports, as the
previous section and the last part of this section explain.

An earlier second draw (``--seed 2``) of the top caught 27 of 30 and 17 of
20, and its survivors show what the runs still miss:

- A register without reset whose value shows on ``rec_data_o`` only in cycles
  without ``rec_valid_o``, which the interface leaves open.
- The descriptor list's clock field, which matters only after the matcher
  time steps back. That step is always blanked.
- A wrongly named event 3 in record ``C - 2``, whose sample 0 no window
  reaches.
- Bit 10 of the loss counter, which needs a stall of over 1,000 cycles.
- The crossing counter of the edge finder with five or more crossings in a
  clock at particular splits.
- One control mutant in the preamble's low run, which was not analysed.

The check of the lane draws its mutants in the lane's own modules. Three draws
were run on the runs before and after the cases for the lane's survivors were
added: the exact and the long preambles, the armed start over mid-level
samples, the idle word in a preamble, the train ends at every sample, the
crossing samples on the thresholds, the extent bounds and the alternate lines.
Each figure below comes from
``signoff run signoff/trig_lane.toml --only bench,mutants`` with the draw
shown, except the default draw before the cases, which is from run
``lane_eco``.

.. list-table:: Mutants caught in the lane's own modules
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Draw
     - Before, all modules
     - Before, control logic
     - After, all modules
     - After, control logic
   * - Default
     - 29 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20
   * - ``--seed 2``
     - 22 of 30
     - 16 of 20
     - 30 of 30
     - 18 of 20
   * - ``--seed 3``
     - 24 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20

The default draw's survivors are the data SRAM's enable, the first-stage valid
bit and the even-record register that the previous section describes, and the
last part of this section gives the tests tried for them. The added cases
catch all eight survivors of the second draw in all modules: two positions of
the last sample that is not low before a run, the run count at 32 and more, the
mid-level history across a clock boundary, bit 3 of the lane's
``CK_PERIOD``, the end of the fourth newest descriptor's extent, bit 0 of the
lines of a named event, and sample 6 of data record ``C + 1`` as the earliest
transition. They also catch two of its four survivors in control logic, the
run count's saturation at 63 and an idle word counted into a preamble. An
inverted output of the ``CK_PERIOD`` register also inverts its stored bit at
every later write to the lane's registers, so that mutant shows only while
``CK_PERIOD`` is the last one written, as it is for the extent cases. The two
control survivors that remain are the presented-record valid bit and the flush
count, which the previous section describes.

In the third draw the added cases catch the BL16 extent, a crossing sample on
the low threshold, the train end at sample 12 and a descriptor field of the
list. Its survivors are the strobe queue's write-buffer valid bit, described
above, and the hold bound of slot 0's write window at position 9 (sample 9 of
data record ``C - 2``). That bound lies so early only with a hold limit of -122
fine units or less, a strobe deskew fraction of 9 or more and a crossing
carried from sample 2 of a clock that itself began with a carried crossing, and
no run has such a window.

Survivors of the lane's default draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A better test was sought for each of the three survivors of the lane's default
draw. Mutants are simulated on a flattened netlist of the lane, in which every
internal net loses its name and the RTL's assertions are removed. Only the
lane's ports and the instances of the SRAM macros and clock gates keep their
names and module types. The testbench drives the top, so it sees the top's
ports alone. A check on a ``lane_queue`` or ``lane_matcher`` signal could
attach only in RTL runs and would never catch a mutant.

.. list-table:: Survivors of the lane's default draw
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Test tried
     - Outcome
   * - 7, enable of ``u_data_ram1`` stuck at 1 at the macro's ``A_MEN``
     - No SRAM write while the block is in reset, asserted at the pins of
       every SRAM macro
     - Caught by the check, which the testbench cannot carry. Survives.
   * - 111 (108 on commit 3df6813), ``stage1_active`` of the matcher stuck
       at 1
     - None possible at the ports, macro pins or clock gates
     - Survives
   * - 109 on commit 3df6813, the even-record register of the data queue
       loaded by every record (not drawn on the present RTL)
     - None possible at the ports, macro pins or clock gates
     - Survives

For mutant 7 a check at the SRAM's pins was tried. The design specification
states that no SRAM is written while the block is in reset (Queues section),
and the forced enable breaks that rule in every reset cycle. An SVA checker
bound to the macro type ``RM_IHPSG13_1P_64x64_c2_bm_bist`` asserted that
``A_MEN`` and ``A_WEN`` are never high together from the fourth clock edge of a
reset on, since the synchronizer clears the queue controllers only after the
second. It judged nothing before the first reset, because gate-level runs
start from random states. The bind attached it to all 17 macros in RTL,
gate-level and mutant runs. It held in every run of the design as it is, and
with the enable of ``u_data_ram1`` tied high in a copy of the RTL it failed in
all twelve runs, at the fourth clock edge of the first reset.

The check caught mutant 7, but the ``design`` check of ``signoff`` counts a
``bind`` in the testbench as reaching inside the design (its item
``bench/inside`` fails on it at both levels), so the testbench does not carry
the checker and mutant 7 remains a survivor. The tool also takes a simulation
model of a macro in place of the kit's. A model of the SRAM that carries the
same check was not tried, because it would replace the kit's model in every
gate-level and mutant run of both levels. The runs below are on commit
3df6813. Those marked with the check had the checker added to the testbench
files of both designs.

.. list-table:: Runs for the lane's default draw
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run (``--out``)
     - Check
     - Bench runs passed
     - All modules
     - Control logic
     - Survivors
   * - ``build/signoff/mut.lane.base``
     - no
     - 12 of 12
     - 29 of 30
     - 18 of 20
     - 7, 108, 109
   * - ``build/signoff/mut.lane``
     - yes
     - 12 of 12
     - 30 of 30
     - 18 of 20
     - 108, 109
   * - ``build/signoff/mut.top``
     - yes
     - 12 of 12
     - 30 of 30
     - 20 of 20
     - none

The top's draw caught as many with the check as the first paragraph of this
section gives, and none of its mutants failed on the check. With the check,
gate-level simulation passed 24 of 24 items at each level
(``build/signoff/gates.lane`` and ``build/signoff/gates.top``), each of the
twelve runs on the synthesized and the final netlist of the current layout,
from three random starts and from all ones.

The matcher's first-stage valid bit (mutant 111) follows the presented-record
valid bit, which rises within four lane clocks after reset and then stays high.
It feeds only the report of the output stage, which the blanking of 48 lane
clocks after reset also holds off, so no lane output changes. It reaches no
SRAM pin and no clock gate enable. The lane's ports would show it only if
``dsc_time_i`` kept one odd value through the whole blanking, and the lane
timing contract has it advance by one every clock outside a change of the
largest lateness.

The data queue's even-record register (mutant 109) differs from the design only
when an odd record follows another odd record, after a jump of the record time.
The only points that it changes are the data pins of ``u_data_ram0`` and the
low half of ``u_data_ram1``, in the first word written after the jump. That
word should hold the record before it, which the pins do not carry, so no check
at the macro could know the right value. Its effect on the lane's outputs would
need a jump without blanking, and the top raises ``dsc_blank_i`` with every
deskew write, while a lane's clock restarts only with a blanking.

Ahead entries of the descriptor list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since commit ``eacd7ad`` the lane keeps list entries up to 31 clocks ahead of
the record, which only a backward step of the matcher time produces. The
lane's default draw then left mutant 29, which sticks the ahead term of entry
5's ``counts`` at 0 and so drops an entry that lies ahead while it is the sixth
newest. No run had six descriptors in the command clocks that a step puts ahead
and a burst among them that reaches past the blanked range.
``ahead_descriptors`` has such groups, of one to eight READs, and catches it.
With the same term stuck at 0 in a copy of the RTL, it also fails for each of
the entries 0 to 7 in turn.

.. list-table:: Lane's default draw, ``--only design,bench,coverage,mutants``
   :header-rows: 1
   :widths: 28 18 18 36

   * - Runs
     - All modules
     - Control logic
     - Survivors
   * - Before ``ahead_descriptors``
     - 28 of 30
     - 17 of 20
     - 7, 29, 110, 111
   * - With ``ahead_descriptors``, RTL of ``6cf1e2b`` and of ``17aa02b``
     - 29 of 30
     - 18 of 20
     - 7, 110, 111

Mutants 110 and 111 of this draw are the first-stage valid bit and the
even-record register that the previous paragraphs describe.

Top's draw on the descriptor queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commits ``6cf1e2b`` and ``17aa02b``, ``signoff run
signoff/ephraim_trig.toml --only design,bench,coverage,mutants`` catches 29
of 30 mutants in all modules and 19 of 20 in control logic. Two survive in
the descriptor queue. Mutant 8 drops the reset of the ring's records. The
descriptor time moves one clock a cycle from reset, so every slot is written
in the first 16 cycles. Before that the queue sends no slot's record, since
it sends only clocks at or before the descriptor time, and its skip count
reads slots but takes effect only while the lanes blank, which no deskew
write can start that early. The mutant therefore changes no output, though
the tool did not prove it. Mutant 91 (control)
closes the top's copy of the blanked range when the lanes' matcher time
reaches its end rather than when it passes it, one cycle early. That copy
only allows skipping, and skipping also needs the matcher time at or before
the range's end, so the mutant can only leave out the last cycle's skip,
which no run showed at the ports.

Survivors of the top's default draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's default draw on the present RTL holds 30 mutants in all modules,
besides two that the tool proves equivalent. The twelve entries without
``kept_boundary`` catch 27 of them and all 20 of the control draw.
Three survive. ``kept_boundary`` catches two of them, and the third changes
nothing at the ports. An earlier draw on the first form of the descriptor
queue left survivors of its own, which ``kept_records`` catches.

.. list-table:: Survivors of the top's default draw
   :header-rows: 1
   :widths: 34 22 44

   * - Mutant
     - Run that catches it
     - Effect
   * - 24, the sign bit of a ``STROBE_DESKEW`` write to lane 1 stuck at 1
       in the top's lateness of that stream
     - ``kept_boundary``, 225 errors
     - The largest lateness leaves out lane 1's strobe
   * - 25, bit 2 of the partial sum of position 19 stuck at 1 where the
       level-3 sum of position 27 adds it
     - ``kept_boundary``, 34 errors
     - A record that the lanes still need is passed
   * - 31, ``ring_record`` without reset
     - None
     - No slot is sent before it is written

The tool places mutant 24 at the clamp of a stream's lateness to 13 clocks,
but the input it forces is the sign bit of the written value, which selects a
lateness of 0. The top then gives lane 1's strobe a lateness of 0 whatever is
written. This shows only where that stream alone sets the largest lateness,
which no other run has. In ``kept_boundary`` the matcher time then runs 13
clocks early, and every trigger leaves 22 clocks after its strobe word
instead of 35. The clamp itself cannot show at the ports. A written clock part
of 14 or 15 is clamped to 3520 in the lane, and the top's thermometer code of
the largest lateness ends at 13, so a stream lateness above 13 would still
give 13.

The partial sums of the displacement count add distances 1, 2 and 4, so the
partial sum of position 19 counts the descriptors of positions 12 to 19. It
is operand B only of the level-3 sum of position 27, which with the level-4
sum gives the flag of the record at position 28. With mutant 25 that flag is
set whenever positions 0 to 27 hold four to seven counted descriptors and
positions 12 to 19 at most three. The oldest record kept moves only when the
true boundary lies at position 28 itself, where the record is followed by six
or seven descriptors and makes the eighth. The top then keeps the record of
position 27 and passes the one at 28, although its descriptor is still among
the eight newest at the range's end. Where the true boundary lies further
back, the mutant's flag and the true one both start a run of displaced
records, and the OR of their positions names an older record, which only
keeps more. At a ``COMMAND_DESKEW`` of -220 samples and a lateness of 13 the
decoder runs 34 clocks ahead of the matcher time, so the record at position
28 falls due six clocks later and the sending point has not yet reached it.
In ``kept_records`` the clocks that a packet voids put four of the seven newer
commands at positions 12 to 19 whenever the oldest lies at position 28, where
bit 2 of the partial sum is already set. ``kept_boundary`` places at most
three there.

Mutant 31 drops the reset of the ring's records. A slot is sent only for a
record at or before the descriptor time whose tag, which is reset, matches
the slot's. The ring writes the slot of each record in the cycle in which the
descriptor time reaches it, and that time moves one clock a cycle from reset,
so every slot is written within the first 16 cycles and before it can be
sent. The displacement count takes its counts from the decoder's records and
reads no slot, so no output changes.
