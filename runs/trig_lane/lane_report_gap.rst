lane_report_gap: ORFS's final report of the lane against sign-off
=================================================================

Inputs: the routed lane of ``lane_eco``, both variants. The base variant's
``6_final.odb`` (sha256 ``10610b9c…``) with ORFS's own final report and
sign-off's parasitics of it, the ECO's ``6_final.odb`` (``6afefec3…``), which
``signoff run signoff/trig_lane.toml`` passed with +0.007 ns of setup at slow
and +0.042 ns of hold at fast. The written SDC that ORFS's final reports read
(``6_1_fill.sdc``, the same file in both variants, ``647e3344…``), and the
lane's constraints of budget version 1 (``constraints/trig_lane.sdc`` as last
changed in ``6dd3f7b``, ``513ed7d7…``), which sign-off read. The paths are timed
in OpenROAD 26Q2, one session for each step on two threads, by
``scripts/report_gap/time_path.tcl``. ``scripts/report_gap/steps.sh OUT 2``
runs every step and refuses databases and constraints with other checksums.
The build folders now hold a later lane, so the steps were run on copies of
these files, named by ``BASE``, ``ECO``, ``ROUTED`` and ``FULL``.

ORFS's final report of the base variant reads a setup slack of -0.155 ns. The
same endpoint reads +0.007 ns at sign-off. The endpoint is the enable of the
lane clock gate, from ``dsc_blank_i`` to ``u_lane_gate/u_cell/GATE``, in both.
The gap is fully accounted for. Sign-off's figure stands, and the lane needs
no change.

Cause
-----

Most of the gap, 0.225 ns, comes from the register that the port delays count
from. The lane's SDC gives every port delay against ``at_mean_arrival clk``,
which names the register whose clock arrives nearest the mean, on the
parasitics loaded at that moment. The tree stage's hook sources the SDC on the
stage's estimated wires, and ORFS then writes the constraints with
``write_sdc``, which stores that register by name in all 800 port delays.
Every later stage reads the written file, and so do the final reports of both
variants, since the ECO variant's SDC is a copy of the base variant's
``6_final.sdc``. The named register is
``u_edge_finder/g_engine[1].u_interp/quotient[11]$_DFF_PN0_``. On the routed
lane's extracted wires its clock arrives 0.215 ns after the mean, midway
between early and late. Sign-off sources the SDC again after reading the
parasitics, so its register lies within 1 ps of the mean. Every input path in
ORFS's report thus starts 0.225 ns late, and every output must be ready
0.225 ns later. That makes input setup and output hold pessimistic, and output
setup optimistic, by the same amount.

The rest comes from the wires and the ECO. ORFS extracts with OpenRCX and the
kit's rules, and reads the one SPEF for both corners. Sign-off extracts the
same database with the same rules, and its typical SPEF matches ORFS's file
apart from the header. It then writes the slow corner's file with
``*C_UNIT 1.12 PF`` and the fast corner's with ``0.88 PF``, which leaves the
resistances unchanged. At slow every net thus carries 12% more capacitance,
which costs this path 0.058 ns. The ECO took another 0.005 ns from it.

No other factor moves the slack.

.. list-table:: The two timing sessions
   :header-rows: 1

   * - Factor
     - ORFS final report
     - Sign-off
     - Slack at the gate enable, slow
   * - Database
     - base ``6_final.odb``, before the ECO
     - ECO's ``6_final.odb``
     - -0.0045 ns
   * - Port delay reference
     - register written at the tree stage
     - register chosen on the final wires
     - +0.2248 ns
   * - Parasitics at slow
     - OpenRCX, one SPEF for both corners
     - the same extraction, capacitance times 1.12
     - -0.0578 ns
   * - Mode
     - ``scan_en`` free
     - ``scan_en`` held at 0 in func
     - none on this path
   * - Corners and libraries
     - slow and fast in one session
     - one corner a session, and typical as well
     - none
   * - Derates and uncertainty
     - 0.95 and 1.05 on cells and nets, 0.22 and 0.05 ns
     - the same
     - none
   * - Clocks
     - propagated
     - propagated
     - none
   * - Analysis settings
     - OpenROAD's defaults
     - on-chip variation, recovery and removal, gating checks
     - none

The derates and uncertainties are equal because ``write_sdc`` keeps them. The
written file holds ``set_timing_derate -early 0.95`` and ``-late 1.05`` for
cells and nets, with a setup uncertainty of 0.22 ns and a hold uncertainty of
0.05 ns. Sign-off's constraints as read hold the same lines, and they match
the locked uncertainty of 0.05 and 0.22 ns.

Both tools load the same Liberty files. At slow that is the cells and the SRAM
at 1.08 V and 125 C. At fast both load the cells at -40 C and the SRAM at
-55 C, because the kit has no -40 C view of the SRAM. Sign-off's copies of the
SRAM views are byte for byte the kit's. The platform folder of ORFS holds
another copy of the fast SRAM view, with ``max_capacitance`` written as
``6.4e-14`` in place of ``0.064``. Neither session reads that copy.

Steps
-----

Each step changes one factor from the step above it. The base variant comes
first, starting from ORFS's own report and ending at sign-off's. All figures
are at slow, in ns, on the path from ``dsc_blank_i`` to the gate enable. The
reference column gives the clock's late arrival at the register that the
input delay counts from. The capture column gives its arrival at the clock
gate.

.. list-table:: Base variant to sign-off, run lane_report_gap
   :header-rows: 1

   * - Step
     - Change
     - Reference
     - Data path
     - Capture
     - Slack
     - Worst setup
   * - ``a1_orfs_base``
     - ORFS's final report repeated
     - 2.5638
     - 0.7794
     - 7.6248
     - -0.1552
     - -0.1552
   * - ``a2_slow_only``
     - slow corner alone
     - 2.5638
     - 0.7794
     - 7.6248
     - -0.1552
     - -0.1552
   * - ``a3_sdc_sourced``
     - committed SDC sourced on the extracted wires
     - 2.3390
     - 0.7794
     - 7.6248
     - +0.0696
     - +0.0696
   * - ``a4_mode_func``
     - ``scan_en`` held at 0
     - 2.3390
     - 0.7794
     - 7.6248
     - +0.0696
     - +0.0696
   * - ``a5_signoff_spef``
     - sign-off's slow SPEF
     - 2.3924
     - 0.7955
     - 7.6401
     - +0.0118
     - +0.0036
   * - ``a6_switches``
     - sign-off's analysis settings
     - 2.3924
     - 0.7955
     - 7.6401
     - +0.0118
     - +0.0036
   * - ``a7_eco_database``
     - ECO's database and sign-off's SPEF of it
     - 2.3962
     - 0.7958
     - 7.6396
     - +0.0073
     - +0.0073

Step ``a1`` gives ORFS's -0.155189 ns and ``a7`` gives sign-off's
+0.007305 ns, both to the fourth decimal. The larger capacitance in ``a5`` also makes the
library setup time of the gate 0.0035 ns longer. The figure of ``a3``,
+0.0696 ns, is the +0.070 ns that the own clock script read on the base
variant in ``lane_eco``, since that script also sources the SDC on extracted
wires. In ``a5`` and ``a6`` the worst path lies elsewhere,
``cfg_data_i[3]`` to ``strobe_deskew[3]`` at +0.0036 ns, and the ECO raised it
above the gate's.

Taken alone on ORFS's report, sign-off's SPEF moves the gate's slack to
-0.2106 ns and the ECO's database moves it to -0.1610 ns. Sign-off's analysis
settings leave it at -0.1552 ns. The factors thus hardly interact. The SPEF
costs 0.055 ns with the written reference and 0.058 ns with the sourced one.

The eco variant's own report
----------------------------

ORFS's final report of the eco variant reads -0.188 ns. Its worst path runs
from ``scan_en`` to the gate's test enable ``SCE``, timed at 7.27 ns with the
1.0 ns input delay. The flow's SDC leaves ``scan_en`` free, so that shift
paths get hold repair. Sign-off holds it at 0 in func, where that path has no
transition, and times it at 40 ns in shift. Repeated in ``b1``, the report
puts the gate enable at -0.161 ns.

.. list-table:: Eco variant to sign-off, run lane_report_gap
   :header-rows: 1

   * - Step
     - Change
     - Gate enable
     - ``scan_en`` to ``SCE``
     - Worst setup
   * - ``b1_orfs_eco``
     - ORFS's final report repeated
     - -0.1610
     - -0.1879
     - -0.1879
   * - ``b2_slow_only``
     - slow corner alone
     - -0.1610
     - -0.1879
     - -0.1879
   * - ``b3_sdc_sourced``
     - committed SDC sourced on the extracted wires
     - +0.0667
     - +0.0398
     - +0.0398
   * - ``b4_mode_func``
     - ``scan_en`` held at 0
     - +0.0667
     - not timed
     - +0.0667
   * - ``b5_signoff_spef``
     - sign-off's slow SPEF
     - +0.0073
     - not timed
     - +0.0073
   * - ``b6_switches``
     - sign-off's analysis settings
     - +0.0073
     - not timed
     - +0.0073

Step ``b1`` gives ORFS's -0.187909 ns. In ``b1`` the reference register
arrives at 2.5689 ns, midway 0.216 ns after the mean of 2.2303 ns. In ``b3``
the register chosen afresh is ``u_strobe_queue/buffer_address[0]``, 0.6 ps
from the mean.

Hold at fast
------------

ORFS reports -0.008 ns of hold for the base variant and -0.012 ns for the eco
variant. Both are at ``vio_lines_o[1]``, an output that the late reference
register makes pessimistic. Sign-off reads +0.042 ns, from ``smp_strobe_i[31]``
to its register.

.. list-table:: Hold, fast corner, run lane_report_gap
   :header-rows: 1

   * - Step
     - Change
     - Worst hold
     - Endpoint
   * - ``a1_orfs_base``
     - ORFS's final report repeated
     - -0.0082
     - ``vio_lines_o[1]``
   * - ``f1_per_corner``
     - the SPEF read for each corner by name
     - +0.0008
     - ``vio_lines_o[1]``
   * - ``f2_fast_only``
     - fast corner alone
     - +0.0008
     - ``vio_lines_o[1]``
   * - ``f3_sdc_sourced``
     - committed SDC sourced, ``scan_en`` held at 0
     - +0.0071
     - ``u_edge_finder/g_engine[0].u_interp/divisor[15]`` ``SCD``
   * - ``f4_signoff_spef``
     - sign-off's fast SPEF and analysis settings
     - -0.0115
     - the same
   * - ``f5_eco_database``
     - ECO's database and sign-off's SPEF of it
     - +0.0423
     - ``strobe_samples[31]`` ``D``

Step ``f5`` gives sign-off's +0.042328 ns. ORFS reads its SPEF once, without
``-corner``, for both corners. Read that way, the fast corner's hold comes
out 0.009 ns lower than with the same file read for each corner by name.
The slow corner's figures are the same either way, to 0.1 ps. The cause was
not traced in the timer. The lower capacitance of sign-off's fast SPEF gives
the base variant a hold miss of 0.012 ns, and the ECO, which repaired on
those parasitics, cleared it.

Report lines
------------

ORFS's final report of the base variant, the launch side of its worst path:

.. code-block:: text

                  0.05    0.00    2.56 ^ u_edge_finder/g_engine[1].u_interp/quotient[11]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                          4.00    6.56 v input external delay
                                  7.34   data arrival time
                                 -0.16   slack (VIOLATED)

Sign-off's report of the same path on the ECO's database:

.. code-block:: text

                    0.0352    0.0011    2.3962 ^ u_data_encoder/previous_samples[17]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                              4.0000    6.3962 v input external delay
                                        7.1920   data arrival time
                                        0.0073   slack (MET)

``time_path.tcl`` in steps ``a1`` and ``a3``:

.. code-block:: text

   a1_orfs_base.txt:mean_clock_ns 2.2269
   a1_orfs_base.txt:reference_pin u_edge_finder/g_engine[1].u_interp/quotient[11]$_DFF_PN0_/CLK midway_ns 2.4417
   a3_sdc_sourced.txt:mean_clock_ns 2.2269
   a3_sdc_sourced.txt:reference_pin u_edge_finder/stage_carried[2]$_DFF_PN0_/CLK midway_ns 2.2276

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ORFS final report
     - Timed as sign-off times it
     - Sign-off, ``lane_eco``
   * - Setup, base variant, slow
     - -0.155 ns, ``dsc_blank_i``
     - +0.004 ns, ``cfg_data_i[3]`` (``a6``)
     - not signed off
   * - Setup, eco variant, slow
     - -0.188 ns, ``scan_en``
     - +0.007 ns, ``dsc_blank_i`` (``b6``)
     - +0.007 ns, ``dsc_blank_i``
   * - Setup TNS, base and eco variants, slow
     - -0.664 and -0.514 ns
     - 0 and 0
     - 0
   * - Hold, base variant, fast
     - -0.008 ns, ``vio_lines_o[1]``
     - -0.012 ns, ``divisor[15]`` ``SCD`` (``f4``)
     - not signed off
   * - Hold, eco variant, fast
     - -0.012 ns, ``vio_lines_o[1]``
     - +0.042 ns, ``smp_strobe_i[31]`` (``f5``)
     - +0.042 ns, ``smp_strobe_i[31]``

Fix
---

Nothing in the lane changes. ORFS's final reports of this lane time every
port path from a register chosen before routing, on wires without sign-off's
corner scaling, and in a mode that sign-off does not use. They are not the
lane's slack. The ECO is not affected, since it sources the SDC after reading
sign-off's parasitics. To make ORFS's figure agree, its final report would
have to source the committed SDC after extraction and read a scaled SPEF for
each corner. The flow does neither yet.

Not checked
-----------

The steps use OpenROAD sessions of the project's own, not sign-off's scripts.
They reproduce sign-off's figures exactly but share no code with them. The
tree stage's own choice of register was not timed again, because a later
build had replaced that stage's database. That the register lay nearest the
mean on the tree stage's wires follows from the SDC and was not measured. The
global route and detailed route stages also read the written SDC and time
their ports from the same register, and how much that moved their repair was
not measured. The lane's timing views are written on the ECO's unscaled SPEF
at every corner. They may therefore carry the same 12% capacitance difference
against sign-off at slow and fast, which was not measured. The shift mode and
the typical corner were not stepped through. Sign-off passes both, and no
ORFS report covers them. The 0.009 ns hold difference between one SPEF for
both corners and one for each corner was measured but not explained.
