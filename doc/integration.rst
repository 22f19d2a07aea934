.. ============================================================================
.. integration.rst : integration notes of the tap-update engine
.. ============================================================================

==============================
Openbill-TUE integration notes
==============================

Openbill-TUE is delivered as one hard block, ``tue_top``, a strip of
440 x 86 um (runs P22, P28 and P29) that holds four copies of the tap bank ``tue_bank``,
the step normalizer ``tue_norm`` and 17 register files. It is placed between
the equalizer on its north side and the FFT and capture buffer on its south
side, with the AXI4-Lite master, the resets and the test controls reaching
its west edge. The east edge carries no pin. Ports and their behaviour are
given in the Openbill-TUE interface specification. These notes give what the
chip must provide around the block and what the block was checked against.

Every figure names the run that produced it. Layout runs are numbered P and
sign-off runs S. Release 1.2 adds the 1,125 MHz grade of section 8 and
changes no view of the released grade. Both grades rest on one ``make
signoff`` from an empty build folder, layouts P32, signed off in S40 to S46
and with the release bars in S47 to S53. The released grade's views of P32
equal release 1.0's and 1.1's by the SHA-256 lists that the run checks, so
the released figures below still name their earlier runs. The released grade was delivered as release 1.1.1, which rests on one
``make signoff`` from an empty build folder: layouts P29, signed off in S28
(``tue_bank``), S29 (``tue_norm``), S30 (``tue_top``, the frozen top of
release 1.0) and S31 (``tue_top_eco1``, the delivered top), and passed
again with the release bars in S32 to S35 on the same layouts. The delivered
top is release 1.0's routed top with the change of section 1.3 made as ECO 1,
and the partitions are those of release 1.0, byte for byte. Every view of
P29 equals release 1.1's (P28, signed off in S22 to S27). Release 1.0
rested on the closure run, layouts P22, signed off in S13 to S15 and with
the release bars in S16 to S18. Figures of P22 that the ECO cannot change
(the partitions' timing, clocks, power and pins) are still given from those
runs.

1 Hand-off views
================

``make handoff`` builds the views of every level after ``make signoff`` and
places them under ``build/handoff/LEVEL``. It then checks the constraints
against sign-off (section 1.1) and, if they pass, writes
``build/handoff/MANIFEST.txt``, which lists each file with its size, its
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

The chip needs the views of ``tue_top`` only. They are those of ECO 1,
built under ``build/tue_top_eco1`` and judged by the configuration
``tue_top_eco1``, and keep the level's name. Its GDS contains the layouts
of the partitions. The partitions' views are delivered as well, because the
top's netlist and SPEF are hierarchical, and timing of the top with real
parasitics reads each partition's netlist and SPEF at every copy, as
``make flat-timing`` does. One extraction serves every corner, because the
kit gives one set of RC rules for the slow and the fast corner.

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

Release 1.0 delivered one SDC a mode, which named one register for all three
corners, the one whose arrivals lay nearest to those of sign-off's
registers. Its agreement with sign-off depended on the layout. It was
within 0.454 ps on P22, but 1.202 ps off in the top's ``func`` setup at FF
on P20, where no register of the top came closer.

1.1 Constraint check
--------------------

Every level is timed in each mode at each corner that its sign-off run
reports, with OpenSTA reading only the level's netlist, its SPEF, the
Liberty files of the corner (at the top, the partitions' hand-off views) and
the hand-off SDC of that mode and corner. Two rules must hold:

- The worst setup and hold slack lie within 1 ps of the sign-off run's
  figures in ``build/signoff/LEVEL/report.json`` (for the top, the run of
  ``tue_top_eco1``).
- The SDC counts its budgets from the registers that sign-off's constraints
  of the same mode and corner name (``effective.sdc`` under
  ``build/signoff/LEVEL/timing``).

The second rule is needed because the registers near the mean arrival lie
close together. The bank's slow SDC with the typical corner's register still
times within 0.001 ps of sign-off (``make handoff-selftest`` on P22),
because the check compares only the worst slack of each level, mode and
corner, and a wrong budget on a port path that is not the worst does not
show in it. Sign-off must report exactly one corner for each of the three
SDCs of a mode. A missing view, SDC, corner or figure, an SDC that reads a
file, an SDC that serves no mode and corner, a line that the timer does not
accept, a crash or a time-out fails the check. ``make handoff-check`` runs
the check alone, and its result is written to
``build/handoff_check/check.txt``, one line a level, mode and corner with
both figures and their difference, then a PASS or FAIL line.
``make handoff-selftest`` applies the bad inputs of ``tests/cases/handoff``
to the bank's views and passes only when the check rejects each of them.

The table below gives the largest difference from sign-off's slack, setup
or hold, in either mode, with one SDC a mode as in release 1.0 and with one
SDC a mode and corner. Both figures come from ``make handoff`` on the
layouts of P22, checked against the sign-off runs S13 to S15, and are
rounded to 0.001 ps as sign-off's figures are.

============  ======  ===================  ===============================
Level         Corner  One SDC a mode (ps)  One SDC a mode and corner (ps)
============  ======  ===================  ===============================
``tue_bank``  SS      0.001                0.000
``tue_bank``  TT      0.431                0.000
``tue_bank``  FF      0.032                0.000
``tue_norm``  SS      0.142                0.000
``tue_norm``  TT      0.184                0.001
``tue_norm``  FF      0.167                0.000
``tue_top``   SS      0.433                0.000
``tue_top``   TT      0.454                0.000
``tue_top``   FF      0.301                0.000
============  ======  ===================  ===============================

Because each SDC counts from sign-off's own registers, the choice of register
adds no error on any layout. The SDCs of each corner were not built for P20.

The timing views are written without input drivers and with zero source
latency on the clocks, so the chip's own drivers and tree apply. Each view
is written in a run of its own corner from the routed level and its
extracted parasitics, with the level's clock tree propagated, so its arcs
carry the level's own insertion delay at that corner and nothing of the
chip's tree. That insertion is the one that section 2.2 gives for the level
and corner (for ``tue_top``, a mean of 303.9, 212.0 and 161.3 ps on ``clk``
at the port registers in the slow, typical and fast views), taken there from
sign-off's extraction where the views use the layout flow's. ``make
views-order`` holds every delay arc through a cell in each partition's three
views to fast below typical below slow, so that no view carries another
corner's delays;
on the partition views of P22 the largest ratio of a fast to a slow delay
is 0.716 (``runs/s09_closure.rst``, section 9). The views are
written from the layout mode of the constraints, which drops the setup check
from ``scan_en`` and ``scan_in``. The views therefore carry only hold arcs on
those pins, and shift timing of the scan inputs at chip level must use the
netlist, the SPEF and the ``shift`` SDC.

The register files are the kit's ``fakeregfile_128x64`` macro, which has a
typical timing view only and no layout, so the GDS holds an empty cell for
each. Their arcs are read at every corner with a 10% derate. Every figure
that rests on them is an estimate: timing of paths through the register
files, power and IR drop.

1.2 Files of release 1.1.1
--------------------------

The table below lists the hand-off files of release 1.1.1 as
``build/handoff/MANIFEST.txt`` gives them. They were built by ``make
handoff`` at commit ea1efc3 from the layouts of run P29, after its ``make
signoff``, and the manifest also holds each file's SHA-256. The last column
compares each file with release 1.1's hand-off (P28). The GDS files are
compared with their time stamps set to zero and the SPEF files without
their ``*DATE`` line. Each SDC differs from release 1.1's in its header's
commit line alone. Against release 1.0's hand-off (P22), the partitions'
views and the top's LEF are the same, the top's GDS, netlist, SPEF and
Liberty views changed with the ECO, and the SDCs and chain tables are new
in release 1.1, which delivers one SDC for each mode and corner.

=======================================  ============  ===========
File                                     Size (bytes)  Change
=======================================  ============  ===========
``tue_bank/tue_bank.gds``                  25,612,116  same
``tue_bank/tue_bank.lef``                     137,105  same
``tue_bank/tue_bank.spef``                 26,110,809  same
``tue_bank/tue_bank.v``                     1,772,364  same
``tue_bank/tue_bank_chains.txt``                  615  same
``tue_bank/tue_bank_fast.lib``              2,346,166  same
``tue_bank/tue_bank_func_fast.sdc``           397,720  commit line
``tue_bank/tue_bank_func_slow.sdc``           392,317  commit line
``tue_bank/tue_bank_func_typical.sdc``        392,332  commit line
``tue_bank/tue_bank_shift_fast.sdc``          398,510  commit line
``tue_bank/tue_bank_shift_slow.sdc``          393,107  commit line
``tue_bank/tue_bank_shift_typical.sdc``       393,122  commit line
``tue_bank/tue_bank_slow.lib``              2,372,019  same
``tue_bank/tue_bank_typical.lib``           2,402,493  same
``tue_norm/tue_norm.gds``                  25,698,386  same
``tue_norm/tue_norm.lef``                      84,420  same
``tue_norm/tue_norm.spef``                 24,541,276  same
``tue_norm/tue_norm.v``                     2,004,243  same
``tue_norm/tue_norm_chains.txt``                  529  same
``tue_norm/tue_norm_fast.lib``              1,622,259  same
``tue_norm/tue_norm_func_fast.sdc``           238,341  commit line
``tue_norm/tue_norm_func_slow.sdc``           238,341  commit line
``tue_norm/tue_norm_func_typical.sdc``        237,213  commit line
``tue_norm/tue_norm_shift_fast.sdc``          238,843  commit line
``tue_norm/tue_norm_shift_slow.sdc``          238,843  commit line
``tue_norm/tue_norm_shift_typical.sdc``       237,715  commit line
``tue_norm/tue_norm_slow.lib``              1,501,288  same
``tue_norm/tue_norm_typical.lib``           1,552,791  same
``tue_top/tue_top.gds``                    75,183,492  same
``tue_top/tue_top.lef``                       189,780  same
``tue_top/tue_top.spef``                   21,351,862  same
``tue_top/tue_top.v``                       1,310,299  same
``tue_top/tue_top_chains.txt``                    466  same
``tue_top/tue_top_fast.lib``                3,278,319  same
``tue_top/tue_top_func_fast.sdc``             505,474  commit line
``tue_top/tue_top_func_slow.sdc``             505,474  commit line
``tue_top/tue_top_func_typical.sdc``          498,838  commit line
``tue_top/tue_top_shift_fast.sdc``            506,711  commit line
``tue_top/tue_top_shift_slow.sdc``            506,711  commit line
``tue_top/tue_top_shift_typical.sdc``         500,075  commit line
``tue_top/tue_top_slow.lib``                3,205,798  same
``tue_top/tue_top_typical.lib``             3,287,868  same
=======================================  ============  ===========

1.3 Changes in release 1.1
--------------------------

Release 1.1 makes the leak interval programmable. LEAK bits [5:4] hold
INTERVAL (reset 0), the taps leak every 2^(4+INTERVAL) updates, and the
update count behind the rule is 7 bits wide. A write of all ones to LEAK
reads back 0x0000_003F instead of 0x0000_000F. STATUS, the ports and the
timing of every interface are unchanged, and with INTERVAL at 0 the block
behaves as release 1.0 cycle for cycle. The Openbill-TUE interface
specification, section 9, gives the changes in full.

The change was made as an ECO on release 1.0's routed top, and the
partitions were not touched. The table below summarizes it, from the ECO's
own reports and sign-off's ``frozen`` check (S24).

=====================================  ==================================================
Item                                   Release 1.1 against release 1.0
=====================================  ==================================================
compare points that differ             ``leak_q``, ``u_norm`` input ``in_tag[3]`` and
                                       ``response_rdata_q[5:4]``, of 5,557
new registers                          ``update_q[6:4]``, ``leak_interval_q[1:0]``
cells removed                          18, the routed cells of the four cones
cells added                            67: 45 logic cells, 5 scan flops, 17 buffers
cells moved or resized                 none
nets routed again                      367
ports, pins, pin order, outline        unchanged
setup at SS, top                       +133.3 ps (+133.8 ps in S15)
hold at FF, top                        +10.45 ps (+10.38 ps in S15)
worst paths through the new cells      setup +159.8 ps (slow), hold +24.2 ps (fast), on
                                       the layout flow's extraction
=====================================  ==================================================

The new cells stand in the west crossbar beside the capture and register
logic, with a few in the service channel and the east crossbar, as the
layout picture of the README marks them. The five new flops were stitched
into chain 20 next to their nearest flops, so chain 20 holds 1,452 flops and
no longer inverts (section 6.1). The hand-off's ``tue_top_chains.txt`` gives
the chains as traced from the final database.

1.4 Release 1.1.1
-----------------

Release 1.1.1 delivers the views of release 1.1 and changes how they are
built. The checkout holds release 1.0's sources, from which ``make``
rebuilds the frozen top, and ECO 1 (``eco/eco1``) holds the change of
section 1.3 as a patch of the RTL and one of the testbench, applied to a
copy. ECO 1's stages read the frozen top's routed database and write under
``build/tue_top_eco1``, and ``signoff/tue_top_eco1.toml`` signs the result
off with the top's limits, its ``[frozen]`` table and goals that bound the
ECO's edits. The top's database, DEF, netlist and SPEF of P29 equal P28's,
and its GDS does with time stamps set to zero.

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
edge at y = 2.3 um on M4 (P22).

2.2 Insertion delay and skew
----------------------------

The table below gives the clock figures of each level at SS. Insertion delay
and skew are taken over every sink of the clock, the register files and, at
the top, the partitions' registers included (``make clock-tree``). The mean
arrival at the port registers is the reference of the port budgets and is
taken from the sign-off run. The spread is the largest distance of a port
register's clock from that mean. For the 1,125 MHz grade the clock-tree
check also holds each partition's mean at its port registers to the
released partition's (section 8.2). The figures change with every new layout,
and these notes hold them in this table only.

=========  =====  ================  ==========  ==================  ==========  ======  ===================
Level      Clock  Insertion (ps)    Skew (ps)   Mean at port        Spread at   Layout  Runs
                                                registers, SS /     SS (ps)
                                                TT / FF (ps)
=========  =====  ================  ==========  ==================  ==========  ======  ===================
tue_bank   clk    163.5 to 214.5    51.0        183.6 / 127.0 /     10.0        P22     ``clock-tree``, S13
                                                95.6
tue_norm   clk    156.4 to 200.8    44.4        173.3 / 122.3 /     6.3         P22     ``clock-tree``, S14
                                                93.9
tue_top    clk    266.7 to 352.1    85.4        303.8 / 212.0 /     9.3         P28     ``clock-tree``, S24
                                                161.3
tue_top    aclk   199.1 to 244.5    45.5        234.5 / 171.1 /     5.0         P28     ``clock-tree``, S24
                                                134.2
=========  =====  ================  ==========  ==================  ==========  ======  ===================

The partitions of P28 are those of P22, byte for byte, so their rows hold
for both releases.

Most of the skew within a level is that of the register files, which were
clocked about 60 ps after the registers of their partition when measured on
P13. Flat timing includes it.

2.3 What the chip's tree must match
-----------------------------------

The top's tree already balances its own registers against the partitions'
latency, so the chip sees one clock pin per clock. The port budgets of
section 4 count from the mean arrival at the top's port registers, given for
``tue_top`` in the table of section 2.2. The chip's tree must clock the
neighbouring registers at that mean, so each clock pin of the block must be
reached earlier than the neighbours' registers by the mean arrival of its
clock, at every corner. The timing views carry these latencies, so a
chip-level timing run with them shows any difference. Neighbours clocked
early eat into the capture inputs' hold margin, which is small (section 4.3).

In ``shift`` mode both clocks run at 100 MHz (10 ns) from the tester, through
the chip's clock controller.

3 Resets
========

3.1 Synchronizers
-----------------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each
pin reaches only its own synchronizer, ``u_core_reset_sync`` or
``u_bus_reset_sync``, built from two flops that are set asynchronously and
released synchronously, followed by two plain flops. All logic uses the last
flop, so assertion and release both act on clock edges. The partitions take
the core reset one register later, as a synchronous input. While
``scan_mode`` is 1 the synchronizers ignore their pins. The table below gives
the behaviour of each reset, from the Openbill-TUE interface specification,
section 7.

===========  ======  ========================  ================================  ================================
Pin          Clock   Takes effect              Released                          Other domain
===========  ======  ========================  ================================  ================================
``rst_n``    clk     2 or 3 ``clk`` edges      4 or 5 ``clk`` edges after the    AXI4-Lite keeps running, and
                     after the fall            rise, then a clear sweep of 128   held or accepted accesses are
                                               cycles, ready within 140 cycles   answered SLVERR
``aresetn``  aclk    2 or 3 ``aclk`` edges     4 or 5 ``aclk`` edges after the   the core keeps running, and a
                     after the fall            rise                              held access gets no response
===========  ======  ========================  ================================  ================================

The asynchronous flops are placed by the placer, not fixed beside the pins.
In P22 those of ``u_core_reset_sync`` stand at about (44, 84) um in the
service channel above ``u_bank0``, against the ``rst_n`` pin at (0, 59.9) um,
and those of ``u_bus_reset_sync`` at about (25, 84) um, against the
``aresetn`` pin at (0, 2.8) um. The path from each pin to the set pins is
bounded to 470 ps, half a ``clk`` period, and ``rst_n`` kept 332.2 ps of
that bound at SS (S15).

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
  pulses as short as 0.6 of a ``clk`` period (Openbill-TUE verification
  plan, section 5).
- After ``rst_n`` rises, the source waits for ``cap_ready``, and the master
  sees AWREADY, WREADY and ARREADY low until the sweep ends, within 140
  ``clk`` cycles.

At power-up both resets must be asserted with the clocks running, and
released once the supplies and clocks are stable.

4 Pins and port budgets
=======================

4.1 Pin plan
------------

Each interface sits on one edge, on two layers taken in turn from pin to
pin. Buses run from bit 0 at the west or south end. The table below gives the
pin plan of P22.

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
``scan_out`` interleaved bit by bit. Every port meets a buffer before any
logic (S15).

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

Hold was the thin side at the capture inputs, where ``cap_err[90]`` kept
0.5 ps in flat timing of P14. Each capture input now enters through a delay
cell (``HB2xp67_ASAP7_75t_R``) as its port buffer, and in flat timing of P22
at FF every capture register keeps at least 22.3 ps. The thinnest input is
then ``s_axi_wdata[24]`` at 10.9 ps. The minimum external delay of 0 still
applies to every input.

5 Power
=======

The block has one supply pair, VDD and VSS. The partitions strap up to M6 and
present their supply pins there, and the top adds M7 over the partitions and
M8 and M9 for power only, with no signal above M7. The table below gives the
top's upper straps as built in P22.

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
because the IR analysis took both supplies as ideal at each of the 21 shapes
of each net.

The static drop limit is 3% per rail inside the block, shared as 2% for the
top, from the M9 pins to the partitions' pins, and 1% inside each partition.
The chip's grid down to the M9 pins must fit in what the chip's own budget
leaves beyond these 3%. The table below gives the measured drops, on the
workload's power at TT. They rest on the register files' typical view and 3
mW taken for each register file, so they are estimates.

=============  ===========  ======  ============================  ======
Level          Drop         Limit   Worst point                   Run
=============  ===========  ======  ============================  ======
``tue_top``    1.45%        2%      VSS, 10.1 mV, in ``u_bank2``  S24
``tue_bank``   0.41%        1%      VSS, 2.9 mV                   S13
``tue_norm``   0.43%        1%      VSS, 3.0 mV                   S14
=============  ===========  ======  ============================  ======

The block draws 217.2 mW on the workload at TT (S24), of which each bank
takes 46.2 mW and the normalizer 20.6 mW (S13, S14). This figure is an estimate as
well.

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
domain. The table below gives the chains of release 1.1 as traced from the
final databases of P28 and again of P29, with their bits on the top's
``scan_in`` and ``scan_out``. The partitions' chains are those of release 1.0. The ECO put
the five new flops of the top into chain 20.

=================  ======  =================  ======  ======================  =====================
Level              Chains  Top bits           Clock   Flops per chain         Inverting chains
=================  ======  =================  ======  ======================  =====================
``u_bank0`` to     4 each  bank b at          clk     501, 501, 500, 500      4b and 4b + 1
``u_bank3``                [4b+3:4b]
``u_norm``         4       [19:16]            clk     536 each                none
``tue_top``        2       [21:20]            clk     1,452 and 1,447         21
``tue_top``        1       [22]               aclk    96                      none
=================  ======  =================  ======  ======================  =====================

The ASAP7 scan flops have only an inverted output, and each link takes it to
the next flop's scan input, so a chain inverts once per flop. A chain with an
odd number of flops therefore delivers the complement of the bits shifted in,
and one with an even number delivers them unchanged. An inverter in a link
inverts once more. Between the top's scan pins and the partitions, P14's
final netlist held buffers only, so the partitions' chains invert at the
top's pins as they do at their own. This was not checked again on P22.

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
the same rule. Its self-test feeds it edited
copies of the placed bank (``tests/cases/scan``). The partitions are traced
on their placed databases and the top on its routed one, which the ECO
patches. On P22 every traced table equals the stitch's list of its level.
On P28 and P29 the top's table gives chain 20 with 1,452 flops, no longer
inverting, where release 1.0's held 1,447 and inverted.

The shift test (``make scan-shift``) writes the netlist of the same database,
simulates it at 10 ns, shifts 128 random bits through every chain and
compares each bit at ``scan_out`` with the bit applied a chain length
earlier, inverted where the table says that the chain inverts. It passed on
every chain of P22 and of P28, with the partitions placed and the top
routed, on P28 the patched top. Its check
was seen to fail on a copy of each netlist with the last link of the first
chain cut, on that chain alone.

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
simulation. The table below lists what was run on the delivered layouts.

===============================  ================================================  ==================
Check                            Result                                            Run
===============================  ================================================  ==================
sign-off, whole run              PASS for the partitions, the frozen top and       S28 to S31
                                 ECO 1, ``frozen`` and the goals passing on ECO 1
sign-off, release bars           PASS for all four configurations                  S32 to S35
setup, SS                        bank +27.5 ps, norm +23.8 ps, top +133.3 ps       S28, S29, S31
hold, FF                         bank +14.5 ps, norm +10.1 ps, top +10.45 ps       S28, S29, S31
flat timing, both levels         setup +18.8 ps at SS, hold +9.4 ps at FF          ``flat-timing``,
                                                                                   P29
hand-off SDCs                    18 of 18 level, mode and corner results within    ``handoff``, P29
                                 1 ps of sign-off (S28, S29, S31), at most
                                 0.001 ps apart
DRC, kit deck                    no marker in the judged rules, on the sampled     S28 to S31
                                 windows of each die
LVS                              no open or short, metal and vias traced to the    S28 to S31
                                 cells' pins
gate-level simulation            every bench run passes on the final netlist,      S28 to S31
                                 from three random starts and from all ones,
                                 ECO 1 with its own bench
final netlist to synthesis       proved equal, ECO 1's patched top to its          S28 to S31,
                                 synthesis also before placement                   ``eco-equiv``
final netlist to RTL             proved at the top, proved in part and matched     S28 to S31
                                 over random cycles in the partitions
partitions and frozen top        every view equal to release 1.0's (P22)           ``frozen-views``,
                                                                                   P29
ECO 1 against release 1.1        database, DEF, netlist, SPEF equal to P28's,      P29
                                 GDS with time stamps set to zero
scan shift                       every chain passes, ECO 1 on its final database   ``scan-shift``,
                                                                                   P29
===============================  ================================================  ==================

The following was not run, was not applicable or rests on an estimate:

- **Register-file timing.** The register file has a typical view only, so
  paths through it, power and IR drop are estimates (section 1). DRC and LVS
  take it as a black box with its LEF pins.
- **DRC coverage.** The kit's deck ran on a sample of windows of each die.
  Markers in rules that stock blocks break as well (15 rules at the top) are
  not judged.
- **LVS.** The kit has no LVS deck. The check traced the GDS's metal and vias
  to the cells' pins and extracted no device. At the top the partitions were
  traced to their pins and not checked inside (S15).
- **Equivalence.** Every comparison was made with ``scan_en`` and
  ``scan_mode`` at 0, and ``scan_out`` was not compared. Against the RTL, 352
  of 7,135 compare points of the bank (S13) and 287 of 6,850 of the normalizer
  (S14) rest on 64 random runs of 20,000 cycles instead of a proof.
- **Crosstalk.** No sign-off check analyses crosstalk, and the partitions
  rely on the router's default repair after global routing. At the top the
  crosstalk repair is turned off since P11, because in the P09 trial it put
  7,156 buffers on the nets into and over the partitions and global routing
  then failed. From release 1.4 a static bound of the coupling delay is
  reported (section 10). Noise is not analysed.
- **Antenna.** Not applicable, because the kit has no antenna rules (S13 to
  S35).
- **Rebuilt views.** Not applicable, because no committed view is compared
  with a fresh build. The hand-off views are built, not committed.
  ``make handoff`` ran on the layouts of P29 at commit ea1efc3.
- **Planted faults.** Not applicable, because no fault was listed for
  sign-off to plant (S22 to S35).
- **Figure record.** The release 1.1.1 run (S28 to S31) wrote every
  configuration's figures to the run record, and the release runs (S32 to
  S35) compared against them.
- **Frozen parts.** ``tue_top_eco1`` freezes ports, pins, pin order,
  outline and placement against the frozen top (S31). The other
  configurations freeze nothing; the partitions' and the frozen top's views
  are held to release 1.0's by ``frozen-views`` instead.
- **Test.** No test patterns were generated, no fault coverage is known, and
  capture was not simulated. The shift test ran on placed netlists, and at
  the top it covers chains 20 to 22 only. The partitions' chains were
  shifted at their own level, not through the top's pins.

8 The 1,125 MHz grade
=====================

Release 1.2 adds a second speed grade of the block, with ``clk`` at 888 ps
(1.1261 GHz) and ``aclk`` at 1,776 ps, for a receiver that samples at
144 GS/s. It carries release 1.1's function and is a drop-in for the
released grade: the same ports, pin shapes, pin order, outline and latency
(15 cycles in every bank), so that the chip's floorplan and the equalizer
take either grade unchanged. Shift stays at 10 ns, and the uncertainty,
corners, OCV and port budgets of the specification are those of the
released grade.

8.1 Views
---------

``make handoff`` gathers the released grade under ``build/handoff`` and the
1,125 MHz grade under ``build/handoff_1125``, with the same file names and
the same check against sign-off (section 1.1). From release 1.3 the grade's
views come from the folders ``tue_bank_1125``, ``tue_norm_1125`` and
``tue_top_1125_eco2`` (ECO 2's top, section 9) and from the sign-off runs of
those configurations. Its SDCs carry the 888 ps
clock and the grade's partition budgets. A chip-level run must take the
views of one grade throughout, because the partitions of the two grades
have equal pins and outlines but different contents and timing.

8.2 What differs
----------------

The partitions are synthesized and laid out again at 888 ps from the same
RTL and floorplan scripts, and from release 1.3 each holds 12 spare
clusters added after routing (section 9). The grade's base top
``tue_top_1125`` is release 1.1's routed top with the grade's partitions,
83 hold buffers added at 888 ps and 12 spare clusters. Its placement,
clock tree and wiring are otherwise release 1.1's. The grade's shipped top
is ``tue_top_1125_eco2``, made from that top in the metal layers alone
(section 9.2). The table below gives the figures that differ from sections
2 and 4. Insertion delays, mean arrivals at the port registers, IR drop
and slacks are those of the whole run P37 (the mean arrivals as sign-off
reads them, S91 to S94), and the budgets are the specification's.

===================================  =======================  =======================
Figure                               Released grade           1,125 MHz grade
===================================  =======================  =======================
``tue_bank`` insertion, SS           163.5 to 214.5 ps        172.8 to 216.4 ps
``tue_norm`` insertion, SS           156.4 to 200.8 ps        149.5 to 195.1 ps
``tue_top`` ``clk`` insertion, SS    266.7 to 352.1 ps        266.7 to 353.7 ps
``tue_bank`` mean at port            183.6 / 127.0 / 95.6     192.0 / 132.8 / 99.9
registers, SS / TT / FF
``tue_norm`` mean at port            173.3 / 122.3 / 93.9     167.1 / 116.9 / 89.5
registers, SS / TT / FF
``tue_top`` mean at port registers   303.8 / 212.0 / 161.3    303.9 / 212.1 / 161.3
``clk``, SS / TT / FF
bank ``fwd_in`` / ``ret_out``        550 / 540 ps             520 / 520 ps
normalizer ``in_*`` / ``out_*``      580 / 560 ps             560 / 530 ps
partition ``rst``                    470 ps                   440 ps
static IR drop at the top            1.45%                    1.51% (estimate)
top setup / hold slack (S90, S94)    +133.3 / +10.45 ps       +57.0 / +11.7 ps
===================================  =======================  =======================

The partition budgets are those of the Openbill-TUE partition timing
budgets, section 9, and hold inside the block only. The top's port budgets,
and so every assumption on the neighbours in section 4.3, are the same in
both grades. The chip's tree must meet the same mean arrival at the top's
port registers in both grades. The top's tree was balanced on the released
partitions, so the clock-tree check holds each grade partition's mean
arrival at its port registers, late and early, within 10 ps of the released
partition's at SS and at FF. Measured its own way (the late and early
arrival with the derates, on the flow's extraction), the bank moves by
+8.0 / +6.9 ps at SS and +3.5 / +3.0 ps at FF, and the normalizer by
-7.0 / -6.1 ps and -5.3 / -4.7 ps (P37).

9 Spare cells and metal-only ECOs
=================================

From release 1.3 every level of the 1,125 MHz grade holds spare clusters, so
that a later function change can be made in the metal layers alone. The
released grade has none. A cluster holds 2 INVx1, 1 BUFx2, 2 NAND2x1, 2
NOR2x1, 1 AOI22x1, 1 OAI22x1 and 1 SDFHx1 with a TIELOx1 and a TIEHIx1, in
RVT (Openbill-TUE design specification, section 18.1). The spare map
(Openbill-TUE spare map, ``doc/spare_map.rst``, written by ``make
spare-map``) lists each level's clusters with their places and the clock of
their flop, and the spares that ECO 2 uses.

9.1 Using the spares
--------------------

A metal-only ECO is a script on the routed database of the level, in the
form of ``flow/eco/eco2_patch.tcl`` and ``flow/eco/eco2_route.tcl``. It
follows these rules.

- Spares are found by query: a free spare has every input on its cluster's
  ``spare_C_low`` net and every output open. The nearest free one of a kind
  to the cell being changed is taken (``flow/eco/spare_query.tcl``).
- ``dont_touch`` is cleared on each spare before it is reconnected, because
  the router refuses to move a pin of a ``dont_touch`` cell (ODB-0369).
- A spare input leaves its tie net for its new net, and an unused output
  stays open. A constant 1 is taken from a spare inverter on its tie low. A
  spare TIEHI with no pin connected is counted by sign-off as an added cell
  once it drives a net, so ECO 2 does not use it.
- The change is placed where the late input of a path passes the fewest
  spare gates, since x1 spares are slow: ECO 2's first version put an
  inverter and an OAI22 in front of each register and lost 98 ps of setup.
- Hold is repaired with spare buffers only. No cell is added, removed,
  moved or resized, and the fill stays as it is.
- The changed nets lose their wires, are routed globally first (the register
  block sits at the west crossbar's mouth, where the top's overflow is), and
  then in detail. The router can move a neighbour's wires too.
- The patched netlist is proved equal to the synthesis of the patched RTL
  before routing (``make eco2-equiv``), and sign-off's ``frozen`` holds the
  ports, pins, pin order, outline, base layers and the unchanged metal and
  via layers to the base's final DEF.

9.2 ECO 2
---------

ECO 2 changes STATUS and ID of the grade (interface specification, section
10) by seven spare cells of the top's clusters beside the register block,
with 21 nets rerouted on M1 to M6 and M7 to M9 unchanged (runs P33 and
P36, sign-off run S78). No cell was added, removed, moved or resized, and
no hold buffer was needed. The new read paths leave the top's worst setup
slack at +57.0 ps against +80.0 ps before ECO 2 (S77), and flat timing of
the whole grade at 888 ps stays at +19.2 ps setup and +11.9 ps hold (P36).
Its top ``tue_top_1125_eco2`` is the grade's shipped top. Its partitions and
their views are those of ``tue_top_1125``, and its own hand-off views are
written from its final database.

10 Crosstalk
============

The chip's integrator will time the block with crosstalk. The installed
timing tools have no analysis of timing windows, so the block reports a
static bound instead (``make crosstalk``, run by ``make signoff`` after the
sign-off runs, ``scripts/crosstalk/bound.py``). Every coupling capacitance
counts twice on late paths, as if every aggressor switched against its
victim, and not at all on early paths, as if every aggressor switched with
it. The bound is pessimistic by construction and is reported, not judged
against a limit. Its use is in where it loses time.

10.1 Method
-----------

- **Levels.** The shipped levels of both grades (``tue_bank``,
  ``tue_norm``, ``tue_top_eco1``; ``tue_bank_1125``, ``tue_norm_1125``,
  ``tue_top_1125_eco2``) and each shipped top flat with its partitions. A
  top alone reads its partitions' timing views.
- **Parasitics.** Sign-off's own extraction of each final layout, which
  holds coupling capacitances (407,966 in the bank's, 329,950 in the
  released top's). The flat run reads each partition's at every copy.
  Coupling between the top's wires and a partition's wires is in neither
  level's extraction, so the flat bound leaves it out.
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
figures are estimates. No worst setup endpoint and at most 10 of the worst
100 hold endpoints of any level touch a register file.

10.2 Slack under the bound
--------------------------

The table below gives the worst slack at factor 1 and under the bound, with
the total negative slack and the failing endpoints under the bound, in
``func`` mode. No endpoint fails at factor 1. In ``shift`` mode setup stays
positive everywhere (at least +351 ps at the tops), and hold equals
``func`` mode's within 8 ps of total negative slack.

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
``tue_top_eco1``          setup  +133.59     -52.83      -730.4        26         +0.24
``tue_top_eco1``          hold   +10.45      -20.47      -1,561.7      230        +0.00
flat, released grade      setup  +23.88      -133.42     -36,996.5     1,363      +5.10
flat, released grade      hold   +10.45      -20.47      -1,531.1      218        +1.06
``tue_bank_1125``         setup  +24.23      -40.04      -4,379.5      268        +0.00
``tue_bank_1125``         hold   +13.60      -2.63       -6.3          5          -0.00
``tue_norm_1125``         setup  +24.24      -1.96       -3.8          2          +0.00
``tue_norm_1125``         hold   +11.71      +0.88       0.0           0          -0.25
``tue_top_1125_eco2``     setup  +57.01      -163.40     -3,197.5      67         +0.00
``tue_top_1125_eco2``     hold   +11.69      -20.47      -1,490.0      208        -0.00
flat, 1,125 MHz grade     setup  +24.23      -163.40     -76,357.1     1,851      +5.07
flat, 1,125 MHz grade     hold   +11.69      -20.47      -1,534.9      237        -0.22
========================  =====  ==========  ==========  ============  =========  ===========

The flat references are compared with flat timing (``make flat-timing``),
which reads the flow's extraction, so they differ by about 5 ps at SS. The
top's worst setup path under the bound in the 1,125 MHz grade is ECO 2's
read path from ``u_regs.request_seen_q`` through the x1 spare gates to
``u_regs.response_rdata_q[9]``.

10.3 Where the loss lies
------------------------

For the worst 100 endpoints of each level in ``func`` mode, the table below
splits the loss (factor-1 slack minus bound slack) into the data path, the
launch clock, the capture clock and the change of common-path credit, and
gives the share of the loss on clock branches, on partition nets and on the
top's other nets. The check's own setup or hold time counts with the data
path. The top's bin bus and tap return carry none of it: no path through
them is among the worst 100 of any level.

========================  =====  =======  =======  =======  =======  ======  ======  =========  ======
Level                     Check  Loss     Data     Launch   Capture  Credit  Clock   Partition  Top's
                                 (ps)     (ps)     (ps)     (ps)     (ps)    share   share      other
                                                                                                share
========================  =====  =======  =======  =======  =======  ======  ======  =========  ======
``tue_bank``              setup  5,809    3,394    1,257    1,158    0       42%     58%        0%
``tue_bank``              hold   1,440    814      177      561      -111    44%     56%        0%
``tue_norm``              setup  3,236    1,683    779      774      0       48%     52%        0%
``tue_norm``              hold   852      474      93       371      -86     44%     56%        0%
``tue_top_eco1``          setup  19,126   13,591   3,014    2,520    0       29%     0%         71%
``tue_top_eco1``          hold   4,303    1,525    977      1,903    -102    65%     0%         35%
flat, released grade      setup  11,123   3,609    3,786    3,728    0       68%     31%        2%
flat, released grade      hold   4,303    1,525    977      1,903    -102    65%     0%         35%
``tue_bank_1125``         setup  6,593    3,005    1,801    1,787    0       54%     46%        0%
``tue_bank_1125``         hold   1,622    699      333      857      -267    57%     43%        0%
``tue_norm_1125``         setup  3,229    1,502    860      868      0       54%     46%        0%
``tue_norm_1125``         hold   923      505      149      394      -125    45%     55%        0%
``tue_top_1125_eco2``     setup  18,928   13,424   3,047    2,456    0       29%     0%         71%
``tue_top_1125_eco2``     hold   4,289    1,537    952      1,899    -99     64%     0%         36%
flat, 1,125 MHz grade     setup  13,832   5,506    4,260    4,066    0       60%     18%        22%
flat, 1,125 MHz grade     hold   4,318    1,550    932      1,933    -97     64%     0%         36%
========================  =====  =======  =======  =======  =======  ======  ======  =========  ======

The setup credit is held at factor 1, so its column is 0. The credit that
the bound would have returned on the same paths is 1,544 ps in the bank,
1,475 ps at the released top and 6,640 ps flat in the released grade. The
reference register of the port budgets moves by up to +34.4 ps late and
-33.6 ps early at the tops, and by up to +21.0 / -20.4 ps in the
partitions. Port paths count from its factor-1 arrival, so this change is
outside the table.

10.4 Coupling share
-------------------

The table below gives coupling capacitance over total wire capacitance,
from sign-off's extraction, for the clock nets of each level by tree level
(0 is the net at the clock pin) and for the top's buses.

=====================  ======================================================  ==========  ==========
Level                  Clock nets, tree level 0 / 1 / 2 / ...                   Bin bus     Tap return
=====================  ======================================================  ==========  ==========
``tue_bank``           16 / 25 / 28 / 28 / 33%                                 n/a         n/a
``tue_norm``           19 / 17 / 20 / 19%                                      n/a         n/a
top (both grades)      20 / 41 / 31 / 38 / 40 / 33 / 23 / 22%                  49.6%       59.6%
``tue_bank_1125``      28 / 37 / 31 / 26 / 29%                                 n/a         n/a
``tue_norm_1125``      12 / 27 / 23 / 19%                                      n/a         n/a
=====================  ======================================================  ==========  ==========

The tops of both grades share their clock tree and buses (the grade's top is
an ECO on the released top). The buses have the highest share of any net
class, but their paths have slack enough that none reaches the worst 100.

10.5 What the integrator should expect
--------------------------------------

A chip-level analysis with timing windows will find far less than this
bound. Where it finds a miss, the bound points to the clock branches first.
They carry 44 to 65% of the hold loss in every level, and 42 to 68% of the
setup loss in every level except the tops alone (29%), whose register block
loses most on its data paths. Only a few nets near each tree's root carry
the tree builder's double-spacing rule (the bank's final DEF gives it to 9
of its 82 clock nets), and the leaf nets have none. The smallest layout
change for that class is a double-spacing rule on every clock net of the
tree. The data-path loss inside the
partitions and on the top's register block comes from short, weakly driven
nets, where driver sizing is the smallest change. The top's buses would
take spacing or shielding only if a chip-level run showed them failing.
Release 1.4 makes none of these changes.

10.6 Revision 2
---------------

Revision 2 of the 1,125 MHz grade (section 11) repairs hold under the
bound, and ``make crosstalk-judge`` holds its hold rows to zero. The table
below gives its rows in ``func`` mode beside the grade's release 1.3 levels
of section 10.2 (P39, S111 to S113).

========================  =====  ==========  ==========  ============  =========
Level                     Check  Factor 1    Bound       Bound TNS     Failing
                                 WNS (ps)    WNS (ps)    (ps)          endpoints
========================  =====  ==========  ==========  ============  =========
``tue_bank_1125_r2``      setup  +24.24      -58.37      -2,614.4      178
``tue_bank_1125_r2``      hold   +15.72      +7.71       0.0           0
``tue_norm_1125_r2``      setup  +26.00      +2.82       0.0           0
``tue_norm_1125_r2``      hold   +14.76      +10.67      0.0           0
``tue_top_1125_r2``       setup  +56.25      -124.62     -7,824.6      189
``tue_top_1125_r2``       hold   +14.27      +3.75       0.0           0
flat, revision 2          setup  +24.29      -131.89     -74,160.3     2,032
flat, revision 2          hold   +14.27      +3.55       0.0           0
========================  =====  ==========  ==========  ============  =========

The split of the loss over the worst 100 endpoints (section 10.3):

========================  =====  ======  =========  ======
Level                     Check  Clock   Partition  Top's
                                 share   share      other
                                                    share
========================  =====  ======  =========  ======
``tue_bank_1125_r2``      setup  44%     56%        0%
``tue_bank_1125_r2``      hold   47%     53%        0%
``tue_norm_1125_r2``      setup  50%     50%        0%
``tue_norm_1125_r2``      hold   62%     38%        0%
``tue_top_1125_r2``       setup  43%     0%         57%
``tue_top_1125_r2``       hold   51%     0%         49%
flat, revision 2          setup  39%     28%        33%
flat, revision 2          hold   43%     38%        19%
========================  =====  ======  =========  ======

The coupling share of the clock nets by tree level (section 10.4) with the
spacing rule on every clock net:

=====================  ======================================================
Level                  Clock nets, tree level 0 / 1 / 2 / ...
=====================  ======================================================
``tue_bank_1125_r2``   26 / 34 / 31 / 25 / 31%
``tue_norm_1125_r2``   13 / 19 / 22 / 20%
top (revision 2)       10 / 44 / 35 / 32 / 30 / 30 / 26%
=====================  ======================================================

The rule halves none of these shares. Against release 1.3's partitions the
bank's levels moved by -3 to +2 points and the normalizer's by at most 1,
but for 8 points less at level 1. The top's tree is a new one with seven
levels, and its shares lie between 26 and 44% below the pin. What moved the
hold rows is the repair under the bound, not the rule. The bank's setup
bound is worse than release 1.3's (-58.4 against -40.0 ps), because its
hold cells lengthen the paths that the bound doubles. The top's worst
setup path under the bound runs from the normalizer's ``out_tag[0]`` to
``u_xbar_e.fwd_q[110]``. ECO 2's chain of x1 spare gates is gone from the
revision's top.

11 Revision 2 of the 1,125 MHz grade
====================================

Revision 2 re-makes the 1,125 MHz grade in all layers and stands beside
release 1.3's grade, which stays buildable and held by its list. It has
ECO 2's function synthesized: STATUS reads 0x0000_07F0 after a core reset
and ID reads 0x5455_4502, as in ECO 2's top, and latency is 15 cycles in
every bank. It is a drop-in for release 1.3's shipped levels: ports, pins,
pin order and outline are held to ``tue_top_1125_eco2``, ``tue_bank_1125``
and ``tue_norm_1125`` by sign-off's ``frozen`` check. Clocks, modes, port
budgets and limits are the grade's (section 8).

11.1 Views
----------

``make handoff`` gathers the revision under ``build/handoff_1125_r2`` from
the folders ``tue_bank_1125_r2``, ``tue_norm_1125_r2`` and
``tue_top_1125_r2``, with the same file names and check as the other grades
(section 1.1). A chip-level run must take one grade's views throughout.

11.2 What differs
-----------------

- **Layout.** Every level is laid out anew at 888 ps: the partitions from
  ``rtl/`` with the grade's floorplan, pin and grid scripts, the top from
  ECO 2's patched copy on section 6 of the plan. The grade entry ``1125r2``
  in ``flow/grades.mk`` carries the revision's settings, so release 1.3's
  grade is rebuilt unchanged.
- **Clock nets.** Every clock net, from the clock pin to the register and
  register file clock pins, carries a non-default rule of twice the minimum
  spacing. Two BUFx2 follow the ``aclk`` port of the top.
- **Hold.** A stage after detailed routing repairs hold at FF under the
  crosstalk bound (section 10.6). The top's hold cells sit mostly in the
  crossbars, the middle column and the service channel.
- **Spare cells.** The same clusters and names as release 1.3 (section 9),
  every spare flop of a partition on an ungated leaf, and at the top 11 more
  clusters: 5 beside the register block and the capture logic, 2 in the port
  strip and 4 in the service channel (``doc/spare_map_r2.rst``).
- **Budgets.** The partitions' port registers sit within 1.2 ps of release
  1.3's partitions at SS (bank 210.6 / 178.1 ps late / early, normalizer
  181.8 / 152.6 ps, measured by the clock-tree check), so the revision's
  budget set keeps release 1.3's values.

The table below gives the clock figures that the chip's tree must meet,
measured by the clock-tree check (flat, the layout tool's extraction, the
derates) on ECO 2's top and on the revision's top (P39). This measure sits
4 to 13 ps below sign-off's own figure of section 2.2.

======================  ==================  ==================
Mean at the top's       ``tue_top_1125_``   ``tue_top_1125_r2``
registers, late /       ``eco2``
early (ps)
======================  ==================  ==================
``clk`` at SS           320.4 / 276.2       337.3 / 290.8
``clk`` at FF           168.9 / 146.5       181.0 / 156.8
``aclk`` at SS          240.5 / 201.8       250.4 / 215.6
``aclk`` at FF          135.3 / 114.0       136.1 / 118.0
======================  ==================  ==================

The revision's ``clk`` registers are 10 to 17 ps later than ECO 2's, and
its ``aclk`` registers 14 ps later early at SS, against the plan's 10 ps.
This is an open item (``signoff/pending``). In a chip whose tree is built
for release 1.3's top, the revision's registers fire that much later than
the neighbours', which costs hold on the capture inputs and setup on the
tap and bus outputs.

