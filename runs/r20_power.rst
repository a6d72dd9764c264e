Release 2.0 power
=================

Release 2.0 takes 77.64 mW on the workload at TT in its sign-off (a
clean-clone ``make signoff`` of commit 9a13edf, whose release 2.0 layout is
the released one, with the same figures in the working build). The SRAMs'
views account for 47.15 mW (``macro_power_mw``, of which 20 mW are the
limits' 2.5 mW for each SRAM) and the standard cells for 30.49 mW. This
record shows where the 30.49 mW go, as the base of release 2.1. The tables
are made by ``make r20-power`` from the sign-off's table of power by
instance (power/instances.tsv, on the sign-off's own simulation of the
final netlist) and from a workload run of release 2.0's RTL with every
register dumped.

The workload is the bench's run ``+test=workload``: six batches of 256 REs,
each with 4 layers, 64-QAM and 3 passes, three with SIGN clear and three
with it set, and a decoder turnaround of 100 cycles between passes. It
lasts 10,802 core cycles. Each lane's stage clocks are open in 85.3% of
them (9,219 edges), the SRAM read gates in 42.7%, the a-priori read gates
in 28.4% (passes 2 and 3 only), and the input beat gates in 14.2%. Every
layer and every bit of each LLR is in use, so no unit of the workload
computes a result that is thrown away; what the lanes carry in pass 1 as
a-priori input is zero.

Power by kind
-------------

``scripts/power_breakdown.py`` finds the clock network from the clock
ports through buffers, inverters and clock gates. A flip-flop is behind a
gate when a clock gate lies between it and its port.

=========================== ====== ============= ============== ============ ========== =======
Kind                        Cells  Internal (mW) Switching (mW) Leakage (mW) Total (mW) Share
=========================== ====== ============= ============== ============ ========== =======
Clock tree buffers          509    1.901         2.724          0.002        4.626      15.2%
Clock gates                 60     0.088         0.056          0.001        0.145      0.5%
Flip-flops behind a gate    7,604  10.593        1.839          0.040        12.473     40.9%
Flip-flops without a gate   255    0.350         0.023          0.000        0.373      1.2%
Combinational cells         40,199 5.355         7.303          0.086        12.744     41.8%
Ties, spares, undriven      1,292  0.035         0.095          0.000        0.129      0.4%
Standard cells                                                               30.490     100%
=========================== ====== ============= ============== ============ ========== =======

The standard cells leak 0.129 mW in all: 0.113 mW in 10,748 SLVT cells,
0.013 mW in 11,938 LVT cells and 0.003 mW in 27,233 RVT cells. Leakage can
therefore not give back a tenth of the power. Most of the flip-flops'
power is internal power on clock edges: a scan flip-flop that is clocked in
85.3% of the cycles and never changes (``metric_held[1][7][0]`` of lane 1)
takes 1.48 uW, about 1.45 fJ a clock edge.

Power by unit
-------------

Each flip-flop, clock gate and SRAM belongs to the unit of its name. A
combinational cell takes the unit of the nearest register or SRAM input
that it drives, and a clock tree buffer is shared among the units of the
flip-flops below it. Both lanes are summed.

================================ ======== ===== ============ ====== ========== =======
Unit                             Tree     Gates Flip-flops   Logic  Total (mW) Share
================================ ======== ===== ============ ====== ========== =======
Demappers                        0.93     0.00  3.58         4.22   8.72       28.7%
Lanes, own registers             1.53     0.07  4.05         1.19   6.84       22.5%
Cancellation                     0.23     0.00  0.76         1.62   2.61       8.6%
SRAM wrappers (read registers)   0.47     0.02  0.64         0.88   2.01       6.6%
Scaling                          0.10     0.00  0.34         1.28   1.72       5.7%
Reciprocal                       0.10     0.00  0.42         1.09   1.61       5.3%
Soft-symbol mappers              0.22     0.01  0.54         0.67   1.44       4.7%
Input port                       0.20     0.01  0.61         0.32   1.13       3.7%
Detector (tags, output)          0.14     0.01  0.33         0.51   1.00       3.3%
LLR port                         0.12     0.01  0.27         0.27   0.66       2.2%
Layer-to-decoder reorder         0.13     0.01  0.42         0.08   0.64       2.1%
A-priori port                    0.11     0.00  0.28         0.24   0.63       2.1%
Bank-to-layer reorder            0.06     0.00  0.22         0.18   0.46       1.5%
Layer exchange                   0.07     0.01  0.14         0.13   0.36       1.2%
Pass control                     0.14     0.00  0.14         0.03   0.32       1.1%
Others (config, regfile, resets) 0.08     0.00  0.09         0.02   0.20       0.7%
================================ ======== ===== ============ ====== ========== =======

The lanes hold 86% of the standard cells' power, and within them the
registers that carry data from stage to stage are as costly as the
arithmetic.

Clock edges of the register groups
----------------------------------

``scripts/register_activity.py`` counts, for each register group, the
rising edges of its own (gated) clock in the workload run, the edges at
which no bit of the group changes (W, those that a gate could remove), and,
apart from them, the share of bits that keep their value at edges where the
word changes (chance matches, not removable). For the lanes the pass comes
from the tag that travels with the data. Over all 7,858 flip-flops,
55.33 million bit edges are clocked and 8.98 million (16.2%) fall on
unchanged words: 5.50 of 18.26 million in pass 1 (30.1%) and 3.46 of 37.04
million in passes 2 and 3 (9.3%).

=============================================== ===== ===== ===== ====== ====== =======
Group (lane 0; lane 1 alike)                    Bits  E     W/E   W/E p1 W/E p23 Chance
=============================================== ===== ===== ===== ====== ====== =======
``apriori_7`` .. ``apriori_10``                 4x48  9,219 0.385 0.998  0.078  0.519
``u_demapper.apriori_step``, ``_held``, ``_late`` 3x48 9,219 0.385 0.998  0.078  0.519
``hold_apriori``                                48    4,611 0.340 0.996  0.012  0.513
``u_mapper.soft_a``                             42    9,219 0.386 0.998  0.080  0.658
``u_mapper.moment_b``                           32    9,219 0.404 0.998  0.106  0.711
``u_mapper.sign_middle_a``, ``middle_low_a``    2x22  9,219 0.49  0.998  0.24   0.64
``u_cancellation.part_i_held``, ``part_q_held`` 2x28  9,219 0.379 0.998  0.069  0.523
``u_demapper.step_above_held``, ``_below_held`` 2x14  9,219 0.81  0.999  0.72   0.55
``u_demapper.step_low_held``                    168   9,219 0.046 0.001  0.069  0.513
``u_reorder_in.apriori`` (both lanes)           192   4,611 0.340 0.992  0.013  0.510
``u_detector.tag`` (12 stages)                  48    10,802 0.974 0.963 0.984  0.961
``u_regfile.hrdata`` (``hclk``, no gate)        32    4,504 0.998 0.994  1.000  0.826
=============================================== ===== ===== ===== ====== ====== =======

The carry registers (``carry_3`` to ``carry_6``, 144 bits) change at nearly
every edge as whole words, because the gains change; their a-priori field
(bits 143 to 96) behaves like ``apriori_7``. In pass 1 every a-priori
register, the mappers' stage registers and the partial sums of the
cancellation hold zero or a constant of the configuration, so their edges
in pass 1 are all removable. In later passes they change with the data.
The tag chain and the lanes' valid chains are clocked in every cycle and
rarely change, but they are 69 bits; the register file's read data (32
bits on ``hclk``) is the largest group without a gate. The saturation
flags of the demapper's steps are mostly zero, a chance of the data, not a
load condition.

The a-priori LLRs pass through 11 registers of 48 bits in each lane
(``carry_3`` to ``carry_6``, ``apriori_7`` to ``apriori_10``,
``apriori_step``, ``apriori_held``, ``apriori_late``), loaded with every
token, though only ``apriori_step`` (the metric sums) and ``apriori_late``
(the extrinsic subtraction) are read by logic. Gain, symbol and noise pass
through four registers of 96 bits (``carry_3`` to ``carry_6``), of which
logic reads only 48 bits of ``carry_5`` (the squared gains) and
``carry_6``.

Largest savings
---------------

The savings below are estimated from the measured power of the groups
(about 2 uW a bit for a lane register at 85% of the cycles, of which about
1.5 uW is clock) and the clock tree's share of 0.59 uW a clocked sink.

1. The a-priori delay line as a ring of ten write-once slots in each lane:
   a token's LLRs are written once at the lane's entry and read into
   ``apriori_step`` and ``apriori_late`` at the same edges as in release
   2.0. It removes 864 flip-flops clocked with every token (1.63 mW with
   their data) and adds 960 that are clocked once in ten tokens. Expected
   saving 1.7 mW with the tree, less the read selects.
2. The gain, symbol and noise delay line as a ring of three slots:
   ``carry_3`` and ``carry_4`` go, and ``carry_5`` keeps the 48 bits that
   logic reads. Expected saving 0.6 mW.
3. The router's pricing of the workload's power in placement and repairs
   (the router's own power recovery), with the clock tree kept as in release
   2.0: on release 2.0's RTL it took 0.42 mW off the flip-flops and 0.42 mW
   off the logic at sign-off, but its tree, built with the pricing on, cost
   1.17 mW more (record Release 2.1 power). Expected saving 0.8 mW.
4. Pass-1 holding of the a-priori and soft-symbol registers, which load
   zero or constants in pass 1 (W/E 0.998): about 0.5 mW on the workload
   after items 1 and 2, at the cost of a present flag in each stage.
5. Smaller clock leaves: the 404 leaf buffers take 1.23 mW of internal
   power, and BUFx4 leaves would save up to 0.6 mW, but two trees built so
   missed the 30 ps skew check by 6 ps (record Release 2.1 power).
