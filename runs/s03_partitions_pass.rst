.. ============================================================================
.. s03_partitions_pass.rst : record of the partitions' passing sign-off runs
.. ============================================================================

================================
S3, S4: both partitions sign off
================================

With the fixes of P11 (the register-file clock buffers renamed, the two RTL
assertions removed, the structure allowances) and an empty pending list,
the sign-off command passed both partitions on the layouts of P11. The
verdicts read:

.. code-block:: text

   SIGNOFF PASS tue_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults
   SIGNOFF PASS tue_norm: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults

The kit has no antenna rules. The register file has a typical-only timing
view, so every path through it and the power and IR drop figures are
estimates. The table below gives the main figures of the two runs, which
runs/signoff.csv records.

===========================  ==============  ==============
Figure                       tue_bank (S3)   tue_norm (S4)
===========================  ==============  ==============
setup slack, SS              +9.1 ps         +23.2 ps
hold slack, FF               +10.6 ps        +5.9 ps
clock skew                   12.9 ps         11.2 ps
clock latency                190 ps          169 ps
IR drop, limit 1%            0.96%           0.61%
power, workload              46.2 mW         20.5 mW
DRC and router violations    0               0
utilization, routed          56.0%           54.8%
placed cells                 14,866          17,330
===========================  ==============  ==============

Two margins are thin. The bank's IR drop of 0.96% lies close to its 1%
share, and the normalizer's hold slack of 5.9 ps at FF is about what a block
loses when it is timed flat inside the top (4 to 6 ps); flat timing of P11
read +8.74 ps of hold at FF over both levels.
