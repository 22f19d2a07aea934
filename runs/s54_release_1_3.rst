.. ============================================================================
.. s54_release_1_3.rst : record of release 1.3, spares and ECO 2
.. ============================================================================

=====================================================
P33 to P35 and S54 to S64: spare cells and ECO 2
=====================================================

Release 1.3 gives every level of the 1,125 MHz grade spare cells, as a new
base of that grade, and then makes one function change, ECO 2 (STATUS.UPDATE
widened to the whole seven-bit update count at [10:4], STATUS 0x0000_07F0
after a core reset, ID 0x5455_4502), in the metal layers of the grade's top
alone. The released grade (``clk`` 0.941 ns) keeps release 1.1's function
and has no spares. The design specification (section "Spare cells and ECO
2") and the integration notes (section "Metal-only ECOs") describe the
result; this record gives the runs.

Release 1.3 is not declared: no clean run has yet completed with its
record kept, and its release runs have not been made (sections 5 to 7).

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

=============  ========  ==========================  ======  =================  ===================
Level          Clusters  Grid                        Cells   Share of own cells  Utilization
=============  ========  ==========================  ======  =================  ===================
tue_bank_1125  12        19 um                       144     0.94% of 15,265    54.4% to 54.7%
tue_norm_1125  12        19 um                       144     0.78% of 18,345    55.3% to 55.6%
tue_top_1125   12        7 on a 28 um grid, 5 beside  144     1.28% of 11,230    (no rule)
                         ``u_regs`` (3) and
                         ``u_capture`` (2)
=============  ========  ==========================  ======  =================  ===================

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

7 Release runs
==============

The release runs (``signoff run signoff/NAME.toml --release`` for the eight
configurations) have not been made for release 1.3. They follow the commit
of a completed clean run's record rows, and ``runs/signoff.csv`` still
holds release 1.2's rows only.

8 What stays open
=================

- A clean ``make signoff`` of release 1.3 that completes with its own
  checks, the record rows of ``tue_bank_1125``, ``tue_norm_1125``,
  ``tue_top_1125`` and ``tue_top_1125_eco2`` and the eight release runs.
- The pictures of the grade's levels with the spares marked, the spare map
  (``make spare-map``, ``doc/spare_map.rst``), the overflow of the top with
  spares against P32's 1,272 edges and the hand-off of the grade with ECO
  2's top come from that run and are not committed yet. The committed
  ``doc/layout_*_1125.png`` are release 1.2's, without spares.
