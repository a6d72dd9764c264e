Release 1.2 ECO
===============

The spare clusters and the REVISION ties of release 1.2 were added by ``make
r12-eco`` (flow/spare_eco.tcl with flow/eco_edit.tcl) to release 1.1's final
database, which the frozen flow and release 1.1's ECO stage rebuild with
release 1.1's checksums (GDS ae20fda4...). Figures come from the stage's own
report on extracted wires and from a whole sign-off run of the configuration
signoff/mdet_r12.toml (``signoff run signoff/mdet_r12.toml --record``) on the
layout of the release commit, unless a row names another run. Group slacks come
from ``make r12-report``, which extracts both layouts in the same way and
times one corner a session. The stage takes about three minutes.

What was added
--------------

=============================== ===== ====================================================
Part                            Cells Place
=============================== ===== ====================================================
Spare clusters, 19 cells        893   47 clusters over the core
Control clusters, 23 cells      69    register file (101.8, 5.8), pass control
                                      (121.6, 28.9), configuration crossing (111.9, 10.1)
REVISION gates                  16    beside the read data registers, x 94 to 108, y 2 to 9
REVISION ties, used and open    32    beside their gates
Total                           1,010
=============================== ===== ====================================================

Of the 50 clusters, 37 stand on lattice points, 3 at the control units, and
10 were added where a cell still lay beyond reach, most beside the SRAMs
whose lattice points are left out (the first at 30.4 um, east of the a-priori
banks). The worst distance from a standard cell to a complete cluster's
centre is 18.9 um (``hold4556``, at 38.6, 21.5 um), so no cell of 48,930 lies
beyond 20 um. A cluster spans 6.5 um (width plus height) on average, and the
farthest spare lies 7.75 um from its centre (c45, 13.8 by 3.2 um, in the
channel under the lone a-priori bank). No cell of the start moved. Fill was
removed and put back, and the detailed route ended with no violation (140
markers in the first pass, 0 after the sixth).

.. image:: ../doc/eco_1_2.png

The spare check on the final layout (``make check-spares``)::

  spares 2 complete: 50 of 50 clusters complete, farthest spare 7.75 um from its centre in c45 (limit 10.0 um), pass
  spares 3 reach: worst 18.90 um, hold4556 at 38.58 21.46, 0 of 48930 cells over 20.0 um, pass
  spares 4 flop clusters: 3 of 3 units within 20.0 um of the 3 clusters of 6 or more flip-flops, worst 2.12 um, pass
  spares 5 connections: 862 of 862 outputs open, 1998 of 1998 inputs tied in their cluster, 112 of 112 clocks tied, 224 of 224 SI and SE tied, 100 tie nets, 0 faults, pass
  spares 6 dont_touch: 962 of 962 spares and 32 of 32 revision ties marked, pass
  spares 7 keep-out: 0 spares unplaced, in a halo (2.5 x 2.16 um) or on one of 3 blockages, nearest SRAM 2.16 um, pass
  spares 8 pin access: 2960 of 2960 spare signal pins with an access point, 0 held in the database, pass
  spares revision bits 0x0102
  spares 9 revision: 16 of 16 bits driven by one tie, pairs within 0.70 um (limit 2.0 um), farthest load 0.78 um, pass
  spares 10 count: 962 spares, 50 complete clusters, 1.93 % of 49924 placed cells, pass
  spares PASS

The database holds no access points after routing, so the check computes
them with the router's pin access step, each open output on a net of its own
for that step only. The check fails on release 1.1's layout, with no spares
or ties, and with REVISION_BITS=0x0103 on release 1.2's::

  FLOW FAIL: spares: rules 1 list, 2 complete, 3 reach, 4 flop clusters, 5 connections, 6 dont_touch, 7 keep-out, 8 pin access, 9 revision, 10 count broken
  FLOW FAIL: spares: rules 9 revision broken

How it converged
----------------

The first layout moved every reader of each REVISION bit's former data net
to the bit's new AO21. Bits 6, 10 and 14 share one net in the read select
(the ID constant's select), so their gates came out in a chain, and the
``AHB-Lite pins to registers`` group lost 91.5 ps at SS through three AO21s
in series. Equivalence and sign-off passed, since the ties are constants,
but a metal change of bit 6's tie would have set bits 10 and 14 as well. The
spare check then gained the rule that each tie reaches only its own read
register, and failed there::

  spares fault bit 06: passes through revision_b10_ao (AO21x1_ASAP7_75t_R)
  spares fault bit 10: passes through revision_b14_ao (AO21x1_ASAP7_75t_R)
  spares fault bit 14: net eco_split_295 has more than one reader
  spares 9 revision: 13 of 16 bits driven by one tie, ... FAIL

Only the register's data pin now moves to the gate, and the group's loss
fell to 0.2 ps. The first sign-off run also failed frozen at clock_tree:
every added flip-flop counts as a change of the tree, so the spare
flip-flops, whose clock pins are tied, are listed under the frozen table's
except with that reason.

The first release candidate (commit afd7e4e, 1,019 spares in 53 clusters)
kept lattice points over the SRAMs when a cell lay within 18 um. The free
sites nearest to such a point lie on both sides of the SRAM, so cluster c19
stood over the a-priori bank 1 with its cells 25.5 um apart, and its centre,
which the reach rule measures, lay inside the bank. The spare check gained
the rule that every spare lies within 10 um of its cluster's centre, and
failed on that layout::

  spares fault cluster c19 lacks cells within 10.0 um of its centre (one at 14.18 um)
  spares 2 complete: 52 of 53 clusters complete, farthest spare 14.18 um from its centre in c19 (limit 10.0 um), FAIL
  spares 3 reach: worst 21.11 um, _44800_ at 170.45 34.97, 24 of 48930 cells over 20.0 um, FAIL

Lattice points over an SRAM, its halo or a keep-out are now left out, and the
cells around the SRAMs are reached by the clusters that the stage adds at the
worst cell. That gave 50 compact clusters and 962 spares, and the 1.8 ps that
the port groups had lost beside the a-priori banks came back.

Groups before and after
-----------------------

Worst slack of each group of the path report, in ps, from ``make r12-report``
(functional constraints, router's extraction, release 1.1 and 1.2 layouts):

==================================== ======== ======== ======= ======= ======== ========
Group                                Setup SS Setup SS Hold SS Hold SS Hold FF  Hold FF
                                     1.1      1.2      1.1     1.2     1.1      1.2
==================================== ======== ======== ======= ======= ======== ========
Worst of the design                  +10.5    +10.5    +14.0   +14.0   +6.9     +6.9
Read registers to transport          +488.6   +488.4   +52.7   +52.2   +14.3    +14.1
Transport to lanes                   +538.6   +538.1   +51.3   +51.9   +15.3    +15.5
A-priori read to reorder             +118.5   +118.5   +119.9  +119.9  +48.1    +48.1
Reorder to lanes and mappers         +17.9    +17.9    +46.7   +46.7   +19.7    +19.7
A-priori port to SRAM writes         +342.8   +342.2   +91.7   +91.7   +12.7    +12.7
AHB-Lite pins to registers           +474.3   +474.1   +32.1   +32.3   +8.0     +8.0
Registers to AHB-Lite pins           +688.1   +686.9   +117.0  +117.5  +50.9    +50.8
==================================== ======== ======== ======= ======= ======== ========

The other 13 groups (``build/r12/report/groups.txt``) change by 0.3 ps or
less at either corner, setup at FF included. No group loses more than 3 ps;
the largest loss is 1.2 ps, in setup from the register file to the AHB-Lite
pins at SS, whose read data registers got the REVISION gates.

Sign-off and checks
-------------------

======================== ============= =============
Figure                   Release 1.1   Release 1.2
======================== ============= =============
Setup, SS (sign-off)     +16.2 ps      +16.2 ps
Hold, FF / SS (sign-off) +6.5 / 13.0   +6.5 / 13.0 ps
Clock skew (sign-off)    28.1 ps       28.1 ps
Port register skew       8.4 ps        8.4 ps
SRAM clock, SS / FF      9.1 / 16.6 ps 9.1 / 16.6 ps
Power on the workload    74.13 mW      74.13 mW
Spares' leakage          none          0.14 uW
Static drop, worst rail  1.85%         1.85%
Utilization (flow)       49%           50%
Cell area (sign-off)     7,100.8 um2   7,223.2 um2
Placed cells             48,914        49,924
SLVT share               13.7%         13.4%
======================== ============= =============

Power is the sign-off's, at TT on the workload of both conventions. The
spares' line is the sum of their leakage in the sign-off's per-instance power
(power/instances.tsv); they have no activity, and the REVISION cells' share
rounds to zero. The skew of the flow's own check (``make check-clocks``) is
26.5 ps at SS for both releases, with the same 7,753 sinks on the core clock.

The whole sign-off run of the configuration passed every check, frozen,
equiv and goals included (SIGNOFF PASS, 30 passed; antenna, levels and faults
not applicable, record written by that run). The frozen check counts 994
cells added, none removed, resized or moved, and 207 nets rerouted (goals:
950 to 1,100 and at most 400). The stage creates 1,010 cells; the
difference of 16 equals the number of open REVISION ties, which connect to
no net, and the check's output does not say how it counts.

Equivalence: the sign-off's equiv against the patched synthesis passed, and
``make r12-equiv`` proved the patched RTL equal to its synthesis (mode
replace) and that netlist equal to the ECO's (mode settled), both EQUIVALENT.
Release 1.1's final netlist in place of the ECO's fails the second proof at
``hrdata[0]`` and ``hrdata[1]``. Scan shift passes through all 32 chains of
the 1.2 netlist (``make r12-scan``, 26 of 245 and 6 of 246), and the
four-state reset runs of the patched bench on that netlist pass (``make
r12-xcheck``, 3 of 3).

Not done: no metal-only change has been made with the spares. The views
check of release 1.2 is in the record Release 1.2 run.
