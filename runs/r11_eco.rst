Release 1.1 ECO
===============

The sign convention of release 1.1 was added by ``make r11-eco``
(flow/sign_eco.tcl with flow/eco_edit.tcl) to release 1.0's final database,
which the frozen flow rebuilds byte for byte (final netlist 0c5573c2..., DEF
a5ec406a..., as in the release notes). Figures are from the ECO stage's own
report on extracted wires and from the sign-off run of the ECO configuration
(``signoff run signoff/mdet_eco.toml``) in the release 1.1 run of commit
328c3da, whose layout has the same checksums as the working tree's.
Group slacks before and after come from ``make r11-report``, which extracts
both layouts in the same way and times one corner a session.

What was added
--------------

=============================== ===== ====================================================
Part                            Cells Place (um, die origin)
=============================== ===== ====================================================
Sign flip-flops                 25    beside their siblings, x 104 to 196, y 8 to 122
Their copied logic              53    x 56 to 198, y 2 to 124
Extrinsic negation and buffers  225   north-east corner at the LLR port, x 170 to 210,
                                      y 112 to 124
A-priori negation and buffers   829   west of the a-priori banks, x 148 to 166, y 42 to 74
Register file                   19    south, beside the register file, x 96 to 106
Total                           1,151
=============================== ===== ====================================================

The sign-off's frozen check counts 1,151 cells added, none removed, resized or
moved, and 1,637 nets routed again (the goals of the ECO configuration allow
1,400 and 1,800). Legalization moved 483 of the new cells more than 12 rows
from their first place, the farthest by 10.1 um, because the region west of
the a-priori banks is full. The detailed route ended with no violation. The
threshold mix is 13.7% SLVT of 48,914 cells (release 1.0 14.1% of 47,763).

.. image:: ../doc/eco_1_1.png

How it converged
----------------

The first run placed new cells at the centre of the cells they connect to,
counting new cells still at the origin, so most of the negation landed far
from the ports, and the stage read its timing on placement estimates because
the extraction was not read back. It reported -1,338 ps. With new cells
counted only once placed, and the SPEF read back, the worst path was -250 ps:
the a-priori negation then sat on the row register's path into the banks,
behind two hold buffers of release 1.0, and its serial OR chain of six gates
took 330 ps at SS. The worst end was the branch of that net into the
write-through input of the read register's select, not the bank::

  u_apriori_port.write_data[152]/QN -> hold7923 -> hold7924 -> _44861_ -> hold8651
  -> 6 x OR2 -> NOR2 -> OA21 -> XOR2 -> _75933_ (AO32) -> u_buf_apriori2.read_data[30]/D
  -250.2 ps at SS

The negation moved to the read registers' outputs, where the reorder kept
+215 ps, and took a two-level prefix with the -128 case in the same level
(four gates in all). The worst path was then -23.7 ps, in the centre: the scan
link of ``tag[13][5]`` had been stitched 92 um away to the output of
``u_cancellation.second_spread_held[6]``, which kept only +73 ps in release
1.0, and the long wire slowed it (15.4 fF, 197 ps slew). Scan links now start
only from a register whose output keeps at least 200 ps, and the worst path
returned to release 1.0's +10.5 ps (the cancellation's fraction).

Touched groups
--------------

Worst slack of each group at SS (setup) and FF (hold), in ps, from
``make r11-report`` (functional constraints, router's extraction):

=================================== ============ ============ ========== ==========
Group (data pins of)                Setup SS 1.0 Setup SS 1.1 Hold FF 1.0 Hold FF 1.1
=================================== ============ ============ ========== ==========
Worst of the design                 +10.5        +10.5        +9.3       +8.0
LLR port output register            +265.7       +52.5        +36.6      +52.0
Reorder (a-priori read)             +215.1       +118.5       +28.8      +48.1
Register file                       +486.2       +474.3       +9.3       +8.0
Configuration crossing              +473.6       +473.9       +17.5      +16.0
Pass control side-band              +112.8       +112.7       +39.4      +39.7
Detector side-band                  +404.2       +374.7       +24.8      +20.6
Reorder and skid side-band          +269.3       +256.9       +33.2      +33.6
=================================== ============ ============ ========== ==========

The LLR port's output register lost 213 ps, and keeps +52.5 ps: the path is
the skid buffer's count, through the select's two buffer levels, the prefix
and the XOR. The worst hold of the design at FF went from +9.3 to +8.0 ps in
the register file, whose AHB-Lite port registers got new neighbours.

Sign-off and checks
-------------------

======================== ============= =============
Figure                   Release 1.0   Release 1.1
======================== ============= =============
Setup, SS (sign-off)     +16.2 ps      +16.2 ps
Hold, FF (sign-off)      +6.5 ps       +6.5 ps
Clock skew (sign-off)    28.2 ps       28.1 ps
Port register skew       8.7 ps        8.4 ps
SRAM clock, SS / FF      8.5 / 16.9 ps 9.1 / 16.6 ps
Power (see below)        73.46 mW      74.13 mW
Static drop, worst rail  1.85%         1.85%
Cell area                6,959.9 um2   7,100.8 um2
Placed cells             47,763        48,914
======================== ============= =============

The sign-off run of the ECO configuration passed every check, frozen and
equiv included (SIGNOFF PASS, 31 passed).
The ECO's netlist is proved equal to the patched RTL in two proofs
(``make r11-equiv``): the RTL against its synthesis from reset, then that
netlist against the ECO's, register by register with the scan enable low. A
single proof of the RTL against the ECO netlist ran out of its 3,000 s budget
without an answer, because the synthesis hints describe another netlist.
Release 1.0's final netlist in place of the ECO's fails the second proof at
``hrdata[0]``. The scan shift simulation passes through all 32 chains of the
ECO netlist (26 of 245, 6 of 246) and fails in 23 chains when given release
1.0's chain lengths.

The power of release 1.1 comes from a workload that runs both conventions
(record Release 1.1 run).

Not done: no repair ran on the ECO layout, since no touched path missed. The
views check of release 1.1 keeps release 1.0's one miss (a-priori input setup
at SS, 94.6 against 101.7 ps).
