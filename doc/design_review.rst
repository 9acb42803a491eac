Design review
=============

The plan was reviewed twice by readers who had only the requirements and the
plan, and who worked concrete cases through it. This table keeps each fault
they could show, the fix that the specification now carries, and the bench run
or flow run that covers it. Bench cases are named as in the test plan, and
all of them pass on the current RTL.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 35 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - DDR2-400 read lines switch over 0.8 ns, so one boundary touches three
       samples and three boundaries give nine change events against six slots.
       The overflow flag fires on a compliant bus.
     - serious
     - The data record holds change masks per sample, which make the check
       exact, plus the start word and four named events. More changes only
       leave the line list incomplete.
     - ``windows``: full read and write spread with no violation, a glitch
       in a window, a clock with more than four changes
   * - R2
     - A write strobe at its 35% minimum high time puts four crossings in one
       clock, and three engines keep three.
     - serious
     - The fourth crossing is carried to the next clock with its own time. A
       carry that can't be taken marks the clock unresolved.
     - ``strobe``: phase sweep at 35/65 duty, a glitch forcing unresolved
   * - R3
     - LPDDR at tCCD of one CK has two READ commands in one clock, and the
       descriptor record held one.
     - blocking
     - Two 16-bit descriptors per clock record. A third is dropped and
       counted.
     - ``lpddr``: BL2 reads on every CK edge, mixed reads and writes, three
       commands in one clock
   * - R4
     - A matcher that waits for the later stream reports lanes at different
       latencies, and a backlog after a deskew change never drains.
     - serious
     - Dense time-indexed queues read at one common matcher time. The trigger
       leaves at 22 + ``L`` clocks. A deskew write blanks the lanes.
     - ``deskew``: -100 ns and +100 ns on different streams, a change in
       mid-traffic. ``workload``: latency figure
   * - R5
     - No reset value of the credit counter works after a reset of this block
       alone.
     - serious
     - The counter restarts at zero with the link down, and the controller
       credits its free slots after ``rec_link_o`` rises.
     - ``link``: reset with the controller full and stalled, credits in
       flight, conservation asserted every cycle
   * - R6
     - Asynchronous reset assertion can tear a record at the controller.
     - serious
     - Reset is asserted and released through the synchronizer.
     - ``reset``: reset at several phases of a record transfer. Four-state
       reset simulation on the final netlists (``make check-reset
       CHECK_STAGE=6_final``)
   * - R7
     - No partition signal can cross an SRAM vertically.
     - serious
     - Each macro faces one logic band. The plan's side channels gave way to
       one SRAM lying flat along the south edge and three standing upright on
       it, so that no net has to cross a macro.
     - Lane placement and global route: no overflow and no route over a macro
       (run ``lane_flat_data_ram0``), after full-width macro rows had
       overflowed by 3,556 (run ``lane_setup_repair``)
   * - R8
     - Seamless bursts have no preamble between them.
     - minor
     - A preamble qualifies a train, and the matcher splits the train among
       descriptors by time.
     - ``strobe``: seamless reads, seamless writes, read then write

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 35 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset of the controller alone can double the credit count or hang
       the link, because no pin tells this block of it.
     - serious
     - ``rec_ready_i`` is low through the controller's reset for at least 8
       clocks. The link goes down, the counter clears, and the controller
       credits its free slots after ``rec_link_o`` rises again.
     - ``link``: controller reset alone
   * - S2
     - Violations can outrun the link, and no loss behaviour was defined.
     - serious
     - The link is lossy. A full staging buffer drops whole records per lane
       until a loss record with the count and the first lost time has been
       sent.
     - ``loss``: violations in all lanes with a stalled controller
   * - S3
     - DM changes during a read raise false violations, because the change
       mask merged DM with DQ.
     - serious
     - Separate DQ and DM masks. DM is ignored in reads.
     - ``windows``: DM toggling during reads
   * - S4
     - The cell-count rule could select two engines, which can't keep up with
       DDR2-400.
     - serious
     - ``ENGINES`` is 3 in the shipped block. The cell figure is reported, not
       reached by changing the engine count.
     - the run record Cell counts at synthesis
   * - S5
     - The credit link had no round trip, minimum buffer or maximum credit
       count.
     - serious
     - The specification counts the round trip term by term. The controller
       has 8 to 64 slots, and the counter holds 64.
     - ``link``: full rate with the minimum 8-slot controller

Own findings
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 35 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - After reset or a deskew change the queues hold words of another
       alignment, which the matcher would read as records.
     - serious
     - The lanes blank for 48 clocks after reset. After a deskew write they
       blank the strobe records that the write can affect, counted in
       records (finding W4).
     - ``reset``, ``deskew``, ``deskew_write``
   * - D2
     - A status request in mid-traffic has no defined boundary, so the
       counters can't be checked.
     - minor
     - The counters include every record up to ``T - 17 - L``.
     - ``workload``, ``config``
   * - D3
     - SRAM read data arrive 5.2 to 5.4 ns after the clock at the slow
       corner, leaving no room for logic.
     - serious
     - Read data go straight into registers. Reads are issued from the
       registered matcher time.
     - Lane placement timing (run ``lane_flat_data_ram0``) and the lane's
       sign-off timing (run ``lane_budget_v2``)
   * - D4
     - A write with WL of one CK (LPDDR) can start in its command's own clock,
       and the matcher used descriptors of earlier clocks only, so those first
       edges were never checked.
     - serious
     - The matcher uses descriptors of command clocks up to the record's own.
     - ``lpddr``: violations planted on first edges in the command's clock

Register writes in traffic
--------------------------

These faults were shown with directed cases that check every strobe record
around a register write against the interface's rule that each record is
checked with one value. The earlier bench expectations ignored the records
near each packet, so none of them showed there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 35 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A run of two low samples before a PREAMBLE write to 3 starts a train
       at a rising crossing 150 clocks later, since the start was armed with
       the old value.
     - serious
     - The run is held and compared with PREAMBLE at the crossing.
     - ``preamble_write``
   * - W2
     - Deskew writes while the link is down lose every blanking record after
       the twelfth without a trace.
     - minor
     - Lost blanking records are counted in a loss record with bit 16 set.
     - ``blanking_loss``
   * - W3
     - A BURST write that changes both fields gives a CS0 READ the new burst
       length under the old chip-select enable.
     - serious
     - The length code is taken with the enables at the decode stage.
     - ``burst_write``
   * - W4
     - A deskew write blanked 6 + L records that it could not affect, before
       the packet's time minus 8.
     - serious
     - Deskew values are put in use 20 clocks after the packet, and the lanes
       blank the affected records, counted in records, including those that
       a change of L repeats or skips.
     - ``deskew_write``
   * - W5
     - A THRESHOLD write gives one record the crossings of the old value and
       the interpolation level of the new.
     - serious
     - The level is computed beside the comparison and kept with the word and
       with a carried crossing.
     - ``threshold_write``
   * - W6
     - After a COMMAND_DESKEW write, a burst decoded with the old alignment is
       checked 40 clocks later.
     - serious
     - The first descriptor of the new alignment is marked, and the lanes drop
       older descriptors when it arrives.
     - ``command_deskew_write``
   * - W7
     - The asynchronous clear of the link and trigger output registers reaches
       the ports on a path that no timing check covers.
     - serious
     - Those registers clear synchronously, so the path is timed as any other.
     - Sign-off timing of each level, and flat timing's report of the clear
       path (run ``register_writes``)

Deskew writes in traffic
------------------------

These faults were shown with directed cases around deskew writes in
traffic, at the block's ports and at a lane's own ports.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 35 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Deskew writes whose applies keep one blanked range open past 127
       records leave it open for good, and the lane then blanks 134 of
       every 256 records until reset.
     - serious
     - Each record takes its blanking flag when it enters stage 1, and the
       range closes when the entering record lies beyond its end, so only
       the end is compared.
     - ``blanking_chain``, and the lane testbench's ``long_range``
   * - D2
     - A deskew write that changes L loses the descriptors of the command
       clocks that the matcher time's step skips, and of a few next to it,
       so their bursts go unchecked after the blanked range.
     - serious
     - The descriptor queue reads the records at a time that moves only
       with the command deskew and sends each due descriptor once, two a
       cycle, with its start counted from the clock it arrives in.
     - ``deskew_descriptors``
   * - D3
     - A ``dsc_blank_i`` pulse while a disabled lane's clock is stopped
       raises ``vio_blank_o`` for the stale record in the lane's stages.
     - minor
     - As for D1, the flag is taken when a record enters stage 1.
     - The lane testbench's ``stopped_clock``
   * - D4
     - At a CK of 176 fine units with a command at every CK edge, a fall of L
       from 12 to 0 leaves the descriptor queue behind at the range's end,
       since it could only leave out a descriptor once eight newer ones had
       been read. Record ``P + 34``, and in some phases ``P + 35``, is
       matched without the bursts that own its edges.
     - serious
     - The queue counts the descriptors of the records that the command
       decoder has formed, six clocks ahead of the read, and moves its
       sending point past every record that eight of them follow. The
       specification's Deskew changes gives the bound on the catch-up.
     - ``catch_up``, and the random sweep ``make descriptor-sweep``
