top_pin_registers: pin registers under their pins, SRAM out of their way
=========================================================================

Inputs: the top RTL and the lane abstract of commit ``6dd3f7b``, the flow of
top_supply_islands with the grid's channel pairs. Three runs.

With ``u_desc_ram`` at the east end of the strip and the placer free to place
every register, setup passed (+0.417 ns), but the pin registers were not under
their pins. The placer pulled them toward their loads:

.. list-table:: Pin registers left to the placer, medians per channel group
   :header-rows: 1

   * - Group
     - To the side of the pin (um)
     - Below the north edge (um)
   * - Analog channel 0
     - 12
     - 278
   * - Analog channels 1, 2, 3
     - 333, 469, 346
     - 267, 127, 89
   * - Digital channels of lanes 0 to 3
     - 19, 17, 10, 90
     - 176, 66, 191, 308
   * - Command group
     - 57
     - 36

The strobe samples of lanes 1 to 3 thus crossed the west part of the strip
before their first register, and the flat budget of a port would depend on
where the placer put it. A script now places each pin register before global
placement, in the top rows of the strip under its pin, and fixes it. The
registers then lie 8 to 25 um to the side of their pins and 32 to 47 um deep
(medians per group).

With the pin registers fixed, lane 3's data registers and the command group's
sat above ``u_desc_ram``, which stood over all of lane 3's pins. Their nets to
the transport registers below crossed the macro, and the overflow doubled,
most of it over the macro:

.. code-block:: text

   Metal2          137418         53196           38.71%             0 /  1 / 96
   Metal4          339261         70566           20.80%             0 /  1 / 158
   Total          1187090        420677           35.44%             2 /  3 / 304

We moved the macro over the channel between lanes 2 and 3, where the two
lanes' control pins face each other and only 32 um of each lane's data pins
lie under it, and turned its pins south to the descriptor queue above those
control pins. The congestion over the macro went away:

.. list-table::
   :header-rows: 1

   * - Figure
     - First top_place, SRAM at the east end
     - Pin registers fixed
     - SRAM over lanes 2 and 3
   * - Setup WNS after placement (ns)
     - +0.417
     - +0.228
     - +0.242
   * - Setup TNS (ns)
     - 0.000
     - 0.000
     - 0.000
   * - Hold, ideal clocks (ns)
     - -0.631
     - -0.619
     - -0.629
   * - Overflow, ten iterations
     - 141
     - 304
     - 26
   * - Congested gcells over or under the SRAM
     - 117
     - 258
     - 0

In the last run the worst setup path is the recovery of the reset tree, and
the worst path between registers has 0.714 ns. The 22 congested gcells left
lie along the south edge of the analog pin registers, 512 of them under 490 um
of pins, 17 rows deep.
