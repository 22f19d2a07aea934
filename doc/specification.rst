.. ============================================================================
.. specification.rst : design specification of the tap-update engine
.. ============================================================================

==================================
Openbill-TUE design specification
==================================

1 Overview
==========

Openbill-TUE is the frequency-domain 4x4 MIMO tap-update engine of a coherent
optical receiver DSP for coupled-core fiber. It takes one 256-bin FFT block
every 128 cycles from the equalizer's capture logic, scales each bin's error
by a step size normalized to the bin's smoothed input power, adds the
conjugate outer product of scaled error and input to the bin's 16 complex
taps, and returns the updated taps to the equalizer. It is built in ASAP7 at
1.0625 GHz and closed at SS, 0.63 V, 100 C. A second speed grade runs at
1.1261 GHz with the same ports, pins, outline and latency (section 17).

The ports, registers and their ordering rules are given in the Openbill-TUE
interface specification. This document gives the arithmetic, the pipeline,
the partitions and the physical plan of release 1.1, whose changes from
release 1.0 are listed in section 16. The main figures are listed below.

=======================================  ==========================  ============================
Figure                                   Value                       Source
=======================================  ==========================  ============================
core clock ``clk``                       1.0625 GHz (0.941 ns)       specification's limit
AXI4-Lite clock ``aclk``                 531.25 MHz (1.882 ns)       specification's limit
latency, acceptance to tap output        15 cycles, every bank       section 4
update period, sustained                 128 cycles without access   section 4
gradient products per bank per cycle     8 (``PRODUCTS``)            section 6
SRAMs                                    17 x 128x64 1R1W            section 10
=======================================  ==========================  ============================

2 Levels
========

The design has three sign-off levels. Each partition is instantiated with no
parameter override, so the four banks are one hardened design. A bank learns
nothing about its position. The crossbar addresses it through the port it is
wired to.

=============  ==============================  ===========================================  ==============
Level          Instances                       Contents                                     Cell estimate
=============  ==============================  ===========================================  ==============
``tue_top``    1                               capture and issue stage, crossbar halves,    12,000 own
                                               tap output registers, AXI4-Lite bridge,
                                               register block, reset synchronizers
``tue_norm``   ``u_norm``                      step normalizer, one SRAM                    20,000
``tue_bank``   ``u_bank0`` to ``u_bank3``      tap bank, four SRAMs                         22,000 each
=============  ==============================  ===========================================  ==============

The sizing parameter ``PRODUCTS`` in the package ``tue_pkg`` is the number of
complex gradient products per bank per cycle. The RTL implements 8, the
planned value, at which a bin takes two cycles in its bank.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

Both clocks come from the chip's clock generator, from one source, with rising
edges aligned. Every path between them is timed as synchronous. The table
below gives them.

=========  ===========================  ============================================  ==========
Clock      Period                       Use                                           Shift mode
=========  ===========================  ============================================  ==========
``clk``    0.941 ns                     everything but the AXI4-Lite bridge           10 ns
``aclk``   1.882 ns (``clk`` / 2)       AXI4-Lite bridge and its port registers       10 ns
=========  ===========================  ============================================  ==========

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. The
1,125 MHz grade runs ``clk`` at 0.888 ns and ``aclk`` at 1.776 ns
(section 17).

3.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each
goes through its own ``tue_reset_sync``: two flops that are set asynchronously
by the reset and released synchronously, followed by two plain flops of the
same clock. All logic and every port gate use the last of the four, so
both assertion and release reach the logic synchronously, and a reset that
falls close to an edge cannot leave flops in disagreement. The two extra flops
make assertion take effect two or three edges after the pin falls. BVALID and
RVALID alone are also gated by the first plain flop (``rst_first``), one edge
earlier, so that they are low at every ``aclk`` edge after one at which
``aresetn`` was low (interface specification, section 7.2).

All other flops have synchronous resets, because no ASAP7 scan flop has an
asynchronous one. Each partition receives its reset as a registered input
(``rst``, active high) from a register in the top.

A core reset drops every bin in flight, returns the registers to their reset
values and starts a clear sweep that writes every SRAM row in 128 cycles (taps
to 0, powers to 0). ``cap_ready`` is gated by the registered core reset at
the port. The AXI4-Lite ready outputs are registers of the bridge, which
fall at the next ``aclk`` edge, because gating them with a ``clk`` register
would leave an output path of 191 ps. Both stay low until the top's sweep
counter has passed the last partition's sweep (132 cycles after the release,
since the partitions' reset arrives one register later).

The bridge reads the core reset and the register bus reads the bridge's reset
as synchronous signals, because the clocks are related. The outcome of each
reset alone is given in the interface specification, section 7.

3.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
from the tester, ``scan_en`` is timed at the shift clock, and ``scan_mode`` is
1. ``scan_mode`` holds the reset synchronizers' asynchronous inputs inactive,
so that a shift cannot reset them. At-speed capture uses ``func`` timing,
because the on-chip clock controller outside the block issues the functional
clock.

4 Data flow and latency
=======================

A pair is accepted into the capture register at the south pins (edge 0). The
issue stage sends it to the normalizer, which scales both errors. The pair
then splits by lane into the two crossbar halves, each bin reaches its bank,
and its updated taps come back through the crossbar half to the tap output
register at the north pins. The table below gives the edge at which each
stage's register is loaded. The latency is exactly 15 cycles for every bank
and bin that does not wait.

=====  =========================================================  ============
Edge   Register loaded                                            Level
=====  =========================================================  ============
0      capture register (acceptance)                              ``tue_top``
1      normalizer input register (issue)                          ``tue_norm``
2      power SRAM read; mode powers                               ``tue_norm``
3      power read register, with forwarding; bin power            ``tue_norm``
4      leading zeros and reciprocal; power write-back             ``tue_norm``
5      step and shift                                             ``tue_norm``
6      error products, rounded and saturated (output register)    ``tue_norm``
7      forward register in the crossbar half                      ``tue_top``
8      bank input register                                        ``tue_bank``
9      tap SRAM read, half 0; products of half 0                  ``tue_bank``
10     tap read register, half 0; half 1 read                     ``tue_bank``
11     tap sum, leakage, saturation, write-back register, half 0  ``tue_bank``
12     bank output register, half 0 (rounded); half 1 write-back  ``tue_bank``
13     bank output register, half 1; return register, half 0      ``tue_bank``
14     return register, half 1; half assembly                     ``tue_top``
15     tap output register                                        ``tue_top``
=====  =========================================================  ============

The six cycles up to the limit of 21 are kept for timing fixes. A stage added
to a bank is added to every bank, so the latency stays equal.

Bins map to banks by bin[7:6]. Lane 0 feeds banks 0 and 1 on the west side,
and lane 1 feeds banks 2 and 3 on the east side. In bit-reversed order
consecutive pairs alternate in k[6], so each bank receives one bin every
second cycle and every bank is busy in every cycle at full rate. Each bin
takes two cycles in its bank, one for each half of its tap matrix. The update
period is 128 cycles, against the specification's limit of 136. Each tap
access takes one further cycle (section 7.3).

5 Step normalizer
=================

5.1 Power and smoothing
-----------------------

For each bin the instantaneous power is

    p = sum over j = 0..3 of (xI_j^2 + xQ_j^2),

an unsigned integer from 0 to 131,072 (18 bits). The smoothed power P is an
unsigned 32-bit number with 14 fraction bits. Row k of the normalizer SRAM
holds P of bin k in bits [31:0] and of bin k+128 in bits [63:32], so one row
read serves both lanes. Each bin updates its power as

    P_new = P_old - (P_old >> 4) + (p << 10),

with every shift logical. P never exceeds 2^31, so the sum cannot overflow.
P_old is the value after every earlier bin of the same index. A row read again
before its write-back has reached the SRAM is forwarded from the write-back
path. The write-back is off the latency path.

5.2 Step size
-------------

The step is computed from P_old, before the bin's own contribution, by a
leading-zero normalization and a 64-entry reciprocal table:

1. Q = P_old + 2^14 (delta = 1.0 in P's units), 32 bits.
2. z = the number of leading zeros of Q in 32 bits. Because Q >= 2^14, z lies
   from 0 to 17.
3. idx = bits [30:25] of (Q << z).
4. R = floor((2^22 - 1) / (64 + idx)), an unsigned 16-bit value from 33,026
   to 65,535.
5. S = (mu x R) >> 16, an unsigned 16-bit value, where mu is the sampled step
   size of the pair (interface specification, section 6.1).

S x 2^(z - 17) approximates mu x 2^14 / Q, so the scaled error is the error
times mu over the smoothed power in units of the LSB squared.

5.3 Error scaling
-----------------

Each of the eight error components c of a bin (I and Q of four modes, from
-128 to 127) is scaled as

    v  = c x S                                  (signed, 25 bits)
    sh = 17 - z                                 (0 to 17)
    e' = clamp((v + r) >>> sh, -127, 127),      r = 2^(sh - 1) when sh > 0, else 0

where >>> is an arithmetic shift. The rounding is half up, and the result is
saturated to the symmetric range, because +127.5 would otherwise wrap and
-128 would give a product of -128 x -128 that overflows 16 bits. A bin whose
power is 0 (after the clear sweep) has z = 17, sh = 0 and S = mu - 1, so its
scaled error saturates once \|c\| (mu - 1) exceeds 127.

6 Tap bank
==========

6.1 Row layout
--------------

Bank b holds the bins with bin[7:6] = b. Tap t = 4i + j lies in half h = i >> 1
of its bin's matrix. Row {bin[5:0], h} of SRAM j holds tap (2h, j) in bits
[31:0] and tap (2h+1, j) in bits [63:32]. One row read of all four SRAMs gives
the eight taps of one half. A tap word holds I in bits [15:0] and Q in bits
[31:16], both 16-bit two's complement.

6.2 Update
----------

For each tap of the half the bank forms the conjugate product of the scaled
error e'_i and the input x_j,

    pI = e'I_i x xI_j + e'Q_i x xQ_j
    pQ = e'Q_i x xI_j - e'I_i x xQ_j,

eight complex products (32 real 8 x 8 multiplies) per cycle. The magnitudes of pI and pQ
are at most 32,512. Each 16-bit component w of the tap becomes

    L     = (w >>> m) when the pair leaks and m != 0, else 0
    w_new = clamp(w + p - L, -32768, 32767).

The leak flag and m travel with each bin from the issue stage, so a bank needs
no update counter and no configuration port. w_new is written back and also
rounded for the output:

    o = clamp((w_new + 8) >>> 4, -2048, 2047).

The second saturation is needed because a tap saturated at 32767 would
otherwise round to 2048, which is -2048 in 12 bits.

6.3 Hazards
-----------

Every slot of the bank pipeline is one operation: half 0 or half 1 of a bin,
a tap read or a tap write. An operation's read is sampled by the SRAM in the
cycle after it enters the bank, and its write-back is sampled three cycles
later, so any operation that enters one to three slots after an earlier
operation on the same row reads a stale row. This happens when a pair is
repeated or returns two slots later (k, another pair, k), and when a tap access
meets an update. The bank keeps the rows of the last three operations in
flight, each with a mask of the taps it wrote, and selects the newest valid
source separately for each tap, falling back to the SRAM output. A tap write
enters with only its own tap in the mask, so forwarding it cannot disturb the
row's other seven taps. A register access is never held inside the bank.
Operations take effect in the order in which they enter the bank.

The read-modify-write loop runs from the tap read register through the
forward multiplexer, the leak shift, the three-input sum and the saturation to
the write-back register. It is the bank's critical loop and must close at SS
inside the SLVT limit.

6.4 Clear sweep
---------------

After its reset input falls, a bank writes zero to rows 0 to 127 of its four
SRAMs, one row a cycle, and the normalizer writes zero to every row of its
SRAM. No operation enters during the sweep.

7 Capture, issue and crossbar
=============================

7.1 Capture and issue
---------------------

The capture stage holds up to two pairs: the capture register at the port and
one further entry. ``cap_ready`` is a register, high when at most one entry
will be occupied after the next edge and no tap access needs the capture
stage drained (section 7.3), gated by the registered core reset.
Pairs that break the lane rules are discarded there (interface specification,
section 3.2).

In each cycle the issue stage sends at most one operation towards the banks:
the oldest waiting pair, or one tap access. A pair issues when neither of its
banks received a pair in the previous cycle. Because a tap access takes one
slot and a pair two, a bank is busy in cycle g exactly when a pair for it
issued in cycle g - 1 (its second half).

7.2 Update counter and settings
-------------------------------

The issue stage keeps the update count and the sampled step size, leak shift
and leak flag (interface specification, section 6.1). The count is 7 bits
wide and is reset to 127. In the released grade its low four bits are
UPDATE in STATUS, and in the 1,125 MHz grade all seven are (section 18). The
settings are sampled when the pair with k = 0 issues, and travel with each
pair through the normalizer (step size) and as a tag to the crossbar (leak
flag and m), so the step size and the leakage always change at the same pair.
The leak flag is decided at that pair from the count and INTERVAL, so the
count and INTERVAL stay in the issue stage.

7.3 Slots for tap accesses
--------------------------

A tap access takes one slot of its target bank. It issues in a cycle in which
no pair issues and its bank is not busy. When pairs arrive at full rate, the
capture stage opens such a cycle by holding ``cap_ready`` low for one cycle,
chosen so that the missing pair is the one that would have gone to the
target bank: when the pair just accepted has k[6] opposite to the target
bank's bin[6]. Because k[6] alternates, the access then issues into the free
half of the gap, and no accepted pair waits for it. The access itself waits in
the top. Only a slot marker (valid and bank) travels through the normalizer's
tag, so it reaches the crossbar in step with the pairs around it.

A stream at full rate whose pairs all have the k[6] of the target bank's
column, which repeated and skipped pairs allow (interface specification,
section 3.2), gives no such slot. Every cycle then either issues a pair of
that column or follows one, so the column is never free. The issue stage
therefore counts the cycles that a pending access has waited (``tap_wait_q``).
Once the count reaches 8, ``cap_ready`` is held low from the next edge until
the edge at which the access issues. At most one pair is then left in the
capture stage. In the longest case that pair waits one cycle and issues, its
column is busy in the next cycle, and the access issues in the cycle after,
four cycles after the count reached 8. An access therefore waits at most 12
cycles at the issue stage, and ``cap_ready`` is low for at most four cycles in
a row, the one-cycle drop for a waiting pair just before the hold included.
Against a stream of one column at full rate, which is accepted every second
cycle, each such access costs one pair (two cycles of capture).

The response time of an access is the sum of the stages below, counted in
``clk`` edges from the ``aclk`` edge h of its last handshake, for an access
that waits w cycles (0 to 12) at the issue stage. The bridge samples the
register block only at ``aclk`` edges, which are every second ``clk`` edge
from h.

==============  =============================================================
Edge            Register loaded
==============  =============================================================
h               handshake held in the bridge
h + 2           request toggle (launch, next ``aclk`` edge)
h + 3           register block: response of a register access, or tap request
h + 4           BVALID or RVALID of a register access (next ``aclk`` edge)
h + 4 + w       normalizer input register (issue, edge 1 of section 4)
h + 9 + w       normalizer output register with the slot marker (edge 6)
h + 10 + w      forward register in the crossbar half (edge 7)
h + 11 + w      bank input register (edge 8)
h + 15 + w      bank output register, and the SRAM samples a tap write
h + 16 + w      return register in the crossbar half
h + 17 + w      register block: response of a tap access
h + 18 + w      BVALID or RVALID of a tap access, w even (next ``aclk`` edge)
h + 19 + w      BVALID or RVALID of a tap access, w odd (next ``aclk`` edge)
==============  =============================================================

A register access is therefore answered two ``aclk`` cycles after its last
handshake. A tap access is answered 9 ``aclk`` cycles after it when it does
not wait, and at most 15 ``aclk`` cycles (30 ``clk`` cycles, at w = 11 or 12)
after it. These are the bounds of the interface specification, section 5.1.

7.4 Crossbar halves
-------------------

Each crossbar half has a forward register per lane, which drives the inner
bank's ``fwd_in``. The forward bus carries one valid for the near (inner)
bank and one for the far (outer) bank. The inner bank uses the first and
passes the bus on, unregistered, at ``fwd_out`` on its outer edge, with the
second valid moved into the first position. The far bank's results enter the
inner bank at ``pass_in`` and leave unregistered at ``pass_out`` beside its
own ``ret_out``. Both banks of a side therefore capture the forward bus at the
same edge and return at the same edge, and their latencies are equal by
construction. West: near bank 1, far bank 0. East: near bank 2, far bank 3.

Each bank returns one half (eight rounded taps) per cycle. The crossbar half
registers each bank's return, holds half 0 for a cycle and joins it with
half 1 into the lane's 384-bit output. Read data and write acknowledgements
go to the register block.

8 Partition interfaces
======================

8.1 Forward bus
---------------

The forward bus is 143 bits wide. Its fields are listed below.

=========  =======  ==============================================================
Bits       Field    Meaning
=========  =======  ==============================================================
[0]        near     operation for this bank
[1]        far      operation for the far bank
[3:2]      op       0 update, 1 tap read, 2 tap write
[9:4]      bin      bin[5:0]
[10]       leak     the pair leaks
[14:11]    m        leak shift
[78:15]    x        input x of the lane, layout as ``cap_x``; tap t in [18:15] for an access
[142:79]   err      scaled error e', layout as ``cap_err``; tap write data in [110:79]
=========  =======  ==============================================================

An update for a bank enters at edge n, and the bank takes half 0 in the slot
after n and half 1 in the next. No operation for the same bank enters at edge
n + 1. An access takes one slot.

8.2 Return bus
--------------

The return bus is 201 bits wide. Its fields are listed below.

=========  =======  ==============================================================
Bits       Field    Meaning
=========  =======  ==============================================================
[0]        valid    a result
[2:1]      op       0 half 0, 1 half 1, 2 read data, 3 write done
[8:3]      bin      bin[5:0]
[200:9]    data     tap 8h + n of the half at [24n+23:24n] relative, I in the low 12 bits;
                    read data in [40:9] as a tap word
=========  =======  ==============================================================

An operation that enters a bank at edge n returns at ``ret_out`` from edge
n + 4 on, for one cycle. Half 1 of an update therefore returns at n + 5. A
write is done when the SRAM has sampled it.

8.3 ``tue_bank`` ports
----------------------

==============  =====  ====  ==============================================
Port            Width  Dir   Use
==============  =====  ====  ==============================================
``clk``         1      in    core clock
``rst``         1      in    registered reset, active high
``fwd_in``      143    in    forward bus, registered inside
``fwd_out``     143    out   forward bus to the far bank, unregistered
``pass_in``     201    in    far bank's return bus
``pass_out``    201    out   ``pass_in``, unregistered
``ret_out``     201    out   own return bus, registered
``scan_en``     1      in    scan shift enable
``scan_mode``   1      in    scan mode
``scan_in``     4      in    scan chain inputs
``scan_out``    4      out   scan chain outputs
==============  =====  ====  ==============================================

8.4 ``tue_norm`` ports
----------------------

A pair sampled at ``in_*`` at edge n leaves at ``out_*`` from edge n + 5. The
tag is delayed by the same five edges whether or not a pair is valid.

==============  =====  ====  ==============================================
Port            Width  Dir   Use
==============  =====  ====  ==============================================
``clk``         1      in    core clock
``rst``         1      in    registered reset, active high
``in_valid``    1      in    a pair
``in_k``        7      in    k
``in_x``        128    in    inputs, layout as ``cap_x``
``in_err``      128    in    errors, layout as ``cap_err``
``in_mu``       16     in    sampled step size
``in_tag``      8      in    [0] slot valid, [2:1] slot bank, [3] leak, [7:4] m
``out_valid``   1      out   registered
``out_k``       7      out   registered
``out_x``       128    out   registered
``out_err``     128    out   scaled errors, registered
``out_tag``     8      out   registered
``scan_en``     1      in    scan shift enable
``scan_mode``   1      in    scan mode
``scan_in``     4      in    scan chain inputs
``scan_out``    4      out   scan chain outputs
==============  =====  ====  ==============================================

9 AXI4-Lite bridge and register bus
===================================

The bridge runs on ``aclk`` and turns each access into a single request on a
``clk`` register bus, with one access outstanding. Request and response each
cross by a toggle that the other side compares with its own copy, so the
exchange does not depend on the phase of ``aclk``. The register block answers
register accesses itself and sends tap accesses to the issue stage. It
answers a tap write after the bank's write-back and a tap read when its data
returns.

When the core reset takes effect, the bridge answers its outstanding access
with SLVERR, unless the register block had already sent its response, which
is passed on unchanged, and keeps its ready outputs low until the sweep ends. When the
bridge's own reset takes effect, the register block marks the outstanding
access as orphaned and drops its response, and reports busy until it has
left the core. The bridge keeps its ready outputs low while busy.

10 Memories, clock gates and synchronizers
==========================================

Every SRAM is the kit's ``fakeregfile_128x64`` 1R1W macro behind the wrapper
``tue_sram_128x64``, simulated by the project's own model of the macro, which
matches its LEF pins because the kit's model has other ports. A read and a
write of one row in one cycle return the old data. Reads are registered in the
macro, so data is valid in the cycle after the read is sampled. The macro has
only a typical timing view, so its arcs carry a 10% derate, and every figure
that rests on them is an estimate. Its clock-to-output is 218 ps in that view.

Clock gates are the kit's ICG cell behind ``tue_clock_gate``, with the test
enable on ``scan_en``. Synchronizers are behind ``tue_reset_sync``.

11 Floorplan
============

The die is a 5:1 strip between the equalizer (north) and the FFT and capture
buffer (south). The first estimate below is derived at an average cell area
of 0.12 um2 and 53% utilization (cells and SRAMs over the partition's area,
SRAM 280.9 um2 with its halo). A bank needs
(22,000 x 0.12 + 4 x 280.9) / 0.53 = 7,101 um2, so 84.5 x 84 um, and the
normalizer (20,000 x 0.12 + 280.9) / 0.53 = 5,058 um2, so 80 x 63.2 um. The
first synthesis replaces the cell areas, and the outline is derived again from
them at RTL freeze. From west to east the strip holds the regions below.

=======================================================  ============  ==========================
Region                                                   Level         First estimate (um)
=======================================================  ============  ==========================
west strip: AXI4-Lite bridge, port registers, scan and   ``tue_top``   10 x 92
reset pins
``u_bank0`` (R0), channel, ``u_bank1`` (R0)              ``tue_bank``  84.5 x 84 each, 4 channel
``u_xbar_w``, lane 0 crossbar half                       ``tue_top``   12 x 86
middle column: capture registers (south), ``u_norm``,    ``tue_top``,  80 wide, ``u_norm``
output assembly and tap registers (north)                ``tue_norm``  80 x 63.2
``u_xbar_e``, lane 1 crossbar half                       ``tue_top``   12 x 86
``u_bank2`` (MY), channel, ``u_bank3`` (MY)              ``tue_bank``  as the west pair
service channel along the north edge                     ``tue_top``   6 high, full length
=======================================================  ============  ==========================

The widths add to 10 + 2 x (84.5 + 4 + 84.5 + 12) + 80 = 460 um for a height
of 92 um (5.0:1).

The first placement replaced the estimate. It gave 3,069 um2 of cells and
SRAMs in a bank and 2,602 um2 in the normalizer (P01 to P03), with scan flops
and placement repair in, against 3,764 um2 and 2,681 um2 at the estimate's
cell area. The outline below is derived from those figures at 53%, with the
core 1.08 um inside each partition edge. The bank keeps its two columns of two
SRAMs (67.2 um) in a height of 78 um, and its width follows from the area:
3,069 / 0.53 / 75.84 + 2.16 = 78.5 um. The strip is then
10 + 2 x (78.5 + 4 + 78.5 + 12) + 80 + 4 = 440 um wide and 78 + 8 = 86 um
high (5.12:1), with the service channel on top and a 2 um margin below the
banks. The 4 um strip east of ``u_bank3`` gives the ties of its open
``pass_in`` pins room to be routed, which flush with the die edge they had
not (run P08).

===============  ==================  ==================  ===========================
Region           First estimate      Derived             Basis
===============  ==================  ==================  ===========================
``tue_bank``     84.5 x 84 um        78.5 x 78 um        first placement, 53%
``tue_norm``     80 x 63.2 um        80 x 65.2 um        first placement, 53%
die              460 x 92 um         440 x 86 um         widths and heights above
crossbar halves  12 um               12 um               what the banks leave
east strip       none                4 um                routing of the outer ties
===============  ==================  ==================  ===========================

At RTL freeze (commit 871ec83) the outline was derived once more from the
placed areas of run P11. The bank held 1,998 um2 of cells and 1,124 um2 of
SRAMs, 53.9% of its core, and the normalizer 2,313 um2 and 281 um2, 52.9%.
At 53% exactly the bank would be 79.8 um wide instead of 78.5 um. Both lie
within the 3 points that the floorplan check allows, so the outline above
stands. The crossbar halves are the channels between the inner banks
and the normalizer, so they are at most 12 um wide. The 786 tap pins and
``clk`` sit on the north edge of the middle column on M5 and M7, because M5
alone, at two tracks apart, gives only 833 places for 787 pins.

Partitions use M1 to M6, so the top crosses them only on M7. The outer banks
are therefore fed through the inner ones (section 7.4). In the bank the inner
edge is the east edge, and the mirrored east banks turn it towards the middle.
``fwd_in`` takes the south part of the inner edge, and ``ret_out`` and
``pass_out`` the north part, so the returns turn north into the tap registers.
``fwd_out`` and ``pass_in`` stand on the outer edge at the same heights as
``fwd_in`` and ``ret_out``, so that each faces the pins of the neighbouring
bank that it is wired to, and the wires across a channel are straight.

Each bank's four SRAMs (8.36 x 33.6 um, signal pins on one long edge on M4)
are mirrored so that their pins face east, towards the read-modify-write
logic. They stand in two columns of two from the west core edge, so that no
short row is left beside the first column. The second column follows a
channel of 14.968 um, which makes the column pitch 54 x 0.432 um, a multiple
of the M3 and M5 track pitches and of the site. With a 15 um channel its pins
lay off the tracks of the first column's pins, and the router left 694
violations at them (P06, P07). The normalizer's SRAM stands flush with the
north core edge in the middle of the partition, with its pins facing east
into the power pipeline. A strip of 5 um beside the pin edge of every SRAM is
kept free of the first placement for the hold buffers of its inputs
(section 14).

12 Power
========

Partitions route and strap through M6 and present their supply pins on M6.
The top adds M7 straps, and M8 and M9 for power only, and joins each partition
through a macro grid on M7. The static IR-drop limit of 3% per rail is shared
as 2% for the top, from its feed points to the partition pins, and 1% inside
each partition, because the drops of the levels add. Each SRAM is taken at
3 mW.

The straps of each level are listed below. The pitch is that of each net.

=============  ======  =====================  ==================================================
Level          Layer   Pitch                  Role
=============  ======  =====================  ==================================================
partitions     M1, M2  every row              rails
partitions     M5      2.7 um                 feeds the rails, at half the M6 pitch
partitions     M6      5.4 um                 supply pins of the partition
SRAMs          M5      2.16 um                crosses the SRAM's M4 supply bars and joins M6
``tue_top``    M1, M2  every row              rails
``tue_top``    M5, M6  5.4 um                 core grid of the top's own cells
``tue_top``    M7      10.8 um, 5.4 um over   joins M8 to the core grid and to the partitions'
                       the partitions         M6 pins
``tue_top``    M8      10.8 um                joins M9 to M7
``tue_top``    M9      21.6 um                supply pins of the block
=============  ======  =====================  ==================================================

The partitions' M5 straps stand at half the M6 pitch, because the rails beside
an SRAM's east edge, where its halo cuts the straps, were fed from 4.4 um
away, and the bank dropped 0.96% against its 1% share (run S3). The top's M8
straps and its M7 straps over the partitions were brought to half their first
pitch after the top dropped 3.99% against its 2% share (run S6). The top then
dropped 1.49% (run S8). In the closure run the drops were 0.41% in the bank,
0.43% in the normalizer and 1.45% at the top (runs S13 to S15), estimates
resting on the register file's typical view.

13 Test
=======

Scan is mux-D full scan, shifted on a 100 MHz clock. The table below gives the
chains. No chain crosses a partition boundary or a clock domain, and none ends
on a synchronizer's first stage. ASAP7's scan flop has only an inverted
output, so the chains invert. Scan ports are declared in the RTL of every
level and tied off until stitching.

===============  ======  ====================  ==============================
Level            Chains  ``scan_in`` bits      Domain
===============  ======  ====================  ==============================
``tue_bank``     4       bank b at [4b+3:4b]   ``clk``
``tue_norm``     4       [19:16]               ``clk``
``tue_top``      2       [21:20]               ``clk``
``tue_top``      1       [22]                  ``aclk``
===============  ======  ====================  ==============================

14 Timing budgets and Vt
========================

The top's port budgets are the specification's limits: capture inputs and
``cap_ready`` 425 ps, tap outputs 470 ps, AXI4-Lite 750 ps of external delay,
counted from the mean clock arrival at the port registers. The scan ports
carry nothing outside shift and take 5% of the period there, and 30% of the
shift period in shift (Openbill-TUE partition timing budgets, section 8).
Each partition port is registered inside the partition, except the
feedthroughs. The partition budgets are derived from the top's floorplan and
written into each partition's constraints. SLVT cells may be at most 28% of
the cells of every level. The Openbill-TUE integration notes give what the
chip must provide around the block: the hand-off views, the clocks' insertion
delays that the chip's tree must match, the reset sequence, the pin plan, the
supply connection and the scan chains.

Hold is repaired at the slow and the fast corner, after the clock tree and
again after global routing. Each partition is repaired to a hold slack of
16 ps, because its hold reads 4 to 6 ps less when it is timed flat inside the
top (run S3). The top is repaired to 5 ps only. The partitions keep their own
margin, and a larger one at the top buffers the nets between neighbouring
banks until their channels overflow at global routing. The SRAMs need 50 ps of
hold on their write data, which the repair covers with buffers in the strip
kept beside their pins (section 11). Every input port keeps its port buffer
through the repairs. The top's capture inputs take a delay cell
(``HB2xp67_ASAP7_75t_R``) as port buffer, because their hold read +0.5 ps in
flat timing of P14 against +5.4 ps in the top alone (run S8). In the closure
run the partitions kept +14.5 and +10.1 ps alone (runs S13 and S14) and
+16.0 and +15.6 ps in flat timing, the top +10.4 ps alone and +9.4 ps flat,
and the capture registers +22.3 ps flat (P22).

15 Size
=======

The table below compares the cell counts of the first synthesis and of the
first placement on the derived outline (run P04) with the estimates. Placed
counts include scan flops and placement buffers and leave out taps and
fill.

=============  ==========  ================  ==============  =============
Level          Estimate    First synthesis   Placed (P04)    Placed area
=============  ==========  ================  ==============  =============
``tue_bank``   22,000      12,042            13,148          3,069 um2
``tue_norm``   20,000      15,521            16,574          2,594 um2
``tue_top``    12,000      6,632             10,797          1,800 um2
all levels     120,000     70,321            79,963
=============  ==========  ================  ==============  =============

The banks are the largest shortfall. A bank's eight complex products per
cycle are 32 signed 8 x 8 multiplies, and a trial synthesis of one such
multiply with its registers gave 168 cells, 31 of them registers. The
multiplies therefore take about 4,400 of the bank's 12,000 cells, its 2,000
pipeline registers about as many again, and the sums, saturation, rounding
and forwarding the rest. ``PRODUCTS`` stays at 8, which comes nearest the
estimate: at 4 a bank would be smaller still and the update period would
double. No function was added or cut to move the counts.

16 Changes from release 1.0
===========================

Release 1.1 makes the leak interval programmable through INTERVAL in LEAK
(interface specification, sections 6.1 and 9). Only the top's own logic
changes, as listed below.

- The register block holds INTERVAL in LEAK bits [5:4], reset to 0.
- The update count of the issue stage is 7 bits wide instead of 4.
- The leak flag of an update is decided from the count and INTERVAL
  (section 7.2) instead of from the 4-bit count alone.

The partitions, their ports, the forward bus, the latency and the update
period are unchanged. With INTERVAL at 0 the block behaves as release 1.0
cycle for cycle. ``rtl/`` holds release 1.1's design, and every top is laid
out from it through the whole flow.

17 Speed grades
===============

The engine is built in two speed grades of release 1.1's design. The
1,125 MHz grade serves a receiver that samples at 144 GS/s, which over 128
parallel samples is a core clock of 1.125 GHz. It is a drop-in for the
released grade, so the chip's floorplan and the equalizer take either grade
unchanged. The table below compares the two.

==========================================  =======================  =======================
Figure                                      Released grade           1,125 MHz grade
==========================================  =======================  =======================
``clk``                                     0.941 ns (1.0625 GHz)    0.888 ns (1.1261 GHz)
``aclk``                                    1.882 ns, ``clk`` / 2    1.776 ns, ``clk`` / 2
shift clocks                                10 ns                    10 ns
latency, acceptance to tap output           15 cycles, every bank    15 cycles, every bank
update period                               136 cycles at most       136 cycles at most
ports, pins, pin order, outlines            section 11               the same
uncertainty, corners, OCV, port budgets     sections 3 and 14        the same
SLVT share, IR drop, layers, cell ceilings  sections 12 and 14       the same
==========================================  =======================  =======================

The grade changes STATUS and ID only (section 18.2) and adds no pipeline
stage. Its partitions are
synthesized and laid out again from the same RTL and floorplan scripts at
0.888 ns, with the partition budgets derived at that period (Openbill-TUE
partition timing budgets, section 9). Their pins, pin order and outline
equal the released partitions', and each keeps its clock insertion delay at
SS within 10 ps of the released one. The grade's top is laid out through
the whole flow at 888 ps with the grade's partitions, on the released top's
pins and outline. The constraints of
every level take the ``clk`` period from the variable ``CLK_PERIOD`` (941 ps
by default), and ``aclk`` is always twice it.

At 888 ps the normalizer needs more SLVT cells than at 941 ps. Its synthesis
prices their leakage at 0.12 instead of 0.08, and a leakage-recovery pass
after global routing keeps its final share at 26.8% (run P31). The bank
keeps 9.7%.

18 Spare cells and the grade's registers
========================================

A function change to a part whose base layers are made must cost metal masks
only, so every level of the 1,125 MHz grade holds spare cells from release
1.3. The released grade has none and keeps release 1.1's function.

18.1 Spare clusters
-------------------

A spare cluster holds the cells below, all RVT. Every spare input is on the
cluster's TIELO net, no input goes straight to a rail, and every output is
open. The combinational spares and the tie cells are ``dont_touch``. The
flop's D, SI and SE are on the tie net and its QN is open. Its clock joins
the nearest leaf clock net only where the level's first and last clock
arrivals stay within 0.1 ps, and stays on the tie net otherwise.

=========  ======  ==========================
Cell       Count   Instance names
=========  ======  ==========================
INVx1      2       ``spare_C_inv0``, ``inv1``
BUFx2      1       ``spare_C_buf0``
NAND2x1    2       ``spare_C_nand0``, ``nand1``
NOR2x1     2       ``spare_C_nor0``, ``nor1``
AOI22x1    1       ``spare_C_aoi0``
OAI22x1    1       ``spare_C_oai0``
SDFHx1     1       ``spare_C_flop0``
TIELOx1    1       ``spare_C_tielo0``
TIEHIx1    1       ``spare_C_tiehi0``
=========  ======  ==========================

C is the cluster's number in its level. The clusters stand on a grid over
the level's free rows, found from the rows, macros and blockages, whose
pitch (about 20 um) gives about 1% of the level's own cells. The top places
its grid in its own regions and adds three clusters beside the register
block and two beside the capture logic. The clusters are added to each
routed database after fill, with every other cell locked, in the gaps of
the fill, and their tie and clock nets are routed incrementally. Their
places are listed in the spare map (Openbill-TUE spare map).

18.2 STATUS and ID of the grade
-------------------------------

The 1,125 MHz grade widens STATUS.UPDATE to the whole seven-bit update count
at [10:4] and makes ID 0x5455_4502 (interface specification, section 6).
The count leaves the issue stage whole, and the register block reads it on
a STATUS read. The change is a patch of ``rtl/`` and of the testbench in
``designs/grade_1125``, which the build applies to a copy for each top of
the grade.

