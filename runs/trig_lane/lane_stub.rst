lane_stub: flow bring-up on a stand-in netlist
=============================================

Inputs: a stand-in of ``trig_lane`` with the partition's ports, its four SRAMs,
one clock gate and about 5,400 cells of pipelined logic, not kept in the
repository, and the lane flow as first written. It served to bring up the
floorplan, pins, grid, scan and placement before the lane RTL existed.

Three faults showed here. The grid step stopped on Metal5 straps that we had
laid between the rails of the core:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.0000, 86.7200) - (880.3200, 106.0600) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

The stacked vias from the rails to TopMetal1 need a Metal5 landing that the
straps took, so Metal5 now carries straps only over the SRAMs. With the core
equal to the die, the outer rails reached the lane's edge, became Metal1 supply
pins there and stuck 0.22 um out of the die. The core now stands one row and
one site inside the die.

The worst setup path ran from ``scan_en`` through a tree of ``sg13g2_buf_1``
to every scan enable pin, 0.70 ns short at 3.0 ns of outside delay. Since
``scan_en`` stands still in mode ``func``, its budget became 1.0 ns, and the
stand-in then met setup with 0.97 ns to spare. Hold missed by 0.66 ns at the
SRAM data inputs, whose hold time is 0.91 ns at the slow corner. That waits for
the clock tree, but it means about 0.7 ns of delay in front of every SRAM input.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fixes
   * - Setup worst slack (ns)
     - -0.703
     - 0.970
   * - Hold worst slack (ns), ideal clock
     - -0.633
     - -0.658
   * - Nets crossing the pair row
     - 282
     - 282
   * - Global route overflow
     - 3482
     - 3700
