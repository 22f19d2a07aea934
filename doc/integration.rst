.. ============================================================================
.. integration.rst : integration notes of the tap-update engine
.. ============================================================================

==============================
Openbill-TUE integration notes
==============================

Openbill-TUE is delivered as one hard block, ``tue_top``, a strip of
440 x 86 um that holds four copies of the tap bank ``tue_bank``, the step
normalizer ``tue_norm`` and 17 register files. It is placed between the
equalizer on its north side and the FFT and capture buffer on its south
side, with the AXI4-Lite master, the resets and the test controls reaching
its west edge. The east edge carries no pin. Ports and their behaviour are
given in the Openbill-TUE interface specification. These notes give what the
chip must provide around the block and what the block was checked against.

The block comes in two speed grades with the same ports, pins, pin order and
outline: the released grade with ``clk`` at 941 ps, and the 1,125 MHz grade
at 888 ps (section 8) with its revision 2 (section 11). Each grade's top is
laid out through the whole flow from that grade's sources in layout run
P40, and ``make signoff`` signs off the nine configurations, the three
levels of each grade and of revision 2, in the runs S114 to S122. The
partitions of the released grade and of the 1,125 MHz grade are laid out
again in P40 and equal those of releases 1.0 and 1.3 byte for byte, so their
figures still name the runs that made them. Revision 2's partitions are laid
out again in P40 as well and signed off in S120 and S121. Every figure names
its run. Layout runs are numbered P and sign-off runs S.

1 Hand-off views
================

``make handoff`` builds the views of every level after ``make signoff`` and
places them under ``build/handoff/LEVEL`` for the released grade,
``build/handoff_1125/LEVEL`` for the 1,125 MHz grade and
``build/handoff_1125_r2/LEVEL`` for its revision 2. It then checks the
constraints against sign-off (section 1.1) and, if they pass, writes
``MANIFEST.txt`` in the folder, which lists each file with its size, its
SHA-256 and the commit it was built from, marked ``-dirty`` when tracked
files differed from that commit. The views are build outputs and are never
committed. The table below lists the views of each level. CORNER stands for
``slow``, ``typical`` or ``fast``, so each level has six SDCs.

===========  ============================  ===========================  ==========================================
View         File                          Corner or mode               Use
===========  ============================  ===========================  ==========================================
layout       ``LEVEL.gds``                 all                          placement in the chip, DRC and LVS
abstract     ``LEVEL.lef``                 all                          floorplan and routing of the chip
timing       ``LEVEL_slow.lib``            SS, 0.63 V, 100 C            setup
timing       ``LEVEL_typical.lib``         TT, 0.70 V, 25 C             power and clock slew
timing       ``LEVEL_fast.lib``            FF, 0.77 V, 0 C              hold
netlist      ``LEVEL.v``                   all                          final netlist after routing
parasitics   ``LEVEL.spef``                all corners                  sign-off's extraction of the final layout
constraints  ``LEVEL_func_CORNER.sdc``     ``func`` at CORNER only      block timing in functional mode
constraints  ``LEVEL_shift_CORNER.sdc``    ``shift`` at CORNER only     block timing in scan shift
scan chains  ``LEVEL_chains.txt``          all                          chain lengths and inversion (section 6.1)
===========  ============================  ===========================  ==========================================

The chip needs the views of one grade's ``tue_top`` only. They are built
under ``build/tue_top``, ``build/tue_top_1125`` or ``build/tue_top_1125_r2``,
are judged by the sign-off configuration of the same name, and keep the
level's name. Each top's GDS contains the layouts of its grade's partitions.
The partitions' views are delivered as well, because the top's netlist and
SPEF are hierarchical, and timing of the top with real parasitics reads each
partition's netlist and SPEF at every copy, as ``make flat-timing`` does.
One extraction serves every corner, because the kit gives one set of RC
rules for the slow and the fast corner.

Each SDC is self-contained, so it reads no other file and needs no script of
the project or of the sign-off command. It is written by OpenSTA's
``write_sdc`` from the committed constraints in its mode, on the final
netlist and SPEF with propagated clocks and with the Liberty files of its
own corner alone. It creates the mode's clocks and sets the units, case
analysis, drivers, loads, derates and exceptions, each exception with the
reason that the constraints give for it. Every port budget is a number of
ps counted from the clock arrival at one named register of the level.
Sign-off picks that register at each corner on its own, as the one nearest
the mean clock arrival there, and each SDC names the register that
sign-off's constraints of its mode and corner name. Its header gives that
register's early and late arrival at the corner. An SDC therefore holds
only at its own corner and must be read with the Liberty view of the same
corner (``tue_top_func_fast.sdc`` with ``tue_top_fast.lib``).

1.1 Constraint check
--------------------

Every level is timed in each mode at each corner that its sign-off run
reports, with OpenSTA reading only the level's netlist, its SPEF, the
Liberty files of the corner (at the top, the partitions' hand-off views) and
the hand-off SDC of that mode and corner. Two rules must hold:

- The worst setup and hold slack lie within 1 ps of the figures of the
  level's sign-off run in ``build/signoff/NAME/report.json``, where NAME is
  the level's configuration.
- The SDC counts its budgets from the registers that sign-off's constraints
  of the same mode and corner name (``effective.sdc`` under
  ``build/signoff/NAME/timing``).

The second rule is needed because the registers near the mean arrival lie
close together. The bank's slow SDC with the typical corner's register still
times within 0.001 ps of sign-off (``make handoff-selftest`` on P22),
because the check compares only the worst slack of each level, mode and
corner, and a wrong budget on a port path that is not the worst does not
show in it. Because each SDC counts from sign-off's own registers, the
choice of register adds no error on any layout. Sign-off must report exactly
one corner for each of the three SDCs of a mode. A missing view, SDC, corner
or figure, an SDC that reads a file, an SDC that serves no mode and corner,
a line that the timer does not accept, a crash or a time-out fails the
check. ``make handoff-check`` runs the check alone, and its result is
written to ``check.txt`` under ``build/handoff_check`` (``handoff_1125_check``,
``handoff_1125_r2_check``), one line a level, mode and corner with both
figures and their difference, then a PASS or FAIL line. ``make
handoff-selftest`` applies the bad inputs of ``tests/cases/handoff`` to the
bank's views and passes only when the check rejects each of them.

The timing views are written without input drivers and with zero source
latency on the clocks, so the chip's own drivers and tree apply. Each view
is written in a run of its own corner from the routed level and its
extracted parasitics, with the level's clock tree propagated, so its arcs
carry the level's own insertion delay at that corner and nothing of the
chip's tree. That insertion is the one that section 2.2 gives for the level
and corner, taken there from sign-off's extraction where the views use the
layout flow's. ``make views-order`` holds every delay arc through a cell in
each partition's three views to fast below typical below slow, so that no
view carries another corner's delays. On the partition views of P22 the
largest ratio of a fast to a slow delay is 0.716 (record of the closure
runs S9 to S18, section 9). The views are written from the layout mode of
the constraints, which drops the setup check from ``scan_en`` and
``scan_in``. The views therefore carry only hold arcs on those pins, and
shift timing of the scan inputs at chip level must use the netlist, the SPEF
and the ``shift`` SDC.

The register files are the kit's ``fakeregfile_128x64`` macro, which has a
typical timing view only and no layout, so the GDS holds an empty cell for
each. Their arcs are read at every corner with a 10% derate. Every figure
that rests on them is an estimate: timing of paths through the register
files, power and IR drop.

1.2 Files
---------

Each hand-off folder holds the files of the table above for ``tue_bank``,
``tue_norm`` and ``tue_top``, with the grade's own contents under the same
names. The partitions' views are built from the partitions of the releases
(section 1.4), and the top's views from its P40 layout. ``MANIFEST.txt``
gives each file's size and SHA-256. The GDS files differ from build to build
in their time stamps, and the SPEF files in their ``*DATE`` line.

1.3 Function
------------

The released grade carries release 1.1's function. LEAK bits [5:4] hold
INTERVAL (reset 0), the taps leak every 2^(4+INTERVAL) updates, and the
update count behind the rule is 7 bits wide. A write of all ones to LEAK
reads back 0x0000_003F (Openbill-TUE interface specification, section 9).
Two rules at the ports complete it. A tap access that has waited too long
holds ``cap_ready`` low until it issues, so that a stream whose pairs all
use the access's bank column cannot starve it (Openbill-TUE design
specification, section 7.3, and section 4.3 here). BVALID and RVALID are
low at every ``aclk`` edge that follows one at which ``aresetn`` was low
(section 3.1). The 1,125 MHz grade differs in STATUS and ID alone (section
8).

1.4 Build
---------

Every top is laid out through the whole flow from its grade's sources:
``tue_top`` from ``rtl/``, and ``tue_top_1125`` and ``tue_top_1125_r2``
from the 1,125 MHz grade's patched copy (``rtl/`` with
``designs/grade_1125/rtl.patch`` and ``test.patch``), which ``make
grade-source`` and ``make r2-source`` make afresh for each of them. The
partitions are built by the same flow and held to the releases' SHA-256
lists: ``tue_bank`` and ``tue_norm`` to release 1.0's
(``flow/eco/release_1_0.sha256``, P22), ``tue_bank_1125`` and
``tue_norm_1125`` to release 1.3's (``flow/eco/release_1_3.sha256``, P36).
In P40 the partitions' files equal all 18 entries of release 1.0's list and
all 22 of release 1.3's, GDS time stamps aside (``frozen-views`` and
``frozen-grade``). Revision 2's partitions are held to no list. They are
laid out anew in P40, and sign-off's ``frozen`` check holds only their
ports, pins, pin order and outline to the grade's partitions. The top
entries of those lists name tops that are no longer built, and are not
checked. The ECO scripts and patches of earlier releases
(``flow/eco/*.tcl`` except ``overflow.tcl``, ``eco/eco1``, ``eco/eco2``,
``signoff/tue_top_eco1.toml`` and ``signoff/tue_top_1125_eco2.toml``) stay
in the tree outside the build and CI, and run at commit 28f9869.

2 Clocks
========

2.1 Phase rule
--------------

``clk`` (941 ps) and ``aclk`` (1,882 ps) must come from one source, with
``aclk`` divided from ``clk`` by two and their rising edges aligned, so that
every rising edge of ``aclk`` is also a rising edge of ``clk``. The block
times every path between the two clocks as synchronous, with no false path
and no clock group. Its timing assumes that matching edges reach the ``clk``
and ``aclk`` pins at the same instant. Any offset that the chip's tree leaves
between the two pins, together with the source's jitter, must fit in the
clock uncertainty of the block's constraints, 28 ps for setup and 8 ps for
hold. Note that the two pins are far apart. ``clk`` is in the middle of the
north edge at x = 223.0 um on M7, and ``aclk`` at the south end of the west
edge at y = 2.3 um on M4 (section 4.1).

2.2 Insertion delay and skew
----------------------------

Insertion delay and skew are taken over every sink of the clock, the
register files and, at the top, the partitions' registers included (``make
clock-tree``). The mean arrival at the port registers is the reference of
the port budgets and is taken from the sign-off run. The spread is the
largest distance of a port register's clock from that mean. The figures
change with every new layout. This section gives those of the released
grade, and sections 8.2 and 11.2 those of the other grades. The table below
gives the partitions' figures at SS.

=========  =====  ================  ==========  ==================  ==========  ======  ===================
Level      Clock  Insertion (ps)    Skew (ps)   Mean at port        Spread at   Layout  Runs
                                                registers, SS /     SS (ps)
                                                TT / FF (ps)
=========  =====  ================  ==========  ==================  ==========  ======  ===================
tue_bank   clk    163.5 to 214.5    51.0        183.6 / 127.0 /     10.0        P22     ``clock-tree``, S13
                                                95.6
tue_norm   clk    156.4 to 200.8    44.4        173.3 / 122.3 /     6.3         P22     ``clock-tree``, S14
                                                93.9
=========  =====  ================  ==========  ==================  ==========  ======  ===================

The table below gives the figures of ``tue_top`` in P40. The insertion is
measured by ``clock-tree`` over every sink, the partitions' included, and
the mean and spread at the port registers are those of sign-off (S116).
Skew is the width of the insertion range.

=========================================  =========================================  =========================================
Figure                                     ``clk``                                    ``aclk``
=========================================  =========================================  =========================================
insertion at SS (ps)                       287.5 to 374.8                             224.5 to 271.8
mean at port registers, SS / TT / FF (ps)  342.9 / 245.6 / 191.3                      252.7 / 180.2 / 139.3
spread at SS (ps)                          9.0                                        13.6
=========================================  =========================================  =========================================

Most of the skew within a level is that of the register files, which were
clocked about 60 ps after the registers of their partition when measured on
P13. Flat timing includes it. For the 1,125 MHz grade the clock-tree check
holds each partition's mean at its port registers to the released
partition's (section 8.2), and revision 2's top's mean at its own registers
to that of ``tue_top_1125`` (section 11.2).

2.3 What the chip's tree must match
-----------------------------------

The top's tree already balances its own registers against the partitions'
latency, so the chip sees one clock pin per clock. The port budgets of
section 4 count from the mean arrival at the top's port registers, given for
``tue_top`` in section 2.2. The chip's tree must clock the neighbouring
registers at that mean, so each clock pin of the block must be reached
earlier than the neighbours' registers by the mean arrival of its clock, at
every corner. The timing views carry these latencies, so a chip-level timing
run with them shows any difference. Neighbours clocked early eat into the
capture inputs' hold margin, which is small (section 4.3).

The tops of P40 clock their own registers at other times than the tops
shipped before them, ``tue_top_eco1`` and ``tue_top_1125_eco2``, which were
built at commit 28f9869 and measured by a probe outside the build. The table
below gives the change of the mean arrival at each top's own registers, late
/ early in ps, from the shipped top to the P40 top of the same grade
(``clock-tree``). The ``clk`` registers of both tops and the ``aclk``
registers of ``tue_top`` now fire later, and the ``aclk`` registers of
``tue_top_1125`` earlier. The chip's tree, and every chip budget that counts
from the old arrival, must be timed again with the new views. A spacing rule
of twice the minimum on the top's clock nets was tried on ``tue_top``. It
moved the ``clk`` mean by 0.2 ps only, so it was not kept.

================  ======  ================  ================
Top               Clock   SS                FF
================  ======  ================  ================
``tue_top``       clk     +42.7 / +34.7     +32.9 / +26.6
``tue_top``       aclk    +21.0 / +25.0     +8.5 / +10.6
``tue_top_1125``  clk     +34.8 / +30.2     +27.6 / +23.9
``tue_top_1125``  aclk    -31.7 / -21.0     -19.6 / -13.4
================  ======  ================  ================

In ``shift`` mode both clocks run at 100 MHz (10 ns) from the tester, through
the chip's clock controller.

3 Resets
========

3.1 Synchronizers
-----------------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each
pin reaches only its own synchronizer, ``u_core_reset_sync`` or
``u_bus_reset_sync``, built from two flops that are set asynchronously and
released synchronously, followed by two plain flops. The logic uses the last
flop, so assertion and release both act on clock edges. The bridge's BVALID
and RVALID are gated by the first plain flop of ``u_bus_reset_sync`` as well
(``rst_first``). They are therefore low at every ``aclk`` edge that follows
one at which ``aresetn`` was low, the first edge after the rise included,
and the response registers are cleared by the last flop one edge later.
AWREADY, WREADY and ARREADY fall with the last flop. The partitions take the
core reset one register later, as a synchronous input. While ``scan_mode``
is 1 the synchronizers ignore their pins. The table below gives the
behaviour of each reset, from the Openbill-TUE interface specification,
section 7.

===========  ======  ==============================  ================================  ================================
Pin          Clock   Takes effect                    Released                          Other domain
===========  ======  ==============================  ================================  ================================
``rst_n``    clk     2 or 3 ``clk`` edges after the  4 or 5 ``clk`` edges after the    AXI4-Lite keeps running, and
                     fall                            rise, then a clear sweep of 128   held or accepted accesses are
                                                     cycles, ready within 140 cycles   answered SLVERR
``aresetn``  aclk    2 or 3 ``aclk`` edges after     4 or 5 ``aclk`` edges after the   the core keeps running, and a
                     the fall, BVALID and RVALID     rise                              held access gets no response
                     low from the first edge after
                     an edge with ``aresetn`` low
===========  ======  ==============================  ================================  ================================

The asynchronous flops are placed by the placer, not fixed beside the pins.
The path from each pin to the set pins is bounded to 470 ps, half a ``clk``
period. ``rst_n`` keeps 233.5 ps of that bound at SS (S116), on its path to
the set pins of ``u_core_reset_sync``.

3.2 Sequence
------------

The chip must give the resets as follows:

- Both clocks must run while a reset is low and after it rises, because both
  assertion and release pass through clocked flops. No other flop of the
  block has an asynchronous reset, so the block holds random state until a
  reset has acted.
- ``scan_mode`` and ``scan_en`` must be 0 in functional use, since
  ``scan_mode`` = 1 blocks both resets.
- Each reset may fall at any time and alone. No order between the two is
  required, on assertion or on release.
- Each reset must be driven without glitches, because any low pulse that
  reaches the set pins resets its domain. The testbench applies core reset
  pulses as short as 0.6 of a ``clk`` period and ``aresetn`` pulses of one
  ``aclk`` period (Openbill-TUE verification plan, section 5).
- After ``rst_n`` rises, the source waits for ``cap_ready``, and the master
  sees AWREADY, WREADY and ARREADY low until the sweep ends, within 140
  ``clk`` cycles.
- The AXI4-Lite master may share ``aresetn`` and leave its own reset at the
  rise. No response from before the reset reaches it, because BVALID and
  RVALID are low from the first edge after one with ``aresetn`` low.

At power-up both resets must be asserted with the clocks running, and
released once the supplies and clocks are stable.

4 Pins and port budgets
=======================

4.1 Pin plan
------------

Each interface sits on one edge, on two layers taken in turn from pin to
pin. Buses run from bit 0 at the west or south end. The table below gives the
pin plan of P22. Every top keeps it: the PINS section and DIEAREA of the
released top's final DEF in P40 are byte-equal to those of the tops built at
commit 28f9869 (a probe on P40's build), and sign-off's ``frozen`` check
holds the ports, pins, pin order and outline of the 1,125 MHz grade's tops
to the released top's final DEF.

=========================  ===============  ======================  =========  =====
Interface                  Edge             Span (um)               Layers     Pins
=========================  ===============  ======================  =========  =====
tap outputs and ``clk``    north, middle    x = 184.0 to 261.9      M5, M7     787
                           column
capture                    south, middle    x = 184.1 to 261.8      M5, M7     276
                           column
AXI4-Lite, resets, scan    west             y = 2.3 to 83.8         M4, M6     165
=========================  ===============  ======================  =========  =====

On the north edge the order is ``tap_valid``, ``tap_bin`` and ``tap_data``,
with ``clk`` between ``tap_data[374]`` and ``tap_data[375]``. On the south
edge it is ``cap_valid``, ``cap_ready``, ``cap_bin``, then ``cap_x`` and
``cap_err`` interleaved bit by bit. On the west edge, from south to north, it
is ``aclk``, ``aresetn``, the ``s_axi_*`` ports in alphabetical order of
their names, ``rst_n``, ``scan_en``, ``scan_mode``, then ``scan_in`` and
``scan_out`` interleaved bit by bit. The layout flow gives every input a
buffer before any logic, and puts one back beside the pin where repair after
the clock tree took it out.

4.2 Budgets
-----------

Each budget is the external delay of the port, counted from the mean clock
arrival at the block's port registers (section 2.3). The neighbour may use
the budget, and the block keeps the rest of the period less 28 ps of setup
uncertainty. The table below gives the budgets of the top, from the
Openbill-TUE design specification, section 14, and the top's constraints.

====================================================  =====  ==========  ==========  ==========
Ports                                                 Clock  ``func``    Left to     ``shift``
                                                             (ps)        block (ps)  (ps)
====================================================  =====  ==========  ==========  ==========
``cap_valid``, ``cap_bin``, ``cap_x``, ``cap_err``    clk    425         488         3,000
``cap_ready``                                         clk    425         488         3,000
``tap_valid``, ``tap_bin``, ``tap_data``              clk    470         443         3,000
``s_axi_*``, inputs and outputs                       aclk   750         1,104       3,000
``scan_en``, ``scan_mode``, ``scan_in[21:0]``,        clk    47          866         3,000
``scan_out[21:0]``
``scan_in[22]``, ``scan_out[22]``                     aclk   94          1,760       3,000
====================================================  =====  ==========  ==========  ==========

The scan ports carry nothing in ``func``, and their small budget there only
keeps them constrained. In ``shift`` every port takes 30% of the 10 ns
period. ``rst_n`` and ``aresetn`` have no budget. They are bounded inside the
block (section 3.1).

4.3 Assumptions on the neighbours
---------------------------------

The budgets hold only if the neighbours keep to the following:

- An input's budget covers the neighbour's clock to output and the wire to
  the pin. An output's budget covers the wire from the pin and the setup of
  the neighbour's register.
- The minimum external delay is 0 on every port. Inputs must not change
  before the mean clock arrival at the port registers, and the neighbours'
  registers must need no hold beyond what the wire from an output gives
  them.
- Every input was timed as driven by ``BUFx4_ASAP7_75t_R``, and every port
  with 5 fF of external load.
- The tap outputs have no ready. The equalizer takes every valid cycle.
- The capture source must keep a pair, unchanged, while ``cap_ready`` is
  low. ``cap_ready`` can be low for several cycles in a row while a waiting
  tap access drains the capture stage (interface specification, section
  3.1).

Hold is the thin side at the capture inputs, so each capture input enters
through a delay cell (``HB2xp67_ASAP7_75t_R``) as its port buffer. Flat
timing of P40 at FF lists no capture register among the five worst hold
endpoints of ``clk``, the last of which keeps 12.28 ps, so every capture
register keeps more than that. Its own worst capture-register slack is not
given by P40. The thinnest input is ``s_axi_araddr[12]``, which keeps
8.15 ps into ``u_bridge.address_q[12]``. The minimum external delay of 0
still applies to every input.

5 Power
=======

The block has one supply pair, VDD and VSS. The partitions strap up to M6 and
present their supply pins there, and the top adds M7 over the partitions and
M8 and M9 for power only, with no signal above M7. The table below gives the
top's upper straps as the top's grid builds them (P22). The M9 pins are part
of the pins that every top keeps (section 4.1).

=====  ==========  ========  ==================================  ===========================================
Layer  Direction   Width     Pitch of each net                   Role
=====  ==========  ========  ==================================  ===========================================
M9     vertical    1.6 um    21.6 um                             supply pins of the block, 21 a net
M8     horizontal  1.6 um    10.8 um                             joins M9 to M7, 8 a net
M7     vertical    0.544 um  10.8 um, 5.4 um over partitions     joins M8 to the core grid and to the
                                                                 partitions' M6 pins
=====  ==========  ========  ==================================  ===========================================

The M9 pins run from y = 1.07 to 84.79 um. VSS is centred at
x = 3.08 + 21.6 k um and VDD at x = 5.68 + 21.6 k um, for k from 0 to 20.
The abstract obstructs M1 to M9 over the whole block, so the chip's grid must
reach the pins from above, through V9. Every pin shape must be connected,
because the IR analysis takes both supplies as ideal at each of the 21 shapes
of each net.

The static drop limit is 3% per rail inside the block, shared as 2% for the
top, from the M9 pins to the partitions' pins, and 1% inside each partition.
The chip's grid down to the M9 pins must fit in what the chip's own budget
leaves beyond these 3%. The table below gives the measured drops, on the
workload's power at TT. They rest on the register files' typical view and 3
mW taken for each register file, so they are estimates.

=============  ===============================  ======  ===============================  ======
Level          Drop                             Limit   Worst point                      Run
=============  ===============================  ======  ===============================  ======
``tue_top``    1.45%                            2%      VSS, 10.1 mV in ``u_bank2``      P40
``tue_bank``   0.41%                            1%      VSS, 2.9 mV                      S13
``tue_norm``   0.43%                            1%      VSS, 3.0 mV                      S14
=============  ===============================  ======  ===============================  ======

The block draws 217.9 mW on the workload at TT (S116), of which each bank
takes 46.2 mW and the normalizer 20.6 mW (S13, S14). This figure is an
estimate as well.

Each register file is counted twice over. Its typical Liberty view gives
1.345 pJ for every rising and every falling edge on each of its two clock
pins, so the power analysis takes about 5.87 mW for each instance at 941 ps
(5.72 mW of it internal power, S87), and the specification's limits add 3 mW
to each instance on top of that. Four register files therefore take about
35.5 of a bank's 46.2 mW, and its standard cells about 11 mW. The power and
IR figures are upper estimates for the register files.

6 Scan and test
===============

6.1 Chains
----------

Scan is mux-D full scan. Every flop is a scan flop except the eight flops of
the two reset synchronizers. No chain crosses a partition boundary or a clock
domain. The table below gives the chains of the released grade, with their
bits on the top's ``scan_in`` and ``scan_out``. The partitions' chains are
those of release 1.0, and the top's those of its P40 layout.

=================  ======  =================  ======  =======================================  =================================
Level              Chains  Top bits           Clock   Flops per chain                          Inverting chains
=================  ======  =================  ======  =======================================  =================================
``u_bank0`` to     4 each  bank b at          clk     501, 501, 500, 500                       4b and 4b + 1
``u_bank3``                [4b+3:4b]
``u_norm``         4       [19:16]            clk     536 each                                 none
``tue_top``        2       [21:20]            clk     1,452 and 1,451                          21
``tue_top``        1       [22]               aclk    96
=================  ======  =================  ======  =======================================  =================================

The tops of the 1,125 MHz grade use the same scan pins, and their chain
lengths stand in the chain table of their hand-off.

The ASAP7 scan flops have only an inverted output, and each link takes it to
the next flop's scan input, so a chain inverts once per flop. A chain with an
odd number of flops therefore delivers the complement of the bits shifted in,
and one with an even number delivers them unchanged. An inverter in a link
inverts once more. The partitions' chains are taken to invert at the top's
pins as they do at their own. That rests on P14's final netlist, which held
buffers only between the top's scan pins and the partitions.

The chain table is traced from the database under test by
``scripts/scan_chains.tcl``, from each ``scan_in`` pin along the scan inputs,
flop outputs, buffers and inverters to ``scan_out``. It gives each chain's
clock, length, first and last flop, and whether it inverts, counted from
every flop and inverter on the way. The trace fails on a chain that does not
reach its ``scan_out`` pin, a scan flop on no chain or on two, a chain with
flops of two clocks and a missing scan pin. A spare flop of the 1,125 MHz
grade (section 9) is on no chain. It passes only when it is named as a spare
(``spare_C_flop0``), its D, SI and SE are on a tie net and its QN is open,
and the table lists it as a comment line (``# spare  spare_3_flop0  NET``)
that the table's readers skip. The floorplan check's chain coverage applies
the same rule. Its self-test feeds it edited copies of the placed bank
(``tests/cases/scan``). The levels of the released grade are traced on their
placed databases, and every level with spare cells on its final one. On P22
the partitions' traced tables equal the stitch's lists.

The shift test (``make scan-shift``) writes the netlist of the same database,
simulates it at 10 ns, shifts 128 random bits through every chain and
compares each bit at ``scan_out`` with the bit applied a chain length
earlier, inverted where the table says that the chain inverts. It runs on
every chain of the nine levels, and on a copy of each netlist with the last
link of the first chain cut, which must fail on that chain alone.

6.2 Shift and capture
---------------------

In shift, ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. ``scan_mode`` stays 1 for the whole test, shift and capture, so
that no pattern can reset the synchronizers. The clock gates take their test
enable from ``scan_en``, so every gated register shifts. ``scan_en`` is
timed only at the shift clock.

The block has no clock controller of its own. For at-speed capture the
chip's on-chip clock controller issues functional pulses to the ``clk`` and
``aclk`` pins, and capture is timed by the ``func`` constraints (Openbill-TUE
design specification, section 3.3). Two rules follow for the chip's test
scheme:

- Since the ``func`` constraints hold ``scan_en`` at 0, ``scan_en`` must
  settle in a slow cycle before the launch pulse. Launch-off-capture
  patterns fit the block. Launch-off-shift patterns would need ``scan_en``
  timed at speed, which was not done.
- Capture pulses must keep the functional phase rule of section 2.1, or the
  paths between ``clk`` and ``aclk`` must be masked by the patterns.

The chip's test scheme itself is not given in the project's documents.

7 What was run
==============

No silicon exists. Every figure comes from analysis of the layouts and from
simulation. Each configuration's sign-off run contains the kit's DRC deck on
sampled windows of each die, LVS by tracing metal and vias to the cells'
pins, gate-level simulation of every bench run on the final netlist from
three random starts and from all ones, and equivalence of the final netlist
to synthesis (proved) and to the RTL (proved at the top, proved in part and
matched over random cycles in the partitions). The table below gives the
results on the delivered layouts.

===============================  ================================================  ==================
Check                            Result                                            Run
===============================  ================================================  ==================
sign-off, whole run              PASS in all nine configurations                   S114 to S122
project checks                   FAIL in ``clock-tree`` (below)                    ``make signoff``,
                                                                                   P40
pins and outline                 PINS section and DIEAREA of the released top's    probe, P40 against
                                 final DEF byte-equal to those of the tops built   commit 28f9869
                                 at commit 28f9869
hand-off SDCs                    not run, ``make handoff`` was not part of P40     none
===============================  ================================================  ==================

Every sign-off run of P40 passed. Of the project's checks, ``clock-tree``
fails, because revision 2's top misses the 10 ps rule against
``tue_top_1125`` at SS and at FF (section 11.2), and the run goes on past it.
``frozen-views``, ``frozen-grade``, ``views-order`` of the three sets of
partitions, ``flat-timing`` of the three tops at both corners,
``gds-partitions``, ``scan-shift`` on the nine levels, the four-state
simulation of the three tops, ``spare-map`` and the self-tests of
``views-order``, ``clock-tree``, ``gds-partitions``, ``frozen-views``,
``grade-source`` and ``crosstalk`` passed. The crosstalk bound was still
running when these notes were written, and ``crosstalk-judge``,
``clock-rule``, the overflow check of revision 2's top, ``spare-map-r2`` and
the floorplan, placement and threshold-voltage checks had not run, so P40
gives no result for them.

The table below gives the worst slack of each level in ``func`` and
``shift`` mode, setup at SS and hold at FF, from its sign-off run, and of
each top flat with its grade's partitions (``make flat-timing``, on the
layout flow's extraction).

========================  ==========================================  ==========================================  ==========
Level                     Setup at SS                                 Hold at FF                                  Run
========================  ==========================================  ==========================================  ==========
``tue_bank``              +27.5 ps                                    +14.5 ps                                    S28
``tue_norm``              +23.8 ps                                    +10.1 ps                                    S29
``tue_top``               +77.8 ps                                    +8.0 ps                                     S116
flat, released grade      +18.78 ps                                   +8.15 ps                                    P40
``tue_bank_1125``         +24.2 ps                                    +13.6 ps                                    S91
``tue_norm_1125``         +24.2 ps                                    +12.0 ps                                    S92
``tue_top_1125``          +81.3 ps                                    +7.7 ps                                     S119
flat, 1,125 MHz grade     +19.16 ps                                   +8.08 ps                                    P40
``tue_bank_1125_r2``      +24.2 ps                                    +15.7 ps                                    S120
``tue_norm_1125_r2``      +26.0 ps                                    +14.8 ps                                    S121
``tue_top_1125_r2``       +114.3 ps                                   +16.2 ps                                    S122
flat, revision 2          +18.84 ps                                   +15.36 ps                                   P40
========================  ==========================================  ==========================================  ==========

The following was not run, was not applicable or rests on an estimate:

- **Register-file timing.** The register file has a typical view only, so
  paths through it, power and IR drop are estimates (section 1). DRC and LVS
  take it as a black box with its LEF pins.
- **DRC coverage.** The kit's deck runs on a sample of windows of each die.
  Markers in rules that stock blocks break as well are not judged.
- **LVS.** The kit has no LVS deck. The check traces the GDS's metal and vias
  to the cells' pins and extracts no device. At the top the partitions are
  traced to their pins and not checked inside.
- **Equivalence.** Every comparison is made with ``scan_en`` and
  ``scan_mode`` at 0, and ``scan_out`` is not compared. Against the RTL, 352
  of 7,135 compare points of the bank (S13) and 287 of 6,850 of the normalizer
  (S14) rest on 64 random runs of 20,000 cycles instead of a proof.
- **Crosstalk.** No sign-off check analyses crosstalk, and the partitions
  rely on the router's default repair after global routing. At the top the
  crosstalk repair is turned off, because in the P09 trial it put 7,156
  buffers on the nets into and over the partitions and global routing then
  failed. A static bound of the coupling delay is reported (section 10).
  Noise is not analysed.
- **Antenna.** Not applicable, because the kit has no antenna rules.
- **Rebuilt views.** Not applicable, because no committed view is compared
  with a fresh build. The hand-off views are built, not committed.
- **Planted faults.** Not applicable, because no configuration lists a fault
  for sign-off to plant.
- **Frozen parts.** ``tue_top_1125`` and ``tue_top_1125_r2`` freeze ports,
  pins, pin order and outline against the released top's final DEF, the
  1,125 MHz grade's partitions against the released partitions', and
  revision 2's partitions against the grade's. The released grade freezes
  nothing in sign-off. The views of the released and the grade's partitions
  are held to the releases' lists by ``frozen-views`` and ``frozen-grade``
  instead.
- **Test.** No test patterns were generated, no fault coverage is known, and
  capture was not simulated. The shift test runs on placed or final
  netlists, and at the top it covers chains 20 to 22 only. The partitions'
  chains are shifted at their own level, not through the top's pins.

8 The 1,125 MHz grade
=====================

The 1,125 MHz grade runs ``clk`` at 888 ps (1.1261 GHz) and ``aclk`` at
1,776 ps, for a receiver that samples at 144 GS/s. It carries the released
grade's function with two register changes: STATUS shows the whole seven-bit
update count and ID reads 0x5455_4502 (interface specification, section 10).
It is a drop-in for the released grade: the same ports, pin shapes, pin
order, outline and latency (15 cycles in every bank), so that the chip's
floorplan and the equalizer take either grade unchanged. Shift stays at
10 ns, and the uncertainty, corners, OCV and port budgets of the
specification are those of the released grade.

8.1 Views
---------

``make handoff`` gathers the 1,125 MHz grade under ``build/handoff_1125``,
with the same file names and the same check against sign-off as the
released grade (section 1.1). The views come from the folders
``tue_bank_1125``, ``tue_norm_1125`` and ``tue_top_1125`` and from the
sign-off runs of those configurations. Its SDCs carry the 888 ps clock and
the grade's partition budgets. A chip-level run must take the views of one
grade throughout, because the partitions of the grades have equal pins and
outlines but different contents and timing.

8.2 What differs
----------------

The grade's partitions are synthesized and laid out at 888 ps from the
same RTL and floorplan scripts, and each holds 12 spare clusters added after
routing (section 9, P36). The grade's top ``tue_top_1125`` is laid out
through the whole flow from the grade's patched copy, with the grade's
partitions, and takes spare clusters of its own after fill, as the
partitions do. The table below gives the figures that differ from sections
2 and 4. The partitions' insertion delays and mean arrivals are those of
the whole run P37 (the mean arrivals as sign-off reads them, S91 and S92),
the top's are those of P40 (``clock-tree`` and S119), and the budgets are
the specification's. The slacks of both grades are
given in section 7.

========================================================  =======================  ==================================================
Figure                                                    Released grade           1,125 MHz grade
========================================================  =======================  ==================================================
``tue_bank`` insertion, SS                                163.5 to 214.5 ps        172.8 to 216.4 ps
``tue_norm`` insertion, SS                                156.4 to 200.8 ps        149.5 to 195.1 ps
``tue_bank`` mean at port registers, SS / TT / FF         183.6 / 127.0 / 95.6     192.0 / 132.8 / 99.9
``tue_norm`` mean at port registers, SS / TT / FF         173.3 / 122.3 / 93.9     167.1 / 116.9 / 89.5
``tue_top`` ``clk`` insertion, SS                         section 2.2              263.2 to 371.5 ps
``tue_top`` ``clk`` mean at port registers, SS / TT / FF  section 2.2              336.5 / 241.1 / 187.6
bank ``fwd_in`` / ``ret_out``                             550 / 540 ps             520 / 520 ps
normalizer ``in_*`` / ``out_*``                           580 / 560 ps             560 / 530 ps
partition ``rst``                                         470 ps                   440 ps
static IR drop at the top                                 section 5                1.51% (estimate)
========================================================  =======================  ==================================================

The partition budgets are those of the Openbill-TUE partition timing
budgets, section 9, and hold inside the block only. The top's port budgets,
and so every assumption on the neighbours in section 4.3, are the same in
both grades. The chip's tree must meet the mean arrival at the top's port
registers of the grade that it carries. The clock-tree check holds each
grade partition's mean arrival at its port registers, late and early, within
10 ps of the released partition's at SS and at FF. Measured its own way (the late
and early arrival with the derates, on the flow's extraction), the bank
moves by +8.0 / +6.9 ps at SS and +3.5 / +3.0 ps at FF, and the normalizer
by -7.0 / -6.1 ps and -5.3 / -4.7 ps (P37).

9 Spare cells and metal-only ECOs
=================================

Every level of the 1,125 MHz grade and of its revision 2 holds spare
clusters, so that a later function change can be made in the metal layers
alone. The released grade has none. A cluster holds 2 INVx1, 1 BUFx2, 2
NAND2x1, 2 NOR2x1, 1 AOI22x1, 1 OAI22x1 and 1 SDFHx1 with a TIELOx1 and a
TIEHIx1, in RVT (Openbill-TUE design specification, section 18.1). The
grade's top holds 17 clusters (P40). The Openbill-TUE spare map, written
by ``make spare-map`` (``make spare-map-r2`` for revision 2), lists each
level's clusters with their places and the clock of their flop. No spare is
in use.

9.1 Using the spares
--------------------

A metal-only ECO is a script on the routed database of the level, in the
form of ``flow/eco/eco2_patch.tcl`` and ``flow/eco/eco2_route.tcl`` (section
9.2). It follows these rules.

- Spares are found by query: a free spare has every input on its cluster's
  ``spare_C_low`` net and every output open. The nearest free one of a kind
  to the cell being changed is taken (``flow/eco/spare_query.tcl``).
- ``dont_touch`` is cleared on each spare before it is reconnected, because
  the router refuses to move a pin of a ``dont_touch`` cell (ODB-0369).
- A spare input leaves its tie net for its new net, and an unused output
  stays open. A constant 1 is taken from a spare inverter on its tie low. A
  spare TIEHI with no pin connected is counted by sign-off as an added cell
  once it drives a net, so it is not used.
- The change is placed where the late input of a path passes the fewest
  spare gates, since x1 spares are slow. In the worked example, an inverter
  and an OAI22 in front of each register lost 98 ps of setup.
- Hold is repaired with spare buffers only. No cell is added, removed,
  moved or resized, and the fill stays as it is.
- The changed nets lose their wires, are routed globally first (in the
  worked example the register block sat at the west crossbar's mouth, where
  the top's overflow was), and then in detail. The router can move a
  neighbour's wires too.
- The patched netlist is proved equal to the synthesis of the patched RTL
  before routing, and the ECO's sign-off configuration holds the ports,
  pins, pin order, outline, base layers and the unchanged metal and via
  layers to the base's final DEF with ``frozen``.

9.2 ECO 2
---------

The 1,125 MHz grade's top is laid out anew from the grade's patched copy,
which carries ECO 2's change of STATUS and ID in the RTL, so no ECO is part
of the delivered top. ECO 2's scripts and patches are kept as the worked
example of section 9.1 and run at commit 28f9869.

10 Crosstalk
============

The chip's integrator will time the block with crosstalk. The installed
timing tools have no analysis of timing windows, so the block reports a
static bound instead (``make crosstalk``, run by ``make signoff`` after the
sign-off runs, ``scripts/crosstalk/bound.py``). Every coupling capacitance
counts twice on late paths, as if every aggressor switched against its
victim, and not at all on early paths, as if every aggressor switched with
it. The bound is pessimistic by construction and is reported, not judged
against a limit, except for revision 2's hold rows (section 10.6). Its use
is in where it loses time.

10.1 Method
-----------

- **Levels.** The delivered levels of every grade (``tue_bank``,
  ``tue_norm``, ``tue_top``, ``tue_bank_1125``, ``tue_norm_1125``,
  ``tue_top_1125`` and revision 2's three) and each top flat with its
  partitions. A top alone reads its partitions' timing views.
- **Parasitics.** Sign-off's own extraction of each final layout, which
  holds coupling capacitances (407,966 in the bank's). The flat run reads
  each partition's at every copy. Coupling between the top's wires and a
  partition's wires is in neither level's extraction, so the flat bound
  leaves it out.
- **Sides.** Late paths (setup data and launch clock, hold capture clock)
  take coupling times 2, early paths (setup capture clock, hold data and
  launch clock) times 0 with grounded capacitance unchanged. Setup is at
  SS and hold at FF, in ``func`` and ``shift``, with the uncertainty and
  derates of sign-off.
- **Common path.** For setup, launch and capture are edges one cycle apart,
  so the bound holds the common-path credit at its value at factor 1. Hold
  keeps the full credit.
- **Port paths.** Port budgets count from a reference register at the mean
  arrival, which stands for the neighbour's register. Port paths count from
  that register's arrival at factor 1, and its change under the bound is
  reported apart.
- **Reference.** The same sessions with coupling times 1. Their worst slack
  is compared with sign-off's, or with flat timing's, which reads the
  flow's extraction.

Paths through the register files rest on their typical-only view, and such
figures are estimates. In the partitions no worst setup endpoint and at most
10 of the worst 100 hold endpoints touch a register file (P37).

10.2 Slack under the bound
--------------------------

The table below gives the partitions' worst slack at factor 1 and under the
bound, with the total negative slack and the failing endpoints under the
bound, in ``func`` mode (P37, S87, S88, S91 and S92). No endpoint fails at
factor 1. In ``shift`` mode the partitions' setup stays positive, and hold
equals ``func`` mode's within 8 ps of total negative slack.

========================  =====  ==========  ==========  ============  =========  ===========
Level                     Check  Factor 1    Bound       Bound TNS     Failing    Reference
                                 WNS (ps)    WNS (ps)    (ps)          endpoints  minus
                                                                                  sign-off
                                                                                  (ps)
========================  =====  ==========  ==========  ============  =========  ===========
``tue_bank``              setup  +27.47      -27.14      -759.8        69         +0.00
``tue_bank``              hold   +14.81      -1.96       -2.4          3          +0.30
``tue_norm``              setup  +23.84      -10.15      -54.0         14         +0.00
``tue_norm``              hold   +10.09      -0.68       -1.0          2          -0.04
``tue_bank_1125``         setup  +24.23      -40.04      -4,379.5      268        +0.00
``tue_bank_1125``         hold   +13.60      -2.63       -6.3          5          -0.00
``tue_norm_1125``         setup  +24.24      -1.96       -3.8          2          +0.00
``tue_norm_1125``         hold   +11.71      +0.88       0.0           0          -0.25
========================  =====  ==========  ==========  ============  =========  ===========

These notes do not record the worst slack under the bound of the tops,
alone or flat with their partitions: P40's bound of the tops was still
running when they were written. ``make crosstalk`` writes it to
``build/crosstalk/report.txt``.

10.3 Where the loss lies
------------------------

For the worst 100 endpoints of each level in ``func`` mode, the table below
splits the loss (factor-1 slack minus bound slack) into the data path, the
launch clock, the capture clock and the change of common-path credit, and
gives the share of the loss on clock branches, on partition nets and on the
top's other nets, for the partitions (P37). The check's own setup or hold
time counts with the data path.

========================  =====  =======  =======  =======  =======  ======  ======  =========  ======
Level                     Check  Loss     Data     Launch   Capture  Credit  Clock   Partition  Top's
                                 (ps)     (ps)     (ps)     (ps)     (ps)    share   share      other
                                                                                                share
========================  =====  =======  =======  =======  =======  ======  ======  =========  ======
``tue_bank``              setup  5,809    3,394    1,257    1,158    0       42%     58%        0%
``tue_bank``              hold   1,440    814      177      561      -111    44%     56%        0%
``tue_norm``              setup  3,236    1,683    779      774      0       48%     52%        0%
``tue_norm``              hold   852      474      93       371      -86     44%     56%        0%
``tue_bank_1125``         setup  6,593    3,005    1,801    1,787    0       54%     46%        0%
``tue_bank_1125``         hold   1,622    699      333      857      -267    57%     43%        0%
``tue_norm_1125``         setup  3,229    1,502    860      868      0       54%     46%        0%
``tue_norm_1125``         hold   923      505      149      394      -125    45%     55%        0%
========================  =====  =======  =======  =======  =======  ======  ======  =========  ======

These notes do not record the share of the loss on clock branches at the
tops, alone or flat, for the same reason (section 10.2).

The setup credit is held at factor 1, so its column is 0. The credit that
the bound would have returned on the same paths is 1,544 ps in the bank.
The reference register of the port budgets moves by up to +21.0 / -20.4 ps
late and early in the partitions. Port paths count from its factor-1
arrival, so this change is outside the tables.

10.4 Coupling share
-------------------

The table below gives coupling capacitance over total wire capacitance,
from sign-off's extraction, for the clock nets of each level by tree level
(0 is the net at the clock pin) and for the top's buses.

=====================  ==================================================  ======================================  ======================================
Level                  Clock nets, tree level 0 / 1 / 2 / ...              Bin bus                                 Tap return
=====================  ==================================================  ======================================  ======================================
``tue_bank``           16 / 25 / 28 / 28 / 33%                             n/a                                     n/a
``tue_norm``           19 / 17 / 20 / 19%                                  n/a                                     n/a
``tue_bank_1125``      28 / 37 / 31 / 26 / 29%                             n/a                                     n/a
``tue_norm_1125``      12 / 27 / 23 / 19%                                  n/a                                     n/a
``tue_top``            not recorded here                                   not recorded here                       not recorded here
``tue_top_1125``       not recorded here                                   not recorded here                       not recorded here
=====================  ==================================================  ======================================  ======================================

The partitions' rows are those of P37. Each top has a tree and bus wiring of
its own, and these notes do not record the tops' rows (section 10.2).

10.5 What the integrator should expect
--------------------------------------

A chip-level analysis with timing windows will find far less than this
bound. Where it finds a miss, the bound points to the clock branches first.
In the partitions they carry 44 to 57% of the hold loss and 42 to 54% of the
setup loss. These notes do not record their share at the tops (section
10.3). Only a few nets near each tree's root carry the tree builder's
double-spacing rule (the bank's final DEF gives it to 9 of its 82 clock
nets), and the leaf nets have none. The smallest layout change for that
class is a double-spacing rule on every clock net of the tree. The data-path
loss inside the partitions comes from short, weakly driven nets, where
driver sizing is the smallest change. The top's buses would take spacing or
shielding only if a chip-level run showed them failing. The released grade
and the 1,125 MHz grade make none of these changes. Revision 2 puts the
spacing rule on every clock net (section 10.6).

10.6 Revision 2
---------------

Revision 2 of the 1,125 MHz grade (section 11) repairs hold under the
bound, and ``make crosstalk-judge`` holds its hold rows, ``func`` and
``shift``, to zero. The table below gives its partitions' rows in ``func``
mode from the earlier layout of the revision's partitions (P39, S111 and
S112). P40 lays these partitions out again, and its bound of them is not
given here. The coupling shares and the split of the loss below come from
P39 as well.

========================  =====  ==========  ==========  ============  =========
Level                     Check  Factor 1    Bound       Bound TNS     Failing
                                 WNS (ps)    WNS (ps)    (ps)          endpoints
========================  =====  ==========  ==========  ============  =========
``tue_bank_1125_r2``      setup  +24.24      -58.37      -2,614.4      178
``tue_bank_1125_r2``      hold   +15.72      +7.71       0.0           0
``tue_norm_1125_r2``      setup  +26.00      +2.82       0.0           0
``tue_norm_1125_r2``      hold   +14.76      +10.67      0.0           0
========================  =====  ==========  ==========  ============  =========

These notes do not record the worst slack under the bound of revision 2's
top, alone or flat, for the reason of section 10.2, nor the verdict of
``crosstalk-judge``, which holds the flat top's hold rows to zero.

The split of the partitions' loss over the worst 100 endpoints (section
10.3):

========================  =====  ======  =========  ======
Level                     Check  Clock   Partition  Top's
                                 share   share      other
                                                    share
========================  =====  ======  =========  ======
``tue_bank_1125_r2``      setup  44%     56%        0%
``tue_bank_1125_r2``      hold   47%     53%        0%
``tue_norm_1125_r2``      setup  50%     50%        0%
``tue_norm_1125_r2``      hold   62%     38%        0%
========================  =====  ======  =========  ======

The coupling share of the clock nets by tree level (section 10.4) with the
spacing rule on every clock net:

=====================  ==================================================
Level                  Clock nets, tree level 0 / 1 / 2 / ...
=====================  ==================================================
``tue_bank_1125_r2``   26 / 34 / 31 / 25 / 31%
``tue_norm_1125_r2``   13 / 19 / 22 / 20%
``tue_top_1125_r2``    not recorded here
=====================  ==================================================

The rule halves none of the partitions' shares. Against the grade's
partitions the bank's levels moved by -3 to +2 points and the normalizer's
by at most 1, but for 8 points less at level 1. What moved the hold rows is
the repair under the bound, not the rule. The bank's setup bound is worse
than the grade's bank (-58.4 against -40.0 ps), because its hold cells
lengthen the paths that the bound doubles.

11 Revision 2 of the 1,125 MHz grade
====================================

Revision 2 lays out every level of the 1,125 MHz grade again with settings
of its own, and stands beside the grade's levels of section 8. Its top is
laid out from the grade's patched copy, so its function is the grade's:
STATUS reads 0x0000_07F0 after a core reset, ID reads 0x5455_4502, and
latency is 15 cycles in every bank. It is a drop-in for the grade's levels.
Sign-off's ``frozen`` check holds the ports, pins, pin order and outline of
its top to the released top's final DEF and those of its partitions to the
grade's partitions. Clocks, modes, port budgets and limits are the grade's
(section 8).

11.1 Views
----------

``make handoff`` gathers the revision under ``build/handoff_1125_r2`` from
the folders ``tue_bank_1125_r2``, ``tue_norm_1125_r2`` and
``tue_top_1125_r2``, with the same file names and check as the other grades
(section 1.1). A chip-level run must take one grade's views throughout.

11.2 What differs
-----------------

- **Layout.** Every level is laid out at 888 ps: the partitions from
  ``rtl/`` with the grade's floorplan, pin and grid scripts, the top from
  the grade's patched copy. The grade entry ``1125r2`` in
  ``flow/grades.mk`` carries the revision's settings, so the grade's own
  levels are built without them.
- **Clock nets.** Every clock net, from the clock pin to the register and
  register file clock pins, carries a non-default rule of twice the minimum
  spacing. Two BUFx2 follow the ``aclk`` port of the top.
- **Hold.** A stage after detailed routing repairs hold at FF under the
  crosstalk bound (section 10.6).
- **Spare cells.** The partitions hold the same clusters and names as the
  grade's partitions (section 9), every spare flop of a partition on an
  ungated leaf. The top holds 23 clusters (P40), among them 2 in the port
  strip and 4 in the service channel (Openbill-TUE spare map of revision
  2).
- **Budgets.** The partitions' port registers sit within 1.2 ps of the
  grade's partitions at SS (bank 210.6 / 178.1 ps late / early, normalizer
  181.8 / 152.6 ps, measured by the clock-tree check, P40), so the
  revision's budget set keeps the grade's values.

The table below gives the mean clock arrival at each top's own registers,
late and early, that the chip's tree must meet, measured by the clock-tree
check (flat, the layout tool's extraction, the derates) on the grade's top
and on the revision's top (P40). This measure is not sign-off's own figure
of section 2.2.

================  =========================================================  =========================================================
Clock, corner     ``tue_top_1125``                                           ``tue_top_1125_r2``
================  =========================================================  =========================================================
``clk``, SS       355.2 / 306.4 ps                                           327.1 / 282.6 ps
``clk``, FF       196.5 / 170.4 ps                                           173.1 / 150.4 ps
``aclk``, SS      208.8 / 180.8 ps                                           230.1 / 198.5 ps
``aclk``, FF      115.7 / 100.6 ps                                           122.0 / 105.7 ps
================  =========================================================  =========================================================

The clock-tree check holds each of the revision's means, late and early,
within 10 ps of ``tue_top_1125``'s, and in P40 it fails on three of the four
rows. ``clk`` differs by -28.1 / -23.8 ps at SS and -23.4 / -20.0 ps at FF,
and ``aclk`` by +21.3 / +17.7 ps at SS. Only ``aclk`` at FF (+6.3 / +5.1 ps)
is within the limit. In a chip whose tree is built for the
grade's top, the revision's registers fire later or earlier than the
neighbours' by the difference, which costs hold on the capture inputs and
setup on the tap and bus outputs when they fire later.
