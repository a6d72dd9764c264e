Release 1.3 run
===============

Two clean clones of commit e7c79c2, each with an empty build folder and 8
threads a tool, ran side by side: one ran ``make release-1.3`` and the other
``make signoff``. Both rebuilt release 1.0's layout with the frozen flow and
the layouts of releases 1.1 and 1.2 with their stages, applied the patches of
eco/, eco/1.2/ and eco/1.3/ to a copy, synthesized it, and ran release 1.3's
metal-only stage on release 1.2's final database. Continuous integration
(``.ci/run``) ran on a third clean clone, of commit 76e8c1a, whose files
differ from e7c79c2 only in the picture script and the documents.

make release-1.3
----------------

The target wrote release 1.3's GDS and views, proved the final netlist equal
to the patched RTL in two proofs, ran the whole sign-off of
signoff/mdet_r13.toml with the project's checks on the 1.3 layout, then the
release bars. It took 2,205 s and exited with success.

::

  SIGNOFF PASS mdet_r13: 32 passed; not applicable: antenna, levels
  views slack slow apriori input setup: ok, 101.2 against 102.0, -0.8
  views check PASS
  views slack fast apriori input setup: ok, 236.6 against 238.2, -1.6
  views check PASS
  clock skew PASS
  bump sites PASS
  spares PASS
  masks: 12 layers differ, 0 base
  masks: metal-only
  scan-shift: SCAN PASS: 32 passed, 0 failed
  xcheck: 3 passed, 0 failed
  threshold mix: LVT 13213, RVT 29998, SLVT 6713 of 49924 cells, SLVT 13.4 % (limit 35 %)
  SIGNOFF PASS mdet_r13: 32 passed; not applicable: antenna, levels

The first verdict is the whole sign-off of ``make r13-signoff``, with the
frozen, equiv, goals and faults checks, and the last the run with
``--release``. Every check of the project passed on the 1.3 layout: the
views in a parent, clock skew and SRAM clock arrival, bump sites, the spare
check, the mask comparison, scan shift through all 32 chains of the 1.3
netlist, the four-state reset runs of the patched testbench on that netlist,
and the SLVT share.

make signoff
------------

``make signoff`` took 3,512 s and exited with a failure (make's status 2),
as the README states: the views check of releases 1.0, 1.1 and 1.2 misses at
one group, as it did when each was released. Every other check passed, and
each of the four configurations gave SIGNOFF PASS::

  SIGNOFF PASS mdet: 30 passed; not applicable: frozen, antenna, levels, faults
  views slack slow apriori input setup: FAIL, 94.8 against 102.9, -8.2
  SIGNOFF PASS mdet_eco: 31 passed; not applicable: antenna, levels, faults
  views slack slow apriori input setup: FAIL, 94.6 against 101.7, -7.2
  SIGNOFF PASS mdet_r12: 31 passed; not applicable: antenna, levels, faults
  views slack slow apriori input setup: FAIL, 95.0 against 101.3, -6.3
  spares PASS
  scan-shift: SCAN PASS: 32 passed, 0 failed
  SIGNOFF PASS mdet_r13: 32 passed; not applicable: antenna, levels
  views check PASS
  spares PASS
  masks: 12 layers differ, 0 base
  masks: metal-only
  scan-shift: SCAN PASS: 32 passed, 0 failed
  xcheck: 3 passed, 0 failed

The three misses are the row views-check of signoff/pending. The 146 lines that
the project's checks printed for release 1.3 in this run are the same as in
the run of ``make release-1.3``.

Continuous integration
----------------------

``.ci/run`` on the clean clone of commit 76e8c1a, with an empty home folder,
took 459 s and printed ``ci: 1 passed, 0 failed``. It ran the lock, design,
bench, coverage and mutants checks of all four configurations, release 1.0
on the design and releases 1.1 to 1.3 on their patched copies (five passed
in each), and the flow through global placement with its checks, the early
sign-off on the placed layout and the scan shift of the placed netlist.

Checksums
---------

=========== ================ ================ ================
Release     GDS              Netlist          SPEF
=========== ================ ================ ================
1.0         ce4b5b162d988257 0c5573c28ce8ae81 cbeab0aa5e5442d8
1.1         ae20fda41ded9b00 a17b29da1aa7c814 de727ee03914036b
1.2         fa31184f7fcc1617 eebc95604781b3bd 7d358afaa1d51fe9
1.3         b11bc3d9992ffe40 079d92fad25794a9 b0ab924b87f3a33e
=========== ================ ================ ================

The first 16 hex digits of each SHA-256 are given. All 16 full checksums
printed by ``make signoff`` equal those of the release notes, and ``make
release-1.3`` gave the same four for release 1.3.
