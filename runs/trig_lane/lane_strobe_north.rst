lane_strobe_north: strobe macro facing the north band
=====================================================

Inputs: the lane RTL in the working tree between commits ``ddef608`` and
``d0e6923``, lane 880.32 um wide, ``u_strobe_ram`` facing north above
``u_data_ram0``, which faces the middle band.

The pair row dropped from 383 to 296 crossing nets and TNS from -286.7 to
-2.8 ns. The count still exceeds the 276 nets that 47.92 um channels carry at
70% of their Metal2 and Metal4 tracks. Global routing overflowed by 4,127,
almost all of it on nets that the router took straight over a macro instead of
round through a channel. We sized the channels from this count, which gave a
lane 889.92 um wide.

.. list-table::
   :header-rows: 1

   * - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold (ns)
     - Crossing, pair and middle row
     - Overflow
   * - -0.825
     - -2.787
     - -0.482
     - 296, 152
     - 4127
