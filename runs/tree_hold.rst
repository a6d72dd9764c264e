Hold padding at the clock tree
==============================

The clock tree stage joins each SRAM clock pin to the register tree with a
buffer of its own, and prices the long wire from that buffer to the macro as
the router lays it (M7 and M6, about 12 ohm/um). The repairs of the same
stage, and the shift-mode hold repair after it, still estimated those eight
nets as signal wires at the platform's 32 ohm/um. On the layout of whole
run 8 that put the clock of ``u_buf_gain01`` at 312.4 ps (SS), 77 ps after
the registers' mean, where the routed layout has it within 9 ps. Hold repair
then padded every SRAM input against a capture clock that would never be so
late::

  [INFO RSZ-0046] Found 1122 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -80.108 | -19802.979 | u_buf_gain01.u_ram/wd_in[122]
  [INFO RSZ-0032] Inserted 3620 hold buffers.

Fix
---

``flow/sram_wires.tcl`` estimates the whole design once with signal wires
priced as M7, keeps the eight ``clknet_sram_*`` nets of that estimate as SPEF,
estimates again with the platform's values and reads the kept nets back over
it, one file a corner. The tree stage times its repairs and its reports that
way, and the shift-mode hold session does the same. The repairs leave the
SRAM clock nets alone, so the annotation holds through them. The worst hold
slack that the tree stage's repair starts from fell from -80.1 ps to -27.8 ps,
at the same SRAM pin group.

Fewer hold cells at the tree left more to the shift-mode session (1,161 cells
against 483), mostly on scan inputs of lane registers and data inputs of the
input and a-priori ports. The placement and the tree were the same in both
runs, so those endpoints had met hold in shift only through padding meant for
the SRAM inputs. The routed stage, which had added 1,034 hold cells on
run 8, added none, because the layout reached it with hold met at FF
(+6.9 ps against -0.8 ps).

======================================== ============== ==============
Figure                                   Run 8          Run 9
======================================== ============== ==============
Hold cells, tree stage                   3,748          2,418
Hold cells, shift-mode session           483            1,161
Hold cells, global route                 1,011          1,033
Hold cells, detailed route               1,034          0
Hold cells in the final layout           6,278          4,614
Area of the hold cells (um2)             509.0          362.5
Placed cells (sign-off)                  49,389         47,763
Cell area (um2, sign-off)                7,099.0        6,959.9
Power (mW, sign-off)                     73.61          73.46
Setup slack into the SRAMs, SS (ps)      +237.3         +321.0
Hold slack into the SRAMs, FF (ps)       +20.7          +11.0
Setup slack, func, SS (ps, sign-off)     +22.2          +16.2
Hold slack, FF (ps, sign-off)            +6.7           +6.5
Hold slack, SS (ps, sign-off)            +19.4          +20.6
======================================== ============== ==============

Run 8 is the whole sign-off run on commit 26b196d; run 9 is ``make
signoff`` on a clean clone of commit 278a6e1, which holds this fix, from an
empty build folder. The hold cells are counted by name in each final layout,
and the two SRAM rows come from the router on each layout's extraction
(worst path to any SRAM input pin). The stage counts are the sums of the
repairs' ``Inserted ... hold buffers`` lines.

Setup fell by 6 ps. The worst paths stayed inside the lanes (the demapper's
metric and the cancellation's fraction), not at the SRAMs. With the same
starting slack (-19.6 ps over 76 endpoints), the tree stage's setup repair
took another course, a few cells at a time instead of a sizing pass over
6,028 cells, and stopped at -0.1 ps, where it judged further steps to cost
more than they gained. Global and detailed routing then reached +10.5 ps on
the router's extraction and the sign-off +16.2 ps.

Skew report at global route
---------------------------

The global-route stage reported clock skew on its own estimate and failed
(35.1 ps at SS on run 8, 37.2 ps on run 9) while the flow went on. That
estimate times each tree net on the layers of its global route, at the
platform's values, and put every register of run 8 between 7.4 and 18.3 ps
later than the extraction of the routed layout did, the leaves behind some
clock gates 16 ps and those behind others 7 ps. Skew there read 34.8 ps where
the routed wires gave 25.7 ps. The tree stage's own estimate gave the
routed skew within 1 ps at SS (26.3 against 26.7 ps on run 9) and the mean
arrival 5 ps late (236.0 against 230.8 ps), since no repair after it changes
the tree.

The skew is therefore judged where the tree is built and where the wires are
real. The global-route stage no longer reports it. The tree stage, the
detailed route and the ECO stage report it and stop the flow when it fails,
and ``make check-clocks`` judges the final layout.

Not run: the shift-mode session's extra cells were not traced one by one to
the tree-stage cells that had covered them before.
