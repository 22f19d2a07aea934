.. ============================================================================
.. s22_release_1_1.rst : record of the release 1.1 ECO
.. ============================================================================

====================================
P27, P28 and S22 to S27: release 1.1
====================================

Release 1.1 adds INTERVAL to LEAK (bits [5:4]) and widens the capture
stage's update count to 7 bits. Only the top's own logic changes
(``tue_regs``, ``tue_capture``), and the change is carried into release
1.0's routed top as a functional ECO (``flow/eco``, ``scripts/eco``). The
ECO was developed on a copy of the closure build (P27) and then run in one
``make signoff`` from an empty ``build/`` (P28, S22 to S24). Release 1.1.1
later moved the change into a patch applied to a copy, with its own
sign-off configuration, and rebuilt the same views (record "P29 and S28 to
S35: release 1.1.1").

1 Base
======

The base is release 1.0's top, built again by release 1.0's own Makefile
from the sources of commit 5336e03, read with ``git archive``, against the
partitions of the same build. Its database, DEF, netlist and GDS, and every
view of the two partitions, are held to the SHA-256 of the closure run
(``flow/eco/release_1_0.sha256``, GDS time stamps set to zero):

.. code-block:: text

   base: release 1.0 sources of 5336e039e9e1684541d79aa0b667e8e6ebbb0438 in build/base/source
   release_files: all 22 files equal release 1.0 (GDS time stamps aside)

2 Compare points that differ
============================

The equivalence tool, run on the two syntheses with registers paired by
name, ended without a verdict, because the five new registers have no
partner, and named one differing point as an unchecked diagnosis
(``response_rdata_q[4]``). The comparison is therefore the ECO's own
(``scripts/eco/compare.py``), with the Z3 solver for cones too wide for a
truth table. The two syntheses of the top (release 1.0's and 1.1's) were
compared point by point: every non-clock input of a register, clock gate or
partition, and every output port. Synthesis built 968 of the 5,557 common points
differently. By truth table (up to 20 inputs) 615 of them were equal, and
the solver proved the other 349 equal. Four points differ and five are new:

.. code-block:: text

   differs  u_capture.leak_q$_DFFE_PP_/D
   new      u_capture.update_q[4]$_DFFE_PP_/D        (and [5], [6])
   differs  u_norm/in_tag[3]
   new      u_regs.leak_interval_q[0]$_DFFE_PP_/D    (and [1])
   differs  u_regs.response_rdata_q[4]$_DFFE_PP_/D
   differs  u_regs.response_rdata_q[5]$_DFFE_PP_/D

``u_norm/in_tag[3]`` is the leak bit of a pair with k = 0, which reaches the
normalizer through gates only. The routed cells of the four changed cones,
18 of them that no unchanged point reads, are removed, and their names are
the ``[frozen]`` except list of ``signoff/tue_top.toml``, which the ECO
holds to its own list (``frozen_list.py``).

3 Development (P27)
===================

The first patch instantiated the whole new cones, 130 cells. Reading the
nets of kept cells whose structure matched the new cone's brought that to
88, and reading those whose function was proved equal (random simulation,
then truth table or solver) to 45, with 25 nets of kept cells read.

The first placement put each new cell at the centre of the cells it
connects to. For the read multiplexer of ``response_rdata_q`` and the leak
logic that centre lies over the normalizer or bank 1, and the legaliser
moved 56 cells over 12 rows, up to 67.4 um. A target over a partition now
moves to the nearest point 2.5 um clear of it, and the largest move fell to
1.77 um. The new cells stand in the west crossbar, beside the capture and
register logic, with a few in the service channel and the east crossbar.

The first repair let the resizer legalise around its buffers, and sign-off's
``frozen`` check then failed:

.. code-block:: text

   FAIL  frozen       4 of 6 items passed, 46 s
         fail placement: 12 changes: _09103_ (was 115.938 82.62 MY, is 116.208 82.62 MY), ...
         fail listed: 1 frozen.except names that match no change: FILLER_*

Every held cell is now locked for the whole repair stage, and the stage
fails if one moves. Fill cells are not counted by the check, so the
``FILLER_*`` entry was removed. With that the patched top passed ``frozen``,
``equiv`` and ``slack`` (setup +133.3 ps, hold +10.5 ps) in a partial
sign-off run, and a second partial run passed ``placement``, ``macros``,
``grid``, ``routing``, ``power``, ``ir``, ``drc``, ``lvs``, ``structure``
and ``rtl``. The ``levels`` check failed there, because the partitions of
that build had no sign-off run of their own on its GDS.

4 Clean run (P28, S22 to S24)
=============================

The run was ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit e7dfa61 with an empty
``build/``. It exited 0 after 2,357 s. It built the partitions, release
1.0's top from commit 5336e03 (every view equal to P22's, as in section 1),
the new synthesis and the ECO, whose stages gave the same figures as the
last development run, and its patched top is byte-identical to P27's final
database, netlist and DEF.

.. code-block:: text

   tue_top eco_compare: passed in 43 s
   frozen_list: [frozen] except in signoff/tue_top.toml lists exactly the 18 removed cells
   eco patch: 18 cells removed, 50 cells and 0 tie cells added, 4 pins reconnected, 18 nets removed
   eco place: 50 new cells placed, at most 1.77 um from their targets, 6212 fill cells taken out, no locked cell moved
   eco repair: 13588 cells and 13854 nets held
   eco repair: 17 cells added, 26 new cells resized
   eco route: 0 violations left, 0 nets without wires, detailed routing took 3 s
   stage report 6_final: slow     setup       90.62         0.00
   stage report 6_final: fast     hold         9.36         0.00

Between the patch and the placement, the equivalence tool proved the patched
netlist equal to the new synthesis. Its verdict line is kept with the other
log excerpts of the tools (Tools, section 6).

Sign-off passed at every level, and ``frozen`` passed at the top with the
figures below. ``gatesim`` ran every bench run, the new ``interval`` run
included, on the patched top's final netlist (E2).

.. code-block:: text

   SIGNOFF PASS tue_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_norm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 45 s
         note: placement: frozen.except allows 18 changes
   PASS  gatesim      24 of 24 items passed, 240 s
   PASS  drc          3 of 3 items passed, 826 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS tue_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The table below sets the top of release 1.1 against release 1.0's.

=============================  ================  ================
Figure                         1.0 (P22, S15)    1.1 (P28, S24)
=============================  ================  ================
setup slack, SS                +133.8 ps         +133.3 ps
hold slack, FF                 +10.38 ps         +10.45 ps
synthesized cells              6,703             6,655
cell area                      1,807.3 um2       1,813.7 um2
wire length                    168,171 um        170,319 um
power at TT (workload)         217.21 mW         217.23 mW
static IR drop                 1.45%             1.45%
cells added / removed          n/a               67 / 18
cells resized / moved          n/a               0 / 0
nets routed again              n/a               367
=============================  ================  ================

The worst paths through the new cells (``make eco-paths``, on the layout
flow's extraction) are a setup path at SS from ``u_bridge.request_toggle_q``
through the new read logic into ``u_regs.leak_interval_q[0]`` at +159.8 ps,
and a hold path at FF from ``u_capture.update_q[4]`` along the scan link into
``u_xbar_w.inner_q[7]`` at +24.2 ps, against +90.6 ps and +9.4 ps for the
whole top there. The new cells stand in the west crossbar beside the
capture and register logic, with a few in the service channel and the east
crossbar (``doc/layout_top.png``).

The project's own checks passed on the same build: the views' corner order
(largest fast-to-slow ratio 0.716 in the bank and 0.611 in the normalizer,
as in P22), flat timing (setup +18.78 ps at SS, hold +9.39 ps at FF), the
clock trees (top ``clk`` 266.7 to 352.1 ps, skew 85.4 ps), the scan shift of
every chain with its cut-chain copy (the top on its patched database,
chain 20 with 1,452 flops and not inverting), the four-state simulation of
all 12 runs, the self-tests of the ECO's equivalence, release-file and
frozen-list checks, and the layout checks of the placed partitions and the
patched top. ``make handoff`` then passed 18 of 18 level, mode and corner
results, each SDC within 0.001 ps of sign-off.


5 Release runs (S25 to S27)
===========================

The sign-off command was then run with the release bars on the layouts
of P28, one level at a time, from the project at commit b99bf8b, which adds
the recorded figures to e7dfa61 and changes no layout input. The lock
compared the specification's limits, and the record check compared every
figure with ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS tue_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tue_norm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 51 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS tue_top: 31 passed; not applicable: antenna, rebuilt, faults

The runs took 400, 410 and 873 s.

6 Not run or open
=================

- The ECO compares the syntheses by structure, then by function. A cone
  that synthesis built differently but that is equal is not replaced, and
  the patched netlist is then proved equal to the new synthesis as a whole
  (``eco-equiv``), so a point missed by the comparison would fail there.
- The patch handles changed registers, clock gates and partition input
  pins. It stops with an error if an output port's cone changes, which did
  not happen in release 1.1.
- Timing repair of the ECO ran on the global router's parasitics and the
  new nets only. The figures above are sign-off's, on its own extraction.
- The new flops went into chain 20 only, next to their nearest flops, so
  chain 20 holds 1,452 flops and chain 21 1,447.
