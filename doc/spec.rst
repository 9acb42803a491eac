ephraim-trig design specification
=================================

ephraim-trig is the memory-bus timing trigger of the oscilloscope's trigger
ASIC. It watches a 32-bit DDR2 or LPDDR bus through the acquisition front end
and raises a trigger when a data line changes inside the setup or hold window
of its byte lane's strobe. Every clock it takes sixteen samples of each
channel, finds the strobe edges to 1/16 sample, lines the strobe up with the
data across the probe deskew, and checks every data transition against a
window about each strobe edge. The ports and registers are given in
*Interface of ephraim-trig*, and the floorplan, the power grid and the top's
clock tree in *ephraim-trig floorplan*.

Numbers that set the design
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Quantity
     - Value
     - Reason
   * - Clock ``clk``, mode ``func``
     - 137.5 MHz, 7.27 ns
     - 16 samples at 2.2 GS/s
   * - Clock ``clk``, mode ``shift``
     - 25 MHz, 40 ns
     - scan shift
   * - Sample
     - 454.5 ps
     - 2.2 GS/s
   * - Fine unit
     - 28.4 ps, 256 to a clock
     - 1/16 sample
   * - Fine time
     - 32 bits, coarse clock count in ``[31:8]``
     - wraps after 122 ms
   * - Probe deskew
     - -100 ns to +100 ns
     - 3520 fine units, 220 samples, 13.75 clocks
   * - Window-check engines ``ENGINES``
     - 3, buildable 2 or 3
     - DDR2-400 has 2.9 strobe edges a clock
   * - Strobe edges per clock
     - ``ENGINES``, one more carried
     - DDR2-400 write strobe at 35% duty
   * - READ or WRITE commands per clock
     - 2
     - LPDDR at tCCD of one CK (5 ns)
   * - Largest lateness ``L``
     - 0 to 13 clocks
     - whole-clock part of the largest deskew
   * - Sample in to trigger out
     - 22 + ``L`` clocks
     - 22 at zero deskew
   * - Queue residency
     - 40 clocks at most
     - two streams at opposite ends of the deskew range, 27 clocks, plus the
       pipeline
   * - Queue depth
     - 128 clock records
     - 64 words of two records

Time and deskew
---------------

The pin registers count clocks from reset. The first word accepted after reset
has coarse time 0. It is the word presented in the second cycle after the
first cycle in which ``rst_n`` is high, since the synchronizer takes two clocks.
The coarse time counts every clock, whether the word is valid or not.

Each stream has a deskew ``d``, the delay of its probe path. A positive value
means that the stream is seen late, and the design moves it earlier. The
strobe of each lane has a deskew in fine units. The data group of each lane and
the command group have deskews in samples.

For a stream whose deskew is ``D`` samples (for a strobe, ``D`` is its fine
deskew divided by 16 and rounded down), let ``dc = floor(D/16)`` and
``dm = D mod 16``. Corrected clock ``C`` of the stream consists of samples
``dm`` to 15 of the word of time ``C + dc``, followed by samples 0 to
``dm - 1`` of the word of time ``C + dc + 1``. It is formed when the second
word arrives. A corrected word is valid when both source words are valid (only
the first when ``dm`` is 0). The strobe's remaining fraction, its fine deskew
modulo 16, is subtracted from every edge time in the matcher.

The largest lateness is ``L = max(0, dc)`` over all nine streams (four strobes,
four data groups, the command group). The common matcher time is
``M = T - 11 - L``, where ``T`` is the time of the samples arriving at the
lanes in the same cycle. A stream with a smaller ``dc`` waits longer in its
queue.

Strobe path
-----------

Edge finder
~~~~~~~~~~~

The edge finder keeps a hysteresis level across words. For sample ``j`` of a
valid corrected word with value ``s(j)``, the level ``v(j)`` is 1 if
``s(j) >= high``, 0 if ``s(j) <= low``, and ``v(j-1)`` otherwise. ``v(-1)`` and
``s(-1)`` are the level and last sample of the previous valid word, both 0 after
reset. A crossing lies at sample ``j`` when ``v(j)`` differs from ``v(j-1)``. It
is rising when ``v(j)`` is 1. An invalid word has no crossings and leaves the
level and last sample as they were.

Interpolator
~~~~~~~~~~~~

The interpolation level is ``mid = (high + low + 1) >> 1``. For a rising
crossing let ``a = s(j) - mid`` and ``b = s(j) - s(j-1)``. For a falling
crossing let ``a = mid - s(j)`` and ``b = s(j-1) - s(j)``. The fraction is
``f = floor(16*a/b)`` when ``0 <= a < b``, 0 when ``a < 0``, and 15 otherwise.
The edge lies ``f`` fine units before sample ``j``, at ``16*j - f`` from the
start of the clock. It is stored as ``{j, f}`` in 8 bits. Each engine has its
own interpolator, a four-stage restoring divider. A record's crossings and its
``mid`` come from one value of ``THRESHOLD``.

Engines and the carry
~~~~~~~~~~~~~~~~~~~~~

A strobe record holds ``ENGINES`` edge slots. A crossing carried from the
previous clock takes slot 0, also when the word of this clock is invalid, and
keeps its own ``{j, f}``, relative to the previous clock. The word's own
crossings follow in time order.

If the carried edge and the own crossings together exceed the slots, the first
own crossing that has no slot is carried to the next clock. There engine 0
interpolates it from the two samples that were kept for it, with the
interpolation level of the clock in which it was found. If any further
crossing is left over, the record is marked unresolved. With three engines
that never happens on a compliant bus, since seven crossings span more than
two clocks. For the rule that each strobe record is checked with one value of
a register, a carried crossing counts with the clock in which it was found.

Preamble
~~~~~~~~

A train of bursts begins at a rising crossing that follows at least
``PREAMBLE`` consecutive samples at or below the low threshold, while no train
is active. The run of low samples carries across words. A sample between the
thresholds holds the run as it is, and a low sample after such a sample starts
a new run at one. The run is compared with ``PREAMBLE`` at the crossing, and
all crossings of one word are judged against one value of it.

A train ends at the fourth consecutive sample strictly between the thresholds,
where the strobe is tri-stated. The end of a train leaves the run of low
samples as it is. Invalid words change nothing.

Each recorded edge carries a bit that says whether the train is active at its
sample, and the starting edge is in the train. Seamless bursts have no
preamble between them and stay in one train, which the matcher splits among
descriptors by time.

Strobe record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``, ``[15:8]``, ``[23:16]``
     - Edge slots 0 to 2, each ``{sample[3:0], fraction[3:0]}``
   * - ``[25:24]``
     - Edges recorded
   * - ``[26]``
     - Level at the start of the clock
   * - ``[27]``
     - Slot 0 was carried from the previous clock
   * - ``[28]``
     - Unresolved
   * - ``[31:29]``
     - In-train bit of slots 0 to 2

Data path
---------

The data encoder compares the word ``w(j)`` of the nine lines at each sample
(DQ0 to DQ7 in bits 0 to 7, DM in bit 8) with the word of the sample before it.
``w(-1)`` is the word of the last sample of the previous valid corrected word,
0 after reset.

.. list-table:: Data record (96 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - DQ change mask, bit ``j`` set when ``w(j)[7:0]`` differs from
       ``w(j-1)[7:0]``
   * - ``[31:16]``
     - DM change mask, the same for bit 8
   * - ``[40:32]``
     - Word at the start of the clock, ``w(-1)``
   * - ``[53:41]``, ``[66:54]``, ``[79:67]``, ``[92:80]``
     - Named events 0 to 3, each ``{word[8:0], sample[3:0]}`` for the first
       four samples with any change
   * - ``[95:93]``
     - Samples with a change, 0 to 4, or 5 for more than four

Unused event fields are zero. An invalid word gives a record of zeros with
``w(-1)`` in its start field, and ``w(-1)`` is kept. DM is a mask only for
writes. The matcher ignores the DM mask in read bursts, so the controller may
move DM freely during reads.

Command path
------------

The command decoder looks for CK rising edges in the corrected command word,
where sample ``j`` has CK high and sample ``j - 1`` had it low. For sample 0,
sample ``j - 1`` is the last sample of the previous valid corrected command
word, with CK low after reset. At each such sample it decodes the
command lines of that sample. A READ has CKE high, RAS_n high, CAS_n low and
WE_n high, and a WRITE the same with WE_n low. The chip select is CS0 when
CS0_n is low and CS0 is enabled, otherwise CS1 when CS1_n is low and CS1 is
enabled. Anything else is no command.

A READ or WRITE makes a 16-bit descriptor. The burst starts
``(CL * CK_PERIOD + 8) >> 4`` samples after the command's sample for a read, and
``(WL * CK_PERIOD + 8) >> 4`` for a write, counted from the start of the
command's clock and limited to 1023.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - ``[0]``
     - Valid
   * - ``[1]``
     - Write
   * - ``[2]``
     - Chip select 1
   * - ``[4:3]``
     - Burst length code from ``BURST``
   * - ``[15:5]``
     - Start, samples from the start of the command's clock

A descriptor record holds the clock's first descriptor in ``[15:0]`` and its
second in ``[31:16]``. Further commands of the clock are dropped, and the
count of dropped commands in the top status record grows by one for each clock
that loses any. Up to 550 MT/s at most three CK edges fall in one clock, so a
clock never loses more than one command.

Queues
------

Each queue is dense and indexed by corrected time. Record ``C`` lies in word
``C[6:1]``, the even record in the low half. Each word is written once, when
its odd record is complete, whether its records are valid or not.

.. list-table::
   :header-rows: 1

   * - Queue
     - Record
     - SRAM
   * - Strobe, in each lane
     - Strobe record, 32 bits
     - ``u_strobe_ram``
   * - Data, in each lane
     - Data record, 96 bits
     - ``u_data_ram0`` to ``u_data_ram2``, bits 0 to 63, 64 to 127 and 128 to
       191 of the 192-bit word
   * - Descriptor, in the top
     - Descriptor record, 32 bits
     - ``u_desc_ram``

Reads and writes each take one word every second clock. A one-word write
buffer delays a write by one clock when it meets a read, and in steady traffic
the buffer is empty again before the next word. Only after a deskew change can
a new word meet a full buffer. The new word is then written and the buffered
one is dropped, which the blanking interval covers.

No SRAM is written while the block is in reset. The lane clock runs in reset so
that the queue registers clear, and from the first clock edge after the
synchronized reset is asserted the lane queues hold their SRAM enables low. The
descriptor queue may read in reset but never writes.

Matcher
-------

The matcher runs at the common matcher time and never stalls. For strobe record
``C`` it uses the data records ``C - 2`` to ``C + 1`` and the eight most recent
descriptors of command clocks up to ``C``. All times below are fine units
from the start of clock ``C``.

1. Edge ``k`` (``k`` below the recorded count, in-train bit set) lies at
   ``e = 16*sample - fraction - (strobe deskew mod 16)``, less 256 for a carried
   slot 0.
2. Descriptor ``n`` with command clock ``Cn`` starts at
   ``S = 256*(Cn - C) + 16*start``. Its burst lasts ``D = CK_PERIOD << code``
   and owns the edges in ``[S - Q, S + D - Q)``, where ``Q = CK_PERIOD >> 2``.
   An edge belongs to the oldest descriptor that owns it. An edge that no
   descriptor owns is not checked.
3. A checked edge uses the window of its burst's direction, from
   ``e - setup`` to ``e + hold``, both open. A data transition at sample ``j``
   of record ``C'`` lies at ``x = 256*(C' - C) + 16*j - 8``. It is seen when its
   DQ mask bit is set, or its DM bit in a write. It violates when it lies
   strictly inside the window.
4. Of all violating pairs the one with the smallest ``x`` is reported, and of
   those the one with the lowest edge slot. Its lines are known when ``x`` falls
   on a named event. They are the event's word XOR the word before it (the
   previous event's, or the start word), without DM in a read.

A clock marked unresolved is reported as such. The lane reports nothing while
it is disabled or blanking. Blanking lasts 48 clocks after reset and after the
lane is enabled, because the queues then hold words from another alignment.

Deskew changes
~~~~~~~~~~~~~~

A deskew write reaches its register 4 clocks after the packet like any other,
but the new value is put in use only 20 clocks after the packet, when the top
raises ``dsc_blank_i``. By then the matcher has begun every record up to
``P + 4 - L_old``, where ``P`` is the packet's time, and those records keep the
old values whatever the lateness is. Every deskew value written by then is put
in use together, in the lanes and in the command decoder. Each lane stream
forms its records with the old deskew up to record ``P + 17 - dc_old`` and
with the new one from record ``P + 18 - dc_new``. The command decoder shifts
the words in the pin registers, which hold the word of time ``P + 20`` in the
first cycle with the new deskew, so the command group forms its records with
the old deskew up to record ``P + 18 - dc_old`` and with the new one from
record ``P + 19 - dc_new``. Every edge finder, data encoder and the command
decoder keep their state across the change.

The top takes the new largest lateness ``L_new`` at the same time, and the
matcher time follows it 13 clocks later, 33 clocks after the packet. The
step repeats or skips records, and in the 12 clocks before it a stream may be
later than the matcher time. Each lane therefore blanks by record time, from
record ``P + 5 - L_old``, the first that the matcher takes after the deskew is
in use, to record ``P + 33``, the last whose queue words a deskew of -14
clocks can leave unwritten. A step of the matcher time by an even amount
gives two queue reads in a row, which drops one buffered word of each queue,
so it extends the range to ``P + 42``. The outputs that leave in the cycle of
the step and in the three after it belong to blanked records.

A change of ``COMMAND_DESKEW`` marks the first descriptor record of the new
alignment, record ``P + 19 - dc_new``. A command in the word of time ``P + 19``
is therefore decoded with the old deskew and dropped with the old alignment.
When the marked record reaches a lane's descriptor list, every older descriptor is
dropped, so no burst decoded with the old command deskew owns an edge of a
record after the blanking, however long its latency.

The descriptor queue does not follow the step. It reads the records in
order at the descriptor time, which runs ``L - Lc + 1`` clocks ahead of the
matcher time, where ``Lc`` is ``max(0, dc)`` of the command group in use. The
descriptor time therefore moves only with the command deskew, and every
record is read once. The records wait in a ring of 16 in the top until the
matcher time reaches their clock. Each cycle the top sends the lanes the next
two descriptors that are due, each with its start counted from the clock in
which it arrives, so a descriptor sent late has a negative start.

While the lanes blank, the top passes every record that eight newer
descriptors up to the range's end follow, since the list would drop it before
the first record reported. It counts the descriptors of the last 36 records
that the command decoder has formed, and the decoder runs at least six clocks
ahead of the descriptor time. The first record of a new command alignment
counts as eight, since its mark drops every older entry. The count takes
four cycles, so the records sent in a cycle are among the eight newest of
those formed up to one clock after the one that is read in that cycle.

After a forward step the top is behind by the skipped clocks, and it catches
up before the first record after the range, ``R + 1``, for all traffic the
block is rated for. The worst case has ``L = Lc`` after the step, where a
record is due in the cycle it is read. From the cycle in which the lanes'
matcher time for the descriptors sent steps to ``R - 13 - L`` to the one in
which it reaches ``R + 1``, the top has ``15 + L`` cycles with two places
each. In that time it sends at most the nine descriptors that were still
needed at the step (the eight newest of the records formed up to one clock
after it, and the other descriptor of the oldest of their records) and the
descriptors of the ``13 + L`` clocks after those, up to ``R + 1``. A CK of
176 fine units has at most ``floor(256 * n / 176) + 1`` rising edges in
``n`` clocks, and each clock holds at most two descriptors, so no more of them
fall due in the last cycles than the two places a cycle can send.

.. list-table:: Catch-up after a forward step, CK at 176 fine units
   :header-rows: 1

   * - ``L`` after the step
     - Places
     - Descriptors at most
     - Spare places
   * - 0
     - 30
     - 9 + 19 = 28
     - 2
   * - 6
     - 42
     - 9 + 28 = 37
     - 5
   * - 13
     - 56
     - 9 + 38 = 47
     - 9

A mark can take one place, since a marked second record does not share a
cycle with the first. An odd step ends the range at ``P + 42`` and gives nine
more cycles. Where ``L`` exceeds ``Lc`` after the step, the records arrive
earlier than they fall due, and where several writes follow each other the
count starts again at the last step, whose range ends last. The new
alignment's first record is formed 23 clocks after the packet, before the
step, so the three cycles in which a new alignment voids the count come
before the catch-up.

Top
---

The combiner takes the lanes' results for clock ``C`` in one cycle. Among the
lanes with a violation it picks the smallest time ``256*C + x``, the lowest lane
on a tie. When ``CONTROL[0]`` is set, ``trig_o`` is high for one clock,
``22 + L`` clocks after the cycle in which the word of time ``C`` was presented,
with ``trig_time_o = 256*C + x``.

With ``CONTROL[1]`` set, each lane's record enters its staging buffer. A round
robin over the four lanes and the top's own records (blanking and status) moves
one record a clock into an eight-entry link buffer. The link sends one record a
clock while it holds a credit.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Clocks
   * - Pin registers and transport to the lanes
     - 2
   * - Lane input to the matcher time ``M = T - 11``. The input register,
       deskew shift, edge finder, interpolator, record and queue write take 9
       or 10 clocks, and the rest is margin.
     - 11
   * - Queue read and read-data register
     - 3
   * - Matcher, including data after the hold window, and lane output register
     - 3
   * - Transport to the combiner, combiner, trigger register
     - 3
   * - Wait before the read for the largest lateness
     - ``L``

The stages add up to 22 + ``L`` clocks, so the trigger leaves 22 clocks after
its strobe word at zero deskew.

Sizes and margins
-----------------

The main sizes follow from the bus and the deskew range.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Item
     - Size
     - Derivation
   * - Strobe record
     - 32 bits
     - Three edges of 8 bits, a 2-bit count, and 6 flags. Four engines would
       need 38 bits, which is why ``ENGINES`` is 2 or 3.
   * - Data record
     - 96 bits
     - Two 16-bit masks, a 9-bit start word, four events of 13 bits and a
       3-bit count: 16 + 16 + 9 + 52 + 3.
   * - Queue depth
     - 128 records
     - The longest residency is 13 + 14 clocks of deskew plus about 13 of
       pipeline, 40 in all, so a third of the ring is used.
   * - Descriptor list in the matcher
     - 8
     - At DDR2-400 with CL = 5 a read starts 25 ns, 3.4 clocks, after its
       command. With a command every 2 CK at BL4, three bursts wait and one
       runs. LPDDR BL2 with a command on every CK edge needs eight.
   * - Data history in the matcher
     - 4 records
     - Edge times lie in -286 to 240 fine units of their clock and windows
       reach 127 units either side, so transitions from two clocks before to
       one clock after are needed.
   * - Descriptor ring in the top
     - 16 records
     - A record waits ``L - Lc + 1`` clocks at most, 14. The ring is indexed
       by the low four bits of the clock.
   * - Blanking after reset and enable
     - 48 clocks
     - It covers the queue residency after a change of alignment (40
       clocks) and the matcher's pipeline.
   * - Blanking after a deskew write
     - 29 + ``L_old`` records, or 38 + ``L_old``
     - Records from the first that the matcher takes after the apply to the
       last that a deskew of -14 clocks, or an even step of the matcher time,
       can leave unwritten, as in the section on deskew changes.
   * - Staging buffer
     - 4 records a lane
     - A lane produces at most one record a clock, and the round robin
       serves each of five sources at least every fifth clock, so four
       entries ride out the round robin. Longer bursts of violations are
       lost with a count.
   * - Credit counter
     - 7 bits
     - It holds 64, the largest allowed controller.

Credit link
-----------

The round trip is counted from a record leaving to its credit being usable.

.. list-table::
   :header-rows: 1

   * - Term
     - Clocks
   * - ``rec_valid_o`` register to the controller's input register
     - 1
   * - Controller frees a slot and registers the credit
     - 1 at least
   * - ``rec_credit_i`` input register
     - 1
   * - Counter update to the next send
     - 1
   * - Our output register
     - 1
   * - Round trip
     - 5 plus the controller's drain time

At one record a clock the controller needs at least one slot for each clock of
the round trip. It must have at least 8 slots and at most 64. The link is lossy
by design, because the matchers never stall. A full staging buffer drops whole
records and counts them.

Clocks and test
---------------

There is one clock domain. Scan is full scan, with scan flops inserted by the
flow and chains stitched by location, four in each lane and four in the top.
``scan_en`` selects shift. Clock gates are the wrapped ``sg13g2_slgcp_1``, with
its scan enable on ``scan_en``. They gate the matcher and queue logic of a
disabled lane, the register file, and the link's buffers. The matcher's
descriptor delay and descriptor list stay on the free-running clock, so that a
disabled lane still takes in every command and owns the bursts that come after
it is enabled again.

Reset
-----

``rst_n`` is asserted and released through ``trig_reset_sync``, two flops with
no reset of their own, so every register clears just after a clock edge and no
record at the link is torn. ``rst_n`` must be low for at least three rising
edges of ``clk``. ``test_mode`` bypasses the synchronizer.

The output registers of ``trig_o``, ``trig_time_o``, ``rec_valid_o``,
``rec_data_o`` and ``rec_link_o`` have no asynchronous clear. They clear
synchronously at the first rising edge of ``clk`` at which the synchronized
reset is low, the third of the minimum reset, so that their clear is an
ordinary timed path to the ports. A record or trigger presented in the cycle
before is held whole until that edge. Every other register clears just after
the edge before.

The SRAMs are not cleared. Blanking covers their old contents. The link stays
down for at least 8 clocks after reset, longer than any credit in flight.

Limits of the design
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Limit
     - Behaviour
     - How it is reported
   * - More than ``ENGINES`` crossings in a clock
     - One is carried to the next clock with its own time.
     - Nothing, the edge is checked normally
   * - A carry that can't be taken
     - Further crossings of the clock are dropped.
     - Unresolved record, or the unresolved flag in a violation record
   * - More than four changed samples in a clock
     - The masks stay exact, and only the first four changes are named.
     - Lines incomplete in the violation record
   * - A third READ or WRITE in one clock
     - Dropped
     - Count in the top status record
   * - Deskew changed
     - The lanes blank the records that the change can affect.
     - Blanking record
   * - Lane enable changed
     - The lane blanks for 48 clocks.
     - Nothing
   * - Violations faster than the link
     - Whole records are dropped per lane.
     - Loss record with count and first lost time
   * - More than four blanking records waiting behind the link buffer
     - That blanking record and every later one are dropped until their loss
       record is sent.
     - Loss record with bit 16 set, count and first lost packet time
   * - Bad configuration packet
     - Ignored
     - Count in the top status record
   * - ``ENGINES``
     - The block builds with 2 or 3. The shipped block has 3, because 2
       engines lose an edge in the second clock of an ordinary DDR2-400 burst.
     - Not applicable

RTL freeze
----------

The RTL of both levels stands at commit ``e3d7bdf``. From here on an RTL change
needs a reason from a sign-off report, a review finding or a failing bench
case, named in its commit message, and it starts every level whose files it
changes again from synthesis.

