Release 2.0, first layout and sign-off
======================================

The first layout of release 2.0 was built by ``make r20-gds`` from commit
8655c15 (build/r20), and the whole sign-off of signoff/mdet_r20.toml was run
on it once, at the core period of 0.8333 ns, with release 1.3's final
layout rebuilt by ``make r13-gds`` as the frozen start. The rebuilt GDS of
releases 1.1, 1.2 and 1.3 kept the checksums of the release notes.

Flow
----

The first clock tree stage stopped on the flow's own skew limit: the five
west SRAMs all joined beside one register leaf (clkbuf_leaf_33_clk) and
took their buffers from one feed net, whose register leaves then arrived
up to 262 ps against a mean of 229 ps::

  clk    slow     7757     223.7     229.0     256.4     32.7      15.1      26.0
  FAIL: clk skew 32.732500000000016 ps at slow over 30.0 ps

The setting ``clock_sram_spread`` of flow/settings_2_0.tcl gives each SRAM
a register leaf and a feed of its own. Releases 1.0 to 1.3 do not set it.
With it the tree met its limits, and the later stages ran through:

=================== ========= ========= ========== ========== =============
Stage               WNS (ps)  TNS (ps)  Hold SS    Hold FF    Area (um2)
=================== ========= ========= ========== ========== =============
Placement (ideal)   +9.9      0         -4.4                  13,056
Clock tree          -11.1     -172.7    +1.3 (worst of both)  13,429
Global route        +8.9      0         +20.7      +6.6       13,662
Detailed route      +9.0      0         +20.9      +6.8       13,662
=================== ========= ========= ========== ========== =============

Clock skew of the final layout on extracted wires (``make check-clocks``):
26.0 ps at SS and 16.0 ps at FF, port registers within 12.5 ps of the mean,
SRAM clock pins within 19.1 ps. The spare check passed on the layout with
REVISION_BITS=0x0200 (1,000 spares in 52 complete clusters, 1.99% of
50,214 placed cells, worst reach 18.90 um, REVISION bits 0x0200) and failed
with REVISION_BITS=0x0103 (rule 9). The bump sites matched the
configuration, and SLVT was 24.8% of 50,214 cells.

Sign-off
--------

``signoff run signoff/mdet_r20.toml`` gave SIGNOFF FAIL with 25 checks
passed, among them slack, corners, clocks, sdc, constrained, exceptions,
electrical, equiv, crossings, routing, drc, lvs, power and ir::

  period_ns=0.8333 setup_slack_ns=0.014065 hold_slack_ns=0.006774
  power_mw=79.73 synth_cells=40808 cell_area_um2=7256.8
  Percentage drop  : 1.94 %

Failed:

- bench: two runs of the locked bench fail at the faster core clock
  (``+test=config_sweep,done_batches +seed=1 +poll_status``: batch 41 did
  not follow batch 40 at once; ``+test=fabric_reset,done_fabric_reset``:
  no fabric reset cleared DONE -7 hclk edges after the edge that sets it).
  Both runs pass for release 1.3 at 0.8888 ns. coverage, mutants and
  gatesim fail on the same two runs, since each needs the bench to pass
  first. Release 1.3's own RTL and bench fail both runs in the same cycles
  at 0.8333 ns, and release 2.0's pass both at 0.8888 ns, so the period
  decides, not the RTL. The first check compares a start one cycle after
  the last read with period_ns and no tolerance, while the bench's clock,
  at 1 ps precision, runs at 0.834 ns. The second sweeps a completion over
  32 core cycles, 25.85 ns at 0.8333 ns, which is under the 26 ns that it
  needs to meet all 15 relations to a fabric reset. Both stand in
  signoff/pending. A bench patch that widened either check would loosen the
  locked bench, which release 2.0's bench patch may not do.
- frozen: pins and pin_order differ from release 1.3 (504 and 471
  changes), because the pin placement of the floorplan follows the new
  netlist. Outline, ports and the layers M8, V8 and M9 were kept.
- record: runs/signoff.csv has no row for mdet_r20 yet.

Port traces (``make r20-traces``, 11 s): releases 1.3 and 2.0 at one core
period of 0.8333 ns, every run of the bench list, compared cycle by cycle
from the simulator's dumps. The stream ports were equal in every cycle of
all 12 runs, and REVISION reads differed only in their read data. The
comparison still fails on two differences: bit 9 of hrdata is unknown in
hclk cycle 2 of every run, before the fabric reset has reached the read
data register (release 2.0's AND-OR gate passes the unknown reset, where
release 1.3's if statement gave 0 in four-state simulation), and in run 11
the bench writes its own REVISION value to REVISION on hwdata. With the 2.0
dump delayed by one cycle, all 12 runs fail on the stream ports as well.

Not run yet: the views and their check, scan shift and the four-state runs
on the 2.0 netlist, the mutant
draws of seeds 2 to 4, and ``--release``.
