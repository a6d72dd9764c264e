Release 2.1 run
===============

Release 2.1 is built from commit f55941d. Its layout was first signed off
on the working machine with ``signoff run signoff/mdet_r21.toml --record``,
which wrote the figures of runs/signoff.csv; the project's checks ran
there one by one (``make check-clocks check-bumps``, ``check-spares`` with
0x0201 and 0x0200, ``r21-scan``, ``r21-xcheck``, ``r21-traces``,
``r21-pin-check``, ``r21-power``). Clean clones with empty build folders
then ran ``make release-2.1``, ``make signoff`` and continuous integration;
the section Clean clones below gives what each of them reached.

Record run
----------

::

  OPEN  goals        5 of 6 items passed, 0 s
          fail standard_cell_power_mw: 28.544 (at most 27.44) [open: ...]
  PASS  faults       4 of 4 items passed, 141 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN mdet_r21 (not signed off): 30 passed; open: goals;
    not applicable: antenna, levels, record

Every other check passed: lock, rebuilt, size, structure, placement, bench
(16), crossings, grid, parasitics, design, electrical, slack (45), corners,
mutants, frozen, equiv, macros, coverage, LVS, routing, gatesim (24),
power, DRC, constrained, clocks, exceptions, SDC, rtl and ir.

=============================== ============ ============
Figure                          Release 2.0  Release 2.1
=============================== ============ ============
Setup slack at SS (ps)          +15.1        +7.2
Hold slack at FF / SS (ps)      +6.3 / +17.4 +6.7 / +20.1
Port registers' spread (ps)     14.0         10.2
Static drop                     1.93%        1.92%
SLVT share of placed cells      21.5%        18.9%
Placed cells                    49,919       51,305
Registers                       7,858        8,107
Power on the workload (mW)      77.64        75.73
SRAMs' views (mW)               47.15        47.19
Standard cells (mW)             30.49        28.54
Energy of the workload (nJ)     699.5        682.2
=============================== ============ ============

Power by kind and unit
----------------------

From ``scripts/power_breakdown.py`` on each release's sign-off table
(``make r20-power`` for release 2.0):

=========================== =========== =========== =======
Kind (mW)                   Release 2.0 Release 2.1 Change
=========================== =========== =========== =======
Clock tree buffers          4.626       4.051       -12.4%
Clock gates                 0.145       0.204       +40.7%
Flip-flops behind a gate    12.473      10.560      -15.3%
Flip-flops without a gate   0.373       0.411       +10.2%
Combinational cells         12.744      13.191      +3.5%
Ties, spares, undriven      0.129       0.127
Standard cells              30.490      28.544      -6.4%
=========================== =========== =========== =======

================================ =========== =========== =======
Unit (mW, both lanes)            Release 2.0 Release 2.1 Change
================================ =========== =========== =======
Demappers                        8.72        8.55        -0.18
Lanes, own registers and rings   6.84        5.11        -1.73
Cancellation                     2.61        2.82        +0.20
SRAM wrappers                    2.01        1.96        -0.06
Scaling                          1.72        1.77        +0.04
Reciprocal                       1.61        1.66        +0.05
Soft-symbol mappers              1.44        1.36        -0.08
Input port                       1.13        1.09        -0.04
Detector (tags, output)          1.00        0.95        -0.05
Layer-to-decoder reorder         0.64        0.71        +0.07
LLR port                         0.66        0.63        -0.03
A-priori port                    0.63        0.62        -0.02
Bank-to-layer reorder            0.46        0.42        -0.04
Layer exchange                   0.36        0.32        -0.04
Pass control                     0.32        0.26        -0.06
Others                           0.20        0.20        0.00
================================ =========== =========== =======

The lanes' own registers fell from 4.05 to 2.58 mW and their share of the
tree from 1.53 to 0.99 mW; the rings' read selects and zero tests added
0.19 mW of logic there. The demappers lost ``apriori_held`` and part of
their a-priori loads. The new clock gates (96 against 60) add 0.06 mW.

Project checks
--------------

- Clock skew PASS: ``clk`` 21.2 ps at SS and 15.4 ps at FF, SRAM pins
  within 11.6 and 14.2 ps of the registers' mean; bump sites PASS.
- Spares PASS with 0x0201 (962 in 50 clusters, worst reach 18.90 um, 16 of
  16 REVISION bits from one tie); with 0x0200 the revision item fails.
- Scan shift: 32 chains passed, longest 254; four-state: 3 passed.
- Threshold share: 18.9% SLVT of 51,305 cells.
- Port traces: 12 of 12 runs equal, REVISION aside; with the 2.1 traces
  one cycle late all 12 differ, and with the REVISION values taken as
  equal run 11 differs.
- Pin list: release 2.1's 547 signal pins equal those written from release
  2.0's final DEF; with one pin moved by 144 units the check fails
  (``apr_data[0]``).
- Equivalence of the final netlist with the RTL: EQUIVALENT. A proof of
  release 2.1's RTL against release 2.0's was not run: the rings hold the
  same data in other registers, so no register pairing exists, and the
  port traces and the bench stand for it.

Clean clones
------------

Continuous integration (``.ci/run`` with an empty HOME) passed on a clean
clone of commit f55941d in 1,398 s, with two other runs on the machine:
``ci: 1 passed, 0 failed``. Release 2.1's part (``make r21-ci``) ran its
lock, design, bench, coverage and mutant checks, its flow through global
placement with the floorplan check and 17.0% SLVT, the proof of the placed
netlist and the early sign-off.

``make release-2.1`` on a clean clone of commit f55941d rebuilt the
layout with the checksums above and gave SIGNOFF OPEN on the power goal
alone with 31 checks passed, record included. Every project check passed
(views 32 of 32 within 1.6 ps, clocks, bump sites, spares, scan, four-state,
threshold share, port traces, pin list) but the power comparison, which
looked for release 2.0's whole sign-off; the run with the release bars gave
SIGNOFF FAIL on the goals alone (exit 2, 2,840 s). Commit 24020a2 makes the
comparison run release 2.0's power check on its own.

``make signoff`` on a clean clone of commit f55941d gave SIGNOFF PASS for
releases 1.0 (30 checks), 1.1 (31), 1.2 (31) and 1.3 (32), and built the
views of releases 1.0 to 2.0 with all 20 checksums of the release notes.
The disk then filled while it ran beside a second run of ``make
release-2.1``: the fault checks copy the project for each fault, and both
runs lost their later checks ("No space left on device", exit 2 after
5,232 s). The scratch layouts of the trials were removed, and the
release 2.0 and 2.1 parts were run again on clean clones of commit 24020a2
(below). ``make signoff`` was not run again as a whole.

``make r20-signoff`` on a clean clone of commit 24020a2 gave SIGNOFF PASS
for release 2.0 with 32 checks passed, and every project check on its
layout passed (views, clocks, bump sites, spares, scan, four-state,
threshold share 21.5%, port traces against release 1.3, pin list); exit 0
after 1,641 s.

``make release-2.1`` on a clean clone of commit 24020a2 rebuilt the same
layout (GDS checksum 566f7ed2...) and gave SIGNOFF OPEN on the power goal
alone with 31 checks passed, record included. Every project check passed:
views 32 of 32 within 1.6 ps, clocks, bump sites, spares, scan, four-state,
threshold share, port traces, pin list, and the power beside release 2.0's
(28.544 against 30.490 mW, SRAMs' views 47.185 against 47.150 mW). The run
with the release bars gave SIGNOFF FAIL on the goals alone, so the target
exits with failure on that goal only (exit 2 after 2,551 s).

``make signoff`` was then run once as a whole, alone on the machine, on a
clean clone of commit 9795d6c with an empty build folder (exit 2 after
5,480 s). It rebuilt all six releases and their views, and the 24
checksums of the release notes came out again (GDS, netlist and both SPEF
files of releases 1.0 to 2.1). The sign-off gave:

::

  SIGNOFF PASS mdet: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS mdet_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mdet_r12: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mdet_r13: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS mdet_r20: 32 passed; not applicable: antenna, levels
  SIGNOFF OPEN mdet_r21 (not signed off): 31 passed; open: goals; not applicable: antenna, levels

Release 2.1's figures equal those of the record run (setup +7.2 ps, hold
+6.7 ps, 75.73 mW, 28.544 mW in the standard cells, drop 1.92%). Every
project check of releases 1.3, 2.0 and 2.1 passed, among them release
2.1's views (32 of 32 groups within 1.6 ps), spares with 0x0201, scan (32
chains), four-state (3 of 3), threshold share 18.9%, port traces (12 of 12
equal), pin list and the power beside release 2.0's. The target exits with
failure only on the views check of releases 1.0 to 1.2 (the a-priori input
setup at SS, as listed in signoff/pending), whose views stay as released.
