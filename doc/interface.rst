.. ============================================================================
.. interface.rst : ports, registers and ordering rules
.. ============================================================================

=====================================
Openbill-TUE interface specification
=====================================

Openbill-TUE is the tap-update engine of a coherent optical receiver. This
document gives what is seen at its ports and registers in release 1.1, fully
enough to build a testbench from. It describes the 1,125 MHz grade of release
1.3 first. The released grade (``clk`` at 0.941 ns) keeps release 1.1's
function, and differs from it only in STATUS and ID (section 6). The
arithmetic behind the returned taps is given in the Openbill-TUE design
specification, sections 5 and 6. The changes from release 1.0 are listed in
section 9, and those of release 1.3 in section 10.

1 Ports
=======

The ports are grouped by interface, and every interface sits on one edge of
the block. The table below lists them. Directions are seen from the block.

==================  =====  ====  =====  ========================================
Port                Width  Dir   Clock  Use
==================  =====  ====  =====  ========================================
``clk``             1      in           core clock, 1.0625 GHz
``rst_n``           1      in           core reset, active low, asynchronous
``cap_valid``       2      in    clk    one valid per capture lane
``cap_ready``       2      out   clk    both bits always equal
``cap_bin``         16     in    clk    bin index, lane l at [8l+7:8l]
``cap_x``           128    in    clk    input spectrum, lane l at [64l+63:64l]
``cap_err``         128    in    clk    error, lane l at [64l+63:64l]
``tap_valid``       2      out   clk    one valid per tap output lane
``tap_bin``         16     out   clk    bin index, lane l at [8l+7:8l]
``tap_data``        768    out   clk    16 taps, lane l at [384l+383:384l]
``aclk``            1      in           AXI4-Lite clock, ``clk`` divided by 2
``aresetn``         1      in           AXI4-Lite reset, active low, asynchronous
``s_axi_awvalid``   1      in    aclk   write address channel
``s_axi_awready``   1      out   aclk
``s_axi_awaddr``    16     in    aclk
``s_axi_wvalid``    1      in    aclk   write data channel
``s_axi_wready``    1      out   aclk
``s_axi_wdata``     32     in    aclk
``s_axi_wstrb``     4      in    aclk
``s_axi_bvalid``    1      out   aclk   write response channel
``s_axi_bready``    1      in    aclk
``s_axi_bresp``     2      out   aclk
``s_axi_arvalid``   1      in    aclk   read address channel
``s_axi_arready``   1      out   aclk
``s_axi_araddr``    16     in    aclk
``s_axi_rvalid``    1      out   aclk   read data channel
``s_axi_rready``    1      in    aclk
``s_axi_rdata``     32     out   aclk
``s_axi_rresp``     2      out   aclk
``scan_en``         1      in           scan shift enable, 0 in functional use
``scan_mode``       1      in           scan mode, 0 in functional use
``scan_in``         23     in           scan chain inputs
``scan_out``        23     out          scan chain outputs
==================  =====  ====  =====  ========================================

Both clocks come from one source with rising edges aligned. Every ``aclk``
rising edge is also a ``clk`` rising edge. Outputs change only after a rising
edge of their clock. In functional use ``scan_en`` and ``scan_mode`` are 0 and
``scan_in`` is don't-care. ``scan_out`` carries no functional meaning.

2 Data formats
==============

A bin has an index from 0 to 255. Bins arrive as pairs k and k+128, with
k = bin[6:0]. Each capture lane carries four modes. Mode j (0 to 3) of a lane
occupies bits [16j+15:16j] of that lane's 64-bit field, with I at bits [7:0]
and Q at bits [15:8] of the mode, both in two's complement from -128 to 127.
The same layout holds for ``cap_x`` (input spectrum x_j) and ``cap_err``
(error e_i).

Every bin has 16 complex taps W[i][j], with i the error mode and j the input
mode. Its tap number is t = 4i + j. Inside the block a tap holds 16-bit I and
Q in two's complement. On the tap output each tap is rounded to 12 bits. Tap t
of lane l occupies ``tap_data[384l+24t+23:384l+24t]``, with I at the low 12
bits and Q at the high 12 bits of the field.

3 Capture interface
===================

3.1 Normal operation
--------------------

A lane transfers when its ``cap_valid`` bit and ``cap_ready`` are both high at
a rising edge of ``clk``. That edge is the bin's acceptance. The source sends a
pair in one cycle, bin k on lane 0 and bin k+128 on lane 1, so that
``cap_bin`` lane 0 holds {0, k} and lane 1 holds {1, k}. One sampled block is
the 128 pairs with k in bit-reversed order: 0, 64, 32, 96, 16 and so on. A
block may follow the previous one at once. Every pair updates the taps of
both its bins, and both updated bins leave on the tap output.

``cap_ready`` is low while the core is in reset and during the clear sweep
after it. It is also low for single cycles in which the block opens a slot
for a tap access or holds a pair that waits, and for up to four cycles in a
row while a tap access that has waited 8 cycles drains the capture stage
(Openbill-TUE design specification, section 7.3). It can also be low for one
cycle after a transfer that is discarded (section 3.2). The source must keep
a pair, unchanged, until it is accepted. Data on a lane whose ``cap_valid`` is
low is ignored.

3.2 Pairs that break the rules
------------------------------

The table below gives the outcome of each transfer that breaks the rules of
section 3.1. A discarded bin changes no tap and no power and produces no
output. The error bits are in the STATUS register (section 6).

================================================  =============================  ==============
Case                                              Outcome                        STATUS bit set
================================================  =============================  ==============
one lane transfers without the other              the bin is discarded           LANE_ERR
lane 0 bin[7] = 1, or lane 1 bin[7] = 0           both bins are discarded        LANE_ERR
both lanes correct but bin[6:0] differ            both bins are discarded        PAIR_ERR
a pair repeated at once (k, k)                    processed; the second waits    none
a pair skipped, so that two pairs in a row        processed; the second waits    none
have equal k[6]
================================================  =============================  ==============

The bit reads 1 in every STATUS read whose address is accepted after the
transfer, until it is cleared.

A pair waits in the capture stage when the previous pair used the same banks
in the cycle before. The wait is one cycle. While pairs wait, ``cap_ready``
can go low, and the latency of a waiting pair grows by its wait.

4 Tap output interface
======================

A lane's ``tap_valid`` is high for one ``clk`` cycle for each bin that leaves,
with its index on ``tap_bin`` and its 16 updated taps on ``tap_data``. The
equalizer always takes the taps, so the interface has no ready. Both bins of a
pair leave in the same cycle, lane 0 with bin k and lane 1 with bin k+128.
Bins leave in the order in which they were accepted.

The latency is 15 ``clk`` cycles for every bin and every bank. A pair accepted
at edge n leaves with ``tap_valid`` high after edge n+15, when it did not wait
(section 3.2). ``tap_bin`` and ``tap_data`` are don't-care while ``tap_valid``
is low.

5 AXI4-Lite interface
=====================

5.1 Transfers
-------------

The slave follows AXI4-Lite with 16-bit addresses and 32-bit data, without the
PROT signals. Address bits [1:0] are ignored. The slave handles one access at
a time. It takes a write address and its data in either order. It chooses its
next access at a rising edge of ``aclk`` from the VALID signals that it
samples there. The first edge at which it chooses is the first ``aclk`` edge
after the handshake of the previous response. A write address or write data
waiting at that edge is taken before a waiting read address, and a read
address that waits alone at that edge is accepted at the next edge, ahead of a
write that arrives in between. A new access is accepted only after the
response of the previous one has been accepted by the master.

A write's response (BVALID) is sent once the write has taken effect. For a tap
write that is after the bank has written the tap. A read's response (RVALID)
is sent with its data. The time from an access's last handshake (the later
of AW and W for a write, AR for a read) to its response VALID depends on
where the access goes, as the table below gives. For an access whose last
handshake is at ``aclk`` edge n, BVALID or RVALID rises at edge n + T, under
any capture input that section 3 allows and with the core out of reset.

=================================  ===================
Access                             T (``aclk`` cycles)
=================================  ===================
register, or answered with SLVERR  2
tap read or write                  9 to 15
=================================  ===================

The responses are listed below.

===================================================  ======  ===========================
Access                                               BRESP   Effect
                                                     RRESP
===================================================  ======  ===========================
register or tap address in section 6                 OKAY    as the register map says
write to a read-only register                        OKAY    none
tap write with WSTRB other than 4'b1111              SLVERR  none
address outside the map                              SLVERR  none, read data 0
access held when the core reset asserts              SLVERR  none (section 7)
===================================================  ======  ===========================

Register writes honour WSTRB byte by byte.

6 Register map
==============

The registers are 32 bits wide. Bits not listed read 0 and ignore writes. The
table below gives the map.

=============  ========  ======  ===========  ========================================
Address        Name      Access  Reset        Fields
=============  ========  ======  ===========  ========================================
0x0000         CTRL      RW      0x0000_0000  [0] ENABLE, adaptation on
0x0004         MU        RW      0x0000_2000  [15:0] step size mu, unsigned
0x0008         LEAK      RW      0x0000_0000  [3:0] leak shift m, 0 disables leakage,
                                              [5:4] INTERVAL, the taps leak every
                                              2^(4+INTERVAL) updates
0x000C         STATUS    RW1C    0x0000_07F0  [0] LANE_ERR, [1] PAIR_ERR (write 1 to
                         RO                   clear), [10:4] UPDATE, the update count
0x0010         ID        RO      0x5455_4502  block identifier
0x4000-0x7FFC  TAP       RW      0            one tap: address[13:6] = bin,
                                              address[5:2] = tap t, data [15:0] I and
                                              [31:16] Q, both 16-bit two's complement
=============  ========  ======  ===========  ========================================

The released grade differs in two registers, as the table below gives. Its
STATUS bits [31:8] read 0.

========  ===========  ================================================
Register  Reset        Fields that differ
========  ===========  ================================================
STATUS    0x0000_00F0  [7:4] UPDATE, the low four bits of the update count
ID        0x5455_4501  block identifier
========  ===========  ================================================

6.1 Updates and sampled settings
--------------------------------

An update starts with each accepted pair whose k is 0. A discarded pair
(section 3.2) starts none, even when its k is 0. At that pair the block adds
1 to its update count, which is 7 bits wide and wraps from 127 to 0, and
samples its settings. The step size becomes MU when ENABLE is 1 and 0
otherwise, the leak shift becomes m when ENABLE is 1 and 0 otherwise, and
INTERVAL is taken as it stands. These values apply to that pair and to every
pair up to the next pair with k = 0. Both bins of a pair therefore always use
the same values, and a change of MU, LEAK or CTRL in mid-update takes effect
from the next update. UPDATE shows the whole count, so that software can
tell how many updates passed between two reads of STATUS up to 127. After a
core reset the count is 127 (UPDATE reads 127, STATUS 0x0000_07F0) and the
sampled step size and leak shift are 0, so pairs before the first pair with
k = 0 change no tap. In the released grade UPDATE shows the low four bits of
the count, which read 15 after a core reset and wrap from 15 to 0.

The count of an update is the value reached at its first pair, so the first
update after a core reset has count 0. The taps leak in an update whose count
has its low 4 + INTERVAL bits at 0, with INTERVAL as sampled for that update,
and only when the sampled leak shift is not 0. With INTERVAL held, the taps
therefore leak in the first update after a core reset and then in every
16th, 32nd, 64th or 128th update. The table below gives the counts of the
leaking updates.

========  ==============  ====================================
INTERVAL  Leak interval   Counts of the leaking updates
========  ==============  ====================================
0         16 updates      0, 16, 32, 48, 64, 80, 96 and 112
1         32 updates      0, 32, 64 and 96
2         64 updates      0 and 64
3         128 updates     0
========  ==============  ====================================

A change of INTERVAL never restarts the count. The first leak after a change
falls on the next count that the new value selects, which can be the update
that follows the change.

6.2 Tap window
--------------

A tap read returns the tap's 16-bit value, before rounding. A tap write
replaces it. Tap t of bin b lies at 0x4000 + 64b + 4t. Updates of that bin
that come after the write apply to the written value.

7 Resets
========

7.1 Core reset (``rst_n``)
--------------------------

``rst_n`` may fall at any time. The core reset takes effect two or three
``clk`` edges after the fall. From that edge on, ``cap_ready`` is low, no
capture transfer completes, ``tap_valid`` is low, and every bin in flight is
dropped. Bins whose taps left before that edge are not affected. The registers
return to their reset values.

When ``rst_n`` rises, the core leaves reset four or five ``clk`` edges later
and clears its memories in a sweep of 128 cycles: every tap becomes 0 and
every smoothed power becomes 0. ``cap_ready`` rises, and AXI4-Lite accesses are
accepted again, within 140 ``clk`` cycles after ``rst_n`` rises.

A core reset alone leaves the AXI4-Lite channels running. A response that the
core sent before the reset took effect is still delivered unchanged, by the
first ``aclk`` edge after that edge. Every other access is answered with
SLVERR. AWREADY, WREADY and ARREADY are low from the first ``aclk`` edge after
the core reset takes effect until the sweep ends. An access accepted at that
edge is answered with SLVERR.

7.2 AXI4-Lite reset (``aresetn``)
---------------------------------

``aresetn`` may fall at any time. BVALID and RVALID go low one or two ``aclk``
edges after the fall, so they are low at every ``aclk`` edge that follows an
edge at which ``aresetn`` is low, the first edge after its rise included. The
reset takes effect one edge later, two or three ``aclk`` edges after the fall.
From that edge on AWREADY, WREADY and ARREADY are low and any access that the
slave holds is dropped without a response. A response that the master has not
taken by the edge at which BVALID and RVALID go low is cleared and never sent.
The core keeps running, and the capture and tap interfaces are not affected.
An access that had already been passed to the core may still take effect, but
its response is never sent. When ``aresetn`` rises, the slave leaves reset
four or five ``aclk`` edges later, and keeps AWREADY, WREADY and ARREADY low
until any such access has left the core. The first access after that receives
its own response.

8 Ordering where requests meet
==============================

The table below gives the outcome, or states that the order is free, wherever
two requests can meet on one address or resource.

=====================================================  ===============================================
Case                                                   Outcome
=====================================================  ===============================================
update and tap access on the same bin                  The access takes effect between two updates of
                                                       the bin, at one point between the end of its
                                                       address handshake and its response. An update
                                                       is ordered before the access when its taps left
                                                       before the access's address handshake, and
                                                       after it when its pair is accepted after the
                                                       access's response. In between, the order is
                                                       free. A read returns the value after every
                                                       update ordered before it. Updates ordered after
                                                       a write apply to the written value.
two tap accesses                                       in the order of their responses (one at a time)
write and read waiting at the same ``aclk`` edge        the write first
MU, LEAK or CTRL write and a pair with k = 0           a write answered before the pair's acceptance
                                                       applies to that update; a write whose address
                                                       is accepted after the pair has left the capture
                                                       stage applies to the next one; in between the
                                                       order is free
STATUS error bit set and cleared in the same cycle     the bit stays set
STATUS read and a pair with k = 0                      UPDATE reads the count from before the pair if
                                                       the pair is accepted after the read's response,
                                                       and from after it if the pair has left the
                                                       capture stage before the read's address is
                                                       accepted; in between the order is free
a bin updated again while its write-back is in flight  the second update uses the result of the first
=====================================================  ===============================================

9 Changes from release 1.0
==========================

Release 1.1 makes the leak interval programmable. The differences seen at the
ports and registers are listed below. STATUS, the ports and the timing of
every interface are unchanged.

- LEAK bits [5:4] hold INTERVAL and no longer ignore writes. A write of all
  ones reads back 0x0000_003F instead of 0x0000_000F, and a later write that
  leaves byte 0 alone keeps the interval that was set.
- The taps leak every 2^(4+INTERVAL) updates (section 6.1) instead of every
  16. The update count behind the rule is 7 bits wide instead of 4, and
  UPDATE shows its low four bits as before.
- With INTERVAL at 0, its reset value, the block behaves as release 1.0
  cycle for cycle.

10 Changes in release 1.3
=========================

Release 1.3 changes two registers of the 1,125 MHz grade. The ports, the
other registers and the timing of every interface are unchanged, and the
released grade is as in release 1.1.

- STATUS bits [10:4] show the whole seven-bit update count instead of its low
  four bits at [7:4]. The count reads 127 after a core reset, so STATUS reads
  0x0000_07F0 instead of 0x0000_00F0. UPDATE wraps from 127 to 0, and bits
  [31:11] and [3:2] read 0.
- ID reads 0x5455_4502 instead of 0x5455_4501.
