flat_timing_reference: flat timing with each level's own port reference
=======================================================================

Inputs: ``make flat-timing`` on the same netlists and extracted parasitics as
``flat_timing_first``, those of ``lane_eco`` (the lane's sign-off run) and
``top_signoff_first`` (the top's), four ``sta`` sessions of 68 to 79 s with
four threads. The partition budget is read from
``scripts/flat_timing/budget.tsv``, which holds versions 1 and 2. The lane's
SDC read by the run already holds version 2. The lane's results still come
from its version 1 run.

Cause
-----

The top's SDC takes its port delays from ``at_mean_arrival``, which picks the
register nearest the mean clock arrival over every register it sees. In the
top's own sign-off run the lanes and the SRAM are macros, so the mean is over
the top's 5,946 registers. In the flat session it was over all 22,319
register and SRAM clock pins of the chip, and the reference fell inside a
lane.

.. list-table:: Reference of the top's chip-port delays
   :header-rows: 1

   * - Corner
     - Flat, first run
     - Top's own run
   * - ``slow_1p08V_125C``
     - ``u_lane2/u_data_queue/buffer_data[128]``, mean 3.439 ns
     - ``u_combiner.lane_status[79]``, mean 3.853 ns
   * - ``fast_1p32V_m40C``
     - ``u_lane0/read_window[6]``, mean 1.532 ns
     - ``u_combiner.hit_clock[20]``, mean 1.696 ns

The ``fe_``, ``trig_``, ``rec_`` and test ports of the chip therefore counted
from an edge 0.414 ns early at the slow corner and 0.164 ns early at the fast
corner. With the derate on the reference's clock path that is 0.434 ns for
setup and 0.393 ns for hold at the slow corner, 0.172 and 0.155 ns at the
fast one. The lane pins whose paths start or end at a chip port
(``scan_in``, ``scan_out``, and ``rst_n`` in mode ``shift``) moved with them.
The budget split of each lane pin already counted from the mean of its own
instance, but that mean took in the instance's four SRAM clock pins, which
``at_mean_arrival`` leaves out as macros.

Fix
---

Once the top's SDC has sourced the sign-off SDC library, the session answers its
call of ``at_mean_arrival`` with the register nearest the mean over the top's
own registers. The latencies are the library's own, midway between early and
late at each register's active edge, and the register is chosen by the
library's rule, so the top's chip-port delays now count from the same pin as
in the top's own run. Every mean leaves the SRAMs out. The report sets the
chosen pin beside the one of the top's own run, and fails when the pin was
chosen on a mean other than the one the timed session gives.

The report also compares every path of the top with the top's own sign-off
run, endpoint by endpoint where both runs have the same startpoint:

.. code-block:: text

   mode   corner           check  paths          compared  flat worst  alone worst  mean flat-alone  largest
   func   slow_1p08V_125C  setup  chip ports     1329      0.544       0.544        -0.0000          -0.0001
   func   slow_1p08V_125C  setup  top registers  16561     -0.061      -0.061       -0.0003          -0.0278
   func   fast_1p32V_m40C  hold   chip ports     1318      0.151       0.151        -0.0000          0.0001
   func   fast_1p32V_m40C  hold   top registers  16571     0.066       0.066        0.0000           -0.0094
   shift  slow_1p08V_125C  setup  chip ports     7277      32.776      32.776       -0.0005          -0.0028

.. list-table:: Chip-port paths of the top, flat less the top's own run (ns)
   :header-rows: 1

   * - Mode, corner, check
     - First run, mean
     - First run, range
     - This run, mean
     - This run, range
   * - ``func`` slow setup
     - +0.369
     - -0.434 to +0.434
     - 0.000
     - -0.0001 to +0.0001
   * - ``func`` slow hold
     - -0.333
     - -0.393 to +0.393
     - 0.000
     - -0.0001 to +0.0001
   * - ``func`` fast setup
     - +0.146
     - -0.172 to +0.172
     - 0.000
     - -0.0001 to +0.0001
   * - ``func`` fast hold
     - -0.132
     - -0.155 to +0.155
     - 0.000
     - 0.0000 to +0.0001
   * - ``shift`` slow setup
     - +0.422
     - -0.434 to +0.434
     - -0.0005
     - -0.0028 to +0.0001

The top's chip-port paths now read as in the top's own run to within 3 ps.
Among the paths between the top's own registers the largest difference is
28 ps, at ``u_cfg_parser.cfg_data[8]``, whose output net runs to a lane pin.
The top's own run loads that pin with the lane's Liberty pin capacitance, the
flat session with the lane's own wire and cells.

One difference stays between the lane's own run and the split. The lane's
own run counts its port delays from its reference register's late clock
arrival for setup (2.396 ns against a mean of 2.282 ns at the slow corner)
and from its early arrival for hold (0.946 against 0.996 ns at the fast
corner). The budget, and the split here, count from the mean. The lane's own
run is therefore stricter on the lane by 0.114 ns in setup and 0.050 ns in
hold, on inputs and outputs alike.

Timing
------

.. code-block:: text

   mode   corner           setup WNS  TNS   failing  hold WNS  TNS   failing  run s
   func   slow_1p08V_125C  -0.061     -0.1  1        0.123     0.0   0        79
   func   fast_1p32V_m40C  2.503      0.0   0        -0.038    -0.1  3        68
   shift  slow_1p08V_125C  31.750     0.0   0        0.122     0.0   0        70
   shift  fast_1p32V_m40C  35.233     0.0   0        -0.038    -0.1  3        73

.. list-table:: Before and after (ns)
   :header-rows: 1

   * - Figure
     - ``flat_timing_first``
     - ``flat_timing_reference``
   * - Setup WNS, ``func`` slow
     - -0.061
     - -0.061
   * - Hold WNS, ``func`` fast
     - -0.038, 5 endpoints
     - -0.038, 3 endpoints
   * - Worst hold of the top's own paths, fast
     - -0.004
     - +0.066
   * - Setup WNS, ``shift`` slow
     - 32.184
     - 31.750
   * - Clock insertion, slow
     - 4.413
     - 4.413
   * - Skew within a lane instance, slow
     - 0.462
     - 0.462

The setup miss on the slot clock gate of the link and the hold misses from
the lanes' ``vio_`` outputs into the combiner (-0.038 ns from lane 1, -0.014
ns from lane 3) stay as they were. The two hold misses of -0.004 ns at the
front-end pin registers came from the early reference and are gone, as in
the top's own run. The ``shift`` setup WNS fell by 0.434 ns on ``rst_n``,
which in that mode comes from the chip port into the lanes' reset pins.

Budget against the flat arrivals
--------------------------------

``ports.tsv`` gives every bit of every lane instance in both modes, with the
arrival and required time from the instance's mean, the four margins against
version 2 and the same against version 1. ``ports_summary.txt`` has them by
port group. The worst margins over the four lanes in mode ``func``, against
version 1, before and after the fix:

.. code-block:: text

                      flat_timing_first                      flat_timing_reference
   port               over  top_setup lane_setup top_hold lane_hold   over  top_setup lane_setup top_hold lane_hold
   cfg_address_i      3      0.477    -0.051     0.459    0.411       3      0.477    -0.051     0.459    0.411
   cfg_data_i         4      0.101    -0.042     0.173    0.345       4      0.101    -0.042     0.173    0.345
   cfg_write_i        1      1.953    -0.075     0.176    0.487       1      1.953    -0.075     0.176    0.487
   dsc_blank_i        2      1.546    -0.030     0.416    0.516       2      1.546    -0.030     0.416    0.516
   dsc_desc_i         12    -0.191     1.151     0.230    0.449       12    -0.191     1.151     0.230    0.449
   dsc_time_i         8     -0.475    -0.245     0.294    0.333       8     -0.475    -0.245     0.294    0.333
   rst_n              0      1.037     0.167     0.372    0.282       0      1.037     0.167     0.372    0.282
   scan_in            13    -1.063     2.081     0.098   -0.029       16    -1.497     2.081     0.253   -0.029
   scan_out           16    -0.770     2.061     0.177    0.124       12    -0.336     2.061     0.022    0.124
   smp_data_i         0      1.560     1.648     0.143    0.083       0      1.560     1.648     0.143    0.083
   smp_strobe_i       18    -0.769     1.205     0.148    0.074       18    -0.769     1.205     0.148    0.074
   smp_time_i         0      0.302     1.813     0.291    0.122       0      0.302     1.813     0.291    0.122
   smp_valid_i        1     -0.105     2.165     0.326    0.126       1     -0.105     2.165     0.326    0.126
   vio_blank_o        0      -         2.784     -        0.058       0      -         2.784     -        0.057
   vio_checked_o      1      2.049     1.945    -0.103    0.028       1      2.049     1.945    -0.103    0.028
   vio_edge_o         34     2.343     0.979    -0.206    0.041       34     2.343     0.979    -0.206    0.041
   vio_edges_o        0      2.428     2.564     0.081    0.037       0      2.428     2.564     0.081    0.037
   vio_lines_known_o  2      2.633     2.161    -0.196    0.167       2      2.633     2.161    -0.196    0.166
   vio_lines_o        0      2.489     2.525     0.063    0.022       0      2.489     2.526     0.063    0.022
   vio_offset_o       5      2.003     1.998    -0.159    0.016       5      2.003     1.998    -0.159    0.016
   vio_record_o       0      2.379     2.482     0.051    0.031       0      2.379     2.482     0.051    0.031
   vio_unresolved_o   1      2.487     2.008    -0.127    0.028       1      2.487     2.008    -0.127    0.028
   vio_valid_o        0      2.672     2.542     0.079    0.046       0      2.672     2.542     0.079    0.046
   vio_write_o        0      2.455     2.661     0.076    0.030       0      2.455     2.661     0.076    0.030

Only the scan ports move. ``scan_in`` comes from the chip's scan input pins,
which now count from an edge 0.434 ns later at the slow corner and 0.155 ns
later at the fast one, so its top setup falls and its top hold rises.
``scan_out`` goes to the chip's scan output pins, whose required times now
count from the later edge too, so its top setup rises and its top hold falls.
The SRAMs left out of each instance's mean change no other margin by more than
1 ps. In all, 1,408 bits meet version 1 in mode ``func`` and 120 do not,
against 1,407 and 121 before. ``vio_blank_o`` has no top side, since no cell
of the top reads it.

Against version 2, with ``dsc_time_i`` kept at 4.00 / 0.10 ns, mode ``func``:

.. code-block:: text

   port               version 2     over  top_setup lane_setup top_hold lane_hold
   cfg_address_i      3.75 / 0.10   0      0.227     0.199     0.459    0.411
   cfg_data_i         3.95 / 0.10   0      0.051     0.007     0.173    0.345
   cfg_write_i        3.75 / 0.10   0      1.703     0.175     0.176    0.487
   dsc_blank_i        3.50 / 0.10   0      1.046     0.470     0.416    0.516
   dsc_desc_i         4.35 / 0.10   0      0.159     0.801     0.230    0.449
   dsc_time_i         4.00 / 0.10   8     -0.475    -0.245     0.294    0.333
   rst_n              3.00 / 0.10   0      1.037     0.167     0.372    0.282
   scan_in            5.10 / 0.05   8     -0.397     0.981     0.303   -0.079
   scan_out           4.30 / 0.00   0      0.464     1.261     0.022    0.124
   smp_data_i         4.00 / 0.10   0      1.560     1.648     0.143    0.083
   smp_strobe_i       4.80 / 0.10   0      0.031     0.405     0.148    0.074
   smp_time_i         4.00 / 0.10   0      0.302     1.813     0.291    0.122
   smp_valid_i        4.15 / 0.10   0      0.045     2.015     0.326    0.126
   vio_blank_o        3.50 / -0.25  4      -         2.784     -       -0.193
   vio_checked_o      3.50 / -0.25  8      2.049     1.945     0.147   -0.222
   vio_edge_o         3.50 / -0.25  18     2.343     0.979     0.044   -0.209
   vio_edges_o        3.50 / -0.25  8      2.428     2.564     0.331   -0.213
   vio_lines_known_o  3.50 / -0.25  4      2.633     2.161     0.054   -0.084
   vio_lines_o        3.50 / -0.25  36     2.489     2.526     0.313   -0.228
   vio_offset_o       3.50 / -0.25  28     2.003     1.998     0.091   -0.234
   vio_record_o       3.50 / -0.25  4      2.379     2.482     0.301   -0.219
   vio_unresolved_o   3.50 / -0.25  4      2.487     2.008     0.123   -0.222
   vio_valid_o        3.50 / -0.25  4      2.672     2.542     0.329   -0.204
   vio_write_o        3.50 / -0.25  4      2.455     2.661     0.326   -0.220

In mode ``func`` 138 bits are over version 2 and in mode ``shift`` 134. The
``vio_`` outputs miss on the lane's side because version 2 asks the lane to
hold them 0.25 ns past its mean edge, and the lane of ``lane_eco`` was built
for 0.00 ns. ``dsc_time_i`` misses on both sides, since the register copy
over each lane that version 2 relies on is not in these results. ``scan_in``
misses its top setup by 0.397 ns with the corrected reference, and its lane
hold by 0.079 ns, since the minimum of 0.05 ns takes 0.05 ns from the lane's
hold where 0.10 ns already left it 0.029 ns short. Mode ``shift`` gives the
same margins, except that the lane setup margins are 30 ns and more, and that
``rst_n``, which comes from the chip port in that mode, has 1.083 ns of top
setup margin and no hold check.

The check now also compares the port delays of the lane's SDC with version 2.
Here they agree for all 400 ports in both modes. With the session budgets
read from the version 1 SDC, as in ``flat_timing_first``, the same report
fails and names the ten groups that differ. The report also states that the
lane's own sign-off run read version 1.

.. code-block:: text

   flat_timing: FAIL, setup func slow_1p08V_125C WNS -0.061 ns; hold func fast_1p32V_m40C
   WNS -0.038 ns; hold shift fast_1p32V_m40C WNS -0.038 ns; 138 lane pins over budget
   version 2 in mode func; 134 lane pins over budget version 2 in mode shift

Not checked
-----------

The typical corner, which the flat check does not time. ``make
flat-timing-dev`` was not run again. ``make flat-timing-broken`` was, and
still refuses the renamed lane SPEF. A session whose top SDC takes no
reference from ``at_mean_arrival`` stops, which was tried once with a copy of
the SDC. The lane-side margins against version 2 cannot be judged until the
lane is built to version 2, and the top-side margins of ``dsc_time_i`` until
the top drives it from a copy of the descriptor time register.
