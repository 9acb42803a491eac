top_sram_band: descriptor SRAM closer to the pins
=================================================

Inputs: the top RTL between commits ``ddef608`` and ``a778e23`` (working
tree), the early lane abstract of top_sram_views, the SDC of top_scan_enable.

In top_scan_enable most of the overflow sat at the west end of
``u_desc_ram``, where lane 3's inputs turn under the macro. We moved the macro
30.24 um closer to the pins (120.96 um below the core's north edge instead of
151.2 um), to widen the band below it. The overflow rose from 90 to 482, and
now lay over the macro itself, on the vertical layers:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          126792         64932           51.21%             0 /  1 / 150
   Metal4          311632         69136           22.19%             1 /  1 / 194
   TopMetal1        52855          2828            5.35%             0 /  1 / 54
   Total          1100517        438397           39.84%             5 /  4 / 482

.. list-table:: Congested gcells by place
   :header-rows: 1

   * - Place
     - Gcells
   * - Over ``u_desc_ram``
     - 359
   * - West of ``u_desc_ram``, x from 2700 to 2900 um
     - 46
   * - Elsewhere
     - 67

The band above the macro holds the pin registers of the command group and of
lane 3's data, the command decoder and the descriptor queue. Made narrower, it
pushed their nets to the lane 3 transport registers across the macro. The
macro went back to 151.2 um. The run also carried the new SDC, so its timing
(WNS -0.244 ns, TNS -7.98 ns, in the link's record buffer) is not compared.
The global route of this run ran 50 iterations. Later runs stop after ten.
