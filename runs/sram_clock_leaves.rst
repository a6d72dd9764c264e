SRAM clock pins on the register tree
====================================

The first clock tree took the eight SRAM clock pins off ``clk``, built the
tree and then joined each SRAM to the nearest leaf net that clocks
registers. Each SRAM then hung 11 to 63 um from its leaf buffer, and the
setup repair after the tree moved the tree further, since it may change the
tree for a miss under 4% of the period.

Measured at the slow corner on placement estimates (``scripts/clock_skew.tcl``):

::

  late pins: 17
  344.88 u_buf_apriori2.u_ram/clk clknet_leaf_36_clk
  343.892 u_buf_apriori0.u_ram/clk clknet_leaf_36_clk
  297.51300000000003 {u_buf_gain23.read_pending$_DFF_P_/CLK} clknet_leaf_24_clk

The SRAM load also slowed the registers on the same leaves, such as the read
flags of the buffers.

Each SRAM now gets a leaf buffer of its own, of the same cell as the nearest
register leaf's buffer, placed beside its clock pin and driven from that
leaf's parent net. The setup repair after the tree runs without its last
steps (``-skip_last_gasp``), which leaves the tree as built.

============================== ========== =========
Figure (slow corner)           Before     After
============================== ========== =========
clk skew at registers (ps)     112.5      35.7
Port registers from mean (ps)  27.0       22.9
SRAMs from mean (ps)           107.5      43.6
Setup slack after repair (ps)  +17.8      +17.7
============================== ========== =========

The skew of 35.7 ps was still above the 30 ps that the specification sets
for the tree. The late registers sat on leaves near the SRAM groups and the
east ports, which the builder reached through a chained leaf buffer. The
builder reported 13.4 ps on its own model and the timer 52 ps over all edges
with derates. A balancing pass of the router after the SRAMs were joined was
undone by the router itself (63 ps by its own measure, no gain).

Sink clusters of at most 40 um (``clock_cluster_diameter``) keep those
leaves on the same depth as the rest. Three cluster limits were built once
each, at the clock tree stage:

=================== =============== ================ ================
Cluster limit       Skew, SS (ps)   Port registers   SRAMs from mean
=================== =============== ================ ================
none                35.7            22.9             43.6
30 um               27.4            19.7             64.4
40 um               22.7            17.4             32.0
50 um               31.3            6.7              59.2
=================== =============== ================ ================

With the clusters of 40 um the registers met the bound, but the SRAMs were
still 32 to 41 ps late, because each SRAM buffer stood at the macro and hung
a stub of up to 60 um on the parent net of its leaf. A trial floorplan with a
gap of 2.16 um between the stacked SRAMs (see Router markers at the stacked
SRAMs) showed how fragile that was: the same tree then had 44.6 ps of skew
at the registers and the SRAMs 82 ps late.

Each SRAM buffer now stands beside the nearest register leaf's buffer and
drives the long wire to the macro itself. The stage tries the leaf's parent
and the two nets above it as its feed, and four buffer sizes, and keeps the
pair that brings the SRAM nearest the registers' mean arrival at the slow
corner. For example::

  clock tree: registers of clk at 238.7 ps on average at the slow corner
  clock tree: u_buf_apriori2.u_ram on its own BUFx12f_ASAP7_75t_L beside clkbuf_leaf_64_clk, 55.8 um away, fed from clknet_5_14_0_clk, 256.9 ps
  clock tree: u_buf_gain01.u_ram on its own BUFx16f_ASAP7_75t_L beside clkbuf_leaf_58_clk, 27.2 um away, fed from clknet_5_1_0_clk, 237.9 ps

================================ ============= ============= ==============
Slow corner, at the clock tree   Skew (ps)     Port regs     SRAMs
                                               from mean     from mean
================================ ============= ============= ==============
Buffer at the SRAM               22.7          17.4          32.0
Buffer at the leaf, fed by trial 26.2          20.1          18.1
The same, with the SRAM gap      27.4          7.1           50.2
================================ ============= ============= ==============

On the routed layout, with extracted wires (``make check-clocks``, fifth
whole run):

::

  clock  corner  sinks  earliest      mean    latest     skew  port_gap macro_gap
  clk    slow     7730     235.2     238.7     261.3     26.2      21.0      19.2
  clk    fast     7730     134.1     143.5     154.7     20.7       9.8      23.3
  hclk   slow       95     132.9     135.2     136.3      3.4       2.3       0.0
  hclk   fast       95      79.4      80.2      81.3      1.9       0.8       0.0
  clock skew PASS

The sign-off command reads 30.9 ps of clock skew on the same layout (27.6 ps
with the buffers at the SRAMs), over all modes and corners with its own
extraction, and passes its clock check, which binds the port registers
(22.7 ps from the mean). The latest registers are the read flags of the
a-priori buffers and the control of the LLR port and the output reorder,
near the east SRAM group.
