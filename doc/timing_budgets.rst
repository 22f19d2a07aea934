.. ============================================================================
.. timing_budgets.rst : partition timing budgets of the tap-update engine
.. ============================================================================

=====================================
Openbill-TUE partition timing budgets
=====================================

Openbill-TUE is hardened as a top level that holds four copies of the tap
bank (``tue_bank``) and one step normalizer (``tue_norm``) as partitions, in a
strip of 440 x 86 um. Every path between the top and a partition is split
here into the top's part and the partition's budget, which the partition's
constraints carry as input and output delays. The figures hold at the slow
corner (SS, 0.63 V, 100 C) and the functional clock of 941 ps. Section 9
gives the budgets of the 1,125 MHz grade, whose clock is 888 ps.

1 Timing frame
==============

A path between two levels has 913 ps, the period less 28 ps of setup
uncertainty. Port delays count from the mean clock arrival at the registers
of the level. The latency of a partition therefore cancels once the top
balances its tree to the same mean, and the skew that remains must fit in the
uncertainty. Every level takes cell and net delays 5% late and 5% early. The
register files take 10%, because they have a typical view only. They sit
inside the partitions and never reach a partition port, so the partitions'
timing views carry none of their arcs.

The constraints of each level serve the three modes below. Sign-off names the
mode in ``SIGNOFF_MODE``, and synthesis and the layout flow set none.
``scan_mode`` drives nothing inside a partition, so it is held at the top
only.

========  ============================  ============  ======================
Mode      Clocks                        ``scan_en``   ``scan_mode`` (top)
========  ============================  ============  ======================
func      clk 941 ps, aclk 1,882 ps     0             0
shift     clk and aclk 10,000 ps        1             1
layout    as func                       free          free
========  ============================  ============  ======================

Timing views of a partition are written for the slow, typical and fast
corners, each in a run of its own, with the environment variable
``TIMING_VIEW`` set. The constraints then leave out the input drivers, which
the view would otherwise count into every arc.

2 Delay assumptions
===================

2.1 Cells
---------

The cell figures below were read with OpenSTA from the kit's RVT Liberty at
SS, for SDFHx1 and BUFx4 under their usual loads. RVT is assumed because the
Vt mix is known only after synthesis and SLVT is limited to 28% of the cells.

=================================  ========
Figure                             Value
=================================  ========
register clock to output           70 ps
register setup (D, SI)             40 ps
scan enable setup (SE)             65 ps
buffer or gate stage               50 ps
=================================  ========

Every estimate in this document is the sum of these figures and the wire
delay, taken 5% late.

2.2 Wires
---------

A wire is taken at 650 ps/mm, repeated. This is the slowest of the layers M4
to M7 in the table below, which was found with OpenSTA on chains of
repeaters (BUFx4 to BUFx16f, placed 50 to 400 um apart) with the platform's
resistance and capacitance for each layer. BUFx12f was the fastest repeater
on every layer. Partition pins sit on M4 to M6, the top crosses the
partitions on M7, and the router chooses among them, so the slowest layer is
assumed for every wire. That also covers a repeater that cannot stand at its
best spacing. Short wires take the same rate, which overstates them a little.

=====  ==========  =========  ===============  ======  ======  ======
Layer  R (ohm/um)  C (fF/um)  Spacing for RVT  RVT     LVT     SLVT
=====  ==========  =========  ===============  ======  ======  ======
M4     20.3        0.189      100 um           642     517     452
M5     19.3        0.172      150 um           589     480     419
M6     11.9        0.176      150 um           484     389     340
M7     12.5        0.147      200 um           446     359     314
=====  ==========  =========  ===============  ======  ======  ======

The delays are in ps/mm at SS, with BUFx12f repeaters at their best spacing.

3 Floorplan distances
=====================

The wire lengths below follow from the first-estimate floorplan of the
Openbill-TUE design specification, section 11 (460 x 92 um, banks 84.5 um
wide), and from the pin plans of the partitions. The derived outline of
440 x 86 um narrows each bank to 78.5 um and the strip by 20 um, so the
crossing, reset and scan wires are shorter there, and the budgets were kept.
The inner edge of a bank faces the crossbar half, and its outer edge faces
the channel to the outer bank.

=====================================  ==================================  ==================================  ===========
Path                                   From                                To                                  Length (um)
=====================================  ==================================  ==================================  ===========
issue stage to normalizer              capture registers south of          south edge of ``u_norm``            40
                                       ``u_norm``
normalizer lane outputs                west and east edges of ``u_norm``   forward register of the lane        80
normalizer shared outputs              north edge of ``u_norm``            forward registers of both halves    140
forward register to inner bank         crossbar half                       south part of the inner edge        20
crossing of the inner bank             inner edge                          outer edge, at the same height      84.5
channel between the banks of a side    outer edge of the inner bank        inner edge of the outer bank        4
inner bank returns                     north part of the inner edge        return registers in the crossbar    20
partition reset                        reset register, middle column       north edge of an outer bank         230
scan                                   scan pins in the west strip         north edge of ``u_bank3``           450
=====================================  ==================================  ==================================  ===========

4 Budget rule
=============

The spare time of a path is 913 ps less the top's part and the partition's
estimate. Each side gets half of it, and the budget is the top's part plus
its half, rounded to 10 ps. The partition may use the allowance, which is 913
ps less the budget, and its margin is the allowance less its estimate.

A bank design serves both positions of a side, so every bank budget is set
for the outer bank, whose forward bus and return cross the inner bank and
the channel. Each crossing of an inner bank is held to 200 ps, and the
channel is taken at 5 ps.

5 Step normalizer
=================

The table below gives the budgets of ``tue_norm``. Delays are in ps.

=====================================  =====  =================================  ====  ========  ==========  =========  ========  ======
Ports                                  Bits   End in the top                     Wire  Top part  Budget      Allowance  Estimate  Margin
=====================================  =====  =================================  ====  ========  ==========  =========  ========  ======
``in_valid``, ``in_k``, ``in_x``,      288    capture register, then four gate   40    363       input 580   333        108       225
``in_err``, ``in_mu``, ``in_tag``             levels of issue selection
``out_valid``, ``out_k``, ``out_tag``  16     forward registers of both halves,  140   348       output 560  353        140       213
                                              after two gate levels
``out_x``, ``out_err``                 256    forward register of the lane,      80    254       output 560  353        140       213
                                              after two gate levels
=====================================  =====  =================================  ====  ========  ==========  =========  ========  ======

The shared outputs set the output budget, and the lane outputs take the same.
An input needs a port buffer, 20 um of wire and the setup of its register
inside the partition. An output needs the clock to output of its register, a
port buffer and 20 um of wire.

6 Tap bank
==========

6.1 Register ports
------------------

The table below gives the budgets of ``tue_bank``. Delays are in ps.

===========  =====  ========================================  =========  ========  ==========  =========  ========  ======
Ports        Bits   End in the top                            Wire       Top part  Budget      Allowance  Estimate  Margin
===========  =====  ========================================  =========  ========  ==========  =========  ========  ======
``fwd_in``   143    forward register in the crossbar half,    20 + 84.5  345       input 550   363        161       202
                    through the inner bank and the channel    + 4
``ret_out``  201    return register in the crossbar half,     4 + 84.5   313       output 540  373        140       233
                    through the channel and the inner bank    + 20
===========  =====  ========================================  =========  ========  ==========  =========  ========  ======

The top part of ``fwd_in`` is the forward register and its wire (140 ps),
the crossing (200 ps) and the channel (5 ps). Inside the bank, ``fwd_in``
needs a port buffer, a gate and the setup of the input register. Note that
``fwd_in[0]`` is the enable of the input register's clock gate, whose clock
arrives about one buffer stage before the registers' clock, so its margin is
smaller by that stage. The top part of ``ret_out`` is the channel, the
crossing and the return register's wire and setup (108 ps).

6.2 Crossings
-------------

``fwd_in`` reaches ``fwd_out``, and ``pass_in`` reaches ``pass_out``, through
the inner bank without a register. Each crossing is held to 200 ps against an
estimate of 163 ps (two port buffers and 84.5 um of wire), which leaves 37
ps. The bound is set through the port delays below, which leave exactly 200
ps between the arrival at the input and the required time at the output.

============  =========  ======  ==========================================
Port          Direction  Delay   Derivation
============  =========  ======  ==========================================
``fwd_out``   output     163     913 - 550 (``fwd_in``) - 200
``pass_in``   input      378     913 - 540 (``ret_out``) + 5 (channel)
``pass_out``  output     335     540 (``ret_out``) - 5 - 200
============  =========  ======  ==========================================

In shift mode the same formulas take the shift period, so each crossing
keeps its 200 ps. A port-to-port ``set_max_delay`` would not serve here. The
input delays count from a register of the bank, and the timer adds that
register's clock latency to the arrival at the input but not to such a
bound, which would then be short by the bank's insertion delay once the
clock tree is built.

7 Reset and scan
================

Both partitions take the reset and scan budgets below. Delays are in ps.

============================  ============  ====  ===========  ======  =========  =========  ========  ======
Ports                         Mode          Wire  Top part     Budget  Direction  Allowance  Estimate  Margin
============================  ============  ====  ===========  ======  =========  =========  ========  ======
``rst``                       all           230   388          470     input      443        359       84
``scan_en``, ``scan_mode``,   func, layout  450   94 + 470     564     input,     349        260       89
``scan_in``, ``scan_out``                                              output
``scan_en``, ``scan_mode``,   shift         450   3,000 + 470  3,470   input,     6,502      260       6,242
``scan_in``, ``scan_out``                                              output
============================  ============  ====  ===========  ======  =========  =========  ========  ======

``rst`` comes from one partition reset register in the top, placed in the
middle column (70 ps, 230 um of wire and three buffers). Inside a partition it
needs four buffer levels, 80 um of wire, a gate and the setup of its
registers. The scan budget outside shift is 10% of the period (94 ps) plus
470 ps to cross the strip from the scan pins (450 um and three buffers). The
10% is what the top's own scan ports had before they were cut to 5%
(section 8). The partitions' constraints still take it, so their scan ports
keep 47 ps less than the top's 5% would leave them. The estimate is that
of ``scan_en``, which needs three buffer levels to reach some 3,500 scan
enables, 50 um of wire and their setup. Outside shift the scan ports have
no functional timing. The layout mode drops their setup checks and keeps
their hold, and the budget in func keeps every port constrained for
sign-off.

8 Top-level ports
=================

The ports of ``tue_top`` take the specification's limits, counted from the
mean clock arrival at the top's registers, as the table below gives. Delays
are in ps, and every ``-min`` delay is 0. Every input is driven by
BUFx4_ASAP7_75t_R, the clocks included, and every port carries 5 fF.

=================================================  =====  =================  ================
Ports                                              Clock  func and layout    shift
=================================================  =====  =================  ================
``cap_valid``, ``cap_bin``, ``cap_x``,             clk    425                3,000
``cap_err``, ``cap_ready``
``tap_valid``, ``tap_bin``, ``tap_data``           clk    470                3,000
``s_axi_*``                                        aclk   750                3,000
``scan_en``, ``scan_mode``, ``scan_in[21:0]``,     clk    47 (5%)            3,000 (30%)
``scan_out[21:0]``
``scan_in[22]``, ``scan_out[22]``                  aclk   94 (5%)            3,000 (30%)
=================================================  =====  =================  ================

The scan ports carry nothing outside shift, so there they take 5% of the
period and the chains' ends keep the rest. They keep a budget above zero
because sign-off's early check asks for one on every port in every mode
(run S5). At 10%, ``scan_out[15]`` missed by 19.8 ps in flat timing of the
routed top before P11. The capture inputs take a delay cell as port buffer for hold
(Openbill-TUE design specification, section 14).

``rst_n`` and ``aresetn`` are asynchronous and reach only the set pins of
their synchronizers. The placer puts these where their loads are, not
beside the pins (in P14, ``u_core_reset_sync`` stood in the service channel
above ``u_bank0``, about 47 um from its pin). Each is
bounded to 470 ps, half the released clk period, by ``set_max_delay
-ignore_clock_latency``, so that the assertion takes effect two or three
edges after the pin falls. Its hold check is cut, because the synchronizer
resolves the release.

9 The 1,125 MHz grade
=====================

The 1,125 MHz grade runs ``clk`` at 888 ps and ``aclk`` at 1,776 ps. Its
partitions are laid out again at that period, while the top keeps its
floorplan and routing, so the wire lengths of section 3 and the top parts of
sections 5 to 7 stay as they are. A path between two levels has 860 ps, and
the budget rule of section 4 gives the budgets in the table below. The
constraints read the period from the variable ``CLK_PERIOD`` and take the
budgets of its grade. Delays are in ps.

=========================  ========  ========  ===========  ===========  =========  ======
Ports                      Top part  Estimate  Budget, 941  Budget, 888  Allowance  Margin
=========================  ========  ========  ===========  ===========  =========  ======
``fwd_in`` (bank)          345       161       input 550    input 520    340        179
``ret_out`` (bank)         313       140       output 540   output 520   340        200
``rst`` (both)             388       359       input 470    input 440    420        61
``in_*`` (normalizer)      363       108       input 580    input 560    300        192
``out_*`` (normalizer)     348       140       output 560   output 530   330        190
=========================  ========  ========  ===========  ===========  =========  ======

The crossings keep 200 ps each. At 888 ps ``fwd_out`` takes an output delay
of 140 ps (860 - 520 - 200), ``pass_in`` an input delay of 345 ps
(860 - 520 + 5) and ``pass_out`` an output delay of 315 ps (520 - 5 - 200).
The scan ports of the partitions take 10% of the period plus 470 ps outside
shift (559 ps), and the top's scan ports take 5% (44 ps on ``clk``, 89 ps on
``aclk``). The top's other port budgets are the specification's, the same
in both grades. The reset bound of section 8 stays at 470 ps, which is
still under one period.

The reset budget keeps the smallest margin (61 ps). In the grade's layouts
the partitions meet every budget with the slack that their sign-off runs
report (+23.9 ps for the bank and +22.9 ps for the normalizer, runs S44 and
S45), and the top keeps +80.4 ps at 888 ps (S46).

Revision 2 of the grade (grade entry ``1125r2``) runs at the same 888 ps and
takes its partition budgets from a set of its own (``BUDGET_SET=r2``), so
that a change for it cannot move release 1.3's grade. The budgets count from
the mean arrival at the partitions' port registers, and revision 2's
partitions keep that arrival within 1.2 ps of release 1.3's at SS (bank
210.6 against 211.8 ps late, normalizer 181.8 against 182.9 ps, P39). The
set therefore holds the values of the table above. Revision 2's partitions
meet them with +24.2 ps and +26.0 ps, and its top keeps +56.2 ps (S111 to
S113). Its scan wires to and from the partitions, which the layout mode
leaves untimed (section 7), take stronger buffers at the top, because flat
timing found them 159.6 ps late with the top's own repair (P39).

10 Limitations
==============

Every figure here is a first estimate from the cell and wire figures of
section 2, and the first synthesis and layout replace them. OpenSTA alone
leaves the registers behind a clock gate unclocked in shift mode, where the
gate's test enable is held at 1 (141 registers in each bank). Sign-off times
them.
