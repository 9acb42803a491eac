lane_ram0_north: first placement of the lane RTL
================================================

Inputs: the lane RTL in the working tree just before commit ``ddef608``, lane
880.32 um wide, ``u_data_ram0`` facing the north band and ``u_strobe_ram``
below it facing the middle band, as the architecture's first plan had it.

First synthesis counted 27,996 cells: 4 SRAMs, 2,207 buffers from ABC, 12 tie
cells, 4,079 flops and 25,773 logic cells without buffers and ties, 613,116 um2
with the SRAMs. That is well above the 16,000 cells of the estimate, and inside
the lane's ceiling of 32,000.

The pair row had 383 crossing nets against 276 at 70% of the channels' tracks,
and global routing overflowed by 8,060. The data queue drives all three data
macros, so the north-facing data macro pulled its write word, read word and
address across the row, and the placer split the matcher (109 nets) and the
edge finder (100 nets) across it as well. The worst setup slack came from the
reset tree, built of ``sg13g2_buf_1`` by placement repair:

.. code-block:: text

     4    0.204    1.293    1.002    4.002 ^ input883/X (sg13g2_buf_1)
   ...
                                     -0.921   slack (VIOLATED)

The fix was to turn the strobe macro north instead. Its queue has its own
address, taken from ``dsc_time_i``, and is fed by the edge finder.

.. list-table::
   :header-rows: 1

   * - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold (ns)
     - Crossing, pair and middle row
     - Overflow
   * - -0.921
     - -286.738
     - -0.434
     - 383, 182
     - 8060
