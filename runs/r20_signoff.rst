Release 2.0, pin-compatible layout and sign-off
===============================================

The second layout of release 2.0 was built by ``make r20-gds`` from commit
988ecd8 (build/r20) and signed off by the whole run of
signoff/mdet_r20.toml with ``--record`` from commit 85c6c2d, at the core
period of 0.8333 ns, with release 1.3's final layout as the frozen start.
Commit 85c6c2d changes only the views, the configuration's [[rebuilt]]
entries, the pending list, the design description's flow entries and make
targets, so the layout is the same. It replaces the first layout (record
Release 2.0, first layout and sign-off), whose pins were placed from its own
netlist.

What changed against the first layout
-------------------------------------

- Pins. The floorplan of release 2.0 places each of the 547 signal pins on
  the layer, box and status that release 1.3's final DEF gives it
  (flow/pins_frozen.tcl, from the list flow/pins_1_3.txt that
  scripts/pin_list.py writes from that DEF; ``make r20-pin-list``). Ports
  missing from the list, or listed names that are no port, stop the stage.
  ``make r20-signoff`` compares the committed list with release 1.3's
  rebuilt DEF; the comparison failed as it should on a copy with the clock
  pin moved by 4 nm (2 lines differ).
- Read data load. The 2.0 RTL wrote the load of the read data register as
  one expression, ``perform && !request_write && !hreset``. Before the
  first fabric reset the simulator then gave hrdata bit 9 (the one REVISION
  bit that is 1) as unknown, where release 1.3's register, written with
  the reset first in an if-chain, loads zero. The load is now written as
  release 1.3's register was; the logic is the same, and the port traces
  of both releases agree from the first cycle (section Port traces).

Flow
----

=================== ========= ========= ========== ========== ======== =============
Stage               WNS (ps)  TNS (ps)  Hold SS    Hold FF    Overflow Area (um2)
=================== ========= ========= ========== ========== ======== =============
Before repair       -76.2     -5,431.0
Placement (ideal)   +14.5     0         -2.4                           13,100
Clock tree          -0.0      -0.0      +6.5 (worst of both)           13,392
Global route        +9.4      0         +19.2      +6.3       0        13,581
Detailed route      +11.1     0         +19.0      +6.4                13,581
=================== ========= ========= ========== ========== ======== =============

The detailed router ended with 0 violations, and the closing stage found no
setup or hold miss to repair. Clock skew on the final layout's extracted
wires (``make check-clocks``): 26.3 ps at SS and 20.0 ps at FF, port
registers within 13.9 ps of the mean, SRAM clock pins within 16.0 ps. The
tree's hold repair in ``shift`` took it from -80.5 ps to +20.2 (SS) and
+6.5 ps (FF). Placed against the first layout (+9.9 ps), placement met
4.6 ps more with release 1.3's pins.

Sign-off
--------

``signoff run signoff/mdet_r20.toml --record`` gave 27 checks passed,
among them lock, rebuilt (7 views), frozen (ports, pins, pin order, outline,
M8, V8 and M9 of release 1.3 kept), slack, corners, clocks, sdc,
electrical, equiv, rtl, crossings, routing, drc, lvs, power, ir, goals and
faults::

  period_ns=0.8333 setup_slack_ns=0.015085 hold_slack_ns=0.006326
  hold_slack_func_SS_ns=0.017355 power_mw=77.64 ir_drop_pct=1.93
  synth_cells=41122 placed_cells=49919 cell_area_um2=7175.63
  clock_skew_ns=0.02704 port_skew_ns=0.013965 wire_length_um=301686

It wrote 19 figures to runs/signoff.csv, and failed only at record, on the
pending row that asked for that run, since taken off. Open: bench (2 of 16
items), coverage, mutants and gatesim (4 of 24 items), all on the two
runs of the locked bench that fail at 0.8333 ns (record Release 2.0, first
layout and sign-off, section Cause; signoff/pending). The sign-off's gate
simulation of the workload on the final netlist gave latency 20, 500 REs a
kilocycle and 1,798 batch cycles under both sign conventions.

The first run of this layout, before the views were committed, failed at
frozen only because the pending rows for pins and pin order had nothing left
to fail; pins and pin order passed.

Against release 1.3's sign-off (record run of mdet_r13): setup +15.1 against
+16.2 ps, at a period 55.5 ps shorter; hold +6.3 against +6.5 ps; 41,122
against 41,351 synthesized cells; cell area 7,175.6 against 7,223.2 um2;
power on the workload 77.64 against 74.14 mW (+4.7%), which ends in
9,008.9 ns instead of about 9,601 ns, so its energy is 699.5 nJ against
about 711.8 nJ.

Project checks on the layout
----------------------------

Run by ``make r20-signoff`` on the same layout:

- Views in a parent (``make check-views`` with views/2.0): all 32
  comparisons within 1.8 ps, worst the LLR inputs' setup at SS (133.4
  against 135.2 ps). Each corner's views were written in a session of its
  own.
- Spare check with REVISION_BITS=0x0200: PASS, 962 spares in 50 complete
  clusters, 1.93% of 49,919 placed cells, worst reach 19.01 um, the 16
  REVISION bits each driven by one tie (pairs within 0.49 um), reading
  0x0200. With REVISION_BITS=0x0103 it fails at rule 9.
- Clocks PASS; bump sites PASS (12 VDD and 8 VSS sites); SLVT 21.5% of
  49,919 cells (10,748).
- Scan shift: 512 bits through each of the 32 chains of the final netlist,
  longest 246, SCAN PASS 32 of 32.
- Four-state check on the final netlist at 0.8333 ns: 3 passed, 0 failed.
- Equivalence of the final netlist with the 2.0 RTL (``make r20-equiv``):
  EQUIVALENT.
- Port traces (``make r20-traces``): equal in all 12 runs (section Port
  traces).
- Pin list against release 1.3's DEF: PASS, 547 signal pins.

Path groups against release 1.3
-------------------------------

``make r20-report`` times each release's final layout with the router's
timer at its own period (0.8888 ns for release 1.3, 0.8333 ns for release
2.0), on extracted wires; the sign-off's figures are above. Slack in ps:

=================================== ======= ======= ======= ======= ======= =======
Group                               SS 1.3  SS 2.0  FF 1.3  FF 2.0  Hold SS Hold FF
                                    setup   setup   setup   setup   2.0     2.0
=================================== ======= ======= ======= ======= ======= =======
Worst of the design                 10.5    11.1    364.9   333.8   19.0    6.4
West SRAMs to read registers        430.4   377.6   495.3   459.1   169.1   175.5
Read registers to transport         486.7   457.3   680.4   643.5   50.2    13.6
Transport to lanes                  538.1   444.4   703.0   634.7   49.1    17.2
A-priori SRAMs to read registers    474.2   378.7   549.5   475.2   187.6   183.5
A-priori read to reorder            118.5   97.7    502.7   451.4   93.9    34.0
Reorder to lanes and mappers        18.2    39.9    393.5   368.6   55.4    19.2
Mappers to exchange                 27.2    24.3    382.6   351.3   55.6    30.5
Exchange to cancellation            19.0    28.1    392.0   364.7   46.7    21.8
Demapper to output register         47.2    27.4    407.6   359.2   90.0    45.4
Output register to reorder          529.5   382.7   698.5   605.5   54.9    17.8
Reorder to LLR port                 266.3   234.2   570.4   528.0   77.6    29.6
LLR port to pins                    272.6   236.4   401.7   345.6   112.1   41.5
Input pins to input port            131.7   118.2   297.2   252.2   19.5    9.6
Input port to SRAM writes           320.7   160.7   576.5   468.9   96.2    20.4
A-priori pins to a-priori port      94.9    56.6    237.9   192.0   37.8    13.0
A-priori port to SRAM writes        341.8   193.0   580.7   492.3   109.7   22.6
AHB-Lite pins to registers          438.4   546.9   649.2   698.4   27.9    8.3
Registers to AHB-Lite pins          686.5   689.3   788.1   789.2   117.5   50.1
Crossing, core to fabric            668.8   500.7   787.1   677.0
Crossing, fabric to core            473.6   413.8   690.0   637.2
=================================== ======= ======= ======= ======= ======= =======

Release 1.3's hold at SS and FF for the same groups is in
build/r20/report/groups.txt; the worst hold of release 1.3 there is 14.0 ps
at SS and 6.9 ps at FF. The five groups in the centre keep 11 to 40 ps at SS
with 55.5 ps less period: the repair spent threshold and size on them
(SLVT 21.5% against 13.4%), and the wide hops lost 30 to 160 ps of their
margin, which they had to spare.

Port traces
-----------

``make r20-traces`` runs every run of the bench list for release 1.3's RTL
under release 1.3's bench and for release 2.0's RTL under release 2.0's
bench, both at 0.8333 ns, dumps the ports of the block in the simulator,
and compares them cycle by cycle (scripts/compare_traces.py): the stream
ports in full at every rising edge of ``clk``, the AHB-Lite ports at every
rising edge of ``hclk``, with hrdata left out only in the data phase of a
REVISION read. All 12 runs compare equal, 6 and 9 REVISION reads with hrdata
different in runs 10 and 11.

One difference is counted apart and fails nothing: the bench writes its own
expected REVISION to the read-only register in run 11 (``reset_access``),
and the bench patch of release 2.0 must set that value to 0x00000200, so
hwdata carries 0x200 against 0x103 in 27 hclk cycles of that run, from the
write until the next write. The comparison counts only differences of
exactly these two values; with 0x201 given as release 2.0's value it fails
on run 11. The design's response to that write (ERROR, two cycles) is equal.
Applied to the letter of the rule (hrdata only), the comparison fails on
that stimulus.

With one ``clk`` cycle added at the start of release 2.0's trace
(``make r20-traces TRACES_SHIFT=1``) all 12 runs differ.

Coverage and mutants at 0.8888 ns
---------------------------------

The sign-off's coverage and mutant checks need every bench run to pass, and
two do not at 0.8333 ns, so neither can judge release 2.0 at its own period.
In their stead, ``make r20-bench-0888 [MUTANT_SEED=N]`` runs the sign-off's
bench, coverage and mutants on the 2.0 RTL and bench with a copy of the
configuration and the design description whose core period is 0.8888 ns,
all else equal. This is no sign-off of release 2.0. Every bench run passes
there, and:

========= ============ ================ ===================================
Draw      All          Control          Survivors
========= ============ ================ ===================================
default   29 of 30     20 of 20         19
seed 2    29 of 30     17 of 20         13, 104, 107, 108
seed 3    29 of 30     19 of 20         6, 112
seed 4    29 of 30     19 of 20         24, 102
========= ============ ================ ===================================

These are the figures with the 2.0 bench patch as committed. The draws of
seeds 2 and 3 each set one mutant aside and replaced it, and proved three
equivalent in seed 3 and one in seed 2, as the sign-off's rules for RAM
pins and equivalent mutants provide. Before its
hrdata check, the draw of seed 3 had 18 of 20 in control logic, mutant 99
surviving; the other draws gave the same figures without the check.

Coverage was 100% of 784 lines and 100% of 368 branches in every draw.

Mutant 99 of seed 3 held ``read_load`` at 1 into the AND-OR gate of bit 3,
so hrdata bit 3 showed CORE_RESET in idle cycles after a read of STATUS.
Release 1.3 drives hrdata to zero in every cycle but the last of an OKAY
read, and release 2.0 must equal it at the ports, so the 2.0 bench patch
adds that check (the only check it adds). With it the mutant fails::

  BENCH FAIL reset_access,done_reset_access: hrdata is 0x00000008 outside the end of an OKAY read of the block (cycle 2715, hclk cycle 1206)

and every bench run still passes on the 2.0 RTL at 0.8888 ns; at 0.8333 ns
the same two runs fail as before and no other.

The other survivors change no output that the interface allows:

- default 19 and seed 4, 24: the low tie of REVISION bit 11 (bit 4) stuck at
  0 at the AND-OR gate. A low tie is 0, so nothing changes; the prover
  cuts out cell instances, so it cannot show this.
- seed 2, 13; 104; 107; 108, seed 3, 6; 112 and seed 4, 102: the survivors
  of releases 1.0 and 1.1 at these places (seed 2, 12, 104, 107, 108; seed
  3, 6, 110; seed 4, 102 there), with the reasons of the records Mutant
  survivors and back-pressure timing and Release 1.1 bench.

Not run
-------

- Coverage and mutants at 0.8333 ns: the sign-off's own checks stay open on
  the two bench runs (signoff/pending).
- The whole sign-off with the hrdata check in the bench; it changes no
  figure of the layout.
