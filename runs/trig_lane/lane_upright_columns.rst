lane_upright_columns: four upright SRAMs and the placer's pin offsets
=====================================================================

Inputs: the lane RTL of commit ``a778e23``, lane 889.92 by 1409.94 um, the four
SRAMs turned upright in the south of the lane, ``u_strobe_ram`` at the west
edge and ``u_data_ram2`` at the east edge facing inwards, ``u_data_ram0`` and
``u_data_ram1`` back to back in the middle. TopMetal1 straps every 37.8 um,
which reach the turned macros' Metal4 supply pins through stacked vias.

The first run routed worse than the rows it replaced. Global-route wirelength
rose from 2.22 m to 3.42 m, and the 825 tie cells of the SRAMs' constant pins
lay about 360 um east of the macros they serve:

.. code-block:: text

   u_data_ram0/u_macro_99 sg13g2_tielo at 747.36 90.72
     net98: u_data_ram0/u_macro/A_BIST_DIN[30] at 391.29 446.785

The global placer takes a pin's offset about the centre of the unturned master
and adds it to the corner of the turned outline. For a 784.48 by 64.36 um
macro in R90 or R270 that puts every pin (784.48 - 64.36) / 2 = 360 um east
and 360 um south of its place, so the placer pulled the port registers and ties
to spots where no pin is. Detailed placement, timing and routing read the pins
correctly.

The fix hands each signal pin of an upright macro to a fixed inverter on the
pin while global placement runs, on the inverter's input where the macro
loads the net and on its output where it drives it. After global placement
each macro pin takes back the net that its stand-in ends on, and the
inverters are deleted before scan stitching. The 1,368 pins come back with
timing unchanged.

.. code-block:: text

   stand-in cells: 1368 macro pins handed over
   stand-in cells: 1368 macro pins restored

.. list-table::
   :header-rows: 1

   * - Figure
     - Placer's own pin offsets
     - Stand-in cells
   * - Setup WNS after placement (ns)
     - -0.017
     - +0.015
   * - Setup TNS (ns)
     - -0.038
     - 0.000
   * - Hold worst slack, ideal clock (ns)
     - -0.427
     - -0.458
   * - Global-route wirelength (m)
     - 3.42
     - 2.51
   * - Nets with pins on both sides of ``u_data_ram1``
     - 414
     - 235
   * - Global-route overflow
     - 3,580
     - 704
   * - Of it over a macro
     - 2,386
     - 587

What was left lay over the pair in the middle. The 235 nets that cross it
belong to the matcher (94) and to the data queue's word and address for
``u_data_ram0`` (92), because the pair gives each band only two macro faces and
the data path needs three. Not checked here: detailed routing, the views.
