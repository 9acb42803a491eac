Partition budget
================

Every port of ``trig_lane`` gets a share of the 7.27 ns cycle, so that the lane
and the top can be closed apart and then meet in flat timing. Each lane input
comes from a register of the top that sits in the strip directly above the
lane, and each lane output goes to such a register. A path across the
boundary therefore has one clock-to-output delay, one stretch of top wiring and
one stretch of lane wiring. The budget below says how much of the cycle each
side may use. Version 1 was written before the first lane run, and the input
and output tables below give its shares. Version 2 follows from flat timing
with extracted parasitics across both levels. It changes some of the shares,
and the lane of run ``lane_budget_v2`` is built to it.

All delays count from the mean clock arrival at the lane's registers
(``at_mean_arrival`` in the constraints), so the top's clock skew against the
lane belongs to the top's share. The clock uncertainty of 0.22 ns (setup) and
0.05 ns (hold) and the 5% derates apply on both sides.

Inputs
------

An input delay is the time that the top may take from its clock edge to the
lane pin. The lane keeps the rest of the cycle less the uncertainty.

.. list-table:: Inputs, version 1
   :header-rows: 1
   :widths: 24 10 10 12 12 32

   * - Ports
     - Max (ns)
     - Min (ns)
     - Driving cell
     - Lane keeps (ns)
     - Driven by
   * - ``smp_*``
     - 4.00
     - 0.10
     - ``sg13g2_buf_4``
     - 3.05
     - the top's last transport register of the sample pipeline
   * - ``dsc_*``
     - 4.00
     - 0.10
     - ``sg13g2_buf_4``
     - 3.05
     - the top's descriptor broadcast register
   * - ``cfg_*``
     - 4.00
     - 0.10
     - ``sg13g2_buf_4``
     - 3.05
     - the top's per-lane register write stage
   * - ``rst_n``
     - 3.00
     - 0.10
     - ``sg13g2_buf_4``
     - 4.05
     - the top's reset synchronizer, through its own buffer tree
   * - ``scan_en``, ``test_mode``
     - 1.00
     - 0.10
     - ``sg13g2_buf_4``
     - 6.05
     - the top's test pins
   * - ``scan_in``
     - 4.00
     - 0.10
     - ``sg13g2_buf_4``
     - 3.05
     - the top's scan input pins
   * - ``clk``
     - n/a
     - n/a
     - ``sg13g2_buf_8``
     - n/a
     - a leaf of the top's clock tree

The lane's timing views are written without these drivers, since
``write_timing_model`` would count the clock's driver into every arc of the
view.

The top needs the larger share for the samples. A scan flop's clock-to-output
delay at the slow corner is about 0.45 ns with derate, and the last transport
register may stand up to about 1 mm from the lane pin, which takes about 1.5 ns
with repeaters on Metal5. That leaves the top more than 1.5 ns for its clock
skew against the lane. Inside the lane the sample and configuration inputs go
straight into a register, so 3.05 ns covers the port buffer, up to about 1,000
um of wire to the band that holds the register, and the setup time. In the
placed lane of run ``lane_flat_data_ram0`` the configuration inputs kept 0.32
ns of it. ``dsc_blank_i`` is the exception. It passes about seven gates of the
matcher before its register, and the first placed lane met that path only after
setup repair.

The reset is asserted and released by the top's synchronizer on a clock edge,
so ``rst_n`` is timed like data (recovery and removal). The top spreads it to
four lanes across a 3.6 mm die, and the lane spreads it again to every
register, so the cycle is split more evenly.

``scan_en`` and ``test_mode`` stand still in mode ``func`` and change at the
tester's pace in mode ``shift`` (40 ns). The flow times them in ``func`` with
both inputs free, and then the lane's scan enable tree, which reaches every
register and the clock gates, would set the lane's worst path. A short outside
delay of 1.00 ns keeps that tree out of the way without an exception.

Outputs
-------

An output delay is the time that the top needs from the lane pin to its own
register, setup included. The lane keeps the rest.

.. list-table:: Outputs, version 1
   :header-rows: 1
   :widths: 24 10 10 12 12 32

   * - Ports
     - Max (ns)
     - Min (ns)
     - Load (pF)
     - Lane keeps (ns)
     - Received by
   * - ``vio_*``
     - 3.50
     - 0.00
     - 0.020
     - 3.55
     - the top's lane output register
   * - ``scan_out``
     - 3.50
     - 0.00
     - 0.020
     - 3.55
     - the top's scan output path

Every ``vio_`` output comes from a register of the matcher in the data band or
the north band. Its path runs north through open rows to the pins. In the
placed lane of run ``lane_flat_data_ram0`` it arrived 1.85 ns after the clock
at the latest, well inside 3.55 ns. The top gets 3.50 ns for up to 1 mm of wire
and the setup time of its register. The load of 20 fF stands for about 100 um
of top wiring and one buffer input.

Hold
----

The minimum input delay of 0.10 ns says that the top's data change no earlier
than 0.10 ns after the lane's mean clock edge. A top register on the same
clock tree has about 0.12 ns of clock-to-output delay at the fast corner, so
the top meets this where its skew against the lane stays under about 20 ps, and
adds delay where it does not. The minimum output delay of 0.00 ns asks the lane
to hold its outputs until its own mean clock edge, which any register meets,
and leaves the top's receiving register to cover its own hold time.

Version 2
---------

Version 2 follows from the first flat timing of the routed chip (run record
``flat_timing_first``), which times every lane port in the whole design and
splits each path's slack at the lane pin into the top's side and the lane's
side. The table gives, for each port group in mode ``func``, the worst margin
of each side over all four lanes, and the budget that leaves both sides a
margin where the path allows it. A negative margin means that side took more
than version 1 gave it.

.. list-table:: Inputs, margins in ns against version 1, budget in ns
   :header-rows: 1
   :widths: 18 12 12 12 12 14 20

   * - Ports
     - Top setup
     - Lane setup
     - Top hold
     - Lane hold
     - Version 1 max / min
     - Version 2 max / min
   * - ``smp_data_i``
     - +1.56
     - +1.65
     - +0.14
     - +0.08
     - 4.00 / 0.10
     - 4.00 / 0.10
   * - ``smp_strobe_i``
     - -0.77
     - +1.21
     - +0.15
     - +0.07
     - 4.00 / 0.10
     - 4.80 / 0.10
   * - ``smp_time_i``
     - +0.30
     - +1.81
     - +0.29
     - +0.12
     - 4.00 / 0.10
     - 4.00 / 0.10
   * - ``smp_valid_i``
     - -0.11
     - +2.17
     - +0.33
     - +0.13
     - 4.00 / 0.10
     - 4.15 / 0.10
   * - ``dsc_desc_i``
     - -0.19
     - +1.15
     - +0.23
     - +0.45
     - 4.00 / 0.10
     - 4.35 / 0.10
   * - ``dsc_time_i``
     - -0.48
     - -0.25
     - +0.29
     - +0.33
     - 4.00 / 0.10
     - 4.00 / 0.10
   * - ``dsc_blank_i``
     - +1.55
     - -0.03
     - +0.42
     - +0.52
     - 4.00 / 0.10
     - 3.50 / 0.10
   * - ``cfg_address_i``
     - +0.48
     - -0.05
     - +0.46
     - +0.41
     - 4.00 / 0.10
     - 3.75 / 0.10
   * - ``cfg_data_i``
     - +0.10
     - -0.04
     - +0.17
     - +0.35
     - 4.00 / 0.10
     - 3.95 / 0.10
   * - ``cfg_write_i``
     - +1.95
     - -0.08
     - +0.18
     - +0.49
     - 4.00 / 0.10
     - 3.75 / 0.10
   * - ``rst_n``
     - +1.04
     - +0.17
     - +0.37
     - +0.28
     - 3.00 / 0.10
     - 3.00 / 0.10
   * - ``scan_in``
     - -1.06
     - +2.08
     - +0.10
     - -0.03
     - 4.00 / 0.10
     - 5.60 / 0.15

.. list-table:: Outputs, margins in ns against version 1, budget in ns
   :header-rows: 1
   :widths: 18 12 12 12 12 14 20

   * - Ports
     - Top setup
     - Lane setup
     - Top hold
     - Lane hold
     - Version 1 max / min
     - Version 2 max / min
   * - ``vio_*``
     - +2.00
     - +0.98
     - -0.21
     - +0.02
     - 3.50 / 0.00
     - 3.50 / -0.25
   * - ``scan_out``
     - -0.77
     - +2.06
     - +0.18
     - +0.12
     - 3.50 / 0.00
     - 4.30 / 0.00

The changes have three causes. First, the analog strobe samples of a lane
arrive at the west end of the die with the analog pins, so lane 3's strobe
nets cross about 2.5 mm of the strip. The descriptor broadcast and its time
reach four lanes from one register near the SRAM. These inputs get more of the
cycle, which the lane has to spare except for ``dsc_time_i``. There both sides
took more than version 1 gave them, so a budget alone could not close it. The
top now keeps a copy of the descriptor time and descriptor registers for each
lane, placed over that lane, and ``dsc_time_i`` keeps the 4.00 ns of
version 1.

Second, the configuration and blanking inputs give the lane back the few tens
of picoseconds that its paths into the lane clock gate and the register file
took.

Third, the top's registers behind the lanes' outputs are clocked up to 0.21 ns
after the lanes' mean register clock. The lane must therefore hold its
``vio_`` outputs 0.25 ns past its own edge, which version 2 asks as a negative
minimum output delay.

The scan ports are timed in mode ``func`` only because the flow leaves
``scan_en`` free, and their budget follows the top's long routes to the scan
pins. The first draft of version 2 gave ``scan_in`` 5.10 / 0.05 ns, and the
lane built on it (run ``lane_budget_v2_first``) was stopped in its ECO. With
the flat reference fixed (run record ``flat_timing_reference``), the top's
side of ``scan_in`` read 0.434 ns longer. The lane's hold side had no room for
a lower minimum, so version 2 gives it 5.60 / 0.15 ns.

Version 2 is in the lane's constraints and in the port entries of its
sign-off configuration. The top's constraints, as sign-off reads them, are
not changed by it, since the top's side of each lane port is judged only in
flat timing.

Version 2 in flat timing
------------------------

In flat timing of the built chip (run ``top_clocks``, with the lane of
``lane_budget_v2``), every timed lane pin meets version 2 except 13
``scan_out`` bits, which miss on the top's setup side by up to 0.888 ns. The
top's flow, but not its sign-off, asks 0.45 ns of hold at its ``scan_out``
ports, and hold repair padded the wires from the lanes' ``scan_out`` pins
beyond the top's share. In the earlier run ``flat_timing_second`` three
``scan_out`` bits missed on the top's hold side instead, by up to 0.056 ns.

Run ``top_scan_out_pad`` drops the flow's extra hold and pads the 16 wires in
the clock tree hook to the window that version 2 leaves. In a copy of the
checkout it passed ``make flat-timing`` with 0 of 1,528 lane bits over
version 2. It is not landed, since no whole run from synthesis has signed it
off.

Version 2 in the top's flow
---------------------------

The lane's timing views give the top a setup check at each lane input and the
lane's real clock-to-output delay at each output. Both count the lane's real
paths, so where the lane has time to spare the top's flow could let a wire
take more than the top's share, and flat timing would find the pin over
budget while the flow saw slack. Run ``release_1_1_first`` had one such
input, ``u_lane2/scan_in[0]``, 0.069 ns over on the top's side, where the
top's flow read 0.58 ns of slack. The first trial of run ``top_lane_budget``
had one such output, ``u_lane2/vio_edges_o[1]``, 0.004 ns short of the hold
edge.

From the clock tree on, the top's flow therefore holds the lanes' pins to
version 2 with flow-only exceptions. Each edge of each input gets a
``set_max_delay`` to the pin whose required time at slow is the budget's
edge less 0.10 ns. The edge is the clock's arrival at the lane's clock pin,
plus the lane's own mean clock arrival at its registers, plus the budget's
maximum. A path delay to a check endpoint keeps the capture clock, its
uncertainty and the check's setup time, so the value is taken from the
check's required time. Each edge of each ``vio_`` output gets a
``set_min_delay`` through the pin, by which the lane's real output at fast
arrives after the budget's hold edge. Hold repair then leaves the top's wire
after the pin its share, as if the lane's output changed at that edge. The
hold edge is the lane's mean clock arrival plus the hold uncertainty less
the budget's minimum, as flat timing reckons it.

``make lane-abstract`` writes the lane's mean clock arrival at each corner
beside the views. The bounds are set in the clock tree hook, carried by the
flow's constraints through routing, and set again on sign-off's parasitics in
each post-route ECO round. Sign-off and flat timing do not read them.

``scan_en`` and ``test_mode`` have no bound, as above. Nor has ``rst_n``,
since the flow leaves ``test_mode`` free, and the reset port then reaches the
lanes' reset pins under its own bound without clock latency. The
``scan_out`` wires are padded to their window in the clock tree hook, as
described above.

The lane's mean clock arrival is measured in the lane alone, with the lane's
own clock driver, and comes out earlier than the flat arrival inside the top
(2.23 ns against about 2.37 ns at slow in ``top_lane_budget``). The bounds are
therefore stricter than flat timing, on both edges.

Input transition
----------------

The shares hold only where the top's edge at a lane pin is about as sharp as
the lane's constraints assume. In flat timing of run ``register_writes`` the
configuration inputs of ``u_lane0`` and ``u_lane1`` came straight from the
top's write stage register over long wires, and ``cfg_data_i[0]`` of
``u_lane0`` reached the lane with a transition of 0.74 ns at the slow corner.
The hold delay cell at that pin then took 0.94 ns where the same cell of
``u_lane2``, behind a top buffer, took 0.70 ns. Eleven lane pins went over
the lane's share by up to 0.145 ns, while the lane alone, driven by an
``sg13g2_buf_4``, had met them all.

The budget therefore limits the transition of every lane input except ``clk``
to 0.30 ns at the lane pin. The lane's flow times setup at that transition
and hold with an ``sg13g2_buf_4`` driving the pin. Sign-off asks for driving
cells on both edges, so the lane's sign-off keeps the ``sg13g2_buf_4`` on
both, and flat timing judges the lane's side with the top's real edges. The
lane's timing views carry the limit as each input pin's ``max_transition``,
so the top's repair buffers its nets to it and the top's sign-off checks it.
