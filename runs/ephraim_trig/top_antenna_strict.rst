top_antenna_strict: strict antenna deck on the top's GDS
========================================================

Inputs: the final GDS of the top's ``eco`` variant in the build cache (SHA-256
``29d1c9b4``), whose database holds the 214,843 instances that LVS compared in
top_signoff_first, with the lane GDS of lane_eco and the SRAMs merged in. The
cells and nets were looked up in the top's ``6_final.odb`` of the same variant
and in ``build/antenna/lane_eco_6_final.odb``, a copy of the lane's ``eco``
database kept in the build cache, because the lane's own results were being
rebuilt during this run. Its routing agrees with the lane in the GDS on both
lane nets below.

Sign-off judges antennas with the router's checker on the top's database, in
which a lane is an abstract without antenna values, and its DRC decks hold no
antenna rule. The kit's ``antenna.drc`` reads the whole GDS, but it takes a net
as protected once any diffusion joins it on any layer, so a driver that only a
higher metal joins hides the charge on the metals below. The new target
``antenna-strict`` in ``flow/antenna.mk`` makes the stricter copy of the deck
that the closing notes give for this kit, at run time from the kit's own file,
in ``build/antenna/strict.drc``. In the copy a layer's area counts while no diode
of more than 0.16 um2 is joined at that layer, and every net is held to the
ratio without a diode, 200 for metal and 20 for vias. KLayout runs the copy in
batch on one thread. The target then finds the cell and input pin at each
reported gate in the two databases, names the net and writes
``build/antenna/strict/summary.txt``.

The target fails on a metal ratio over 220, on a via ratio over 20, on any item
of a rule that gives no ratio (Ant.a, Ant.c, Ant.g to Ant.i), and on a report
or log that is missing, does not parse, lacks any of the deck's 31 rules or
shows no gates in the GDS. ``ANTENNA_GDS``, ``ANTENNA_TOPCELL``,
``ANTENNA_RUN``, the two limits and the two databases can be set on make's
command line.

.. code-block:: sh

   make antenna-strict ANTENNA_LANE_ODB=build/antenna/lane_eco_6_final.odb

The deck took 22 minutes on one thread (KLayout 0.30.8, deep mode) and 3.2 GB
at its peak. The lookup and the summary took 5 seconds.

Results
-------

The deck reports 28 transistor gates on 14 nets, two gates to a net, all under
Ant.b, the cumulative metal ratio without a diode. No via, poly, contact or
diode rule reports anything. The worst ratio is 255.2, and one net exceeds
220, so the target fails.

.. list-table::
   :header-rows: 1

   * - Net
     - Gate
     - Worst ratio
     - Reached on
   * - ``u_strobe_ram/net12249`` in each lane, to the strobe SRAM's ``A_ADDR[4]``
     - inside ``u_strobe_ram``
     - 255.2
     - Metal2
   * - ``data_ram_write_data[126]`` in each lane, to ``u_data_ram1`` ``A_DIN[62]``
     - inside ``u_data_ram1``
     - 205.2
     - Metal4
   * - Nine top input ports, ``fe_dig_i[1]``, ``[399]``, ``[402]``, ``[413]``,
       ``[628]``, ``[634]`` and ``fe_ana_i[104]``, ``[149]``, ``[180]``
     - the hold delay cell at each port
     - 200.5 to 204.5
     - Metal4, Metal5 on ``fe_dig_i[413]``
   * - ``lane_strobe[52]`` from ``u_fe_rx`` to ``u_lane0`` ``smp_strobe_i[52]``
     - scan input of ``u_fe_rx.lane_strobe[57]``
     - 201.6
     - Metal2
   * - ``lane_strobe[34]`` and ``lane_strobe[117]``
     - hold delay cells
     - 200.3 and 200.1
     - Metal3 and Metal2

The one net over 220 is not a top net. It lies inside the lane, so the same
geometry stands in all four lanes, and the lane cell written out of the top's
GDS and checked alone gives the same two lane nets (8.7 minutes). The net
carries the strobe SRAM's address bit 4 from a repair buffer
(``u_strobe_ram/wire12251``, ``sg13g2_buf_4``). The router ran it 194 um along
the SRAM's pin edge on Metal2 and joined the buffer only through a 6 um Metal3
jumper at the far end. At Metal2 the SRAM's input gate of 0.201 um2 therefore
sees 38.8 um2 of the lane's Metal2 and 12.3 um2 inside the SRAM, and no diode.
A flat extraction of that part of the lane gave the same 51.1 um2 and 255.2,
with the buffer's diffusion joining at Metal3. The sign-off of lane_eco found
no antenna violation, and its check reads the SRAM from the SRAM's LEF. A
diode beside the SRAM's address pins, or a Metal3 jumper next to the pin, would
clear it. The lookup names only the nearest pin of a macro (``A_BIST_ADDR[5]``
here), so the pin was found from the SRAM's own GDS, where the gate's wiring
reaches the pin edge at ``A_ADDR[4]``. The write-data bit of ``u_data_ram1``
stays at 205.2 and may stand.

No reported gate lies inside a lane on a top net, and none is a top gate on a
lane output, so the diodes at the lanes' pins keep the gates on every net
across a lane's edge under 200. The one reported net that reaches a lane pin
is ``lane_strobe[52]``. Its worst gate is a scan flop 7 um from the net's
driver, on the 225 um Metal2 run towards ``u_lane0``, which the driver and the
diode at the lane pin join only through short Metal3 jumpers. A flat
extraction of that part of the top gave the same 201.6. The port nets have no driver in this GDS, so
their ratio counts all the wire from the pin to the first gate. They stand at
204.5 at most, and how the driving block joins them in the chip is not known
here.

The kit's own deck
------------------

The kit's ``antenna.drc``, unchanged, was run by hand on the same GDS with the
same KLayout on one thread (25 minutes, 5.9 GB, report in
``build/antenna/kit``). It reports 18 gates on 9 nets, the nine port nets with
the same ratios, and passes the limits of the strict check. The five nets that
only the strict copy finds are the two lane SRAM nets and the three
``lane_strobe`` nets, on each of which the driver or diode joins above the
layer that breaks the rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit deck
     - Strict copy
   * - Nets reported (gates)
     - 9 (18)
     - 14 (28)
   * - Worst ratio
     - 204.5, ``fe_dig_i[1]``
     - 255.2, ``u_strobe_ram/net12249``
   * - Nets over 220
     - 0
     - 1
   * - Run time, peak memory
     - 25 min, 5.9 GB
     - 22 min, 3.2 GB

Failing inputs
--------------

Each input below was run once through the target. All but the last failed as
they should, and the last shows that the limit is read.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``ANTENNA_GDS`` naming a missing file
     - ``antenna: FAIL, no GDS at build/antenna/missing.gds``
   * - The first run of the target, which passed the report's path relative
       to the project
     - the deck took the path from the GDS's folder and wrote no report,
       KLayout exited with an error and make stopped. The target passes
       absolute paths since.
   * - A GDS of three gates with Metal1 ratios of 300, 210 and 100
     - 2 nets reported, 1 over the limits (300.0), ``antenna: FAIL``
   * - A GDS of one Metal1 wire and no gate
     - ``antenna: FAIL, the GDS has no activ_drw shapes``
   * - This run's report cut off after 60,000 bytes
     - ``antenna: FAIL, cannot read ...: unclosed token``
   * - This run's report without its ``Ant.b_Metal4`` rule
     - ``antenna: FAIL, ... lacks rules Ant.b_Metal4``
   * - This run's report with ``ANTENNA_METAL_LIMIT=260``
     - ``antenna: PASS``, no net over the limits

Not checked
-----------

The lane was checked only as the cell that the top's GDS holds, once for all
four lanes, and the lane now being rebuilt needs a new run. The deck reports
only gates at or over a rule's ratio, so the margin of the nets below 200 is
not known. The lookup is exact for a standard cell's single input, but for a
gate inside a macro it names only the nearest pin. The two SRAM pins above were
resolved by hand, ``A_ADDR[4]`` by tracing the SRAM's wiring and ``A_DIN[62]``
only by its Metal2 area inside the SRAM (1.86 um2, the LEF gives 1.79) and its
position. The flat extractions that confirmed two ratios used a script of this
run that is not in the repository. The drivers of the top's ports outside the
block, and why the router's check passes the SRAM address net, were not
examined.

Second run, on the rebuilt chip
-------------------------------

``make antenna-strict`` on the GDS of ``top_closure`` (variant ``eco2``), whose
lane is that of ``lane_budget_v2``: 22 minutes on one thread, and the target
passes. The lane net into the strobe SRAM's address pin no longer appears,
since the rebuilt lane routes it differently. Nine nets read 200.1 to 205.0,
all top input ports (``fe_ana_i``, ``fe_dig_i``) into the hold delay cells that
stand between each pin and its pin register, on Metal4. Their drivers lie
outside the block, so how they are protected in the chip is not known here.

.. code-block:: text

   Ant.b_Metal4         18     9   205.0          0
   1. 205.0 Ant.b_Metal4 [m1 4, m2 13, m3 45, m4 143] ephraim_trig (459.08, 1728.26), 2 gates
      top hold16966 (sg13g2_dlygate4sd3_1) pin A, net fe_ana_i[472] spanning 111 um, driven by port:fe_ana_i[472]
   antenna: PASS

Third run, on the signed-off top
--------------------------------

``make antenna-strict`` on the GDS of ``top_clocks`` (variant ``eco2``): 21
minutes on one thread, and the target passes. Seven nets read 200.2 to 205.0,
again only top input ports into the hold delay cells behind them, on Metal4.
No net is over 220.

.. code-block:: text

   Ant.b_Metal4         14     7   205.0          0
   1. 205.0 Ant.b_Metal4 [m1 4, m2 49, m3 4, m4 148] ephraim_trig (507.08, 1713.14), 2 gates
      top hold18825 (sg13g2_dlygate4sd3_1) pin A, net fe_ana_i[501] spanning 106 um, driven by port:fe_ana_i[501]
   Nets over the limits of this check: 0
   antenna: PASS

The kit's own antenna deck was not rerun on this GDS apart from sign-off's
antenna check, which passed.
