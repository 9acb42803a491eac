Interface of ephraim-trig
=========================

The top ``ephraim_trig`` takes sample words and configuration packets from the
acquisition front end, raises a one-clock trigger with a fine timestamp, and
sends violation and status records to the acquisition memory controller over a
credit link. Everything that can be seen at the ports of the top and of the
lane partition ``trig_lane`` is specified here, including the outcome wherever
two requests meet on one register or resource.

Times are counted in clocks of ``clk`` (7.27 ns), in samples (1/16 clock,
454.5 ps) and in fine units (1/16 sample, 28.4 ps). One clock is exactly 256
fine units.

Top level ``ephraim_trig``
--------------------------

Every pin lies on the north edge. From west to east they come in the front
end's order: ``fe_ana_i`` channels 0 to 3, ``fe_dig_i`` channels 0 to 47, and
then the outputs. Within a channel the bits run from sample 0 to sample 15, and
within an analog sample from bit 0 to bit 7. The control inputs are placed
where the floorplan needs them.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 137.5 MHz in mode ``func`` and 25 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted and released through the reset synchronizer
   * - ``fe_ana_i``
     - in
     - 512
     - Analog channels 0 to 3, the strobes of byte lanes 0 to 3. Sample ``j`` of
       channel ``c`` is ``fe_ana_i[128*c + 8*j +: 8]``, unsigned.
   * - ``fe_dig_i``
     - in
     - 768
     - Digital channels 0 to 47. Sample ``j`` of channel ``c`` is
       ``fe_dig_i[16*c + j]``.
   * - ``fe_valid_i``
     - in
     - 1
     - The word carries valid samples
   * - ``fe_cfg_i``
     - in
     - 1
     - The word is an idle word that carries a configuration packet. It is read
       only while ``fe_valid_i`` is low.
   * - ``trig_o``
     - out
     - 1
     - One-clock trigger pulse
   * - ``trig_time_o``
     - out
     - 32
     - Fine time of the violation that caused the last trigger. It changes
       only in the cycle in which ``trig_o`` is high, and clears to 0 with
       ``trig_o`` in reset.
   * - ``rec_valid_o``
     - out
     - 1
     - A record is on ``rec_data_o``. It uses one credit.
   * - ``rec_data_o``
     - out
     - 64
     - Violation and status record
   * - ``rec_link_o``
     - out
     - 1
     - The link is up. Low in reset, from the third rising edge of ``clk``
       with ``rst_n`` low, and while ``rec_ready_i`` has not been high for 8
       clocks.
   * - ``rec_credit_i``
     - in
     - 1
     - Credit return, one credit for each cycle in which it is high
   * - ``rec_ready_i``
     - in
     - 1
     - The acquisition memory controller is out of reset. It is held low for at
       least 8 clocks whenever the controller resets.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - High in every test mode and low in ``func``. It bypasses the reset
       synchronizer.
   * - ``scan_in``
     - in
     - 20
     - Scan chain inputs. Chains ``4*L`` to ``4*L+3`` run through lane ``L``,
       chains 16 to 19 through the top's own logic.
   * - ``scan_out``
     - out
     - 20
     - Scan chain outputs

Digital channels ``9*L`` to ``9*L+8`` are DQ0 to DQ7 and DM of lane ``L``.
Channels 36 to 47 are the command group.

.. list-table::
   :header-rows: 1

   * - Channel
     - 36
     - 37
     - 38
     - 39
     - 40
     - 41
     - 42
     - 43 to 45
     - 46
     - 47
   * - Line
     - CK
     - CKE
     - CS0_n
     - CS1_n
     - RAS_n
     - CAS_n
     - WE_n
     - BA0 to BA2
     - A10
     - ODT

Partition ``trig_lane``
-----------------------

All pins lie on the north edge. The lane has no lane number. The top adds the
lane number to every record and gives each lane its own write strobe.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock, and the synchronized reset from the top. Every lane register
       has an asynchronous clear and clears as ``rst_n`` falls, so from that
       moment ``vio_blank_o`` is high and every other ``vio_`` output is low.
       The SRAMs keep their contents.
   * - ``smp_strobe_i``
     - in
     - 128
     - Strobe samples, sample ``j`` at ``[8*j +: 8]``
   * - ``smp_data_i``
     - in
     - 144
     - Data samples, line ``k`` (DQ0 to DQ7, then DM) sample ``j`` at
       ``[16*k + j]``
   * - ``smp_valid_i``
     - in
     - 1
     - The samples are valid
   * - ``smp_time_i``
     - in
     - 8
     - Coarse time of the samples, low 8 bits
   * - ``dsc_time_i``
     - in
     - 8
     - Common matcher time ``M``, low 8 bits
   * - ``dsc_desc_i``
     - in
     - 32
     - Up to two descriptors that join the descriptor list, the older in
       ``[15:0]``, each with its start, bits ``[15:5]`` and ``[31:21]``,
       signed and counted from the start of clock ``M``. Bit 2 marks the
       first descriptors of a new command alignment.
   * - ``dsc_blank_i``
     - in
     - 1
     - Put the written deskew values in use and blank the records that this
       can affect
   * - ``cfg_write_i``
     - in
     - 1
     - Register write strobe for this lane
   * - ``cfg_address_i``
     - in
     - 3
     - Lane register number
   * - ``cfg_data_i``
     - in
     - 24
     - Register data
   * - ``vio_record_o``
     - out
     - 1
     - A strobe record was checked in this cycle (lane enabled, no blanking)
   * - ``vio_blank_o``
     - out
     - 1
     - The lane is blanking. High in reset.
   * - ``vio_valid_o``
     - out
     - 1
     - The record has a violation
   * - ``vio_unresolved_o``
     - out
     - 1
     - The record is marked unresolved
   * - ``vio_checked_o``
     - out
     - 2
     - Edges checked in the record
   * - ``vio_edges_o``
     - out
     - 2
     - Edges with at least one violation
   * - ``vio_write_o``
     - out
     - 1
     - The reported violation belongs to a write burst
   * - ``vio_offset_o``
     - out
     - 10
     - Time of the reported data transition, signed fine units from the start
       of the record's clock
   * - ``vio_edge_o``
     - out
     - 10
     - Time of the strobe edge it violates, signed fine units from the start of
       the record's clock
   * - ``vio_lines_o``
     - out
     - 9
     - Lines that changed at the transition (DQ0 to DQ7, DM)
   * - ``vio_lines_known_o``
     - out
     - 1
     - ``vio_lines_o`` is complete
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains

Every ``vio_`` output comes from a register. When ``vio_record_o`` is low,
every other ``vio_`` output except ``vio_blank_o`` is zero. When
``vio_valid_o`` is low, ``vio_write_o``, ``vio_offset_o``, ``vio_edge_o``,
``vio_lines_o`` and ``vio_lines_known_o`` are zero, and ``vio_lines_o`` is
zero whenever ``vio_lines_known_o`` is low.

Lane timing contract
~~~~~~~~~~~~~~~~~~~~

The top keeps the lane's inputs in a fixed relation, and the lane answers at a
fixed distance. Both are exact in every cycle outside reset, except in the
four cycles from the one in which ``dsc_time_i`` steps with a change of
``L``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Relation
     - Value
   * - ``dsc_time_i`` against ``smp_time_i`` in the same cycle
     - ``smp_time_i - 11 - L`` (mod 256), where ``L`` is the largest lateness
       (0 to 13), at least the whole-clock deskew of every stream of the lane
       in use. ``L`` changes only 13 cycles after a cycle with
       ``dsc_blank_i`` high, and a stream may be later than ``L`` in the 12
       cycles between.
   * - ``dsc_time_i`` against its value in the cycle before
     - one more (mod 256), except 13 cycles after a cycle with
       ``dsc_blank_i`` high, where it steps by ``1 + L - L'`` when ``L``
       changes to ``L'``. The ``vio_`` outputs of that cycle and of the three
       after it still follow the old count, and the lane blanks them
       (``vio_blank_o`` high, every other ``vio_`` output zero).
   * - ``dsc_desc_i``
     - the descriptors of command clock ``dsc_time_i``, each once and in the
       order of their clocks. After a forward step of ``dsc_time_i`` the
       descriptors of the skipped clocks follow, two a cycle, until the top
       has caught up, which is before the first record after the blanked
       range for all traffic at a CK of 176 fine units or more
       (*ephraim-trig design specification*, Deskew changes). While the lane
       blanks, the top may leave out a descriptor that eight newer ones
       follow up to the range's end, or that a newer marked record follows,
       since the list drops it before the first record reported. A repeated
       clock brings nothing new.
   * - ``vio_`` outputs for strobe record ``C``
     - in the cycle in which ``dsc_time_i`` equals ``C + 6``
   * - register write, ``cfg_write_i`` high in a cycle with ``smp_time_i``
       equal to ``S``
     - the lane uses the new value from the next cycle on, except a deskew
       value (see deskew in use). Strobe records
       from ``S - 34`` to ``S + 22`` may be checked with either value.
   * - descriptors used for strobe record ``C``
     - those of command clocks up to ``C``, from the newest marked record on
   * - deskew in use
     - ``STROBE_DESKEW`` and ``DATA_DESKEW`` as written up to the cycle with
       ``dsc_blank_i`` high, from the next cycle on
   * - blanking
     - ``vio_blank_o`` is high for the outputs of strobe records
       ``dsc_time_i - 2`` to ``smp_time_i + 15`` of a cycle with
       ``dsc_blank_i`` high. While that range is open, a step of
       ``dsc_time_i`` by an even amount extends it to ``smp_time_i + 11`` of
       the cycle of the step, and a further ``dsc_blank_i`` extends it to its
       own end. ``vio_blank_o`` is also high in the 48 cycles after the first
       cycle in which the lane enable register is set, and in the first 48
       cycles after reset.

Configuration
-------------

A configuration packet is an idle word (``fe_valid_i`` low) marked by
``fe_cfg_i``. It carries one register write in analog channel 0.

.. list-table::
   :header-rows: 1

   * - Bits of ``fe_ana_i``
     - Field
   * - ``[23:0]``
     - Data
   * - ``[31:24]``
     - Register address
   * - ``[47:32]``
     - Key, ``16'h5AC3``. A packet with another key is counted as bad and
       ignored.

Registers are 24 bits wide at most and are cleared by reset. A write to an
address that is not listed is accepted and does nothing. The lanes' registers
are written at ``0x10 + 16*L + r`` for lane ``L`` and at ``0x50 + r`` for all
four lanes at once.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 10 22 14 54

   * - Address
     - Name
     - Bits
     - Meaning
   * - 0x00
     - ``CONTROL``
     - ``[0]``, ``[1]``
     - Trigger enable, record enable (violation and unresolved records)
   * - 0x01
     - ``COMMAND_DESKEW``
     - ``[8:0]``
     - Deskew of the command group, signed samples, clamped to -220 to 220
   * - 0x02
     - ``LATENCY``
     - ``[3:0]``, ``[7:4]``
     - CAS latency CL and write latency WL in CK cycles
   * - 0x03
     - ``CK_PERIOD``
     - ``[9:0]``
     - CK period in fine units (176 for 5 ns)
   * - 0x04
     - ``BURST``
     - ``[1:0]``, ``[3:2]``
     - Burst length code (0 to 3 for BL2, BL4, BL8, BL16), chip select enable
       (bit 2 for CS0, bit 3 for CS1)
   * - 0x05
     - ``STATUS_REQUEST``
     - none
     - A write sends four lane status records and one top status record

.. list-table:: Lane registers (``r``)
   :header-rows: 1
   :widths: 6 22 16 56

   * - r
     - Name
     - Bits
     - Meaning
   * - 0
     - ``THRESHOLD``
     - ``[7:0]``, ``[15:8]``
     - High and low strobe threshold. The high threshold must be above the
       low one. The interpolation level is ``(high + low + 1) / 2``, rounded
       down.
   * - 1
     - ``STROBE_DESKEW``
     - ``[12:0]``
     - Strobe deskew, signed fine units, clamped to -3520 to 3520
   * - 2
     - ``DATA_DESKEW``
     - ``[8:0]``
     - Data group deskew, signed samples, clamped to -220 to 220
   * - 3
     - ``WRITE_WINDOW``
     - ``[7:0]``, ``[15:8]``
     - Write setup and hold limits, signed fine units
   * - 4
     - ``READ_WINDOW``
     - ``[7:0]``, ``[15:8]``
     - Read setup and hold limits, signed fine units
   * - 5
     - ``PREAMBLE``
     - ``[5:0]``
     - Shortest preamble, in samples below the low threshold
   * - 6
     - ``LANE_CONTROL``
     - ``[0]``
     - Lane enable
   * - 7
     - ``CK_PERIOD``
     - ``[9:0]``
     - CK period in fine units, as the top register of that name

A disabled lane reports nothing but still takes in every descriptor, so a
burst whose command came while the lane was disabled is checked like any other
once the blanking of the enable has ended.

Records on the credit link
--------------------------

Every record is 64 bits. Bits ``[63:61]`` give its type and ``[60:59]`` its
lane, which is 0 in blanking and top status records and in the loss record of
lost blanking records. Times are fine times of 32 bits, the coarse clock count
in the upper 24 bits. Counters wrap.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Type
     - Fields
   * - 0 violation
     - ``[58:27]`` time of the data transition, ``[26]`` write burst,
       ``[25]`` transition at or after the edge (hold side), ``[24:16]``
       lines, ``[15]`` lines complete, ``[14:5]`` edge time minus transition
       time (signed), ``[4:3]`` edges with a violation, ``[2]`` the record is
       also unresolved
   * - 1 unresolved
     - ``[58:27]`` start of the record's clock
   * - 2 blanking
     - ``[58:27]`` time of the configuration packet that caused it,
       ``[26:19]`` the constant 48
   * - 3 loss
     - ``[58:27]`` time of the first lost record, ``[16]`` the lost records
       are blanking records, ``[15:0]`` records lost (saturating)
   * - 4 lane status
     - ``[58:35]`` strobe records checked, ``[34:19]`` edges checked,
       ``[18:11]`` violation records, ``[10:3]`` unresolved records. The
       last two count every such result of the lane, whether or not a record
       was sent for it (``CONTROL[1]`` clear, or dropped in a loss). A
       violation that is also unresolved counts in both.
   * - 5 top status
     - ``[58:43]`` bad packets, ``[42:35]`` commands dropped (a third READ or
       WRITE in one clock)

Unused bits are zero. A lane sends at most one record per clock, a violation
record when it has a violation and otherwise an unresolved record when the
clock is unresolved.

The link is lossy. Each lane has a staging buffer of four records. When a
record finds it full, that record and every later one of the lane are dropped
until the lane's loss record has been sent. The loss record follows the lane's
records from before the loss and precedes those after it, so each lane's
records arrive in order. Records of different lanes may interleave in any
order.

The top's blanking records wait in a queue of four behind the link buffer.
When a blanking record finds that queue full, it and every later blanking
record are dropped until their loss record has been sent. That loss record has
lane field 0 and bit 16 set, and its time is that of the configuration packet
of the first lost blanking record. It follows the blanking records sent before
the loss and precedes later ones. Bit 16 is zero in a lane's loss record.

The five status records of one request leave the top in the order lane 0 to
3, then the top. A blanking record waiting in the top goes ahead of every
status record that has not yet entered the link buffer.

Credit link
-----------

``rec_link_o`` rises just after the eighth consecutive rising edge of ``clk``
at which ``rec_ready_i`` is high, and falls just after the first edge at which
``rec_ready_i`` is low. The count starts at the edge that takes the first word
after reset. In reset ``rec_link_o`` clears at the first rising edge at which
the synchronized reset is low. While it is low the credit counter is zero,
credits are ignored and no record is sent. The controller returns one credit
for each free slot after it sees ``rec_link_o`` rise, one for each slot it
frees later, and none while ``rec_link_o`` is low. The controller must have at
least 8 slots and at most 64, which the 7-bit counter holds.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write to a register in use
     - The new value reaches the lanes and the top's registers exactly 4
       clocks after the packet. Strobe records from 32 clocks before to 24
       clocks after the packet's time may be checked with either value. A
       ``CONTROL`` write at time ``P`` governs the trigger and the record of
       every strobe record from ``P - 15 - L`` on, and the earlier ones follow
       the old value. A deskew value is put in use later, as the next row
       describes.
   * - Deskew write in mid-traffic (any stream)
     - The written deskew values of every stream are put in use 20 clocks
       after the packet. With ``L_old`` the largest lateness before and
       ``L_new`` after, the matcher time steps 33 clocks after the packet,
       and strobe records from ``5 - L_old`` clocks after the packet's time
       to 33 clocks after it (42 when ``L_old - L_new`` is odd) are never
       reported. Earlier records are reported once with the old values, and
       later ones are checked with the new alignment. One blanking record is
       sent, or counted in a loss record when the top's blanking queue is
       full. Of several deskew writes, each blanks its own range.
   * - Deskew write that changes ``COMMAND_DESKEW``
     - No record after that range is checked against a burst whose command
       was decoded with the old command deskew, whatever ``CL`` and
       ``CK_PERIOD`` are. Corrected command clocks that the new deskew skips
       are empty.
   * - Two READ or WRITE commands in one clock
     - Both are kept, in time order. A third is dropped and counted.
   * - Status request while status records are still queued
     - The request is ignored when, 4 clocks after its packet, the last
       status record of the earlier request (the top's) has not yet entered
       the link buffer.
   * - Reset during a record transfer
     - ``rec_valid_o`` and ``rec_data_o`` clear together at the first rising
       edge of ``clk`` at which the synchronized reset is low, the third with
       ``rst_n`` low in mode ``func``. A record presented in the cycle before
       is held whole until that edge, so the controller takes a whole record
       or none.
   * - Credits in flight at reset
     - They arrive while ``rec_link_o`` is low and are ignored. The
       controller credits its free slots again after ``rec_link_o`` rises.
   * - Controller reset alone
     - ``rec_ready_i`` falls, ``rec_link_o`` falls, the counter clears and
       records wait in the staging buffers or are lost as above.
   * - Packet in the first word after reset
     - Accepted like any other.
   * - Status request in mid-traffic
     - The lane counters include every strobe record up to clock
       ``T - 17 - L``, where ``T`` is the request packet's time. The top's
       counters include every bad packet of time up to ``T + 2`` and every
       dropped command of command clock up to ``T - dc``, where ``dc`` is
       ``COMMAND_DESKEW`` divided by 16 and rounded down.
   * - Samples after reset
     - Records before time 16 are never reported, and records from time 40
       on are checked.
