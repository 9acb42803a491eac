ephraim-trig floorplan
======================

This is the floorplan of the lane as built in run ``lane_budget_v2`` and of
the top as built in run ``top_clocks``. Run ``release_1_0`` rebuilt these
databases unchanged.

Partition
---------

The lane ``trig_lane`` is one hardened block that the top places four times,
lanes 1 and 3 flipped about the vertical axis. It is 889.92 um wide and
1409.94 um tall, with all its signal pins on the north edge and its supply
pins on TopMetal1. One SRAM lies flat along the south edge and the other three
stand upright on it, so that all three data macros face one logic band and no
macro stands between two parts of the logic that talk to each other. The
floorplan script finds every object by query and derives the sizes below from
the netlist.

Macros and bands
~~~~~~~~~~~~~~~~

An SRAM has all its signal pins on one long edge, the south edge in
orientation R0. MX turns them north, R90 east and R270 west. The global router
gives a macro no capacity on any layer, Metal5 included, so every macro is a
wall that a net has to go round. The detailed router follows its guides.

.. list-table:: Macros, west to east
   :header-rows: 1
   :widths: 18 10 24 14 34

   * - Macro
     - Orientation
     - Place (um)
     - Pins face
     - Logic it serves
   * - ``u_data_ram0``
     - MX
     - x 52.72 to 837.20, y 7.46 to 71.82
     - north
     - data band, from below
   * - ``u_strobe_ram``
     - R270
     - x 126.48 to 190.84, y 100.20 to 884.68
     - west
     - strobe band
   * - ``u_data_ram1``
     - R90
     - x 194.88 to 259.24, y 100.20 to 884.68
     - east
     - data band
   * - ``u_data_ram2``
     - R270
     - x 808.32 to 872.68, y 100.20 to 884.68
     - west
     - data band

.. list-table:: Logic bands
   :header-rows: 1
   :widths: 20 40 40

   * - Band
     - Extent (um)
     - Content, as the placer left it
   * - Strobe band
     - x 0 to 118.80, y 98.28 to 888.30
     - strobe queue, part of the edge finder
   * - Data band
     - x 266.92 to 800.64, y 79.38 to 888.30
     - data queue, two thirds of the matcher, lane registers of the record
       select
   * - Channel
     - full width, y 79.38 to 98.28
     - nets of the flat macro's pins that lie under the columns
   * - North band
     - full width, y 888.30 to 1406.16
     - input and lane registers, edge finder, data encoder, a third of the
       matcher, pins

The data queue drives one address and one write word into all three data
macros and hands the matcher a 192-bit read word. With the three data macros
round one band, none of these nets meets a macro on its way. The strobe queue
has its own address and is fed by the edge finder in the north band, so the
strobe macro faces a band of its own at the lane's west edge, under the sample
pins. That band is open to the north, and its nets run straight up beside the
columns. The flat macro's data pins spread over its whole length, so about a
quarter of them lie under the strobe band and the columns. The five rows of
the channel carry them to the data band.

Every read data bit arrives 5.3 ns after the clock at the slow corner. The
strobe macro's read data are used in the data band east of it, not in the band
its pins face. Where the loads of an SRAM output lie more than 150 um from its
pin, the post-route ECO buffers it at the pin (45 outputs in run record
``lane_budget_v2``).

How the arrangement was chosen
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first lanes had all four SRAMs as rows across the full width, in three
slots that split the logic into north, middle and south bands. Every net
between two bands had to pass a side channel of 52.72 um next to the macros.
The placer's wirelength ignores the detour through a channel, so it split the
matcher, the data encoder and the edge finder across the rows, and 296 nets
crossed the pair of macros. The global router took most of them straight over
a macro, where the detailed router cannot follow. Wider channels would have
cost lane width that the top does not have.

Turned upright, a macro blocks nothing north of its end, and logic can flow
past it. Four columns with a pair in the middle still split the data path in
two, since one band could face only two macros. The column next to the pair
then saw about 235 nets cross, and a port band between the pair and the east
column left 150 nets of overflow on the pair. The arrangement above needs no
net to cross a macro. The nets that join the strobe band and the north band
go round the north end of the columns, and the global router finds that way
because it is straight.

.. list-table:: Arrangements after placement, global route with no capacity over macros
   :header-rows: 1
   :widths: 30 20 12 12 12 14

   * - Arrangement
     - Nets with pins on both sides of a macro
     - Overflow
     - Over macros
     - Setup WNS (ns)
     - Run
   * - Three rows, ``u_data_ram0`` facing north
     - 383 and 182
     - 8,060
     - n/a
     - -0.921
     - ``lane_ram0_north``
   * - Three rows, ``u_strobe_ram`` facing north
     - 296 and 154
     - 3,556
     - 3,273
     - +0.015
     - ``lane_setup_repair``
   * - Four columns, pair in the middle
     - 235 and 131
     - 704
     - 587
     - +0.015
     - ``lane_upright_columns``
   * - Four columns, pair next to a port band
     - 177 and 151
     - 150
     - 150
     - 0.000
     - ``lane_port_band``
   * - One flat macro, three columns
     - 0 across, 140 and 120 round the column ends
     - 0
     - 0
     - +0.025
     - ``lane_flat_data_ram0``

Keep-outs
~~~~~~~~~

The flat macro sits in a slot of whole rows across the full width, with
7.56 um between its pin edge and the first row of the channel. Each column has
a hard placement blockage over itself, 7.68 um on its pin side for the escape
of its pins, and 1.92 um on its back. The strobe macro and ``u_data_ram1``
stand back to back 4.04 um apart. The 17 um east of ``u_data_ram2`` would
carry no supply strap, so its keep-out reaches the lane's edge. Rows are cut
round every keep-out, so that no cell, rail or rail via lands in one.

Outline
~~~~~~~

The width of 889.92 um is set by the top's floorplan and is a multiple of
0.96 um. The height follows from a starting utilization of 52% (cells after
scan replacement without the ABC buffers, and macros, over the core). The core
stands one row and one site inside the die, so that no rail reaches the lane's
edge. With 446,221 um2 of cells and 201,957 um2 of macros the lane is
1409.94 um tall.

Pins
~~~~

All 401 signal pins lie on the north edge, west to east in data-flow order.
The sample inputs ``smp_strobe_i``, ``smp_data_i``, ``smp_valid_i`` and
``smp_time_i`` come first, above the edge finder and encoder. The ``dsc_``,
``cfg_`` and ``vio_`` groups follow, then ``scan_en``, the ``scan_in`` and
``scan_out`` pins and ``test_mode``, and ``clk`` and ``rst_n`` at the east
end. Where a group holds several buses, their bits are interleaved, so bit 0
of every bus comes first, then bit 1, and so on. Pins stand 1.92 um apart and
alternate between Metal4 and Metal2, with 9.6 um between groups, from 19.2 um
to 835.2 um.

Every pin lies on a multiple of 0.96 um from the lane's west edge, and the
width is a multiple of 0.96 um too. A copy flipped about the vertical axis at a
position on the 0.48 um track grid therefore puts every pin on a Metal2 and
Metal4 track of the top, in the same pattern. In a flipped lane the groups run
east to west, and the top places each lane's transport registers above that
lane's pins.

Power grid
~~~~~~~~~~

Metal1 rails (0.44 um) follow the rows. TopMetal1 straps of 2.2 um run north to
south every 37.8 um for each supply, VDD and VSS 7.2 um apart, and carry the
lane's supply pins, which the top joins from TopMetal2. The rails reach
TopMetal1 through stacked vias.

The SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are strips on Metal4
across the macro's short side, ``VDD!`` over one part of it and ``VDDARRAY!``
over the other. On the flat macro they run north to south, so Metal5 straps of
2.0 um every 12 um for each supply cross them and join TopMetal1 where they
cross it. On an upright macro they run east to west under the TopMetal1 straps,
which reach them through stacked vias. The straps stand at half the pitch of
the first lanes so that a VDD strap crosses each part of every column. The
macro step places each column where that holds, which widened the strobe band
from 90 um to 118.8 um. The check of the placed lane confirms a via on every
supply pin of every macro. Outside the flat macro, Metal5 carries only
signals.

Scan
~~~~

Every flop is replaced by its scan twin right after the floorplan, before the
power grid is built. After global placement, the flow stitches four chains by
location from ``scan_in[k]`` to ``scan_out[k]``, with ``scan_en`` on every
scan enable and on the test enable of every clock gate. The lane has no
synchronizer, so no chain can end on one.

Global placement of upright macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global placer turns a macro's pin offsets about the centre of the unturned
master and adds them to the corner of the turned outline. For an SRAM in R90 or
R270 it therefore sees every pin 360 um east and 360 um south of its place, and
the first lane with upright macros had its tie cells and port registers there.
While global placement runs, each signal pin of an upright macro hands its net
to a fixed inverter on the pin, and the macro takes the net back afterwards.
The stand-ins never reach the database of a later step.

Top
---

The top ``ephraim_trig`` is 3640.32 um wide and 1820.16 um tall, twice as wide
as tall. The flow reads the lane's width from its LEF, so a new lane outline
moves the whole floorplan. The core lies one edge inside the die, and its rows
start at 11.34 um, the first whole row.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Place
   * - Lane row, ``u_lane0`` to ``u_lane3`` from west to east
     - y from 11.34 to 1421.28 um, channels of 20.16 um between lanes
   * - Strip with the top's logic
     - y from 1421.28 to 1806.84 um, 385.56 um tall
   * - ``u_desc_ram``, R0
     - x from 2338.08 to 3122.56 um, y from 1693.44 to 1757.80 um
   * - Signal pins
     - north edge, Metal4

Die outline
~~~~~~~~~~~

The die follows from the lane and two rules, so it can be stated before the
top is routed. The lane is 889.92 um wide by choice and 1409.94 um tall at
52% starting utilization. Four lanes, three channels of 20.16 um and an edge
of 10.08 um on each side give a width of 3640.32 um. The width is rounded up
to a multiple of 0.96 um, and this one already is. Twice as wide as tall, the
die is 1820.16 um high, which leaves 390.06 um above the lanes inside the
edges for the strip.

.. list-table:: Die outline (``make die-outline``)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die width
     - 3640.32 um
   * - Die height
     - 1820.16 um
   * - Die area
     - 6,625,965 um2 (6.626 mm2)

``scripts/die_outline/die_outline.py`` computes these from the lane's LEF, the
lane's floorplan log and the top's configuration, and ``make die-outline``
compares them with the die of the top's floorplan database. The area is the
figure for a goal on ``die_area_um2`` in the limits.

Lanes
~~~~~

The four lanes stand in a row along the south edge of the core, lane 0 at the
west. Lanes 1 and 3 are flipped about the vertical axis (MY). The floorplan
script finds the lanes by their master, takes each number from the instance
name and stops unless it finds four. The channels get no rows, because rows
narrower than 40 um are dropped, so no cell lands in them. Each carries a pair
of supply straps and nothing else. Rows keep 10.08 um from the side of a lane
and 11.34 um from its pin edge, which leaves room for the escape of its 401
pins.

Strip
~~~~~

The strip above the lanes holds all of the top's logic. After placement in
run ``top_place`` the cells filled 40% of the strip's rows, since the height
of the strip follows from the lanes and the 2:1 outline rather than from the
top's own area.

A script places every pin register, the register on each front-end input and
on each output, in the top rows of the strip under its pin, and fixes it
there. A register takes the nearest free place, where one row lower counts
like one micrometre to the side. In run ``top_pin_registers`` the pin
registers of a channel lay a median of 8 to 25 um to the side of their pins
and 32 to 47 um below the edge.

A second script takes every scan register whose output reaches the pins of one
lane and nothing else. It fixes each one in the strip's bottom rows, over the
lane pin that it drives. These registers are the last transport register of
each sample bit and each lane's copies of the descriptor and descriptor time
registers. ``make check-top`` fails one that stands elsewhere. Registers that
feed all four lanes, such as the configuration address and data, the blanking
strobe and the reset, are left to the placer. Both scripts reserve for each
register the width of the widest cell of its family, since repair may size it
up in place.

The placer finds the rest. It puts the command decoder under the command group
at the east end and the descriptor queue at the SRAM. Left to the placer, the
pin registers had drifted toward their loads, up to 308 um below the edge, and
the strobe registers of lanes 1 to 3 had moved 330 to 470 um east toward their
lanes (run record ``top_pin_registers``).

The descriptor SRAM stands over the channel between lanes 2 and 3, centred on
it, 49.14 um below the core's north edge, with its pins facing south. There the
two lanes' control pins (``dsc_``, ``cfg_`` and ``vio_``) face each other, and
only the last 32 um of lane 2's data pins and the first 32 um of lane 3's lie
under the macro. The descriptor queue sits between the macro's pins and those
control pins, with its output copies standing over their own lanes. The
command decoder stays at the east end under the command group, 200 um east of
the macro. The 206 tie cells of the macro's unused BIST and mask inputs go a
row under their pins in the clock-tree stage. Global placement had left half
of them above the macro among the pin registers, and their wires then
crossed the macro's supply straps, where detailed route could not converge
(run record ``catch_up``).

An earlier top had the macro at the east end of the strip, where it stood over
all of lane 3's pins. Their inputs had to run round it or over it, and once the
pin registers were fixed under their pins the global route overflowed over the
macro (run records ``top_sram_band`` and ``top_pin_registers``).

Pins
~~~~

All 1,427 signal pins lie on the north edge, on Metal4, 0.2 um by 1.0 um, on
the 0.48 um track grid. The pin script places them in runs from west to east,
in the front end's order, with bits ascending in each run. A lane's data run is
centred over that lane's ``smp_data_i`` pins wherever the runs on either side
leave room.

.. list-table:: Pin runs, placed top
   :header-rows: 1
   :widths: 48 12 40

   * - Ports
     - Pitch (um)
     - x (um)
   * - ``fe_valid_i``, ``fe_cfg_i``
     - 1.92
     - 20.16 to 22.08
   * - ``fe_ana_i``, analog channels 0 to 3
     - 0.96
     - 26.88 to 517.44
   * - ``fe_dig_i`` channels 0 to 8, lane 0
     - 1.92
     - 522.24 to 796.80
   * - ``scan_in`` and ``scan_out`` 0 to 3 and 16
     - 1.92
     - 801.60 to 818.88
   * - ``fe_dig_i`` channels 9 to 17, lane 1
     - 1.92
     - 1270.56 to 1545.12
   * - ``scan_in`` and ``scan_out`` 4 to 7 and 17
     - 1.92
     - 1549.92 to 1567.20
   * - ``rst_n``, ``scan_en``, ``clk``, ``test_mode``
     - 3.84
     - 1814.40 to 1825.92
   * - ``fe_dig_i`` channels 18 to 26, lane 2
     - 1.92
     - 2095.20 to 2369.76
   * - ``scan_in`` and ``scan_out`` 8 to 11 and 18
     - 1.92
     - 2374.56 to 2391.84
   * - ``fe_dig_i`` channels 27 to 35, lane 3
     - 1.92
     - 3029.76 to 3304.32
   * - ``scan_in`` and ``scan_out`` 12 to 15 and 19
     - 1.92
     - 3309.12 to 3326.40
   * - ``fe_dig_i`` channels 36 to 47, command group
     - 0.96
     - 3331.20 to 3514.56
   * - ``trig_o``, ``trig_time_o``, ``rec_valid_o``, ``rec_data_o``,
       ``rec_link_o``
     - 0.96
     - 3519.36 to 3613.44
   * - ``rec_credit_i``, ``rec_ready_i``
     - 1.92
     - 3618.24 to 3620.16

The data runs of lanes 1 and 2 lie exactly over their data pins. The 512
analog pins fill the west end up to 517 um, so lane 0's run starts 247 um east
of its data pins. At the east end the command group, the outputs and the link
inputs need 293 pins, so lane 3's run is pulled 61 um west of its pins. In a
flipped lane the data pins run from east to west, against the front end's
order, so only a run as a whole lies over its pins.

``fe_valid_i`` and ``fe_cfg_i`` enter at the west end, next to analog channel
0, which carries the configuration packets. The clock, the reset and the test
controls reach every register and enter at the middle of the die. Each lane's
scan pins follow its data run, together with the top chain that runs through
the strip above that lane. The link's inputs follow the outputs.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Layer
     - Width (um)
     - Pitch per supply (um)
     - Place
   * - Metal1
     - 0.44
     - one row
     - rails on the strip's rows
   * - TopMetal1
     - 2.2
     - 75.6
     - straps across the strip, stopped at the lanes
   * - TopMetal1
     - 2.2, a pair 4.0 apart
     - one pair a channel
     - the full height of the three channels
   * - TopMetal2
     - 5.0
     - 75.6
     - across the whole die, the supply pins
   * - Metal5
     - 2.0
     - 8.0
     - over the SRAM, across its Metal4 pins

The rails reach TopMetal1 through stacked vias, and TopMetal1 reaches TopMetal2
where the two cross. Over a lane the top's TopMetal2 straps cross the lane's
TopMetal1 supply pins and join them with vias, which is all that the lanes'
macro grid adds. The strip's TopMetal1 straps stop at the lanes, whose own
pins fill that layer there. Without the pairs in the channels the strip and
the lanes would be two separate networks that meet only in the package (run
record ``top_supply_islands``). TopMetal2 carries the supplies and nothing
else. Over the SRAM, Metal5 straps join its ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins to the strip's TopMetal1 straps above the macro.

Scan
~~~~

Every flop of the top is replaced by its scan twin after the floorplan, with
its shift enable on ``scan_en``. The two flops of the reset synchronizer stay
as they are: ``test_mode`` bypasses them, so a chain through them would test
nothing, and no chain can end on the synchronizer's first stage. After global
placement the flow stitches chains 16 to 19 by location, each through a
quarter of the top's flops from west to east, in stripes of 60 um that it runs
down and up in turn. A buffer drives each ``scan_out``. Each chain holds a
quarter of the top's scan flops, 1,522 in run ``top_clocks``.

Clock tree
~~~~~~~~~~

The tree builder puts the lanes' clock pins on a macro tree and balances the
register tree against the lanes' insertion delay of about 2.4 ns. In the
built top it balances the branches behind the 27 clock gates as well. Before
the tree stage's hook runs, the registers below each gate arrive within
0.17 ns of the mean of all 6,095 clock pins (4.159 ns), and the SRAM at
4.298 ns (run record ``top_clocks``). An earlier flow had the gates and the
SRAM on the short macro tree, where the gated registers and the SRAM were
clocked about 2.5 ns early (run record ``top_clock_gates``).

The hook first splits every clock net that feeds no lane or SRAM and has more
than 8 loads, and every leaf net whose loads spread over 400 um. Each is split
into halves across its longer side, with an ``sg13g2_buf_8`` at the centre of
each group. The macro tree stays as built. The split runs first, so that each
gate's branch delay includes the added level. In ``top_clocks`` it added 37
clock buffers, and the configuration parser's leaf of 1.56 mm, which had set
the clock slew, became three groups.

The hook then moves a clock gate or the SRAM onto a register tree net only
where its registers arrive more than 0.20 ns from the register tree's mean.
It picks the net within 600 um whose arrival best matches the mean less the
gate's own branch, and skips nets that already have 8 loads. In
``top_clocks`` one entry gate of the link moved, and the other 26 gates and
the SRAM stayed. An earlier hook moved every gate, and the link's data gate,
which found no net with room, was left 0.59 ns late (run record
``top_closure``).

The flow gives the 27 gates' enables 0.15 ns more setup uncertainty than
sign-off, since each gate's clock comes a gated branch early.

Layers
~~~~~~

Top signals use Metal2 to TopMetal1. Global routing keeps 50% of Metal2 free
for the cells' pin access, 40% of Metal3, 10% of Metal4 and 15% of Metal5 and
TopMetal1 (run record ``top_cts_first``). The global route stage itself keeps
45% of Metal2 and 5% of Metal4, which cleared the last overflow of 17 under the
analog pins (run record ``top_clock_gates``). Tracks on Metal1 to Metal5
follow the 0.48 um site width and the 0.42 um pin pitch of the cells.

Results after placement
~~~~~~~~~~~~~~~~~~~~~~~

These figures are those of runs ``top_place`` and ``top_place_columns``,
before the per-lane registers of commit ``a67f378`` and the lane registers and
wire repair of commit ``63da67f``. They rest on the lane's placed abstract, at
the slow corner for setup and both corners for hold, with scan, the clock
gates, 5% derates and the clock uncertainty, ideal clocks and parasitics
estimated from placement. No placement figures of the built top are recorded.
Its final figures are in the run record ``top_clocks``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Top's own logic after synthesis, without buffers and ties
     - 15,324 cells
   * - All cells after synthesis, with 1,013 buffers, 2 ties and 5 macros
     - 16,344 cells
   * - Placed standard cells
     - 20,582, 506,909 um2
   * - Setup WNS after global placement
     - +0.304 ns
   * - Setup WNS and TNS after placement
     - +0.242 ns, 0.000 ns
   * - Worst path between registers after placement
     - +0.714 ns
   * - Hold, ideal clocks
     - -0.629 ns, at the SRAM's data inputs at the slow corner
   * - Global route overflow, ten iterations
     - 26

``make check-top`` holds the placed top to this floorplan with
``scripts/check_floorplan_top.tcl``. It checks the outline, the lanes' row,
order, channels and orientation, the strip, the SRAM, the side and order of
every pin, each lane's data run over that lane, the lane input registers over
their lanes, the layers and the top's four chains.
