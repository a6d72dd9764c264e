Release 2.0 run
===============

Two clean clones of commit e60c5aa, each with an empty build folder and 8
threads a tool, ran side by side: one ran ``make release-2.0`` and the other
``make signoff``. Both rebuilt release 1.0's layout with the frozen flow, the
layouts of releases 1.1 to 1.3 with their stages, and release 2.0's copy,
synthesis and layout with its own constraints and settings. Continuous
integration (``.ci/run``) ran on a third clean clone of the same commit,
with an empty HOME. The section Earlier run keeps the run of commit 00a01ca,
before the bench corrections (record Release 2.0 bench correction).

make release-2.0
----------------

The target wrote release 2.0's GDS and views, proved the final netlist equal
to the patched RTL (EQUIVALENT), ran the whole sign-off of
signoff/mdet_r20.toml with the project's checks on the 2.0 layout, then the
release bars. It took 2,493 s and exited with success::

  SIGNOFF PASS mdet_r20: 32 passed; not applicable: antenna, levels
  views check PASS
  views check PASS
  clock skew PASS
  bump sites PASS
  spares PASS
  scan-shift: SCAN PASS: 32 passed, 0 failed
  xcheck: 3 passed, 0 failed
  threshold mix: LVT 11938, RVT 27233, SLVT 10748 of 49919 cells, SLVT 21.5 % (limit 35 %)
  12 equal, 0 differ
  traces: EQUAL
  pin list: PASS: flow/pins_1_3.txt equals the 547 signal pins of build/r13/final/mdet.def
  SIGNOFF PASS mdet_r20: 32 passed; not applicable: antenna, levels

The last line is the run with the release bars (build/signoff_r20_release),
with nothing open. The 32 checks include lock, rebuilt (7 of 7), frozen
(7 of 7), record (21 of 21), goals (period_ns at most 0.8334), faults (3 of
3), bench (16 of 16), coverage (100% of lines and branches), mutants (29 of
30, control 20 of 20), gatesim (24 of 24), slack, corners, clocks, equiv,
rtl, crossings, drc, lvs, power and ir. The figures::

  period_ns=0.8333 setup_slack_ns=0.015085 hold_slack_ns=0.006326
  power_mw=77.64 ir_drop_pct=1.93 placed_cells=49919 synth_cells=41122
  bench_re_per_kcycle=500 bench_latency_cycles=20 bench_batch_cycles=1798

Under the 2.0 bench, release 1.3's RTL and release 2.0's passed all 12
bench runs at 0.8333 ns and their port traces compared equal in all 12. The
views check met the flat port slacks within 1.8 ps in all 32 comparisons.
The GDS, netlist and SPEF have the checksums of the release notes, equal
to those of the earlier run and of the layout built on the working
machine::

  0989ce80b20fbb66e8e52d95a8e81a5fa9c6eb435da0ece1cd84ae236e843afa  mdet.gds
  eea035916689e3da4c630b4128acdd6fbff80e2f3bd8c0c61da4f4dbb9f87fc0  mdet.v
  1d69dd91c2d715277bc230562c76c5c5cf8cb004aeee54ec98c3f6b522c0bd50  mdet_slow.spef
  1d69dd91c2d715277bc230562c76c5c5cf8cb004aeee54ec98c3f6b522c0bd50  mdet_fast.spef

make signoff
------------

The target rebuilt all five releases and ran each configuration's whole
sign-off with the project's checks. It took 4,523 s and exited with a
failure (make's status 2)::

  SIGNOFF PASS mdet: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS mdet_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mdet_r12: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mdet_r13: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS mdet_r20: 32 passed; not applicable: antenna, levels

The failures are the views check of releases 1.0, 1.1 and 1.2 at one group
each (setup of the a-priori inputs at SS, 8.2, 7.2 and 6.3 ps against a
bound of 5 ps), whose views stay as released; they are the only rows of
signoff/pending. Every other project check passed on all five layouts,
release 2.0's port traces (12 equal) and pin list included. The GDS,
netlist and SPEF of all five releases had the SHA-256 sums of the release
notes: 20 of 20 compared, the 16 of releases 1.0 to 1.3 among them.

make ci
-------

``.ci/run`` on a clean clone of commit e60c5aa, with an empty HOME, took
600 s and printed ``ci: 1 passed, 0 failed``. It ran the lock, design,
bench, coverage and mutant checks of all five configurations, the flow
through global placement of releases 1.0 and 2.0 with the floorplan and
threshold checks, both proofs of the placed netlists, both early sign-off
runs, and the scan shift and four-state runs of release 1.0. The lock check
there had no lock beside the clone to compare with and was not applicable;
the release run above compared it, and ``signoff lock`` passed in the
working copy.

Earlier run, commit 00a01ca
---------------------------

Two clean clones of commit 00a01ca, each with an empty build folder and 8
threads a tool, ran side by side: one ran ``make release-2.0`` and the other
``make signoff``. Both rebuilt release 1.0's layout with the frozen flow, the
layouts of releases 1.1 to 1.3 with their stages, and release 2.0's copy,
synthesis and layout with its own constraints and settings. Continuous
integration (``.ci/run``) ran on a third clean clone, of commit 13d3683,
whose files differ from 00a01ca only in the tools' notes and the documents.

make release-2.0 on 00a01ca
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target wrote release 2.0's GDS and views, proved the final netlist equal
to the patched RTL, ran the whole sign-off of signoff/mdet_r20.toml with the
project's checks on the 2.0 layout, then the release bars. It took 2,512 s
and exited with a failure, from the release bars only::

  SIGNOFF OPEN mdet_r20 (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels
  views check PASS
  views check PASS
  clock skew PASS
  bump sites PASS
  spares PASS
  scan-shift: SCAN PASS: 32 passed, 0 failed
  xcheck: 3 passed, 0 failed
  threshold mix: LVT 11938, RVT 27233, SLVT 10748 of 49919 cells, SLVT 21.5 % (limit 35 %)
  traces: EQUAL
  pin list: PASS: flow/pins_1_3.txt equals the 547 signal pins of build/r13/final/mdet.def
  SIGNOFF FAIL mdet_r20 (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels

The 28 checks that passed include lock (against the locked testbench, model
and patches), rebuilt (the 7 committed views equal the rebuilt ones),
frozen (7 of 7: ports, pins, pin order, outline, M8, V8 and M9 of release
1.3), record (21 of 21 figures within 2% of runs/signoff.csv), goals
(period_ns at most 0.8334), faults (the planted fault of
eco/2.0/faults/ is caught), slack, corners, clocks, equiv, rtl, crossings,
drc, lvs, power and ir. The figures equal those of the record run::

  period_ns=0.8333 setup_slack_ns=0.015085 hold_slack_ns=0.006326
  power_mw=77.64 ir_drop_pct=1.93 placed_cells=49919 synth_cells=41122

The open and failed checks are the two runs of the locked bench that fail at
0.8333 ns, with the coverage, mutant and gate-simulation checks that need
them (signoff/pending; record Release 2.0, first layout and sign-off, section
Cause). With the release bars an open item fails, so release 2.0 is not
released.

The views check met the flat port slacks within 1.8 ps in all 32
comparisons. The GDS, netlist and SPEF have the checksums of the release
notes, and the GDS equals the one built on the working machine.

make signoff on 00a01ca
~~~~~~~~~~~~~~~~~~~~~~~

The target rebuilt all five releases and ran each configuration's whole
sign-off with the project's checks. It took 4,477 s and exited with a
failure (make's status 2)::

  SIGNOFF PASS mdet: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS mdet_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mdet_r12: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS mdet_r13: 32 passed; not applicable: antenna, levels
  SIGNOFF OPEN mdet_r20 (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels

The failures are the views check of releases 1.0, 1.1 and 1.2 at one group
each, whose views stay as released (signoff/pending, row views-check), and
release 2.0's open bench items; every other project check passed on all
five layouts, release 2.0's port traces and pin list included. The GDS,
netlist and SPEF of releases 1.0 to 1.3 had the SHA-256 sums of the release
notes, all 16 compared, and release 2.0's equalled the release run's.

make ci on 13d3683
~~~~~~~~~~~~~~~~~~

``.ci/run`` on a clean clone of commit 13d3683, with an empty HOME, took
556 s and printed ``ci: 1 passed, 0 failed``. It ran the lock, design,
bench, coverage and mutant checks of all five configurations (release 2.0's
open on the two bench runs, which the pending list holds), the flow
through global placement of releases 1.0 and 2.0 with the floorplan and
threshold checks (SLVT 11.4% and 14.1%), both proofs of the placed
netlists (EQUIVALENT), both early sign-off runs, and the scan shift and
four-state runs of release 1.0. The lock check there had no lock beside
the clone to compare with and was not applicable; the release run above
compared it.
