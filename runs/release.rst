Release run
===========

``make release`` ran once on a clean clone of commit d0813df,
with an empty build folder, at 8 threads a tool. It rebuilt the
layout from the RTL, built the views, ran the whole sign-off with the
project's checks, then the sign-off's release bars. It took 1,137 s
(19 min) and exited with status 2, because the views check failed.

::

  SIGNOFF PASS mdet: 30 passed; not applicable: frozen, antenna, levels, faults
  views slack slow apriori input setup: FAIL, 94.8 against 102.9, -8.2
  views check FAIL
  views check PASS
  clock skew PASS
  bump sites PASS
  scan-shift: SCAN PASS: 32 passed, 0 failed
  xcheck: 3 passed, 0 failed
  threshold mix: LVT 13213, RVT 27837, SLVT 6713 of 47763 cells, SLVT 14.1 % (limit 35 %)
  SIGNOFF PASS mdet: 30 passed; not applicable: frozen, antenna, levels, faults

The first verdict is the whole sign-off of ``make signoff`` and the last the
run with ``--release``, which reported nothing open. The views check failed
at SS (the first ``views check`` line) and passed at FF. Its miss is the one
described in Hand-off views in a parent and stands in ``signoff/pending``.
Every other check of the project passed.

The layout is the one of whole run 9: the synthesized netlist, the final
DEF, the GDS and the final netlist have the same SHA-256 as in
Repeatability of the build, and every sign-off figure below equals run 9's.

================================= ========================================
Figure                            Release run
================================= ========================================
Setup slack, func, SS             +16.2 ps
Hold slack, FF / SS               +6.5 ps / +20.6 ps
Clock skew (sign-off)             28.2 ps
Port registers from the mean      8.7 ps
SRAM clock pins from the mean     8.5 ps (SS), 16.9 ps (FF)
Static drop, VDD / VSS            1.75% / 1.85%
Power, workload at TT             73.46 mW
Placed cells                      47,763 (40,417 synthesized)
Die area                          28,926 um2 (goal 28,400 to 29,000)
Coverage, lines and branches      100% and 100%
Mutants, default draw             28 of 30, 20 of 20 in control
Rebuilt views                     7 of 7 equal to the committed ones
================================= ========================================

The gate-level simulation of the sign-off runs every testbench run on the
final netlist from three random starts and from all ones. Its workload run
printed the same figures from every start::

  FIGURE re_per_kcycle 500
  FIGURE latency_cycles 20
  FIGURE batch_cycles 1798

The testbench asserts the latency of every RE in that run, so the bound of
24 cycles holds on the signed-off netlist for each RE of the workload.

Checksums of the built views (``build/views/SHA256SUMS``)::

  ce4b5b162d988257eb80f28b5c3b9edeace20ad4e3a44570594da2930d8ccb3e  mdet.gds
  0c5573c28ce8ae81bd514f68e6437b7b57330eaa173a405b8656d84498f0fee4  mdet.v
  cbeab0aa5e5442d888a0c0965f63053801f86c70cd12e6142f961a53f46b6f74  mdet_slow.spef
  cbeab0aa5e5442d888a0c0965f63053801f86c70cd12e6142f961a53f46b6f74  mdet_fast.spef

Not run in this run: mutant draws other than the default (see Mutant
survivors and back-pressure timing), and the path and congestion reports,
which were made on run 9's identical layout.
