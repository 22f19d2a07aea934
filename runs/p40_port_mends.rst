.. ============================================================================
.. p40_port_mends.rst : record of the tops laid out with the port mends
.. ============================================================================

============================================================
P40 and S114 to S122: every top laid out with the port mends
============================================================

Two faults at the top's ports were common to every delivered top. A tap
access waited for a slot that a legal capture stream of pairs with one k[6]
never opened, and BVALID and RVALID stayed high into an ``aresetn`` pulse
until the synchronizer's last stage acted. Both mends are in ``rtl/``, which
now holds release 1.1's function directly. The tops of both grades and of
revision 2 are laid out anew through the whole flow, and ECO 1 and ECO 2
leave the build. P40 is the whole ``make -k signoff THREADS=4
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` run at commit 20ab19e from an
empty build folder, and S114 to S122 are its sign-off runs.

1 The faults and the mends
==========================

**Tap access.** An access issues only in a cycle in which no pair issues
and its bank column is not busy, and the slot rule opened such a cycle only
after a pair of the other k[6]. Pairs of one k[6] (interface specification,
section 3.2: repeated and skipped pairs) keep the column busy in every
cycle, so the access, and every register access behind it, waited until
``cap_valid`` fell. ``tue_capture`` now counts the cycles that a pending
access has waited, and after 8 it holds ``cap_ready`` low until the access
issues. The pairs in flight drain, and the access issues at most 12 cycles
after its request. ``cap_ready`` is then low for at most four cycles in a
row, and one pair is lost to the stream for each such access.

**AXI4-Lite reset.** BVALID and RVALID were gated by the bus reset
synchronizer's last stage, two ``aclk`` edges after ``aresetn`` fell. They
were still high at the edge after one at which ``aresetn`` was low, and a
pulse of one period let the master take a response from before its reset.
Both are now also gated by the synchronizer's first plain stage
(``rst_first``), one edge earlier, while the last stage still clears the
response registers.

The interface specification (sections 3.1, 5.1 and 7.2) and the design
specification (sections 3.2, 7.1 and 7.3) state the rules and the longest
response times (2 ``aclk`` cycles for a register, 9 to 15 for a tap
access, from the last handshake to VALID).

2 Tests before and after
========================

The testbench gains ``+test=column`` (pairs of one k[6] at full rate, tap
reads and writes to that column and register reads in the stream, each
response held to the times of section 5.1) and ``+test=buspulse`` (a read
or write response held waiting through ``aresetn`` pulses of ten periods,
of one period and 64 at random, with the master leaving reset at the
rise). Both were run at commit 20ab19e on a copy whose ``rtl/`` is release
1.1's without the mends, through ``signoff run ... --only design,bench``:

.. code-block:: text

   FAIL  bench        0 of 2 items passed, 74 s
         fail run/test=column: BENCH FAIL edge 608: column: tap read of bin 28 tap 10 not answered within 200 aclk cycles of its last handshake
         fail run/test=buspulse: BENCH FAIL edge 3640: buspulse: 68 VALID edges after a reset edge, 8 stale responses taken
   column: tap read of bin 28 tap 10 answered after 212 aclk cycles (stream held)
   column: ID read answered after 3 aclk cycles

With the mends every tap access of ``column`` is answered after 16 sampled
edges (VALID rises at edge n + 15), register reads after 3, ``cap_ready``
is low for at most 4 cycles in a row, and ``buspulse`` counts no VALID edge
after a reset edge and no stale response in its 68 resets. The update
period with the workload's accesses stays 132.94 cycles and the latency 15
cycles in every bank. Sign-off allows 12 runs, so two pairs of the older
tests share a run (``+then=``).

3 Sources and build
===================

``rtl/``, ``tb/``, ``model/`` and ``designs/tue_top.json`` now hold release
1.1's function, which ECO 1's patches used to make from release 1.0's
frozen sources; the 16 files of ``rtl/`` before the mends equal ECO 1's
list of release 1.1. The 1,125 MHz grade's difference (STATUS with the
whole update count, its ID, and the bench's and model's counterparts) is
``designs/grade_1125/rtl.patch`` and ``test.patch``, rebased on the tree by
``designs/grade_1125/rebase.sh``, which also writes the hash list of the
patched ``rtl/``. ``make grade-source`` and ``make r2-source`` make the
grade's copy in the folder of each top.

Every top is laid out through the whole flow: ``tue_top`` from ``rtl/``,
``tue_top_1125`` and ``tue_top_1125_r2`` from the grade's copy, the grade's
top with the spare stage after fill like its partitions. ECO 1, the grade's
timing ECO and ECO 2 no longer make a delivered top, and their targets left
the Makefile: their scripts (``flow/eco``), patches (``eco/``) and sign-off
configurations stay in the tree and run at commit 28f9869. The lists of
released views now hold the partitions alone (``release_files.py
--folder``), and ``make signoff`` signs off nine configurations.

4 What was run
==============

P40 is ``make -k signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
at commit 9e9b32d from an empty build folder, in a clone of the repository.
``.ci/run`` passed at the same commit in 716 s with an empty ``HOME``.
Three earlier attempts of the same command were stopped at the first
failure, and the cause of each went into the flow before the next:

=========  =======================================================  ==================================
Commit     Failure                                                  Fix
=========  =======================================================  ==================================
20ab19e    ``tue_top`` ``slack``: ``u_bank3/scan_out[3]`` to the    BUFx6f on the scan wires of every
           port ``scan_out[15]`` -11.4 ps in func at SS, a chain    grade's top, not revision 2's
           of BUFx2 that the flow's timing does not see             alone (623981c)
623981c    flat timing of ``tue_top_1125`` at SS: ``scan_in[9]``    BUFx12f on the 1,125 MHz grade's
           to bank 2's first scan flop -35.9 ps through 19 BUFx6f   scan wires (178a590)
178a590    ``tue_top_1125`` ``electrical``: slew 345.6 ps at a      slew repaired with a 20% margin
           hold buffer on ``u_bank1/ret_out[194]`` (limit 320 ps)   in that grade's top (9e9b32d)
=========  =======================================================  ==================================

The second and third were found on the working build folder before the
clean run reached them. A spacing rule of twice the minimum on the top's
clock nets was also tried there on ``tue_top`` and ``tue_top_1125``, to
bring the clock arrival at the top's registers back to the shipped tops'
(section 6): the ``clk`` mean late arrival at SS moved from 363.0 to
362.8 ps, so the rule was not kept.

Before the clean run, the overflow check stopped without a figure on
revision 2's top: the scan-wire hook placed its buffers again on the final
database, whose fill leaves no site (DPL-0036). The check now unsets the
hook's buffer (commit e70a3ef), since the final database already holds it.

5 Results
=========

The sign-off runs, in the order in which ``make signoff`` ran them:

.. code-block:: text

   S114 SIGNOFF PASS tue_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   S115 SIGNOFF PASS tue_norm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   S116 SIGNOFF PASS tue_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   S117 SIGNOFF PASS tue_bank_1125: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   S118 SIGNOFF PASS tue_norm_1125: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   S119 SIGNOFF PASS tue_top_1125: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   S120 SIGNOFF PASS tue_bank_1125_r2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   S121 SIGNOFF PASS tue_norm_1125_r2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   S122 SIGNOFF PASS tue_top_1125_r2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The table below gives the figures of each top against its grade's limits.
Slacks are sign-off's, in ps; the IR drop rests on the register file's
typical-only view and is an estimate.

==========================  ============  ============  ===============
Figure                      tue_top       tue_top_1125  tue_top_1125_r2
==========================  ============  ============  ===============
setup slack, SS             +77.8         +81.3         +114.3
hold slack, FF              +8.0          +7.7          +16.2
flat setup, SS              +18.8         +19.2         +18.8
flat hold, FF               +8.2          +8.1          +15.4
static IR drop              1.45%         1.51%         1.51%
cells, all levels           70,981        73,820        73,813
spare cells                 none          204           276
flow overflow after repair  602           699           581
==========================  ============  ============  ===============

The project's own checks of the run, from its log (shortened):

.. code-block:: text

   release_files: all 18 files equal release 1.0 (GDS time stamps aside)
   release_files: all 22 files equal release 1.3 (GDS time stamps aside)
   PASS views_order: tue_bank, tue_norm, tue_bank_1125, tue_norm_1125, tue_bank_1125_r2, tue_norm_1125_r2
   flat_timing slow: setup WNS 18.78 ps ... hold WNS 8.15 ps at fast     (tue_top)
   flat_timing slow: setup WNS 19.16 ps ... hold WNS 8.08 ps at fast     (tue_top_1125)
   flat_timing slow: setup WNS 18.84 ps ... hold WNS 15.36 ps at fast    (tue_top_1125_r2)
   clock_tree tue_top clk: top registers at SS -28.1 ps late and -23.8 ps early against clock_tue_top_1125.log, limit 10 ps, exceeded
   clock_tree tue_top aclk: top registers at SS +21.3 ps late and +17.7 ps early against clock_tue_top_1125.log, limit 10 ps, exceeded
   ERROR clock-tree: failed at tue_top_1125_r2@SS tue_top_1125_r2@FF
   clock-tree-selftest: five bad references found, the top's two made from its own log
   gds_partitions: every partition passed (three tops), gds-partitions-selftest: the released partitions were found
   scan shift of the nine levels and its cut-chain self-tests passed
   PASS four-state: all 12 runs of each of the three design files
   grade-source-selftest: three bad patches and a patch of a bank source refused
   frozen-views-selftest: the wrong hash was found
   crosstalk-selftest: parasitics without coupling were refused

6 Probes outside the build
==========================

**Pins and outline.** ECO 1's and ECO 2's tops were built at commit
28f9869 in a build folder of their own (``make finish-tue_top_eco1
finish-tue_top_1125_eco2 THREADS=4``). The PINS section and the DIEAREA
line of the new released top's final DEF equal those of both shipped tops
byte for byte, so the chip's floorplan takes the new tops unchanged. The
grade's top and revision 2's are held to the new released top by
sign-off's ``frozen`` check.

**Clock arrival at the top's registers.** The clock-tree check of commit
28f9869, run on that build, gives the shipped tops' mean arrival at their
own registers. The new tops place them later, as the table below gives
(late / early, ps).

======================  ==============  ==============  ==============  ==============
Top                     clk at SS       clk at FF       aclk at SS      aclk at FF
======================  ==============  ==============  ==============  ==============
ECO 1 (28f9869)         320.3 / 276.1   168.9 / 146.5   240.5 / 201.8   135.3 / 114.0
tue_top (P40)           363.0 / 310.8   201.8 / 173.1   261.5 / 226.8   143.8 / 124.6
ECO 2 (28f9869)         320.4 / 276.2   168.9 / 146.5   240.5 / 201.8   135.3 / 114.0
tue_top_1125 (P40)      355.2 / 306.4   196.5 / 170.4   208.8 / 180.8   115.7 / 100.6
tue_top_1125_r2 (P40)   327.1 / 282.6   173.1 / 150.4   230.1 / 198.5   122.0 / 105.7
======================  ==============  ==============  ==============  ==============

The chip's tree, and any chip budget that counts from the shipped tops'
arrival, must be timed again with the new views. A spacing rule on the
top's clock nets did not move the mean (section 4).

7 Not run, and open
===================

- The release runs with the lock (``signoff run ... --release``) were not
  run, no new list of released views was written for the new tops, and no
  release is declared on P40. ``make handoff`` was not run on P40.
- Two items of revision 2 stay in ``signoff/pending``: its top's mean
  clock arrival against ``tue_top_1125`` (``clk`` -28.1 / -23.8 ps late /
  early at SS, -23.4 / -20.0 ps at FF; ``aclk`` +21.3 / +17.7 ps at SS,
  limit 10 ps), and the fresh global route of its top, over capacity though
  within release 1.3's 1,319 edges. The clock-tree check fails on the
  first, so ``make -k signoff`` ended with an error there.
- The new tops' clock arrival differs from the shipped tops' (section 6).
  No check holds the released grade's or the grade's top to the shipped
  tops, whose build is no longer part of the project.
- On the tops' configurations the surviving mutants are the bank's two
  listed ones (``commit_mask`` and ``~sweeping``). The wait counter's drawn
  mutant (bit 1 of its increment stuck at 1) is caught by ``column``; it
  had survived a trial run whose bench lacked the new tests.
- Weaknesses of the new tests: with seed 1 the first pair with k = 0 comes
  after the first read of bin 28, so that read judges the ordering rule only
  trivially; the second column (k from 64 to 127) starts no update; a
  settings write across two pairs with k = 0 is avoided, not checked; the
  random resets always rise 0.05 to 0.55 ns after an edge; no capture stream
  runs during ``buspulse``; each test runs with one seed.

- The crosstalk bound of the three tops and flat, its judge of revision 2,
  the clock rule, revision 2's overflow check, ``spare-map-r2`` and the
  floorplan, placement and SLVT checks on the final databases had not
  finished when this record was written. On the working build folder, whose
  tops were built with the same settings, the clock rule
  passed (228 of 228 clock nets of revision 2's top), revision 2's overflow
  gave 714 edges, and the floorplan, placement and SLVT checks of the three
  tops passed. The ``make -k signoff`` run skips the final layout checks of
  every level because ``clock-tree`` failed before them.
