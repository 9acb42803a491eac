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
stage once it exists, for example ``make check-scan CHECK_STAGE=6_final``.
Everything they write lies under ``build/checks``. They use four threads.

Netlists
--------

``scripts/scan_shift/write_netlist.tcl`` reads a database and writes its
Verilog. In the lane's database the four tie cells that held ``scan_out`` low
in the RTL still drive nets named ``scan_out[0]`` to ``scan_out[3]``, while the
ports themselves moved to the chains. Written as they are, those names would
make each tie a second driver of its port. The script renames such nets before
writing and lists them in its log.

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

.. list-table:: Chains of the placed databases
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
     - 1486 each
     - 5944
     - the two stages of ``trig_reset_sync``
   * - ``ephraim_trig``, through the lanes
     - 0 to 15
     - as the lane's, in the order of lane 0 to 3
     - 16356
     -

The top's lengths equal those that its stitching step reports. Every bit
arrived after its chain's length on all 20 chains, with no chain inverted.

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

.. list-table:: Placed databases, four threads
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
