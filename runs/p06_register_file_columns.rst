.. ============================================================================
.. p06_register_file_columns.rst : record of runs P06 and P07
.. ============================================================================

=========================================
P06, P07: routing the partitions to GDS
=========================================

P06 took both partitions from placement through the clock tree, global and
detailed routing, with hold repaired at both corners, the register files'
clock pins taken off the macro tree and the constraints read again after the
tree. The normalizer routed without a violation at the first try. The bank
left 694 violations, all on the east edge of its second column of register
files (x = 32.75 um), where the pins face the read-modify-write logic:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:_02133_ net:VDD
       bbox = (32.7520, 5.6400) - (32.7730, 5.6640) on Layer M4

   262 Metal Spacing, 210 end-of-line spacing, 106 Corner Spacing and
   102 end-of-line keep-out on M4, 5 cut spacing on V4, 7 on M5 and V5

The register file's M4 supply bars end 0.024 um short of its signal pins,
which are 0.024 um squares on the cell edge. Each marker lies between a wire
at a pin and the end of a bar. The first column stands at x = 1.08 um and
left none. The second stands at 24.44 um, 23.36 um further east, which is no
multiple of the M3 and M5 track pitches (0.036 and 0.048 um), so its pins
lay 0.032 um off the vertical tracks that the first column's pins sit on.
Global routing had shown no sign of it (38 gcell edges over the adjusted
capacity, all with free tracks, the tightest gcell at 99%).

P07 sets the column channel to 14.968 um, so that the column pitch is
54 x 0.432 um, a multiple of both track pitches and of the site. The second
column now stands at x = 24.408 um, and the bank routes clean in 11 s
against 106 s.

Two smaller faults were met on the way. With one copy of a leaf clock buffer
driving both clock pins of a register file (2 x 25 fF), the register files
were clocked 65 ps after the flops at the slow corner (237.5 against
172.5 ps). Each clock pin now has its own copy, which brings them within
20 ps. The filler list first held the LVT fillers alone, and filler
placement stopped at the first gap between RVT cells, so every Vt's fillers
are now listed.

The table below compares the bank before and after the change. Timing is the
flow's own, at global route for P06 and from extracted parasitics for P07.

==============================  ================  ================
Figure                          P06               P07
==============================  ================  ================
second column x                 24.44 um          24.408 um
router violations               694               0
detailed routing                106 s             11 s
gcell edges over capacity       38                46
setup WNS, SS                   +9.18 ps          +17.91 ps
hold WNS, FF                    +10.28 ps         +10.63 ps
hold buffers (tree, route)      673, 398          928, 139
design area                     3,225 um2 (56%)   3,232 um2 (56%)
==============================  ================  ================

The normalizer finished in P06 at +14.82 ps setup (SS) and +5.49 ps hold
(FF). Hold lost 4.6 ps between global and detailed routing, so its margin
inside the top is thinner than the bank's.

Sign-off's slack and electrical checks (``--only slack,electrical``) were
run on both final layouts. Both pass every item but the rows of the pending
list, which nothing fails under any more. The table below compares them
with the flow.

=============  ===============  ===============  ==============  ==============
Level          Flow setup, SS   Sign-off setup   Flow hold, FF   Sign-off hold
=============  ===============  ===============  ==============  ==============
``tue_bank``   +17.91 ps        +9.10 ps         +10.63 ps       +10.55 ps
``tue_norm``   +14.82 ps        +23.23 ps        +5.49 ps        +5.90 ps
=============  ===============  ===============  ==============  ==============

The bank's worst setup path at sign-off ends at ``scan_out[3]`` in func mode,
a path that the layout mode leaves out of setup, so the flow does not see it.

Every stage of both partitions took under 30 s on 4 threads, and no step
used more than 0.8 GB. The flow's own drop analysis gave 1.34% on the bank
and 1.71% on the normalizer, against the partitions' limit of 1.0%. It runs
without the workload's activity, so it is not sign-off's figure, and the
power and drop checks were not run here.
