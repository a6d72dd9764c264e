Whole sign-off runs
===================

These runs are of release 1.0. At the time ``make signoff`` rebuilt the
layout from the checkout up to the GDS, ran the sign-off command on it and
then the project's checks of clock skew and of the drop analysis's feed
points; that is now ``make signoff-1.0``, and ``make signoff`` signs off all
three releases (record Release 1.2 run). Five whole runs were made. The fifth,
on the layout of this checkout, took 9 min 31 s, of which the rebuild took
none because every stage was current.

::

  PASS  clocks       16 of 16 items passed, 517 s
  PASS  ir           2 of 2 items passed, 556 s
  SIGNOFF OPEN mdet (not signed off): 27 passed; open: routing, record; not applicable: frozen, antenna, rebuilt, levels, faults
  clock skew PASS
  bump sites PASS

The two router markers at the stacked SRAMs are described under Router
markers at the stacked SRAMs, and ``record`` fails until a whole run is
recorded. Both stand in ``signoff/pending``, so the verdict is open.

======================================= ========== ========== ========== ========== ==========
Figure                                  Run 1      Run 2      Run 3      Run 4      Run 5
======================================= ========== ========== ========== ========== ==========
Setup slack, func, SS (ps)              +22.8      +21.5      +21.0      +21.4      +21.0
Hold slack, func, FF (ps)               +7.1       +7.3       +5.3       +5.3       +6.9
Hold slack, shift, SS (ps)              +20.7      +20.9      +16.3      +16.3      +20.6
Slew faults, SS                         0          0          9          0          0
Clock skew (ps)                         36.4       33.6       27.8       27.6       30.9
Port registers from mean (ps)           19.7       21.7       20.4       20.5       22.7
Insertion delay, clk, SS (ps)           224        224        225        225        226
Drop, worst rail (%)                    3.00       1.85       1.88       1.88       1.85
Router markers                          2          2          2          2          2
DRC deck, LVS                           not run    pass       pass       pass       pass
Cell area (um2)                         7,015      7,014      6,969      6,969      7,011
Utilization (%)                         not kept   48.9       48.7       48.7       48.9
Power (mW)                              73.2       73.3       73.9       73.9       74.0
======================================= ========== ========== ========== ========== ==========

Run 1 had the M7 straps at 21.6 um, run 2 at 10.8 um. Run 3 added sink
clusters of at most 40 um to the tree. Run 4 repaired the slews of the scan
enable tree. Run 5 moved each SRAM's clock buffer beside its register leaf
and chose its feed and size by trial (see SRAM clock pins on the register
tree). The DRC deck checked 62 of the die's 308 windows and counted
about 45,000 markers in the 13 rules that stock blocks break too, which it
does not judge. Timing and the drop that depend on the SRAMs rest on their
typical views and are estimates.

Runs 6 and 7 followed the fix of the stacked SRAMs (one step of the macro
grid between the macros of each stacked pair, see Router markers at the
stacked SRAMs). Run 6 routed with no marker and was run with ``--record``,
which wrote ``runs/signoff.csv``. It failed only ``record``, because the
pending row for the missing record then covered nothing and had to go. Run 7
is ``make signoff`` with an empty pending list, on the same layout:

::

  PASS  routing      6 of 6 items passed, 357 s
  PASS  slack        45 of 45 items passed, 166 s
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed, 507 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clock skew PASS
  bump sites PASS
  scan-shift: SCAN PASS: 32 passed, 0 failed
  xcheck: 3 passed, 0 failed
  threshold mix: LVT 14000, RVT 28409, SLVT 6767 of 49176 cells, SLVT 13.8 % (limit 35 %)

The run took 10 min 30 s with nothing to rebuild.

========================================= ==========
Figure of run 7                           Value
========================================= ==========
Setup slack, func, SS (ps)                +23.9
Hold slack, func and shift, FF (ps)       +6.8
Hold slack, func and shift, SS (ps)       +19.5
Clock skew, clk (ps)                      29.6
Port registers from the mean (ps)         9.4
Insertion delay, clk, SS (ps)             233
Clock slew at the registers, TT (ps)      33.3
Drop, worst rail (%)                      1.85
Router markers, DRC markers judged        0, 0
Placed cells                              49,176
Cell area (um2)                           7,080
Utilization (%)                           49.2
Power (mW)                                73.6
Lines and branches covered (%)            100, 100
Mutants caught, all and control (%)       93.3, 100
========================================= ==========

Run 8 repeated ``make signoff`` after the SRAM clock join was priced on the
routed wires (record SRAM clock arrival on the routed layout), on commit
26b196d. It ended the same way, in 8 min 15 s:

::

  PASS  slack        45 of 45 items passed, 132 s
  PASS  clocks       16 of 16 items passed, 442 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clk    slow     7730     229.1     234.4     254.8     25.7       7.2       8.4
  clk    fast     7730     133.8     140.5     154.5     20.6       7.2      16.9
  clock skew PASS
  scan-shift: SCAN PASS: 32 passed, 0 failed
  xcheck: 3 passed, 0 failed
  threshold mix: LVT 13909, RVT 28707, SLVT 6773 of 49389 cells, SLVT 13.7 % (limit 35 %)

Its figures lie within 2% of the recorded ones, so the record was not
written again: setup +22.2 ps, hold +6.7 ps at FF, clock skew 27.2 ps, port
registers 11.0 ps from the mean, drop 1.86%, 49,389 placed cells, 73.6 mW.

Whole run 9 (a clean clone of commit 278a6e1, record Hold padding at the
clock tree) and the release run (commit d0813df, record Release run) gave
the same layout and the same figures: setup +16.2 ps, hold +6.5 ps at FF,
clock skew 28.2 ps, port registers 8.7 ps from the mean, drop 1.85%, 47,763
placed cells, 73.46 mW. The record check passed on both, so the record was
not written again.
