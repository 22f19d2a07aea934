.. ============================================================================
.. p02_scan_enable.rst : record of runs P02 and P03
.. ============================================================================

=========================================
P02, P03: scan_en and the AXI4-Lite pins
=========================================

The first placed top (P02) missed by 95 ps on ``scan_en``. It enters on the
west edge and reaches ``u_bank3`` 450 um away, where the bank's view asks
for 278 ps of its own scan-enable tree:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
   ...  729.49 data arrival time, 634.79 data required time
   -94.69 slack (VIOLATED)

``scan_en`` changes only in shift, which sign-off times at 10 ns, and is held
at 0 in func. The layout flow leaves it free so that shift paths get hold
repair, so for P03 the layout mode of every level's constraints drops the
setup check from the scan inputs and to the scan outputs, with that reason.

P03 then missed by 246 ps on the AXI4-Lite inputs. The placer had pulled the
bridge's registers to x = 161 um (median), next to the register block, so
each input crossed the strip from the west pins within its 750 ps budget and
then fed deep logic:

.. code-block:: text

   s_axi_awvalid (in)        764.43
   load_slew4038..4041       ... 1145.98
   _11286_/Y (AO332x2)       215.10 1963.76
   u_bridge.address_q[4]/D   2052.92 arrival, 1806.63 required
   -246.29 slack (VIOLATED)

A fence of the bridge in the west strip stopped global placement with
GPL-0301 (178% utilization reported for a region 8.4 um wide that held 36
um2 of cells) and was dropped. In P04 the placer kept the bridge nearer the
pins and these paths passed with 262 ps to spare, by the placer's choice
alone. Registering every AXI4-Lite input and output at the port removes that
dependence, and is the fix taken.

==========  ============  ============
Level       P02 WNS (ps)  P03 WNS (ps)
==========  ============  ============
tue_bank    +20.10        +11.28
tue_norm    +6.96         +16.30
tue_top     -94.69        -246.29
==========  ============  ============
