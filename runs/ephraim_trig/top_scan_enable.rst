top_scan_enable: test controls timed at the functional rate
===========================================================

Inputs: the top RTL before commit ``ddef608`` (working tree), the early lane
abstract of top_sram_views, the kit's SRAM views, ``u_desc_ram`` 151.2 um below
the core's north edge.

The flow leaves ``scan_en`` and ``test_mode`` free, so that shift paths get hold
repair, and gave them the 2.9 ns input budget of the other inputs. After
placement the worst setup slack was -1.631 ns with a TNS of -510 ns. Every
failing path started at one of the two ports. ``scan_en`` reaches the scan
enable of 5,975 flops and of the four lanes through a chain of minimum-size
placement buffers, and ``test_mode`` reaches every reset pin through the
synchronizer's bypass:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by clk)
                                    -1.631   slack (VIOLATED)

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_fe_rx.analog_samples[327]$_DFF_PN0_
             (recovery check against rising-edge clock clk)
     9    0.232    0.063    0.222    3.676 ^ place11669/X (sg13g2_buf_16)
     8    0.115    0.373    0.733    4.409 ^ place11668/X (sg13g2_buf_2)
     7    0.068    0.434    0.527    4.936 ^ place11575/X (sg13g2_buf_1)
   ...
                                    -0.671   slack (VIOLATED)

Neither port changes at the functional rate. ``test_mode`` is static, and
``scan_en`` changes only between cycles of the 40 ns shift clock. Where no mode
is named, the SDC now gives paths from the two ports five functional periods,
which is still less than one shift period, and moves their hold check back to
the launching edge. Sign-off names a mode and holds both ports by case
analysis instead, so the exception never reaches it. The same database timed
again with the exception:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After, same database
   * - Setup WNS (ns)
     - -1.631
     - +0.030
   * - Setup TNS (ns)
     - -510.166
     - 0.000

The worst path left then ended in the link's record buffer
(``g_entry[*].entry_record`` of ``trig_link_tx``) with 0.03 ns. Hold was -0.612 ns
with ideal clocks, at the SRAM's data inputs, and is left to the clock tree
step. The global route of this run ran 50 iterations and left an overflow of
90, at the west end of ``u_desc_ram``.
