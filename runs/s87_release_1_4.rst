.. ============================================================================
.. s87_release_1_4.rst : record of release 1.4, the crosstalk bound
.. ============================================================================

=================================================================
P37 and S87 to S102: the crosstalk bound and the carried checks
=================================================================

Release 1.4 changes no layout and no configuration. It reports a static
crosstalk bound of both grades' shipped levels and of each shipped top flat,
holds release 1.3's grade as built by a third SHA-256 list, and runs the
checks that release 1.3 left to be run by hand. The integration notes
(section "Crosstalk") give the bound's tables for integration; this record
gives the runs, the method's own findings and the split of the loss.

Release 1.4 is declared on the clean run P37 (section 1) and its release
runs S95 to S102 (section 8).

1 Clean run P37 (S87 to S94)
============================

``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a clean
clone of commit 49f4530 with an empty ``build/`` started at 22:44 and ended
at 00:59 without an error (2 h 15 min, of which the bound took 35 min; CI
and a trial of the bound on P36's build ran beside it). It built both
grades to GDS, added the spares, made ECO 2, ran the sign-off command on the
eight configurations and then the project's own checks and the bound. The
sign-off lines:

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
   release_files: all 38 files equal release 1.3 (GDS time stamps aside)

These are S87 to S94 in that order. The record rows of all eight equal the
committed ones, so ``runs/signoff.csv`` is unchanged, and every figure of
release 1.3's record holds (setup at SS +27.47, +23.84, +133.35, +24.23,
+24.24 and +57.01 ps, hold at FF +14.51, +10.13, +10.45, +13.61, +11.96 and
+11.69 ps for the shipped levels). The bound's report of P37 is line for
line that of a trial on P36's build at the same commit.

2 The grade as built (E24)
==========================

``flow/eco/release_1_3.sha256`` lists 38 views of P36's grade: the final
database, DEF, netlist, SPEF and GDS of ``tue_bank_1125``,
``tue_norm_1125``, ``tue_top_1125`` and ``tue_top_1125_eco2``, the
partitions' LEF and three Liberty views, the spare lists of the three base
levels, the chain tables of both tops and ECO 2's synthesis and used
spares. It was written from P36's build and committed (c7b9845) before any
other change of this release. ``make signoff`` checks it (``frozen-grade``)
as it checks release 1.0's and 1.1's lists:

.. code-block:: text

   release_files: all 22 files equal release 1.0 (GDS time stamps aside)
   release_files: all 7 files equal release 1.1 (GDS time stamps aside)
   release_files: all 38 files equal release 1.3 (GDS time stamps aside)

The spare stage and the grade's flow therefore rebuilt P36's grade
unchanged from an empty build folder.

3 Port-register clock arrival (E23)
===================================

The clock-tree check (``scripts/clock_tree.tcl``) now also finds each
partition's port registers on the timing graph of the ``func`` mode (the
registers that the data inputs reach and those that drive the outputs,
386 in the bank and 607 in the normalizer, no register file among them)
and prints their mean clock arrival, late and early, with the constraints'
derates, on the flow's extraction. Each grade partition's means must stay
within 10 ps of the released partition's at SS and at FF. The first and
last sink are still compared at SS. Its self-test now fails each rule once
on a reference of its own: a reference 20 ps later at the first and last
sink fails only that rule, and one whose port-register means are 20 ps
later fails only the new rule, at SS and at FF.

The check's lines of P37 for the grade's bank:

.. code-block:: text

   clock_tree tue_bank clk: +9.3 ps at the first sink and +1.9 ps at the last against clock_tue_bank.log, limit 10 ps
   clock_tree tue_bank clk: port registers at SS, mean 211.8 ps late and 179.1 ps early over 386 registers (183 from inputs, 205 to outputs)
   clock_tree tue_bank clk: port registers at SS +8.0 ps late and +6.9 ps early against clock_tue_bank.log, limit 10 ps
   clock_tree tue_bank clk: port registers at FF +3.5 ps late and +3.0 ps early against clock_tue_bank_fast.log, limit 10 ps

The table below gives the means of both grades (late / early, ps) and, for
comparison, the mean that sign-off reads (S87, S88, S91, S92).

==================  =========  ===============  ===============  =====================
Level               Registers  SS               FF               Sign-off, SS / FF
==================  =========  ===============  ===============  =====================
``tue_bank``        386        203.8 / 172.2    104.9 / 89.5     183.6 / 95.6
``tue_bank_1125``   386        211.8 / 179.1    108.4 / 92.5     192.0 / 99.9
change              n/a        +8.0 / +6.9      +3.5 / +3.0      +8.4 / +4.3
``tue_norm``        607        189.9 / 159.8    102.7 / 87.1     173.3 / 93.9
``tue_norm_1125``   607        182.9 / 153.7    97.4 / 82.4      167.1 / 89.5
change              n/a        -7.0 / -6.1      -5.3 / -4.7      -6.2 / -4.4
==================  =========  ===============  ===============  =====================

The grade as released meets the rule at both corners, the bank at SS with
2.0 ps to spare, so nothing is listed as pending.

The mean that the top's budgets count from is the one that sign-off reads
(``clock_arrival`` in its report, the register nearest the mean of the
port registers). The check's figures lie above sign-off's because they take
the late arrival with the 5% derate; the rule compares both grades measured
the same way.

4 Scan and utilization on final databases (E29)
===============================================

``make signoff`` now runs both scan coverage rules (chain table and the
floorplan check's scan rules, and the placed-design check) and the shift
simulation on the final databases of every level with spare cells, the
grade's partitions included. A top of the grade reads its partitions'
final netlists.

P37's chain trace of the grade's bank on its final database:

.. code-block:: text

   scan_chains: spare_3_flop0 exempt as a spare flop, clock clknet_leaf_2__02259_
   scan_chains: 12 spare flops exempt
   scan_chains: tue_bank, 2002 scan flops on 4 chains, table in .../tue_bank_1125/scan/6_final/chains.txt
   floorplan: 12 spare flops exempt from chain_cover
   PASS chain_count: 4 chains as planned from scan_in to scan_out

Both rules named the 12 spare flops of each of the grade's partitions and
tops, and the shift simulation shifted 128 pattern bits through every chain
of ``tue_bank_1125`` (4 chains of 500 and 501 flops), ``tue_norm_1125``
(4 of 536), ``tue_top_1125`` and ``tue_top_1125_eco2`` (chains 20 to 22 of
1,452, 1,447 and 96 flops, reading the partitions' final netlists); each
cut chain was found. The placed-design check passed on the four final
databases.

On a final database the floorplan check no longer judges the band on the
final figure, which counts clock tree, hold buffers, repairs and fill. It
measures the placed database of the same level, adds the spare cells' area
found by instance name in ``spares/cells_added.txt``, judges that sum
against 53% within 3 points, and prints the fill-free final figure beside it
without a judgement. A missing file, a spare not found, an unparsed line or
a final database without a placed report stops the check. Seven new
self-test cases each fail once (a sum out of the band, a spare list that
names no cell of the database, an unparsed placed report, a final database
without one, and a placed measure of a database with fill).

P37's lines for the grade's partitions and its base top:

.. code-block:: text

   PASS utilization: placed 54.4% plus 144 spare cells of 15.0 um2 gives 54.6% (placed cells 2023.9 um2, macros 1123.6 um2, core 5789.6 um2), target 53% +- 3
   floorplan: final utilization without fill 56.4% (cells 2141.1 um2, macros 1123.6 um2, fill 2003.0 um2 left out), not judged
   PASS utilization: placed 55.3% plus 144 spare cells of 15.0 um2 gives 55.6% (placed cells 2431.9 um2, macros 280.9 um2, core 4907.0 um2), target 53% +- 3
   floorplan: final utilization without fill 57.5% (cells 2541.7 um2, macros 280.9 um2, fill 1911.0 um2 left out), not judged
   floorplan: utilization placed 85.9% plus 144 spare cells of 15.0 um2 gives 85.9% (placed cells 1810.3 um2, macros 29708.0 um2, core 36708.5 um2), not judged at the top

The figures of release 1.3's record, computed then, are now measured:
54.6% and 55.6% with spares.

The fill-free figure keeps the tap cells, so that it counts the same kinds
of cell as the placed figure. The 56.9% quoted in the plan for the grade's
normalizer leaves them out (29.6 um2). ``tue_top_1125`` has no placement of
its own, so its placed figure is the frozen top's and misses ECO 1's cells
and the timing ECO's resizing; the top has no band.

5 ECO 2's setup estimate
========================

Release 1.3's record gave ECO 2's worst new path a global-route estimate of
-57 ps against +57.0 ps at sign-off. That figure came from P33, whose logs
were lost; P36's own stage report reads -17.26 ps at the same stage, on
the path from ``u_regs.request_seen_q`` to ``u_regs.response_rdata_q[1]``
(one of ECO 2's new paths, through ``spare_9_nand1`` and ``spare_9_inv1``):

.. code-block:: text

   stage report eco2_global_route: slow     setup      -17.26       -30.36
   eco2 ends: u_regs.response_rdata_q\[1\]$_DFFE_PP_ setup -17.3 ps, hold 51.4 ps

Timed again in OpenSTA on the final netlist with sign-off's parasitics, the
same path reads +60.11 ps (sign-off's worst, from ``u_xbar_e.outer_q[0]``
to the same register, reads +57.01 ps). Period, uncertainty and credit
agree; the data arrival is 100.8 ps later in the estimate and the capture
clock 21.7 ps later:

=========================  ===========  =========================
Term                       Estimate     Sign-off's parasitics
=========================  ===========  =========================
launch clock at CLK        365.96 ps    327.30 ps
clock to D                 806.85 ps    744.69 ps
capture clock at CLK       1,195.60 ps  1,173.94 ps
slack                      -17.26 ps    +60.11 ps
=========================  ===========  =========================

The cause is the estimate itself: after the incremental global route the
stage runs ``estimate_parasitics -global_routing``, which prices every net
from the layer RC, the clock tree and the untouched detailed wires
included, not only the 21 changed nets (``clkbuf_0_clk`` 27.15 fF against
20.70 fF extracted, ``clkbuf_1_0__f_clk`` 32.71 against 27.10 fF; the
stage through ``_11721_`` takes 135.95 against 108.06 ps). The tool says
so (``EST-0322 Estimates go by set_wire_rc and set_layer_rc alone``). A
mix of corners, an ideal clock, another constraint file or period, a
placement estimate and a wrong column were each ruled out from the logs.
The stage repairs hold only, and its hold figures agree with the corrected
ones within 1.1 ps, so its choice of no hold buffer stands.

``flow/eco/eco2_paths.tcl`` (``make eco2-paths``, run by ``make
signoff``) repeats the incremental global route on ECO 2's patched
database, extracts every other net from its wires and keeps the estimate on
the changed nets only. On P36's database it reads +39.06 ps at
``response_rdata_q[1]`` and +42.74 ps at ``response_rdata_q[9]``, against
+42.67 and +44.42 ps in the flow's report of the routed top and +57.01 and
+57.52 ps at sign-off; the rest is sign-off's own extraction. The stage
script is an input of a layout stage under the grade's hash list and was not
changed. P37 gives the same figures:

.. code-block:: text

   eco2 paths: 21 changed nets keep the global-route estimate, 19 of them taken off the extraction
   eco2 paths: slow     u_regs.response_rdata_q[1]$_DFFE_PP_     setup    39.06 ps from u_xbar_e.outer_q[0]$_DFF_P_/QN           hold   120.19 ps
   eco2 paths: slow     u_regs.response_rdata_q[9]$_DFFE_PP_     setup    42.74 ps from u_xbar_e.outer_q[0]$_DFF_P_/QN           hold   167.65 ps
   eco2 paths: fast     u_regs.response_rdata_q[0]$_DFFE_PP_     setup   460.98 ps from u_xbar_e.outer_q[0]$_DFF_P_/QN           hold    42.72 ps

The fast-corner lines of this estimate are read with both corners loaded
(the design has no generated clock, so the latencies do not mix), and they
agree with the stage's own hold figures within 1.1 ps.

6 The crosstalk bound
=====================

6.1 Method and what it found in itself
--------------------------------------

``scripts/crosstalk/bound.py`` runs OpenSTA sessions
(``scripts/crosstalk/bound.tcl``) for each level, mode and check: the
bound (coupling times 2 on the maximum side and 0 on the minimum side) and
the reference (times 1 on both), then a second pair that reports the worst
100 endpoints' paths in full. The sessions read sign-off's own parasitics,
which hold coupling capacitances in every file (407,966 in ``tue_bank``,
357,954 in ``tue_norm``, 423,226 and 361,060 in the grade's partitions,
329,950 and 332,522 in the two tops).

Three behaviours of the reader and the timer were found while the script
was written, and each is now handled or checked:

- **A read with -min or -max replaces the one before it.** Reading the
  top's extraction and then each partition's at its path, every file but
  the last lost its parasitics on that side. The factor test caught it at
  the first flat run: every net but the normalizer's read 0.0 fF at all
  three factors. The reads now go into two named sets, each with every
  file, and one scene takes the early set as minimum and the late set as
  maximum. A plain read (without -min or -max) adds to the earlier ones,
  so the flat-timing check is not affected.
- **The factor acts only with coupling kept.** Every read keeps coupling,
  and the factor test reads one coupled net of every file at every path
  and needs equal steps above zero:

  .. code-block:: text

     crosstalk flat-tue_top_eco1: factor test setup net1633: wire 6.9008 / 29.9617 / 53.0227 fF at 0 / 1 / 2, steps 23.0609 and 23.0609 fF
     crosstalk flat-tue_top_eco1: factor test setup u_bank0/net941: wire 7.7622 / 27.9508 / 48.1395 fF at 0 / 1 / 2, steps 20.1887 and 20.1887 fF
     crosstalk flat-tue_top_eco1: factor test setup u_norm/_07436_: wire 7.3458 / 19.1664 / 30.9870 fF at 0 / 1 / 2, steps 11.8206 and 11.8206 fF

- **The timer takes a reference register's arrival of the check's own side
  for input and output delays alike**, late for setup and early for hold,
  and gives port paths with a reference register no common-path credit. The
  port correction follows that, and the split of every worst path must add
  up to its loss within 0.05 ps, or the script fails. The
  ``endpoint_clock_pin`` property crashed the timer on a path under
  ``set_max_delay`` at the top, so the capture clock pin is taken from the
  capture clock path.

The setup credit at factor 1 is computed from the reference session's
clock arrivals at the last pin that launch and capture share, and must
equal the credit in the reference report of the same path within 0.05 ps.
``crosstalk-selftest`` strips every coupling capacitance from the bank's
extraction and needs the script to refuse it:

.. code-block:: text

   FAIL crosstalk selftest: .../crosstalk/selftest/parasitics/SS.spef holds no coupling capacitance
   crosstalk-selftest: parasitics without coupling were refused

6.2 Figures
-----------

The table below gives every level, mode and check. WNS and TNS are in ps;
"Ref." is the reference's worst slack minus sign-off's (or flat timing's,
for the flat rows; flat timing runs ``func`` only).

=====================  =====  =====  ========  ======  =======  =========  =========  ==========  =====
Level                  Mode   Check  F1 WNS    F1 TNS  F1 fail  Bound WNS  Bound TNS  Bound fail  Ref.
=====================  =====  =====  ========  ======  =======  =========  =========  ==========  =====
``tue_bank``           func   setup  +27.47    0.0     0        -27.14     -759.8     69          +0.00
``tue_bank``           func   hold   +14.81    0.0     0        -1.96      -2.4       3           +0.30
``tue_bank``           shift  setup  +2900.10  0.0     0        +2876.65   0.0        0           +0.00
``tue_bank``           shift  hold   +14.81    0.0     0        -1.96      -2.4       3           +0.30
``tue_norm``           func   setup  +23.84    0.0     0        -10.15     -54.0      14          +0.00
``tue_norm``           func   hold   +10.09    0.0     0        -0.68      -1.0       2           -0.04
``tue_norm``           shift  setup  +5503.68  0.0     0        +5427.43   0.0        0           -0.29
``tue_norm``           shift  hold   +10.09    0.0     0        -0.68      -1.0       2           -0.04
``tue_top_eco1``       func   setup  +133.59   0.0     0        -52.83     -730.4     26          +0.24
``tue_top_eco1``       func   hold   +10.45    0.0     0        -20.47     -1,561.7   230         +0.00
``tue_top_eco1``       shift  setup  +370.90   0.0     0        +351.15    0.0        0           +0.00
``tue_top_eco1``       shift  hold   +10.45    0.0     0        -20.47     -1,568.9   231         +0.00
flat, 0.941 ns         func   setup  +23.88    0.0     0        -133.42    -36,996.5  1,363       +5.10
flat, 0.941 ns         func   hold   +10.45    0.0     0        -20.47     -1,531.1   218         +1.06
flat, 0.941 ns         shift  setup  +370.90   0.0     0        +351.15    0.0        0           n/a
flat, 0.941 ns         shift  hold   +10.45    0.0     0        -20.47     -1,531.1   218         n/a
``tue_bank_1125``      func   setup  +24.23    0.0     0        -40.04     -4,379.5   268         +0.00
``tue_bank_1125``      func   hold   +13.60    0.0     0        -2.63      -6.3       5           -0.00
``tue_bank_1125``      shift  setup  +2903.75  0.0     0        +2867.41   0.0        0           +0.00
``tue_bank_1125``      shift  hold   +13.60    0.0     0        -2.63      -6.3       5           -0.00
``tue_norm_1125``      func   setup  +24.24    0.0     0        -1.96      -3.8       2           +0.00
``tue_norm_1125``      func   hold   +11.71    0.0     0        +0.88      0.0        0           -0.25
``tue_norm_1125``      shift  setup  +5670.54  0.0     0        +5602.31   0.0        0           -0.88
``tue_norm_1125``      shift  hold   +11.71    0.0     0        +0.88      0.0        0           -0.25
``tue_top_1125_eco2``  func   setup  +57.01    0.0     0        -163.40    -3,197.5   67          +0.00
``tue_top_1125_eco2``  func   hold   +11.69    0.0     0        -20.47     -1,490.0   208         -0.00
``tue_top_1125_eco2``  shift  setup  +370.90   0.0     0        +351.15    0.0        0           +0.00
``tue_top_1125_eco2``  shift  hold   +11.69    0.0     0        -20.47     -1,497.6   209         -0.00
flat, 0.888 ns         func   setup  +24.23    0.0     0        -163.40    -76,357.1  1,851       +5.07
flat, 0.888 ns         func   hold   +11.69    0.0     0        -20.47     -1,534.9   237         -0.22
flat, 0.888 ns         shift  setup  +370.90   0.0     0        +351.15    0.0        0           n/a
flat, 0.888 ns         shift  hold   +11.69    0.0     0        -20.47     -1,535.0   237         n/a
=====================  =====  =====  ========  ======  =======  =========  =========  ==========  =====

6.3 Split of the loss
---------------------

The split covers the worst 100 endpoints of each level, mode and check, by
the bound's slack. "Held" is the credit that the timer would have returned
on those setup paths and that the bound holds back.

=====================  =====  =====  ======  ======  ======  =======  ======  =====  =====  =====  =========  =====  ==
Level                  Mode   Check  Loss    Data    Launch  Capture  Credit  Held   Clock  Buses  Partition  Other  RF
=====================  =====  =====  ======  ======  ======  =======  ======  =====  =====  =====  =========  =====  ==
``tue_bank``           func   setup  5,809   3,394   1,257   1,158    0       1,544  42%    0%     58%        0%     0
``tue_bank``           func   hold   1,440   814     177     561      -111    0      44%    0%     56%        0%     10
``tue_bank``           shift  setup  2,623   2,623   0       0        0       0      0%     0%     100%       0%     0
``tue_bank``           shift  hold   1,440   814     177     561      -111    0      44%    0%     56%        0%     10
``tue_norm``           func   setup  3,236   1,683   779     774      0       959    48%    0%     52%        0%     0
``tue_norm``           func   hold   852     474     93      371      -86     0      44%    0%     56%        0%     1
``tue_norm``           shift  setup  6,142   5,467   0       675      0       0      11%    0%     89%        0%     0
``tue_norm``           shift  hold   852     474     93      371      -86     0      44%    0%     56%        0%     1
``tue_top_eco1``       func   setup  19,126  13,591  3,014   2,520    0       1,475  29%    0%     0%         71%    0
``tue_top_eco1``       func   hold   4,303   1,525   977     1,903    -102    0      65%    0%     0%         35%    0
``tue_top_eco1``       shift  setup  26,342  23,119  0       3,224    0       0      12%    0%     0%         88%    0
``tue_top_eco1``       shift  hold   4,301   1,536   963     1,902    -100    0      64%    0%     0%         36%    0
flat, 0.941 ns         func   setup  11,123  3,609   3,786   3,728    0       6,640  68%    0%     31%        2%     0
flat, 0.941 ns         func   hold   4,303   1,525   977     1,903    -102    0      65%    0%     0%         35%    0
flat, 0.941 ns         shift  setup  34,141  31,418  0       2,723    0       0      8%     0%     23%        69%    0
flat, 0.941 ns         shift  hold   4,303   1,525   977     1,903    -102    0      65%    0%     0%         35%    0
``tue_bank_1125``      func   setup  6,593   3,005   1,801   1,787    0       2,327  54%    0%     46%        0%     0
``tue_bank_1125``      func   hold   1,622   699     333     857      -267    0      57%    0%     43%        0%     10
``tue_bank_1125``      shift  setup  2,517   2,517   0       0        0       0      0%     0%     100%       0%     0
``tue_bank_1125``      shift  hold   1,622   699     333     857      -267    0      57%    0%     43%        0%     10
``tue_norm_1125``      func   setup  3,229   1,502   860     868      0       1,002  54%    0%     46%        0%     0
``tue_norm_1125``      func   hold   923     505     149     394      -125    0      45%    0%     55%        0%     9
``tue_norm_1125``      shift  setup  6,079   5,323   0       756      0       0      12%    0%     88%        0%     0
``tue_norm_1125``      shift  hold   923     505     149     394      -125    0      45%    0%     55%        0%     9
``tue_top_1125_eco2``  func   setup  18,928  13,424  3,047   2,456    0       1,448  29%    0%     0%         71%    0
``tue_top_1125_eco2``  func   hold   4,289   1,537   952     1,899    -99     0      64%    0%     0%         36%    0
``tue_top_1125_eco2``  shift  setup  26,339  23,116  0       3,224    0       0      12%    0%     0%         88%    0
``tue_top_1125_eco2``  shift  hold   4,286   1,547   932     1,904    -97     0      64%    0%     0%         36%    0
flat, 0.888 ns         func   setup  13,832  5,506   4,260   4,066    0       6,440  60%    0%     18%        22%    0
flat, 0.888 ns         func   hold   4,318   1,550   932     1,933    -97     0      64%    0%     0%         36%    0
flat, 0.888 ns         shift  setup  39,413  36,512  0       2,901    0       0      7%     0%     32%        61%    0
flat, 0.888 ns         shift  hold   4,318   1,550   932     1,933    -97     0      64%    0%     0%         36%    0
=====================  =====  =====  ======  ======  ======  =======  ======  =====  =====  =====  =========  =====  ==

"RF" counts the paths of the 100 that touch a register file, whose figures
are estimates. The top's buses (column "Buses") carry none of the loss in
any row, because no path through them is among the worst 100.

The reference registers move under the bound as below (``func``, late /
early, ps). Port paths count from the factor-1 arrival, so the change is in
no class.

=====================  =====  =======================================================  ===============  ===============
Level                  Check  Reference register at factor 1                           Arrival (ps)     Change
=====================  =====  =======================================================  ===============  ===============
``tue_bank``           setup  ``g_tap[0].u_tap.gradient[1][0]$_DFF_P_/CLK``            198.66 / 168.63  +13.88 / -13.45
``tue_bank``           hold   ``g_tap[1].u_tap.updated[0][7]$_DFF_P_/CLK``             102.86 / 88.32   +5.94 / -5.61
``tue_norm``           setup  ``inputs[2][34]$_DFF_P_/CLK``                            188.62 / 158.00  +6.63 / -6.57
``tue_norm``           hold   ``g_lane[0].u_step.step[10]$_DFF_P_/CLK``                101.65 / 86.16   +3.71 / -3.41
``tue_top_eco1``       setup  ``u_bridge.wdata_q[27]$_DFFE_PP_/CLK``                   255.19 / 214.18  +27.41 / -29.27
``tue_top_eco1``       setup  ``u_xbar_e.out_bin_q[4]$_DFF_P_/CLK``                    325.82 / 281.38  +29.85 / -29.10
``tue_top_eco1``       hold   ``u_bridge.rdata_q[17]$_DFFE_PP_/CLK``                   145.25 / 123.11  +17.68 / -18.38
``tue_top_eco1``       hold   ``u_capture.wait_x_q[24]$_DFFE_PP_/CLK``                 172.34 / 149.97  +15.03 / -14.63
flat, 0.941 ns         setup  ``u_bridge.wdata_q[27]$_DFFE_PP_/CLK``                   255.19 / 214.18  +27.41 / -29.27
flat, 0.941 ns         setup  ``u_norm/errors[2][69]$_DFF_P_/CLK``                     337.18 / 287.18  +22.89 / -22.24
flat, 0.941 ns         hold   ``u_bank2/g_tap[0].u_tap.fetched[16]$_DFF_P_/CLK``       183.07 / 157.90  +13.83 / -13.21
flat, 0.941 ns         hold   ``u_bridge.rdata_q[17]$_DFFE_PP_/CLK``                   145.25 / 123.11  +17.68 / -18.38
``tue_bank_1125``      setup  ``g_tap[4].u_tap.retired[8]$_DFF_P_/CLK``                207.57 / 176.45  +21.04 / -20.40
``tue_bank_1125``      hold   ``g_tap[5].u_tap.product_iq[9]$_SDFF_PP0_/CLK``          107.79 / 92.03   +7.97 / -7.29
``tue_norm_1125``      setup  ``errors[4][78]$_DFF_P_/CLK``                            182.09 / 152.13  +7.18 / -6.75
``tue_norm_1125``      hold   ``errors[1][113]$_DFF_P_/CLK``                           97.23 / 81.82    +3.59 / -3.19
``tue_top_1125_eco2``  setup  ``u_bridge.wdata_q[27]$_DFFE_PP_/CLK``                   255.20 / 214.19  +27.40 / -29.26
``tue_top_1125_eco2``  setup  ``u_xbar_w.hold_q[156]$_DFF_P_/CLK``                     326.09 / 281.25  +34.39 / -33.63
``tue_top_1125_eco2``  hold   ``u_bridge.rdata_q[17]$_DFFE_PP_/CLK``                   145.26 / 123.11  +17.68 / -18.38
``tue_top_1125_eco2``  hold   ``u_xbar_e.outer_q[56]$_DFF_P_/CLK``                     172.88 / 149.52  +16.09 / -15.68
flat, 0.888 ns         setup  ``u_bank3/g_tap[6].u_tap.fetched[25]$_DFF_P_/CLK``       340.95 / 291.21  +30.74 / -30.11
flat, 0.888 ns         setup  ``u_bridge.wdata_q[27]$_DFFE_PP_/CLK``                   255.20 / 214.19  +27.40 / -29.26
flat, 0.888 ns         hold   ``u_bank3/g_tap[2].u_tap.product_ii[0]$_SDFF_PP0_/CLK``  185.36 / 159.28  +16.46 / -15.62
flat, 0.888 ns         hold   ``u_bridge.rdata_q[17]$_DFFE_PP_/CLK``                   145.26 / 123.11  +17.68 / -18.38
=====================  =====  =======================================================  ===============  ===============

The register nearest the mean can be another one under the bound; the
change is between the bound's register and the reference's.

6.4 Cause classes and the smallest change for each
--------------------------------------------------

The classes are taken over the worst 100 endpoints of each level, mode and
check: the loss of the launch and capture clocks and of the credit is
"clock branches", the data path's loss goes to the class of each stage's
net, and the change of the check's setup or hold time to the endpoint's
net. Over the ``func`` rows the shares are:

=================  =====================  =====================  ===============================================
Class              Setup loss             Hold loss              Smallest layout change that would remove it
=================  =====================  =====================  ===============================================
clock branches     42 to 54% in the       44 to 57% in the       a spacing rule on every clock net: the tree
                   partitions, 29% at     partitions, 64 to 65%  builder gives its double-spacing rule to a few
                   the tops alone, 60 to  at the tops and flat   nets near the root only (9 of the bank's 82
                   68% flat                                      clock nets), and the leaves have none
top buses          0%                     0%                     none needed now; spacing or shielding of the
                                                                 bin bus and tap return (49.6% and 59.6%
                                                                 coupling) if a chip-level run shows them
partition nets     46 to 58% in the       43 to 56% in the       driver sizing on the short, weakly driven nets
                   partitions, 18 to 31%  partitions, 0% at the  of the bank's read-modify-write loop and the
                   flat                   tops and flat          normalizer's datapath
others (the top's  71% at the tops        35 to 36% at the tops  driver sizing in the register block, whose
own nets)          alone, 2 to 22% flat   and flat               read paths (ECO 2's through x1 spares
                                                                 included) lead the top's setup list
=================  =====================  =====================  ===============================================

The clock branches are the first target: they lead the hold loss
everywhere and the setup loss in every partition and flat, and in the flat
runs the held setup credit (6,640 and 6,440 ps over the worst 100) comes
from the common trunk of the top's and the partition's trees. Release 1.4
makes none of these changes.

7 Other checks of the run
=========================

Every other own check of ``make signoff`` passed as in P36, among them:

.. code-block:: text

   flat_timing slow: setup WNS 18.78 ps, TNS 0.00 ps; hold WNS 32.38 ps, TNS 0.00 ps     (tue_top_eco1)
   flat_timing fast: setup WNS 296.92 ps, TNS 0.00 ps; hold WNS 9.39 ps, TNS 0.00 ps     (tue_top_eco1)
   flat_timing slow: setup WNS 19.16 ps, TNS 0.00 ps; hold WNS 34.05 ps, TNS 0.00 ps     (tue_top_1125_eco2)
   flat_timing fast: setup WNS 241.81 ps, TNS 0.00 ps; hold WNS 11.91 ps, TNS 0.00 ps    (tue_top_1125_eco2)
   PASS views_order: tue_bank_1125: every delay arc through a cell rises from fast to typical to slow
   gds_partitions: every partition passed                                                 (all four tops)
   equiv-eco-selftest: the changed netlist was found unequal                             (ECO 1 and ECO 2)
   spare_map: 3 levels, 432 spare cells, written to doc/spare_map.rst

``make handoff`` on P37's build (commit 49f4530) held 18 of 18 level, mode
and corner results within 1 ps of sign-off for each grade, at most 0.001 ps
apart, and wrote both manifests of 42 files. The four-state simulation
passed its 48 runs, and every self-test failed
on its bad input (views order, clock tree, GDS partitions, chain tracing,
cut chains, frozen lists, patched copies and equivalence). The spare map
written by the run equals the committed one.


8 Release runs S95 to S102
==========================

``signoff run signoff/NAME.toml --release`` ran one at a time from a clean
checkout of commit 49f4530 beside the specification's lock, reading P37's
build, between 00:02 and 01:34 (beside the end of P37's own checks and
``make handoff``). All eight passed, with ``lock`` and ``record`` compared:

.. code-block:: text

   SIGNOFF PASS tue_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tue_norm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tue_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tue_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS tue_bank_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tue_norm_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tue_top_1125: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS tue_top_1125_eco2: 31 passed; not applicable: antenna, rebuilt, faults

These are S95 to S102 in that order. The commits after 49f4530 add this
record and documents only.

9 What stays open
=================

- The bound is not an analysis of crosstalk. It has no timing windows and
  no noise, and it is not judged. Coupling between the top's wires and a
  partition's wires is in neither extraction.
- Each endpoint's worst setup path under the bound is found with the credit
  off and then given its factor-1 credit. Another launch register with a
  smaller factor-1 credit could be worse by the difference of the two
  credits at factor 1; this was not searched.
- The split takes the reference path between the same start and end; where
  the timer picks other pins at factor 1, each pin's change still adds up,
  but a stage can move between classes.
- No layout change was made, so the clock branches' loss stands. The
  smallest change for each class is listed in section 6.4.
- The clock-tree check measures the port registers with the derates on the
  flow's extraction; its figures lie 16 to 20 ps above sign-off's at SS.
- ``tue_top_1125``'s placed utilization is the frozen top's placement.
- The -57 ps estimate of release 1.3's record came from P33, whose logs are
  lost; P36's and P37's estimate at the same stage reads -17.26 ps, and
  its cause is traced in section 5.
- Earlier open items are unchanged: typical-only register-file figures are
  estimates, 8 listed surviving mutants, scan capture not simulated, DRC on
  sampled windows, LVS of metal and vias only.
