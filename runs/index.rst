.. ============================================================================
.. index.rst : table of layout runs
.. ============================================================================

====
Runs
====

Every layout run that decided something is listed below, with its record.
Timing is at the slow corner (SS, 0.63 V, 100 C), hold at the fast corner,
as the flow reports it at the last stage reached: up to P04 after detailed
placement with ideal clocks, from P06 on with the built tree, from global
routing estimates or, once finished, from extracted parasitics. Area is the
placed area of cells and macros, partitions included at the top. Overflow
counts the gcell edges over the global router's adjusted capacity, and DRC
the violations that the router left. Runs before routing have no overflow
or DRC figure.

=====  ============  =========  ========  =========  ========  ========  ===  ===============  ==========================
Run    Level         Stage      WNS (ps)  TNS (ps)   Hold      Overflow  DRC  Area (um2)       Record
=====  ============  =========  ========  =========  ========  ========  ===  ===============  ==========================
P01    ``tue_bank``  placement  -28.18    -183.78    -4.20     n/a       n/a  3,069 (46%)      p01_scan_flop_sizes.rst
P01    ``tue_norm``  placement  +20.05    0          +3.13     n/a       n/a  2,602 (55%)      p01_scan_flop_sizes.rst
P02    ``tue_bank``  placement  +20.10    0          -5.77     n/a       n/a  3,069 (46%)      p01_scan_flop_sizes.rst
P02    ``tue_norm``  placement  +6.96     0          +3.44     n/a       n/a  2,602 (55%)      p01_scan_flop_sizes.rst
P02    ``tue_top``   placement  -94.69    -108.20    +85.31    n/a       n/a  35,264           p02_scan_enable.rst
P03    ``tue_bank``  placement  +11.28    0          -4.85     n/a       n/a  3,069 (46%)      p02_scan_enable.rst
P03    ``tue_norm``  placement  +16.30    0          +3.13     n/a       n/a  2,602 (55%)      p02_scan_enable.rst
P03    ``tue_top``   placement  -246.29   -2,476.90  +91.46    n/a       n/a  35,264           p02_scan_enable.rst
P04    ``tue_bank``  placement  +24.61    0          -8.56     n/a       n/a  3,069 (53%)      p04_derived_outline.rst
P04    ``tue_norm``  placement  +3.01     0          +4.63     n/a       n/a  2,594 (53%)      p04_derived_outline.rst
P04    ``tue_top``   placement  -102.37   -449.14    +55.90    n/a       n/a  31,531           p04_derived_outline.rst
P06    ``tue_bank``  route      +9.18     0          +10.28    38        694  3,225 (56%)      p06_register_file_columns.rst
P06    ``tue_norm``  finish     +14.82    0          +5.49     0         0    2,682 (55%)      p06_register_file_columns.rst
P07    ``tue_bank``  finish     +17.91    0          +10.63    46        0    3,232 (56%)      p06_register_file_columns.rst
P08    ``tue_top``   tree       +117.04   0          +5.59     failed    n/a  31,572           p08_top_east_edge.rst
P09    ``tue_top``   tree       +152.41   0          +8.29     failed    n/a  31,587           p08_top_east_edge.rst
P10    ``tue_top``   finish     +131.85   0          +12.41    693       0    31,695           p08_top_east_edge.rst
P11    ``tue_bank``  finish     +17.91    0          +10.63    46        0    3,232 (56%)      p11_first_signoff.rst
P11    ``tue_norm``  finish     +14.82    0          +5.49     0         0    2,682 (55%)      p11_first_signoff.rst
P11    ``tue_top``   finish     +125.63   0          +10.11    834       0    31,748           p11_first_signoff.rst
P12    ``tue_top``   finish     +152.89   0          +11.13    1,005     0    31,759           s05_top_signoff.rst
P13    ``tue_top``   finish     +141.62   0          +11.39    850       0    31,768           s05_top_signoff.rst
P14    ``tue_top``   finish     +136.18   0          +6.04     702       0    31,780           s05_top_signoff.rst
P15    ``tue_bank``  finish     +21.47    0          +14.01    37        0    3,238 (56%)      s09_closure.rst
P15    ``tue_norm``  finish     +16.35    0          +11.17    0         0    2,696 (55%)      s09_closure.rst
P15    ``tue_top``   finish     +130.36   0          +13.25    991       0    31,604           s09_closure.rst
P16    ``tue_top``   global     +109.40   0          +5.70     1,018     n/a  n/a              s09_closure.rst
P17    ``tue_top``   global     n/a       n/a        n/a       failed    n/a  n/a              s09_closure.rst
P18    ``tue_top``   finish     +106.58   0          +7.48     604       0    31,699           s09_closure.rst
P19    ``tue_top``   global     +92.03    0          +11.84    972       n/a  n/a              s09_closure.rst
P20    ``tue_bank``  finish     +18.59    0          +13.37    49        0    3,242 (56%)      s09_closure.rst
P20    ``tue_norm``  finish     +17.28    0          +10.89    0         0    2,707 (55%)      s09_closure.rst
P20    ``tue_top``   finish     +106.58   0          +7.48     604       0    31,699           s09_closure.rst
P21    ``tue_top``   finish     +129.62   0          +6.16     950       0    n/a              s09_closure.rst
P22    ``tue_bank``  finish     +18.59    0          +13.37    49        0    3,242 (56%)      s09_closure.rst
P22    ``tue_norm``  finish     +17.28    0          +10.89    0         0    2,707 (55%)      s09_closure.rst
P22    ``tue_top``   finish     +132.49   0          +9.35     806       0    31,588           s09_closure.rst
P23    ``tue_top``   global     n/a       n/a        n/a       failed    n/a  n/a              s09_closure.rst
P24    ``tue_top``   eco        +132.63   0          +17.86    n/a       0    n/a              s09_closure.rst
P25    ``tue_top``   eco        +133.39   0          +26.55    n/a       0    n/a              s09_closure.rst
P26    ``tue_bank``  finish     +18.59    0          +13.37    49        0    3,242 (56%)      s09_closure.rst
P26    ``tue_norm``  finish     +17.28    0          +10.89    0         0    2,707 (55%)      s09_closure.rst
P26    ``tue_top``   finish     +132.49   0          +9.35     806       0    31,588           s09_closure.rst
P27    ``tue_top``   eco        +90.62    0          +9.36     n/a       0    31,595           s22_release_1_1.rst
P28    ``tue_bank``  finish     +18.59    0          +13.37    49        0    3,242 (56%)      s22_release_1_1.rst
P28    ``tue_norm``  finish     +17.28    0          +10.89    0         0    2,707 (55%)      s22_release_1_1.rst
P28    ``tue_top``   eco        +90.62    0          +9.36     n/a       0    31,595           s22_release_1_1.rst
P29    ``tue_bank``  finish     +18.59    0          +13.37    49        0    3,242 (56%)      s28_release_1_1_1.rst
P29    ``tue_norm``  finish     +17.28    0          +10.89    0         0    2,707 (55%)      s28_release_1_1_1.rst
P29    ``tue_top``   finish     +132.49   0          +9.35     806       0    31,588           s28_release_1_1_1.rst
P29    ``tue_top``   eco        +90.62    0          +9.36     n/a       0    31,595           s28_release_1_1_1.rst
P30    ``tue_bank``  finish     +18.63    0          +12.98    120       0    3,250 (56%)      s36_release_1_2.rst
P30    ``tue_norm``  finish     +19.11    0          +10.47    0         0    n/a              s36_release_1_2.rst
P30    ``tue_top``   eco        +80.41    0          +12.33    n/a       0    n/a              s36_release_1_2.rst
P31    ``tue_bank``  finish     +18.63    0          +12.98    120       0    3,250 (56%)      s36_release_1_2.rst
P31    ``tue_norm``  finish     +17.49    0          +11.41    0         0    2,808 (57%)      s36_release_1_2.rst
P31    ``tue_top``   eco        +56.02    0          +12.64    n/a       0    31,600           s36_release_1_2.rst
P32    ``tue_bank``  finish     +18.59    0          +13.37    49        0    3,242 (56%)      s36_release_1_2.rst
P32    ``tue_norm``  finish     +17.28    0          +10.89    0         0    2,707 (55%)      s36_release_1_2.rst
P32    ``tue_top``   finish     +132.49   0          +9.35     806       0    31,588           s36_release_1_2.rst
P32    ``tue_top``   eco        +90.62    0          +9.36     n/a       0    31,595           s36_release_1_2.rst
P32    ``tue_bank``  finish     +18.63    0          +12.98    120       0    3,250 (56%)      s36_release_1_2.rst
P32    ``tue_norm``  finish     +17.49    0          +11.41    0         0    2,808 (57%)      s36_release_1_2.rst
P32    ``tue_top``   eco        +56.02    0          +12.64    n/a       0    31,600           s36_release_1_2.rst
P39    ``tue_bank``  finish     +18.66    0          +12.97    17        0    3,283 (57%)      p39_revision_2.rst
P39    ``tue_norm``  finish     +20.89    0          +15.37    0         0    2,826 (58%)      p39_revision_2.rst
P39    ``tue_top``   finish     +95.39    0          +17.13    826       0    31,743           p39_revision_2.rst
P40    ``tue_top``   finish     +74.24    0          +6.79     602       0    31,624           p40_port_mends.rst
P40    ``tue_top``   finish     +94.77    0          +8.10     699       0    31,777           p40_port_mends.rst
P40    ``tue_top``   finish     +114.78   0          +16.99    581       0    31,661           p40_port_mends.rst
=====  ============  =========  ========  =========  ========  ========  ===  ===============  ==========================

A positive WNS column gives the worst slack where no endpoint fails. The
bank's negative hold at placement is the register files' 50 ps write-data
hold with ideal clocks, which hold repair after the clock tree must cover.

P06 left the bank at detailed routing with the router's violations, so its
timing is that of global routing. P08 and P09 failed at global routing, and
their timing is that of the clock tree. P09 and P10 are trials on a copy of
the layout scripts with a 440 um die, outside the committed settings. P11 is
the committed flow with the 440 um die, the top's crosstalk repair off and
the register-file clock buffers renamed; the partitions' layouts did not
change from P07 and P06.

P15, P20 and P22 are whole ``make signoff`` runs from an empty build folder
at commits 7928a70, 9e7aec9 and 8fa1fc4, and P22 is the closure run. P16 to
P19 and P21 are trials of the top in a folder of their own, most judged at
global routing (stage ``global``). P16 and P19 take the partitions of P15
and P20, P17 is a rebuild of P14's commit, which failed at global routing,
P18 is the layout of P20 built ahead from the same files, and P21 is P20
with a 4.1 um east strip. P23 is P22 with the normalizer 2 um further
south, which failed at global routing with 7,149 edges over capacity; its
change was not committed. P24 and P25 are hold ECOs on a rebuild of P22's
top (identical database) at 15 and 25 ps of margin, routed incrementally
(stage ``eco``). P26 is a whole ``make signoff`` run at commit 20d1334,
whose databases are byte-identical to P22's. The partitions of P20 and P22
are the same layouts, built from the same files. P29 is the whole ``make
signoff`` run of release 1.1.1 at commit ea1efc3. It builds the partitions
and release 1.0's top from the checkout, equal to P22's, and ECO 1 on that
top (stage ``eco``), equal to P28's.

P30 to P32 are layouts of the 1,125 MHz grade (``clk`` at 888 ps), whose
partitions build in ``build/tue_bank_1125`` and ``build/tue_norm_1125`` and
whose top is a timing ECO on ECO 1's routed top (stage ``eco``, in
``build/tue_top_1125``). In P30 the normalizer had no leakage recovery and
its final database held 28.0% SLVT cells. Its area was not kept, and the
top's figures of P30 are those of a sign-off timing run. P31 adds the
recovery. P32 is the whole ``make signoff`` run of release 1.2 at commit
22177b6, which builds both grades from an empty build folder. Its first four
rows are the released grade, equal to P29's, and the last three the
1,125 MHz grade, equal to P31's.

P33 is the development build of release 1.3 (spare stage on the grade's
three levels, ECO 2 on the grade's top), P34 a whole ``make signoff`` run
at commit ea3fb66 and P35 one at commit 6061753. Their flow figures are not
in the table: P33's and P34's build folders were lost when the machine was
shut down, and P35 was stopped in the grade's sign-off runs. Its
released grade rebuilt the released views, equal to release 1.0's list.
P36 is the whole ``make signoff`` run of release 1.3 at commit cc082dd,
from an empty build folder. Its flow figures are not in the table either:
the spare stage and ECO 2's stages report no flow timing, and the figures
of its sign-off runs S71 to S78 are in its record. P37 is the whole ``make
signoff`` run of release 1.4 at commit 49f4530, from an empty build folder.
It changes no layout: its views of both grades equal P36's, held by the
three SHA-256 lists, so it has no rows of its own either. P38 is the whole
``make signoff`` run at commit 52b9c7e, whose stage stamps name paths
relative to the checkout. Its views equal P37's, held by the same lists,
and it has no rows of its own either.

P39 is the first whole layout of revision 2 of the 1,125 MHz grade
(``tue_bank_1125_r2``, ``tue_norm_1125_r2``, ``tue_top_1125_r2``) at commit
d85ade1, built in P38's build folder, whose other levels it left as they
were. Its rows give the flow's figures at the final database, after the hold
stage and the spare stage, and the overflow of the flow's own global route
after repair.

P40 lays out every top anew with the mends at the top's ports, in the
clean ``make signoff`` run at commit 9e9b32d: its rows are the released
grade's top (``tue_top``), the 1,125 MHz grade's (``tue_top_1125``) and
revision 2's (``tue_top_1125_r2``), in that order. The partitions of both
released grades come out equal to their releases' lists, and revision 2's
partitions give the same flow figures as in P39, so they have no rows of
their own.

The sign-off command's whole runs are listed below, each on the layout of
the run named.

=====  ============  ======  ===============================================================  ========================
Run    Level         Layout  Verdict                                                          Record
=====  ============  ======  ===============================================================  ========================
S1     ``tue_bank``  P07     FAIL: final netlist unreadable; pending rows                     p11_first_signoff.rst
S2     ``tue_norm``  P11     FAIL: pending rows with nothing under them                       p11_first_signoff.rst
S3     ``tue_bank``  P11     PASS                                                             s03_partitions_pass.rst
S4     ``tue_norm``  P11     PASS                                                             s03_partitions_pass.rst
S5     ``tue_top``   P12     FAIL: views without a typical corner; structure, port buffers    s05_top_signoff.rst
S6     ``tue_top``   P13     FAIL: static IR drop 3.90% and 3.99%                             s05_top_signoff.rst
S7     ``tue_top``   P14     FAIL: a pending row with nothing under it                        s05_top_signoff.rst
S8     ``tue_top``   P14     PASS                                                             s05_top_signoff.rst
S9     ``tue_bank``  P15     FAIL: scan_out[3] setup -42 ps in func; empty record             s09_closure.rst
S10    ``tue_bank``  P20     PASS, figures recorded                                           s09_closure.rst
S11    ``tue_norm``  P20     PASS, figures recorded                                           s09_closure.rst
S12    ``tue_top``   P20     PASS, figures recorded                                           s09_closure.rst
S13    ``tue_bank``  P22     PASS, figures recorded                                           s09_closure.rst
S14    ``tue_norm``  P22     PASS, figures recorded                                           s09_closure.rst
S15    ``tue_top``   P22     PASS, figures recorded                                           s09_closure.rst
S16    ``tue_bank``  P22     PASS with the release bars                                       s09_closure.rst
S17    ``tue_norm``  P22     PASS with the release bars                                       s09_closure.rst
S18    ``tue_top``   P22     PASS with the release bars                                       s09_closure.rst
S19    ``tue_bank``  P26     PASS, figures compared with the record                           s09_closure.rst
S20    ``tue_norm``  P26     PASS, figures compared with the record                           s09_closure.rst
S21    ``tue_top``   P26     PASS, figures compared with the record                           s09_closure.rst
S22    ``tue_bank``  P28     PASS, figures recorded                                           s22_release_1_1.rst
S23    ``tue_norm``  P28     PASS, figures recorded                                           s22_release_1_1.rst
S24    ``tue_top``   P28     PASS, ``frozen`` against release 1.0's top, figures recorded     s22_release_1_1.rst
S25    ``tue_bank``  P28     PASS with the release bars                                       s22_release_1_1.rst
S26    ``tue_norm``  P28     PASS with the release bars                                       s22_release_1_1.rst
S27    ``tue_top``   P28     PASS with the release bars                                       s22_release_1_1.rst
S28    ``tue_bank``  P29     PASS, figures recorded                                           s28_release_1_1_1.rst
S29    ``tue_norm``  P29     PASS, figures recorded                                           s28_release_1_1_1.rst
S30    ``tue_top``   P29     PASS, the frozen top, figures recorded                           s28_release_1_1_1.rst
S31    ``tue_top``   P29     PASS, ECO 1 (``tue_top_eco1``), ``frozen`` and goals, recorded   s28_release_1_1_1.rst
S32    ``tue_bank``  P29     PASS with the release bars                                       s28_release_1_1_1.rst
S33    ``tue_norm``  P29     PASS with the release bars                                       s28_release_1_1_1.rst
S34    ``tue_top``   P29     PASS with the release bars, the frozen top                       s28_release_1_1_1.rst
S35    ``tue_top``   P29     PASS with the release bars, ECO 1 (``tue_top_eco1``)             s28_release_1_1_1.rst
S36    ``tue_bank``  P30     FAIL: power and IR, workload at 0.941 ns; no record row          s36_release_1_2.rst
S37    ``tue_bank``  P31     FAIL: no record row (1,125 MHz grade, as S38 and S39)            s36_release_1_2.rst
S38    ``tue_norm``  P31     FAIL: no record row                                              s36_release_1_2.rst
S39    ``tue_top``   P31     FAIL: no record row, and the partitions' runs S37 and S38        s36_release_1_2.rst
S40    ``tue_bank``  P32     PASS, figures recorded                                           s36_release_1_2.rst
S41    ``tue_norm``  P32     PASS, figures recorded                                           s36_release_1_2.rst
S42    ``tue_top``   P32     PASS, the frozen top, figures recorded                           s36_release_1_2.rst
S43    ``tue_top``   P32     PASS, ECO 1, ``frozen`` and goals, figures recorded              s36_release_1_2.rst
S44    ``tue_bank``  P32     PASS, 1,125 MHz grade (``tue_bank_1125``), figures recorded      s36_release_1_2.rst
S45    ``tue_norm``  P32     PASS, 1,125 MHz grade (``tue_norm_1125``), figures recorded      s36_release_1_2.rst
S46    ``tue_top``   P32     PASS, 1,125 MHz grade (``tue_top_1125``), ``frozen``, goals      s36_release_1_2.rst
S47    ``tue_bank``  P32     PASS with the release bars                                       s36_release_1_2.rst
S48    ``tue_norm``  P32     PASS with the release bars                                       s36_release_1_2.rst
S49    ``tue_top``   P32     PASS with the release bars, the frozen top                       s36_release_1_2.rst
S50    ``tue_top``   P32     PASS with the release bars, ECO 1 (``tue_top_eco1``)             s36_release_1_2.rst
S51    ``tue_bank``  P32     PASS with the release bars, ``tue_bank_1125``                    s36_release_1_2.rst
S52    ``tue_norm``  P32     PASS with the release bars, ``tue_norm_1125``                    s36_release_1_2.rst
S53    ``tue_top``   P32     PASS with the release bars, ``tue_top_1125``                     s36_release_1_2.rst
S54    ``tue_bank``  P33     PASS, ``tue_bank_1125`` with spares (earlier spare version)      s54_release_1_3.rst
S55    ``tue_norm``  P33     PASS, ``tue_norm_1125`` with spares                              s54_release_1_3.rst
S56    ``tue_top``   P33     FAIL: ``frozen`` (M6, V5) and no record row; ECO 2's top         s54_release_1_3.rst
S57    ``tue_bank``  P34     PASS; the run's record and logs were lost                        s54_release_1_3.rst
S58    ``tue_norm``  P34     PASS; the same                                                   s54_release_1_3.rst
S59    ``tue_top``   P34     PASS, the frozen top; the same                                   s54_release_1_3.rst
S60    ``tue_top``   P34     PASS, ECO 1; the same                                            s54_release_1_3.rst
S61    ``tue_bank``  P34     PASS, ``tue_bank_1125`` with spares; the same                    s54_release_1_3.rst
S62    ``tue_norm``  P34     PASS, ``tue_norm_1125`` with spares; the same                    s54_release_1_3.rst
S63    ``tue_top``   P34     PASS, ``tue_top_1125`` with spares, goals; the same              s54_release_1_3.rst
S64    ``tue_top``   P34     PASS, ECO 2 (``tue_top_1125_eco2``), ``frozen``; the same        s54_release_1_3.rst
S65    ``tue_bank``  P35     PASS, record rows unchanged                                      s54_release_1_3.rst
S66    ``tue_norm``  P35     PASS, record rows unchanged                                      s54_release_1_3.rst
S67    ``tue_top``   P35     PASS, the frozen top, rows unchanged                             s54_release_1_3.rst
S68    ``tue_top``   P35     PASS, ECO 1, ``frozen`` and goals                                s54_release_1_3.rst
S69    ``tue_bank``  P35     PASS, ``tue_bank_1125`` with spares                              s54_release_1_3.rst
S70    ``tue_norm``  P35     stopped unfinished at the session's end                          s54_release_1_3.rst
S71    ``tue_bank``  P36     PASS, record rows unchanged                                      s54_release_1_3.rst
S72    ``tue_norm``  P36     PASS, record rows unchanged                                      s54_release_1_3.rst
S73    ``tue_top``   P36     PASS, the frozen top, rows unchanged                             s54_release_1_3.rst
S74    ``tue_top``   P36     PASS, ECO 1, ``frozen`` and goals, rows unchanged                s54_release_1_3.rst
S75    ``tue_bank``  P36     PASS, ``tue_bank_1125`` with spares, figures recorded            s54_release_1_3.rst
S76    ``tue_norm``  P36     PASS, ``tue_norm_1125`` with spares, figures recorded            s54_release_1_3.rst
S77    ``tue_top``   P36     PASS, ``tue_top_1125`` with spares, goals, figures recorded      s54_release_1_3.rst
S78    ``tue_top``   P36     PASS, ECO 2 (``tue_top_1125_eco2``), ``frozen`` and goals        s54_release_1_3.rst
S79    ``tue_bank``  P36     PASS with the release bars                                       s54_release_1_3.rst
S80    ``tue_norm``  P36     PASS with the release bars                                       s54_release_1_3.rst
S81    ``tue_top``   P36     PASS with the release bars, the frozen top                       s54_release_1_3.rst
S82    ``tue_top``   P36     PASS with the release bars, ECO 1 (``tue_top_eco1``)             s54_release_1_3.rst
S83    ``tue_bank``  P36     PASS with the release bars, ``tue_bank_1125``                    s54_release_1_3.rst
S84    ``tue_norm``  P36     PASS with the release bars, ``tue_norm_1125``                    s54_release_1_3.rst
S85    ``tue_top``   P36     PASS with the release bars, ``tue_top_1125``                     s54_release_1_3.rst
S86    ``tue_top``   P36     PASS with the release bars, ``tue_top_1125_eco2``                s54_release_1_3.rst
S87    ``tue_bank``  P37     PASS, record rows unchanged                                      s87_release_1_4.rst
S88    ``tue_norm``  P37     PASS, record rows unchanged                                      s87_release_1_4.rst
S89    ``tue_top``   P37     PASS, the frozen top, rows unchanged                             s87_release_1_4.rst
S90    ``tue_top``   P37     PASS, ECO 1, ``frozen`` and goals, rows unchanged                s87_release_1_4.rst
S91    ``tue_bank``  P37     PASS, ``tue_bank_1125``, rows unchanged                          s87_release_1_4.rst
S92    ``tue_norm``  P37     PASS, ``tue_norm_1125``, rows unchanged                          s87_release_1_4.rst
S93    ``tue_top``   P37     PASS, ``tue_top_1125``, goals, rows unchanged                    s87_release_1_4.rst
S94    ``tue_top``   P37     PASS, ECO 2 (``tue_top_1125_eco2``), ``frozen`` and goals        s87_release_1_4.rst
S95    ``tue_bank``  P37     PASS with the release bars                                       s87_release_1_4.rst
S96    ``tue_norm``  P37     PASS with the release bars                                       s87_release_1_4.rst
S97    ``tue_top``   P37     PASS with the release bars, the frozen top                       s87_release_1_4.rst
S98    ``tue_top``   P37     PASS with the release bars, ECO 1 (``tue_top_eco1``)             s87_release_1_4.rst
S99    ``tue_bank``  P37     PASS with the release bars, ``tue_bank_1125``                    s87_release_1_4.rst
S100   ``tue_norm``  P37     PASS with the release bars, ``tue_norm_1125``                    s87_release_1_4.rst
S101   ``tue_top``   P37     PASS with the release bars, ``tue_top_1125``                     s87_release_1_4.rst
S102   ``tue_top``   P37     PASS with the release bars, ``tue_top_1125_eco2``                s87_release_1_4.rst
S103   ``tue_bank``  P38     PASS, record rows unchanged                                      s103_relative_stamps.rst
S104   ``tue_norm``  P38     PASS, record rows unchanged                                      s103_relative_stamps.rst
S105   ``tue_top``   P38     PASS, the frozen top, rows unchanged                             s103_relative_stamps.rst
S106   ``tue_top``   P38     PASS, ECO 1, ``frozen`` and goals, rows unchanged                s103_relative_stamps.rst
S107   ``tue_bank``  P38     PASS, ``tue_bank_1125``, rows unchanged                          s103_relative_stamps.rst
S108   ``tue_norm``  P38     PASS, ``tue_norm_1125``, rows unchanged                          s103_relative_stamps.rst
S109   ``tue_top``   P38     PASS, ``tue_top_1125``, goals, rows unchanged                    s103_relative_stamps.rst
S110   ``tue_top``   P38     PASS, ECO 2 (``tue_top_1125_eco2``), ``frozen`` and goals        s103_relative_stamps.rst
S111   ``tue_bank``  P39     PASS, ``tue_bank_1125_r2``, rows added                           p39_revision_2.rst
S112   ``tue_norm``  P39     PASS, ``tue_norm_1125_r2``, rows added                           p39_revision_2.rst
S113   ``tue_top``   P39     PASS, ``tue_top_1125_r2``, rows added; an earlier run failed     p39_revision_2.rst
                             ``slack`` on scan wires and ``levels``
S114   ``tue_bank``  P40     PASS, partition of release 1.0, rows unchanged                   p40_port_mends.rst
S115   ``tue_norm``  P40     PASS, partition of release 1.0, rows unchanged                   p40_port_mends.rst
S116   ``tue_top``   P40     PASS, the released grade's top with the mends, rows renewed       p40_port_mends.rst
S117   ``tue_bank``  P40     PASS, ``tue_bank_1125``, rows unchanged                          p40_port_mends.rst
S118   ``tue_norm``  P40     PASS, ``tue_norm_1125``, rows unchanged                          p40_port_mends.rst
S119   ``tue_top``   P40     PASS, ``tue_top_1125`` laid out anew, rows renewed               p40_port_mends.rst
S120   ``tue_bank``  P40     PASS, ``tue_bank_1125_r2``, rows unchanged                       p40_port_mends.rst
S121   ``tue_norm``  P40     PASS, ``tue_norm_1125_r2``, rows unchanged                       p40_port_mends.rst
S122   ``tue_top``   P40     PASS, ``tue_top_1125_r2`` with the mends, rows renewed           p40_port_mends.rst
=====  ============  ======  ===============================================================  ========================

