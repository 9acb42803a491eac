lane_wide_channels: side channels sized for the counted nets
============================================================

Inputs: the lane RTL of commit ``a778e23``, lane 889.92 um wide with side
channels of 52.72 um, macros as in lane_strobe_north, no setup repair in
placement.

After global placement the worst slack was -0.63 ns (TNS -1.04 ns), and
-0.67 ns after placement repair and detailed placement, worse than the
-0.36 ns target. All ten failing endpoints were in ``lane_matcher``. The worst
runs from ``dsc_blank_i`` through seven gates of the matcher to the register of
``vio_edge_o``. Two of those gates are minimum size and drive eight loads:

.. code-block:: text

     8    0.153    0.788    0.699    6.073 v u_matcher/_10002_/Y (sg13g2_inv_1)
     1    0.059    0.862    1.076    7.149 ^ u_matcher/_10044_/Y (sg13g2_a21oi_1)
                   0.863    0.022    7.172 ^ u_matcher/vio_edge[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                     -0.671   slack (VIOLATED)

The next ones, from ``present_even`` through the record multiplexer of
``trig_lane`` into the matcher's ``record_violating`` registers (-0.26 ns),
and into ``vio_lines`` (-0.21 ns), are also chains of minimum-size gates and
placement buffers. A trial ``repair_timing -setup`` on this database took
7 seconds and left +0.067 ns, so none of these paths is too long in the RTL.
Placement now ends with one setup repair pass. Hold stays for the clock tree.

.. list-table::
   :header-rows: 1

   * - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold (ns)
     - Crossing, pair and middle row
     - Overflow
   * - -0.671
     - -1.413
     - -0.486
     - 295, 152
     - 3599
