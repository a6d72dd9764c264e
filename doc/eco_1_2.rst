Release 1.2 ECO
===============

Release 1.2 is one more base-layer change of release 1.1, made so that the
next changes in function need metal and via layers only. It adds clusters of
spare cells in free sites of release 1.1's final layout, and gives bits 15 to
0 of REVISION a tie cell each, so that a metal change can set them. REVISION
reads 0x00000102, and the function is otherwise release 1.1's. The floorplan,
the pins, the power grid, the clock tree and every cell of release 1.1 keep
their places.

The RTL and testbench changes are the patches eco/1.2/rtl.patch (the REVISION
value) and eco/1.2/tb.patch (the value that the register and reset-access runs
expect), applied after release 1.1's patches by ``make r12-src``. The model
holds no registers and is unchanged. ``make r12-synth`` synthesizes the copy
for the equivalence reference, and ``make r12-eco`` runs flow/spare_eco.tcl on
release 1.1's final database (``build/r11/eco``), which the frozen flow and
release 1.1's ECO stage rebuild. No database is committed.

Spare clusters
--------------

The mix of a cluster follows the cells that release 1.1's change used (XOR2,
OR, NOR, AND, AO and OA gates, inverters, buffers and flip-flops) and what a
small control fix needs: a gate for each of the usual functions, a flip-flop
for a missed state bit, and a buffer to reach a distant pin.

=============================== ===== =================================================
Cell                            Count Inputs tied
=============================== ===== =================================================
SDFHx1 scan flip-flop           2     CLK, D, SE and SI low
NAND2x1                         2     high
NOR2x1                          2     low
AOI21x1, OAI21x1                1, 1  low
AO21x1, OA21x2                  1, 1  low
AND2x2, OR2x2                   1, 1  AND high, OR low
XOR2x2, XNOR2x2                 1, 1  low
INVx2                           2     low
BUFx4                           1     low
TIEHIx1, TIELOx1                1, 1  the cluster's own tie nets
=============================== ===== =================================================

A cluster holds 19 cells. The three clusters at the register file, the pass
control and the configuration crossing, where control fixes land, hold four
more flip-flops (23 cells). The flip-flop is the design's own scan type and
the buffer the drive that repair uses on long nets. Every spare is RVT, the
threshold of the design's flip-flops and of 59% of its cells, which leaks less
than LVT or SLVT. A metal change cannot swap thresholds, so a fix on a path
with little margin must find it in the gate's place, not its flavour.

Every input, the clock pin included, is tied to its cluster's TIEHI (NAND and
AND inputs) or TIELO (the rest), and every output is left open. The spare
flip-flops join no clock net, so the clock tree keeps its cells and sinks, and
no scan chain, so the 32 chains keep release 1.1's lengths. Each spare is
named spare_<cluster>_<role> (spare_c07_nand2_1, spare_c07_tiehi), its tie nets
spare_<cluster>_high and spare_<cluster>_low, and it is marked dont_touch and
placed FIXED in the database, so that no repair or legalization uses, moves or
removes it.

Pattern
-------

The clusters stand on a lattice of diamonds of 18 um radius (|dx| + |dy|),
which tiles the core with points 36 um apart in x and 18 um in y, every second
row shifted by 18 um. The remaining 2 um of the 20 um rule allow for the
spread of a cluster around its point. A lattice point with no cell within
18 um is left out, and so is one over an SRAM, its halo or a keep-out, whose
nearest free sites lie on both sides of the SRAM and would split the
cluster. The three control clusters stand at the centroids of their units'
registers and replace the lattice points within 12 um of them. A further
cluster then goes to the cell furthest from every cluster, until each
standard cell of the core lies within 19 um of a complete cluster's centre.
Every spare must lie within 10 um of its cluster's centre, so that a cell in
reach of a cluster is within 30 um of each of its spares.

Each cell of a cluster takes the free run of sites nearest to its point, in
rows that stop short of the SRAM halos, and outside the placement blockages
between the SRAM columns. Fill is removed first, so that its sites count as
free, and put back after routing.

REVISION
--------

In release 1.1 the REVISION read select (the AND of the captured address
0x014, a word read in the wait state and the register file's reset clear,
added by release 1.1's ECO) is ORed into read data bits 0 and 8, and the rest of the read
select gives 0 while it is active. Release 1.2 gives every bit from 0 to 15 a
gate of its own beside the data pin of its read register
``u_regfile.hrdata[NN]``:

- bits 0 and 8: an AND2 of the read select and the bit's tie
  (``revision_bNN_and``) drives the input of release 1.1's OR gate that the
  read select drove,
- the other bits: an AO21 (``revision_bNN_ao``) takes the read select and the
  bit's tie on its AND inputs and the register's former data net on its OR
  input, and drives the register's data pin alone.

Each bit's tie (``revision_bNN_hi`` or ``revision_bNN_lo``, net
``revision_bNN``) stands beside its gate, and a tie of the other value stands
open beside it. To set a bit, a metal change moves the gate's tie input from
one tie to the other, in M1 and the first vias. Only that bit's register is
reached, so no other bit can change with it. Bits 31 to 16 are still
constants of the read select and need base layers to change.

Placement and routing
---------------------

No start cell moves: the new cells are placed directly into free sites, set
FIXED, and checked for legality. The new nets and the start nets whose pins
changed (the read select, and the 12 former data nets of the 14 AO21 bits,
since bits 6, 10 and 14 share one) lose
their wires and are routed again with incremental global and detailed
routing. Wires of untouched nets that cross a new cell's pins are rerouted by
the detailed router where it repairs a violation.

Goals
-----

The goals of the configuration of release 1.2 follow from the plan above:
cells_added from 950 to 1,100 (962 spares in 50 clusters and 48 REVISION
cells, 1,010 in all), cells_moved 0, cells_removed 0, and nets_rerouted at
most 400, which allows for the detailed router's repairs around the new cells
beyond the 132 new and 13 touched nets.
