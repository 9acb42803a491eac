top_cts_first: first clock tree and global route of the top
==========================================================

Inputs: the top RTL of ``fb958b7``, the routed lane's views after its first
post-route ECO (``lane_eco``), the floorplan of ``top_place_columns``, and the
new clock tree and routing stages (``make top-cts top-grt``): the tree with
clusters of eight, timing repair against the built tree with a setup margin
of 0.10 ns and a hold margin of 0.20 ns, an antenna diode beside each lane
input pin and beside each gate that a lane output drives, then global route.

The tree builder put the four lanes' clock pins and the descriptor SRAM on a
macro tree and the 4,189 registers on a register tree of 683 buffers, and
balanced the two against the lanes' own insertion delay of 2.35 to 2.48 ns
from their slow view. Before repair the worst setup path missed by 2.75 ns
with a TNS of -4,531 ns, most of it from the reset tree's recovery checks and
the clock gates. Repair sized up 619 cells and added 13 buffers and 162 hold
buffers:

.. code-block:: text

   After repair
   tns max -9.27
   Corner slow
   asynchronous                            3.19
   path delay                             -0.16
   clk                                     0.04

The path delay group is the bound of one period on ``rst_n``, which reaches
every reset pin through the test-mode bypass while ``test_mode`` is left free
in the flow. Sign-off holds ``test_mode`` low in mode func, where ``rst_n``
reaches only the synchronizer.

The lane diode step placed 1,584 diodes. Global routing then stopped with an
overflow of 1,150 where the placed top had 26:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          136894         65896           48.14%             0 /  2 / 128
   Metal3          241838        135375           55.98%             3 /  0 / 63
   Metal4          338366         94904           28.05%             0 /  6 / 668
   Metal5          411967        196895           47.79%             4 /  0 / 151
   TopMetal1        56089          5915           10.55%             0 /  2 / 140
   Total          1185154        498985           42.10%             7 / 10 / 1150
   [ERROR GRT-0116] Global routing finished with congestion.

Of the overflow, 1,102 lies in the top 200 um of the strip from x = 0 to 800
um, over the pin registers of the 512 analog inputs and of lane 0's data run,
and 936 of it is vertical. Those registers and their clock leaves are the
densest cells of the top, and the analog pins stood on every other Metal4
track, 0.96 um apart, which left one track between two pins for every route
that goes south. The global router's reserve of 65% of Metal2 and 50% of
Metal3, taken from the lane where the cells fill the rows, left little
vertical room on Metal2 beside Metal4.

Fix for the next run: the top's reserves drop to 50% on Metal2, 40% on
Metal3 and 10% on Metal4, since the strip's cells fill only 40% of its rows.
Analog pins on every third track (1.44 um) were tried too. They took the
analog run from 517 to 763 um and pushed lane 0's data run past the lane's
east edge, which ``check-top`` failed (``port fe_dig_i[70] of lane 0 is not
over u_lane0``), so the pins stay at 0.96 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Overflow
   * - Placement (``top_place_columns``)
     - +0.242 (ideal clocks)
     - 26
   * - Clock tree, after repair
     - +0.04 (clk), -0.16 (``rst_n`` bound)
     - n/a
   * - Global route
     - not reached
     - 1,150

Not run: detailed routing, since global routing stopped.
