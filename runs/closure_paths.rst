Critical paths and congestion on the routed layout
==================================================

The requirements expect the critical paths to be wire across the width,
through the exchange and reorder networks, and the first congestion where the
gain words and the soft-symbol broadcast fan out to the lanes. Both were
measured on the layout of whole run 9 (a clean clone of commit 278a6e1) with
``make report-groups``. The timing comes from the final database, extracted
by the router with the platform's rules and read back as SPEF, at SS with the
functional constraints and the built tree's mean arrival for the port
budgets. The congestion comes from the global route that the groute stage
keeps in its database. Nothing was changed on the layout.

Timing by group
---------------

Each row is the worst setup path from the first set of registers (or pins) to
the data pins of the second. Scan and clock pins are left out, so that no
stitch between units counts as a path. Cells are the cells between the two
registers, of which the buffers and inverters are counted again on their own.
Wire is the share of the data path delay (launch clock pin to endpoint) that
lies in the nets, and span is the Manhattan distance from launch pin to
capture pin.

================================ ========== ======= ======= ====== =========
Group                            Slack (ps) Cells   Buffers Wire   Span (um)
================================ ========== ======= ======= ====== =========
Worst of the design              +10.5      26      4       0.4%   5.9
West SRAMs to read registers     +430.5     1       0       24.5%  86.7
Read registers to transport      +488.6     3       3       9.4%   111.2
Transport to lanes               +538.6     3       2       4.3%   79.7
A-priori SRAMs to read registers +474.0     1       0       6.1%   29.2
A-priori read to reorder         +501.6     3       1       2.5%   34.1
Reorder to lanes and mappers     +23.5      19      1       1.1%   33.8
Mappers to exchange              +27.3      24      3       0.8%   56.0
Exchange to cancellation         +19.1      20      3       0.4%   14.1
Demapper to output register      +47.2      23      3       0.5%   26.6
Output register to reorder       +528.6     2       1       3.1%   28.5
Reorder to LLR port              +385.0     4       1       1.2%   36.8
LLR port to pins                 +281.5     2       2       1.5%   20.0
Input pins to input port         +132.0     7       3       5.2%   119.8
Input port to SRAM writes        +321.0     3       3       4.5%   89.7
A-priori pins to a-priori port   +95.4      6       2       4.6%   107.2
A-priori port to SRAM writes     +347.1     3       2       11.2%  128.0
AHB-Lite pins to registers       +486.2     10      4       0.4%   6.9
Registers to AHB-Lite pins       +688.1     2       2       1.3%   7.1
Crossing, core to fabric         +682.8     1       0       6.6%   29.3
Crossing, fabric to core         +473.6     8       8       0.3%   5.2
================================ ========== ======= ======= ====== =========

The risk did not arise as stated. Every hop that crosses the width has a
register stage of its own (read register, transport register, output
register), so the long hops carry one to three cells and keep 385 to 540 ps.
The wire share reaches 24.5% on an SRAM read, where the path is one macro
output and one wire, and stays under 12% on the other long hops, partly
because the repeaters count as cell delay. The paths that limit the clock
are logic inside the centre, 19 to 26 cells, with about 1% or less in the
wires. The tightest named group is the soft-symbol broadcast into the
cancellation products::

  u_detector.u_exchange.mean_q[14]$_DFF_P_/QN ->
  u_detector.g_lane[1].u_lane.u_cancellation.part_q_held[2][13]$_DFF_P_/D
  19.1 ps slack at SS, 20 cells, 0.4% of the delay in wires

The router's extraction reads less slack than the sign-off command does.
Its worst path (the cancellation's fraction, +10.5 ps) is not the sign-off's,
which is the demapper's metric step at +16.2 ps.

Congestion
----------

The global route has no overflow. Usage is the share of a gcell's tracks
that the router counts as taken, wires and blockages (macros, straps, pins)
together, for gcells of 0.57 um. A gcell that its layer blocks outright
(M2 to M4 over the macros) is left out. A region is the set of gcells that the
guides of its nets cover: 2,727 nets from the west SRAMs and their read
registers through the transport register to the lanes, and 4,206 nets from
the exchange registers to the next registers of both lanes.

====================== ===== ====== ====== ====== ====== ====== ======
Region                 Usage M2     M3     M4     M5     M6     M7
====================== ===== ====== ====== ====== ====== ====== ======
Gain and symbol words  mean  49.8%  33.9%  33.3%  30.7%  35.0%  29.0%
                       peak  93.3%  87.5%  91.7%  83.3%  88.9%  66.7%
Soft-symbol broadcast  mean  47.4%  29.2%  28.4%  21.8%  30.3%  21.9%
                       peak  93.3%  86.7%  83.3%  58.3%  77.8%  66.7%
Whole die              mean  29.1%  19.8%  17.7%  22.1%  28.5%  18.2%
                       peak  93.3%  87.5%  91.7%  91.7%  88.9%  88.9%
====================== ===== ====== ====== ====== ====== ====== ======

On M2 the pin access of the cell rows counts as well. Above M2, only the
gain and symbol words reach 90%: M4 at 91.7% at (46.5, 19.1) um, in the band
below the west group, on 24 gcells. M6 reaches 88.9% at (20.2, 112.6) um in
the band above it, where the router's first route also found its tightest
area::

  [INFO GRT-9011] Tightest area (18.2, 111.7) (20.5, 114.0) um: 105% of what
  detailed routing can fill; 0.0% of the die is above 100%.

The soft-symbol broadcast peaks lower (M3 87%, M4 83%), because the
exchange sits among the lanes and its nets stay short. The
floorplan holds the fan-out by centring the SRAM groups vertically, which
leaves bands of about 23 um above and below them, by the 5 um channels
between the columns, by leaving M6 over the macros to the stream wires, and
by the starting utilization of 46%, which keeps the mean usage of both
regions at or under 35% on M3 to M7.

.. figure:: ../doc/congestion.png

   Usage of M2 to M7 together after global routing, whole run 9
   (``make report-groups``), smoothed over about 2 um for display. The table
   holds the peaks of single gcells.

Next steps
----------

The least margin lies in logic, not in wire. For the exchange to the
cancellation (+19.1 ps), the cancellation's fraction (+10.5 ps) and the
demapper's metric step (+16.2 ps at sign-off), placement can recover at most
the 3 to 4 ps of wire. The repair keeps the logic's form
and pins (``-skip_pin_swap``), and only 14.1% of the cells are SLVT against
the limit of 35%, so a repair that may swap pins and move those two cones to
SLVT is the first thing to try. Moving part of the cancellation products into
the exchange stage would need an RTL change after freeze. Should the band
above the west group tighten, the west group can move down by one macro grid
step of 2.16 um to widen the band.

Checks
------

``report-groups`` fails when a group finds no objects or no timed path, and
when the database holds no global route. Both were seen on bad inputs, the
first with an SDC that defines only ``clk`` and the second on the clock-tree
stage's database::

  FLOW FAIL: group LLR port to pins: no timed path
  FLOW FAIL: the database holds no global route

Hold, the FF corner and the ``shift`` mode were not reported by group. The
figures of run 8's layout, from which the record was first made, differed by
a few ps (worst +17.7 ps, exchange to cancellation +21.7 ps), since run 9
changed the hold padding.
