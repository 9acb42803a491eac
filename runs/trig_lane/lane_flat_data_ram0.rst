lane_flat_data_ram0: one flat SRAM and three columns, placed lane of record
============================================================================

Inputs: the lane RTL of commit ``a778e23``, lane 889.92 by 1409.94 um at 52%
starting utilization. ``u_data_ram0`` lies flat along the south edge in MX
with its pins north. On it stand ``u_strobe_ram`` (R270, pins west to a strobe
band at the lane's edge), ``u_data_ram1`` (R90, pins east) back to back with
it, and ``u_data_ram2`` (R270, pins west) at the east edge, so that all three
data macros face one data band. Stand-in cells carry the upright macros' pins
through global placement. This is the database that ``make lane-place`` builds,
that ``make check-lane`` passes and that ``make lane-abstract`` turns into the
LEF and the three Liberty views.

lane_port_band showed that the global router gives a macro no capacity on any
layer, so every macro that stands between two parts of the data path forces a
detour that the router does not take. Here the data queue's address and write
word reach the three data macros inside one band, the 192-bit read word goes
from their port registers to the matcher in the same band, and the strobe
band's nets run straight north beside the columns. The pins of the flat macro
that lie under the columns reach the data band through a channel of five rows.
Global routing needs no detour and ends without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           87327         58375           66.85%             0 /  0 /  0
   Metal3          161498         71318           44.16%             0 /  0 /  0
   Metal4          219952         85328           38.79%             0 /  0 /  0
   Metal5          273113         13418            4.91%             0 /  0 /  0
   Total           741890        228439           30.79%             0 /  0 /  0

The straps of the grid fix where a column can stand, since a VDD strap has to
cross both the ``VDD!`` and the ``VDDARRAY!`` part of it. That widened the
strobe band from the asked 90 um to 118.8 um and left the data band 533.7 um
wide.

The first try stopped in detailed placement. Legalization was clean, but the
optimizer after it left cells off the sites next to the cut rows and then
failed:

.. code-block:: text

   [INFO DPL-0314] Found 482 site alignment problems.
   [INFO DPL-0311] Found 327 overlaps between adjacent cells.
   Error: detail_place.tcl, 38 bad optional access

The lane now places without that optimizer (``ENABLE_DPO = 0``). The worst
setup path runs from the
record select ``present_even`` of ``trig_lane`` into the matcher's
``record_violating`` registers:

.. code-block:: text

   Startpoint: present_even$_DFF_PN0_
   Endpoint: u_matcher/record_violating[3]$_DFF_PN0_
      0.000    6.659 v u_matcher/record_violating[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
               0.025   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_setup_repair (rows)
     - lane_port_band
     - This run
   * - Setup WNS after placement (ns)
     - +0.015
     - 0.000
     - +0.025
   * - Setup TNS (ns)
     - 0.000
     - 0.000
     - 0.000
   * - Hold worst slack, ideal clock (ns)
     - -0.488
     - -0.455
     - -0.456
   * - Global-route wirelength (m)
     - 2.22
     - 2.20
     - 2.26
   * - Global-route overflow
     - 3,556
     - 150
     - 0
   * - Of it over a macro
     - 3,273
     - 150
     - 0
   * - Design area after placement (um2)
     - 682,382
     - 685,289
     - 683,313
   * - Utilization, as floorplanned and placed
     - 52.3%, 54.7%
     - n/a
     - 52.3%, 54.8%

``make check-lane`` passes: macros on the grid in legal orientations, every
macro supply pin with a via of the grid, both supply nets connected, the pins
of every macro facing cell rows with their keep-out, no net across the flat
macro's row, global-route overflow 0 against a limit of 50 with none over a
macro, four scan chains of 1,023, 1,023, 1,023 and 1,020 flops.

Not checked here: detailed routing, which has to show that the router's way
round the column ends and the channel under the columns hold; DRC; hold after
the clock tree; the fast corner; IR drop on the TopMetal1 straps over the
upright macros, which feed each of them through stacked vias only.
