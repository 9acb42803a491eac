lane_signoff_first: first whole sign-off run of the routed lane
===============================================================

Inputs: the routed lane of ``lane_cts_route`` (lane RTL of ``a778e23``, the
placed lane of ``lane_flat_data_ram0``), ``signoff run
signoff/trig_lane.toml`` with six cores, all checks, the pending list of
``97861e0``. It took 20 minutes, most of it in the kit's DRC deck.

The layout checks pass. The kit's DRC deck finds no violation in the GDS, LVS
matches every pin and port, and placement, macros, grid, routing, antennas,
parasitics, corners and clocks pass. Clock latency is 2.30 ns and skew
0.42 ns, clock slew at typical 73 ps.

The netlist does not. ``equiv`` finds 58 of 4,090 registers whose next state
differs from the synthesized netlist, and one SRAM input:

.. code-block:: text

   fail registers: 58 of 4090 registers' next states differ from the synthesised
   netlist: data_word_oldest[167], u_data_encoder.mask_dm[0], ...
   fail macros: 1 of 1112 macro inputs differ from the synthesised netlist:
   u_strobe_ram.u_macro/A_ADDR[4]

They are the data encoder's masks and start word (41), the matcher's lines
fields (15), the strobe queue's write-buffer address and one data word bit.
The gate-level simulation of the final netlist fails every bench run for the
same reason, and ``power`` and ``ir`` get no activity.

We ran ``--only equiv`` on the databases of each placement step to find where
it enters. The floorplan with scan flops (their scan enables tied for the
comparison) is equivalent, and so is the placed-IO database after the
stand-in cells for the upright SRAMs' pins are put in and taken out again with
no placement between. After global placement with scan stitching
(``3_3_place_gp``) 67 registers differ, and 58 after repair. Global
placement alone, timing-driven or not, with the stand-in cells in and out and
the scan enables tied, stays equivalent, which left the scan stitching.

The cause is a name. The RTL ties ``scan_out`` low, and ``execute_dft_plan``
moves each ``scan_out`` port onto the net of its chain's last flop but leaves
the tie cell on the old net, which keeps the name ``scan_out[k]``. The database
is right, which is why LVS passes, but in a written netlist that net and the
port become one wire, so the tie cell fights the last flop of each chain:
``data_word_middle[167]``, ``u_edge_finder/record_time[5]``,
``u_data_encoder/previous_valid`` and a matcher net. The 58 registers are
their loads. The stitch step now removes tie cells left with no load, and
``equiv`` on the rebuilt placed lane passes (placement figures unchanged:
+0.025 ns, overflow 0). The routed lane of this record predates the fix and
has to be built again.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs, routing, antenna, grid, macros, placement
     - pass (0 DRC violations, 0 router violations)
   * - crossings, corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
   * - bench, coverage, design, size, lock
     - pass
   * - equiv, rtl, gatesim, power, ir
     - fail, netlist differs from synthesis
   * - slack
     - setup -0.007 ns (slow), hold -0.039 ns (fast)
   * - electrical
     - two SRAM output pins over 64 fF, one SRAM input slew 0.607 ns
   * - structure
     - constant vio_offset_o[2:0], unread inputs, scan_out tie cells
   * - mutants (the lane's own draw)
     - 25 of 30, control passes

Not run: the top's whole sign-off, flat timing, IR drop against the 1.5%
share (blocked by the power check).
