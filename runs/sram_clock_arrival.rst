SRAM clock arrival on the routed layout
=======================================

On the layout of whole run 7, ``make check-clocks`` put an SRAM clock pin
50.4 ps (SS) and 68.6 ps (FF) from the registers' mean arrival, while the
detailed-route stage, timing the same wires, read 26.4 ps and 16.9 ps. The
check extracted the layout but never handed the extraction to the timer, so
every figure it had printed was a placement estimate. It now writes the
extraction as SPEF and reads it back for both corners.

Timed on extracted wires, every SRAM of that layout was early at SS, by 2.0
to 26.4 ps. At FF the two gain SRAMs were late (16.3 and 12.6 ps) and
a-priori bank 2 early (16.9 ps). The placement estimate, which the join had
also used at the clock tree, put them up to 52 ps later:

===================== ====== ========= ================ ================
SRAM                  Wire   Buffer    Estimate (ps)    Extracted (ps)
                      (um)             SS / FF          SS / FF
===================== ====== ========= ================ ================
u_buf_apriori0        4.7    BUFx8     -4.5 / -7.5      -6.9 / -8.8
u_buf_apriori1        11.3   BUFx8     -2.8 / -5.9      -6.1 / -8.4
u_buf_apriori2        49.2   BUFx8     -7.2 / +2.9      -26.4 / -16.9
u_buf_gain01          109.5  BUFx16f   +50.4 / +68.6    -2.0 / +16.3
u_buf_gain23          91.2   BUFx16f   +32.1 / +50.6    -5.5 / +12.6
u_buf_noise           50.0   BUFx8     -3.2 / +15.6     -12.8 / -2.1
u_buf_symbol_hi       34.0   BUFx16f   +4.6 / +14.9     -5.2 / +4.1
u_buf_symbol_lo       78.1   BUFx16f   +13.5 / +32.4    -18.7 / -0.1
===================== ====== ========= ================ ================

The arrivals above the SRAM buffers, and the registers' mean, were estimated
about 10 ps late at both corners, which cancels. The error lies in the wire
from each SRAM buffer to its macro. The estimate prices such a net (one
buffer driving one macro pin) as a signal wire, at the platform's 32 ohm/um
and 0.173 fF/um, and ``set_wire_rc -clock`` does not reach it. The router
lays 78% of the 426 um of these wires on M7 and 21% on M6, at 12 to
12.5 ohm/um. For the 109 um wire to ``u_buf_gain01`` that is 90.4 ps of wire
delay on the estimate and 38.1 ps extracted (SS). The join had offset that
extra delay by feeding the long wires from earlier nets and by larger
buffers, which left them early on the real wires, a-priori bank 2 most.
The buffers stand beside the nearest ungated register leaf, which for the
west group lies near the clock pin, 50 to 109 um from the macros.

Fix
---

While the SRAMs are joined and while the clock tree stage reports skew,
every signal wire is priced as M7 (``clock_sram_wire_rc``). The register
leaves then move by under 2 ps, and the platform's values come back before
each repair. Priced so, the offsets on the previous layout came within
3.4 ps of the extracted ones at both corners. The join now takes the feed and
buffer whose worse corner lies nearest the mean, since a long wire's delay
does not shrink at FF as the cells do. ``scripts/clock_skew.tcl`` fails when
an SRAM lies further from the mean than ``MACRO_SKEW_LIMIT`` (30 ps unless
set). It failed on the old layout, at first on the estimate and then, with
the extraction read and a limit of 20 ps, on the routed wires::

  clk    slow     7730     237.6     243.4     265.5     27.8       6.5      50.4
  FAIL: an SRAM of clk lies 50.39841390685646 ps from the mean at slow, over 30.0 ps
  FAIL: an SRAM of clk lies 26.4 ps from the mean at slow, over 20 ps

The rebuilt layout, with ``make check-clocks``::

  clock  corner  sinks  earliest      mean    latest     skew  port_gap macro_gap
  clk    slow     7730     229.1     234.4     254.8     25.7       7.2       8.4
  clk    fast     7730     133.8     140.5     154.5     20.6       7.2      16.9
  clock skew PASS

================================== ================ ================
Figure                             Before           After
================================== ================ ================
SRAMs from mean, SS / FF (ps)      26.4 / 16.9      8.4 / 16.9
clk skew at registers, SS / FF     28.3 / 22.3      25.7 / 20.6
Port registers from mean, SS / FF  10.9 / 7.2       7.2 / 7.2
SRAMs from mean at the tree (ps)   48.7 / 66.9      10.5 / 14.5
Setup slack, func, SS (ps)         +23.9            +22.2
Hold slack, FF / SS (ps)           +6.8 / +19.5     +6.7 / +19.4
Sign-off clock skew (ps)           29.6             27.2
Sign-off port skew (ps)            9.4              11.0
Clock slew at the registers (ps)   33.3             33.7
================================== ================ ================

Both columns of the first three rows are the check on extracted wires, and
the fourth row is the clock tree stage's own estimate, in its pricing. The
sign-off figures before are whole run 7, and those after come from the
sign-off checks ``slack``, ``clocks``, ``electrical`` and ``routing`` alone,
which all passed. The placement was unchanged.

Open points
-----------

``u_buf_gain01`` stays 16.9 ps late at FF against 1.1 ps early at SS. Its
109 um wire carries about 36 ps at both corners, so a buffer at the leaf
cannot centre it at both. A buffer nearer the macro, fed from a trunk net,
was not tried on routed wires. The repairs at the clock tree still see the
SRAM clocks through the platform's pricing, up to 50 ps late, and pad the
SRAM inputs for hold against that (3,748 hold buffers at the tree against
3,512 before, about the same after routing). The global-route stage's skew
report still fails at SS (35.1 ps), as it did before. DRC, LVS, drop and the
rest of the sign-off were not run on this layout.

The whole run of ``make signoff`` on the rebuilt layout (whole run 8) gave
SIGNOFF PASS with 29 checks passed, setup +22.2 ps at SS, hold +6.7 ps at FF
and +19.4 ps at SS, and the project's checks passed, the clock check with
its new limit on the SRAMs among them.
