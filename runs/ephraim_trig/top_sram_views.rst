top_sram_views: placement stopped on the SRAM's Liberty
=======================================================

Inputs: the top RTL before commit ``ddef608`` (working tree), an early placed
abstract of the lane (880.32 by 1413.72 um), the SRAM views of the ORFS
platform.

Global placement stopped in its first timing-driven pass:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_desc_queue.u_desc_ram.u_macro/A_DOUT[9]
   of type RM_IHPSG13_1P_64x64_c2_bm_bist is unreasonably small 0.000pF.

The platform's copy of the slow Liberty gives ``A_DOUT`` a maximum capacitance
of ``"6.4e-14"``, a string in a library whose unit is the picofarad, so it
reads as zero. The kit's own copy under ``libs.ref/sg13g2_sram`` gives 0.064 pF
and is otherwise the same file, and its LEF is identical. The top now takes
the SRAM's LEF and all three Liberty views from the kit, as the lane does.
Nothing else was judged in this run.
