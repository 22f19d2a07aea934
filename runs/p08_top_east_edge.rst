.. ============================================================================
.. p08_top_east_edge.rst : record of runs P08 to P10
.. ============================================================================

====================================
P08 to P10: the top's east die edge
====================================

P08 took the top from the RTL with the registered bridge through the clock
tree, against the routed views of P07 (bank) and P06 (normalizer). Timing
met at both corners after the tree: +117.04 ps setup at SS and +5.59 ps
hold at FF. The tree balanced the top's registers against the partitions'
own latency (their pins at 150 ps, the top's registers up to 332 ps).

Global routing then failed. ``u_bank3`` stands 0.1 um from the east die
edge with its outer edge facing east, because the plan puts the east banks
flush with the die. Its 201 ``pass_in`` pins are tied low in the top, and
each tie net must run along that edge to reach them. The router counted 25
tracks across the 1.1 um column beside the bank for the 201 nets, and the
gcells there were filled to 286%:

.. code-block:: text

   Tightest area (433.2, 76.4) (436.0, 78.7) um: 286% of what detailed routing can fill
   [ERROR GRT-0116] Global routing finished with congestion.

The outer banks' ``pass_in`` pins need room beside them at both ends of the
strip. The west end has the 10 um west strip, the east end has none.

P09 and P10 were trials outside the committed settings, on a copy of the
layout scripts in the build folder, in which the plan leaves a strip of
4 um east of ``u_bank3`` and the die grows to 440 x 86 um (core 1.08 um
inside the east edge). The first global route then passed (751 gcell edges
over the adjusted capacity, all with free tracks, the tightest at 128% in
the service channel north of ``u_bank1``). In P09 the repair after global
routing then inserted 7,156 buffers on 6,561 nets, most of them nets into or
over the partitions, which the router's repair sharpens against crosstalk
although no limit asks for it. Area rose 2% and global routing failed on
the buffered nets.

P10 turned that crosstalk repair off, with the hold repair after global
routing kept. It routed without a violation and reached GDS. Skipping the
whole repair after global routing was also tried, and left hold at FF at
-8.43 ps (TNS -339 ps), so the repair stays.

The table below compares the three runs.

==============================  ===============  ===============  ===============
Figure                          P08              P09              P10
==============================  ===============  ===============  ===============
die                             436 x 86 um      440 x 86 um      440 x 86 um
setup WNS, SS (tree)            +117.04 ps       +152.41 ps       +152.41 ps
hold WNS, FF (tree)             +5.59 ps         +8.29 ps         +8.29 ps
buffers after global route      n/a              7,156            1,322 (hold)
global route                    failed           failed           passed
router violations               n/a              n/a              0
setup WNS, SS (final)           n/a              n/a              +131.85 ps
hold WNS, FF (final)            n/a              n/a              +12.41 ps
design area, last stage         31,572 um2       31,587 um2       31,695 um2
==============================  ===============  ===============  ===============

P10 took 24 s for global routing, 123 s for detailed routing and 54 s for
fill, reports and GDS on 8 threads, in at most 0.9 GB. Its flow drop was
0.61% on VDD and 0.55% on VSS. ``scan_en`` reaches the 2,990 scan flops over
202 buffered nets of at most 22 loads.

The committed top still ends at P08. It needs the east strip in the plan
(the east banks placed ``TOP_EAST_STRIP`` short of the die edge, and the
die widened by as much) and the crosstalk repair turned off at the top in
the tool layer. Sign-off was not run on the P10 trial, whose files lie
outside the paths that sign-off reads.
