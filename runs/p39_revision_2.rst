.. ============================================================================
.. p39_revision_2.rst : record of revision 2's first whole layout
.. ============================================================================

=================================================================
P39 and S111 to S113: revision 2 of the 1,125 MHz grade laid out
=================================================================

Revision 2 of the 1,125 MHz grade (grade entry ``1125r2``) lays out all
three levels anew at 888 ps: the partitions from ``rtl/``, the top from ECO
2's patched copy. Every clock net carries a spacing rule of twice the
minimum, hold is repaired under the crosstalk bound in a stage of its own,
and the top takes spare clusters in its port strip and service channel.
P39 is that layout at commit fac11a7 with ``THREADS=4``, in the build folder
of the clean run P38, whose other levels it did not touch. S111 to S113 are
the sign-off runs of the three new configurations with ``--record``.

This is not the release's clean run. No ``make signoff`` from an empty
``build/`` was run at this commit, the release runs with the lock were not
run, and the fourth list of released views was not written. Those stay for
release 2.0's clean run.

1 What was run
==============

The table below lists the runs of this record. Each layout stage was run
with ``make ... THREADS=4``. The partitions' inputs are the same at d85ade1
and fac11a7, which changes the top alone (section 7). They were laid out in
the working tree that became d85ade1 and again at it: their DEF, netlist
and synthesis came out equal, and their GDS equal with time stamps aside.
S112 and S113 ran on the final GDS, and S111 was run again on it after a
first run on the earlier GDS (sign-off's ``levels`` check of the top asks
that each partition GDS be judged by a run of its own).

=====  ==========================  =====================================================
Run    Configuration               What
=====  ==========================  =====================================================
P39    ``tue_bank_1125_r2``,       synthesis to ``finish`` and ``abstract``, with the
       ``tue_norm_1125_r2``,       hold stage, the spare stage and the clock rule
       ``tue_top_1125_r2``
S111   ``tue_bank_1125_r2``        ``signoff run ... --record``, rows added
S112   ``tue_norm_1125_r2``        ``signoff run ... --record``, rows added
S113   ``tue_top_1125_r2``         ``signoff run ... --record``, rows added
=====  ==========================  =====================================================

The project's own checks that were run on the three levels: ``clock-rule``
and its self-test, ``clock-tree`` of the top at SS and FF, ``crosstalk`` of
each level and flat with ``crosstalk-judge``, ``overflow-tue_top_1125_r2``,
``congestion-tue_top_1125_r2``, ``flat-timing`` at SS and FF,
``views-order-r2``, the floorplan, placement and SLVT checks on the final
databases, ``scan-shift`` of each level, ``sim-four-state`` of the top,
``bench`` and ``design-r2`` through the sign-off command, ``spare-map-r2``
and the pictures. ``frozen-views``, ``frozen-eco1`` and ``frozen-grade``
were run on a copy of P38's build folder with d85ade1's and again with
fac11a7's scripts, and passed both times:

.. code-block:: text

   release_files: all 22 files equal release 1.0 (GDS time stamps aside)
   release_files: all 7 files equal release 1.1 (GDS time stamps aside)
   release_files: all 38 files equal release 1.3 (GDS time stamps aside)

2 Sign-off
==========

The three sign-off lines:

.. code-block:: text

   SIGNOFF PASS tue_bank_1125_r2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_norm_1125_r2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_top_1125_r2: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable because these configurations had no rows yet.
The runs added them to ``runs/signoff.csv``. A first run of the top failed
on ``slack`` (the scan wires of section 7) and on ``levels``, because the
bank's GDS had been written again after its first run. Static IR drop is
0.43% in the bank, 0.41% in the normalizer and 1.51% at the top, estimates
as in every release. The table below gives the
figures beside release 1.3's levels of the grade (S91, S92, S94).

===========================  =================  =================  =================
Figure                       Bank (r2 / 1.3)    Normalizer         Top
===========================  =================  =================  =================
setup slack, SS              +24.2 / +24.2 ps   +26.0 / +24.2 ps   +56.2 / +57.0 ps  
hold slack, FF               +15.7 / +13.6 ps   +14.8 / +12.0 ps   +14.3 / +11.7 ps  
cells after synthesis        13,025             16,454             6,662            
SLVT share, final database   11.2%              27.7%              0.1%
utilization, placed / with   54.4% / 54.6%      55.3% / 55.6%      n/a
spares
===========================  =================  =================  =================

3 Clock spacing rule
====================

``flow/scripts/cts_post.tcl`` gives every clock net the rule
``clock_spacing`` (``create_ndr -spacing *2`` and ``assign_ndr
-all_clocks``) right after the tree and the register file clocks are built.
The spare flops join leaf nets that already carry it. ``make clock-rule``
traces the clock nets of each final DEF from the clock ports and finds the
rule on every one:

.. code-block:: text

   PASS clock_rule tue_bank_1125_r2: every one of 74 clock nets carries a rule of at least 2 times the minimum spacing
   PASS clock_rule tue_norm_1125_r2: every one of 84 clock nets carries a rule of at least 2 times the minimum spacing
   PASS clock_rule tue_top_1125_r2: every one of 140 clock nets carries a rule of at least 2 times the minimum spacing

The rule spaces clock wires at 36 nm on M1 to M3, 48 nm on M4 and M5 and
64 nm on M6 and M7, twice each layer's minimum. The self-test fails a DEF
with the rule taken off half the nets and one whose rule is at the minimum.
On release 1.3's final DEFs the same check finds 9 of 74 ruled clock nets
in the bank, 2 of 84 in the normalizer and 40 of 143 at ECO 2's top.

Its cost at global routing, as the first global route of each level
reports it before repair, is given below. The top without the rule was laid
out from the same partitions with ``CLOCK_RULE`` cleared at the top alone,
before the scan wires took their buffers (section 7). The top with the rule
gave 946 and 826 edges then, and 958 and 925 in P39.

===========  ====================  ====================
Level        Without the rule      With the rule
===========  ====================  ====================
bank         124 edges (1,125 MHz  150 edges
             grade)
normalizer   0 edges               0 edges
top          790 edges, 655 after  946 edges, 826 after
             repair                repair
===========  ====================  ====================

Detailed routing closed with no violation on every level. A double-width
rule on the top's 25 trunk nets, tried against the mean clock arrival
(section 6), brought the top's registers 14 ps later and was dropped.

4 Hold under the crosstalk bound
================================

``flow/scripts/hold_bound.tcl`` runs as the stage ``hold`` between
``route`` and ``fill``. It extracts the routed database with the layout
tool's extraction with every coupling capacitance kept, reads it at FF with
coupling times 0 on early paths and times 2 on late paths, checks on a clock
net that the factors act in equal steps, repairs hold to a margin, routes
the changed nets again and extracts once more. The margins cover the layout
tool's extraction against sign-off's, measured on release 1.3's grade: the
largest difference near the margin was 3.0 ps in the normalizer, 7.3 ps in
the bank and 13.4 ps at the top (7.2 ps at the median). The levels take 4,
8 and 10 ps. At the top, paths into a partition take the partition's late
change at its port registers under the bound at FF, and paths out of it the
early change, from S111 and S112 (``flow/hold/tue_top_1125_r2.margins``):

.. code-block:: text

   crosstalk tue_bank_1125_r2 func hold: reference register return_data[2]$_DFF_P_/CLK at 107.62 / 91.80 ps late / early; under the bound entry_x[8]$_DFF_P_/CLK moves +7.37 / -6.67 ps, outside the classes
   crosstalk tue_norm_1125_r2 func hold: reference register mu[2][14]$_DFF_P_/CLK at 96.67 / 81.41 ps late / early; under the bound g_lane[0].u_scale.scaled[3]$_DFF_P_/CLK moves +3.69 / -3.33 ps, outside the classes

The stage's summaries, the layout tool's own timing under the factors:

==========  =================  =================  =========  ===================
Level       Hold at FF before  Setup at SS        Cells      Global route with
            / after (ps)       before / after     added      the hold cells
                               (ps)
==========  =================  =================  =========  ===================
bank        -2.14 / +13.21     18.69 / 18.66      375        no edge over
normalizer  +2.75 / +11.82     19.63 / 19.62      69         no edge over
top         -13.96 / +10.96    50.32 / 50.03      1,696      123 edges
==========  =================  =================  =========  ===================

The top's 1,696 hold cells were counted at the stage's incremental global
route before detailed routing started, which left 123 edges over capacity
and then routed clean. Sign-off's setup passes after them (section 2). The
bound's rows before and after, in ``func`` mode at FF for hold and SS for
setup, with release 1.4's figures of the grade for the same level:

==================  =====  ===========  ===========  =============================
Level               Check  Release 1.4  Revision 2   Revision 2, failing endpoints
                           bound WNS    bound WNS
==================  =====  ===========  ===========  =============================
bank                hold   -2.63 ps     +7.71 ps     0 of 5,129
normalizer          hold   +0.88 ps     +10.67 ps    0 of 4,644
top                 hold   -20.47 ps    +3.75 ps     0 of 7,725
flat                hold   -20.47 ps    +3.55 ps     0 of 29,536
bank                setup  -40.04 ps    -58.37 ps    178 of 5,129
normalizer          setup  -1.96 ps     +2.82 ps     0 of 4,644
top                 setup  -163.40 ps   -124.62 ps   189 of 7,709
flat                setup  -163.40 ps   -131.89 ps   2,032 of 29,540
==================  =====  ===========  ===========  =============================

``make crosstalk-judge`` holds the hold rows of the three levels and flat
in ``func`` and ``shift`` to zero. It was run by hand on the four reports
of this record and passed all eight rows, for example:

.. code-block:: text

   PASS judge: tue_top_1125_r2 func hold under the bound WNS 3.75 ps, 0 failing of 7725 endpoints (factor 1 14.27 ps)
   PASS judge: flat-tue_top_1125_r2 func hold under the bound WNS 3.55 ps, 0 failing of 29536 endpoints (factor 1 14.27 ps)

The setup rows are reported
and not judged.

5 Top layout and overflow
=========================

The top is laid out by the stock flow on section 6 of the plan with
release 1.3's pins, on the revision's partitions. The widest channel is
11.98 um. A fresh global route of the final placement gives 1,031 edges over
capacity, within release 1.3's 1,319, and the flow's own global route 925:

.. code-block:: text

   PASS overflow: 1031 edges, at most 1319

The congestion map (``doc/congestion_top_1125_r2.png``) puts 569 of the 925
edges in the service channel and 221 in the middle column, on the
horizontal layers M2, M4 and M6. The west crossbar drives the 384
``tap_data`` nets, whose pins lie on the north edge from x = 185.8 to
223.9 um, and the normalizer blocks M2 to M6 up to y = 72.69 um, so every
one of them passes east through a strip 13.3 um tall at x = 183 to 190 um.
At x = 185 um its 814 horizontal tracks carry 877 wires from 531 nets. The
crossbar's flops that do not fit spill west over bank 1, where only 5.9 um of
track lies above the bank. Placement density there is ordinary (0.6 after
global placement). Three changes inside the top's own regions were tried,
each on a copy of an earlier P39 layout whose fresh route gave 1,051 edges:

=====================================  =============  ==================  =====================
Attempt                                Flow's global  Fresh route of the  Result
                                       route          final placement
=====================================  =============  ==================  =====================
blockage over bank 1 in the service    823 edges      not reached         the crossbar's
channel, x 126 to 173 um                                                  vertical layers took
                                                                          it, hold missed by
                                                                          2.0 ps
40% density limit in the middle        1,474 edges    2,038 edges         the cells moved west
column's north-west corner                                                over bank 1
hold cells kept out of the crossbar's  703 edges      2,027 edges         the cells piled up at
mouth                                                                     the box edges
=====================================  =============  ==================  =====================

Each moved the overflow rather than removing it, and none was kept. Zero
overflow needs less demand through that strip or more track there, which
the frozen outline, pins and normalizer rule out. The miss stays in
``signoff/pending`` with 1,031 edges.

6 Mean clock arrival at the top's registers
===========================================

The clock-tree check holds the mean arrival at the top's own registers,
late and early, within 10 ps of ECO 2's shipped top, at SS and FF. The
reference, measured the same way (flat, the layout tool's extraction, the
derates), is ``clk`` 320.4 / 276.2 ps and ``aclk`` 240.5 / 201.8 ps at SS,
and 168.9 / 146.5 ps and 135.3 / 114.0 ps at FF. The revision's top:

.. code-block:: text

   clock_tree tue_top clk: top registers at SS +16.9 ps late and +14.6 ps early against clock_tue_top_1125_eco2.log, limit 10 ps, exceeded
   clock_tree tue_top aclk: top registers at SS +9.9 ps late and +13.8 ps early against clock_tue_top_1125_eco2.log, limit 10 ps, exceeded
   clock_tree tue_top clk: top registers at FF +12.1 ps late and +10.3 ps early against clock_tue_top_1125_eco2_fast.log, limit 10 ps, exceeded
   clock_tree tue_top aclk: top registers at FF +0.8 ps late and +4.0 ps early against clock_tue_top_1125_eco2_fast.log, limit 10 ps

The partitions' clock pins arrive within 3 ps of ECO 2's top on average
(174.0 against 171.0 ps at SS), so the difference lies in the top's own
branches. The tree builder spends skew on setup and, at 888 ps, places the
top's ``clk`` registers later against the partitions than release 1.0's
tree did at 941 ps. The attempts, each a whole top layout before the scan
wires took their buffers:

==========================================  ===================  ===================
Change                                      ``clk`` at SS (ps)   ``aclk`` at SS (ps)
==========================================  ===================  ===================
none                                        +15.6 / +13.6        -46.6 / -34.5
double-width rule on the 25 trunk nets,     +29.5 / +26.3        +80.4 / +72.3
one HB4xp67 after the ``aclk`` port
tree builder told of the rule, two BUFx4    +17.5 / +15.1        +20.7 / +25.3
after the ``aclk`` port
skew limit of 40 ps on the tree, one        +42.8 / +34.3        -0.1 / +5.9
BUFx4 after the ``aclk`` port
one BUFx4 after the ``aclk`` port           +17.0 / +14.8        -13.4 / -5.0
one BUFx2                                   +16.9 / +14.6        -14.1 / -7.1
two BUFx2 (kept)                            +17.0 / +14.8        +9.9 / +13.9
==========================================  ===================  ===================

The skew limit gave the same tree at 110 and 130 ps. The ``aclk`` tree's
late and early means lie 27 ps apart without delay cells and 35 ps apart
with two BUFx2, against the reference's 39 ps, so no whole delay cell meets
both at SS. The miss stays in ``signoff/pending``.
The self-test of the new rule checks ECO 2's top against a reference 20 ps
later and sees only that rule fail, at SS and at FF.

7 Other checks
==============

- Scan wires: the first top of P39 met every check of its own but missed
  flat timing at SS on 9 scan endpoints in ``func`` mode, the worst
  ``u_bank3/g_tap[7].u_tap.retired[14]$_DFF_P_/SI`` at -159.6 ps, and its
  first sign-off run missed output setup at SS by -127.5 ps from
  ``u_bank3/scan_out[1]`` to ``scan_out[13]``. The top's scan wires to and
  from banks 2 and 3 ran as chains of BUFx2 across the strip, about 700 ps.
  The partitions' timing views are written in the layout mode, which keeps
  only the scan ports' hold checks (partition timing budgets, section 7),
  so the layout flow's timing saw no path on those wires and the repair
  left them alone. A maximum delay on them in the layout flow's
  constraints was tried first and changed nothing, because the top alone
  has no such path in the layout flow. In fac11a7 a hook before global
  routing (``flow/scripts/scan_wires_top.tcl``) gives every buffer on those
  chains BUFx6f, 170 of them, with the 20 port buffers kept. Flat timing
  then passes, and its functional paths are unchanged (+18.8 ps at SS
  both times).

- Spare cells: 12 clusters of 12 cells in each partition, and 23 at the
  top (12 on the grid, 5 beside the register block and the capture logic,
  2 in the port strip and 4 in the service channel). Every partition spare
  flop sits on an ungated leaf. The flops of the top's clusters 17, 18 and
  22 keep their clock on the tie net, because their leaf would move the
  first or last arrival (``doc/spare_map_r2.rst``).
- Scan shift passed through every chain of the three levels, and the cut
  chain of each was found.
- The four-state simulation of the top passed (``+test=aresets`` and a
  random run).
- Flat timing passes at SS (setup WNS +18.8 ps, hold WNS +35.5 ps) and at
  FF (setup +242.4 ps, hold +14.4 ps) once the scan wires took their
  buffers.
- Hand-off: ``make handoff-grade HANDOFF_GRADE=1125r2`` gathered the
  revision's 42 files in ``build/handoff_1125_r2`` and held every SDC to
  sign-off: ``PASS handoff_check: 18 of 18 level, mode and corner results
  within 1 ps``. Its manifest names fac11a7 with uncommitted changes,
  which were this record and the documents.

8 What stays open
=================

- The top's ``clk`` mean arrival misses the 10 ps rule and ``aclk`` misses
  it at SS (section 6). The overflow misses zero (section 5). Both are in
  ``signoff/pending``.
- The clean run of release 2.0, its release runs and the fourth list of
  released views were not run.
- The hold margins rest on the flow-to-sign-off differences of release 1.3's
  grade. The revision's own differences were not measured.
- The bound's other open items (no timing windows, no noise, coupling
  between levels in neither extraction) are those of release 1.4's record.
