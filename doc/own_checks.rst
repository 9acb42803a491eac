Scan shift and four-state reset checks
======================================

Sign-off does not trace scan chains and does not simulate the netlist from an
unknown state. Two simulations of the project cover both. They run on the
netlists that OpenROAD writes from the placed databases of ``trig_lane`` and
``ephraim_trig``, and each fails when it cannot run: a missing database, tool
or model, a netlist that does not parse, or a bench that does not finish.

.. code-block:: sh

   make check-scan            # every chain of the lane and of the top
   make check-reset           # no control output unknown after reset
   make check-scan-broken     # passes only if a cut chain is found
   make check-reset-broken    # passes only if a flop without reset is found

The targets are in ``flow/checks.mk``, which the Makefile includes after the
flows. They read ``3_place.odb`` of each level. ``CHECK_STAGE`` names a later
stage, for example ``make check-scan CHECK_STAGE=6_final``, which takes the
final databases of the post-route ECO of both levels.
Everything they write lies under ``build/checks/STAGE``. They use four
threads. On the final netlists of ``lane_budget_v2`` and ``top_clocks`` both
pass: the lane's 4 chains shift in 1,535 cycles and the top's 20 in 2,034,
and none of the 19 control outputs is unknown after a reset of three clocks.

Netlists
--------

``scripts/scan_shift/write_netlist.tcl`` reads a database and writes its
Verilog. A lane stitched before commit ``ffffa4f`` kept the four tie cells that
held ``scan_out`` low in the RTL, on nets still named ``scan_out[0]`` to
``scan_out[3]``, while the ports themselves had moved to the chains. Written as
they are, those names would make each tie a second driver of its port. The
script renames such nets before writing and lists them in its log. The lane's
stitching step now removes those tie cells, so the databases of
``lane_budget_v2`` have none.

Scan shift
----------

``scripts/scan_shift/scan_chains.py`` traces each chain from its ``scan_in``
port through buffers and inverters to the ``SCD`` pin of a scan flop, and on
from that flop's ``Q``, until it reaches a ``scan_out`` port. A chain that
forks, ends at the wrong port or meets a flop twice stops the check, and so
does a scan flop that lies on no chain. The number of chains must be 4 in the
lane and 20 in the top. In the top each lane instance is crossed with the
lengths of the lane's own trace.

The bench ``scripts/scan_shift/scan_shift_tb.sv`` runs in Verilator. The cell
models come from the slow-corner Liberty through Yosys's ``read_liberty``.
``scripts/scan_shift/kit_cells.v`` adds the clock gate ``sg13g2_slgcp_1``,
which ``read_liberty`` leaves out, and the SRAM as a black box whose outputs
are 0. The bench holds ``rst_n`` low for two clocks and then shifts with
``scan_en`` and ``test_mode`` high and ``clk`` at 40 ns. A random stream runs
into every ``scan_in`` for the length of the longest chain plus 512 clocks.
Each bit must appear at its ``scan_out`` exactly the traced length later, with
the chain's inversion. The top's bench instantiates the placed lane's netlist
in all four lanes, so chains 0 to 15 run through real lanes and the top's
wiring between the ports and the lanes is checked too.

.. list-table:: Chains of the final netlists of ``lane_budget_v2`` and ``top_clocks``
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Scan flops
     - Flops without scan
   * - ``trig_lane``
     - 0 to 3
     - 1023, 1023, 1023, 1020
     - 4089
     - none
   * - ``ephraim_trig``, own logic
     - 16 to 19
     - 1522 each
     - 6088
     - the two stages of ``trig_reset_sync``
   * - ``ephraim_trig``, through the lanes
     - 0 to 15
     - as the lane's, in the order of lane 0 to 3
     - 16356
     -

The top's lengths equal those that its stitching step reports. Every bit
arrived after its chain's length on all 20 chains, with no chain inverted.
The first trial, on the placed top of run ``top_place_columns``, had 1,486
flops on each top chain, before the per-lane registers of commit
``a67f378``.

Four-state reset
----------------

The bench ``scripts/reset_four_state/reset_tb.v`` runs in Icarus on the top's
netlist together with the lane's. It uses the kit's cell models and the
functional model of the SRAM, so that every flop, latch and SRAM word starts
unknown. Icarus orders zero-delay flops behind a clock gate or buffer badly,
so the check builds a copy of the cell models in which each flop's ``Q`` has a
delay of 0.1 ns. ``rst_n`` is low from the start for three rising edges of
``clk``, the specification's minimum, and ``clk`` runs at 7.27 ns. The inputs
stay idle: no valid or configuration word, samples at zero, no credit,
``rec_ready_i`` high, ``scan_en`` and ``test_mode`` low.

From the release of ``rst_n`` the bench samples at every falling edge of
``clk`` for 96 clocks, past the end of the lanes' first blanking interval. It
first confirms that the outputs start unknown, since a two-state run would
pass trivially.

.. list-table:: Control outputs checked
   :header-rows: 1

   * - Level
     - Outputs
   * - ``ephraim_trig``
     - ``trig_o``, ``rec_valid_o``, ``rec_link_o``
   * - each ``trig_lane`` instance
     - ``vio_record_o``, ``vio_valid_o``, ``vio_blank_o``, ``vio_unresolved_o``

All 19 outputs were unknown before the first clock edge and none was unknown
in any of the 96 clocks. ``trig_time_o`` and ``rec_data_o`` are reported but
not judged, and were known throughout as well. ``rec_link_o`` rose 9 clocks
after the release. A reset of one or two rising edges also passed, since the
synchronizer holds the internal reset low for two clocks after ``rst_n``
rises.

Results
-------

.. list-table:: First trial on the placed databases of ``lane_flat_data_ram0`` and ``top_place_columns``, four threads
   :header-rows: 1

   * - Target
     - Result
     - Time
     - Of which
   * - ``check-scan``
     - pass, 4 and 20 chains
     - 97 s
     - Verilator builds of 24 s (lane) and 68 s (top), shifts under 0.1 s
   * - ``check-reset``
     - pass, 19 outputs over 96 clocks
     - 22 s
     - Icarus build 9 s, run 12 s
   * - ``check-scan-broken``
     - fails as intended
     - 107 s
     - 239 of 512 bits wrong on lane chain 0, 258 on top chain 16
   * - ``check-reset-broken``
     - fails as intended
     - 21 s
     - ``rec_link_o`` unknown from clock 4 on

Each broken copy changes one pin of the netlist. The scan copy ties low the
``SCD`` pin of the middle flop of the first chain that holds the level's own
flops. The reset copy ties high the ``RESET_B`` pin of
``u_link_tx.ready_run[0]``, a count that holds its value, so its unknown
start reaches ``rec_link_o``. A flop without reset whose input is already
known clears on its first clock edge, and this check cannot find it.

Limits
------

Both simulations are zero-delay and judge function only. Hold on the shift
paths, where flops behind a clock gate follow flops on the free clock without
a lockup latch, is left to the shift mode of the timing sign-off. At
``3_place`` there is no clock tree yet. In Icarus the delay on ``Q`` covers
its buffers once it is built. The scan bench does not judge the SRAMs, which
are not on any chain.

Flat timing across the hierarchy
--------------------------------

Sign-off times each level alone, and at the top it sees each lane only
through the lane's Liberty view. We also time ``ephraim_trig`` flat, with
every lane instance timed from its own cells and parasitics, and read the
partition budget against the arrivals found there.
``scripts/flat_timing/flat_timing.tcl`` runs in OpenSTA (``sta``), one
session for each mode and corner: ``func`` and ``shift`` at
``slow_1p08V_125C`` and ``fast_1p32V_m40C``. A session reads the cell and SRAM
Liberty of its corner and both netlists, and links ``ephraim_trig``. No view
of ``trig_lane`` is read. The top's SPEF is read first, and then the lane's
SPEF once for each instance with ``read_spef -path u_laneN``, which adds the
lane's side of each port net to the network that the top's SPEF began at the
lane pin. The constraints are the top's SDC, read as sign-off reads it, with
``::SIGNOFF_MODE`` set and ``::clock_tree_built`` at 1, and the session times
on-chip variation with recovery, removal and clock-gating checks.

.. code-block:: sh

   make flat-timing           # four sessions and the report, on the final results
   make flat-timing-dev       # the same on the placed top, with estimated parasitics
   make flat-timing-broken    # passes only if a lane SPEF that annotates nothing is refused

The targets are in ``flow/flat.mk``. The sessions run one after another with
four threads each. Everything lands under ``build/flat``: one folder for each
mode and corner with the timer's log, the endpoints, the lane pins, the paths
across the lanes' edges and the budget as read, and for the whole run
``report.txt``, ``summary.json`` and ``ports.tsv``. The last holds every bit of
every lane instance in both modes.

.. list-table:: Inputs of ``make flat-timing``
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_LANE_NETLIST``
     - ``build/signoff/trig_lane.full/layout/final.v``
   * - ``FLAT_TOP_NETLIST``
     - ``build/signoff/ephraim_trig.full/layout/final.v``
   * - ``FLAT_LANE_PARASITICS``
     - ``build/signoff/trig_lane.full/parasitics``, one SPEF for each corner
   * - ``FLAT_TOP_PARASITICS``
     - ``build/signoff/ephraim_trig.full/parasitics``
   * - ``FLAT_LANE_TIMING``
     - ``build/signoff/trig_lane.full/timing``, the lane's own endpoint slacks

Each netlist comes from the same sign-off run as its SPEF. The flow's
``6_final.v`` leaves out the antenna diodes, while the extracted SPEF names
them as nodes. Where the wire runs through a diode pin, its RC tree then falls
apart. In a first trial with ``6_final.v``, six nets inside each lane (one
of them an SRAM address) and the port nets ``cfg_address_i[0]`` and
``cfg_address_i[1]`` were left partly unannotated.

What stops the check
~~~~~~~~~~~~~~~~~~~~

Any of the following ends the target with a non-zero status. The timer's
errors stop its session, and the report refuses any warning or error in a
session log and any line of the session files that it does not know.

.. list-table::
   :header-rows: 1

   * - Condition
     - Found by
   * - a missing netlist, SPEF or Liberty file
     - the make recipe, before the session
   * - a cell without a model, a lane instance that is not a linked ``trig_lane``, or a Liberty view of ``trig_lane``
     - the session, after linking
   * - a driver with loads but no parasitics, or a net only partly annotated, in the top or in any lane
     - the session, from ``report_parasitic_annotation``
   * - a net with more drivers than the layout has
     - the same
   * - a clock that is not propagated after the SDC
     - the session
   * - a command of the lane's SDC that the budget reader does not know
     - the session
   * - negative setup slack at the slow corner, negative hold slack at either corner, or a lane pin over its budget
     - the report, after writing its files
   * - in mode ``func``, an output register of ``trig_o``, ``trig_time_o``, ``rec_valid_o``, ``rec_data_o`` or ``rec_link_o`` without a timed path from the reset synchronizer, or such a path with negative slack
     - the report, from ``output_clear.tsv``

The link and trigger output registers clear synchronously, so their clear is
an ordinary path from the synchronizer's second stage through the reset tree
to each register's data input. The session finds the registers from the paths
to those ports and writes the worst setup and hold slack of the clear path to
each in ``output_clear.tsv``, and the report shows the worst of each session.

The top's SDC does not call ``set_propagated_clock`` itself. Its call of
``at_mean_arrival`` does, once ``::clock_tree_built`` is set, and the session
checks the result.

Budget against flat arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both versions of the budget are in ``scripts/flat_timing/budget.tsv``, and
each pin is judged against version 2 with version 1 beside it. The lane's SDC
runs in each mode in a Tcl interpreter of its own, in which each SDC command
records its arguments. This gives the period of 7.27 ns and the
uncertainties of 0.22 and 0.05 ns, and the check fails where the SDC's port
delays differ from version 2 in the table. The report writes one row for each
bit, mode and instance to ``ports.tsv`` and a summary by port group to
``ports_summary.txt``.

A lane pin has no timing node of its own, so each port is read at its
lane-side cell pins: the loads of an input and the driver of an output. The
short wire from the lane's edge to that pin is counted to the top. An output's
required time is its arrival plus the worst slack at the top's loads of that
port, so that lane cells on the same net do not count. Every time is taken
from the mean clock arrival at that instance's own registers at the same
corner, midway between early and late as in ``at_mean_arrival``. The maximum
comes from the slow corner and the minimum from the fast one. With D for the
port's delay in the lane's SDC, P for the period and U for the uncertainty,
each pin gets four margins, positive where the budget is met.

.. list-table::
   :header-rows: 1

   * - Margin
     - Input
     - Output
   * - top setup
     - D max - arrival max
     - required max - (P - U setup - D max)
   * - lane setup
     - required max - D max
     - (P - U setup - D max) - arrival max
   * - top hold
     - arrival min - D min
     - (U hold - D min) - required min
   * - lane hold
     - D min - required min
     - arrival min - (U hold - D min)

The two setup margins of a pin add up to its flat setup slack, and the two
hold margins to its hold slack, so the budget only says which side takes the
miss. For a ``vio_`` output in ``func``, the lane keeps 7.27 - 0.22 - 3.50 =
3.55 ns. A pin whose margins cannot be computed is listed as untimed with its
reason: a constant, no cell of the lane on the pin, or no constrained path.
``clk`` is listed as the clock.

Result on the built chip
~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on the sign-off outputs of ``top_clocks`` and
``lane_budget_v2`` fails. Every path meets, with setup +0.037 ns and hold
+0.001 ns. The largest clock insertion is 4.329 ns and the largest lane skew
is 0.400 ns, both within their limits. But 13 ``scan_out`` bits miss budget
version 2 on the top's setup side, the worst by 0.888 ns (run record
``top_clocks``). *Partition budget*, section Version 2 in flat timing,
gives the cause and a fix that is not landed yet.

Trial on the placed top
~~~~~~~~~~~~~~~~~~~~~~~

Before the top was routed, the check was first run with ``make
flat-timing-dev``. It writes the placed top's netlist and parasitics
estimated from its placement (one set for both corners), and takes the lane's
netlist, SPEFs and slacks from the lane's sign-off run. The lane's netlist
still had the four tie cells on ``scan_out[0]`` to ``scan_out[3]`` that the
stitching step now removes, which the check refused as nets with two drivers.
The trial ran on a copy without them (``FLAT_DEV_LANE_NETLIST``). The placed
top has no clock tree, so its clock net drives every register of the top and
the four lane clock pins straight from the port, and all figures below are far
from what the routed top will give. They show that the check runs.

.. list-table:: Placed top, estimated top parasitics, four threads
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Failing
     - Hold WNS (ns)
     - Failing
     - Time (s)
   * - ``func``
     - slow
     - -22.607
     - 6885
     - -65.462
     - 36351
     - 55
   * - ``func``
     - fast
     - -14.037
     - 1932
     - -48.421
     - 37000
     - 56
   * - ``shift``
     - slow
     - 2.641
     - 0
     - -65.462
     - 14890
     - 56
   * - ``shift``
     - fast
     - 18.680
     - 0
     - -48.419
     - 14993
     - 54

Every lane net and every top net with a load was annotated: 32,615 nets in
each lane and 22,071 in the top, with only the 126 unloaded outputs of each
lane (clock-tree dummy loads and unread SRAM data bits) and 80 unread top
inputs left out. Of the 1,604 lane pins in ``func``, 1,528 missed their
budget, 72 were untimed and 4 were the clock. The untimed pins of each lane
are ``scan_en`` (held by case analysis), the constant ``vio_offset_o[0]`` to
``vio_offset_o[2]``, and 14 inputs that reach no cell: ``test_mode``,
``cfg_data_i[16]`` to ``cfg_data_i[23]``, ``dsc_desc_i[2]``, ``[15]``,
``[18]`` and ``[31]``, and ``smp_time_i[7]``.

Shown to fail
~~~~~~~~~~~~~

``make flat-timing-broken`` copies the lane's slow SPEF with every name of its
name map prefixed, as a SPEF of another lane build would read, and runs the
first session on it. The session stopped after 20 s with 32,208 unannotated
drivers in each lane, and the target passed. Before the top's first sign-off
run, ``make flat-timing`` itself stopped at the missing
``build/signoff/ephraim_trig.full/layout/final.v``, and a session on the lane's
netlist with its tie cells stopped with "16 nets have more drivers than the
layout".

Limits
~~~~~~

Reading each port at a cell pin moves the lane's stretch of wire, from the
edge to its port buffer, into the top's share. A pin's required time is taken
from its worst-slack path and its arrival from its latest path. The two differ
only where two clocks or exceptions meet at one pin. In the flat session,
``at_mean_arrival`` of the top's SDC answers with the register nearest the
mean over the top's own registers, as it does in the top's own run. The
session compares the top's port paths with that run (run record
``flat_timing_reference``). The lane's margins count from the mean clock
arrival of each instance, as the budget does. The lane's own run counts from
the late and early arrival of its reference register instead, which is
stricter on the lane by about 0.11 ns in setup and 0.05 ns in hold.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The specification limits the clock insertion delay to 5.1 ns and the skew
within a partition to 0.6 ns. Each level's own clock report sees only its own
tree, so every flat session also measures the clock from the ``clk`` port
through the top's tree and each lane's tree. The sinks are the register clock
pins that ``all_registers`` lists, which include the ``A_CLK`` pin of every
SRAM. Clock gates pass the clock on and are no sinks.

At each sink we read the propagated arrival of the rising edge of ``clk``,
early and late. The largest insertion delay is the latest late arrival, which
carries the 5% late derate of the SDC, and the earliest sink is the smallest
early arrival. For skew, a sink's latency is the midpoint of its early and
late arrival, as in the lane's own clock report and in ``at_mean_arrival``,
so that the derate is not counted as skew. The skew of an instance is its
largest latency less its smallest. It is judged for ``u_lane0`` to
``u_lane3`` and reported for the top's own registers, which form no
partition. Insertion is judged over every sink of the chip.

Each session writes ``clock_sinks.tsv`` with the early, late and midpoint
arrival of every sink, and one ``clock`` line for each instance in its facts.
The report prints both tables, with the sink counts and the pins at either end
of each skew, and ``summary.json`` carries them under ``clock``.

.. list-table:: Clock settings of ``flow/flat.mk``
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``FLAT_INSERTION_LIMIT``
     - 5.1
     - largest insertion delay (ns)
   * - ``FLAT_SKEW_LIMIT``
     - 0.6
     - largest skew within a lane instance (ns)
   * - ``FLAT_MIN_SINKS``
     - 1000
     - fewest sinks of an instance, about a quarter of a lane's

A miss of a clock limit ends the report with status 3. The report ends with
status 2, after writing its files, when it cannot trust the count of sinks:
a register or SRAM clock pin without a rising edge of ``clk``, an instance
with fewer sinks than ``FLAT_MIN_SINKS``, an SRAM whose clock pin is not a
clocked sink, or lane instances with different counts. A timing miss alone
gives status 1. ``make flat-timing`` fails on each of them.
``make flat-timing-dev`` accepts status 1, and status 3 only on the placed
top, which has no clock tree and gives insertion delays of 27 to 38 ns.

To see realistic figures before the top is routed, the dev target can read
the top's clock-tree database. Its netlist and parasitics are written as for
the placed top, with parasitics estimated from the placement, and everything
lands in ``build/flat/dev/4_cts``. The top's flow rewrites its results, so we
point the target at a copy.

.. code-block:: sh

   make flat-timing-dev FLAT_DEV_STAGE=4_cts FLAT_DEV_TOP_ODB=build/flat/cts/ephraim_trig.4_cts.odb \
     FLAT_DEV_LANE_NETLIST=build/flat/lane/trig_lane.v FLAT_LANE_PARASITICS=build/flat/lane \
     FLAT_LANE_TIMING=build/flat/lane/timing

The lane's netlist, SPEFs and slacks were copied from its whole sign-off run in
``lane_eco`` (``SIGNOFF PASS``). Every instance had all its sinks clocked:
4,089 registers and 4 SRAMs in each lane, and 5,946 registers and 1 SRAM in the
top. The figures in ``shift`` equal those in ``func`` to the picosecond, since
both modes use the same tree.

.. list-table:: Top at ``4_cts`` with estimated parasitics, lanes from sign-off, both modes (ns)
   :header-rows: 1

   * - Corner
     - Insertion max
     - Earliest sink
     - Skew ``u_lane0`` to ``u_lane3``
     - Skew of the top
   * - slow
     - 4.355
     - 3.199
     - 0.471, 0.471, 0.458, 0.463
     - 0.589
   * - fast
     - 2.367
     - 1.552
     - 0.309, 0.309, 0.304, 0.305
     - 0.366

At the slow corner the latest sink is ``u_fe_rx.digital_samples[436]`` in the
top, and the latest lane sink is ``u_edge_finder/record[29]`` of ``u_lane0``
at 4.344 ns. In every lane the skew runs from ``data_word_middle[44]`` to
``u_edge_finder/record[29]``, the same pins as in the lane's own report, which
reads 0.480 ns at slow and 0.285 ns at fast on its final database. The top's
tree adds 1.4 ns (``u_lane3``) to 1.7 ns (``u_lane0``) ahead of the lane's
clock pin. The clock part of a session takes about 5 s of its 55 s.

To show that the check fails, the same command was run with
``FLAT_SKEW_LIMIT=0.45``, below every lane's skew at slow. The report named
the slow skew of all four lanes in both modes and ended with status 3, which
stopped the target. A copy of the top's SDC that holds ``A_CLK`` of
``u_lane2/u_strobe_ram/u_macro`` at 0 by case analysis, given as
``FLAT_TOP_SDC``, stands in for a tied SRAM clock pin. The report then found
one unclocked pin and 3 of 4 SRAMs clocked in ``u_lane2`` and ended with
status 2. A top netlist that ties the ``clk`` pin of ``u_lane2`` does not get
that far, since the session stops with "no register clock pin in u_lane2".

The top's figures rest on parasitics estimated from placement, one set for
both corners. The top's own skew of 0.589 ns is not judged, but it would
leave only 11 ps under the partition's limit. Only the rising edge is read, which suits a design whose
every flop and SRAM takes the rising edge. A sink clocked on the falling edge
would count as unclocked and stop the check.

Checks on bad inputs
--------------------

Each own check has been run on a bad input as well as on a good one, so that
its pass means something. A bad input changes one value in a copy. For scan
shift, four-state reset and the flat sessions, the make targets above plant
the fault themselves. The floorplan, placement and die outline checks were run
on copies of the placed databases of ``lane_budget_v2`` and ``top_closure``.
The die outline read the die of the placed top, which placement keeps as the
floorplan set it. Each passed on the unchanged copy and failed on the changed
one, with the one message in the table and no other. The port report was run
on a copy of the sessions of ``flat_timing_second``.

.. list-table:: Own checks on a bad input
   :header-rows: 1
   :widths: 18 30 32 20

   * - Check
     - Bad input
     - Message
     - Repeatable as
   * - ``check-scan``
     - ``SCD`` of a flop in the middle of a chain tied low
     - ``scan_shift: FAIL`` on both levels, as in the results above
     - ``make check-scan-broken``
   * - ``check-reset``
     - ``RESET_B`` of ``u_link_tx.ready_run[0]`` tied high
     - ``reset_four_state: FAIL``, as in the results above
     - ``make check-reset-broken``
   * - ``flat-timing``, sessions
     - lane SPEF whose name map matches no net
     - ``flat_timing: FAIL, unannotated nets in ... u_lane0``
     - ``make flat-timing-broken``
   * - ``flat-timing``, port report
     - version 2 of ``vio_*`` at 3.40 ns instead of 3.50 ns in ``budget.tsv``
     - ``the lane's SDC is not at budget version 2 in mode func, 1 groups differ (vio_*)``, and the same for ``shift``
     - by hand
   * - ``flat-timing``, port report
     - ``vio_record_o`` of ``u_lane0`` 0.1 ns earlier at the fast corner in ``func``
     - ``4 lane pins over budget version 2 in mode func``, with that pin at -0.051 ns on the lane's hold side
     - by hand
   * - ``check-lane``, placement
     - ``u_data_ram0/u_macro`` moved 1 nm east
     - ``macro u_data_ram0/u_macro is off the manufacturing grid``
     - ``[[fault]]`` ``lane_macro_off_grid``
   * - ``check-lane``, floorplan
     - pin ``vio_record_o`` moved one track, 0.48 um, south of the edge
     - ``pin vio_record_o is not on the north edge``
     - ``[[fault]]`` ``lane_pin_off_edge``
   * - ``check-lane``, floorplan
     - ``LANE_UTILIZATION`` at 53 in a copy of the lane's configuration
     - ``the flow sets LANE_UTILIZATION to 53, the target is 52``
     - by hand
   * - ``check-top``, floorplan
     - die widened by one site of 0.96 um
     - ``die is 3641.280 by 1820.160 um, not twice as wide as tall``
     - ``[[fault]]`` ``top_die_one_site_wider``
   * - ``check-top``, floorplan
     - port ``trig_o`` moved one track south of the edge
     - ``port trig_o is not on the north edge``
     - by hand
   * - ``check-top``, placement
     - descriptor SRAM moved 1 nm east
     - ``macro u_desc_queue.u_desc_ram.u_macro is off the manufacturing grid``
     - ``[[fault]]`` ``top_sram_off_grid``
   * - ``die-outline``
     - die of the floorplan widened by one site
     - ``the top's floorplan is 3641.28 x 1820.16 um, not 3640.32 x 1820.16 um``
     - ``[[fault]]`` ``die_outline_one_site_wider``

The five ``[[fault]]`` entries are written for the faults check of sign-off,
two for ``trig_lane`` and three for ``ephraim_trig``. Each names the database
it needs and changes it in the copy with a script of ``tests/faults``. It then
runs the make target with ``-o`` on the stamp of its stage, so that a copy
never reruns the flow, whatever the dates of its files.

.. code-block:: sh

   make check-lane LANE_CORES=4 -o build/flow/trig_lane/stamps/base/place.done
   make check-top TOP_THREADS=4 -o build/flow/ephraim_trig/stamps/place.done
   make die-outline TOP_THREADS=4 -o build/flow/ephraim_trig/stamps/floorplan.done

The entries are part of both sign-off configurations. The top's whole run of
``top_clocks`` caught its three, and ``signoff run signoff/trig_lane.toml
--only faults`` caught the lane's two. Each command passed on a clean copy and
failed with its text on the copy with the fault.

The port report cannot be checked this way. ``make flat-timing`` fails today on
13 ``scan_out`` bits (``top_clocks``), so a clean copy would not pass, and it
reads the routed results of both levels' sign-off runs. The fix in run
``top_scan_out_pad`` passed it in a copy of the checkout and is not landed. On
an unchanged copy of the sessions of ``flat_timing_second`` the report repeated
that run's line for line, with the same three bits over budget. The change to
``budget.tsv`` fails the comparison of the lane's SDC with version 2. The
change to one arrival adds a fourth bit over budget.

``die_outline.py`` needs the die of the top's floorplan and fails when the
recipe hands it anything but four corners, as it would for a ``die_area.tcl``
log without a ``DIE`` line. Run by hand on the inputs of ``top_clocks`` with
an empty die, it stopped with ``die_outline: no die of the top's floorplan to
compare, given ''`` and exit status 1. A missing database stops
``die_area.tcl`` itself.

``chip_picture.py`` draws the chip only from a GDS whose top cell is
``ephraim_trig`` with four ``trig_lane`` instances and a lane cell that holds
layout, so that a picture of an unmerged chip cannot pass for the assembled
one. Run by hand on the lane's hand-off GDS, it stopped with ``chip_picture:
top cell of build/handoff/gds/trig_lane.gds is not ephraim_trig`` and exit
status 1.
