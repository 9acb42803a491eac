top_supply_islands: the strip's grid apart from the lanes'
===========================================================

Inputs: the top RTL of commit ``a778e23``, the lane's placed abstract from the
lane RTL of ``a778e23`` (889.92 by 1409.94 um), the top flow as in
top_sram_band with the macro back at 151.2 um.

The placement check (``scripts/check_place.tcl`` on the top's database) failed
on both supplies:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (10.080um, 1806.620um) -
   (23.330um, 1807.060um), layer: Metal1.
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FAIL: supply net VDD has unconnected shapes or pins

Every shape of the strip was reported, down to each rail, although the rails,
the via stacks, the TopMetal1 straps and their vias to TopMetal2 were all in
place. The strip's TopMetal1 straps stop at the lanes, whose own TopMetal1
pins fill that layer over them, and no TopMetal2 strap crosses both a strip
strap and a lane pin. The strip and the lanes were two networks, each with its
own TopMetal2 supply pins, joined only outside the block. We rebuilt the grid
on the database before the grid step and ran ``check_power_grid`` on VDD:

.. list-table::
   :header-rows: 1

   * - Grid
     - Unconnected shapes
   * - As built
     - 9,360, all of the strip
   * - Without the lanes' macro grid
     - 52, the lanes' own pins
   * - With a pair of TopMetal1 straps in each channel
     - none

The pairs run the full height of each channel and cross every TopMetal2
strap, so they join the two networks in three places. The pdn script places
them from the lanes' positions. In the same check the first run had also
shown 4,706 cells on no supply net: buffers, repair cells and the scan output
buffers that placement adds after the grid step. Detailed placement now ends
with ``global_connect``.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - With the channel pairs
   * - Supply connectivity, VDD and VSS
     - fail, fail
     - pass, pass
   * - Setup WNS (ns)
     - -0.040
     - +0.203
   * - Setup TNS (ns)
     - -0.314
     - 0.000
   * - Overflow, ten iterations
     - 50
     - 131

The grid change moved the placement as well, so the timing is not compared.
The check still failed on 12 endpoints of ``u_combiner.result_offset`` that
captured constant bits of the lanes' ``vio_offset_o``, which the RTL has since
dropped, and on the lane's LEF, which declares no symmetry and so allows no
MY copy.
