.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

==========================
Openbill-TUE design review
==========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second reading of the plan added cases S1 to S4,
the plan of release 1.1 added cases E1 to E4 (section 4), the plan of
release 1.1.1 added cases E5 to E10 (section 5), the plan of release 1.2
added cases E11 to E15 (section 6), the plan of release 1.3 added cases
E16 to E20 (section 7), the two plans of release 1.4 added cases E21 to
E29 (section 8), and the plan of release 2.0 added cases E30 to E33
(section 9).
Each row gives the failing case, its severity, the fix now in the
specification, and the testbench run or flow check that covers it. Run names
are the plusargs of the top-level testbench (``+test=NAME``).

1 Ordinary operation
====================

The table below lists the cases found in ordinary operation.

====  ==========================================  ========  ===========================================  ======================
ID    Failing case                                Severity  Fix                                          Covered by
====  ==========================================  ========  ===========================================  ======================
R1    Lane 0 at full rate, tap access to bank 1,  serious   The slot is opened where the missing pair    ``access``
      ``cap_ready`` dropped where the missing               belongs to the target bank, and the access
      pair belonged to bank 0. Bank 1 loads the             issues only in a cycle in which its bank is
      access over a bin in flight.                          free. A tap write is written at the
                                                            write-back stage.
R2    m written at pair 40 splits an update, or   minor     m, mu and the enable are sampled with the    ``leak``
      the two crossbar halves see the change in             pair whose k is 0 and travel with each
      different cycles.                                     pair.
R3    A 64-bit normalizer row cannot hold power   minor     A row holds the two powers, 32 bits each;    ``saturation``
      and step of two bins.                                 the step is computed after the read.
R4    Posted tap writes take about 22 slots per   minor     A write is answered after the bank's         ``workload``
      update against 8 spare cycles.                        write-back and a read when its data
                                                            returns, one access outstanding.
====  ==========================================  ========  ===========================================  ======================

2 Limits, errors and mode changes
=================================

The table below lists the cases found at limits, errors and mode changes.

====  ==========================================  ========  ===========================================  ======================
ID    Failing case                                Severity  Fix                                          Covered by
====  ==========================================  ========  ===========================================  ======================
R5    A pair repeated or skipped sends two bins   serious   The issue stage sends a pair only when both  ``hazards``
      to one bank in consecutive cycles.                    its banks are free. The pair waits in the
                                                            capture stage, and the bank forwards every
                                                            row in flight.
R6    ``rst_n`` falls 0.3 ns after an edge, and   serious   ``cap_ready`` is gated at the port by the    ``resets``,
      a pair is counted by the source but                   registered reset that the logic uses. The    ``aresets``
      cleared by the reset. The same for the                bridge's readys fall with its own reset,
      AXI4-Lite readys.                                     and at the next ``aclk`` edge after a core
                                                            reset, whose accesses it answers SLVERR.
R7    A core reset alone hangs an outstanding     serious   The bridge answers its outstanding access    ``resets``
      AXI4-Lite access.                                     with SLVERR and keeps its readys low until
                                                            the sweep ends.
R8    An AXI4-Lite reset alone gives the next     serious   The core drops the response of an access     ``aresets``
      access the old response.                              issued before the bridge's reset. The
                                                            bridge keeps its readys low until that
                                                            access has left the core.
R9    A tap saturated at 32767 rounds to -2048,   serious   Saturation after every rounding: taps to     ``saturation``
      the scaled error wraps at +127.5, and                 -2048..2047, scaled error to -127..127.
      -128 x -128 overflows 16 bits.
S1    The asynchronously asserted reset reaches   serious   Assertion is synchronized too: two plain     ``resets``,
      the bridge and the port gates mid-cycle,              flops follow the synchronizer, and all       ``aresets``
      so the master counts an address that the              logic and port gates use the last one.
      bridge ignores, and the bus hangs.
S2    A masked tap write forwarded as a whole     serious   Every entry in flight keeps its tap mask,    ``hazards``
      row gives the row's other seven taps                  and the newest source is chosen tap by tap.
      invalid data.
S3    A register access held for a cycle in the   serious   No access is held in the bank. The issue     ``access``
      bank collides with the next bin, which                stage issues an access only into a free
      cannot be stalled.                                    cycle of its bank.
S4    mu is sampled in the crossbar, after the    serious   mu, m and the enable are sampled at the      ``leak``
      normalizer has already scaled the first               issue stage with the pair whose k is 0, and
      pairs of the next update with the old one.            mu travels through the normalizer.
====  ==========================================  ========  ===========================================  ======================

3 Budgets
=========

The table below lists the cases found in the budgets.

====  ==========================================  ========  ===========================================  ======================
ID    Failing case                                Severity  Fix                                          Covered by
====  ==========================================  ========  ===========================================  ======================
R10   14 um crossbar halves exceed the 12 um      serious   Each half is at most 12 um wide, and the     floorplan check
      limit on channels between partitions.                 bank's return pins take the north part of
                                                            its inner edge.
R11   The regions give neither 53% in the         serious   The regions are derived from 53% in a        utilization check,
      partitions nor 5:1.                                   460 x 92 um strip, then again from the       die-area goals
                                                            first placement: bank 78.5 x 78 um,
                                                            normalizer 80 x 65.2 um, strip 440 x 86 um
                                                            (5.12:1). RTL freeze confirmed them (P11).
R12   787 tap pins do not fit a 72 um middle on   minor     The middle column is 80 um wide and the      floorplan check
      one layer at two tracks apart.                        pins use M5 and M7.
====  ==========================================  ========  ===========================================  ======================

4 Release 1.1
=============

The plan of release 1.1, the leak interval carried into the signed-off top
as an ECO, was read against the interface specification, the capture and
register RTL, the scan notes and the sign-off command's logic checks. The
table below lists the cases found. Run names of the form P and S are the
layout and sign-off runs of ``runs/index.rst``.

====  ==========================================  ========  ===========================================  ======================
ID    Failing case                                Severity  Fix                                          Covered by
====  ==========================================  ========  ===========================================  ======================
E1    Every 1.0 run was taken to stay as it       serious   The specification says that the read-back    ``registers``,
      was, but the register run writes all ones             of LEAK changes, and the model takes the     ``interval``, ``leak``
      to LEAK and reads 0x3F back now, and a                LEAK mask, the 7-bit count and the leak
      partial write keeps a 128-update                      rule by INTERVAL.
      interval.
E2    Replacing only the changed registers'       serious   The ECO replaces the cone of every compare   ``eco-equiv``, and the
      cones leaves the leak bit into                        point that differs between the two           gate-level bench on
      ``u_norm`` input ``in_tag`` on the 1.0                syntheses, partition input pins and output   the final netlist in
      rule.                                                 ports included (``u_norm/in_tag[3]``).       S24
E3    New flops change chain lengths and can      serious   The ECO writes the chain table from the      ``scan-shift`` on the
      flip a chain's inversion, while the shift             patched database, and the shift test and     ECO netlist, the
      test read the placed netlist.                         its cut-chain self-test read that            hand-off's chain table
                                                            database. Chain 20 now holds 1,452 flops
                                                            and no longer inverts.
E4    Once ``rtl/`` holds 1.1, the base must      serious   The base is built by release 1.0's own       ``base-tue_top``,
      still come from 1.0's sources and the                 Makefile from the release commit, and the    sign-off S24 with
      top's configuration must compare against              build stops if it cannot be read. The        ``frozen``
      the new RTL.                                          top's configuration takes the new RTL and
                                                            synthesis and freezes ports, pins, pin
                                                            order, outline and placement against the
                                                            base, with the removed cells listed from a
                                                            netlist comparison. Release 1.1.1
                                                            replaces this fix (E5).
====  ==========================================  ========  ===========================================  ======================

5 Release 1.1.1
===============

Release 1.1.1 keeps release 1.0's top frozen in the checkout and carries the
leak interval as ECO 1, a patch applied to a copy, with a sign-off
configuration of its own. Its plan was read against the requirements for
ECOs, and then against the Makefile, the ECO and hand-off scripts and the
sign-off command's manual. The table below lists the cases found.

====  ==========================================  ========  ===========================================  ======================
ID    Failing case                                Severity  Fix                                          Covered by
====  ==========================================  ========  ===========================================  ======================
E5    With 1.1 in ``rtl/`` the frozen top can     serious   ``rtl/``, ``tb/``, ``model/`` and the top's  P29 and S30, S31 with
      only be rebuilt from git history (a                   design file and configuration hold 1.0.      ``frozen``; P29's ECO
      source export without history fails),                 ECO 1's RTL and test changes are patches     views equal P28's; the
      and no configuration signs off the                    in ``eco/eco1`` applied to a copy, and       frozen top built from
      frozen top.                                           ``tue_top_eco1`` has the same locked         a source export
                                                            limits, ``[frozen]`` and its own goals.
E6    A patch of ``tue_regs`` and                 serious   The RTL patch is every ``rtl/`` change from  ``eco1-source`` hash
      ``tue_capture`` alone leaves the new                  1.0 to 1.1, ``tue_top.sv`` included, and     check and its
      input unconnected, and ``equiv`` still                the patched copy must hash to release        self-test, ``interval``
      passes against the wrong synthesis.                   1.1's ``rtl/``.                              on ``tue_top_eco1``
E7    A clean checkout has no patched copy,       serious   ``eco1-source`` makes the copy afresh with   CI on a clean
      the four-state run stays on 1.0, and a                no offset or fuzz, and the ECO's synthesis,  checkout,
      stale copy or a fuzzy patch can slip                  bench, mutants, gate-level runs and          ``eco1-source-selftest``
      through.                                              four-state run depend on it.
E8    ``record`` fails for ``tue_top_eco1``,      serious   The ``tue_top`` rows return to release       release runs S32 to
      while the ``tue_top`` rows hold 1.1's                 1.0's figures and the ``tue_top_eco1`` rows  S35
      figures for a configuration that judges               come from the recorded run S31.
      1.0.
E9    The ECO, scan and hand-off steps take the   serious   The module, constraints and hand-off names   ``make handoff`` against
      level name as module, constraints and                 stay ``tue_top``, every ECO result lives     S31, ``scan-shift``
      folder name, so they either find no                   under ``build/tue_top_eco1``, and each step  with chain 20 at 1,452
      module or read the frozen top's                       takes both names.                            flops, SPEF equal to
      extraction, Liberty and chains.                                                                    P28's
E10   Goals bounded by the comparison's lists     serious   Fixed bounds with reasons: moved and         goals of S31
      fail on release 1.1's own figures (67                 resized 0, removed 18, added 67, rerouted
      cells added, 367 nets rerouted).                      367.
====  ==========================================  ========  ===========================================  ======================

6 Release 1.2
=============

Release 1.2 adds the 1,125 MHz grade (``clk`` at 888 ps) beside the released
one, with release 1.1's function, pins, outline and latency. Its plan was
read against the Makefile, the flow settings, the layout checks, the
testbench and model, the run records and the sign-off command's manual. The
table below lists the cases found.

====  ==========================================  ========  ===========================================  ======================
ID    Failing case                                Severity  Fix                                          Covered by
====  ==========================================  ========  ===========================================  ======================
E11   The grade's top reads the released          serious   ``flow/grades.mk`` gives each folder its     ``gds-partitions`` and
      partitions: the flow, stamps, flat timing             module and grade and each grade its          its self-test, flat
      and checks take ``build/tue_bank`` or                 partition folders. The top's macros name     timing of
      strip a suffix, and with equal pins and               the grade's views and reports, and a check   ``tue_top_1125`` (P32)
      outline no check sees the swap.                       holds the partition cells in each top's GDS
                                                            to its grade's partition GDS.
E12   An added pipeline stage fails the locked    serious   No stage is added. The grade's partitions    bench and gatesim of
      testbench at 16 cycles and breaks the                 close at 888 ps from ``rtl/`` by synthesis   S40 to S46
      drop-in.                                              and layout alone, so no retiming patch is
                                                            needed.
E13   The SLVT share is measured at placement,    serious   ``check-vt-final`` measures every level's    ``check-vt-final`` of
      before the repairs that close the grade.              final database in ``make signoff``. The      P32
                                                            normalizer's repairs took it to 28.0%, and
                                                            a leakage-recovery pass after global
                                                            routing now leaves 26.8%.
E14   Laying the top out again risks a route      serious   ``tue_top_1125`` is a timing ECO on ECO 1's  ``frozen`` and goals
      that failed under small changes.                      routed top: sizing and hold repair, every    of S46, ``clock-tree``
                                                            placed cell locked, incremental routing.     of P32
                                                            Each grade partition keeps its insertion
                                                            delay within 10 ps of the released one.
E15   The new names have no record rows, and ECO  minor     Rows come from the recorded run before the   release runs S47 to
      1's views have no hash list.                          release runs. A committed SHA-256 list       S53, ``frozen-eco1``
                                                            holds ECO 1's views to P28's, checked by     of P32
                                                            ``frozen-eco1`` in ``make signoff``.
====  ==========================================  ========  ===========================================  ======================

7 Release 1.3
=============

Release 1.3 gives every level of the 1,125 MHz grade spare cells and makes
one function change, ECO 2 (the whole update count in STATUS and a new ID),
in the metal layers of the grade's top alone. Its plan was read against the
Makefile, the flow and ECO scripts, the scan and layout checks, the
testbench and model, the run records and the sign-off command's manual. The
table below lists the cases found.

====  ==========================================  ========  ===========================================  ======================
ID    Failing case                                Severity  Fix                                          Covered by
====  ==========================================  ========  ===========================================  ======================
E16   Laying the grade's partitions out again     serious   Release 1.2's flow builds the grade          ``clock-tree``,
      for the spares uses up three thin margins:            unchanged, and a spare stage adds the        ``check-vt-final`` and
      the bank's insertion delay (0.7 ps to                 clusters to each routed database with every  ``check-placed`` of
      spare), the normalizer's SLVT share (1.2              cell locked, in the fill's gaps. A spare     P33 and P36;
      points) and its utilization (0.7 points).             flop joins a leaf clock net only where the   ``record`` of S75 to
                                                            first and last clock arrivals stay within    S78, compared in the
                                                            0.1 ps. The recorded run renews all three    release runs S83 to
                                                            base configurations' rows.                   S86
E17   ECO 2's test patch would leave the model    serious   The test patch changes the model with the    bench and gatesim of
      at release 1.1 (STATUS 0x0000_00F0, a                 RTL (reset value, seven-bit count at         ``tue_top_1125_eco2``
      four-bit count, ID 0x5455_4501), so every             [10:4], ID 0x5455_4502), was written from    in S56, S78 and S86
      register run would fail.                              the interface specification apart from the
                                                            RTL patch, and reads across both wraps of
                                                            the count.
E18   Spare flops fail both scan coverage         serious   Both rules exempt a scan flop only when it   chain and floorplan
      rules, and a new kind of line in the chain            is named as a spare, its D, SI and SE are    self-tests (a spare
      table stops its readers.                              on a tie net and its QN is open, and name    with SE on
                                                            each one. The table lists spares as          ``scan_en`` fails),
                                                            comment lines, which its readers skip.       scan shift of P33 and
                                                                                                         P36
E19   The register block alone cannot carry ECO   minor     The RTL patch widens ``update`` through      ``equiv`` of S78 and
      2: only four bits of the count leave                  ``tue_capture``, ``tue_top`` and             S86, ``eco2-equiv``
      ``tue_capture``.                                      ``tue_regs``, and the patched copy's hash    of P33 and P36
                                                            list is committed.
E20   Spare names and ``dont_touch`` block the    minor     Names carry an index for each kind           ECO 2's patch stage
      patch: two cells of one kind share a name,            (``spare_3_inv1``), the flop's QN stays      and ``frozen`` of S78
      SDFHx1 has only QN, and the router refuses            open, and the ECO script clears              and S86
      to move a pin of a ``dont_touch`` cell.               ``dont_touch`` on each spare it takes.
====  ==========================================  ========  ===========================================  ======================

8 Release 1.4
=============

Release 1.4 reports a static crosstalk bound of both grades' shipped levels
and runs the checks that release 1.3 left to be run by hand. It changes no
layout. A first plan, a low-power derivative of the 1,125 MHz grade, was
read against the RTL, the flow, the clock-tree check and the sign-off
command's manual, and was withdrawn on E21 and E22. E23 and E24 hold for the
grade as released. The plan of the bound was read against the Makefile, the
flat-timing and clock-tree scripts, the floorplan check, the run records and
the sign-off command's manual, with a three-register example timed in the
static timing tool. The table below lists the cases found. Runs P37 and
S87 to S102 are recorded in ``runs/s87_release_1_4.rst``.

====  ==========================================  ========  ===========================================  ======================
ID    Failing case                                Severity  Fix                                          Covered by
====  ==========================================  ========  ===========================================  ======================
E21   Clock gating has almost nothing to gate:    serious   The derivative was withdrawn.                none needed
      every datapath register loads on every
      cycle, and the banks are busy in 128 of
      132.94 cycles.
E22   The register files draw far more than the   serious   The derivative was withdrawn. The            integration notes,
      derivative assumed: about 5.85 mW of                  integration notes say how each register      section 5 (S87)
      Liberty clock power and 3 mW from the                 file's power is counted.
      limits each, 35 of a bank's 46.2 mW.
E23   The insertion-delay check compares first    serious   The clock-tree check also holds the mean     ``clock-tree`` and
      and last sinks at SS only, while the top's            clock arrival at each grade partition's      ``clock-tree-selftest``
      budgets count from the mean arrival at the            port registers, late and early, within 10    of P37
      port registers, so a tree that moves that             ps of the released partition's at SS and
      mean by 9 ps at FF passes.                            at FF.
E24   Nothing holds release 1.3's grade as        serious   ``flow/eco/release_1_3.sha256`` lists P36's  ``frozen-grade`` of
      built, so a drift of the spare stage or               38 views of the grade, checked by ``make     P37
      fill would pass while ECO 2 no longer                 signoff`` before any shared stage changes.
      matches the shipped base.
E25   A reference held within 2 ps of sign-off    serious   The bound reads sign-off's own parasitics,   reference lines of the
      fails, because the flow's extraction reads            and the reference's difference from          bound report of P37
      about 5 ps apart on the partitions, and               sign-off or from flat timing is reported,
      flat timing has no sign-off slack.                    not judged.
E26   The coupling factor silently acts as 1      serious   Every read keeps coupling, and the factor    factor test in the
      unless the reader keeps coupling, so a                test shows equal steps from 0 to 1 and 1 to  bound report of P37,
      test at 0, 1 and 2 passes on 1, 5 and 5.              2 on a coupled net of every file read.       ``crosstalk-selftest``
E27   Common-path credit returns the clock        serious   The setup bound holds the credit at its      split table of the
      trunk's crosstalk on setup, although the              factor-1 value, hold keeps it, and the       bound's run record
      two edges are a cycle apart.                          split has a fourth term for the credit.      (P37)
E28   Port paths count the block's own tree       serious   Port paths count from the reference          reference-register
      twice: the reference register moves                   register's factor-1 arrival, and its         lines of the bound
      early under the bound.                                change is reported apart from the classes.   report of P37
E29   A utilization band on final databases       serious   The band stays on the placed database, and   floorplan check on
      fails the released grade, because the                 on a final database the spare area,          the grade's final
      tree and repairs add area after                       measured by instance name, is added to the   databases in P37, and
      placement.                                            placed figure; the fill-free figure is       its self-test
                                                            printed unjudged.
====  ==========================================  ========  ===========================================  ======================

9 Release 2.0
=============

Release 2.0 lays out revision 2 of the 1,125 MHz grade anew, with ECO 2's
function synthesized, a spacing rule on every clock net and hold repaired
under the crosstalk bound. Its plan was read against the flow, the
constraints, the spare stage, the clock-tree check, the Makefile and the run
records of releases 1.0 and 1.4. The table below lists the cases found. Run
P39 and sign-off runs S111 to S113 are recorded in
``runs/p39_revision_2.rst``.

====  ==========================================  ========  ===========================================  ======================
ID    Failing case                                Severity  Fix                                          Covered by
====  ==========================================  ========  ===========================================  ======================
E30   The boundary hold margin was taken from     serious   Each partition's margin comes from its FF    hold-cell count of the
      the setup corner: "up to 21 ps" is the                rows under the bound, measured again on the  top's hold stage and
      bank's setup row at SS, while the hold                revision's partitions (S111, S112): paths    the bound's flat hold
      rows at FF give +7.97 / -7.29 ps in the               into a bank take 7.4 ps and out of it 6.7    rows (P39)
      bank. About 25 ps buffers whole buses                 ps, into the normalizer 3.7 ps and out of
      (2,430 buffers in P25; 2,611 failed                   it 3.4 ps. The hold cells are counted at
      global routing in P17).                               the stage's global route, before detailed
                                                            routing.
E31   The named congestion lever changes a        serious   Changes stay inside the top's own regions,   ``overflow-
      frozen outline: the normalizer is at                  the fresh global route is held at or below   tue_top_1125_r2`` and
      55.6% against the floorplan check's 56%,              1,319 edges, and zero overflow is the goal   ``overflow-selftest``
      and moving it 2 um south failed global                under the three-attempt rule. Three          (P39); pending row
      routing in P23.                                       attempts missed it (pending list).
E32   The revision has no key of its own in       serious   Each grade entry in ``flow/grades.mk``       ``frozen-grade`` on a
      files that release 1.3's grade also reads:            carries its budget set and spare settings,   rebuild with the
      the partition SDCs choose budgets by                  passed beside ``CLK_PERIOD``, with release   revision's scripts, and
      period (888 ps), and the ungated-leaf rule            1.3's values as the default.                 the revision's budget
      would move the bank's cluster 3 flop of                                                            set in S111 to S113
      release 1.3's grade.
E33   No check measures the top's mean clock      serious   The clock-tree check logs the mean at the    ``clock-tree`` and
      arrival: a top is held only at its first              top's own registers for ``clk`` and          ``clock-tree-selftest``
      and last sink, so a rule that moves the               ``aclk`` at SS and FF, and holds the         (P39); pending row
      mean by about 11 ps would pass.                       revision's top to release 1.3's shipped
                                                            top within 10 ps. The revision misses it on
                                                            ``clk`` at SS and FF and on ``aclk`` at SS
                                                            (pending list).
====  ==========================================  ========  ===========================================  ======================

