lane_band_return: cells moved back to their band (failed)
========================================================

Inputs: as lane_strobe_north, plus a step after global placement that moved
the cells of each band's modules back across the stacked macros and ran an
incremental global placement.

Region fences were tried first and stopped global placement, because the
placer counts the area of every macro slot as fixed area inside each region:

.. code-block:: text

   [INFO GPL-0015] Region area:                385581.773 um^2
   [INFO GPL-0017] Fixed instances area:       262594.483 um^2
   [ERROR GPL-0301] Utilization 160.776 % exceeds 100%.

The move put 9,064 cells back, but the incremental pass then did nothing,

.. code-block:: text

   [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

so the detailed placer spread the piled-up cells and the lane fell apart.
A trial that restarted global placement from the moved cells gave 344 crossing
nets, worse than 274 without the step. The step was removed. The placer cuts
the modules where fewer wires cross than at the module boundaries, so the
count is what the channels are sized for.

.. list-table::
   :header-rows: 1

   * - Setup WNS (ns)
     - Setup TNS (ns)
     - Crossing, pair and middle row
     - Overflow
   * - -23.107
     - -6242.413
     - 5061, 159
     - 297743
