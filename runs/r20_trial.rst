Release 2.0 trial at 0.8333 ns
==============================

Release 2.0 runs release 1.3's function with the core clock at 0.8333 ns
(1.2 GHz). Before any change, release 1.3's RTL (the patched copy of
``make r13-src``) was synthesized and placed at the new period with release
1.3's flow and settings and the constraints of release 2.0
(constraints/func_2_0.sdc): scan flip-flops swapped in, the clock gates of
the RTL, 5% OCV, 27 ps of setup uncertainty and ideal clocks, as in every
placed record. The run is ``make r20-trial`` (build/r20_trial), and the
groups come from ``make r20-placed-groups PLACED_BUILD=build/r20_trial``,
which times the placed database on the placement's wire estimate.

Synthesis already expected a miss:

::

  [FLOW-040] 40658 cells, 7858 of them registers, area 11929.8; the clock of
  833 ps is missed by 78 ps, by an estimate of the layout

  unrepaired timing
  worst slack max -80.2
  tns max -7194.4

  placed timing
  worst slack max 10.9
  tns max 0.0
  worst slack min -4.2
  Design area 12975 um^2 47% utilization.

The repair of the placement stage (sizes, buffers and threshold swaps, no
change of the logic's form) closed the 80 ps, so the placed design meets
the faster clock with release 1.3's RTL as it stands. The expectation of
about -38 ps did not arise. The repair used the threshold budget for it:
SLVT rose from 16.9% of the cells after global placement to 24.0% after
repair (10,532 of 43,803 cells), against the limit of 35%. At 0.8888 ns the
placed design of release 1.0 had 14.1% SLVT.

Worst placed path by group
--------------------------

=============================== ========== ===== ======= =====
Group                           Slack (ps) Cells Buffers Wire
=============================== ========== ===== ======= =====
Worst of the design             +10.9      30    5       0.4%
West SRAMs to read registers    +258.9     3     2       12.4%
Read registers to transport     +498.2     1     1       10.1%
Transport to lanes              +494.7     3     2       2.9%
A-priori SRAMs to read regs.    +404.4     1     0       8.6%
A-priori read to reorder        +139.1     13    2       0.6%
Reorder to lanes and mappers    +25.8      22    4       1.5%
Mappers to exchange             +24.4      26    3       0.3%
Exchange to cancellation        +17.9      18    2       0.9%
Demapper to output register     +28.4      21    3       1.1%
Output register to reorder      +379.7     5     3       3.7%
Reorder to LLR port             +148.3     12    3       3.6%
LLR port to pins                +175.1     2     2       8.7%
Input pins to input port        +168.1     6     2       13.9%
Input port to SRAM writes       +255.7     4     3       20.9%
A-priori pins to a-priori port  +89.2      8     4       8.5%
A-priori port to SRAM writes    +218.0     4     3       14.9%
AHB-Lite pins to registers      +504.7     11    6       0.3%
Registers to AHB-Lite pins      +705.7     2     2       1.1%
Crossing, core to fabric        +597.1     2     1       2.6%
Crossing, fabric to core        +622.5     2     1       0.6%
=============================== ========== ===== ======= =====

The worst path of the design is the demapper's metric step, from the step
register into the candidate metric register of lane 1::

  u_detector.g_lane[1].u_lane.u_demapper.step_below_held[0][1]$_DFF_P_/QN ->
  u_detector.g_lane[1].u_lane.u_demapper.metric_held[0][2][16]$_DFF_P_/D
  +10.9 ps, 30 cells, 0.4% of the delay in wires

Of the 40 worst endpoints of the core clock, 31 lie in the demapper's
metric and step registers, all between +10.9 and +19.5 ps, and the rest in
the cancellation's first partial sums, the scaling and the mappers. The
paths are logic inside the lanes, as at 0.8888 ns, and the long hops across
the width keep 139 to 498 ps.

Outcome
-------

The bar for release 2.0 is a worst placed slack of at least 0 ps at SS
after placement repair, with scan, clock gates, OCV and uncertainty. The
trial meets it by 10.9 ps, so no pipeline stage of release 1.3 was moved and
the register boundaries of the specification's pipeline table stay as they
are. Release 2.0 changes the RTL only where its own function needs it (the
REVISION value and its tie cells). The margin is thin, so the later stages
are judged against it: release 1.0 went from +17.3 ps placed to +16.2 ps at
sign-off.

Not done in this trial: clock tree, routing and sign-off, hold (-4.2 ps at
placement, left to the tree stage as in every release), and the FF corner.
