top_clock_gates: the top's clock gates and SRAM off the macro tree
===================================================================

Inputs: the top RTL of ``fb958b7``, the lane views of ``lane_eco``, and the
top flow with the global-route reserves of ``top_cts_first`` lowered (50% on
Metal2, 40% on Metal3, 10% on Metal4). Placement reads +0.138 ns of setup
slack with ideal clocks and a global-route overflow of about 24 under the
analog pins, as before.

Global route two short
----------------------

After the clock tree the global route stopped with an overflow of 17, one
track in each of 17 gcells, all vertical and all under the analog pins
(``fe_ana_i``) at y = 1728 to 1750 um. The global route stage now takes a
little more vertical capacity than placement was judged with (45% reserved
on Metal2, 5% on Metal4), which left no overflow. The route passed with a
setup slack of -0.938 ns, on a path that should not have been hard:

.. code-block:: text

   Startpoint: fe_dig_i[399] (input port clocked by clk)
   Endpoint: u_fe_rx.digital_samples[399]$_DFF_PN0_
                          2.90    6.86 ^ input external delay
     2    0.22    1.37    1.51    8.40 ^ hold15220/X (sg13g2_dlygate4sd3_1)
     2    0.19    1.18    1.15    9.75 ^ input1062/X (sg13g2_buf_1)
     1    0.06    0.42    1.26   11.16 ^ hold15221/X (sg13g2_dlygate4sd3_1)
                                 -0.94   slack (VIOLATED)

Two delay cells of hold repair lay on a front-end input, and the design held
7,301 hold buffers, 2,199 of them in front of registers of ``trig_link_tx``
and 1,611 of ``trig_fe_rx``.

Cause
-----

A walk down the tree from ``clk`` shows two trees:

.. code-block:: text

   delaybuf_120_clk: 4189 sinks
      sg13g2_sdfrbpq_1/CLK 4003, sg13g2_sdfrbpq_2/CLK 184, sg13g2_dfrbpq_1/CLK 2
   clkbuf_0_clk: 32 sinks
      trig_lane/clk 4, RM_IHPSG13_1P_64x64_c2_bm_bist/A_CLK 1, sg13g2_slgcp_1/CLK 27

The tree builder puts the lanes, the SRAM and all 27 clock gates on one
macro tree, and balances the register tree against the lanes' own insertion
delay (2.35 to 2.48 ns in the slow view) with a chain of ``sg13g2_buf_16``
at its root. The register tree's mean arrival is then 4.02 ns. The clock
gates and the SRAM sit on the short macro tree, so every gated register of
the link buffer and the configuration parser, and the descriptor SRAM, was
clocked about 2.5 ns before the rest. Every path from them into an ungated
register then needed that much hold delay.

Fix
---

The tree stage's hook now moves each clock gate and the SRAM onto the
register tree before repair. For each gate it measures its own branch (the
mean arrival of its registers less the arrival at the gate) and connects the
gate's clock pin to the register tree net whose arrival best matches the
register tree's mean less that branch, among the nets driven within 300 um.
Macro tree buffers left without a load are removed. The 28 moves land within
0.3 ns of their target:

.. code-block:: text

   [INFO FLW-0402] register tree: 4189 registers, mean arrival 4.021 ns
   [INFO FLW-0404] u_link_tx.g_lane\[0\].g_slot\[0\].u_slot_gate.u_cell: branch 0.603 ns, target 3.418 ns, onto clknet_5_1_0_clk_regs at 3.716 ns, 230 um away
   [INFO FLW-0404] u_desc_queue.u_desc_ram.u_macro: branch 0.000 ns, target 4.021 ns, onto clknet_leaf_354_clk_regs at 4.019 ns, 54 um away
   [INFO FLW-0405] 28 clock gates and SRAMs moved onto the register tree

The remaining hold repair still took 3,530 buffers for 5,658 endpoints with
the tree stage's hold margin of 0.20 ns, against a spread of the register
tree across the 3.6 mm die. The margin is now 0.05 ns at the tree stage and
0.08 ns at global route, and the post-route ECO repairs hold on extracted
wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers at the tree stage
     - Setup after tree repair (ns)
     - Overflow
     - Setup and hold at global route (ns)
   * - Reserves lowered, gates on the macro tree
     - 3,872
     - +0.07
     - 17, then 0
     - -0.938, +0.132
   * - Gates moved, hold margin 0.20 ns
     - 3,530
     - +0.02
     - not run
     - not run
   * - Gates moved, hold margin 0.05 ns
     - 1,196
     - +0.04
     - 0
     - +0.059, +0.007

The setup figures at the tree stage are those of group ``clk``. The group of
the one-period bound on ``rst_n`` reads -0.13 ns there, a flow-only path
through the reset bypass with ``test_mode`` left free. Global route figures
are ORFS's metrics. Not checked here: the skew among the top's registers
after the moves, which the flat clock report measures.
