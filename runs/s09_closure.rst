.. ============================================================================
.. s09_closure.rst : record of the closure runs
.. ============================================================================

==========================
S9 to S18: closure
==========================

Closure is one ``make signoff`` from an empty ``build/`` at one commit, on the
committed files alone, at ``THREADS=4`` and ``SIGNOFF_JOBS=8``. The first such
run (P15, S9, commit 7928a70) stopped at the bank. The causes were mended,
trials were judged at global routing, and the second run (P20, S10 to S12,
commit 9e7aec9) signed off every level but failed one of the project's own
floorplan checks. The third run (P22, S13 to S15, commit 8fa1fc4) is the
closure run.

1 First run
===========

The flow changes ahead of P15 were these. Every level now restores and keeps
its input-port buffers after the clock tree's repair, and global routing stops
on a bare input port (FLW 990). A partition repairs hold to 16 ps and the top
to 5 ps. The top's capture inputs take a delay cell as port buffer. The
typical Liberty list is in ``flow/common.mk``. The bank's M5 straps stand at
2.7 um. ``runs/signoff.csv`` held its header only.

The guard after global routing was seen to fail on P22's global-route
database, read into the router with the buffer of ``s_axi_awaddr[10]``
bypassed and nothing written back:

.. code-block:: text

   bare port s_axi_awaddr[10]: AO332x1_ASAP7_75t_R
   [ERROR FLW-0990] Input ports without a buffer after global routing: {s_axi_awaddr[10]}

Every level routed without a violation. The bank then failed two items:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 84 s
         fail output_setup/func/SS: -0.042028 ns (at least 0), entry_bin[1]$_DFF_P_/QN to scan_out[3]; 1 of 548 endpoints miss, by 0.04203 ns in all
         error run: runs/signoff.csv has no row for tue_bank: run once with --record, and commit it
   SIGNOFF FAIL tue_bank (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The layout mode cut setup to ``scan_out``, so hold repair at the new 16 ps
margin delayed the end of chain 3 past the functional scan budget without
seeing it. ``scan_out`` leaves a register inside the partition, so the
partitions' layout mode now keeps that setup check, and the cut stays on
``scan_en`` and ``scan_in``, whose trunks cross the strip. The bank rebuilt
so passed sign-off's slack check alone (setup +27.5 ps, hold +14.5 ps at FF).
An empty record is an error, not a first entry, so the closure run is made
with ``SIGNOFF_FLAGS=--record`` and its figures are committed in
``runs/signoff.csv``.

2 Congestion at the top
=======================

P15's top ended global routing with 991 gcell edges over capacity (1,261
tracks), against 702 in P14, and still routed clean. The congestion map of
``make congestion-tue_top`` put 471 of them in the service channel, 199 in the
channel between banks 2 and 3 (M3, M5 and M7), 166 in the middle column and 90
in the west crossbar.

The channel between banks 2 and 3 carries only straight nets between facing
pins: the 201 returns from bank 3 to ``pass_in`` of bank 2 and the 143
forward bits back. In P15, 106 of the returns went through a buffer (32
``rebuffer`` BUFx3, 20 ``load_slew`` BUFx5 and others), against 44 on the
west side. The partitions' halos leave the 4 um channel without rows, so each
buffer stood in the service channel, at y = 82 to 84.5 um, and its net ran up
the channel and back down. A 4 um net into one pin gains nothing from a
buffer, so the top's floorplan script now marks the 688 nets between facing
partition pins do-not-touch.

The trials below were built in a folder of their own from the same files as
P15, the top to global routing.

=====  ===================================================  ========  =========  =======  ============
Run    Change against P15                                   Overflow  Setup SS   Hold FF  Hold buffers
=====  ===================================================  ========  =========  =======  ============
P15    none                                                 991       +111.44    +13.33   963
P16    no delay cells at the capture inputs                 1,018     +109.40    +5.70    not counted
P18    channel nets kept; partitions' scan_out timed        604       +57.70     +9.86    2,247
P19    P18 without the channel nets kept                    972       +92.03     +11.84   390
=====  ===================================================  ========  =========  =======  ============

Overflow is in gcell edges, setup and hold in ps at global routing. The delay
cells cost no routing (P16). Keeping the channel nets took the overflow from
991 to 604 and emptied both bank channels. It also moved hold repair at the
top from the partition outputs' few buffers to chains on the returns of
banks 1 and 2 and on the normalizer's outputs into the crossbars (381
buffers on bank 2's returns alone), which route in the crossbar columns.
P18 routed clean and met every corner (setup +106.58 ps at SS, hold +7.48 ps
at FF after routing), so the rule was kept. A rebuild of P14's own commit
(b0a6f12) with today's tools (P17) failed global routing with 2,611 hold
buffers (GRT-0116): P14 had been built step by step with settings on the
command line, which the closure run replaces.

The map of P20 shows what is left: 604 edges
over capacity by 748 tracks, 538 of them on M2, M4 and M6. 385 lie in the
service channel and 107 in the middle column, where the west crossbar meets
them (worst gcell +4 tracks on M2 at (170.4, 80.4) um), and 76 in the west
crossbar itself. There bank 1's 390 return pins on the north half of its
inner edge, the 393 tap nets of the west side turning east to their pins on
the middle column's north edge, and the service channel's west-to-east
traffic (register bus, resets, scan, clock trunk) share a 12 um column and a
6 um channel. The horizontal layers there are 66 to 81% used, against 40%
for the vertical ones. Widening either means a larger die than the outline
goal allows, and the layers above M7 carry power only, so this overflow
stays. Detailed routing of P20 is clean, and took 24 s against 118 s in
P15.

The count is not stable against small moves. P21 and P22 differ from P20
only in bank 2 and bank 3 standing 0.1 um or 0.048 um further west (section
3), and global routing then ends with 950 and 806 edges over capacity, with
the service channel and the middle column at 840 and 649 of them against
492. Both routed clean. The channel between banks 2 and 3 stays empty of
overflow in all three, so that part of the gain holds, while the rest of
the difference between 604 and 991 lies within what a 0.05 um move of one
partition changes. ``doc/congestion_top.png`` is the map of the closure
run.

The horizontal layers at the west crossbar's mouth are short because the
middle column's north band, between the normalizer and the die edge, is
12.2 um high (6 um of service channel included), and every tap net of the
west side crosses it from the crossbar to its pin. A trial on P22's files
(P23) moved the normalizer 2 um south, from y = 7.4 um (centred under the
service channel) to 5.4 um, to give that band 128 more horizontal tracks.
It failed global routing with 7,149 edges over capacity (GRT-0116), and
the placement's half-perimeter wire length rose from 156,675 to 201,443 um:

.. code-block:: text

   below  cells   1041 area    209.0 um2       (P22, under the normalizer)
   [ERROR GRT-0116] Global routing finished with congestion.
   net2421: rebuffer2423/Y@(6.896,2.295) u_norm/in_tag[2]@(187.788,5.418)

The capture registers and their port delay cells take 209 um2 under the
normalizer in P22, in 4.4 um of rows (the normalizer's 2 um row halo and
the core margin take the rest), 352 um2 at 59%. At 5.4 um the rows are
2.3 um high and hold 184 um2, less than the cells, so the placer spread the
capture logic as far as the port strip, and its nets then crossed the
whole service channel. The centred position is therefore also the lowest
that the capture band allows, and the normalizer stays where it is. The
other ways to relieve the mouth are outside what the floorplan allows: the
tap pins sit on the middle column's north edge, the layers above M7 carry
power only, and a taller die exceeds the outline goal.

Hold repair at the top is as unstable as the overflow. P20, rebuilt from
its own files in a folder of its own, again took 823 hold buffers after the
tree and 1,424 at global routing (2,247 in all, with 604 edges over
capacity), while P22 took 663 and 289 (952, as P15's 963). Counted by the
register that each buffer feeds, P20's extra buffers sit on the returns of
the inner banks into ``u_xbar_w.inner_q`` and ``u_xbar_e.inner_q`` (194 and
201) and on the forward registers ``fwd_q`` (88 and 105), which took 7 and
4 in P22. The bits of such a bus leave one partition edge through equal
paths, so with the top's 5 ps repair margin a whole bus either needs no
buffer or needs one on every bit, and a few picoseconds of clock arrival
decide which. Both layouts routed clean and met hold at every corner, but
an ECO at the top should expect that a change of the tree may move several
hundred hold buffers.

3 Second run
============

P20 gave SIGNOFF PASS at every level:

.. code-block:: text

   SIGNOFF PASS tue_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_norm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Flat timing, the clock trees, the scan shift of every level and the
four-state simulation passed. The floorplan check of the top then failed:

.. code-block:: text

   FAIL channel: 12.02 um between u_norm and u_bank2, limit 12.0 um

The two crossbars share exactly 24 um, and ``place_macro`` moves each
partition up to its next pin track: bank 2 by 0.044 um and the normalizer by
0.024 um, which left 11.98 and 12.02 um. With an east strip of 4.03 um bank 2
lands one track step further west and every other partition stays where it
was, so the crossbars are 11.98 and 11.97 um (P22). A strip of 4.1 um (P21)
also moved the normalizer and bank 3, for 11.93 and 11.92 um.

4 Closure run
=============

The closure run is ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clean clone of commit 8fa1fc4 with an empty
``build/``. It ended with exit code 0 after 2,980 s. The table below gives
the wall time of each part.

==========================  ===============================  ==========
Part                        Stages                           Wall (s)
==========================  ===============================  ==========
``tue_bank`` layout         synthesis to abstract             76
``tue_norm`` layout         synthesis to abstract             97
``tue_top`` layout          synthesis to finish               76
``tue_bank`` sign-off       S13                               524
``tue_norm`` sign-off       S14                               553
``tue_top`` sign-off        S15                               1,212
own checks                  flat timing, clock trees, scan    435
                            shift, four-state simulation,
                            layout checks
==========================  ===============================  ==========

The verdict lines were these:

.. code-block:: text

   SIGNOFF PASS tue_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_norm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tue_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS flat_timing: slow
   PASS flat_timing: fast
   PASS clock_tree: tue_bank, 1 clocks measured
   PASS clock_tree: tue_norm, 1 clocks measured
   PASS clock_tree: tue_top, 2 clocks measured
   scan shift: the cut chain was found
   floorplan: every rule passed
   vt_share: every rule passed
   placed: every rule passed
   closure: exit 0 after 2980 s

The scan shift test passed every chain of every level on the placed
netlists and caught the cut chain of its self-test at each level, the
four-state simulation passed all 12 bench runs, and the layout checks'
self-test caught each of its bad inputs. The figures of the sign-off runs
are given below.

==========================  ===========  ===========  ===========
Figure                      S13 bank     S14 norm     S15 top
==========================  ===========  ===========  ===========
setup slack, SS, func       +27.47 ps    +23.84 ps    +133.83 ps
hold slack, FF, func        +14.51 ps    +10.13 ps    +10.38 ps
setup slack, SS, shift      +2,900 ps    +5,504 ps    +370.9 ps
static IR drop              0.41%        0.43%        1.45%
power on the workload, TT   46.2 mW      20.6 mW      217.2 mW
die area                    6,123 um2    5,216 um2    37,840 um2
DRC, router violations      0, 0         0, 0         0, 0
==========================  ===========  ===========  ===========

Timing through the register files, power and IR drop rest on the register
file's typical-only view and are estimates.

The items that the sign-off command gave as not applicable, and why:

- ``lock``: the clone had no copy of the specification's limits beside it,
  so nothing was compared. The release runs (section 8) ran in the project's
  own checkout, where ``lock`` compares.
- ``frozen``: the configuration freezes no view.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no rebuilt view is listed.
- ``levels`` (partitions): a partition holds no hardened block.
- ``faults``: no planted fault is listed for the project.
- ``record``: the run wrote its figures to ``runs/signoff.csv`` with
  ``--record`` instead of comparing them. They are committed, and the release
  runs compare against them.

5 Flat hold
===========

``make flat-timing`` reads both levels' netlists with every copy's
parasitics. At FF it gave these worst hold paths by the level that owns the
capturing register (the per-level lines were rerun with the corrected
report of commit 5336e03 on the same layouts):

.. code-block:: text

   flat_timing fast: worst hold in top         9.39 ps at u_xbar_w.out_data[299]$_DFF_P_/SI from u_xbar_w.out_data[302]$_DFF_P_/QN
   flat_timing fast: worst hold in u_bank0    15.95 ps at u_bank0/entry_error[11]$_DFF_P_/SI from u_bank0/entry_error[8]$_DFF_P_/QN
   flat_timing fast: worst hold in u_norm     15.58 ps at u_norm/errors[2][77]$_DFF_P_/SI from u_norm/errors[3][66]$_DFF_P_/QN
   flat_timing fast: setup WNS 296.29 ps, TNS 0.00 ps; hold WNS 9.39 ps, TNS 0.00 ps

Every worst path is a scan link inside its own level. The top's reads
+9.39 ps flat against +10.38 ps in S15, so the top loses 1 ps flat, within
its 5 ps repair margin. The partitions read better flat than alone
(+15.95 ps against +14.51 ps, +15.58 ps against +10.13 ps), because the
top's real drivers replace the budgets' zero minimum delay. Among the data
pins, the worst is ``u_bridge.wdata_q[24]`` from ``s_axi_wdata[24]`` at
+10.91 ps, and the capture registers keep +22.25 ps, against +0.5 ps at
``cap_err[90]`` in P14 before the delay cells. The returns of the banks and
the normalizer's lanes into the crossbar registers keep +21.55 ps or more.
Each level therefore keeps at least its repair margin less the 1 ps that
the top loses flat, and more than the 4 to 6 ps that a block loses when
timed flat.

6 Hand-off views
================

``make handoff`` on the closure run's layouts, at commit 5336e03 (the
hand-off scripts added, no layout input changed, every stage "inputs
unchanged"), wrote the views of every level and timed each level, mode and
corner with its hand-off SDC alone:

.. code-block:: text

   handoff_check level=tue_top mode=func corner=SS setup_signoff_ps=133.833 setup_handoff_ps=133.400 setup_diff_ps=-0.433 hold_signoff_ps=32.951 hold_handoff_ps=32.951 hold_diff_ps=+0.000 ok
   handoff_check level=tue_top mode=func corner=TT setup_signoff_ps=249.980 setup_handoff_ps=250.434 setup_diff_ps=+0.454 hold_signoff_ps=21.065 hold_handoff_ps=20.983 hold_diff_ps=-0.082 ok
   handoff_check level=tue_top mode=func corner=FF setup_signoff_ps=311.016 setup_handoff_ps=311.317 setup_diff_ps=+0.301 hold_signoff_ps=10.376 hold_handoff_ps=10.542 hold_diff_ps=+0.166 ok
   PASS handoff_check: 18 of 18 level, mode and corner results within 1 ps
   manifest: 27 files, commit 5336e039e9e1684541d79aa0b667e8e6ebbb0438
   PASS handoff_selftest: 2 of 2 cases caught

The largest difference was 0.431 ps at the bank, 0.184 ps at the normalizer
and 0.454 ps at the top. Sign-off counts the port budgets of each corner
from its own reference register, and one SDC must name one register for
every corner, so the check's margin depends on the layout: on P20 the
top's func setup at FF differed by 1.202 ps and no register of the top
came closer. A later layout may need per-corner SDCs at the top.

7 Static IR drop
================

The top's figure of 1.49% (S7, S8) against 0.65% (IR check alone on a copy
of P14) is explained in the record of the top's sign-off: the copy read
partition reports without a power figure, which the IR check counts at
0 W, so 1.49% stands. In S15 the top reads 1.45% (10.1 mV) with the
partitions' reports of S13 and S14.

The partitions' M5 straps at 2.7 um took the bank's drop from 0.96% (S3) to
0.41% (2.9 mV, S9 and S13) and the normalizer's from 0.61% (S4) to 0.43%
(3.0 mV, S14). At global routing the bank's M5 was 23% used, and its
routing ended with 37 gcell edges over capacity in P15 and 49 in P22,
against 46 in P11, with no router violation. The grid so leaves more than
half of each partition's 1% share for the buffers and hold cells of a later
ECO. All these figures rest on the register file's typical view and are
estimates.

8 Release runs
==============

``signoff run signoff/NAME.toml --release`` ran on each level in the
project's own checkout at commit 5336e03, with ``build/`` on the closure
run's layouts. Since 8fa1fc4 that commit adds the recorded figures, the
hand-off scripts, the corrected flat-hold report and a stronger ``hazards``
run, and changes no layout input.

.. code-block:: text

   SIGNOFF PASS tue_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tue_norm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tue_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` compared the limits and passed, and ``record`` compared every
figure with ``runs/signoff.csv`` and passed (22, 22 and 25 items). The runs
took 579, 595 and 1,331 s. The mutation check now catches the normalizer's
survivor 14 (``power_held[5]`` stuck at 0) with the ``hazards`` run, and the
eight survivors left are those that the verification plan lists.


9 Corner order of the partition views
=====================================

Each partition's three timing views are written in runs of their own,
since with several corners loaded the fast view takes the slow corner's
clock-to-output times and hides hold misses at the top. ``make
views-order`` now holds every delay table of the three views that passes
through a cell to fast below typical below slow; a table equal at all three
corners has no cell on its arc (a wire through the partition, or the ideal
clock of a placed view) and is counted apart. On P22's views, rebuilt
byte-for-byte from the same files, with the check of commit 402e5da:

.. code-block:: text

   views_order: tue_bank: 2196 delay tables on 549 pins, 0 equal at every corner (no cell on the arc); largest fast to slow ratio of the others 0.716 at fwd_out[127] (combinational)
   PASS views_order: tue_bank: every delay arc through a cell rises from fast to typical to slow
   views_order: tue_norm: 1108 delay tables on 277 pins, 0 equal at every corner (no cell on the arc); largest fast to slow ratio of the others 0.611 at clk (max_clock_tree_path)
   PASS views_order: tue_norm: every delay arc through a cell rises from fast to typical to slow
   PASS views_order_selftest: 3 of 3 cases caught

The bank's output ``ret_out[200]``, for one, leaves 146.6 ps after the
clock in the fast view, 196.9 ps in the typical and 291.8 ps in the slow
view, at the same entry of each table. The first form of the check asked a
strict rise of every table, and failed in CI on the placed views, where the
bank's clock tree paths are zero at every corner and its feedthroughs
``fwd_in`` to ``fwd_out`` are bare wires (812 of 2,196 tables equal at all
corners); those tables are now counted apart, and three views that are
equal everywhere are an error.

10 Hold ECO at the top
======================

The top's global routing ends over capacity at the crossbar mouths
(section 2), so it was an open question whether an edit there still
routes. ``make eco-hold-tue_top`` (commit ffd117b) repairs hold on the
finished top to a margin and routes the change incrementally into
``build/tue_top/eco``, leaving the signed-off results as they are. It ran
on a rebuild of P22's top from the same files, whose database and netlist
are byte-identical to P22's, at margins of 15 ps (P24) and 25 ps (P25):

.. code-block:: text

   eco before: corner fast worst setup 304.83 ps, worst hold 9.35 ps
   P24  eco edit: 363 cells added, 0 cells moved, 719 nets to route again
   P24  eco route: 0 violations left, 0 nets without wires, detailed routing took 1 s
   P24  eco after: corner fast worst setup 304.84 ps, worst hold 17.86 ps
   P25  eco edit: 2430 cells added, 0 cells moved, 4720 nets to route again
   P25  eco route: 0 violations left, 0 nets without wires, detailed routing took 1 s
   P25  eco after: corner slow worst setup 133.39 ps, worst hold 68.46 ps
   P25  eco after: corner fast worst setup 305.05 ps, worst hold 26.55 ps

Of P25's 2,430 new buffers, 159 stand at the west crossbar's mouth (north of
the normalizer, x = 150 to 190 um), 355 at the east one, 530 elsewhere in
the service channel and 802 in the crossbar columns below the mouths. The
router closed both edits with no violation, and extraction, which stops on
touching metal of two nets, found none. The same edit with the router held
to its first pass (``ECO_ROUTE_END_ITER=0``) left one violation, and the
stage failed on it (FLW 962), as it must. The ECO results were not taken
through the sign-off command, so they show that such an edit routes, not
that it signs off.

11 Repeat at the final commit
=============================

``make signoff THREADS=4 SIGNOFF_JOBS=8`` ran again from an empty
``build/`` in a clean clone of commit 20d1334, which adds the views-order
check to ``make signoff`` and changes no layout input of 8fa1fc4. It ended
with exit code 0 after 3,068 s (layouts P26, sign-off runs S19 to S21).
Every level's final database, netlist and SPEF is byte-identical to P22's,
and the sign-off command's ``record`` check compared every figure with
``runs/signoff.csv`` and passed (22, 22 and 25 items).

==========================  ===============================  ==========
Part                        Stages                           Wall (s)
==========================  ===============================  ==========
``tue_bank`` layout         synthesis to abstract             90
``tue_norm`` layout         synthesis to abstract             98
``tue_top`` layout          synthesis to finish               86
``tue_bank`` sign-off       S19                               583
``tue_norm`` sign-off       S20                               566
``tue_top`` sign-off        S21                               1,233
own checks                  views order, flat timing, clock   412
                            trees, scan shift, four-state
                            simulation, layout checks
==========================  ===============================  ==========

.. code-block:: text

   SIGNOFF PASS tue_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tue_norm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tue_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS views_order_selftest: 3 of 3 cases caught
   flat_timing slow: setup WNS 18.78 ps, TNS 0.00 ps; hold WNS 32.38 ps, TNS 0.00 ps
   flat_timing fast: setup WNS 296.29 ps, TNS 0.00 ps; hold WNS 9.39 ps, TNS 0.00 ps
   final: exit 0 after 3068 s
