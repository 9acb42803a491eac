ephraim-trig floorplan
======================

Partition
---------

The lane ``trig_lane`` is one hardened block that the top places four times,
lanes 1 and 3 flipped about the vertical axis. It is 889.92 um wide and
1409.94 um tall, with all its signal pins on the north edge and its supply
pins on TopMetal1. Its four SRAMs lie as full-width rows across the lane and
split it into three logic bands, each faced by the pins of the macros that
serve it. The floorplan script finds every object by query and derives the
sizes below from the netlist.

Bands and macros
~~~~~~~~~~~~~~~~

An SRAM has all its signal pins on its south edge in orientation R0, so MX
turns them north. A macro is 784.48 um wide, so a signal cannot cross its row
except in the side channels next to it: Metal1 and Metal3 are blocked over it,
Metal2 has no free column, and the gaps in its Metal4 obstruction hold its
own supply pins.

.. list-table::
   :header-rows: 1
   :widths: 18 12 18 52

   * - Row, south to north
     - Height (um)
     - Macro or band
     - Content
   * - South slot
     - 75.60
     - ``u_data_ram2``, MX
     - pins face the south band
   * - South band
     - 37.80
     - logic
     - port registers of ``u_data_ram2`` and its tie cells
   * - Middle slot
     - 75.60
     - ``u_data_ram1``, MX
     - pins face the middle band
   * - Middle band
     - 423.36
     - logic
     - matcher, data queue
   * - Pair slot
     - 147.42
     - ``u_data_ram0``, R0, below ``u_strobe_ram``, MX
     - back to back, pins face the middle and the north band
   * - North band
     - 642.60
     - logic
     - input and lane registers, edge finder, interpolators, preamble, data
       encoder, strobe queue, pins

The strobe queue has an address of its own, taken from ``dsc_time_i``, and is
fed by the edge finder, so the strobe macro faces the north band. The data
queue drives one address and one write word into all three data macros and
hands the matcher a 192-bit read word, so it sits in the middle band with the
matcher, faced by two of its macros. The third data macro faces the south band.
Its read data arrive 5.3 ns after the clock at the slow corner and go straight
into registers at its pins, which is what the south band is for.

We first let ``u_data_ram0`` face the north band with the strobe macro below it.
That put the data queue's write word, read word and address across the stacked
macros as well, and the placer split the matcher and the edge finder across the
row. The pair row then had 383 crossing nets, against 296 with the order above.

The band heights follow the cell area of the modules in each band, after scan
replacement: 267,827 um2 north and 176,011 um2 middle. The south band takes ten
rows, more than twice the area of its port registers.

Keep-outs
~~~~~~~~~

Each macro sits in a slot of whole rows across the full width of the lane. A
slot has no rows, so no cell, rail or rail via lands in it, and a hard
placement blockage marks it. The slot leaves 7.56 um (two rows) between the pin
edge and the first row of the band, for the escape of about 340 pins on Metal2. On
the back side the rounding to whole rows leaves 3.68 um, and the two macros of
the pair stand 3.58 um apart.

Side channels
~~~~~~~~~~~~~

Every net with pins on both sides of a macro row runs in the side channels, on
Metal2 and Metal4, which run north to south with a pitch of 0.48 um. We size
the channels so that the crossing nets use at most 70% of those tracks, which
leaves the rest for the nets that enter the channels from the bands and for
the router's detours. Two layers at 70% carry 2.92 nets per um of channel.

.. list-table:: Nets crossing each macro row, placed lane
   :header-rows: 1

   * - Macro row
     - Crossing nets
     - Channel width needed (um)
   * - Pair slot, ``u_data_ram0`` and ``u_strobe_ram``
     - 296
     - 101.5
   * - Middle slot, ``u_data_ram1``
     - 154
     - 52.8
   * - South slot, ``u_data_ram2``
     - 0
     - 0

The pair row sets the width. The architecture estimated about 250 nets and a
lane near 880 um. The placed lane has 296, so the two channels are 52.72 um
each, 109 tracks per layer and 305 nets at 70%, and the lane is 889.92 um wide.
The crossing count comes from the placed netlist, and the check of the placed
lane holds it to the channel capacity.

The placer does not cut the lane at the module boundaries that the bands
suggest. Of the 296 nets, 248 run inside the matcher (92), the data encoder
(85) and the edge finder (71), which it splits across the row where fewer wires
cross than at the 96-bit data record or the 64-bit strobe word. Its wirelength
ignores the detour through a channel, so a split of this kind costs more wire
than the placement shows.

Outline
~~~~~~~

The width is the macro width plus the two channels, rounded up to a multiple of
0.96 um. The height follows from a starting utilization of 52% (cells after
scan replacement without the ABC buffers, and macros, over the core). The core
stands one row and one site inside the die, so that no rail reaches the lane's
edge. With 446,221 um2 of cells and 201,957 um2 of macros the lane is
1409.94 um tall.

Pins
~~~~

All 401 signal pins lie on the north edge, west to east in data-flow order:
``smp_strobe_i``, ``smp_data_i``, ``smp_valid_i`` and ``smp_time_i`` above the
edge finder and encoder, then ``dsc_``, ``cfg_``, ``vio_``, ``scan_en``,
``test_mode``, ``scan_in``, ``scan_out``, ``clk`` and ``rst_n`` at the east end,
next to the east channel that leads to the matcher. Bits follow in ascending
order. Pins stand 1.92 um apart and alternate between Metal4 and Metal2, with
9.6 um between groups, from 19.2 um to 835.2 um.

Every pin lies on a multiple of 0.96 um from the lane's west edge, and the
width is a multiple of 0.96 um too. A copy flipped about the vertical axis at a
position on the 0.48 um track grid therefore puts every pin on a Metal2 and
Metal4 track of the top, in the same pattern. In a flipped lane the groups run
east to west, and the top places each lane's transport registers above that
lane's pins.

Power grid
~~~~~~~~~~

Metal1 rails (0.44 um) follow the rows. TopMetal1 straps of 2.2 um run north to
south every 75.6 um for each supply, VDD and VSS 7.2 um apart, and carry the
lane's supply pins, which the top joins from TopMetal2. The rails reach
TopMetal1 through stacked vias. Over each SRAM, Metal5 straps of 2.0 um every
12 um for each supply cross the macro's Metal4 pins (``VDD!``, ``VDDARRAY!``,
``VSS!``), which run north to south, ``VDD!`` at one end of the macro and
``VDDARRAY!`` at the other, and join TopMetal1 where they cross it. Outside the
SRAMs Metal5 is left to signals.

Scan
~~~~

Every flop is replaced by its scan twin right after the floorplan, before the
power grid is built. After global placement, the flow stitches four chains by
location from ``scan_in[k]`` to ``scan_out[k]``, with ``scan_en`` on every
scan enable and on the test enable of every clock gate. The lane has no
synchronizer, so no chain can end on one.

Top
---
