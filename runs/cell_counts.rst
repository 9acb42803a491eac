Cell counts at synthesis
========================

The requirements estimate 16,000 cells a partition and 13,000 for the top's own
logic, about 77,000 in all. We counted the cells at the first synthesis of each
level with ORFS (Yosys with ``read_slang``, ABC with ``ABC_AREA = 1`` and
``REMOVE_ABC_BUFFERS = 1``), against the slow Liberty, with ``ENGINES = 3``.
Logic cells leave out buffers, tie cells and the SRAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Logic cells
     - All cells
     - Flops
   * - ``trig_lane``, first synthesis
     - working tree before ``ddef608``
     - 25,773
     - 27,996
     - n/a
   * - ``trig_lane``
     - ``a778e23`` (unchanged through ``97861e0``)
     - 25,464
     - 27,756
     - 4,117
   * - ``ephraim_trig``, own logic, lanes as black boxes
     - ``6dd3f7b`` and ``97861e0``
     - 15,324
     - 16,344
     - 5,973
   * - Four lanes and the top
     - ``97861e0``
     - 117,180
     - 127,368
     -

The lane's count by unit, from the synthesis report of ``97861e0`` (all cells,
buffers included):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``lane_matcher``
     - 10,454
   * - ``lane_edge_finder`` with three ``lane_interp`` (580 each) and
       ``lane_preamble`` (1,027)
     - 5,390
   * - ``lane_data_encoder``
     - 4,091
   * - ``lane_queue``, data and strobe
     - 2,008 and 865
   * - ``trig_lane``'s own logic (input registers, register file, data window)
     - 2,152

The total is half again the estimate. ``ENGINES`` stays at 3, which the
specification fixes because two engines lose an edge of an ordinary DDR2-400
burst, so the count is not steered by the engine count. The matcher's 3 x 64
window comparisons against eight descriptors and the wide pipeline registers
of the strobe path are the bulk. We did not pad or cut the design to reach the
estimate. Unit counts from Yosys alone, without the timing-driven ABC script,
were lower (the lane at 18,455 cells), which shows how much of the difference
the mapping for speed adds.
