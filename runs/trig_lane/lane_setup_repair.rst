lane_setup_repair: macro rows with setup repair
===============================================

Inputs: the lane RTL of commit ``a778e23``, the lane flow with a setup repair
pass after detailed placement, lane 889.92 by 1409.94 um. This was the
database of record, and the source of the first views, until
lane_flat_data_ram0 replaced the macro rows.

After global placement, with the scan flops, all three clock gates, 5% derates
and the clock uncertainty in and parasitics estimated from placement, the worst
setup slack was -0.29 ns (TNS -1.00 ns), inside the -0.36 ns target. After
placement repair, the setup pass and detailed placement it is +0.015 ns with no
failing endpoint. The worst path runs from ``dsc_blank_i`` through nine gates
and buffers of ``lane_matcher`` to its ``vio_lines`` register, so the
descriptor inputs are not registered at the pin as the budget assumed:

.. code-block:: text

   Startpoint: dsc_blank_i (input port clocked by clk)
     4.000    4.000 v input external delay
     0.145    4.151 v input846/X (sg13g2_buf_1)
   ...
     0.245    6.698 ^ u_matcher/_18170_/X (sg13g2_and2_1)
     0.000    6.698 ^ u_matcher/vio_lines[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                     0.015   slack (MET)

The next one, 26 cells deep from the record select ``present_even`` of
``trig_lane`` through the window check of ``lane_matcher`` to its
``record_violating`` registers, met with 0.08 ns in the run before. Both leave
nothing for the detour that routing will add.

Hold misses by 0.49 ns with ideal clocks, at the data inputs of the SRAMs,
whose hold time is 0.91 ns at the slow corner. The clock tree step repairs
hold.

Global routing, with the side channels held to 70% of their Metal2 and Metal4
tracks and no vertical capacity over the macros, leaves an overflow of 3,556.
Most of it lies on nets that the router takes straight over a macro instead of
round through a channel:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           91836         58487           63.69%             0 /  3 / 364
   Metal4          226489         70037           30.92%             0 /  6 / 3172
   Total           752888        224791           29.86%             7 / 10 / 3556

.. list-table:: Overflow by place
   :header-rows: 1

   * - Place
     - Overflow
   * - Over the pair of macros
     - 2909
   * - Over ``u_data_ram1``
     - 364
   * - Side channels of the pair row
     - 145
   * - Side channels of the middle row
     - 71
   * - Logic bands
     - 67

The channels themselves are full in places, and the global router does not
find the long detour for a net that crosses near the middle of the lane. The
detailed router cannot cross a macro, so these nets will take that detour or
fail there. This is not settled yet, and detailed routing is the next check.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_wide_channels
     - This run
   * - Setup WNS after global placement (ns)
     - -0.63
     - -0.29
   * - Setup WNS after placement (ns)
     - -0.671
     - 0.015
   * - Setup TNS after placement (ns)
     - -1.413
     - 0.000
   * - Hold worst slack, ideal clock (ns)
     - -0.486
     - -0.488
   * - Crossing nets, pair and middle row
     - 295, 152
     - 296, 154
   * - Placed cells without macros
     - n/a
     - 30,194
   * - Utilization, cells and macros over the core
     - 54.8%
     - 54.7%

The crossing counts of lane_wide_channels left out the three clock nets. Of the 30,194 placed cells, 4,002 are buffers, 825 are tie
cells on the SRAMs' constant pins and 4,089 are scan flops. The run also
took the inputs' drivers (``sg13g2_buf_4``, ``sg13g2_buf_8`` on ``clk``) in
place of fixed input transitions, which moved the slack after global placement
from -0.63 to -0.29 ns. ``signoff run --early`` on this database gives SIGNOFF
PARTIAL with lock, exceptions, constrained and sdc passed. Not checked here:
detailed routing, DRC, hold after the clock tree, the fast corner and IR drop.
