.. ============================================================================
.. p01_scan_flop_sizes.rst : record of runs P01 and P02
.. ============================================================================

=====================================
P01, P02: scan flops the resizer kept
=====================================

P01 placed both partitions at the first-estimate outline. The bank missed by
28 ps. Its worst path started at a tap register that the swap had made an
SDFHx1, driving five loads with 178 ps of slew:

.. code-block:: text

   g_tap[2].u_tap.updated[1][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     5   13.67  177.99  126.70  126.70 ^
   _13482_/Y (INVx1_ASAP7_75t_R)   111.82  238.81 v
   ...
   wns max -28.18

The scan cells were on the dont-use list, which the flow gives to the
resizer as well as to synthesis, so no scan flop could be upsized. For P02
the list is split: synthesis still bars the scan cells, because they go in
only after the floorplan, and the resizer may size them.

==========  ============  ============
Level       P01 WNS (ps)  P02 WNS (ps)
==========  ============  ============
tue_bank    -28.18        +20.10
tue_norm    +20.05        +6.96
==========  ============  ============

The normalizer lost 13 ps of its margin between the runs, inside the
placer's variation. Neither run reached the clock tree.
