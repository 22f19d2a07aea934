.. ============================================================================
.. s28_release_1_1_1.rst : record of release 1.1.1
.. ============================================================================

====================================
P29 and S28 to S35: release 1.1.1
====================================

Release 1.1 carried the leak interval into release 1.0's routed top as an
ECO, but kept the new RTL in ``rtl/``, read release 1.0's sources from the
release commit's history and moved the top's sign-off configuration to 1.1.
The frozen top therefore could not be rebuilt from a source export, and no
configuration signed it off. Release 1.1.1 changes the repository's form
and no design view:

- ``rtl/``, ``tb/``, ``model/``, ``designs/tue_top.json`` and
  ``signoff/tue_top.toml`` hold release 1.0 again, and the top's own stages
  rebuild the frozen top in ``build/tue_top``.
- ECO 1 (``eco/eco1``) is an RTL patch (every ``rtl/`` change from 1.0 to
  1.1, ``tue_top.sv`` included) and a test patch (model, testbench, run
  list, with INTERVAL races added). ``make eco1-source`` applies them to a
  fresh copy in ``build/tue_top_eco1/source``.
- The ECO's stages read the frozen top's routed database and write under
  ``build/tue_top_eco1``, keeping the module name, constraints and flow
  settings of ``tue_top``.
- ``signoff/tue_top_eco1.toml`` signs ECO 1 off with the locked limits,
  release 1.1's ``[frozen]`` table and goals on the frozen figures.

1 Patched copy
==============

The copy is made afresh at each call, both patches are applied with
``patch -p1 --fuzz=0 --forward``, and any offset, fuzz, reject or
already-applied hunk fails the call. The patched ``rtl/`` must hold exactly
the 16 files of ``eco/eco1/rtl_1_1.sha256`` with release 1.1's content. The
self-test feeds it three bad patches (P29):

.. code-block:: text

   patched_copy: 2 patches applied, rtl/ equals the 16 files of eco/eco1/rtl_1_1.sha256, design file build/tue_top_eco1/source/designs/tue_top_eco1.json
   eco1-source-selftest: stale_context.patch refused: ERROR patched_copy: tests/cases/eco/stale_context.patch does not apply (exit 1)
   eco1-source-selftest: moved_hunk.patch refused: ERROR patched_copy: tests/cases/eco/moved_hunk.patch applies only with an offset, fuzz or reject
   eco1-source-selftest: no_top.patch refused: ERROR patched_copy: the patched rtl/ differs from eco/eco1/rtl_1_1.sha256

``no_top.patch`` is the RTL patch without its ``tue_top.sv`` part, the case
in which the new input stays unconnected (review case E6).

2 Clean run
===========

The run was ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit ea1efc3 with an empty
``build/``. It exited 0 after 3,510 s: layouts and the ECO 4 minutes, the
four sign-off runs 45 minutes and the project's own checks 10 minutes. The frozen
top was built by its own stages from the checkout, and it and the
partitions were held to release 1.0's SHA-256 before the ECO started:

.. code-block:: text

   release_files: all 22 files equal release 1.0 (GDS time stamps aside)

ECO 1's results equal those of release 1.1's clean run (P28), compared by
SHA-256:

==============================  =========================================
File                            P29 against P28
==============================  =========================================
synthesis ``synth.v``           equal
``6_final.odb``                 equal
``6_final.def``                 equal
``6_final.v``                   equal
``6_final.spef``                equal
``6_final.gds``                 equal with time stamps set to zero
chain table, cells added        equal
==============================  =========================================

The ``--record`` run rewrote ``runs/signoff.csv`` with the content
committed at ea1efc3: the ``tue_top`` rows are release 1.0's figures and
the ``tue_top_eco1`` rows release 1.1's.

3 Sign-off
==========

Each configuration passed. The table below gives the main figures.

=============  ====  ========================  =========  =========  ======  ==================
Configuration  Run   Verdict                   Setup, SS  Hold, FF   IR      Wire length
=============  ====  ========================  =========  =========  ======  ==================
tue_bank       S28   PASS, figures recorded    +27.5 ps   +14.5 ps   0.41%   123,475 um
tue_norm       S29   PASS, figures recorded    +23.8 ps   +10.1 ps   0.43%   74,060 um
tue_top        S30   PASS, figures recorded    +133.8 ps  +10.38 ps  1.45%   168,171 um
tue_top_eco1   S31   PASS, figures recorded    +133.3 ps  +10.45 ps  1.45%   170,319 um
=============  ====  ========================  =========  =========  ======  ==================

``tue_top`` gives release 1.0's figures (S15), and ``frozen`` has nothing
to judge there. On ``tue_top_eco1`` ``frozen`` and the goals passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 58 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS tue_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

with 67 cells added (bound 67), 18 removed (18), none resized or moved (0)
and 367 nets rerouted (367). ``gatesim`` ran all 12 bench runs of ECO 1's
copy, ``interval`` included, on the patched netlist. Its mutation check
kept the two survivors that the verification plan lists for that draw.

4 Own checks
============

The own checks ran on both tops:

========================  ==========================================  ==========================================
Check                     Frozen top                                  ECO 1
========================  ==========================================  ==========================================
flat timing, SS           setup +18.78 ps                             setup +18.78 ps
flat timing, FF           hold +9.39 ps                               hold +9.39 ps
clock tree                clk skew 85.4 ps, aclk 45.5 ps              clk skew 85.4 ps, aclk 45.5 ps
scan shift                chain 20 1,447 flops, inverting             chain 20 1,452 flops, not inverting
four-state simulation     12 of 12 runs                               12 of 12 runs
layout checks             pass, 2,990 scan flops                      pass, 2,995 scan flops
========================  ==========================================  ==========================================

The frozen top is checked as placed, as in release 1.0, and ECO 1 on its
final database. The self-tests of the chain tracer, the layout checks, the
views order, the frozen views, the except list, the patched copy and the
ECO's equivalence (a changed gate found unequal) each failed their bad
inputs as intended. ``make eco-paths`` gave the same worst paths through the
new cells as P28: setup +159.76 ps, hold +24.22 ps.

5 Global routing
================

P22's figure of 806 edges over capacity is the flow's global routing of
release 1.0's top after its repair. The ECO routes incrementally and gives
no such count, so both finished tops were routed globally afresh from their
final placement, with the flow's settings and no repair
(``make overflow-tue_top overflow-tue_top_eco1``):

==========================  ==========  ===========================
Layout                      Edges over  Tracks over
==========================  ==========  ===========================
P22, flow global routing    806         968
P29 frozen top, afresh      1,197       1,568
P29 ECO 1, afresh           1,209       1,641
==========================  ==========  ===========================

The fresh route of the same placement reads higher than the flow's, whose
repair rerouted the congested nets incrementally. ECO 1 adds 12 edges and
73 tracks to its own base. Detailed routing left no violation on either.

6 Source export
===============

``git archive ea1efc3`` was unpacked into an empty folder without history,
and ``make synth-tue_top`` and then ``make frozen-views`` were run there.
The top's synthesis netlist equalled the checkout's, and every view of the
frozen top and the partitions equalled release 1.0's (22 files).

7 Hand-off
==========

``make handoff`` gathered the partitions' views and ECO 1's from
``build/tue_top_eco1`` under the top's name, with the top's SPEF from the
sign-off run of ``tue_top_eco1`` (S31) and its chain table traced from
ECO 1's final database. The check timed every level, mode and corner with
its own SDC against S28, S29 and S31:

.. code-block:: text

   handoff_check level=tue_top mode=func corner=SS setup_signoff_ps=133.348 setup_handoff_ps=133.348 setup_diff_ps=-0.000 hold_signoff_ps=33.076 hold_handoff_ps=33.076 hold_diff_ps=+0.000 ok
   handoff_check level=tue_top mode=func corner=FF setup_signoff_ps=291.825 setup_handoff_ps=291.825 setup_diff_ps=-0.000 hold_signoff_ps=10.450 hold_handoff_ps=10.450 hold_diff_ps=+0.000 ok
   PASS handoff_check: 18 of 18 level, mode and corner results within 1 ps
   manifest: 42 files, commit ea1efc387d97905893d44fa1d6db1d100a75c796
   PASS handoff_selftest: 4 of 4 cases caught

The largest difference was 0.001 ps. Every view equals release 1.1's
(P28), GDS time stamps and the SPEF date aside, and each SDC differs in its
header's commit line alone (the Openbill-TUE integration notes, section
1.2).

8 Release runs
==============

``signoff run signoff/NAME.toml --release`` ran on the layouts of P29 at
commit a4ed3dd, one configuration at a time, in a checkout with the
specification's limits beside it, so ``lock`` compared. Each passed, and
``record`` held every figure to S28 to S31:

.. code-block:: text

   SIGNOFF PASS tue_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tue_norm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tue_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       6 of 6 items passed, 57 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS tue_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The four runs took 465, 412, 899 and 1,042 s (S32 to S35).

9 Not run
=========

- ``lock`` was not applicable in the clean clone, which has no copy of the
  specification's limits beside it. It compared and passed in the release
  runs. CI at commit a4ed3dd passed in 593 s on a clean clone with an empty
  ``HOME``.
- Stage hashes include absolute paths, so a checkout at another path
  rebuilds every stage. The outputs came out equal.
- The early sign-off check runs on the frozen top only; ECO 1 has no placed
  stage of its own.
