Release 2.1 power
=================

Release 2.1 must take at least 10% off release 2.0's standard-cell power on
the workload at TT: ``power_mw - macro_power_mw`` at most 27.44 mW against
30.49 mW. Each idea below was judged on a routed layout by the sign-off's
power check (``signoff run ... --only power`` with its own ``--out``), which
simulates the final netlist on the workload and takes every net's
activity, clock nets included, from that simulation. The layouts were
built in scratch folders with the project's flow and settings given on the
command line; the runs named x1 to x16 below are those folders. Placed
ideas that failed the flow's clock checks were not routed further.

Trials
------

======= =============================== ================================= ======= ======= ======= ========== =========================
Run     RTL                             Flow                              Clock   Regs    Logic   Std cells  Result
======= =============================== ================================= ======= ======= ======= ========== =========================
2.0     release 2.0                     release 2.0                       4.771   12.846  12.873  30.490     base
x4      release 2.0                     price power in every stage        5.944   12.429  12.450  30.823     tree 1.17 mW larger
x2      release 2.0                     power recovery on global routes                                      repair taken back
x1      release 2.0                     tree roots BUFx12f                                                   skew 41.0 ps at SS
x6, x7  release 2.0                     sink buffers BUFx4                                                   skew 36.4, 36.6 ps
x10     slot rings                      release 2.0                       4.359   11.028  13.735  29.122     attempt 1
x11     slot rings                      tree roots BUFx16f                                                   skew 33.9 ps, SRAM 42.9
x12     slot rings                      price power in placement                                             skew 33.1 ps, SRAM 45.0
x13     slot rings                      the same at half the price                                           skew 30.2 ps routed
x14     rings and zero skip             release 2.0                       4.489   11.023  13.829  29.340     attempt 2
x15     rings and zero skip             hold margin 2 ps                  4.493   11.090  13.747  29.329     no gain
x16     rings and zero skip             price power in route repairs      4.330   10.994  13.604  28.928     attempt 3
2.1     the same, slots in generate     the same, no price before repairs 4.255   10.971  13.318  28.544     release 2.1
        blocks
======= =============================== ================================= ======= ======= ======= ========== =========================

Power is in mW from the sign-off's figures (``clock_power_mw``,
``sequential_power_mw``, ``combinational_power_mw``); the skews are the
flow's clock check after the tree (30 ps bound), and "SRAM" the worst SRAM
clock pin's distance from the registers' mean arrival.

Attempt 1, the slot rings (x10), took the lanes' own registers from 4.05 to
2.54 mW and their share of the tree by 0.51 mW, as the record Release 2.0
power expected (1.7 and 0.6 mW). The read selects cost 0.14 mW in the
lanes' logic. The logic of the units that the change left alone rose
by 0.72 mW (cancellation 0.32 mW), with the same activity at their inputs; a
new synthesis and placement sizes them differently, and that spread is of
the same order as the smaller ideas here.

Attempt 2, the skip of zero a-priori loads (x14), took the seven register
groups it gates from 1.235 to 1.068 mW, less than the 0.3 mW expected,
because a gated scan flip-flop saves only its clock energy (about 1.5 uW a
bit at 85% of the cycles) and these groups load zero only in pass 1, a
third of the workload. The whole layout came out 0.22 mW above x10, within
the spread of a new layout.

Attempt 3, the router's pricing of the workload's power (set from the
workload run of the 2.1 RTL), helps only where it leaves the clock tree
alone. Priced in placement it lines registers up by clock, and the tree
built on that placement either grew by 1.17 mW (x4) or put the SRAM clock
leaves up to 45 ps from the registers' mean (x12, x13). Priced in the
repairs on global routes and in the routed repairs alone (x16), it gave
0.41 mW against x14, with setup +8.2 ps and hold +5.7 ps at FF in the flow's
route stage. The router's own power recovery (``repair_timing
-recover_power``) took its changes back, having saved no area (x2).

The clock tree's own size was tried through its roots and sink buffers
(x1, x6, x7, x11): each smaller tree was earlier at the registers, and the
SRAM clock pins, joined to register leaves by the flow, stayed behind by up
to 45 ps, or registers near them ended late. None met the clock check.

x16 set the price to 0 in the stages before the route repairs, to stop a
price from placement reaching the tree. That 0 let global placement raise
SLVT to 37.7% of the cells, over the threshold check's 35%, in the
continuous integration's flow. Release 2.1 sets no price outside the route
repairs, and its slots became registers of generate blocks, since the
sign-off's reading of the RTL took the slot arrays for a memory. That
layout (commit f55941d, record Release 2.1 run) gave 28.54 mW.

What limits the power
---------------------

Release 2.1 takes 28.54 mW, 6.4% under release 2.0 and 1.10 mW over the
goal. Of its standard cells' power, the flip-flops behind a
gate take 10.56 mW, nearly all of it clock energy of loads that carry new
data (every lane stage in every busy cycle of the workload, whose four
layers of 64-QAM use every register), the clock tree 4.05 mW, sized by the
30 ps skew bound with the SRAMs on register leaves, and the lanes'
arithmetic most of the 13.19 mW of logic. The goal therefore stays at
27.44 mW and stands in signoff/pending with this figure.
