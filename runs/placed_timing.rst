Placed timing
=============

The placement stage (``make place``) times the placed design at SS with the
scan flip-flops swapped in, the clock gates of the RTL, 5% OCV derates, 27 ps
of setup uncertainty and ideal clocks. The target at this step was a WNS no
worse than -44 ps, 5% of the period.

Before its one repair step the worst paths all lay inside the lanes, in
stages whose logic is long rather than in wires across the block:

::

  unrepaired timing
  worst slack max -58.7
  tns max -1471.3
  [INFO RSZ-0094] Found 114 endpoints with setup violations.

The worst ran from the mapper's second-moment register of lane 1 to the
lane's variance register (-58.7 ps), and from the lane's swapped soft mean
into the cancellation's first partial sums (-53.7 ps).

After ``repair_timing -setup`` (sizes and buffers only, no change of the
logic's form) the placed design meets the clock:

::

  placed timing
  worst slack max 17.3
  tns max 0.0
  worst slack min -2.2
  Design area 12891 um^2 47% utilization.

The worst paths after repair run into the cancellation's partial sums from
the layer exchange (+17.3 ps) and through the demapper's metric steps
(+17.9 ps and +18.8 ps). Hold is left to the clock tree stage.

============================== ============ ============
Figure                         Before       After repair
============================== ============ ============
WNS, SS (ps)                   -58.7        +17.3
TNS, SS (ps)                   -1,471       0
Failing endpoints              114          0
Design area (um2)                           12,891
============================== ============ ============

These figures come from the layout of commit 624e911, with the stacked SRAMs
one grid step apart. The first placement, before that change and before the
reset bypass was rebuilt from kit cells, read -100.9 ps before repair and
+14.4 ps after it.
