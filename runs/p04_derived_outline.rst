.. ============================================================================
.. p04_derived_outline.rst : record of run P04
.. ============================================================================

==========================
P04: outline at 53 percent
==========================

The bank placed at 46% in the first-estimate outline of 84.5 x 84 um,
because synthesis gave about 12,000 cells where 22,000 were estimated. The
floorplan check failed on it:

.. code-block:: text

   FAIL utilization: 45.5% of the core, target 53 +- 3

P04 derives the outline from the placed areas at 53% (design specification,
section 11): bank 78.5 x 78 um, normalizer 80 x 65.2 um, die 436 x 86 um.
Both partitions placed at 53% with positive slack. The top's worst path is
now a register read in ``u_regs``, decoded straight from the bridge's
address register across the ``aclk`` to ``clk`` boundary in one ``clk``
period:

.. code-block:: text

   u_bridge.address_q[5]/QN (SDFHx1)     178.31
   _11466_/Y (AND5x2)                     338.39
   _11759_/Y (AND4x1)                     678.55
   u_regs.response_rdata_q[4]/D           974.15 arrival, 871.78 required
   -102.37 slack (VIOLATED)

The fix is to register the request on the ``clk`` side before it is decoded.

==========  ============  ============  ===========
Level       P03 WNS (ps)  P04 WNS (ps)  Utilization
==========  ============  ============  ===========
tue_bank    +11.28        +24.61        53%
tue_norm    +16.30        +3.01         53%
tue_top     -246.29       -102.37       n/a
==========  ============  ============  ===========
