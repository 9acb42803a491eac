lane_eco: routed lane rebuilt, post-route ECO, whole sign-off passes
===================================================================

Inputs: the lane RTL of ``fb958b7`` (unchanged since ``lane_signoff_first``),
the bench cases of ``6fdb0ae``, and the lane flow of ``344e9ac``: scan port
buffers, repair margins, the post-route ECO and views of the routed lane.
``make lane-final lane-abstract`` on eight threads, then ``signoff run
signoff/trig_lane.toml`` in full, the last time with ``--record``.

Cause and fix
-------------

``lane_signoff_first`` found five kinds of failure. The netlist fault (tie
cells on the old ``scan_out`` nets) was fixed in the stitch step before this
run. For the rest:

* Seven scan ports met logic without a buffer, because ``buffer_ports`` runs
  before the chains exist. The stitch step now puts a ``sg13g2_buf_2`` on
  every ``scan_in`` and ``scan_out`` port.
* SRAM pins over their Liberty limits (``A_DOUT`` 76.7 fF of 64, ``A_DIN``
  slew 0.607 ns). The estimates fell short of extraction on the macros' long
  nets, so repair now keeps 25% of each slew and capacitance limit in hand.
  That was not enough: after the rebuild ``u_strobe_ram`` ``A_DOUT[1]`` still
  drove 78.0 fF. The upright strobe macro's pins face the strobe band at the
  lane's west edge, while its read data are used in the data band east of the
  macro, and repair had put the buffer at the far end, 143 um east and
  102 um south of the pin. The ECO now buffers an SRAM output on the pin's
  own side wherever its loads lie more than 150 um away, and sizes up a weak
  driver of an SRAM input that lies that far (49 outputs buffered, 38 drivers
  sized up).
* Setup -0.007 ns into the lane clock gate's enable and hold -0.039 ns at the
  data SRAM inputs at the fast corner. The clock tree stage keeps a setup
  margin of 0.10 ns, and global route repairs hold to 0.15 ns. A hold margin
  of 0.20 ns at the tree stage took 1,723 hold buffers for 3,392 endpoints and
  left global route with an overflow of 8 on Metal5, so the tree stage stays
  at 0.10 ns (824 buffers, overflow 0).
* Constant and unread ports. ``[[allow]]`` entries give the reasons: the three
  low offset bits are zero by construction, no lane register is wider than
  16 bits, the lane needs no ``test_mode``, the lane ignores a descriptor's
  chip select and the top bit of its clamped start, and the queues use seven
  bits of the time.

The post-route ECO (``flow/eco.tcl``, variant ``eco``) reads the routed
database and sign-off's extracted parasitics of it (``signoff run
-D variant=base --only parasitics``), makes the SRAM pin fixes, repairs
design rules, setup to 0.03 ns and hold to 0.05 ns, legalizes, removes the
wires of the 512 nets it touched and routes them again:

.. code-block:: text

   [INFO FLW-0703] SRAM pins: 49 outputs buffered at the pin, 38 input drivers sized up
   [INFO RSZ-0046] Found 56 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 55 hold buffers.
   [INFO FLW-0702] 512 nets changed by the ECO
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS trig_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_signoff_first
     - lane_eco
   * - Setup slack, slow, func
     - -0.007 ns
     - +0.007 ns (``dsc_blank_i`` to the lane clock gate)
   * - Hold slack, fast
     - -0.039 ns
     - +0.042 ns (``smp_strobe_i[31]`` to its register)
   * - Worst SRAM pin capacitance, slow
     - 76.7 fF of 64
     - 37 fF (``u_data_ram1`` ``A_DOUT[41]``)
   * - Worst SRAM pin slew, slow
     - 0.607 ns of 0.595
     - 0.453 ns (``u_strobe_ram`` ``A_ADDR[1]``)
   * - Equivalence to synthesis
     - 58 registers differ
     - pass
   * - Power, workload, typical
     - not run
     - 84.8 mW
   * - Static IR drop, VDD and VSS
     - not run
     - 0.090% and 0.073% (limit 1.5%)
   * - Clock skew at the port registers, slow
     - n/a
     - 0.251 ns (limit 0.5)
   * - Mutants, lane's own draw
     - 25 of 30
     - 29 of 30
   * - Coverage, lines and branches
     - 99.5%, 98.4%
     - 99.5%, 98.5%
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Design area (cells and SRAMs), utilization
     - 736,984 um2
     - 741,681 um2, 59%

The own clock script on the base variant's extracted wires reads an
insertion delay of 2.60 ns and a skew of 0.48 ns at slow (limit 5.1 and 0.6).
The figures of this run are in ``runs/signoff.csv``. ``lane_final.png`` is the
routing picture of ORFS's final report of the ``eco`` variant.

Not checked here: the strict antenna deck of the closing notes, and the
lane's timing inside the flat chip, which is the flat timing check's.
ORFS's own final report of the base variant reads -0.155 ns of setup, against
+0.070 ns from the own clock script and +0.007 ns from sign-off after the ECO.
It was not reconciled.
