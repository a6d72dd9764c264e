Release 2.0 bench correction
============================

Two runs of the locked bench failed at release 2.0's core period of
0.8333 ns, and release 1.3's RTL failed them the same way (record Release
2.0, first layout and sign-off, section Cause). Both failures came from how
the bench measured time at the shorter period, not from the design. The 2.0
bench patch (eco/2.0/tb.patch) corrects those two measurements and every
other comparison of a measured time with the core period; the locked files
stay as they are, and the lock check passes. Figures below come from
commit e60c5aa: simulator runs of the patched copy (``make r20-src``) with
4 threads each, the port traces of ``make r20-traces``, and the whole
sign-off of signoff/mdet_r20.toml, run on the working copy that became that
commit (the commit adds only a comment to the Makefile). The layout is the
one of the record Release 2.0, pin-compatible layout and sign-off; no input
of synthesis or layout changed.

The two failures
----------------

The bench drives ``clk`` with ``#(period_ns / 2.0)`` at a time precision of
1 ps. At 0.8333 ns each half period rounds to 417 ps, so the clock runs at
0.834 ns; at 0.8888 ns each rounds to 444 ps and the clock runs at 0.888 ns.
The sign-off reports the same: "period_ns is 0.8333; the runs applied
0.834 ns".

- ``config_sweep,done_batches +poll_status``: a batch that starts in the
  cycle after its predecessor's last read starts 0.834 ns after it, and the
  check compared that with period_ns, 0.8333 ns. Before the correction, at
  0.8333 ns::

    BENCH FAIL config_sweep,done_batches: bench: batch 41 did not follow batch 40 at once (cycle 8677, hclk cycle 3618)

  At 0.8888 ns the gap, 0.888 ns, was under period_ns, so the check passed.
- ``fabric_reset,done_fabric_reset``: the sweep delays a one-RE batch by 0
  to 31 core cycles against a fabric reset at a fixed ``hclk`` edge and
  wants every relation from +7 to -7 ``hclk`` edges between the reset's
  clearing edge and the earliest edge that may set DONE. 32 delays span 31
  core cycles: 27.5 ns at 0.8888 ns and 25.85 ns at 0.8333 ns. Before the
  correction, at 0.8333 ns::

    BENCH FAIL fabric_reset,done_fabric_reset: bench: no fabric reset cleared DONE -7 hclk edges after the edge that sets it (cycle 20130, hclk cycle 8394)

The corrections
---------------

The bench now holds ``clk_period``, the period its clock produces: twice
period_ns / 2 rounded to whole picoseconds, 0.834 ns at 0.8333 ns and
0.888 ns at 0.8888 ns. At every rising edge of ``clk`` after the first, the
bench checks that the time since the last rising edge equals ``clk_period``
to the picosecond, and fails the run if not. Where a measured time is
compared with the period, both are taken in whole picoseconds (the function
``ps``), so floating-point rounding cannot decide the comparison; no
tolerance is added beyond the time precision.

- "At once": a batch must start at most ``clk_period`` after its
  predecessor's last read.
- The done_fabric_reset sweep takes ``ceil(14 * HCLK_PERIOD / period_ns) +
  2`` delays, and never fewer than 32. Fourteen ``hclk`` periods cross
  fourteen ``hclk`` edges from any phase, which gives 15 relations; N delays
  span N - 1 core cycles, and one more core cycle is to spare. That is 36
  delays at 0.8333 ns (29.2 ns) and 34 at 0.8888 ns (29.3 ns). The check
  that every relation from -7 to +7 is met stays as it was.

The relation reached at each delay, for the one-RE batches of the sweep:

============== ============ =========== =========================================
Period         Bench        Delays      Relations covered
============== ============ =========== =========================================
0.8888 ns      before       32          +7 to -7, -7 at delay 31 only
0.8333 ns      before       32          +7 to -6 (14 of 15): the run failed
0.8888 ns      after        34          +7 to -8, -7 at delays 31 and 32
0.8333 ns      after        36          +7 to -7, -7 at delays 33, 34 and 35
============== ============ =========== =========================================

Every other comparison with the period
---------------------------------------

The locked bench uses period_ns only to drive ``clk``; the released bench
patches of releases 1.0 and 1.2 do not use it. Every other place sits in
release 1.3's bench patch, and each was corrected in the same way, with
``clk_period`` in place of period_ns:

- The window in which a completion may set DONE while an earlier handshake
  is still busy: up to the ``hclk`` edge before 10 ``hclk`` periods and 8
  core cycles from the completion. With period_ns it was 5.6 ps shorter
  than 8 cycles of the bench's clock, and an ``hclk`` edge can fall in
  those 5.6 ps, since both clocks' edges lie on whole picoseconds.
- The quiet time after that window, 3 ``hclk`` periods and 8 core cycles,
  and after a core reset, 3 ``hclk`` periods and 4 core cycles: the same
  reason.
- The completions that a core reset may lose, those within 8 ``hclk``
  periods and 8 core cycles before it: the same reason.
- The BUSY gap of ``run_level``: a STATUS sample taken within one core cycle
  after a batch's end may show BUSY clear. Compared in whole picoseconds
  with ``clk_period``. The old form held at 0.8333 ns: samples lie on whole
  picoseconds, and those after a completion at c and before c + 0.8333 ns
  are the same as those before c + 0.834 ns, from c + 1 ps to c + 833 ps.
  It is corrected so that one form serves throughout.
- The one-RE batch groups of ``done_groups``: batches at most two core
  cycles plus 10 ps apart. The old form held at 0.8333 ns, since starts lie
  whole cycles of 0.834 ns apart: two cycles, 1.668 ns, passed under its
  bound of 1.6766 ns, and three, 2.502 ns, failed; the bound is now
  1.678 ns, with the same outcome.
- The count of completions of ``done_core_reset`` sure to be read with DONE
  set, those at least 8 ``hclk`` periods and 8 core cycles before the core
  reset. With the offset n in cycles the test is (n - 8) x period at least
  16 ns, and no whole n lies between 16 / 0.834 and 16 / 0.8333 (19.18 and
  19.20), so the old form held at 0.8333 ns.

Read and left as they are, since none compares a measured time with the
period:

- The ``done_sweep`` run's 24 delays against the edge that sets DONE: they
  span 23 core cycles, 19.2 ns at 0.8333 ns, and the 7 relations from -3 to
  +3 need 6 ``hclk`` periods (12 ns) from any phase. The run passes and its
  check of every relation stays.
- The fixed stimulus offsets after a clock edge (``rst_n`` 0.2 or 0.3 ns
  after a rising edge of ``clk``; ``hresetn`` and ``rst_n`` 0.1 to 1.7 ns
  after an edge of ``hclk``): a change 0.2 or 0.3 ns after a rising edge of
  ``clk`` still lies within the cycle at 0.834 ns, at least 0.53 ns before
  the next rising edge.
- Watchdogs and waits, which count cycles.

Runs after the correction
-------------------------

All 12 bench runs of the design description pass on the 2.0 RTL at
0.8333 ns and at 0.8888 ns. The two runs that failed before::

  config_sweep,done_batches +poll_status   0.8333 ns   BENCH PASS
  fabric_reset,done_fabric_reset           0.8333 ns   BENCH PASS

Release 1.3's RTL passes all 12 under the 2.0 bench at 0.8333 ns with
``+revision=00000103`` (section Port traces).

Faults
------

Two faults in signoff/mdet_r20.toml start each batch one core cycle later
after its predecessor's last read. Both were run with all 12 bench runs at
0.8333 ns:

- ``eco/2.0/faults/late_start_source.patch`` makes the bench's input source
  withdraw the next batch's first beat in the cycle of a batch's last read,
  so the block takes it one cycle later; ``in_ready`` stays as the block
  drives it. ``config_sweep,done_batches +poll_status`` stops on the
  corrected check::

    BENCH FAIL config_sweep,done_batches: bench: batch 41 did not follow batch 40 at once (cycle 8705, hclk cycle 3630)

  The other 11 runs pass: none of them asks batches to follow at once. The
  fault's entry names that run's item, and the sign-off's faults check
  passed with it; in the release run (record Release 2.0 run) it reported::

    caught by bench:run/test=config_sweep,done_batches,seed=1,poll_status: BENCH FAIL config_sweep,done_batches: bench: batch 41 did not follow batch 40 at once (cycle 8705, hclk cycle 3630)
- ``eco/2.0/faults/late_start_rtl.patch`` makes the block do the same: a
  batch of more than one pass no longer accepts the next batch's first beat
  in the cycle of its last read. Every one of the 12 runs stops earlier, on
  the bench's check of ``in_ready``, for example::

    BENCH FAIL config_sweep,done_batches: in_ready is low although a batch may start or continue (cycle 188, hclk cycle 78)

  So a late start by the block never reaches the "at once" check, which is
  why the first fault plants the late start in the bench's source.

The edge check of ``clk_period`` was seen to fail: with ``clk_period`` set
to period_ns in a copy of the bench, ``config_sweep,done_batches`` stopped
at once with ``bench: clk rose 834 ps after its last rise, not after 833
ps (cycle 1, hclk cycle 0)``.

Port traces
-----------

``make r20-traces`` runs release 1.3's RTL and release 2.0's RTL under the
same 2.0 bench at 0.8333 ns, release 1.3's with ``+revision=00000103``, the
only setting in which the two runs differ; the target checks that both use
the same bench files. The comparison lets hwdata differ only in the data
phase of a write to REVISION, and only by exactly the two expected values,
and hrdata only in the data phase of a REVISION read::

  02 +test=config_sweep,done_batches +seed=1 +poll_status: equal, 12300 clk and 5129 hclk cycles, 0 REVISION reads with hrdata different in 0, hwdata 0x200 against 0x103 in 0
  09 +test=fabric_reset,done_fabric_reset: equal, 25134 clk and 10481 hclk cycles, 0 REVISION reads with hrdata different in 0, hwdata 0x200 against 0x103 in 0
  10 +test=registers,sign_changes,done_sweep: equal, 23043 clk and 9609 hclk cycles, 6 REVISION reads with hrdata different in 6, hwdata 0x200 against 0x103 in 0
  11 +test=reset_access,done_reset_access: equal, 4597 clk and 1917 hclk cycles, 9 REVISION reads with hrdata different in 9, hwdata 0x200 against 0x103 in 27
  12 equal, 0 differ
  traces: EQUAL

Every run of both RTLs ended with BENCH PASS. With one cycle added to the
2.0 traces (``--delay-cycles 1``, as ``TRACES_SHIFT=1``), all 12 runs
differed. With the two REVISION values swapped or not given, run 11
differed in the 27 hwdata cycles of the bench's REVISION writes.

Sign-off
--------

The whole run of signoff/mdet_r20.toml: SIGNOFF PASS with 32 checks
passed, antenna and levels not applicable, in 693 s. Among them: bench
(16 of 16), coverage (100% of 784 lines and of 368 branches), mutants in
the default draw (29 of 30, control 20 of 20), gatesim (24 of 24: the 12
runs on the synthesized and the final netlist), faults (3 of 3), record
(21 of 21), frozen, equiv, slack, drc, lvs and ir. The layout's figures are
those of the record run: setup +15.1 ps, hold +6.3 ps, 77.64 mW, drop
1.93%, and the bench's 20 cycles of latency, 500 REs a kilocycle and 1,798
cycles a batch.

The mutant draws of seeds 2, 3 and 4 at 0.8333 ns (``signoff run
signoff/mdet_r20.toml --only mutants --seed N``):

========= ============ ================ ===================================
Draw      All          Control          Survivors
========= ============ ================ ===================================
default   29 of 30     20 of 20         19
seed 2    29 of 30     17 of 20         13, 104, 107, 108
seed 3    29 of 30     19 of 20         6, 112
seed 4    29 of 30     19 of 20         24, 102
========= ============ ================ ===================================

Seed 2 proved one control mutant equivalent and set one aside; seed 3
proved three equivalent and set aside one in each group, as the sign-off's
rules provide. The survivors are the same mutants as at 0.8888 ns, and none
changes an output that the interface allows:

- default 19 and seed 4, 24: the low tie of REVISION bit 11 (bit 4) stuck
  at 0 at the AND-OR gate. A low tie is 0, so nothing changes.
- seed 2, 13; 104; 107; 108, seed 3, 6; 112 and seed 4, 102: the survivors
  of releases 1.0 and 1.1 at these places, with the reasons of the records
  Mutant survivors and back-pressure timing and Release 1.1 bench.

The runs of ``make r20-bench-0888`` at 0.8888 ns (record Release 2.0,
pin-compatible layout and sign-off) stood in for these while the two runs
failed; they are no longer release 2.0's figures.
