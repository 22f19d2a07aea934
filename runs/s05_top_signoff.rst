.. ============================================================================
.. s05_top_signoff.rst : record of the top's sign-off runs
.. ============================================================================

==============================
S5 to S8: the top's sign-off
==============================

The top's first whole run (S5, on P12) stopped early in the timing checks,
because the partitions' timing views had no typical corner, which sign-off
times as well:

.. code-block:: text

   ERROR sdc          0 of 1 items passed
         error run: a macro's lib has no entry for TT, typical or typical

The partitions' abstracts now write slow, typical and fast views, each in a
run of its own, without rerouting the partitions. The early check then asked
for a budget above zero on every port in every mode, so the scan ports take
5% of the period outside in func, where they carry nothing.

The second run on P12 passed slack, clocks, corners, crossings and the
equivalence checks, and failed two items:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
         fail constant_output: ... s_axi_bresp[0], s_axi_rresp[0]
         fail unread_input: ... s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 7 ports meet logic with no buffer or pad between:
         s_axi_araddr[13], s_axi_awaddr[10], s_axi_awaddr[12], ...

The response bits are always 0 (OKAY or SLVERR only) and the address bits
[1:0] are ignored by the interface specification, so both are allowed with
those reasons. The bare ports had a buffer at placement, which timing repair
after the clock tree took out: in ``3_place`` the net of ``s_axi_awaddr[10]``
drove ``max_length4332`` (BUFx2), in ``4_cts`` it drove the AO332 of the
bridge's address register directly. The top's global-route hook now puts a
buffer back beside each bare input pin (eight ports in P13), and the top was
routed again.

The table below compares P12 and P13 in the flow's figures and in flat
timing over both levels.

===============================  ==============  ==============
Figure                           P12             P13
===============================  ==============  ==============
setup WNS, SS (flow, top)        +152.89 ps      +141.62 ps
hold WNS, FF (flow, top)         +11.13 ps       +11.39 ps
flat setup WNS, SS               +14.52 ps       +11.41 ps
flat hold WNS, FF                +8.74 ps        +8.74 ps
router violations                0               0
===============================  ==============  ==============

Measured by ``scripts/clock_tree.tcl`` on P13 at SS, over every sink of each
level (register files, and at the top the partitions' registers, included):

==========  ======  ======================  ========
Level       Clock   Insertion delay         Skew
==========  ======  ======================  ========
tue_bank    clk     171.8 to 233.1 ps       61.3 ps
tue_norm    clk     150.6 to 197.5 ps       46.9 ps
tue_top     clk     297.2 to 396.4 ps       99.3 ps
tue_top     aclk    231.5 to 273.2 ps       41.7 ps
==========  ======  ======================  ========

The register files are clocked about 60 ps after the registers in each
partition, and flat timing includes that skew.

S6, on P13, passed every check but the static IR drop, with 28 checks
passed, among them slack, clocks, DRC, LVS, gate-level simulation,
equivalence and levels (both partitions' passing runs on the same GDS):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 614 s
         fail drop/VDD: 3.8979 % (at most 2), 27.3 mV at u_bank0 (46.723, 43.916)
         fail drop/VSS: 3.9936 % (at most 2), 28 mV at u_bank2 (316.852, 43.628)
         note: static, with ideal supplies: VDD over its 21 pin shapes on M9
   SIGNOFF FAIL tue_top (not signed off): 28 passed; failed: ir

The worst points lie half-way up the banks. The partitions' M6 supply pins
are reached by M7 straps at a 10.8 um pitch, which take their current from
the horizontal M8 straps at a 21.6 um pitch, only four of each net across
the 86 um height, so each M7 strap carries a bank's current for up to
10.8 um on its own.

P14 doubled both: M8 straps at a 10.8 um pitch and the partitions' M7
straps at 5.4 um, with the widths kept. The sign-off command's IR check,
run alone on a copy of P14 built in a folder of its own, then read 0.65%
(4.6 mV), against 3.99% in S6, a figure that left out the partitions'
power (see below). The top still routed with no violation, and
global routing found fewer gcell edges over capacity (702 against 850),
since M7 over the partitions carries no signal. Hold at FF fell from +11.39
to +6.04 ps in the flow's figures.

===============================  ==============  ====================
Figure                           P13 (S6)        P14
===============================  ==============  ====================
M8 strap pitch                   21.6 um         10.8 um
M7 strap pitch over partitions   10.8 um         5.4 um
static IR drop, worst rail       3.99%           1.49% (S7, S8)
setup WNS, SS (flow)             +141.62 ps      +136.18 ps
hold WNS, FF (flow)              +11.39 ps       +6.04 ps
===============================  ==============  ====================

S7, the whole run on P14, passed every check, with the top's static drop at
1.49% (10.4 mV) on the workload's power of 218.6 mW, setup slack +91.6 ps at
SS and hold slack +5.4 ps at FF. Its verdict was FAIL all the same, because
the run had read the pending list while it still held the IR row of S6, and
nothing failed under that row:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 536 s
         fail pending/*: nothing fails under the pending row tue_top:ir:*: remove the row
   SIGNOFF FAIL tue_top (not signed off): 28 passed; failed: ir

The drop of the whole run, 1.49%, is higher than the 0.65% that the IR
check read when run alone on a copy of P14. The IR check run alone on the
P14 layout in its own folder, with the partitions' reports of S3 and S4,
reads 1.4863% (10.4 mV at ``u_bank2``), the figure of S7 and S8: activity,
power per instance, Liberty and supply points are the same files in both.
The copy's 0.65% came from partition reports of runs that had measured no
power. The top's IR check then counts such a partition at 0 W, with no
error or note; the check repeated so reads 0.65429% (4.58 mV) on 13.4 mW,
against 218.6 mW in S8, where each bank counts with the 46.18 mW of its own
run. 1.49% is the figure that stands, and the M8 and M7 pitches took the
drop from 3.99% to 1.49%. Both rest on the register file's typical view and
are estimates. S8 repeats the run on the same layout with the row removed.

S8, with the row removed, passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   PASS  levels       ...
   SIGNOFF PASS tue_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
