.. ============================================================================
.. index.rst : table of layout runs
.. ============================================================================

====
Runs
====

Every layout run that decided something is listed below, with its record.
Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks and
placement parasitics, hold at the fast corner, as the flow reports it after
detailed placement. Area is the placed area of cells and macros, partitions
included at the top. Runs before routing have no overflow or DRC figure.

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
=====  ============  =========  ========  =========  ========  ========  ===  ===============  ==========================

A positive WNS column gives the worst slack where no endpoint fails. The
bank's negative hold at placement is the register files' 50 ps write-data
hold with ideal clocks, which hold repair after the clock tree must cover.
