Release 2.1 mutants
===================

The mutant draws of release 2.1's RTL at 0.8333 ns: the default draw of
its sign-off and the draws of seeds 2, 3 and 4 (``signoff run
signoff/mdet_r21.toml --only mutants --seed N --out build/r21/mutants_seedN``).
The slot rings and the skip flags changed the set of mutation points, so
these draws are not those of release 2.0; several survivors sit in logic
that release 2.1 left as it was.

========= ============ ================ ====================================
Draw      All          Control          Survivors
========= ============ ================ ====================================
default   29 of 30     20 of 20         19
seed 2    29 of 30     19 of 20         13, 102
seed 3    28 of 30     18 of 20         4, 28, 95, 100
seed 4    29 of 30     19 of 20         24, 105
========= ============ ================ ====================================

The default draw is that of the record run of release 2.1 (record Release
2.1 run); the other draws ran on the same RTL. The bars (85% of all and
70% of the control mutants) are met by every draw. The survivors fall in
four kinds.

A register clocked more often than needed, which changes no output:

- seed 3, 4: the skip term of an a-priori slot's enable stuck at 1, so the
  slot is written with zero over zero.
- seed 3, 95: the core reset held as the condition of a slot's zero flag,
  so the flag stays 0 and the slot never skips a load.
- seed 3, 100: ``late_held_zero`` stuck at 0, so ``apriori_late`` never
  skips a load.
- seed 4, 105: ``map_valid`` stuck at 1 in the layer exchange's gate, so
  the exchange also loads in cycles without a new soft symbol. The two
  halves of an RE reach the exchange in consecutive cycles, so no such
  load falls between them, and the consumers read only valid halves.

A mutated value equal to the written one, or one overwritten before use:

- default 19 and seed 4, 24: the low tie of a REVISION bit stuck at 0 (bits
  11 and 4), as in release 2.0.
- seed 2, 13: bit 0 of ``layers`` stuck at 0 in ``layers >= 2``, which
  depends on bit 1 alone (release 2.0's seed-2 survivor 13).
- seed 2, 102: the reset of lane 1's valid chain removed. The detector
  times every output from lane 0 (``llr_valid[0]``), so tokens left in lane
  1 by a core reset only load registers that the next tokens overwrite.

A marking of unused LLR bits that the arithmetic already gives:

- seed 3, 28: bit 2 of lane 0's ``side_12`` (the upper bit of the
  modulation) stuck at 1, so lane 0's extrinsic stage takes every LLR bit
  as used, and the detector's ``out_mod``, which nothing reads, changes.
  For a bit that the modulation does not use, the bank-to-layer reorder
  gives an a-priori LLR of 0 and the unused steps are 0, so the candidate
  metrics pair up equal (QPSK: m0 to m3 equal and m4 to m7 equal; 16-QAM:
  m0 = m1, m2 = m3, m4 = m5, m6 = m7), both minima of the bit are the same,
  and the extrinsic LLR is (0 + 8) >> 4 = 0, which the mask would have
  given.

A first draw of seed 3, on the RTL before the slots moved into generate
blocks (the same logic), left three more survivors in logic that release
2.1 did not change: ``final_read`` stuck at 0 in the pass control's reading
flag, ``permuted_valid`` stuck at 1 as the condition of the reorder's sign
register, and bit 4 of the lane-1 a-priori byte stuck at 0 in the clamp's
compare with 0x80 (an LLR of -112 taken as -127). They are weak
points of the locked bench. The record Release 2.1 bench weak points judges
each of them: the first two were proved unable to change a port (``make
unit-equivalent``), and the clamp's mutant changes ``llr_data`` and is
killed by the project's directed test of every a-priori value (``make
unit-mutants``).
