.. ============================================================================
.. s36_release_1_2.rst : record of release 1.2, the 1,125 MHz grade
.. ============================================================================

==============================================
P30 to P32 and S36 to S53: the 1,125 MHz grade
==============================================

Release 1.2 adds a speed grade with ``clk`` at 888 ps and ``aclk`` at
1,776 ps beside the released one. It carries release 1.1's function (ECO 1)
with the same ports, pins, outline and latency. The grade's partitions are
laid out again from ``rtl/`` at 888 ps in ``build/tue_bank_1125`` and
``build/tue_norm_1125``, and its top ``tue_top_1125`` is a timing ECO on ECO
1's routed top. Modules, constraints and hand-off names stay those of the
levels, and ``flow/grades.mk`` gives each build folder its module and grade.

1 Starting point
================

The released layouts (P29) timed at 888 ps with the grade's budgets, on the
flow's extraction at SS, gave the worst paths below. Sign-off reads about 5
ps more on both partitions (-25.5 and -29.2 ps).

.. code-block:: text

   tue_bank  g_tap[2].u_tap.product_qq[0] -> g_tap[2].u_tap.gradient[0][14]   -30.64 ps
             14 FAx1 carries in a ripple chain of the gradient sum
   tue_norm  errors[5][81] -> g_lane[1].u_scale.scaled[18]                    -34.26 ps
             error times step in the lane's scaler, 4 adder levels and an AO/OR tree

Both limiters are adders that synthesis built for 941 ps. Among the bank's
20 worst endpoints, 15 are product registers and the gradient sum, 3 the
read-modify-write loop (``updated``, -26.2 ps at worst) and 2 the return
data. No path through the inner bank's feedthrough was among them. The
top's own paths kept +80.3 ps at 888 ps with the released partitions'
views, and flat timing read -34.2 ps, on the same partition paths.

2 Partitions (P30, P31)
=======================

Synthesis at 888 ps met the clock by its own estimate (+3 ps for the bank,
+1 ps for the normalizer), with adders fast enough that the gradient sum no
longer limits the bank. Two findings followed.

- The normalizer's synthesis took 32.8% SLVT cells at the released leak
  price of 0.08 and stopped on the 28% cap. At 0.12 it took 20.8%.
- Timing-driven global placement then took the normalizer to 32.9% SLVT
  (1,444 LVT cells swapped and 562 SLVT port buffers), and its final
  database held 28.0% (5,137 of 18,338 cells), on the limit (P30). A
  leakage-recovery pass of the resizer after global routing, held to 20 ps
  of setup margin, resized 659 cells (456 by Vt) and left 26.8% (4,910 of
  18,345) with the flow's setup slack at +17.5 ps (P31). The same pass
  with a margin of 10 ps changed nothing, and a run without timing-driven
  placement ended at 31.1% with +10.8 ps. Recovery right after placement,
  tried once, raised the share to 41.4% and was dropped.

The table below gives each partition's worst paths at 888 ps before and
after, on the flow's extraction at SS.

==========  ======================================================  ==========  ==========
Level       Worst path at 888 ps                                    P29         P31
==========  ======================================================  ==========  ==========
tue_bank    product to gradient sum (P29), read-modify-write        -30.64 ps   +18.85 ps
            ``modify_forward`` to ``updated`` (P31)
tue_norm    error times step in the lane's scaler                   -34.26 ps   +19.75 ps
==========  ======================================================  ==========  ==========

Placed utilization rose from 53.9% and 52.9% (P29) to 54.4% and 55.3%, in
the same outlines. Each partition keeps its clock insertion delay within
10 ps of the released one at SS, as the clock-tree check gives it:

.. code-block:: text

   clock_tree tue_bank clk: +9.3 ps at the first sink and +1.8 ps at the last against clock_tue_bank.log, limit 10 ps
   clock_tree tue_norm clk: -6.9 ps at the first sink and -5.7 ps at the last against clock_tue_norm.log, limit 10 ps

3 Top (P30, P31)
================

The timing ECO reads ECO 1's final database with the grade's partition
views, its extraction and the constraints at 888 ps. By the flow's figures
setup was met before repair, so sizing changed no cell, and hold repair put
83 buffers on the ends that met hold by less than the repair's padding for
coupling and variation. Every placed cell stayed locked, and the 166 nets
of the buffers were routed again without a violation.

.. code-block:: text

   stage report eco_before_timing: slow     setup       56.04         0.00
   stage report eco_before_timing: fast     hold         9.36         0.00
   stage report eco_after_timing: slow     setup       38.86         0.00
   stage report eco_after_timing: fast     hold        10.44         0.00
   eco timing: 83 cells added, 0 resized, 0 moved, 166 nets to route again
   eco route: 0 violations left, 0 nets without wires, detailed routing took 0 s

Sign-off counts 168 rerouted nets, which with the 83 cells became the
configuration's goals. In P30, with the normalizer before its recovery, the
same ECO added 85 cells and rerouted 172 nets.

4 Development sign-off runs
===========================

S36 ran ``tue_bank_1125`` on P30 in full. Every check passed except
``power`` and ``ir``, because the released design file runs the workload at
0.941 ns and the grade signs off at 0.888 ns, and ``record``, which has no
row for the new name:

.. code-block:: text

   fail period/clk: the workload test=workload runs clk at 0.941 ns, and the mode func signs it off at 0.888 ns; pass the bench that period in power.workload

The grade's partitions now take design files written from the released ones
with the grade's clock, as its top does, and the bank's power and IR drop
then passed.

S37 to S39 repeated the grade's three configurations on P31 with the new
design files. Every check passed but ``record``, which has no row for the
new names, and, at the top, ``levels``, which read the partitions' failing
verdicts. The top's run gave setup +80.4 ps at SS, hold +12.3 ps at FF,
IR drop 1.51% (an estimate), gatesim 24 of 24, and the mutation check the
two survivors that ECO 1's own run leaves.

5 Clean run (P32, S40 to S46)
=============================

The run was ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in a clean clone of commit 22177b6 with an empty ``build/``. It built both
grades, held the released views to both lists, and signed off all seven
configurations:

.. code-block:: text

   03:06:41 release_files: all 22 files equal release 1.0 (GDS time stamps aside)
   03:22:52 release_files: all 7 files equal release 1.1 (GDS time stamps aside)
   02:42:40 SIGNOFF PASS tue_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   02:49:54 SIGNOFF PASS tue_norm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   03:06:29 SIGNOFF PASS tue_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   03:22:43 SIGNOFF PASS tue_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   03:31:15 SIGNOFF PASS tue_bank_1125: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   03:37:34 SIGNOFF PASS tue_norm_1125: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   03:53:13 SIGNOFF PASS tue_top_1125: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The record run rewrote ``runs/signoff.csv`` with the released rows
unchanged and 40 rows for the three new names. The table below gives the
main figures of the sign-off runs.

===============  ====  ===========  =========  ======  ========  =======
Configuration    Run   Setup, SS    Hold, FF   IR      Power     Result
===============  ====  ===========  =========  ======  ========  =======
tue_bank         S40   +27.47 ps    +14.51 ps  0.41%   46.2 mW   PASS
tue_norm         S41   +23.84 ps    +10.13 ps  0.43%   20.6 mW   PASS
tue_top          S42   +133.83 ps   +10.38 ps  1.45%   217.2 mW  PASS
tue_top_eco1     S43   +133.35 ps   +10.45 ps  1.45%   217.2 mW  PASS
tue_bank_1125    S44   +23.94 ps    +13.71 ps  0.43%   48.1 mW   PASS
tue_norm_1125    S45   +22.93 ps    +11.79 ps  0.41%   22.1 mW   PASS
tue_top_1125     S46   +80.36 ps    +12.33 ps  1.51%   227.1 mW  PASS
===============  ====  ===========  =========  ======  ========  =======

IR drop and power rest on the register file's typical-only view and are
estimates. At the top of the grade the IR drop rose by 0.06 points with
the clock, close to the plan's estimate of 1.54%. The project's own checks
on the grade gave the lines below.

.. code-block:: text

   flat_timing slow: setup WNS 18.11 ps, TNS 0.00 ps; hold WNS 34.05 ps, TNS 0.00 ps      (tue_top_1125, 888 ps)
   flat_timing fast: setup WNS 241.66 ps, TNS 0.00 ps; hold WNS 12.63 ps, TNS 0.00 ps
   clock_tree tue_bank clk: +9.3 ps at the first sink and +1.8 ps at the last against clock_tue_bank.log, limit 10 ps
   clock_tree tue_norm clk: -6.9 ps at the first sink and -5.7 ps at the last against clock_tue_norm.log, limit 10 ps
   clock-tree-selftest: the late reference was found
   PASS gds_partitions tue_bank: instance count 4 under tue_top, 37 layers equal to .../tue_bank_1125/results/6_final.gds
   PASS gds_partitions tue_norm: instance count 1 under tue_top, 37 layers equal to .../tue_norm_1125/results/6_final.gds

After the run, ``make handoff`` gathered each grade's views, the released
grade in ``build/handoff`` and the 1,125 MHz grade in
``build/handoff_1125``, and held every SDC to its grade's sign-off run.
Each grade gave 18 of 18 level, mode and corner results within 1 ps, at most
0.001 ps apart, and the hand-off self-test caught 4 of 4 bad inputs. A fresh
global route of each top's final placement gave the overflow below.

.. code-block:: text

   overflow-tue_top:      [INFO GRT-9010] 1197 gcell edges exceed the adjusted capacity by 1568 tracks; all have free tracks.
   overflow-tue_top_eco1: [INFO GRT-9010] 1209 gcell edges exceed the adjusted capacity by 1641 tracks; all have free tracks.
   overflow-tue_top_1125: [INFO GRT-9010] 1272 gcell edges exceed the adjusted capacity by 1640 tracks; all have free tracks.

The grade's top has 63 more edges over capacity than ECO 1's. Its 83 hold
buffers stand mostly at the normalizer's south edge, where the issue
stage's nets enter it (picture ``doc/layout_top_1125.png``). Detailed
routing of the grade's top left no violation.

6 Release runs (S47 to S53)
===========================

The release runs ``signoff run signoff/NAME.toml --release`` ran at commit
0b340b0, which adds this run's record to 22177b6 and changes no build
input, in the working checkout beside the specification's lock, on P32's
build folder.

Every run passed with the release bars, the lock compared with the
specification's and ``record`` compared with the committed rows:

.. code-block:: text

   04:30:37 SIGNOFF PASS tue_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   04:36:44 SIGNOFF PASS tue_norm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   04:51:49 SIGNOFF PASS tue_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   05:06:30 SIGNOFF PASS tue_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   05:12:43 SIGNOFF PASS tue_bank_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   05:18:34 SIGNOFF PASS tue_norm_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   05:33:06 SIGNOFF PASS tue_top_1125: 31 passed; not applicable: antenna, rebuilt, faults

The runs took 364, 366, 905, 882, 373, 351 and 872 s, one at a time.
``frozen`` passed on the grade's partitions (4 of 4 items) and top (5 of
5), and the goals of ``tue_top_1125`` 11 of 11. CI (``.ci/run`` with an
empty ``HOME`` in a clean clone of 0b340b0) passed in 545 s beside them.
Later commits change documents only.

7 Not run or left open
======================

- The normalizer of the grade reads 32.9% SLVT cells after placement and
  26.8% on its final database. ``make signoff`` holds the limit on the
  final databases of every level. The leakage recovery's effect depends on
  its setup margin in a way that the tool's description does not explain
  (section 2), so a change of its inputs can move the share.
- The grade's top has no synthesis of its own. Its sign-off configuration
  names ECO 1's synthesis, which has the same function, and ``equiv`` proves
  the grade's final netlist against it.
- ``views-order`` runs on the released partitions' views in ``make signoff``.
  On the grade's views it was run by hand on P32 and passed (largest fast to
  slow ratio 0.777 for the bank and 0.597 for the normalizer).
- ``gds-partitions`` compares the sets of flattened shapes and labels of
  each layer. A shape drawn twice, GDS properties, label sizes and the
  placement of the partition instances are not compared.
- The bank's insertion delay at its first sink is 9.3 ps above the
  released one, 0.7 ps inside the 10 ps allowance.
