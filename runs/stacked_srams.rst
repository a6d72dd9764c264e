Router markers at the stacked SRAMs
===================================

Every detailed route so far ends with two markers, which the sign-off
routing check reports as well:

::

  FAIL  routing      5 of 6 items passed, 317 s
    fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: _08082_ and inst:u_buf_symbol_hi.u_ram at 62.284 65.784 um,
      _08210_ and inst:u_buf_apriori1.u_ram at 173.190 65.784 um

Both nets are ``rd_out[0]`` of an SRAM that stands directly on another one:
the symbol macro (bits 63 to 0) on the symbol macro of bits 95 to 64, and
a-priori bank 0 on bank 1. The pin ``rd_out[0]`` is the lowest pin of the
macro, an M4 shape from 0.048 to 0.072 um above its lower edge. The macro
below obstructs M4 up to that edge, so any wire on the pin lies 0.048 um
from a wide obstruction, which the M4 spacing rules forbid. The router keeps
the markers through every round, and keeping vias inside the pins on M4
changed nothing.

The cause is in the floorplan and has no cure in routing. The upper macro of
each stacked pair needs a gap above the lower one. A trial copy of the
floorplan with one step of the macro grid (2.16 um) between the macros of
each pair routed with no marker (setup +16.3 ps, hold +4.8 ps at the fast
corner, on the flow's extraction); the stack of 86.16 um still fits the core
height of 130.95 um. Until the floorplan changes, the two markers stay listed in
``signoff/pending``. DRC and LVS of the GDS pass (62 of 308 windows
checked), and no other rule of the router is broken.

The floorplan now leaves one step of the macro grid (2.16 um) between the
macros of each stacked pair, and the east group is centred with the gap. The
next route ended with no marker, setup +19.2 ps and hold +7.0 ps at the fast
corner on the flow's extraction, and the sign-off routing check passed
(whole run 6). The row left ``signoff/pending``.
