Strong buffers on the scan_in wires (top_scan_in_drivers)
========================================================

Inputs: the build folder of ``release_1_1_first`` (commit ``5751a8d``),
copied, with the top rerun from its clock tree by ``make top-final``. The
copy's flow had one change, a step in the top's clock tree hook after timing
repair that walks back from each of the 16 lane ``scan_in`` pins to its port
and makes every buffer on the way a ``sg13g2_buf_8``. Then ``signoff run
--only parasitics,slack,clocks,electrical`` on the top and ``make
flat-timing`` ran in the copy. The change is not committed.

In ``release_1_1_first`` the wire from ``scan_in[8]`` to
``u_lane2/scan_in[0]`` ran through a ``sg13g2_buf_1`` port buffer driving
0.211 pF, and reached the lane pin 0.069 ns after budget version 2 allows.
The step resized 18 buffers on the 16 wires.

.. code-block:: text

   [INFO FLW-0431] u_lane2/scan_in[0]: 2 buffers from scan_in[8]
   [INFO FLW-0432] 18 buffers on the lanes' scan_in wires made sg13g2_buf_8
   fail slew/func/typ_1p20V_25C: 152.31 ps (at most 150), u_cfg_parser.read_delay[3]$_DFF_PN0_/CLK; 1 of 6090 pins over
   func	u_lane3	dsc_blank_i	... arrival_max 3.516  v2_max 3.50  v2_top_setup -0.016  over budget

.. list-table:: The top with and without the step
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release_1_1_first``
     - ``top_scan_in_drivers``
   * - Worst ``scan_in`` bit, top's side of budget version 2
     - -0.069 ns (``u_lane2/scan_in[0]``)
     - +0.973 ns
   * - Worst ``dsc_blank_i`` bit, top's side
     - +0.116 ns (``u_lane3``)
     - -0.016 ns (``u_lane3``)
   * - Lane pin bits within budget version 2, func
     - 1,527 of 1,528
     - 1,527 of 1,528
   * - Sign-off setup and hold slack of the top
     - +0.082 ns, +0.040 ns
     - +0.037 ns, +0.008 ns
   * - Worst clock-pin slew at typical
     - 143.69 ps
     - 152.31 ps, over the 150 ps limit
   * - Flat setup and hold slack
     - +0.082 ns, +0.017 ns
     - +0.037 ns, +0.008 ns

The step fixed the scan_in wires by almost a nanosecond, but the top's
layout moved enough elsewhere that another lane input, ``dsc_blank_i`` of
``u_lane3``, went 0.016 ns over its budget, and the register that the top's
clock split leaves on a branch net crossed the slew limit. Both had stood
close to their bounds in ``release_1_1_first``.

The cause is wider than one weak buffer. The top's flow times the wires into
the lanes only against the lanes' Liberty arcs, which leave most of them far
more room than the budget, so nothing keeps their arrival under the budget
and a small change of the layout moves the margins of about 0.1 ns that
several of them have. A fix needs the budget itself in the top's flow, for
example as a bound on the arrival at each lane input pin, and the top's clock
tree hook needs the lane's treatment of registers on branch nets. Neither is
made yet, and ``signoff/pending`` keeps the flat timing miss of
``release_1_1_first``.

Not run: the top's whole sign-off, the scan and reset checks and the hand-off
on this layout.
