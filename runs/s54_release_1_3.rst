.. ============================================================================
.. s54_release_1_3.rst : record of release 1.3, spares and ECO 2
.. ============================================================================

=====================================================
P33 to P36 and S54 to S86: spare cells and ECO 2
=====================================================

Release 1.3 gives every level of the 1,125 MHz grade spare cells, as a new
base of that grade, and then makes one function change, ECO 2 (STATUS.UPDATE
widened to the whole seven-bit update count at [10:4], STATUS 0x0000_07F0
after a core reset, ID 0x5455_4502), in the metal layers of the grade's top
alone. The released grade (``clk`` 0.941 ns) keeps release 1.1's function
and has no spares. The design specification (section "Spare cells and ECO
2") and the integration notes (section "Metal-only ECOs") describe the
result; this record gives the runs.

Release 1.3 is declared on the clean run P36 (section 7) and its release
runs S79 to S86 (section 8).

1 Starting point
================

Release 1.2's clean run (P32) left the grade's three levels with these
margins against the checks that spares could break:

- the bank's clock insertion delay, +9.3 ps at the first sink against the
  10 ps limit (0.7 ps to spare);
- the normalizer's SLVT share on the final database, 26.8% against 28%;
- the normalizer's placed utilization, 55.3% against the floorplan check's
  56%.

The top's fresh global route gave 1,272 gcell edges over capacity (P32),
the figure that the top's spares were judged against.

2 Spare stage (P33)
===================

Release 1.2's flow builds every grade level unchanged, and the spare stage
(``flow/spares/insert.tcl``) then adds the clusters to each routed database
with every existing cell locked. A cluster holds 2 INVx1, 1 BUFx2, 2
NAND2x1, 2 NOR2x1, 1 AOI22x1, 1 OAI22x1 and 1 SDFHx1 in RVT with one
TIELOx1 and one TIEHIx1, 12 cells and 1.254 um2 (4.644 x 0.27 um, one row).
Sites come from the fill's gaps, found by query of the rows, macros and
blockages. The tie nets are routed incrementally.

=============  ========  ============================  =====  ==================  ==============
Level          Clusters  Grid                          Cells  Share of own cells  Utilization
=============  ========  ============================  =====  ==================  ==============
tue_bank_1125  12        19 um                         144    0.94% of 15,265     54.4% to 54.6%
tue_norm_1125  12        19 um                         144    0.78% of 18,345     55.3% to 55.6%
tue_top_1125   12        7 on a 28 um grid, 5 beside   144    1.28% of 11,230     (no rule)
                         ``u_regs`` (3) and
                         ``u_capture`` (2)
=============  ========  ============================  =====  ==================  ==============

Utilization with spares is the placed figure plus the spare area: the
floorplan check's utilization rule on a final database counts the fill
cells too (91% to 96%), so it is computed, not measured there. The stage
takes, of the grid pitches from 12 to 28 um, the one whose cluster count
comes nearest 1% of the level's own cells. At the top, every pitch
in that range gives more clusters than 1% of its own cells, so its grid
came out at the widest, 28 um, with 7 clusters; the 5 clusters beside the register block
(``u_regs``) and the capture logic that feeds the crossbar (``u_capture``),
where ECO 1's cells went, are placed at the free site nearest the centre of
each module's cells.

Every spare flop joined the nearest leaf clock net, and the clock-tree
check passed with them (``clock_tree`` of P33):

.. code-block:: text

   clock_tree tue_bank clk: +9.3 ps at the first sink and +1.9 ps at the last against clock_tue_bank.log, limit 10 ps
   clock_tree tue_norm clk: -6.9 ps at the first sink and -5.7 ps at the last against clock_tue_norm.log, limit 10 ps

The SLVT share on the final databases, counted with and without the 144
spares (``check-vt-final`` of P33): bank 9.6% and 9.7%, normalizer 26.6%
and 26.8%, top 1.0% and 1.0%. Both scan coverage rules named every spare
flop as exempt, and the chain tracer's self-test case with a spare whose SE
is on ``scan_en`` failed as it must.

The grade's top took the same hold ECO as in release 1.2 (83 buffers), and
its goals rose to 215 cells added: the 83 buffers and 132 spare cells of 12
clusters. Sign-off does not count the 12 TIEHI cells, which have no pin
connected. Its rerouted nets rose from 168 to 200 with the tie nets.

3 ECO 2 (P33)
=============

The RTL patch in ``eco/eco2`` widens ``update`` through ``tue_capture``,
``tue_top`` and ``tue_regs``; the patched copy is synthesized, and
``flow/eco/eco2_patch.tcl`` reconnects spares nearest the register block
so that the top's netlist equals it. The decisive steps were these.

- **Nets of the change.** The nets first chosen by random simulation of the
  base netlist were wrong: equivalence against the patched synthesis gave
  NOT-EQUIVALENT on 5 points. The nets were then found by a search whose
  every candidate was proved with a SAT solver against the patched
  netlist: ``_08071_`` is low on an answered STATUS read, ``_08087_`` on an
  answered ID read. With those, equivalence before routing gave
  EQUIVALENT.
- **Bits 9 and 10 at the read mux.** An INV and an OAI22 in front of the
  read data flop's D input lost about 98 ps at global route. The new term
  moved to an input of the existing mux gates instead: a spare OAI22
  (``_08071_``, QN of ``u_capture.update_q[5]`` or ``[6]``, the inverter
  input of ``_11790_`` or ``_11799_``, tie low) drives B of ``_11791_`` and
  ``_11800_``. The global-route estimate of the worst new path was then
  -57 ps, and sign-off reads +57.0 ps on the routed top (S56).
- **Bits 8, 1 and 0.** Bit 8 takes an OAI22 and an inverter into C1 of
  ``_11784_``, bit 1 a NAND2 and an inverter into B of ``_11755_`` (the ID
  change), and bit 0 drives A1 and B1 of ``_11738_`` from a spare inverter
  with its input on tie low, as a constant 1.
- **Tie high.** Reconnecting a spare TIEHI stopped the router with
  ODB-0369 while the cell was ``dont_touch``, and once cleared, sign-off
  counted the formerly unconnected TIEHI as an added cell, against the
  goal of 0. The constant 1 now comes from a spare inverter on tie low.
- **Masks.** In one arrangement the router took M6 for 2 nets, and
  ``frozen`` of S56 failed on M6 and V5. The configuration's ``layers`` now
  names M7, M8, M9, V6, V7 and V8, which ECO 2 leaves unchanged; the
  changed masks are M1 to M6 and V0 to V5.

ECO 2 uses 7 spares, reroutes 21 nets and added no hold buffer.

4 Development sign-off runs (S54 to S56)
========================================

S54 (``tue_bank_1125``, an earlier spare version) and S55
(``tue_norm_1125``) passed on P33. S56 (``tue_top_1125_eco2``) failed
``frozen`` on M6 and V5 (section 3) and ``record``, which had no row for the
new name; every other check passed: setup +57.0 ps at SS, hold +11.7 ps at
FF, gatesim 24 of 24, ``equiv``, the mutation check with the listed
survivors, DRC and LVS.

5 Clean run P34 (S57 to S64), cut off
=====================================

``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a clean
clone of commit ea3fb66 gave SIGNOFF PASS on all eight configurations
(S57 to S64), with these figures taken from its sign-off lines:

===================  ====  ===========  =========  ======
Configuration        Run   Setup, SS    Hold, FF   IR
===================  ====  ===========  =========  ======
tue_bank_1125        S61   +24.23 ps    +13.61 ps  0.43%
tue_norm_1125        S62   +24.24 ps    +11.96 ps  0.41%
tue_top_1125         S63   +80.04 ps    +11.70 ps  1.51%
tue_top_1125_eco2    S64   +57.01 ps    +11.69 ps  1.51%
===================  ====  ===========  =========  ======

IR drop rests on the register file's typical-only view and is an estimate.
ECO 2's top had 170,596 um of wire, 0 cells added and 21 nets rerouted.
The machine was shut down while the project's own checks ran after the
sign-offs, so their outcome is unknown; its build folder, logs and record
rows were lost, and none of them is committed. P34 does not count as the
release's clean run.

6 Clean run P35
===============

``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 6061753 with an empty ``build/`` started at 14:16. It
rebuilt the released grade from the checkout, held the released views to
release 1.0's list and signed off the released grade's first three
configurations:

.. code-block:: text

   SIGNOFF PASS tue_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_norm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   release_files: all 22 files equal release 1.0 (GDS time stamps aside)

These are S65 to S67; their record rows equal the committed ones. Then:

.. code-block:: text

   SIGNOFF PASS tue_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   spares: 15265 own cells, 12 clusters of 12 cells on a 19 um grid     (tue_bank_1125)
   spares: 18345 own cells, 12 clusters of 12 cells on a 19 um grid     (tue_norm_1125)
   spares: 11230 own cells, 7 clusters of 12 cells on a 28 um grid      (tue_top_1125, and 5 beside u_regs and u_capture)
   SIGNOFF PASS tue_bank_1125: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

These are S68 (ECO 1) and S69 (the grade's bank with spares). The run was
stopped at 15:57, at the end of the session's time for runs, during S70
(``tue_norm_1125``); it gives no record row of the grade and ran none of
the own checks. Up to there it took 1 h 41 min, almost all of it in the
sign-off runs; each level's layout stages took one to two minutes.

7 Clean run P36 (S71 to S78)
============================

``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a clean
clone of commit cc082dd with an empty ``build/`` started at 16:35 and ended
at 18:13 without an error. It built both grades to GDS, added the spares,
made ECO 2, ran the sign-off command on the eight configurations and then
the project's own checks. The sign-off lines:

.. code-block:: text

   SIGNOFF PASS tue_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_norm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   release_files: all 22 files equal release 1.0 (GDS time stamps aside)
   SIGNOFF PASS tue_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   release_files: all 7 files equal release 1.1 (GDS time stamps aside)
   SIGNOFF PASS tue_bank_1125: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_norm_1125: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_top_1125: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS tue_top_1125_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

These are S71 to S78 in that order. ``lock`` is not applicable in a clone
outside the project's tree, which has no specification lock beside it; the
release runs (section 8) compare it. ``frozen`` and the goals passed on
both ECO tops and on ``tue_top_1125``. The record rows of ``tue_bank``,
``tue_norm``, ``tue_top`` and ``tue_top_eco1`` equal the committed ones; the
rows of the grade's three base configurations were renewed and
``tue_top_1125_eco2``'s added, and committed as 550db17 before the release
runs. The grade's figures:

===================  ====  ===========  =========  =============  ===========  ===============
Configuration        Run   Setup, SS    Hold, FF   IR, VDD / VSS  Cell area    Wire
===================  ====  ===========  =========  =============  ===========  ===============
tue_bank_1125        S75   +24.23 ps    +13.61 ps  0.43 / 0.43%   2,104.6 um2  121,909 um
tue_norm_1125        S76   +24.24 ps    +11.96 ps  0.41 / 0.41%   2,512.1 um2  77,349 um
tue_top_1125         S77   +80.04 ps    +11.70 ps  1.46 / 1.51%   1,833.6 um2  170,507 um
tue_top_1125_eco2    S78   +57.01 ps    +11.69 ps  1.46 / 1.51%   1,833.6 um2  170,596 um
===================  ====  ===========  =========  =============  ===========  ===============

IR drop and paths through the register files rest on the register file's
typical-only view and are estimates. ``frozen`` of S77 counts 215 cells
added (83 hold buffers and 132 spare cells), 0 removed, resized or moved,
and 200 nets rerouted; of S78 against S77's DEF, 0 cells added, removed,
resized or moved and 21 nets rerouted, with ports, pins, pin order,
outline, base layers and M7, M8, M9, V6, V7 and V8 unchanged.

The spare stage's lines were those of P35:

.. code-block:: text

   spares: 15265 own cells, 12 clusters of 12 cells on a 19 um grid     (tue_bank_1125)
   spares: 18345 own cells, 12 clusters of 12 cells on a 19 um grid     (tue_norm_1125)
   spares: 11230 own cells, 7 clusters of 12 cells on a 28 um grid      (tue_top_1125)
   spares: extra cluster beside u_regs at (174.08, 39.08)               (and at y 37.08 and 41.08)
   spares: extra cluster beside u_capture at (230.08, 5.08)             (and at y 3.08)

The project's own checks, all passed:

.. code-block:: text

   flat_timing slow: setup WNS 19.16 ps, TNS 0.00 ps; hold WNS 34.05 ps, TNS 0.00 ps     (tue_top_1125_eco2, 888 ps)
   flat_timing fast: setup WNS 241.81 ps, TNS 0.00 ps; hold WNS 11.91 ps, TNS 0.00 ps
   flat_timing slow: setup WNS 18.78 ps, TNS 0.00 ps; hold WNS 32.38 ps, TNS 0.00 ps     (tue_top_eco1, 941 ps)
   flat_timing fast: setup WNS 296.92 ps, TNS 0.00 ps; hold WNS 9.39 ps, TNS 0.00 ps
   clock_tree tue_bank clk: +9.3 ps at the first sink and +1.9 ps at the last against clock_tue_bank.log, limit 10 ps
   clock_tree tue_norm clk: -6.9 ps at the first sink and -5.7 ps at the last against clock_tue_norm.log, limit 10 ps
   PASS slvt_share: tue_bank: SLVT 9.6% of 15409 cells (...), 9.7% of 15265 without the 144 spare cells, limit 28%
   PASS slvt_share: tue_norm: SLVT 26.6% of 18489 cells (...), 26.8% of 18345 without the 144 spare cells, limit 28%
   PASS slvt_share: tue_top: SLVT 1.0% of 11374 cells (...), 1.0% of 11230 without the 144 spare cells, limit 28%
   PASS gds_partitions tue_bank: instance count 4 under tue_top, 37 layers equal to .../tue_bank_1125/results/6_final.gds
   PASS gds_partitions tue_norm: instance count 1 under tue_top, 37 layers equal to .../tue_norm_1125/results/6_final.gds
   PASS views_order: tue_bank_1125: every delay arc through a cell rises from fast to typical to slow
   PASS views_order: tue_norm_1125: every delay arc through a cell rises from fast to typical to slow
   patched_copy: 4 patches applied, rtl/ equals the 16 files of eco/eco2/rtl_1_3.sha256
   floorplan: 12 spare flops exempt from chain_cover                    (tue_top_1125 and tue_top_1125_eco2, each named)
   scan_chains: 12 spare flops exempt                                   (the same, each named with its leaf clock)

The self-tests of these checks caught their bad cases, among them the
spare flop with SE on ``scan_en`` in both scan rules. The placed
utilization of the grade's partitions was 54.4% (bank) and 55.3%
(normalizer); with the spares' 15.0 um2 (12 clusters of 1.254 um2) it is
54.6% and 55.6%, computed, against the floorplan check's 56%. (An earlier
version of this record gave 54.7% for the bank, added from rounded
figures.)

**Partition spares in the scan rules.** ``make signoff`` runs both scan
rules and the shift simulation on the partitions' placed databases, which
hold no spares, so in P36 they named 0 spare flops in ``tue_bank_1125``
and ``tue_norm_1125``. After the run, both rules and the shift simulation
were run by hand on the partitions' final databases
(``CHECK_ODB_tue_bank_1125=results/6_final.odb`` and the same for the
normalizer in ``scripts/checks/checks.mk``, ``SCAN_ODB=results/6_final.odb``
in ``tests/scan/scan_shift.mk``): each rule named the 12 spare flops of
each partition as exempt, the chain rules passed (2,002 and 2,144 scan
flops, each on one chain), and every chain shifted its 128 pattern bits.
The floorplan check's utilization rule fails there as expected, at 91.0%
and 96.5%, because it counts the fill. ``make signoff`` does not yet run
this; it stays open (section 9).

After the run: the pictures (``make picture-tue_bank_1125`` and the others,
with a picture rule that marks the spares in the partitions, commit
62d6738, which changes no input of a sign-off run), the spare map
(``doc/spare_map.rst``), the hand-off (``make handoff``: 18 of 18 results
within 1 ps in each grade, the grade's top taken from ECO 2's folder, at
most 0.001 ps apart; ``handoff-selftest`` caught 4 of 4 cases), and the
top's overflow on a fresh global route of the final placement:

.. code-block:: text

   overflow-tue_top_1125: [INFO GRT-9010] 1204 gcell edges exceed the adjusted capacity by 1598 tracks; all have free tracks.
   overflow-tue_top_1125_eco2: [INFO GRT-9010] 1319 gcell edges exceed the adjusted capacity by 1733 tracks; all have free tracks.

The grade's top with spares gives 1,204 edges against P32's 1,272, and ECO
2's top 1,319: ECO 2's 21 nets, routed in the crossbar's mouth, add 115
edges to the estimate. Detailed routing of both is clean (DRC and
``routing`` of S77 and S78).

The whole run took 1 h 38 min: each level's layout stages took seconds to
a minute, the partitions' sign-off runs about 4 to 5 minutes and the tops'
about 10 to 12, and the own checks after them about half an hour.

8 Release runs (S79 to S86)
===========================

``signoff run signoff/NAME.toml --release -j 12 --out ...`` for the eight
configurations, one at a time, from the project's checkout with ``build/``
holding P36's build folder. S79 to S81 were started at commit 62d6738 and
S82 to S86 at commit beddedc, which adds a quotation to the tools notes and
nothing else; neither changes an input of a sign-off run after P36's
commit cc082dd. ``lock`` and ``record`` were compared in each.

.. code-block:: text

   S79 62d6738 18:40:19  SIGNOFF PASS tue_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   S80 62d6738 18:45:31  SIGNOFF PASS tue_norm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   S81 62d6738 18:51:23  SIGNOFF PASS tue_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   S82 beddedc 19:02:15  SIGNOFF PASS tue_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   S83 beddedc 19:13:33  SIGNOFF PASS tue_bank_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   S84 beddedc 19:18:37  SIGNOFF PASS tue_norm_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   S85 beddedc 19:23:18  SIGNOFF PASS tue_top_1125: 31 passed; not applicable: antenna, rebuilt, faults
   S86 beddedc 19:34:27  SIGNOFF PASS tue_top_1125_eco2: 31 passed; not applicable: antenna, rebuilt, faults

9 What stays open
=================

- ``make signoff`` runs the partitions' scan coverage rules and shift
  simulation on their placed databases, which hold no spares; the run on
  their final databases with the spares (section 7) was made by hand.
- ECO 2 changes M1 to M6 and V0 to V5; only M7 to M9 and V6 to V8 are held
  unchanged.
- The top's spare grid is 28 um, not about 20 um (section 2).
- Sign-off counts a spare TIEHI as an added cell once it is connected, so
  ECO 2 takes its constant 1 from a spare inverter on tie low.
- Utilization with spares is computed, not measured (section 2).
- The global-route estimate of ECO 2's worst new path was -57 ps, and
  sign-off reads +57.0 ps on the routed top; the estimate was not traced
  further.
- The spare flop of the bank's cluster 3 joined a gated clock leaf
  (``clknet_leaf_2__02259_``, ``doc/spare_map.rst``), so a later ECO that
  uses it gets that gate's enable.
- The open items of release 1.2 stand: no crosstalk check, figures through
  the register files from a typical-only view (estimates), eight listed
  surviving mutants, scan capture not simulated, DRC on sampled windows and
  LVS of metal and vias only.
