top_signoff_first: first whole sign-off run of the routed top
=============================================================

Inputs: the top RTL of ``fb958b7`` with the lanes of ``lane_eco``
(``SIGNOFF PASS``), the top flow of ``827277c`` (clock gates on the register
tree, hold margins 0.05 and 0.08 ns) through detailed route and the
post-route ECO with the lane's settings (setup 0.03 ns, hold 0.05 ns, slew and
capacitance margins 10%). ``signoff run signoff/ephraim_trig.toml`` on six
cores took 116 minutes, set by the DRC deck on the whole chip (6,959 s), which
ran beside the other checks.

The layout is clean and the design works: DRC finds nothing in 862 rules,
LVS compares 214,843 instances, 25,482 nets and 1,429 ports without a fault,
routing has no open, short or router violation, and equivalence, the RTL
comparison, the gate-level runs, power (425.3 mW on the workload, 344.5 mW of
it in the SRAMs) and IR drop (0.389% on VDD, 0.357% on VSS, against 1.5%)
pass. The clocks pass their port skew (0.350 ns of 0.5 at slow). ``levels``
finds the lane's run passing on the same GDS and RTL.

Open items:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.060704 ns, u_link_tx.g_lane[2].losing$_DFFE_PN0P_/Q
        to u_link_tx.g_lane[3].g_slot[1].u_slot_gate.u_cell/GATE; 1 of 13355 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.021187 ns, u_lane1/vio_offset_o[9]
        to u_combiner.result_offset[19]$_DFF_PN0_/D; 1 of 13353 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 80 pins over; worst wire16019/X 459.5 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 68 pins over; worst lane_diode_1439/A 2.934 ns (at most 2.507)
   fail fanout/func/slow_1p08V_125C: 11 pins over; worst clkbuf_0_u_link_tx.data_clk/X 16 (at most 8)
   fail slew/func/typ_1p20V_25C: 154.85 ps (at most 150), u_cfg_parser.command_deskew[0]$_DFFE_PN0P_/CLK; 4 of 5946 pins over
   fail constant_output: trig_time_o[0], trig_time_o[1], trig_time_o[2]
   fail unread_input: fe_dig_i[688] ... (80 bits)
   fail unlisted/func: rst_n (asynchronous) to u_reset_sync.first_stage (clk)

The capacitance and slew misses lie on the transport nets from the strip's
west end to lanes 2 and 3: the analog strobe samples of lane 3 cross about
2.5 mm from their pin registers, and the descriptor and configuration
broadcasts reach all four lanes from one register. The ECO's repair added a
weak buffer to such a net but saw no wire behind it, since a net that the ECO
creates has no extracted parasitics, and the new nets came out at 1.5 mm and
450 fF. The diodes beside the lane pins on those nets see the slow edges.
The fanout misses are the root buffers of the link's gated branches, which the
tree builder gave 16 loads, and two register tree nets that took clock gates in
the tree hook. The remaining clock slew lies in the configuration parser's
gated branch.

The last three items are entries the configuration lacked. They have been
added since with their reasons, a ``[[crossing]]`` of scheme reset in mode
``func`` and ``[[allow]]`` entries for the zero low bits of the trigger time
and the probed lines that no command decode uses, and have not been run yet.

A second ECO tried in the same session buffered every net longer than 500 um
on wires estimated from placement and split clock nets over a fanout of 8. It
added 2,304 buffers on 1,182 nets and changed 7,931 nets, and its incremental
global route was still dropping non-default rules of clock nets after 25
minutes, so it was stopped and the top's flow keeps the first ECO. Its
script change is not in the repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold slack (sign-off)
     - -0.061 ns slow, -0.021 ns fast
   * - Clock latency and skew of the top's registers, slow
     - 3.853 ns mean, 0.500 ns
   * - Cells placed, cell area, utilization of the core
     - 25,932 cells, 610,464 um2, 87.4% with the lanes and SRAM
   * - Wire length, vias
     - 3,122,117 um, 204,854
   * - Power, IR drop
     - 425.3 mW, 0.389%
   * - DRC, LVS, router violations
     - 0, pass, 0

``top_final.png`` is the routing picture of ORFS's final report of the
``eco`` variant, with the lanes drawn as their abstracts.

Not run: the strict antenna deck of the closing notes on the top's GDS.
