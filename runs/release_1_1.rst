Release 1.1 run
===============

``make release-1.1`` ran once on a clean clone of commit 328c3da,
with an empty build folder, at 8 threads a tool. It rebuilt
release 1.0's layout with the frozen flow, applied the patches of eco/ to a
copy, synthesized the copy, ran the ECO stage on release 1.0's final database,
wrote the GDS and the views, proved the ECO netlist equal to the patched RTL,
ran the whole sign-off of the ECO configuration with the project's checks on
the ECO layout, then the release bars. It took 1,590 s (26.5 min)
and exited with a failure, because the views check failed at SS.

::

  SIGNOFF PASS mdet_eco: 31 passed; not applicable: antenna, levels, faults
  views slack slow apriori input setup: FAIL, 94.6 against 101.7, -7.2
  views check FAIL
  views check PASS
  clock skew PASS
  bump sites PASS
  scan-shift: SCAN PASS: 32 passed, 0 failed
  xcheck: 3 passed, 0 failed
  threshold mix: LVT 13213, RVT 28988, SLVT 6713 of 48914 cells, SLVT 13.7 % (limit 35 %)
  SIGNOFF PASS mdet_eco: 31 passed; not applicable: antenna, levels, faults

The first verdict is the whole sign-off of ``make r11-signoff`` and the last
the run with ``--release``, which reported nothing open. The views check
failed at SS and passed at FF, with the same cause as in release 1.0, and
stands in ``signoff/pending``. Every other check of the project passed on
the ECO layout: clock skew and SRAM clock arrival, bump sites, scan shift
through all 32 chains of the ECO netlist, the four-state reset runs of the
patched testbench on the ECO netlist, and the SLVT share.

================================= ========================================
Figure                            Release 1.1 run
================================= ========================================
Setup slack, func, SS             +16.2 ps
Hold slack, FF / SS               +6.5 ps / +13.0 ps
Clock skew (sign-off)             28.1 ps
Port registers from the mean      8.4 ps
SRAM clock pins from the mean     9.1 ps (SS), 16.6 ps (FF)
Static drop, worst rail           1.85%
Power, workload at TT             74.13 mW
Placed cells                      48,914 (42,000 in the patched synthesis)
Cells added, moved, removed       1,151, 0, 0
Nets routed again                 1,637
Die area                          28,926 um2
Coverage, lines and branches      100% and 100%
Mutants, default draw             30 of 30, 20 of 20 in control
Equivalence, two proofs           both EQUIVALENT
Rebuilt views                     7 of 7 equal to views/1.1/
================================= ========================================

The GDS, final netlist and SPEF have the SHA-256 given in the release notes,
the same as in the build of the same commit in the working tree. A clean
clone of commit b70a72f, whose release 1.0 flow is the same, ran
``make release`` in 1,489 s: the whole sign-off and the release bars gave
SIGNOFF PASS, the views check missed only at the a-priori input setup at SS
(94.8 against 102.9 ps), and the GDS, final netlist and SPEF had release
1.0's checksums (ce4b5b16..., 0c5573c2..., cbeab0aa...).

The power figure comes from the workload run, which in release 1.1 runs three
batches under each convention, so it is not directly comparable with release
1.0's 73.46 mW. On the layout before the bench's SIGN = 1 half was added, the
same command read 73.75 mW.
