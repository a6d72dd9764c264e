Release 2.1 bench weak points
=============================

The first draw of seed 3 on release 2.1's RTL left three survivors that the
locked testbench does not kill (record Release 2.1 mutants). Each was judged
against the interface and the specification by reading the RTL. Where the
mutant cannot change a port, the mutated module was proved equal to the
release module from a reset. Where it can, a directed test of its own
(``unit/``) shows the change at the ports. The RTL is release 2.1's
(``build/r21/src``, from ``make r21-src``), unchanged. Each mutant is a patch
in ``unit/mutants/`` that applies with ``patch -p1`` to a copy of it.

================================= =========================== ================== ====================
Survivor                          Patch                       Finding            Covered by
================================= =========================== ================== ====================
``final_read`` stuck at 0 in      ``pass_control_final_read`` no port can change ``unit-equivalent``
``reading``
``permuted_valid`` stuck at 1 at  ``reorder_out_row_sign``    no port can change ``unit-equivalent``
the sign register
bit 4 of the compared byte stuck  ``lane_clamp_position0`` to changes            ``apriori_sweep``,
at 0 in lane 1's a-priori clamp   ``lane_clamp_position5``    ``llr_data``       ``unit-mutants``
================================= =========================== ================== ====================

Pass control: ``final_read`` in ``reading``
-------------------------------------------

``final_read`` is set only at an edge at which ``read_next`` is high, and
``read_issue`` loads ``read_next`` at every edge, stalled or not. If the last
read of the last pass is issued in cycle c, both are therefore high in cycle
c + 1. ``read_spaced`` contains ``!read_issue``, so ``read_next`` is low in
that cycle whatever ``reading`` gives. At the end of cycle c + 1,
``read_issue & final_read`` clears ``final_read`` and ends the batch. A core
reset clears ``final_read`` and nothing else sets it, so it is high in no
other cycle. The term ``!final_read`` never decides
``read_next``, which is the only reader of ``reading``. The mutant issues the
same reads in the same cycles, and every output of the pass control is
unchanged.

The mutated module was synthesized and proved equal to the release module
for every input sequence after one cycle of ``rst``. As a control, the same
set-up with ``final_read`` stuck at 1 in ``reading`` was found unequal at
``read_next``. The proof starts from a reset. A state loaded by scan with
``final_read`` set and ``read_issue`` clear cannot arise in function, and the
interface requires a core reset after scan shift.

Reorder to decoder order: the sign register
-------------------------------------------

``if (permuted_valid)`` guards the loads of ``row_last`` and ``row_sign``.
The draw named the sign register, so the patch gives ``row_sign`` a load
condition of its own and sets it to 1. Both registers load only in unstalled
cycles. ``permuted_sign`` loads only with a valid token, and
``permuted_valid`` follows ``valid`` at the same edges. Whenever
``permuted_valid`` is low, ``row_sign`` already equals ``permuted_sign``.
This holds after the reset, which clears all three. A stalled edge changes
none of them. At an unstalled edge with ``valid`` low, ``permuted_sign``
holds, and ``row_sign`` either loads it (``permuted_valid`` high) or keeps a
value equal to it. The extra loads of the mutant therefore write the value
that the register already holds. The same argument applies to ``row_last``,
so the whole condition stuck at 1 would change nothing either.

The proof was run as for the pass control. As a control, the mutant with
``permuted_sign`` also loaded in bubbles (both conditions stuck at 1) was
found unequal at ``row_sign``, so the set-up does see a sign taken from a
bubble.

Lane: a-priori clamp
--------------------

The clamp of -128 to -127 in ``mdet_lane`` feeds the a-priori slots and
through them the demapper's a-priori sums and the subtraction of each bit's
own a-priori LLR. The soft-symbol mapper reads the words before the clamp,
and T is -32 for both -112 and -127, so only the demapper sees the mutant. A
bit's own term cancels, but every other bit of the same dimension sees the
candidates with that bit set 240 metric units lower (16 × 15), so its
extrinsic LLR moves by up to 15 wherever it is not saturated. The mutant
therefore changes ``llr_data`` in 16-QAM for bits 0 to 3 of a layer and in
64-QAM for every bit. The position in the clamp is the byte of the lane's
a-priori word, which is the bit of the layer. The locked bench did not kill
the mutant, so none of its runs brought an a-priori LLR of -112 at that
position together with a channel that leaves a neighbouring bit's LLR in
the range where it follows the a-priori LLR.

The test ``unit/mdet_apriori_sweep_test.sv`` drives the block at its ports
with four layers, 64-QAM, two passes and 256 REs, in six batches back to back
with ``llr_ready`` held high. In batch b, layer k has one non-zero a-priori
LLR, at bit (b + k) mod 6, whose value is the RE index read as a signed byte.
Every byte value therefore reaches every position of every layer, and both
lanes. Each layer has only its own gain GI, with no cross gains and no noise,
so s4 is 64, gs is 4 GI² and rs is 4 GI y. GI and y are chosen for the swept
bit so that the LLR of a neighbouring bit in the same dimension takes a
different value for every a-priori LLR from -127 to -96:

============= ==== ===== ==================== ============== ==============
Swept bit     GI   y     LLR that follows it  LLR at -127    LLR at -112
============= ==== ===== ==================== ============== ==============
sign (0, 1)   3    9     middle bit           100            85
middle (2, 3) 4    -7    sign bit             -115           -100
low (4, 5)    7    -34   middle bit           -113           -98
============= ==== ===== ==================== ============== ==============

Every LLR row of both passes (3,072 rows) is compared with the model's
``detect``, and ``llr_last`` is checked on every beat. The position of the
mutation in lane 1 is not known, so there is one patch for each position
(``lane_clamp_positionN``), each acting in lane 1 only (``LANE == 1``).

Results
-------

The three targets of ``tools/unit.mk`` (``make unit-tests``, ``make
unit-mutants``, ``make unit-equivalent``, which continuous integration runs)
were run on two CPUs each. ``unit-mutants`` runs ``unit-tests`` first. A run that crashes,
times out or prints no result line counts as failed.

=================== ============================================= ======== ==========
Target              Runs                                          Result   Wall time
=================== ============================================= ======== ==========
``unit-tests``      ``apriori_sweep`` on the release RTL          1 passed 0.6 s
``unit-mutants``    ``apriori_sweep`` on each of the six clamp    6 killed 1.8 s
                    mutants
``unit-equivalent`` proofs of the two other mutants               2 proved 43 s
=================== ============================================= ======== ==========

From ``unit-tests`` and ``unit-mutants``::

  apriori_sweep on release 2.1: pass (UNIT PASS apriori_sweep: 3072 LLR rows of 6 batches match the model, every a-priori value at every position of every layer)
  unit-tests: 1 passed, 0 failed
  lane_clamp_position0: killed by apriori_sweep (UNIT FAIL apriori_sweep: 2 of 3072 LLR rows differ from the model (cycle 6231))
  ...
  lane_clamp_position5: killed by apriori_sweep (UNIT FAIL apriori_sweep: 2 of 3072 LLR rows differ from the model (cycle 6231))
  unit-mutants: 6 killed, 0 survived

Each mutant fails on the two lane-1 layers at RE 144 (byte 0x90), for
example::

  batch 3 pass 2 RE 144 position 11 (layer 3 bit 2): LLR 100, expected 85, a-priori row 009000000000900000000090000000000000000090000000
  batch 1 pass 2 RE 144 position 1 (layer 1 bit 0): LLR -115, expected -100, a-priori row 000000009000000000900000000090000000009000000000
  batch 1 pass 2 RE 144 position 11 (layer 3 bit 2): LLR -113, expected -98, a-priori row 000000009000000000900000000090000000009000000000

These are the lines of positions 0, 2 and 4. From ``unit-equivalent``::

  pass_control_final_read: proved equal to the release mdet_pass_control
  reorder_out_row_sign: proved equal to the release mdet_reorder_out
  unit-equivalent: 2 proved, 0 not proved

The sweep test was also run by hand on the two equivalent mutants and passed
on both, as the proofs require. The two controls of the proofs were run by
hand and are not part of the fragment.

Not run
-------

The locked testbench was not run again on the mutants, since the draw had
already shown them to survive, and it is unchanged. The sweep runs with SIGN
clear and 64-QAM only, and on the RTL only, not on a netlist. The clamp
mutant was applied in lane 1 only, although the test checks both lanes. The
proofs cover function from a reset, not capture cycles from a state loaded
by scan. The three survivors stay listed as weak points of the locked bench
in the record Release 2.1 mutants. The clamp is now covered by
``apriori_sweep``, and the other two cannot be killed at the ports.
