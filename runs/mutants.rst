Mutant survivors and back-pressure timing
=========================================

The mutant check was run on the default draw and on the draws of seeds 2, 3
and 4, once with the testbench of commit eb6eee5 and once with the testbench
of this change, each time with

::

  signoff run signoff/mdet.toml --only design,bench,coverage,mutants -j 4 [--seed N] --out DIR

The RTL is that of the freeze in both cases. A draw depends on the RTL alone,
so the same mutants were drawn before and after.

Cause
-----

The back-pressure runs (``llr_backpressure`` and ``apriori_early``) checked
data, order and the handshake rules, but no cycle, because the interface did
not state when the ports move while ``llr_ready`` is low. Three survivors
changed timing only there:

- seed 2, 100: ``spaced`` stuck at 0. A read after a stall then waits until
  the cycle before it is unstalled, instead of any unstalled cycle since the
  read before.
- seed 4, 90: ``stall ? spaced : 1'b1`` stuck at 0, with the same effect.
- seed 3, 12: ``emit`` stuck at 0 in ``stall_taken``. The skid control then
  lowers the early stall when one beat enters and one leaves while a beat
  waits, so the pipeline runs in a cycle in which it must be stalled.

A fourth, seed 4, 106 (``perform && request_write`` inverted), starts a
commit on any access to COMMIT with ``hwdata[0]`` high, a read included. No
run read COMMIT with that bit set and then looked at PENDING.

Fix
---

The section Back-pressure of the interface document now fixes every port to
the cycle. The block counts the beats held at the east port, stalls in the
cycle after it holds two, and lets each beat enter after a fixed number of
unstalled cycles. ``in_ready`` is low in every stalled cycle, and reads follow
the specification's rule with the stall so defined, which also fixes
``apr_ready``.

The testbench predicts the beats held, the stall, every read and the entry of
every beat, and checks ``llr_valid``, ``in_ready`` and ``apr_ready`` in every
cycle of every run. The back-pressure runs now use these checks like the
others, and only the check of the fixed 20-cycle latency is left out where
``llr_ready`` falls. ``apr_ready`` had been checked only for rows taken too
early, and is now checked in both directions. The ``registers`` run reads
COMMIT with ``hwdata`` all ones and then requires PENDING clear. The run list
of design.json is unchanged.

The new checks were seen to fail on each of these mutants, by the ``.cmd``
file of its run in the draws after the change::

  seed 2, 100: BENCH FAIL llr_backpressure: llr_valid is 0 with 1 LLR beats in the port (cycle 201, hclk cycle 89)
  seed 3, 12:  BENCH FAIL llr_backpressure: llr_valid is 1 with 0 LLR beats in the port (cycle 200, hclk cycle 88)
  seed 4, 90:  BENCH FAIL llr_backpressure: llr_valid is 0 with 1 LLR beats in the port (cycle 201, hclk cycle 89)
  seed 4, 106: BENCH FAIL registers: read of 0x010 returned 0x00000003, expected 0x00000000 under mask 0x0000000f (cycle 78, hclk cycle 35)

The ``in_ready`` and ``apr_ready`` checks failed on other mutants of these
draws, for example::

  BENCH FAIL llr_backpressure: in_ready is high in a stalled cycle (2 LLR beats were held in the cycle before) (cycle 87, hclk cycle 38)
  BENCH FAIL unexpected_beats: apr_ready is 0, expected 1 (row 0 of pass 2, 0 reads issued in that pass) (cycle 268, hclk cycle 119)

The first line is mutant 95 of seed 3 (the early stall held at 0), and the
second mutant 101 of the default draw (``busy_next`` stuck at 0). On the
design every run passes in all four draws.

Results
-------

Caught mutants of each draw, before and after the change. The bars are 26 of
30 and 14 of 20.

========= ============== ================== ============= =================
Draw      All, before    Control, before    All, after    Control, after
========= ============== ================== ============= =================
default   28 of 30       20 of 20           28 of 30      20 of 20
seed 2    29 of 30       16 of 20           29 of 30      17 of 20
seed 3    28 of 30       18 of 20           29 of 30      18 of 20
seed 4    30 of 30       16 of 20           30 of 30      18 of 20
========= ============== ================== ============= =================

The 12 runs take 0.50 s to 0.88 s together in Verilator after the change,
against 0.41 s to 0.67 s before (sum of the runs' wall times in the four
draws, on a shared machine). The bench check, which includes the build, took
67 s to 75 s after the change and 59 s to 69 s before. The workload figures are
unchanged: ``re_per_kcycle`` 500, ``latency_cycles`` 20 and ``batch_cycles``
1,798.

Survivors left
--------------

These lines of mutants.csv are the survivors after the change::

  default 28,all,survived,,"rtl/mdet_demapper.sv:121: u_detector.g_lane[0].u_lane.u_demapper.metric_held[138] stuck at 0 in 'second < first ? second : first', in the logic of u_detector.g_lane[0].u_lane.u_demapper.sign_pair (Yosys's $mux, pin B, bit 2 of 17)"
  default 29,all,survived,,"rtl/mdet_demapper.sv:121: u_detector.g_lane[1].u_lane.u_demapper.sign_pair[35] stuck at 0 (Yosys's $mux, pin Y, bit 1 of 17)"
  seed 2  12,all,survived,,"rtl/mdet_reorder_in.sv:20: u_reorder_in.layers[0] stuck at 0 in 'layers >= 2'd2', in the logic of u_reorder_in.layer_used (Yosys's $ge, pin A, bit 0 of 2)"
  seed 2  103,control,survived,,"rtl/mdet_input_port.sv:89: '!stall' stuck at 1, in the logic of u_input_port.lane_load"
  seed 2  106,control,survived,,"rtl/mdet_input_port.sv:43: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_input_port.buffer_write"
  seed 2  107,control,survived,,"rtl/mdet_apriori_port.sv:87: u_apriori_port.at_most_above stuck at 1 in 'read_issue ? at_most_above : at_most', in the logic of u_apriori_port.room_kept"
  seed 3  6,all,survived,,"rtl/mdet_lane.sv:323: u_detector.g_lane[0].u_lane.side_12[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 4)"
  seed 3  90,control,survived,,rtl/mdet_reset_sync.sv:13: u_fabric_reset_sync.second_stage is never reset
  seed 3  109,control,survived,,"rtl/mdet_config_sync.sv:117: '!acknowledge' stuck at 1 in 'request_seen & !acknowledge', in the logic of u_config_sync.copy"
  seed 4  101,control,survived,,"rtl/mdet_layer_exchange.sv:38: u_detector.g_lane[0].u_lane.map_valid stuck at 1 in '!stall && map_valid', in the logic of u_detector.u_exchange.u_exchange_gate.enable"
  seed 4  109,control,survived,,"rtl/mdet_pass_control.sv:208: u_llr_port.stall[0] stuck at 0 as the condition of 'end else if (!stall) begin', in the logic of u_pass_control.transport_layers"

Every survivor except seed 3, 90 changes no output for any input that the
interface allows, for the reasons below. None is hidden by a keep entry.

Default 28 and 29 (minimum search). Every candidate metric is four times a
sum of clamped steps plus 16 times a sum of a-priori LLRs, so bits 1 and 0 of
every metric and of every minimum are zero, which settles 29. Mutant 28 holds
bit 2 of word 8 of ``metric_held`` at zero where it enters a ``sign_pair``
minimum. That word is metric 7 of the in-phase dimension, the candidate of
the leftmost level, which has no step term and is 16 times a sum of a-priori
LLRs, so its bits 3 to 0 are zero.

Seed 2, 12. ``layers >= 2'd2`` depends on bit 1 of ``layers`` alone, so the
comparison is unchanged with bit 0 held at 0. The prover did not decide it in
its time.

Seed 2, 103. The lane registers also load in stalled cycles while the
transport stage holds an RE. The read registers change at the end of the
cycle after the next read or pass-1 write, and that read or write comes in the
second unstalled cycle after the RE's cycle 0 at the earliest, at whose end
the RE leaves the transport stage. Each extra load therefore writes the value
already held.

Seed 2, 106. ``buffer_write`` is set during a core reset, which writes row 0
of a batch that the reset drops. Pass 1 of the next batch writes every row
before a later pass reads it, and the read registers that the write loads are
loaded again before use.

Seed 2, 107. A row is taken only when the rows received exceed the reads by
less than the batch length, so they never exceed them by more than the batch
length. The backlog counts each row one cycle late and is therefore never
above the batch length, which is what ``at_most_above`` tests.

Seed 3, 6. Lane 0 then demaps QPSK and 16-QAM as 64-QAM in its last stage,
which only sets unused bits to zero. Those bits are zero without the mask,
since their a-priori LLRs are zeroed by the reorder and the steps of unused
levels are zero, so both subsets reach the same minimum and (0 + 8) >>> 4 is
0. The other use of the bit, the detector's ``out_mod``, is not connected at
the top.

Seed 3, 109. The core copies again while the acknowledge is high. The commit
register does not change while a commit is pending, so each extra copy loads
the configuration already loaded.

Seed 4, 101. The exchange register also loads in unstalled cycles without a
valid RE. The mapper's output registers and the first-half register load only
with a valid RE, so the register is written with the value it holds.

Seed 4, 109. ``transport_layers`` also loads in stalled cycles, and then
takes the layer count of the access stage. That count differs from the one of
the RE in transport only if the batch's layer count changed while the RE
stood in the access stage. The batch's layer count can change only once the
batch is no longer busy, at the end of the RE's cycle 1 at the earliest, so
the RE stood in the access stage through a stalled cycle 1 and entered
transport in the first unstalled cycle after a stalled one. That cycle is
always followed by an unstalled cycle, as the section Back-pressure of the
interface document states, so the RE leaves transport before any stall.

Seed 3, 90 was left without a test here. It is caught since the change in
the section Transfers cut by a fabric reset below.

Other checks and what was not run
---------------------------------

The gate-level check ran the new testbench on the synthesized and final
netlists of whole run 8 (commit 26b196d), and the four-state reset check on
the RTL::

  signoff run signoff/mdet.toml --only gatesim -j 4
  PASS  gatesim      24 of 24 items passed, 168 s

  make xcheck
  xcheck: 3 passed, 0 failed

The whole sign-off was not run on this testbench, and the survivor of seed 3
(mutant 90) has no test.

Transfers cut by a fabric reset
-------------------------------

Mutant 90 of the seed 3 draw leaves the second stage of the fabric reset
synchronizer without its asynchronous clear. The synchronized fabric reset
then rises at the first rising edge of ``hclk`` after ``hresetn`` falls
instead of at once, the status synchronizers clear at edge 2 instead of edge
1, and the register file is cleared at edge 4 instead of edge 3 (edge 1 is the
first rising edge after the fall). A transfer whose address phase is sampled
at edge 2 is therefore performed at edge 3. The design holds that transfer
with ``hreadyout`` low, drops it once the master abandons it, and performs it
after the reset if the master is not reset. The interface document only said
that no transfer may be issued while ``hresetn`` is low, and every fabric
reset run reset the bench's master at edge 1, so no run had an address phase
after the fall.

A transfer whose data phase is already in progress when ``hresetn`` falls is
performed at edge 1 by the design and the mutant alike, so such a transfer
alone cannot catch this mutant.

Rule and bench
~~~~~~~~~~~~~~

The section Transfers cut by a fabric reset of the interface document now
gives the outcome by the edge at which the address phase is sampled, as the
RTL of the register file, the reset synchronizer and the configuration
crossing gives it:

- Before edge 1 the transfer is performed at the next edge with the usual
  response.
- At edge 1 it is performed at edge 2. CONFIGURED, BUSY and CORE_RESET then
  read as 0, and an ERROR response completes as OKAY after two wait states.
- At edge 2 or later it is held with ``hreadyout`` low. It is dropped at the
  first edge with ``hready`` high while the register file is in reset, and
  otherwise performed after the reset on the reset values.

Writes to CTRL and CONFIG performed by edge 2 are overwritten at edge 3. A
commit performed by edge 2 loads the commit register with the values from
before the reset, and the core copies it unless the core is itself in reset.

The bench's master can now be reset at a chosen edge of the fabric reset, or
not at all, and its register model clears the registers at edge 3 instead of
edge 1. The ``fabric_reset`` run ends with 52 cut transfers. These are a
write of 1 to COMMIT to a core that has just been reset, a write to CONFIG, a
read of STATUS with CONFIGURED set, and a write to CONFIG that is refused,
each with its address phase at one of the edges -1 to 3. The master is reset
at edge 1 or never for the first two positions, and for the others at the
edge of the address phase, at the edge after it, or never. After each one
the run reads STATUS or CONFIG, and a commit that the rule lets through must
then carry a batch with its configuration. The run list of design.json is
unchanged.

The check fails on the mutant, by the ``.cmd`` file of its run in the draw
after the change::

  seed 3, 90: BENCH FAIL fabric_reset: in_ready is high before a commit completed after the core reset (cycle 5655, hclk cycle 2510)

That is the write to COMMIT at edge 2 with the master reset at edge 3, which
the mutant performs. A copy of the bench that kept only the CONFIG writes (a
plusarg added outside the repository) failed on the same mutant with::

  BENCH FAIL fabric_reset: write at 0x008, address phase at hclk edge 2 after hresetn fell, completed 0 edges after hresetn rose, expected 6 (cycle 4812, hclk cycle 2137)

On the design every run passes in all four draws.

Counts
~~~~~~

Each draw was run again with its own output folder::

  signoff run signoff/mdet.toml --only design,bench,coverage,mutants -j 4 [--seed N] --out DIR

The RTL is unchanged, so the draws hold the same mutants as before. The
before columns are the after columns of the table above.

========= ============== ================== ============= =================
Draw      All, before    Control, before    All, after    Control, after
========= ============== ================== ============= =================
default   28 of 30       20 of 20           28 of 30      20 of 20
seed 2    29 of 30       17 of 20           29 of 30      17 of 20
seed 3    29 of 30       18 of 20           29 of 30      19 of 20
seed 4    30 of 30       18 of 20           30 of 30      18 of 20
========= ============== ================== ============= =================

Coverage stays at 736 of 736 lines and 348 of 348 branches. The 12 runs take
0.41 s to 0.46 s together in Verilator (sum of the runs' wall times in the
four draws), and the ``fabric_reset`` run 0.040 s to 0.073 s for 7 us of
simulated time, against 0.023 s to 0.067 s for 4 us before. The bench check,
which includes the build, took 61 s to 65 s. The workload figures are
unchanged: ``re_per_kcycle`` 500, ``latency_cycles`` 20 and ``batch_cycles``
1,798.

The survivors are those listed in the section Survivors left, without seed 3,
90, for the reasons given there.

Checks and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-state reset check passed on the RTL with the new bench::

  make xcheck SIM_BUILD=DIR
  xcheck: 3 passed, 0 failed

The gate-level check passed with the new bench on the synthesized and final
netlists of whole run 8 (commit 26b196d)::

  signoff run signoff/mdet.toml --only gatesim -j 4
  PASS  gatesim      24 of 24 items passed, 152 s

The whole sign-off was not run on this bench. No run cuts a commit while the
core is also in reset, where the rule leaves the outcome open, and no run
reads STATUS at edge 1 while the request of a commit is raised.
