Integration notes
=================

``ephraim_trig`` goes into the chip as one hard block. Four ``trig_lane``
partitions stand in a row along its south edge and the top's own logic fills
a strip above them. The block has one clock, one reset and one pair of
supplies, and every signal pin lies on its north edge, where the acquisition
front end and the acquisition memory controller connect. This page gives what
the chip has to provide and what it can expect from the block.

The block's release is release 1.1 (run ``release_1_1``, commit
``dcbef00``). Its main figures are in the table at the end of this page. The
other figures on this page are those of run ``top_clocks``,
which built the top on the RTL of commit ``a67f378`` and on the lane of run
``lane_budget_v2``, and they were not redrawn from the later runs. Where a figure
comes from another run, the text or the table names it. The die outline is
the same in every run since.

Outline
-------

The die follows from the lane's outline and the 2:1 rule, so it is fixed
before the top is routed. The lane of ``lane_budget_v2`` keeps the outline of
``lane_eco``, so the die has not changed since the first build.

.. list-table:: Outline (``make die-outline``, final database of ``top_clocks``)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 3640.32 um wide, 1820.16 um tall, 6.626 mm2
   * - Lanes ``u_lane0`` to ``u_lane3``, west to east
     - 889.92 by 1409.94 um each, lower left corners at x = 10.08, 920.16,
       1830.24 and 2740.32 um and y = 11.34 um
   * - Lane orientation
     - Lanes 1 and 3 flipped about the vertical axis
   * - Channels between lanes
     - 20.16 um
   * - Strip with the top's logic and ``u_desc_ram``
     - y = 1421.28 to 1806.84 um
   * - Edge between die and core
     - 10.08 um, with rows from y = 11.34 to 1806.84 um

Pins
----

All 1,427 signal pins lie on the north edge, on Metal4. Each is 0.2 um wide
and 1.0 um deep, with its centre on the 0.48 um track grid. The runs follow the
front end's order from west to east, and the bits of a run ascend from west to
east, so ``fe_ana_i[0]`` stands at 26.88 um and ``fe_dig_i[0]`` at 522.24 um.
Each lane's data run stands over that lane's own data pins wherever the runs
beside it leave room. The clock, the reset and the test controls enter at the
middle of the edge, since they reach every register.

The table is read from the final database of ``top_clocks``. The pin and
floorplan scripts are unchanged since the first build, and the runs stand
where they stood in ``top_signoff_first``.

.. list-table:: Pin runs, west to east
   :header-rows: 1
   :widths: 46 8 12 34

   * - Ports
     - Pins
     - Pitch (um)
     - x (um)
   * - ``fe_valid_i``, ``fe_cfg_i``
     - 2
     - 1.92
     - 20.16 to 22.08
   * - ``fe_ana_i``, analog channels 0 to 3
     - 512
     - 0.96
     - 26.88 to 517.44
   * - ``fe_dig_i``, channels 0 to 8 (lane 0)
     - 144
     - 1.92
     - 522.24 to 796.80
   * - ``scan_in`` and ``scan_out`` 0 to 3 and 16
     - 10
     - 1.92
     - 801.60 to 818.88
   * - ``fe_dig_i``, channels 9 to 17 (lane 1)
     - 144
     - 1.92
     - 1270.56 to 1545.12
   * - ``scan_in`` and ``scan_out`` 4 to 7 and 17
     - 10
     - 1.92
     - 1549.92 to 1567.20
   * - ``rst_n``, ``scan_en``, ``clk``, ``test_mode``
     - 4
     - 3.84
     - 1814.40 to 1825.92
   * - ``fe_dig_i``, channels 18 to 26 (lane 2)
     - 144
     - 1.92
     - 2095.20 to 2369.76
   * - ``scan_in`` and ``scan_out`` 8 to 11 and 18
     - 10
     - 1.92
     - 2374.56 to 2391.84
   * - ``fe_dig_i``, channels 27 to 35 (lane 3)
     - 144
     - 1.92
     - 3029.76 to 3304.32
   * - ``scan_in`` and ``scan_out`` 12 to 15 and 19
     - 10
     - 1.92
     - 3309.12 to 3326.40
   * - ``fe_dig_i``, channels 36 to 47 (command group)
     - 192
     - 0.96
     - 3331.20 to 3514.56
   * - ``trig_o``, ``trig_time_o``, ``rec_valid_o``, ``rec_data_o``,
       ``rec_link_o``
     - 99
     - 0.96
     - 3519.36 to 3613.44
   * - ``rec_credit_i``, ``rec_ready_i``
     - 2
     - 1.92
     - 3618.24 to 3620.16

In each scan run the pins alternate ``scan_in[k]``, ``scan_out[k]`` with ``k``
ascending, and the top's chain comes last. ``trig_time_o[0]`` to
``trig_time_o[2]`` are always zero, because a trigger time is a transition at
``16*j - 8`` fine units from a clock. ``fe_dig_i[688]`` to ``fe_dig_i[767]``
(channels 43 to 47, BA0 to BA2, A10 and ODT) are probed but not read. They are
pins like the others and are driven by the front end.

Layers and power
----------------

.. list-table:: Layers over the block
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Use
   * - Metal1
     - Lane signals, and the rails of the lanes and of the strip
   * - Metal2 to Metal5
     - Lane and top signals, and Metal5 straps over every SRAM
   * - TopMetal1
     - Top signals, the lanes' supply pins, the strip's straps and a pair of
       straps in each channel
   * - TopMetal2
     - The block's supply straps and supply pins, nothing else

The chip routes no signal over the block. Its signals use every layer up to
TopMetal1 across the whole outline, and TopMetal2 carries its supplies.

The supply pins are the TopMetal2 straps themselves. They run from west to east
across the block, 5.0 um wide, with VDD and VSS alternating 37.8 um apart. Over
each lane they join the lane's TopMetal1 supply pins, and in the strip they
join the strip's TopMetal1 straps.

.. list-table:: Supply pins on TopMetal2 (final database of ``top_clocks``)
   :header-rows: 1
   :widths: 10 10 14 36 30

   * - Net
     - Straps
     - Width (um)
     - Centres, y (um)
     - Extent, x (um)
   * - VDD
     - 23
     - 5.0
     - 79.14 to 1742.34, every 75.6
     - 10.08 to 3630.24
   * - VSS
     - 24
     - 5.0
     - 41.34 to 1780.14, every 75.6
     - 10.08 to 3630.24

TopMetal2 is the kit's top metal, so the chip's grid meets the block on that
layer, along the straps or at their ends, which lie 10.08 um inside the west
and east die edges. A TopMetal2 shape of the chip that crosses the block from
north to south would join VDD to VSS.

The specification allows a static IR drop of 3% per rail for the block and
shares it as 1.5% for a lane and 1.5% for the top, because their drops add.
Sign-off feeds each level at its own supply pins, held at the supply. The
top's figure therefore counts from its TopMetal2 pins, and the drop of the
chip's grid up to those pins comes on top of both levels. The top's figure is
taken at the power of its workload run at the typical corner, 430.0 mW for the
whole block (``top_clocks``). Of this the four lanes take 337.2 mW, each
counted at the 84.3 mW of its own run (``lane_budget_v2``), the top's SRAM
5.2 mW and the top's own cells 87.7 mW. The lane's figure is taken at its own
84.3 mW.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - Level
     - VDD
     - VSS
     - Share
     - Run
   * - ``trig_lane``
     - 0.090%
     - 0.070%
     - 1.5%
     - ``lane_budget_v2``
   * - ``ephraim_trig``
     - 0.330%
     - 0.357%
     - 1.5%
     - ``top_clocks``
   * - Both levels
     - 0.420%
     - 0.427%
     - 3%
     - sum of the two runs

The top's worst drop on either rail lies in the strip, about 250 to 290 um
from the die's west edge, with 3.96 mV on VDD and 4.28 mV on VSS.

Clock
-----

``clk`` enters at x = 1822.08 um, the middle of the north edge. It runs at
137.5 MHz (7.27 ns) in mode ``func`` and at 25 MHz (40 ns) in mode ``shift``.
The constraints add 0.22 ns of setup and 0.05 ns of hold uncertainty and 5%
derates, and assume an ``sg13g2_buf_4`` driving ``clk`` as every other input.

Inside the block the edge reaches the top's registers and SRAM through the
top's tree, and the lanes' registers and SRAMs through the top's tree and each
lane's own. The flat clock report measures it from the ``clk`` pin to every
sink, with the late derate on the latest arrival and the early derate on the
earliest.

.. list-table:: Clock from the ``clk`` pin (ns, run ``top_clocks``)
   :header-rows: 1
   :widths: 44 14 14 28

   * - Figure
     - Slow
     - Fast
     - Measured by
   * - Largest insertion delay, any sink (limit 5.1)
     - 4.329
     - 1.939
     - flat timing
   * - Earliest sink
     - 2.997
     - 1.319
     - flat timing
   * - Mean arrival at the top's registers, the reference of the port budgets
     - 3.890
     - 1.714
     - sign-off and flat timing
   * - Skew within each lane instance (limit 0.6)
     - 0.397 to 0.400
     - 0.265
     - flat timing
   * - Skew of the top's own registers
     - 0.539
     - 0.247
     - flat timing
   * - Port skew of sign-off, registers on port paths against the mean
       (limit 0.5)
     - 0.200
     - 0.078
     - sign-off

The top's sign-off run and flat timing choose the same reference register and
give the same mean, over the top's 6,090 registers. The typical corner is not
timed flat. There the top's sign-off run gives a mean arrival of 2.477 ns and
a port skew of 0.120 ns.

The chip's tree sees ``clk`` as a single sink. Every port budget below counts
from the clock of the top's register nearest the mean arrival over all the
top's registers, not from the edge at the pin. A chip register that launches
into the block or captures from it should therefore be clocked at that mean,
so the chip balances its tree as if ``clk`` had an insertion delay of
3.890 ns at the slow corner and 1.714 ns at the fast corner. Any difference
between the chip register's clock and that mean comes out of the port
budgets.

Sign-off picks the reference register at each corner. The hand-off
constraints name one register for all three corners,
``u_combiner.lane_record[24]``, whose clock arrives within 1 ps of the mean at
both the slow and the fast corner in flat timing.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. In mode ``func`` it is
both asserted and released through ``trig_reset_sync``, two flops on ``clk``,
so every register clears just after a clock edge and no record on the link is
torn. The clock must therefore run while ``rst_n`` is low.

.. list-table:: Reset
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Requirement or behaviour
   * - Minimum length
     - ``rst_n`` low for three rising edges of a running ``clk``
   * - Timing at the pin
     - At most one period (7.27 ns in mode ``func``) from the pin to the
       synchronizer's first stage, with no hold check
   * - First word accepted
     - The word presented in the second cycle after the first cycle with
       ``rst_n`` high. It has coarse time 0.
   * - Records
     - No record for times before 16 is reported. Every record from time 40
       on is checked. The lanes blank for the first 48 clocks.
   * - ``trig_o``, ``trig_time_o``, ``rec_valid_o``, ``rec_data_o``
     - Cleared synchronously at the third rising edge of ``clk`` with
       ``rst_n`` low, one edge after the other registers, so a record or
       trigger on the outputs is held whole until that edge
   * - ``rec_link_o``
     - Low from the third rising edge of ``clk`` with ``rst_n`` low. It rose 9
       clocks after the release with ``rec_ready_i`` high in
       ``make check-reset``.
   * - SRAMs
     - Not cleared. Blanking covers their old contents.
   * - ``test_mode`` high
     - ``rst_n`` bypasses the synchronizer and reaches every reset pin
       directly, so it must stay high while the chains shift.

``make check-reset CHECK_STAGE=6_final`` ran the final netlists of
``lane_budget_v2`` and ``top_clocks`` from an unknown state with a reset of
three clocks. None of the 19 control outputs of the block and its lanes was
unknown in the 96 clocks after the release.

Scan
----

Scan is full scan with 20 chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]`` without inversion. ``scan_en`` high selects shift and also
opens every clock gate. ``test_mode`` is held high in every test mode and low
in ``func``. Shift runs at 25 MHz on ``clk``.

.. list-table:: Chains
   :header-rows: 1
   :widths: 30 34 14 22

   * - Chains
     - Through
     - Flops each
     - Run
   * - ``4*L``, ``4*L+1``, ``4*L+2``
     - lane ``L``
     - 1,023
     - ``lane_budget_v2``
   * - ``4*L+3``
     - lane ``L``
     - 1,020
     - ``lane_budget_v2``
   * - 16 to 19
     - the strip, in quarters from west to east
     - 1,522
     - ``top_clocks``

``make check-scan CHECK_STAGE=6_final`` shifted a random stream through every
chain of the final netlists of ``lane_budget_v2`` and ``top_clocks``, the top
with the lane's netlist in all four lanes. Every bit arrived after its chain's
length, in 1,535 cycles for the lane alone and 2,034 for the top (the longest
chain plus 512). The two flops of the reset synchronizer and the SRAMs lie on
no chain.

``scan_en`` and ``test_mode`` must not change at the functional rate. Sign-off
holds both at 0 in mode ``func`` and at 1 in mode ``shift``, so the change of
``scan_en`` between shift and capture is not timed. The tester must change it
only between cycles of the 40 ns shift clock.

Port budgets
------------

An input delay is the time that the chip may take from its clock edge to the
block's pin. An output delay is the time that the chip needs from the pin to
its own register, setup included. Both count from the mean arrival at the
top's registers (see Clock). The limits fix the budgets of the front end,
trigger and link ports. The specification leaves the test ports open, and
their budgets are those of the block's constraints. The same delays apply in
mode ``shift``, at 40 ns.

.. list-table:: Port delays (ns)
   :header-rows: 1
   :widths: 42 8 10 10 30

   * - Ports
     - Dir
     - Max
     - Min
     - Set in
   * - ``fe_ana_i``, ``fe_dig_i``, ``fe_valid_i``, ``fe_cfg_i``
     - in
     - 2.9
     - 0.0
     - limits and constraints
   * - ``trig_o``, ``trig_time_o``
     - out
     - 3.6
     - 0.0
     - limits and constraints
   * - ``rec_valid_o``, ``rec_data_o``, ``rec_link_o``
     - out
     - 3.3
     - 0.0
     - limits and constraints
   * - ``rec_credit_i``, ``rec_ready_i``
     - in
     - 3.3
     - 0.0
     - limits and constraints
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 2.9
     - 0.0
     - constraints
   * - ``scan_out``
     - out
     - 3.6
     - 0.0
     - constraints
   * - ``rst_n``
     - in
     - one period
     - none
     - constraints, as a bound on an asynchronous input

The constraints assume an ``sg13g2_buf_4`` driving every input and a load of
10 fF on every output. Within these budgets the block's worst chip-port paths
keep the margins below in mode ``func``. Flat timing and the top's own
sign-off run give the same worst paths, and no chip-port path differs between
the two by more than 3 ps.

.. list-table:: Worst chip-port paths in mode ``func`` (run ``top_clocks``)
   :header-rows: 1
   :widths: 20 14 66

   * - Check
     - Margin (ns)
     - Path
   * - Setup, slow
     - +0.447
     - ``rec_ready_i`` into ``u_link_tx.link_count[3]``
   * - Hold, fast
     - +0.120
     - ``fe_dig_i[674]`` into its pin register,
       ``u_fe_rx.digital_samples[674]``

The constraints of the flow, of sign-off and of the hand-off are the same at
the ``scan_out`` ports. The top's clock tree hook instead pads the wire from
each lane's ``scan_out`` pin to its port with delay cells until it takes at
least 0.20 ns at the fast corner, the window that partition budget version 2
leaves the top.

The strict antenna deck (``make antenna-strict``) on the GDS of
``top_clocks`` reports seven input ports at ratios of 200.2 to 205.0, against
the project's limit of 220. They are ``fe_ana_i[158]``, ``[173]``, ``[449]``,
``[454]``, ``[501]`` and ``fe_dig_i[464]``, ``[683]``, each into the hold delay
cell between its pin and its pin register. Nothing drives them in the block's
GDS, so the whole wire from the pin to the first gate counts. In the chip
their ratio depends on the layer at which the chip's driver joins each net,
which the block's checks cannot see.

Credit link
-----------

Records leave on ``rec_valid_o`` and ``rec_data_o``, at most one a clock,
while the block holds a credit, and the acquisition memory controller returns
credits on ``rec_credit_i``. The link is synchronous to ``clk``, and its ports
are timed against it. The protocol and the record formats are in the
interface description (Records on the credit link, Credit link), and the round
trip is in the design specification (Credit link). The controller must meet
the following.

.. list-table:: Requirements on the acquisition memory controller
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Requirement
   * - Slots
     - At least 8 and at most 64, which the block's 7-bit counter holds
   * - Full rate
     - At least one slot for each clock of the round trip, which is 5 clocks
       plus the controller's time to free a slot
   * - ``rec_ready_i``
     - High while the controller is out of reset. Low for at least 8 clocks
       whenever the controller resets.
   * - Credits
     - One credit for each cycle with ``rec_credit_i`` high. After
       ``rec_link_o`` rises, one for each free slot, then one for each slot
       freed. None while ``rec_link_o`` is low, when the block ignores them.
   * - Capture
     - ``rec_valid_o`` and ``rec_data_o`` come from registers and clear
       together just after a clock edge when this block resets, so the
       controller takes a whole record or none.

``rec_link_o`` rises after ``rec_ready_i`` has been high for 8 clocks and falls
in the cycle after ``rec_ready_i`` is seen low. While it is low the credit
counter is zero and no record is sent. The link therefore survives a reset of
either side alone, and credits in flight at a reset are ignored and given
again once the link is up.

The link is lossy by design, since the matchers never stall. Each lane stages
four records. When a record finds its lane's staging buffer full, that record
and every later one of the lane are dropped until the lane's loss record
(type 3) has been sent. The loss record carries the time of the first lost
record in ``[58:27]`` and the count of lost records, saturating, in
``[15:0]``. Each lane's records arrive in order, loss records included, and
the records of different lanes may interleave in any order. The controller
should therefore expect loss records whenever violations come faster than it
returns credits.

The bench's ``link`` run sends one violation record a clock for about 190
clocks to a controller of 8 slots, and every record arrives. It passed with
the other eight bench runs of the sign-off bench in ``top_clocks``, where all
12 items of sign-off's bench check passed.

Release 1.1
-----------

Release 1.0 (``release_1_0``) signed off both levels and left two items open,
13 lane ``scan_out`` bits over partition budget version 2 in ``make
flat-timing``, and a failing bench run with a lane disabled and enabled again
while reads were on the bus. Release 1.1 closes both. The lane's descriptor
intake runs on the free-running clock, which changes the hardened lane but
none of its pins. The top's flow pads the wires from the lanes' ``scan_out``
pins to the ports to the budget's window, and holds the lanes' data,
configuration and scan inputs and their ``vio_`` outputs to the budget as
well. The lane's Liberty views are
written on sign-off's extraction at each corner, so the top is timed against
lane arcs with the corner's own wire capacitance.

Release 1.1 gave ``SIGNOFF PASS`` for the lane with 31 checks and for the top
with 32, ``signoff run --release`` passed at both levels, and every own check
passed. Flat timing met on every path, with all 1,528 timed lane pin bits
within budget version 2. No item is open. Its main figures for the chip are
in the table below.

.. list-table:: Main figures of release 1.1 (``release_1_1``)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup and hold slack at the top, sign-off
     - +0.133 ns at slow, +0.009 ns at fast
   * - Flat setup and hold slack
     - +0.089 ns at slow, +0.009 ns at fast
   * - Clock insertion from the ``clk`` pin, flat
     - 4.551 ns at slow, 2.002 ns at fast
   * - Worst clock-pin slew at typical, top
     - 52.09 ps of 150 ps
   * - Power on the workload at typical, with the lanes
     - 433.4 mW
   * - Static IR drop at the top
     - 0.364%
   * - Worst ratio of the strict antenna deck
     - 202.3, on the hold buffers of front-end input ports
