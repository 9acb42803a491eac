lane_budget_v2: the lane on partition budget version 2
======================================================

Inputs: the lane RTL of ``fb958b7`` (unchanged), the lane flow of
``344e9ac``, and the lane's constraints and sign-off ports of budget version
2 (commits ``d3d61ac`` and ``a3bec5d``). ``make lane-place check-lane
lane-final lane-abstract`` on eight threads (ECO on six), then ``signoff run
signoff/trig_lane.toml`` in full on six threads.

Cause and fix
-------------

Budget version 1 was written before any layout. The first flat timing of the
routed chip (``flat_timing_first``) showed which side of each lane port took
more than its share, and version 2 in the partition budget document moves the
shares. The lane now keeps less of the cycle behind the strobe, valid,
descriptor and scan inputs, gets back a few tens of picoseconds on the
blanking and configuration inputs, and holds its ``vio_`` outputs 0.25 ns past
its own edge for the top's later clock at its receiving registers. The lane's
SDC moved from synthesis onward, so the whole lane was rebuilt.

A first rebuild with ``scan_in`` at 5.10 / 0.05 ns was stopped in its ECO.
The fixed flat reference (``flat_timing_reference``) showed that the top
needs about 5.5 ns for ``scan_in`` and that the lane had no hold room for a
lower minimum, so version 2 gives ``scan_in`` 5.60 / 0.15 ns. The sign-off
configuration's default port entry then takes a minimum of 0.15 ns, since a
named entry may only tighten it.

The tree stage inserted 938 hold buffers (824 in ``lane_eco``), most of them
behind the ``vio_`` outputs. Global route ended at +0.078 ns on
``u_matcher/record_violating[68]`` in the flow's own estimate. The ECO found no
setup miss on sign-off's extracted wires, buffered 45 SRAM outputs at the pin
and sized up 28 SRAM input drivers, inserted 24 hold buffers and rerouted 415
nets.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS trig_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   setup/func/slow_1p08V_125C 0.037037 ns, present_even$_DFF_PN0_/Q to u_matcher/record_violating[68]$_DFF_PN0_/D

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_eco`` (version 1)
     - ``lane_budget_v2``
   * - Setup slack, slow
     - +0.007 ns
     - +0.037 ns
   * - Hold slack, fast
     - +0.042 ns
     - +0.047 ns
   * - Clock skew, sign-off
     - n/a
     - 0.402 ns
   * - Power on the workload
     - 84.8 mW
     - 84.3 mW
   * - Die area against the goal of 1,254,800 um2
     - not judged
     - 1,254,734 um2, pass
   * - Cell area
     - n/a
     - 542,794 um2
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The lane's timing views were written from the ECO's database, one corner a
session, and the top is rebuilt on them.

Not checked
-----------

The views were not compared with a flat session of the lane. The strict
antenna deck was run only on the lane of ``lane_eco`` inside the top's GDS
(``top_antenna_strict``), where a lane net into the strobe SRAM's address pin
read 255.2 against 220, and not yet on this lane. ``--record`` was not run,
since the record check passed within its 2%.
