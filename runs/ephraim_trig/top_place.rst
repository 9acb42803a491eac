top_place: placed top of record
===============================

Inputs: the top RTL of commit ``6dd3f7b``, the lane's placed abstract and
its three Liberty views from the lane flow of the same commit (889.92 by
1409.94 um), the kit's SRAM views, and the floorplan, pins, pin registers and
grid of the Top section of the floorplan document. This is the database that
``make top-place`` builds and ``make check-top`` checks.

Synthesis with the lanes as black boxes gives 15,324 cells of the top's own
logic without buffers and ties, 16,344 in all with 1,013 buffers, 2 ties and
the five macros. Of the logic cells 5,946 are flops and 27 clock gates. After
scan replacement, placement, repair and legalization there are 20,582
standard cells (506,909 um2), 40% of the strip's rows. The area in the table
of runs counts these cells and ``u_desc_ram``, not the lanes.

Timing uses the lanes' slow and fast views, the scan flops, the clock gates,
5% derates, the clock uncertainty, ideal clocks and parasitics estimated from
placement. Setup passes after global placement (+0.304 ns) and after
placement (+0.242 ns, no failing endpoint). The worst path is the recovery of
the reset tree, from the synchronizer's second stage to the reset pins of the
lanes' transport registers in ``trig_fe_rx``. The worst path between
registers, with 0.714 ns, runs from a lane's record count in ``trig_link_tx``
through its round robin into an entry of the link buffer:

.. code-block:: text

   Startpoint: u_link_tx.g_lane[1].count[2]$_DFF_PN0_
   Endpoint: u_link_tx.g_entry[4].entry_record[51]$_DFF_PN0_
     4    0.025    0.148    0.406    0.406 v u_link_tx.g_lane[1].count[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     3    0.013    0.310    0.350    0.757 ^ _10189_/Y (sg13g2_nor3_1)
   ...
     8    0.178    0.115    0.339    5.721 v place10450/X (sg13g2_buf_8)
                   0.333    0.161    5.882 v u_link_tx.g_entry[4].entry_record[51]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                     6.596   data required time
                                     0.714   slack (MET)

Hold misses by 0.629 ns with ideal clocks, at the data inputs of
``u_desc_ram`` at the slow corner, where the macro needs 0.91 ns of hold. The
clock tree step repairs hold.

A global route of ten iterations leaves an overflow of 26 in 22 gcells, all
along the south edge of the analog pin registers at the west end:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          136894         49559           36.20%             0 /  1 / 10
   Metal3          241838        114526           47.36%             0 /  0 / 0
   Metal4          338366         69765           20.62%             0 /  1 / 14
   Metal5          411967        158337           38.43%             0 /  0 / 0
   TopMetal1        56089          3305            5.89%             0 /  1 / 2
   Total          1185154        395492           33.37%             0 /  3 / 26

The four top chains hold 1,486 scan flops each. ``signoff run --early`` on
this database gives SIGNOFF PARTIAL with lock, exceptions, constrained and sdc
passed, in both modes.

``scripts/check_floorplan_top.tcl`` passes. It also failed once on purpose,
on a copy of this database with lane 1 turned to R0 and ``fe_dig_i[300]``
moved among lane 0's pins:

.. code-block:: text

   FAIL: u_lane1 is in R0, expected MY
   FAIL: channel west of u_lane1 is 910.08 um, the limit is 30.0 um
   FAIL: u_lane2 is not east of the lane before it
   FAIL: port fe_dig_i[300] is not east of fe_dig_i[299]
   FAIL: port fe_dig_i[144] of lane 1 is not over u_lane1
   FAIL: port fe_dig_i[300] of lane 2 is not over u_lane2
   check_floorplan_top: FAIL, 6 problems

``scripts/check_place.tcl`` on this database fails on two items only: the
lane's LEF declares no symmetry, so it allows no MY copy of lanes 1 and 3.
The lane's abstract has to declare ``SYMMETRY X Y``. Every figure here rests
on the lane's abstract and estimated parasitics. Not checked: the clock tree,
hold after it, routing, DRC, IR drop and flat timing.
