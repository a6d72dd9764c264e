Static drop at the bump sites
=============================

The drop analysis feeds each rail at the bump sites of the specification
(VDD at x = 25 + 50i, y = 25 + 50j um, VSS at x = 50i, y = 50j um), as points
on the M9 straps under each 16 um pad. With the mesh at a pitch of 21.6 um a
pad could fall between two straps of its own net, so the M8 and M9 pitch was
set to 10.8 um, under 16 um less the strap width. On the die of 213.84 by
135.27 um this gives 12 VDD sites (60 points) and 8 VSS sites (40 points),
listed in ``signoff/mdet.toml``.

The first whole sign-off run failed the drop on VDD:

::

  FAIL  ir           1 of 2 items passed, 375 s
    fail drop/VDD: 2.999 % (at most 2.5), 21 mV at u_buf_apriori2.u_ram (203.3, 66.528)

The worst point is not column 3 in the west, which the design review
expected, but the lone a-priori bank in column 5 at the east edge. The
nearest VDD sites lie at x = 175 um, 28 um west of its centre, and no VDD
site fits east of them. Its 2.5 mW crosses that distance on the M8 straps and
comes down through M7 straps that stood 21.6 um apart, one or two over the
macro.

The same grid was analysed again outside the sign-off command, with its
layer resistances and the instance powers of its run, replacing one setting
at a time:

========================== ============= ============= ===============
Grid change                VDD drop (mV) VSS drop (mV) Worst instance
========================== ============= ============= ===============
none                       22.2          15.3          apriori2 SRAM
M6 straps 0.576 um wide    16.8                        
M7 straps every 10.8 um    14.1          14.3          noise SRAM
========================== ============= ============= ===============

M8 and M9 straps wider than 2 um are refused by the grid generator, and M5
straps over the SRAMs cannot be 0.24 um wide on this layer's width table. The
M7 pitch is now 10.8 um, which takes 10% of the M7 tracks for supply.
The limit is 17.5 mV (2.5% of 0.70 V).
