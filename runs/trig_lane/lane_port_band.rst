lane_port_band: upright pair next to a port band
================================================

Inputs: as lane_upright_columns with stand-in cells, but the pair moved east
so that ``u_data_ram1`` and ``u_data_ram2`` face a port band of 116.6 um
between them and ``u_data_ram0`` faces the main band with the strobe macro.

The overflow fell from 704 to 150, all of it on nets that cross the pair
between the port band and the main band: read data, the matcher's data words
and the presented record.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          162351         68967           42.48%             1 /  0 / 7
   Metal4          218839         87571           40.02%             0 /  1 / 15
   Metal5          276261         14553            5.27%             2 /  0 / 128
   Total           744567        223844           30.06%             3 /  1 / 150

The SRAM has no obstruction on Metal5, yet the global router gives a macro no
Metal5 capacity. Its Metal5 resources are 337,852 with the four macros in
place and 388,170 with them removed, and the PDN vias over the pair account
for little of it: with them stripped the pair still overflowed by 325 in the
middle arrangement. The detailed router follows the guides, so for this flow a
column is a wall 784 um long. A hundred congestion iterations (158) and the
other global router (144) did not find the way round the pair's end either.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_upright_columns
     - This run
   * - Setup WNS after placement (ns)
     - +0.015
     - 0.000
   * - Hold worst slack, ideal clock (ns)
     - -0.458
     - -0.455
   * - Global-route wirelength (m)
     - 2.51
     - 2.20
   * - Nets with pins on both sides of ``u_data_ram0`` and ``u_data_ram1``
     - 131 and 235
     - 177 and 151
   * - Global-route overflow, all over the pair
     - 704
     - 150

Any arrangement that gives the three data macros two bands makes the data
queue's write word and one read word cross a wall. The next run puts all three
round one band.
