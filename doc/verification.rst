.. ============================================================================
.. verification.rst : testbench, reference model and test plan
.. ============================================================================

==============================
Openbill-TUE verification plan
==============================

1 Testbench
===========

The top-level testbench ``tue_tb`` drives one instance of ``tue_top``
(``dut``) through its ports alone. It is written from the Openbill-TUE
interface specification and sections 4 to 7 of the Openbill-TUE design
specification, and it never refers to a signal inside the design. Each run is
selected by ``+test=NAME`` and prints ``BENCH PASS`` as its last line, or
``BENCH FAIL`` with one line for each mismatch, followed by ``$error``.

``clk`` is driven with the period given by ``+period_ns`` (0.941 ns when it
is absent) and ``aclk`` with twice that period, both from one process, so
every ``aclk`` rising edge is a ``clk`` rising edge. Capture inputs change on
the ``clk`` edge. AXI4-Lite inputs change an eighth of a ``clk`` period after
the ``aclk`` edge. Idle capture lanes carry random data, to show that data
with ``cap_valid`` low is ignored.

The testbench contains four parts:

- a capture source, which holds each pair until it is accepted and holds back
  a pair with k = 0 while a write of CTRL, MU or LEAK is in flight, except
  for the racing writes of the ``leak`` run (section 4),
- an AXI4-Lite master with one access outstanding, whose write data may lead
  or trail the address and whose response ready may be delayed,
- monitors on ``clk`` and ``aclk``, which check the port rules on every edge,
- the reference model in the package ``tue_model_pkg``, used as scoreboard.

Stimulus comes from a 32-bit xorshift generator of the testbench's own,
seeded by ``+seed``. No file is read or written.

2 Reference model
=================

The model is transaction level and bit exact. The normalizer part keeps the
256 smoothed powers, the 7-bit update count and the sampled step size, leak
shift and leak flag. It computes each bin's scaled error at the pair's
acceptance from the register values that the master has seen answered. The tap
part applies the conjugate products, the leakage, both saturations and the
output rounding of the design specification, section 6.2. The register part
holds CTRL, MU and LEAK with byte strobes, and the expected response of every
address. When a settings write may meet the pair with k = 0, the normalizer
part samples the settings both without and with the write, and every pair of
that update carries both sets of scaled errors and both leak flags until the
choice is known.

The update count is 127 after a core reset and steps at every accepted pair
with k = 0. The model leaks the taps in an update whose new count has its low
4 + INTERVAL bits at 0, with INTERVAL and m from LEAK as the master has seen
it answered at that pair (Openbill-TUE interface specification, section 6.1).

The model checks itself at time 0 against the cases below, worked by hand.
A run that disagrees with any of them fails.

==========================================  ======================================  ===================
Case                                        Inputs                                  Expected
==========================================  ======================================  ===================
reciprocal table ends                       idx 0, idx 63                           R = 65,535, 33,026
weak bin after the sweep                    P = 0, mu = 0x2000                      z = 17, S = 8,191
scaled error of a weak bin                  c = 1, -128, 0                          127, -127, 0
strongest bin, largest step                 P = 2^31 - 2^14, mu = 0xFFFF            z = 0, S = 65,534
rounding half up, arithmetic shift          c = 127, -128 at sh = 17                63, -64
mid-range power                             P = 2^30, c = 100, -100                 z = 1, 12, -12
reciprocal index                            P = 100,000, mu = 0x2000                z = 15, idx 49,
                                                                                    R = 37,117, S = 4,639
instantaneous power, smoothing              x = 127 + 127j on all modes, from 0     p = 129,032,
                                                                                    P = 132,128,768
smoothing without input                     P = 1,600, p = 0                        P = 1,500
conjugate product                           e' = 3 - 2j, x = 5 + 7j                 1 - 31j
leakage                                     w = 1000 - 1000j, m = 3                 875 - 875j
tap saturation                              w = 32767 - 32768j, p = 100 - 100j      unchanged
output rounding                             w = 32767, -32768, 24, 23, -8, -9       2047, -2048, 2, 1,
                                                                                    0, -1
leak interval                               count 0 at INTERVAL 0 and 3, 16 at 0    leak, leak, leak,
                                            and 1, 32 at 1 and 2, 64 at 2 and 3,    none, leak, none,
                                            96 at 1 and 2, 127 at 0                 leak, none, leak,
                                                                                    none, none
LEAK read-back                              all ones, then 0 without byte 0         0x0000_003F twice
lane rules                                  lone lane, lane 1 bin[7] = 0,           LANE_ERR, LANE_ERR,
                                            bin[6:0] differ, correct pair           PAIR_ERR, pair
==========================================  ======================================  ===================

3 Checks
========

The checks below are made on every edge on which the interface specification
defines the outputs. Nothing is judged before the power-on reset has acted.

=============================================  =============================================
Check                                          Rule
=============================================  =============================================
``cap_ready`` bits                             always equal, never unknown
``tap_valid`` lanes                            always equal, never unknown
tap output                                     only for an accepted pair, in the order of
                                               acceptance, lane 0 bin k and lane 1 bin k+128
latency                                        15 cycles for a pair that did not wait; a pair
                                               waits one cycle behind a pair of the same k[6]
                                               issued in the cycle before
tap data                                       rounded taps equal to the model, known
core reset                                     no capture transfer and no ``tap_valid`` from
                                               the third ``clk`` edge after ``rst_n`` falls;
                                               ``cap_ready`` low until 132 edges after
                                               ``rst_n`` rises and high by 140
core reset, AXI4-Lite                          AWREADY, WREADY and ARREADY low from two edges
                                               after the reset has acted to the end of the
                                               sweep; an access held when it acts is answered
                                               SLVERR, and a waiting one is taken within 141
                                               edges after ``rst_n`` rises
bridge reset                                   every slave VALID and READY low from the third
                                               ``aclk`` edge after ``aresetn`` falls to the
                                               fourth after it rises; no old response after it
VALID held until READY                         BVALID, BRESP, RVALID, RRESP and RDATA stable
one access at a time                           no address or data taken before the previous
                                               response is taken
write first                                    no read address taken ahead of a complete write
                                               that waited at least as long
responses and read data                        as the register map gives; read data 0 outside
                                               the map; STATUS within its window
=============================================  =============================================

4 Orders left free
==================

A tap access may take effect at any point between its address handshake and
its response (Openbill-TUE interface specification, section 8). For every
bin the scoreboard therefore keeps each tap state that an allowed order can
produce. An update of the bin is counted before an access when its taps left
before the address handshake, and may be counted before it when the pair was
accepted before the response. Each tap output and each read value removes the
states that contradict it, and a mismatch is reported only when none is left.
A write whose access was dropped by a bridge reset may act or not.

STATUS is checked the same way. An error bit must read 1 when a rule-breaking
transfer was accepted at least four edges before the read and after the last
clear had been answered, and may read 1 when such a transfer came before the
read's response. UPDATE may hold any count taken by a pair with k = 0 inside
the read's window.

Writes of CTRL, MU and LEAK are kept away from the pair with k = 0 by the
capture source (section 1), except for racing writes, which are posted one at
a time with no other write until the next pair with k = 0. The scoreboard then
keeps both outcomes of that update. The write must apply when its BVALID was
seen at or before the pair's acceptance edge, and must not apply when its
address was taken after the edge at which the pair issued. Between the two the
order is free. The first tap output of the update that fits only one outcome
fixes the choice for the rest of the update, and a choice against the rule is
reported as a mismatch.

5 Runs
======

The table below lists the runs of the released grade, as the top's design
file (``designs/tue_top.json``) gives them. Sign-off's bench check takes at
most twelve entries, so some runs share one simulation: ``+then`` names a
second run that starts from its own power-on reset after the first
(``registers`` after ``lanes``, ``steps`` after ``saturation``), and the two
seeds of ``random`` run one after the other with a power-on reset between
them. Each simulation ends within 400,000 ``clk`` cycles (1,200,000 for
``access``) or fails on its watchdog.

The 1,125 MHz grade carries its changes as a test patch
(``designs/grade_1125/test.patch``), applied with the grade's RTL patch to
the copy of each of its tops and written from the interface specification
apart from the RTL patch. The run list is the same. The patch changes the
model and the bench as listed below.

- STATUS resets to 0x0000_07F0, the status model keeps the seven-bit count
  and checks UPDATE at [10:4] with bits [31:11] and [3:2] at 0, and ID reads
  0x5455_4502.
- A STATUS read must return the new count once the pair with k = 0 has left
  the capture stage before the read's address is accepted, and the old one
  when the pair is accepted after the read's response (interface
  specification, section 8). The model records the edge on which each such
  pair leaves the capture stage.
- The bench logs the whole count. The ``lanes`` run clears the error bits
  with a write of 0x0000_07F2, so the wider UPDATE is also seen to ignore
  writes, and then steps the count with single pairs with k = 0. With the
  stream stopped, STATUS must read exactly 14, 15, 16, 17 and 126, 127, 0,
  1. The pairs that take the count from 15 to 16 and from 127 to 0 are then
  sent 0 to 15 edges after a STATUS read is posted, and each wrap must be
  seen both before and after.

=================  ===========================================================  ==============================
Run                Coverage                                                     Source
=================  ===========================================================  ==============================
``workload``       34 back-to-back blocks of 128 pairs in bit-reversed order,   design specification 4,
                   back-to-back tap writes with one read in ten, figures        review R4
``resets``         ``rst_n`` alone in mid-traffic at 0.1, 0.35, 0.6 and 0.85    interface specification 7.1,
                   of a period after even and odd ``clk`` edges, with a tap     review R6, R7, S1,
                   write or read outstanding and the other waiting; the         design specification 6.4
                   waiting access taken as soon as the ready rises; a write
                   address whose data comes after the reset; a weak-bin block
                   after each reset; six pulses of 0.6 of a period in
                   mid-traffic (the shortest core reset); eight resets that
                   act while updates of bins 0, 64, 128 and 192 (rows 0 and
                   1, swept first) are up to three cycles from their
                   write-back, with those 64 taps read back as 0; every tap
                   read back as 0
``aresets``        ``aresetn`` alone in mid-traffic at the same four offsets    interface specification 7.2,
                   of an ``aclk`` period with a tap write or read outstanding;  review R8, S1
                   the next access checked for its own response
``buspulse``       a read or a write left with its response waiting while       interface specification 7.2
                   ``aresetn`` pulses low for one ``aclk`` period and for
                   longer ones, falling anywhere in the cycle, with the
                   master leaving reset at the rise and taking any response at
                   once; fails when BVALID or RVALID is high at an edge that
                   follows an edge with ``aresetn`` low, when a response from
                   before the reset is taken, or when the next read does not
                   get its own response
``access``         tap reads and writes of every bank at every position of the  design specification 7.3,
                   block under full traffic (1,024 combinations, all reached)   review R1, S3
``column``         a capture stream with a pair in every cycle, every pair of   interface specification 3.1
                   one k[6] (0, then 1), with tap reads and writes of bins in   and 8, design specification
                   that column and a register read (ID, then STATUS); fails     7.1 and 7.3
                   when an access is not answered within a bound counted from
                   its last handshake, or when a pair changes before its
                   acceptance
``hazards``        weak bins sent as A,B and a free cycle, so that 624 pairs    interface specification 3.2
                   issue three cycles after their own k (fewer fail the run),   and 8, design specification
                   with their taps read back; pairs A,A and A,C and A,B,A and   5.1, review R5, S2
                   A,A,A; reads, writes and write-read pairs from 8 pairs
                   after to 31 pairs ahead of their own bin, including bins
                   0, 127, 128 and 255 at the block boundary
``leak``           50 updates with leak shifts 4, 7, 15 and 0 in the leaking    interface specification 6.1
                   updates, MU, LEAK and CTRL written in mid-update, large      and 8, review R2, S4
                   taps written before each leaking update. Then 128 writes
                   racing the pair with k = 0, with the pair sent from 2
                   cycles before to 13 cycles after the write. They change
                   MU, CTRL, the leak shift (in leaking updates) and INTERVAL
                   from 0 to 1, 0 to 3, 3 to 0, 1 to 2 and 2 to 1, each at a
                   count at which the old and the new value leak differently
                   (16, 48, 80 or 112, and 32 or 96 for 1 to 2 and 2 to 1).
                   A large tap is written in every bank before each LEAK
                   write. Fails unless each write meets all three cases of
                   the ordering table, and unless the taps of every bank
                   tell the leak of each INTERVAL race from the opposite
                   choice
``interval``       551 updates checked for their leak, most of them the pairs   interface specification 6.1,
                   0 and 64 alone (two cycles, every bank on both lanes), on    7.1 and 9, review E1
                   taps written large. INTERVAL 1 from the power-on reset,
                   then 3, 2 and 1 written at pair 40 of full blocks in
                   updates 33 (a leaking one), 258 and 416, with 7 leaking
                   updates. A LEAK write held when a core reset acts (SLVERR,
                   LEAK reads 0), then INTERVAL 0, with 2 written in update
                   20, and 4 leaking updates counted from the reset. Fails
                   unless the leaking updates are those listed by hand,
                   each of INTERVAL 1, 2 and 3 leaks twice or more, and the
                   taps of every update tell its leak from the opposite
                   choice in all four banks (also in the pairs after a
                   mid-update write)
``lanes``          lone lanes, wrong bin[7] on either lane, differing           interface specification 3.2
                   bin[6:0]; STATUS bits, byte strobes and write-1-to-clear,    and 6.1
                   clears that meet new errors; 21 broken pairs with k = 0 of
                   all seven kinds in mid-update, each after a MU change and
                   with leakage on, and UPDATE read after each
``saturation``     taps written to 32767 and -32768, inputs -128-128j on all    design specification 5.3 and
                   modes, scaled errors at +-127, weak bins with mu = 0xFFFF    6.2, review R3, R9
``steps``          every leading-zero count z from 0 to 17 on both lanes: 18    design specification 5.2
                   pairs a round with one bin per z on each lane, inputs        and 5.3
                   whose smoothed power settles at that z, 230 rounds with mu
                   stepped over 0x0010, 0x0100, 0x1000 and 0xFFFF, errors
                   sized from the bin's power so that the scaled error is
                   neither 0 nor saturated; fails when a z of either lane is
                   met fewer than four times with a usable step
``registers``      reset values, ID, byte strobes, read-only bits, addresses    interface specification 5,
                   outside the map, tap writes with partial strobes, LEAK       6 and 9, review E1
                   read back as 0x0000_003F after all ones and after a write
                   without byte 0, write data ahead of and behind its
                   address, slow response ready, write and read waiting
                   together
``random``         seeds 1 and 2: gaps, repeated and skipped pairs, rule        all of the above
                   breaks, random tap and register accesses, setting changes
                   with INTERVAL from 0 to 3
=================  ===========================================================  ==============================

The ``column`` and ``buspulse`` runs were each seen to fail on the RTL
without the two mends at the top's ports, as run P40's record gives. Without
the capture stage's wait count, a tap access waits for as long as the stream
keeps its column busy. Without the gating of BVALID and RVALID by the bus
reset synchronizer's first plain stage, a response from before a pulse of
one period can be taken at the first edge after the rise.

6 Figures
=========

Only ``workload`` prints figures, each on a line of its own, as listed below.

=========================  =====================================================================
Line                       Meaning
=========================  =====================================================================
``FIGURE update_cycles``   mean ``clk`` cycles between the acceptances of successive pairs with
                           k = 0, from the third block to the last
``FIGURE products``        gradient products per bank per cycle, 8 (``PRODUCTS``)
``FIGURE latency_min``     smallest latency over every bin of every bank
``FIGURE latency_max``     largest latency over every bin of every bank
``FIGURE latency_bankN``   latency of bank N; the run fails if its bins differ
=========================  =====================================================================

A latency is counted from the acceptance edge to the edge after which
``tap_valid`` shows the bin. The other runs make pairs wait on purpose and
print no latency.

7 Running
=========

Sign-off's bench check builds the testbench with Verilator. By hand it is
built from the repository root::

    verilator --binary --timing --top-module tue_tb -o tue_tb \
        rtl/tue_pkg.sv rtl/*.sv rtl/macro/fakeregfile_128x64.sv \
        -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
        model/tue_model_pkg.sv tb/tue_tb_pkg.sv tb/tue_tb.sv

and each run is started as
``tue_tb +test=NAME [+then=NAME] [+seed=N] [+seeds=N] +period_ns=0.941``,
where ``+seeds`` repeats ``random`` for that many seeds from ``+seed``. The
1,125 MHz grade runs its patched testbench from the copy of each of its tops
(``build/tue_top_1125/source`` after ``make grade-source``,
``build/tue_top_1125_r2/source`` after ``make r2-source``) with
``+period_ns=0.888``. The library file gives the kit's clock-gate cell. The
commands of the simulator are kept in ``tools/``.

The table below gives where each run and check is made. ``make ci`` is the
CI entry and runs on the RTL and the placed tap bank. ``make signoff`` runs
outside CI and takes every level to GDS first.

============================  ==================  ==========================================================
Target                        Run by              What it runs
============================  ==================  ==========================================================
``grade-source``              every consumer of   the grade's copy made afresh in
                              a top of the        ``build/tue_top_1125/source``, and by ``r2-source`` in
                              1,125 MHz grade     ``build/tue_top_1125_r2/source``: both patches applied
                                                  with no offset or fuzz, the patched ``rtl/`` held to the
                                                  grade's SHA-256 list, design files with the grade's
                                                  clocks, and the copy refused when a patch names a
                                                  partition source. A stale patch, a moved hunk, an RTL
                                                  patch without its ``tue_capture.sv`` part and a patch of a
                                                  bank source must be refused (``grade-source-selftest``,
                                                  ``make ci``)
``bench``                     ``make ci``         every run of section 5 on ``rtl/``, with the lock, design
                                                  and coverage checks of ``tue_top`` (``bench-tue_top``),
                                                  through the sign-off command
``bench-tue_top_1125``        ``make ci``         every run of the grade's bench on the copy of
                                                  ``tue_top_1125``, and by ``bench-tue_top_1125_r2`` on that
                                                  of ``tue_top_1125_r2``, each through the sign-off command
                                                  with the design check
``mutants``                   ``make ci``         the sign-off mutation check of ``tue_top`` over the runs
                                                  of section 5
``design-grade``              ``make ci``         sign-off's lock and design checks of the three
                                                  configurations of the 1,125 MHz grade, and by
                                                  ``design-r2`` of the three of its revision 2, on design
                                                  files written from the released ones with the grade's
                                                  clocks
``sim-four-state``            ``make ci``,        every run of the three top design files (``tue_top``,
                              ``make signoff``    ``tue_top_1125`` and ``tue_top_1125_r2``, each at its
                                                  ``clk`` period) on the RTL in the simulator, with every
                                                  register and memory starting unknown
``ci-layout``                 ``make ci``         the placed tap bank: the layout checks below, the chain
                                                  tracer's self-test, scan shift through its chains with the
                                                  first chain cut in a copy, and its placed netlist proved
                                                  equal to the RTL, with a changed copy that must be found
                                                  unequal
``ci-early``                  ``make ci``         sign-off's early check of every level, on the placed
                                                  partitions and the synthesized top, and ``views-order`` on
                                                  the placed partitions' views
``views-order``               ``make ci``,        each partition's slow, typical and fast timing views, in
                              ``make signoff``    every grade: every delay table through a cell must rise
                                                  from fast to typical to slow (tables equal at every
                                                  corner, wires and ideal clocks, are counted apart), with a
                                                  self-test in which one corner's view stands in for others
``signoff-NAME``              ``make signoff``    the whole sign-off run of each of the nine configurations,
                                                  each grade's partitions before its top. The gate-level
                                                  check repeats every bench run on the synthesized and the
                                                  final netlist, from three random starts and from all ones
``flat-timing``               ``make signoff``    each top (``tue_top``, ``tue_top_1125`` and
                                                  ``tue_top_1125_r2``) with its grade's partition netlists
                                                  and parasitics, at the slow and the fast corner and its
                                                  grade's period
``clock-tree``                ``make signoff``    insertion delay and skew of the clocks of every level at
                                                  the slow corner, each partition of the 1,125 MHz grade
                                                  held within 10 ps of the released one at its first and
                                                  last sink and at its port registers, and the mean arrival
                                                  at each top's own registers at SS and FF, with revision
                                                  2's top held within 10 ps of ``tue_top_1125``. References
                                                  20 ps late must fail, each its own rule alone, the top's
                                                  made from ``tue_top_1125``'s own log of the run
                                                  (``clock-tree-selftest``)
``gds-partitions``            ``make signoff``    the partition cells in each top's GDS against its grade's
                                                  partition GDS, layer by layer, and the grade's top against
                                                  the released partitions, which must fail
                                                  (``gds-partitions-selftest``)
``scan-shift``                ``make signoff``    scan shift through every chain of the nine levels, the
                                                  released grade's as placed and every level with spare
                                                  cells on its final database, with the chain table traced
                                                  from the same database, and a copy with the first chain
                                                  cut, which must fail on that chain alone
``frozen-views``              ``make signoff``    the released partitions' views held to release 1.0's
                                                  SHA-256 list, and by ``frozen-grade`` the 1,125 MHz
                                                  grade's partitions to release 1.3's, after every stage of
                                                  the run, with a wrong hash that must be found
                                                  (``frozen-views-selftest``)
layout checks                 ``make signoff``    floorplan, scan chain, constraint, macro and supply checks
                                                  of every level, the released grade's on the placed
                                                  databases and every level with spare cells on its final
                                                  database (``check-floorplan-NAME``,
                                                  ``check-placed-NAME``), the SLVT share of every final
                                                  database (``check-vt-final-NAME``), with their self-test
``clock-rule``                ``make signoff``    the clock nets of revision 2's final DEFs, traced from the
                                                  clock ports through buffers, inverters and clock gates to
                                                  the register, register file and partition clock pins:
                                                  every one must carry a rule of at least twice the minimum
                                                  spacing on each layer that it uses, with a DEF with the
                                                  rule taken off half the nets and one whose rule is at the
                                                  minimum that must fail (``clock-rule-selftest``)
``crosstalk-judge``           ``make signoff``    the hold rows of the crosstalk bound of revision 2's
                                                  levels and flat top, ``func`` and ``shift``, held to zero,
                                                  with a report of release 1.3's top and one without its
                                                  ``shift`` row that must fail
                                                  (``crosstalk-judge-selftest``)
``overflow-tue_top_1125_r2``  ``make signoff``    a fresh global route of revision 2's final top held to at
                                                  most 1,319 gcell edges over capacity, with a route one
                                                  edge above that must fail (``overflow-selftest``)
``handoff``                   on request          for each grade in a folder of its own (``build/handoff``,
                                                  ``build/handoff_1125`` and ``build/handoff_1125_r2``),
                                                  gathers the views of the partitions and of the grade's top
                                                  from their routed layouts and times every level, mode and
                                                  corner with its hand-off SDC alone against the sign-off
                                                  run of its configuration, within 1 ps;
                                                  ``handoff-selftest`` feeds it bad SDCs
============================  ==================  ==========================================================

8 Not covered
=============

The points below are not checked by this testbench:

- scan shift and capture, with ``scan_en`` and ``scan_mode`` held at 0. The
  scan shift test simulates shift on the layout netlists (section 7), and
  capture is not simulated at all,
- read values of an access still in flight when a core reset acts, because
  the sweep clears every tap,
- INTERVAL writes racing the pair with k = 0 for the seven changes that the
  ``leak`` run leaves out (1 to 0, 0 to 2, 2 to 0, 1 to 3, 3 to 1, 2 to 3 and
  3 to 2), although the changes that it runs move each INTERVAL bit both
  ways,
- a STATUS error bit set and cleared in one cycle is accepted either way,
  because the edge on which a set lands is not visible at the ports,
- in the 1,125 MHz grade's bench only the ``lanes`` run places STATUS reads
  on purpose around a pair with k = 0 at the count's wraps. A probe of the
  runs of release 1.3's bench found none of their STATUS reads inside that
  window.

The mutants in the table below were left by the sign-off mutation check and
cannot change any port of ``tue_top``, so no run can catch them. Some change
a port of their partition, but only in cycles in which the top does not use
it. Each was planted by hand in a copy of the RTL, and every run of release
1.3's list passed with it.

==========================================  ===========================================================
Mutant                                      Reason
==========================================  ===========================================================
``tue_bank`` older-row forward select,      The select can only pick the write-back register of a sweep
``~sweeping`` held at 1                     slot. The reset clears the write masks, so the first sweep
                                            row reaches the commit stage three edges after the release,
                                            and by then the products and every source are zero. The
                                            forwarded value is therefore the zero that the sweep writes.
``tue_bank`` SRAM write enable held at 1    The write mask stays 0, so the macro keeps the row.
while the mask is 0
``tue_norm`` last tag stage ``tag[5]``      The stage keeps its tag through the reset and passes it to
without its reset                           ``out_tag`` on the first edge after the partition reset
                                            falls. The tag reaches the banks during their sweep, in
                                            which they take no operation.
``tue_norm`` first tag stage ``tag[1]``     The value leaves ``out_tag`` five edges after the reset
reset to 0x40 (m = 4) instead of 0          falls, with its slot bit at 0 and no pair, so no bank loads
                                            it, and the banks are still sweeping.
``tue_norm`` power SRAM read enable held    The extra reads fall in cycles without a pair, and nothing
at 1                                        computed from them is written back or leaves with
                                            ``out_valid`` high. A bank loads the scaled error of such a
                                            cycle only with a tap access, which does not use it.
``tue_norm`` ``valid[4]`` shifting during   The partition reset lasts at least two edges, and
the reset                                   ``valid[3]`` is cleared on the first, so ``valid[4]`` is 0
                                            again from the second. In the one cycle between,
                                            ``valid[5]`` is held at 0 and the SRAM writes the sweep's
                                            first row either way.
``tue_norm`` ``out_valid`` reset to 1       ``out_valid`` is then high during the partition reset. The
                                            crossbar sees it in the two cycles after the top's own
                                            reset falls, one edge earlier, and the operations that it
                                            forwards reach the banks during their sweep.
``tue_norm`` ``valid[1]`` loading           The issue stage is reset one edge before the partition and
``in_valid`` during the reset               keeps ``in_valid`` low until the sweep ends, so
                                            ``valid[1]`` loads 0 as it does in reset.
==========================================  ===========================================================
