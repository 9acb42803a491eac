lane_cts_route: clock tree, routing and GDS of the placed lane
==============================================================

Inputs: the placed lane of record (lane_flat_data_ram0, lane RTL of commit
``a778e23``), unchanged. Four stages follow it, ``make lane-cts``,
``lane-grt``, ``lane-route`` and ``lane-final``, each with its own ORFS
configuration on top of the placed lane's (``config_cts.mk`` and
``config_route.mk``), so that ``make lane-place check-lane`` still finds its
database up to date.

Clock tree
----------

The tree builder runs with leaf clusters of at most eight sinks, IHP's fanout
limit, clusters of 120 um and trunk buffers every 300 um. After the tree the
hook reads the constraints again with ``::clock_tree_built`` set, so that the
port delays count from the register nearest the mean clock arrival, and then
repairs setup and hold at both corners with margins of 0.05 ns and 0.10 ns.

The lane has three clock gates. ``u_lane_gate`` and ``u_config_gate`` sit at
the root of the tree, and ``u_read_gate`` behind the lane gate. The builder
balances the gated branches against the free ones with chains of up to 14
buffers, so every register sees 2.2 to 2.6 ns of insertion at the slow
corner, and the lane gate's own clock pin only 0.53 ns. A 100 um trunk spacing
and 60 um clusters gave 0.3 ns more insertion than the settings above:

.. list-table:: Tree settings, slow corner, before repair
   :header-rows: 1

   * - Buffer distance, cluster diameter (um)
     - Latency, earliest and latest (ns)
     - Clock buffers
     - Setup WNS (ns)
   * - 100, 60
     - 2.52, 3.24
     - 905
     - -1.72
   * - 200, 120
     - 2.21, 2.85
     - 761
     - -1.37
   * - 300, 120
     - 2.06, 2.72
     - 729
     - -1.22

The worst of these paths is the enable of ``u_lane_gate``. The builder moves
each clock gate to the middle of the branch that it drives, so the lane gate
ended 909 um from the logic of its enable at the north edge, behind a
``sg13g2_nand2_2`` with 0.16 pF of wire and a slew of 0.78 ns. Setup repair
left that net alone. The hook now puts a ``sg13g2_buf_16`` on each clock
gate's enable next to its driver when the two stand more than 200 um apart,
which it did for all three gates:

.. code-block:: text

   before  0.593    7.904 v u_lane_gate/_3_/Y (sg13g2_nand2_2)
           0.154    8.058 v u_lane_gate/u_cell/GATE (sg13g2_slgcp_1)
          -0.435            library setup time
   after   0.120    7.167 v u_lane_gate/_3_/Y (sg13g2_nand2_2)
           0.173    7.340 v u_lane_gate/enable_buffer11390/X (sg13g2_buf_16)
           0.122    7.462 v u_lane_gate/u_cell/GATE (sg13g2_slgcp_1)
          -0.268            library setup time
                           -0.148   slack (VIOLATED)

What is left is the budget itself. ``dsc_blank_i`` may arrive 4.00 ns after
the mean clock arrival of 2.55 ns, and passes four gates and the buffer into
a gate that is clocked at 0.53 ns of the next cycle. The lane keeps 0.77 ns
of the cycle there, where the lane's other inputs keep 3.05 ns. This one path
missed by 0.15 ns after the tree and meets by 0.05 ns on extracted wires,
where the register nearest the mean is
``u_edge_finder/previous_word[115]``. ORFS's own final report keeps the
register chosen after the tree and reads -0.16 ns. Either the budget of
``dsc_blank_i`` drops to 3.8 ns, or the lane gate's enable leaves
``dsc_blank_i`` out, before the lane is signed off.

The SRAM clock pins lie 0.05 to 0.08 ns after the registers' mean at the slow
corner and 0.03 to 0.04 ns after it at the fast one. Hold repair added 822
buffers, most of them at the SRAM data inputs, whose hold time is 0.85 to
0.91 ns at the slow corner.

``scripts/clock_report.tcl`` measures the tree in one session per corner:
every register clock pin and the clock pin of every SRAM, each at the midpoint
of its early and late arrival, as the port budgets count it. It fails above
5.1 ns of insertion or 0.6 ns of skew. An earlier version read the
constraints before the parasitics. The register nearest the mean then came
from a timing graph without wires, and input hold read 0.02 ns short where
the repair, which reads them the other way round, had left 0.10 ns.

.. code-block:: text

   corner slow
   insertion_delay_ns 2.726 limit 5.100 at u_strobe_queue/buffer_data[40]$_DFFE_PN0P_/CLK
   skew_ns 0.419 limit 0.600
   register_mean_ns 2.425
   sram_clock u_data_ram0/u_macro/A_CLK early 2.377 late 2.627 offset +0.077
   corner fast
   insertion_delay_ns 1.380 limit 5.100 at u_strobe_queue/read_word[7]$_DFF_PN0_/CLK
   skew_ns 0.298 limit 0.600

Routing
-------

Global routing keeps the placed lane's layer adjustments (0.65 on Metal2, 0.50
on Metal3, 0.15 above) and ends without overflow. Its repair added 50 buffers
for setup and 92 for hold, and 71 diodes cleared 68 antenna violations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           87327         59871           68.56%             0 /  0 /  0
   Metal3          161498         77342           47.89%             0 /  0 /  0
   Metal4          219952         90162           40.99%             0 /  0 /  0
   Metal5          273113         15732            5.76%             0 /  0 /  0

The first detailed route placed the fill cells before the router and skipped
antenna repair after it, since the fill leaves no room for a diode. The
router ended clean after four iterations, but 13 nets broke the antenna rule.
Fill now goes in after the router, as ORFS places it, and antenna repair runs
after the router. Two rounds of 13 and 4 diodes cleared it, and each round took
about four minutes of rerouting. Detailed routing took 14 minutes on 8 threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 13 diodes.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 130145 filler instances.

Results
-------

Setup and hold come from one corner a session, with parasitics estimated from
placement after the tree and global route, and extracted after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Clock tree
     - Global route
     - Final
   * - Setup WNS, slow (ns)
     - +0.025
     - -0.148
     - -0.119
     - +0.054
   * - Setup TNS, slow (ns)
     - 0.000
     - -0.148
     - -0.119
     - 0.000
   * - Hold WNS, slow (ns)
     - -0.456, ideal clock
     - +0.124
     - +0.118
     - +0.018
   * - Hold WNS, fast (ns)
     - n/a
     - +0.099
     - +0.099
     - -0.001
   * - Insertion delay, slow and fast (ns)
     - n/a
     - 2.726, 1.380
     - 2.724, 1.380
     - 2.581, 1.261
   * - Skew, slow and fast (ns)
     - n/a
     - 0.419, 0.298
     - 0.418, 0.298
     - 0.420, 0.290
   * - Global-route overflow
     - 0
     - n/a
     - 0
     - n/a
   * - Router violations
     - n/a
     - n/a
     - n/a
     - 0
   * - Antenna violations
     - n/a
     - n/a
     - 0
     - 0
   * - Standard cells, without fill
     - 30,262
     - 31,956
     - 32,196
     - 32,213
   * - Cell area (um2)
     - 481,369
     - 531,770
     - 534,934
     - 535,027
   * - Utilization of the core, macros included
     - 54.8%
     - 58.9%
     - 59.1%
     - 59.1%

Reproduce with ``make lane-final``, which runs the clock tree, both routes,
the final database and the clock reports on 8 threads in 21 minutes. Each
stage reruns when its inputs change, and the placed lane's stages keep their
own stamps. A second run from the clock tree gave the same clock tree
database and the same final figures.

On extracted wires the SRAMs' clock pins lie within 0.03 ns of the
registers' mean at both corners. The final database has 729 clock buffers, 88
diodes and 130,145 fill cells, and ``make lane-final`` writes
``6_final.odb`` and ``6_final.gds``.

.. code-block:: text

   corner slow
   parasitics extracted
   insertion_delay_ns 2.581 limit 5.100 at u_edge_finder/record[29]$_DFF_PN0_/CLK
   skew_ns 0.420 limit 0.600
   setup_wns_ns 0.054
   hold_wns_ns 0.018
   corner fast
   insertion_delay_ns 1.261 limit 5.100 at u_strobe_queue/read_word[30]$_DFF_PN0_/CLK
   skew_ns 0.290 limit 0.600
   hold_wns_ns -0.001

Open and not checked
--------------------

Hold misses by 1 ps at the fast corner on one endpoint,
``u_data_ram0/u_macro/A_DIN[33]``, after routing used up the 0.10 ns margin
of the repair after the tree. A hold margin of 0.15 ns, or one delay cell in
an ECO, would close it. The gating check of ``u_lane_gate`` meets by only
0.05 ns and rests on the budget of ``dsc_blank_i``, as above. Sign-off was
not run on the final database, nor the kit's DRC deck on the GDS, nor IR
drop.
