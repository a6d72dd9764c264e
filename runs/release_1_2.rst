Release 1.2 run
===============

Two clean clones of commit 24489fe, each with an
empty build folder and 8 threads a tool, ran side by side: one ran ``make
release-1.2``, the other ``make signoff``. Both rebuilt release 1.0's layout
with the frozen flow and release 1.1's with its ECO stage, applied the
patches of eco/ and eco/1.2/ to a copy, synthesized it, and ran release 1.2's
ECO stage on release 1.1's final database.

make release-1.2
----------------

The target wrote release 1.2's GDS and views, proved the ECO netlist equal to
the patched RTL, ran the whole sign-off of signoff/mdet_r12.toml with the
project's checks on the 1.2 layout, then the release bars. It took 3,599 s
(60 min, beside the other run) and exited with a failure, because the views
check failed at SS.

::

  SIGNOFF PASS mdet_r12: 31 passed; not applicable: antenna, levels, faults
  views slack slow apriori input setup: FAIL, 95.0 against 101.3, -6.3
  views check FAIL
  views check PASS
  clock skew PASS
  bump sites PASS
  spares PASS
  scan-shift: SCAN PASS: 32 passed, 0 failed
  xcheck: 3 passed, 0 failed
  threshold mix: LVT 13213, RVT 29998, SLVT 6713 of 49924 cells, SLVT 13.4 % (limit 35 %)
  SIGNOFF PASS mdet_r12: 31 passed; not applicable: antenna, levels, faults

The first verdict is the whole sign-off of ``make r12-signoff`` and the last
the run with ``--release``, which reported nothing open. The views check
failed at SS and passed at FF, with the same cause as in releases 1.0 and
1.1, and stands in ``signoff/pending``. Every other check of the project
passed on the 1.2 layout: clock skew and SRAM clock arrival, bump sites, the
spare check, scan shift through all 32 chains of the 1.2 netlist, the
four-state reset runs of the patched testbench on that netlist, and the SLVT
share.

make signoff
------------

``make signoff`` signed off the three releases one after the other, each in
its own configuration with the project's checks on its own layout, and took
4,954 s (83 min, beside the other run). Each configuration gave SIGNOFF PASS,
and each views check failed at SS alone, so the target exited with a failure::

  SIGNOFF PASS mdet: 30 passed; not applicable: frozen, antenna, levels, faults
  views slack slow apriori input setup: FAIL, 94.8 against 102.9, -8.2
  clock skew PASS, bump sites PASS
  scan-shift: SCAN PASS: 32 passed, 0 failed
  xcheck: 3 passed, 0 failed
  threshold mix: LVT 13213, RVT 27837, SLVT 6713 of 47763 cells, SLVT 14.1 % (limit 35 %)
  SIGNOFF PASS mdet_eco: 31 passed; not applicable: antenna, levels, faults
  views slack slow apriori input setup: FAIL, 94.6 against 101.7, -7.2
  clock skew PASS, bump sites PASS
  scan-shift: SCAN PASS: 32 passed, 0 failed
  xcheck: 3 passed, 0 failed
  threshold mix: LVT 13213, RVT 28988, SLVT 6713 of 48914 cells, SLVT 13.7 % (limit 35 %)
  SIGNOFF PASS mdet_r12: 31 passed; not applicable: antenna, levels, faults
  views slack slow apriori input setup: FAIL, 95.0 against 101.3, -6.3
  clock skew PASS, bump sites PASS, spares PASS
  scan-shift: SCAN PASS: 32 passed, 0 failed
  xcheck: 3 passed, 0 failed
  threshold mix: LVT 13213, RVT 29998, SLVT 6713 of 49924 cells, SLVT 13.4 % (limit 35 %)

(Lines of one release's own checks are joined here.) The frozen and equiv
checks of releases 1.1 and 1.2 passed within their configurations' whole runs.
Continuous integration (``.ci/run``) passed on a third clean clone of the
same commit in 538 s, after these runs.

Checksums
---------

=========== ================ ================ ================
Release     GDS              Netlist          SPEF
=========== ================ ================ ================
1.0         ce4b5b162d988257 0c5573c28ce8ae81 cbeab0aa5e5442d8
1.1         ae20fda41ded9b00 a17b29da1aa7c814 de727ee03914036b
1.2         fa31184f7fcc1617 eebc95604781b3bd 7d358afaa1d51fe9
=========== ================ ================ ================

The first 16 hex digits of each SHA-256 are given. Release 1.2's files were
the same in both clones, and every file equals the checksum in the release
notes of its release.

An earlier candidate of release 1.2, commit afd7e4e, ran the same two targets
on clean clones and gave SIGNOFF PASS in every configuration (``make
release-1.2`` in 3,790 s, ``make signoff`` in 5,022 s, views check at SS
94.5 against 102.8 ps), with release 1.2 checksums 284352db..., ff0e5ecc...,
0f0f22fb.... Its layout had a spare cluster split across an a-priori bank,
which the spare check now fails, and it was replaced (record Release 1.2 ECO).
