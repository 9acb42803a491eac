flat_timing_first: first flat timing of the routed chip
=======================================================

Inputs: ``make flat-timing`` on the netlists and extracted parasitics of
``lane_eco`` (the lane's sign-off run) and ``top_signoff_first`` (the top's),
four ``sta`` sessions of about 70 s each (func and shift, slow and fast).

Timing
------

.. code-block:: text

   mode   corner           setup WNS  TNS   failing  hold WNS  TNS   failing
   func   slow_1p08V_125C  -0.061     -0.1  1        0.084     0.0   0
   func   fast_1p32V_m40C  2.674      0.0   0        -0.038    -0.1  5
   shift  slow_1p08V_125C  32.184     0.0   0        0.084     0.0   0
   shift  fast_1p32V_m40C  35.404     0.0   0        -0.038    -0.1  5

The setup miss is the top's own path into a slot clock gate of the link, as in
sign-off. The hold misses run from the lanes' ``vio_`` registers into the
combiner's result registers: -0.038 ns from lane 1, -0.014 ns from lane 3,
and -0.004 ns at two front-end pin registers. Sign-off of the top alone saw
-0.021 ns on the first of them through the lane's Liberty view. No path inside
a lane misses. Against the lane's own sign-off run, its internal paths lose at
most 17 ps of setup and 26 ps of hold in the flat chip, on the side of the
clock tree that feeds each lane.

Clock
-----

.. code-block:: text

   mode   corner           insertion max  at                                      earliest sink
   func   slow_1p08V_125C  4.413          u_link_tx.rec_data_o[23]$_DFF_PN0_/CLK  2.813
   func   fast_1p32V_m40C  1.975          u_link_tx.rec_data_o[23]$_DFF_PN0_/CLK  1.246

   instance  registers  SRAMs  insertion max  skew (slow)  skew (fast)
   top       5946       1      4.413          0.500        0.257
   u_lane0   4089       4      3.615          0.462        0.303
   u_lane1   4089       4      3.594          0.462        0.303
   u_lane2   4089       4      3.941          0.457        0.299
   u_lane3   4089       4      3.715          0.456        0.298

Insertion stays under 5.1 ns and every lane's skew under 0.6 ns in both modes
and corners. The mean register clock of the lanes is 3.17 to 3.50 ns at slow
against 3.85 ns for the top's registers, the spread that the budget's hold
terms below reflect.

Budget against the flat arrivals
--------------------------------

For every bit of every lane port the report gives the flat arrival against
budget version 1, split into the top's and the lane's side (``ports.tsv``, one
row a bit, mode and instance). In mode ``func`` 1,407 bits meet their budget,
121 do not, 72 are untimed (constant or unread pins, and ``scan_en`` under
case analysis) and 4 are clock pins. The worst margins by port group over the
four lanes, in ns:

.. code-block:: text

   port               bits  over  top_setup  lane_setup  top_hold  lane_hold
   cfg_address_i      12    3      0.477     -0.051       0.459     0.411
   cfg_data_i         64    4      0.101     -0.042       0.173     0.345
   cfg_write_i        4     1      1.953     -0.075       0.176     0.487
   dsc_blank_i        4     2      1.546     -0.030       0.416     0.516
   dsc_desc_i         112   12    -0.191      1.151       0.230     0.449
   dsc_time_i         32    8     -0.475     -0.245       0.294     0.333
   rst_n              4     0      1.037      0.167       0.372     0.282
   scan_in            16    13    -1.063      2.081       0.098    -0.029
   scan_out           16    16    -0.770      2.061       0.177     0.124
   smp_data_i         576   0      1.560      1.648       0.143     0.083
   smp_strobe_i       512   18   -0.769      1.205       0.148     0.074
   smp_time_i         28    0      0.302      1.813       0.291     0.122
   smp_valid_i        4     1     -0.105      2.165       0.326     0.126
   vio_checked_o      8     1      2.049      1.945      -0.103     0.028
   vio_edge_o         40    34     2.343      0.979      -0.206     0.041
   vio_lines_known_o  4     2      2.633      2.161      -0.196     0.167
   vio_offset_o       28    5      2.003      1.998      -0.159     0.016
   vio_unresolved_o   4     1      2.487      2.008      -0.127     0.028

Budget version 2 in the partition budget document follows from this table.
The flat check fails, as it must with a timing miss and ports over budget:

.. code-block:: text

   flat_timing: FAIL, setup func slow_1p08V_125C WNS -0.061 ns; hold func fast_1p32V_m40C
   WNS -0.038 ns; hold shift fast_1p32V_m40C WNS -0.038 ns; 121 lane pins over budget in
   mode func; 107 lane pins over budget in mode shift

Not checked: the typical corner, which the flat check does not time. The top's
port delays in a flat session count from the register nearest the mean over
all 22,319 registers of the chip rather than over the top's 5,946, so the
top's own port paths read differently here than in the top's sign-off run.
