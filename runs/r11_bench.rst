Release 1.1 testbench: LLR sign and REVISION
============================================

Release 1.1 adds CONFIG bit 12 (SIGN), which negates both LLR streams, and the
read-only REVISION register at 0x014. The frozen testbench fails on the
patched RTL in ``registers`` only, where CONFIG now reads back bit 12. The
testbench and the reference model were extended from the interface and the
specification, as patches in eco/ that ``make r11-src`` applies with the RTL
patch. The RTL was driven only at its ports.

The runs of this record used an earlier form of the RTL patch, which negated
the a-priori LLRs on the banks' write data. The final patch negates them
after the banks' read registers (specification, section LLR sign), with the
same behaviour at the ports. The bench, coverage and mutant figures of the
final patch are those of the record Release 1.1 run and of the section
Mutants on the final RTL patch below.

Changes
-------

The model takes the batch's SIGN. With SIGN set it takes an a-priori -128 as
-127, negates every a-priori LLR before use and negates every extrinsic LLR.
The bench copies SIGN into each batch with the rest of the configuration and
checks every beat against the model with the batch's own sign.

- ``workload`` runs three batches with SIGN clear and then three with SIGN
  set, back to back. Each convention is measured on its own, and the run
  fails unless the SIGN = 1 figures equal the SIGN = 0 figures. The FIGURE
  lines of release 1.0 are printed for the SIGN = 0 half and keep their
  meaning. The SIGN = 1 figures are printed with the prefix ``sign1_``.
- ``sign_changes`` commits a new SIGN between batches, during pass 1 and
  pass 2, and between passes 1 and 2 and passes 2 and 3 of one batch (the
  bench fails if such a commit did not land before the next pass's first
  read). In 24 batches a commit that flips SIGN races the first beat, and the
  batch must keep one convention on all passes. Two short drops of
  ``llr_ready`` are then placed in 56 ways around the last RE of each batch,
  with the next batch, of the other sign, following at once. A last part runs
  40 short batches of alternating sign under random back-pressure. The
  decoder model puts -128, -127 or 127 in 30% of the used a-priori positions.
- ``registers`` reads REVISION (0x00000101, OKAY, one wait state, back to
  back too), writes four values to it (ERROR, and CONFIG, CTRL, STATUS and
  REVISION read unchanged after), and checks other sizes, unaligned
  addresses, IDLE and BUSY transfers. CONFIG bit 12 is written to 1 and 0 and
  read back, and a refused CONFIG write keeps it. Its reset value is read
  first.
- ``reset_access`` reads and writes REVISION at the edges 1 to 6 after a
  fabric reset, with the core holding SIGN set, and then runs a batch on the
  core's kept configuration while CONFIG reads its reset value. Three core
  resets follow, each with a REVISION read whose address phase is sampled at
  the first ``hclk`` edge after ``rst_n`` rises.

The sign-off command allows at most 12 runs, and release 1.0 used all 12, so
``sign_changes`` follows ``registers`` in one run (``+test=registers,sign_changes``).
The test plusarg now takes a list, each test with its own watchdog. The
other runs are unchanged. They draw the same stimulus and check the same
beats and cycles as before, which their logs confirm beat for beat.

Runs
----

::

  make r11-src
  signoff run signoff/mdet_eco.toml --only lock,design,bench -j 4 --out build/signoff_bench_3
  signoff run signoff/mdet_eco.toml --only coverage -j 4 --out build/signoff_cov_2
  signoff run signoff/mdet_eco.toml --only mutants -j 4 [--seed N] --out build/signoff_mut_2[_seedN]
  signoff run signoff/mdet.toml --only bench -j 4 --out build/signoff_bench10

The ECO configuration was used as it stands for the ECO (design
``build/r11/src/design.json``), from a copy in the build folder.
``make r11-src`` applies the four patches cleanly from an empty
``build/r11``.

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        16 of 16 items passed, 36 s
  figures: bench_re_per_kcycle=500 bench_latency_cycles=20 bench_batch_cycles=1798
    bench_sign1_re_per_kcycle=500 bench_sign1_latency_cycles=20 bench_sign1_batch_cycles=1798
  PASS  coverage     3 of 3 items passed, 36 s

The release 1.0 bench on the frozen RTL still passes, ``PASS bench 16 of 16
items passed`` with figures 500, 20 and 1,798. The 12 runs take 0.98 s
together, against 0.82 s for the frozen bench.

============================= ========== ==========
Workload figure               SIGN = 0   SIGN = 1
============================= ========== ==========
``re_per_kcycle``             500        500
``latency_cycles``            20         20
``batch_cycles``              1,798      1,798
============================= ========== ==========

The ``registers,sign_changes`` run reports::

  batches racing a SIGN commit: 10 with the old sign, 14 with the new, 0 undecided
  sign changes with beats of both signs in the LLR port: 19, pipeline stalls: 755
  a-priori -128, -127 and 127 taken: 1646, 1234 and 1291 with SIGN = 0, 1300, 924 and 1416 with SIGN = 1

Coverage is 765 of 765 lines and 360 of 360 branches (release 1.0: 736 and
348).

Mutants
-------

Four draws were run with the first version of the new bench and again with
the final one. The bars are 26 of 30 and 14 of 20.

========= ============== ================== ============= =================
Draw      All, first     Control, first     All, final    Control, final
========= ============== ================== ============= =================
default   29 of 30       20 of 20           29 of 30      20 of 20
seed 2    29 of 30       17 of 20           29 of 30      17 of 20
seed 3    29 of 30       19 of 20           29 of 30      19 of 20
seed 4    30 of 30       18 of 20           30 of 30      19 of 20
========= ============== ================== ============= =================

Seed 4, 101 (``stall[0]`` stuck at 0 in the load condition of
``detector_sign``) survived the first version. That register then loads in
stalled cycles and takes the sign of the batch that starts behind the last
RE of the one before. The random back-pressure part caught it in 5 of 20
seeds, so the placed drops of ``llr_ready`` were added, and the final run
fails on it for every seed tried::

  BENCH FAIL registers,sign_changes: LLR mismatch at batch 93 RE 39 pass 1 beat 0 (2 layers, 16-QAM, 1 passes, length 40, SIGN 1): expected 00000000dafff8ff1efcc3fc, got 0000000026010801e2043d04, first difference at position 0: expected -4, got 4

Each mutant of the final draws was also run on ``workload``,
``registers,sign_changes`` and ``reset_access`` alone. The mutants of the
sign path are caught as below, and seed 3, 92 was proved equivalent.

============ =============================================== ========================================
Mutant       Change                                          New runs that fail
============ =============================================== ========================================
default 23   ``row_sign`` inverted into ``head_sign``        registers,sign_changes
default 108  ``row_sign`` loaded on the inverted condition   all three
seed 2, 9    ``u_regfile.sign`` stuck at 1                   all three
seed 2, 102  ``transport_sign`` never loads                  all three
seed 3, 10   ``row_sign`` stuck at 1 into ``head_sign``      registers,sign_changes
seed 3, 17   ``row_sign`` stuck at 1                         registers,sign_changes, workload
seed 4, 5    ``tail_sign`` stuck at 0 into ``head_sign``     registers,sign_changes
seed 4, 101  ``detector_sign`` loads in stalled cycles       registers,sign_changes
============ =============================================== ========================================

The survivors are the mutants that survived release 1.0, with the reasons of
the record Mutant survivors and back-pressure timing:

- default 29: bits 3 to 0 of the leftmost level's metric are always zero (release 1.0: default 28);
- seed 2, 12: ``layers >= 2'd2`` depends on bit 1 of ``layers`` alone;
- seed 2, 104: extra lane loads in stalled cycles write the value already held (release 1.0: 103);
- seed 2, 107: the write during a core reset goes to a row that every later batch writes again before reading (release 1.0: 106);
- seed 2, 108: the a-priori backlog never exceeds the batch length (release 1.0: 107);
- seed 3, 6: the mask of unused bits in the last stage only clears bits that are already zero;
- seed 3, 110: extra copies while the acknowledge is high load the held commit register, SIGN included, which does not change while pending (release 1.0: 109);
- seed 4, 102: the exchange register then loads only the value it holds (release 1.0: 101).

Mutants on the final RTL patch
------------------------------

The same four draws on the final RTL patch, with the final bench
(``signoff run signoff/mdet_eco.toml --only mutants [--seed N]``):

========= ============== =================
Draw      All            Control
========= ============== =================
default   30 of 30       20 of 20
seed 2    29 of 30       17 of 20
seed 3    29 of 30       19 of 20
seed 4    30 of 30       19 of 20
========= ============== =================

The survivors are the same numbers as above (seed 2: 12, 104, 107, 108;
seed 3: 6, 110; seed 4: 102), and the default draw leaves none. The
release 1.1 run gave the default draw's figures again.

Seen to fail
------------

Each new check was run on broken inputs, in scratch copies only, with all 12
runs each time. Port-level faults wrap the patched block in a module of the
same ports. Faults inside the lanes' conventions were put in a copy of the
model instead, because the RTL was not read. The check compares the two bit
for bit, so a model that takes -128 as -127 after negating fails wherever an
RTL with that fault would.

=============================================== ===================================================
Broken input                                    Runs that fail
=============================================== ===================================================
Release 1.0 RTL (no SIGN, no REVISION)          workload, registers,sign_changes, reset_access
REVISION reads 0x100                            registers,sign_changes, reset_access
REVISION reads 0x100 for 8 cycles after rst_n   reset_access, in its core-reset part (cycle 2506)
REVISION reads 0x100 for 8 cycles after hresetn reset_access, in its fabric-reset part (cycle 1438)
Write to REVISION completes as OKAY             registers,sign_changes, reset_access
CONFIG bit 12 written as 0                      workload, registers,sign_changes, reset_access
Model without the extrinsic negation            workload, registers,sign_changes, reset_access
Model without the a-priori negation             workload, registers,sign_changes, reset_access
Model that negates -128 before the -127 rule    workload, registers,sign_changes, reset_access
Decoder one cycle slower for SIGN = 1 batches   workload
=============================================== ===================================================

The old runs pass on every one of these. Some of the first lines::

  BENCH FAIL registers,sign_changes:  read of 0x00000000 at 0x014 (size 2) got ERROR, expected  OKAY (cycle 71, hclk cycle 32)
  BENCH FAIL reset_access: read of 0x014 returned 0x00000100, expected 0x00000101 under mask 0xffffffff (cycle 2506, hclk cycle 1113)
  BENCH FAIL registers,sign_changes: write of 0x00000101 at 0x014 (size 2) got  OKAY, expected ERROR (cycle 556, hclk cycle 247)
  BENCH FAIL registers,sign_changes: read of 0x008 returned 0x00ff0223, expected 0x00ff1223 under mask 0xffffffff (cycle 141, hclk cycle 63)
  BENCH FAIL workload: LLR mismatch at batch 3 RE 0 pass 2 beat 0 (4 layers, 64-QAM, 3 passes, length 256, SIGN 1): expected 040002ff05061007f601f7fd, got 04ff01ff0c06110bf604f9fe, first difference at position 0: expected -3, got -2 (cycle 6050, hclk cycle 2686)
  BENCH FAIL workload: SIGN = 1 gives re_per_kcycle 500, latency_cycles 20 and batch_cycles 1800 against 500, 20 and 1798 with SIGN = 0 (cycle 10780, hclk cycle 4786)

The fifth line is the model with the -128 fault, and the first is the
release 1.0 RTL.

The model's own check gained a test of the convention (SIGN = 1 equals the
negation of SIGN = 0 on negated a-priori rows, and -128 under SIGN = 1 equals
-127). It passes on the new model and fails twice on the model with the
-128 fault (``MODEL FAIL 2``).

After the bench was complete, each of the 48 hunks of the RTL patch was also
reverted alone and all 12 runs repeated. 16 such copies do not build. The 24
that fail only in new runs include the LLR port's hunk (``workload``,
``registers,sign_changes``, ``reset_access``) and a register file hunk that
leaves SIGN out of the fabric reset (``reset_access`` alone, ``read of 0x008
returned 0x00ff1323, expected 0x00ff0323``). One a-priori port hunk fails all
12 runs. Six hunks that only declare one-bit nets change nothing. The last,
the reset value of the core's copy of SIGN, cannot change an output, because
no batch starts after a core reset until a commit has loaded SIGN again.

Not run
-------

Gate-level simulation, the four-state reset check and the rest of the
sign-off were not run for release 1.1. No run checks when STATUS.CORE_RESET
clears after ``rst_n`` rises, which the interface does not fix to a cycle.
The power run of the sign-off takes the activity of ``workload``, which now
covers both conventions.
