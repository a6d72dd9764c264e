Silver-MDET release 1.0
=======================

Release 1.0 delivers ``mdet``, the soft-output iterative MIMO demapper, as one
ASAP7 hard macro at 1.125 GHz: two lanes, eight SRAMs, 213.84 um by
135.27 um. The layout, the views and every figure below were made by one run
of ``make release`` on a clean clone of commit d0813df, with an empty build
folder, in 19 minutes (runs record Release run). Later commits change
documents only.

Delivered
---------

========================== ============================== ===============================================
View                       File                           Where
========================== ============================== ===============================================
LEF abstract               ``mdet.lef``                   committed under ``views/``, rebuilt by
                                                          ``make views``
Liberty at SS and FF       ``mdet_slow.lib``,             committed under ``views/``
                           ``mdet_fast.lib``
Block constraints          ``mdet_func.sdc``,             committed under ``views/``
                           ``mdet_shift.sdc``
Parent budgets at SS, FF   ``mdet_budget_slow.sdc``,      committed under ``views/``
                           ``mdet_budget_fast.sdc``
GDS                        ``mdet.gds``                   built by ``make views``
Final netlist              ``mdet.v``                     built by ``make views``
SPEF, both corners         ``mdet_slow.spef``,            built by ``make views``, one file
                           ``mdet_fast.spef``
========================== ============================== ===============================================

The built views lie in ``build/views`` after ``make views``, with their
checksums in ``SHA256SUMS``. Those of release 1.0 are::

  b41767127cf1c79da01c4ba87534a8ac0b8a03a78abddbca7c4e8c8b73fec21a  mdet.gds
  45b381215a2e5bbf841038cae15b75209d9ab36e33021d52318c9e731f01d90a  mdet.v
  f3c59d124ec0ea7d277a9bfc712ccc42f3374a404daa02310fa7395ed1b4bf07  mdet_slow.spef
  f3c59d124ec0ea7d277a9bfc712ccc42f3374a404daa02310fa7395ed1b4bf07  mdet_fast.spef

The LEF of release 1.0 was later rewritten as a cover abstract (release 1.1
section), and the GDS, netlist and SPEF kept these checksums. Two builds from
an empty folder gave the same netlist, DEF and GDS byte for
byte (runs record Repeatability of the build). The
integration notes describe each view, the parent budgets, placing the four
instances and what was not checked.

Targets and measured figures
----------------------------

The table gives the figures of the release run before the power-up change;
those of the record run with the change are in the section Silver-MDET
power-up change.

=============================================== ============================ ====================================
Target                                          Limit                        Release run
=============================================== ============================ ====================================
Core clock, setup at SS, 5% OCV, 27 ps          0.8888 ns, slack at least 0  +16.2 ps
uncertainty
Hold at SS and FF, both modes                   slack at least 0             +6.5 ps (FF), +20.6 ps (SS)
Fabric clock                                    2.0 ns                       met
Scan shift, 32 chains                           100 MHz                      met, 32 chains passed on the
                                                                             final netlist
Port budgets                                    356, 356, 444 ps, AHB-Lite   met
                                                1.1 ns
Port registers from the mean arrival            at most 30 ps                8.7 ps
SRAM clock pins from the mean arrival           at most 30 ps                8.5 ps (SS), 16.9 ps (FF)
Throughput, ``re_per_kcycle``                   at least 495                 500, RTL and final netlist
Latency, ``latency_cycles``                     at most 24                   20 for every RE, RTL and final
                                                                             netlist
Batch of 256 REs at 3 passes, ``batch_cycles``  1,831                        1,798
Static drop per rail                            at most 2.5%                 1.85%
SLVT share                                      at most 35%                  14.1% of 47,763 placed cells
Die area                                        28,400 to 29,000 um2         28,926 um2
Global routing overflow                         none                         none
DRC and LVS                                     no class beyond a stock      pass
                                                block's
Coverage, lines and branches                    90%                          100% and 100%
Mutants, all and control                        26 of 30, 14 of 20           28 of 30, 20 of 20
Views in a parent against flat timing           within 5 ps                  31 of 32 groups within 2.5 ps, one
                                                                             at 8.2 ps (open)
=============================================== ============================ ====================================

Power on the workload is 73.46 mW at TT, of which 45.6 mW are the SRAMs as
modelled. Timing on paths through the SRAMs, their power and the drop rest on
typical-only views and are estimates.

Known limits
------------

- The kit's SRAMs have typical timing views and no layout. Every timing
  figure on a path through an SRAM, the SRAMs' share of the power and the
  static drop are estimates, and the GDS holds the SRAMs as empty cells that
  the chip's merge must fill.
- ``make check-views`` misses its bound at one group: the worst setup of the
  a-priori inputs at SS reads 94.8 ps in a parent of the views against
  102.9 ps in the flat sign-off (8.2 ps, bound 5 ps). The router, which writes
  the Liberty files, times one AO332x1 cell on that path 5.6 ps slower than
  the sign-off's timer, so the model is pessimistic there. The other 31
  comparisons agree within 2.5 ps. The miss stands in ``signoff/pending``.
- Mutant survivors: the default draw leaves 2 of 30, both in the demapper's
  minimum search, where every candidate metric is a multiple of four and the
  mutated bits are always zero. Draws of seeds 2, 3 and 4 leave 8 more, each
  of which changes no output that the interface allows (runs record Mutant
  survivors and back-pressure timing).
- The locked limits plan 96,000 cells, twice the requirements' figure of
  about 48,000. The design has 40,417 synthesized and 47,763 placed cells.
- Not run: the views in the SoC's own floorplan with its clock tree and bump
  map, a cut commit while the core is itself in reset, hold and the ``shift``
  mode by group in the path report, other thread counts for repeatability.
  Flat timing across a hierarchy does not apply, since the macro is one flat
  level.

Silver-MDET release 1.1
=======================

Release 1.1 adds a selectable sign convention for the LLRs at both decoder
ports, and the REVISION register, as a functional ECO on the routed database
of release 1.0. The floorplan, the pins, the power grid and every cell of
release 1.0 keep their places. The layout, the views and the figures below
were made by one run of ``make release-1.1`` on a clean clone of commit
328c3da, with an empty build folder, in 26.5 minutes (runs record Release
1.1 run). A clean clone of commit b70a72f rebuilt release 1.0 with
``make release`` and the checksums above.

What changed
------------

- CONFIG bit 12 (SIGN) selects ln(P(b = 1) / P(b = 0)) at both decoder ports:
  every extrinsic LLR is negated, and every a-priori LLR is negated before use,
  -128 counting as -127. SIGN = 0 behaves as release 1.0. A batch keeps the
  SIGN that it copied at its first beat. Latency, throughput and the timing of
  every port are unchanged (interface document, section LLR sign convention).
- REVISION at 0x014 reads 0x00000101. Release 1.0 answers that address with
  ERROR.
- The LEF of both releases is a cover abstract: M1 to M7 obstructed but for
  the pins' access, no implant or device layer, and on M8 and M9 only the
  block's straps and supply pins (5,190 lines against 58,089). Release 1.0's
  GDS, netlist and SPEF are unchanged.

The change is described in the document Release 1.1 ECO, and its run in the
runs record Release 1.1 ECO. It added 1,151 cells and rerouted 1,637 nets, and
moved and removed no cell of release 1.0.

Delivered
---------

The views of release 1.1 are committed under ``views/1.1/`` (LEF, Liberty at SS
and FF, SDC of both modes, parent budgets) and built by ``make r11-views`` in
``build/r11/views``, with GDS, final netlist and SPEF. Their checksums::

  cbc648eeaa48bc2886c86fa9b5f2ca8e57832b1270106e59f5b2a8815551f23c  mdet.gds
  8606e683b4c3ac03e4ca67a75e292895021fee1f9faced4d0da5d298ddb729a3  mdet.v
  cdf73dc0dca09299090c315c7cb1f29407b11aaf6d2d8279500e3249a12a043b  mdet_slow.spef
  cdf73dc0dca09299090c315c7cb1f29407b11aaf6d2d8279500e3249a12a043b  mdet_fast.spef

Targets and measured figures
----------------------------

The table gives the figures of the release run before the power-up change;
those of the record run with the change are in the section Silver-MDET
power-up change.

=============================================== ============================ ====================================
Target                                          Limit                        Release 1.1 run
=============================================== ============================ ====================================
Core clock, setup at SS, 5% OCV, 27 ps          0.8888 ns, slack at least 0  +16.2 ps
uncertainty
Hold at SS and FF, both modes                   slack at least 0             +6.5 ps (FF), +13.0 ps (SS)
Scan shift, 32 chains                           100 MHz, balanced            met, 26 chains of 245 and 6 of 246
                                                                             passed on the final netlist
Port registers from the mean arrival            at most 30 ps                8.4 ps
SRAM clock pins from the mean arrival           at most 30 ps                9.1 ps (SS), 16.6 ps (FF)
Throughput, ``re_per_kcycle``, both conventions at least 495                 500 and 500
Latency, ``latency_cycles``, both conventions   at most 24                   20 and 20
``batch_cycles``, both conventions              1,831                        1,798 and 1,798
Static drop per rail                            at most 2.5%                 1.85%
SLVT share                                      at most 35%                  13.7% of 48,914 placed cells
Die area                                        28,400 to 29,000 um2         28,926 um2
Cells moved or removed (ECO)                    0                            0
Cells added, nets rerouted (ECO)                at most 1,400 and 1,800      1,151 and 1,637
DRC and LVS                                     no class beyond a stock      pass
                                                block's
Coverage, lines and branches                    90%                          100% and 100%
Mutants, all and control                        26 of 30, 14 of 20           30 of 30, 20 of 20
Views in a parent against flat timing           within 5 ps                  31 of 32 groups within 2.5 ps, one
                                                                             at 7.2 ps (open)
=============================================== ============================ ====================================

Power on the workload, which now runs both conventions, is 74.13 mW at TT.
Timing on paths through the SRAMs, their power and the drop rest on
typical-only views and are estimates.

Known limits
------------

- Release 1.0 has no spare cells, so the change needed base layers: new cells
  in free sites and new wiring on every routing layer, with a new set of
  masks. A metal-only change would need spare cells placed in a later release.
- The check of the views in a parent keeps release 1.0's one miss, at the
  a-priori input setup at SS (94.6 ps against 101.7 ps flat), for the same
  cause. It stands in ``signoff/pending``.
- The LLR port's output register keeps +52.5 ps at SS after the extrinsic
  negation, against +265.7 ps before (runs record Release 1.1 ECO).
- Equivalence of the ECO netlist with the patched RTL rests on two proofs, the
  RTL against its synthesis and that netlist against the ECO's, because one
  proof of the RTL against the ECO netlist ran out of its budget.
- The limits of release 1.0 otherwise apply: typical-only SRAM views, SRAMs
  as empty cells in the GDS, views not read in the SoC floorplan.

Silver-MDET release 1.2
=======================

Release 1.2 prepares the block for changes in function that need metal and
via layers only. It is one more base-layer change of release 1.1: spare
cells in free sites of release 1.1's routed database, and a REVISION register
whose bits 15 to 0 a metal change can set. Its function is release 1.1's. The
floorplan, the pins, the power grid, the clock tree and every cell of release
1.1 keep their places. The layout, the views and the figures below were made
by one run of ``make release-1.2`` on a clean clone of commit 24489fe, with
an empty build folder (runs record Release 1.2 run). One run of ``make
signoff`` on another clean clone of that commit rebuilt releases 1.0 and 1.1
with the checksums above and signed off all three releases.

What changed
------------

- 962 spare cells in 50 clusters, 1.93% of the placed cells. A cluster holds
  two scan flip-flops (six at the register file, the pass control and the
  configuration crossing), NAND2, NOR2, AOI21, OAI21, AO21, OA21, AND2, OR2,
  XOR2, XNOR2, two inverters, a BUFx4 and its own tie-high and tie-low cells,
  all RVT. Every standard cell lies within 20 um of a complete cluster
  (worst 18.9 um), and every spare within 10 um of its cluster's centre
  (worst 7.75 um). Inputs and clock pins are tied, outputs open, and the
  spares are on no clock net and no scan chain. They are named ``spare_*``,
  marked dont_touch and placed FIXED (integration notes, section Spare
  cells).
- REVISION reads 0x00000102. Each of bits 15 to 0 comes from a tie cell of
  its own beside the bit's read register, with a tie of the other value open
  beside it, so a change of metal and vias sets the bit. Bits 31 to 16 need
  base layers (interface document, section Registers).

The change is described in the document Release 1.2 ECO, and its run in the
runs record Release 1.2 ECO. It added 1,010 cells (994 by the sign-off's
count) and rerouted 207 nets, and moved and removed no cell of release 1.1.

Delivered
---------

The views of release 1.2 are committed under ``views/1.2/`` (LEF, Liberty at SS
and FF, SDC of both modes, parent budgets) and built by ``make r12-views`` in
``build/r12/views``, with GDS, final netlist and SPEF. The LEF equals release
1.1's but for its first line. Their checksums::

  7c7fd2f92f6d8099d94e3bdc5a0016bd24a6408a42dc5a5ea5a8e05a3d97cbd4  mdet.gds
  9b46bbef98c401c53f174c696c402cf09665c1871b51f143a6c30f2b4cff7860  mdet.v
  6a286d71416bda5e664705f9f64666c5f5f830d5df577f6519f39a0767ace345  mdet_slow.spef
  6a286d71416bda5e664705f9f64666c5f5f830d5df577f6519f39a0767ace345  mdet_fast.spef

Targets and measured figures
----------------------------

The table gives the figures of the release run before the power-up change;
those of the record run with the change are in the section Silver-MDET
power-up change.

=============================================== ============================ ====================================
Target                                          Limit                        Release 1.2 run
=============================================== ============================ ====================================
Core clock, setup at SS, 5% OCV, 27 ps          0.8888 ns, slack at least 0  +16.2 ps
uncertainty
Hold at SS and FF, both modes                   slack at least 0             +6.5 ps (FF), +13.0 ps (SS)
Scan shift, 32 chains                           100 MHz, balanced            met, 26 chains of 245 and 6 of 246
                                                                             passed on the final netlist
Port registers from the mean arrival            at most 30 ps                8.4 ps
SRAM clock pins from the mean arrival           at most 30 ps                9.1 ps (SS), 16.6 ps (FF)
Throughput, latency, ``batch_cycles``, both     495, 24, 1,831               500, 20, 1,798 under both
conventions
REVISION                                        0x00000102                   0x00000102 on the RTL and the
                                                                             netlists; ties give 0x0102
Spare cells, reach of a complete cluster        about 2%, 20 um              1.93%, 18.9 um
Static drop per rail                            at most 2.5%                 1.85%
SLVT share                                      at most 35%                  13.4% of 49,924 placed cells
Die area                                        28,400 to 29,000 um2         28,926 um2
Cells moved or removed (ECO)                    0                            0
Cells added, nets rerouted (ECO)                950 to 1,100, at most 400    994 and 207
DRC and LVS                                     no class beyond a stock      pass
                                                block's
Coverage, lines and branches                    90%                          100% and 100%
Mutants, all and control                        26 of 30, 14 of 20           30 of 30, 20 of 20
Views in a parent against flat timing           within 5 ps                  31 of 32 groups, one at 6.3 ps
                                                                             (open)
=============================================== ============================ ====================================

Power on the workload is 74.13 mW at TT; the spares leak 0.14 uW of it. Timing on paths through the SRAMs, their power and the drop
rest on typical-only views and are estimates.

Known limits
------------

- No metal-only change has been made with the spares yet. A fix can use only
  the cells of a cluster within its reach (runs record Release 1.2 ECO).
- The spares are RVT, so a metal fix cannot change a path's threshold.
- The check of the views in a parent keeps the miss of releases 1.0 and 1.1 at
  the a-priori input setup at SS (95.0 ps against 101.3 ps flat), for the same
  cause. It stands in ``signoff/pending``.
- dont_touch lives in the layout database only; a parent flow must keep the
  ``spare_*`` and ``revision_*`` cells itself (integration notes).

Silver-MDET release 1.3
=======================

Release 1.3 adds STATUS.DONE, a sticky flag that each batch sets once its
last read has been issued (for a one-pass batch, its last second beat) and
that a read of STATUS clears, so that software no longer has to catch BUSY
falling for one core cycle. It is the first metal-only change of the block:
release 1.2's final layout with spare cells joined to the design by metal and
vias. The layout, the views and the figures below were made by one run of
``make release-1.3`` on a clean clone of commit e7c79c2, with an empty build
folder (runs record Release 1.3 run). One run of ``make signoff`` on another
clean clone of that commit rebuilt releases 1.0, 1.1 and 1.2 with the
checksums above and signed off all four releases.

What changed
------------

- STATUS bit 4, DONE (interface document, section Registers). A completion
  crosses into the fabric domain in a four-phase handshake with two-stage
  synchronizers, so batches that end two core cycles apart are not lost. DONE
  is set at the third or fourth ``hclk`` edge after the end of the batch's
  last read cycle, or up to 10 ``hclk`` and 8 ``clk`` cycles later while an
  earlier completion's handshake runs (specification, section Batch
  completion). A fabric reset clears DONE, a core reset leaves it, and
  neither sets it.
- REVISION reads 0x00000103: the gate of bit 0 now takes the high tie.
- Whenever the core's state is unknown, at power-up and after scan shift,
  ``rst_n`` must fall before ``hresetn`` rises.
- 32 of the 962 spares are in use (document Release 1.3 ECO). No cell was
  added, removed, moved or resized, and 79 nets were routed again. 14 scan
  chains hold 246 flip-flops and 18 hold 245.

Masks
-----

A layer-by-layer comparison of the GDS of releases 1.2 and 1.3 (``make
check-masks``) finds 12 layers changed, all metal and via: M2 to M7 and V1 to
V6. No base layer changed, and neither did M1, V7, M8, V8 or M9, so a
respin of release 1.2 needs these 12 masks. The same comparison of releases
1.1 and 1.2 fails, with nine base layers changed.

Delivered
---------

The views of release 1.3 are committed under ``views/1.3/`` and built by
``make r13-views`` in ``build/r13/views``, with GDS, final netlist and SPEF.
They time each input of a gate by its own table, as the sign-off's timer
does. The LEF equals release 1.2's but for its first line. Their
checksums::

  0a5a52087940946f73c530307579710bc01c7aa7f2f514748ff048701ccd44df  mdet.gds
  b8dfbf6f75fd4789a801f0531ef58dee23130bbedbe6f040bd6dc023bf6c33ba  mdet.v
  0f74501bdbde83dc4ec05e0aa47466f26edebb7331c655067b81e33521b580b9  mdet_slow.spef
  0f74501bdbde83dc4ec05e0aa47466f26edebb7331c655067b81e33521b580b9  mdet_fast.spef

Targets and measured figures
----------------------------

The table gives the figures of the release run before the power-up change;
those of the record run with the change are in the section Silver-MDET
power-up change.

=============================================== ============================ ====================================
Target                                          Limit                        Release 1.3 run
=============================================== ============================ ====================================
Core clock, setup at SS, 5% OCV, 27 ps          0.8888 ns, slack at least 0  +16.2 ps
uncertainty
Hold at SS and FF, both modes                   slack at least 0             +6.5 ps (FF), +13.0 ps (SS)
Scan shift, 32 chains                           100 MHz, balanced            met, 18 chains of 245 and 14 of
                                                                             246 passed on the final netlist
Port registers from the mean arrival            at most 30 ps                8.4 ps
Throughput, latency, ``batch_cycles``, both     495, 24, 1,831               500, 20, 1,798 under both
conventions
REVISION                                        0x00000103                   0x00000103 on the RTL and the
                                                                             netlists; ties give 0x0103
STATUS.DONE                                     every batch end reported     12 bench runs; the planted fault
                                                                             fails 11
Masks changed                                   metal and via only           M2 to M7, V1 to V6
Cells added, removed, moved, resized (ECO)      0                            0 placed; 1 and 1 by the
                                                                             sign-off's count, 0, 0
Nets routed again (ECO)                         those of the change          79
Static drop per rail                            at most 2.5%                 1.85%
SLVT share                                      at most 35%                  13.4% of 49,924 placed cells
DRC and LVS                                     no class beyond a stock      pass
                                                block's
Coverage, lines and branches                    90%                          100% and 100%
Mutants, all and control                        26 of 30, 14 of 20           30 of 30, 20 of 20
Views in a parent against flat timing           within 5 ps                  32 of 32 groups, worst 1.6 ps
=============================================== ============================ ====================================

Power on the workload is 74.14 mW at TT. Timing on paths through the SRAMs,
their power and the drop rest on typical-only views and are estimates.

Known limits
------------

- The sign-off counts a cell only while one of its pins is on a net, so it
  reports the high tie of REVISION bit 0 as added and the low tie as removed,
  though both keep their places. The configuration's goals allow one of each,
  and base_layers finds no change.
- BUSY still falls for one core cycle between batches that follow each other
  with no gap (design review, row 32). DONE is the flag for a batch's end.
- After the change, 53 standard cells have no complete spare cluster within
  20 um (the worst 33.3 um), clusters c00, c01, c06 and c49 being partly
  used. Free flip-flops remain near every control unit (integration notes,
  section Spare cells).
- The released views of releases 1.0 to 1.2 keep their miss of the views
  check. They stand in ``signoff/pending``.

Silver-MDET release 2.0
=======================

Release 2.0 is the 1.2 GHz speed grade of release 1.3: the same function,
ports and cycles, with the core clock at 0.8333 ns at SS (0.63 V, 100 C)
with 5% OCV and 27 ps of setup uncertainty. It is a new synthesis and
layout, made to drop into release 1.3's place in the SoC: the outline, the
547 signal pins, the supply straps on M8 and M9 and the bump sites are
release 1.3's. Release 2.0 is released from commit e60c5aa. The layout,
the views and the figures below were made by one run of ``make
release-2.0`` on a clean clone of that commit, with an empty build folder
(runs record Release 2.0 run): the whole sign-off of its configuration gave
SIGNOFF PASS with 32 checks passed, and so did the run with the release
bars, with nothing open. Another clean clone of that commit ran ``make
signoff`` over all five releases.

What changed
------------

- The core clock: 0.8333 ns in the constraints (constraints/func_2_0.sdc,
  the released constraints with the new period, each bound that takes the
  period restated) and in the design description of the 2.0 copy, so that
  the bench, the gate simulation and the power run use it.
- No pipeline stage moved. Release 1.3's RTL placed at 0.8333 ns with
  +10.9 ps of setup slack after placement repair (runs record Release 2.0
  trial), so the pipeline table, the latency of 20 cycles and every port's
  cycles stay as they are.
- REVISION reads 0x00000200. Bits 15 to 0 each come from a tie pair that the
  RTL instantiates (``u_regfile.g_revision[N].u_bit``), placed by the flow
  before routing, so a later metal change can set them.
- The read data register's load is written as release 1.3's, a reset first,
  so that the RTL of both releases loads zero before the first fabric reset.
- Spare clusters to release 1.2's rules, placed by the flow before routing:
  962 spares in 50 complete clusters, 1.93% of 49,919 placed cells, every
  standard cell within 19.01 um of a complete cluster.
- Each SRAM clock pin on a register leaf and a feed of its own
  (``clock_sram_spread`` of flow/settings_2_0.tcl); releases 1.0 to 1.3 do
  not set it.
- The bench patch of release 2.0 sets the expected REVISION to 0x00000200
  (another value with ``+revision=<hex>``, which the port traces use for
  release 1.3's RTL) and adds one check: hrdata is zero in every cycle but
  the last of an OKAY read, as release 1.3 drives it.
- The bench patch also corrects how the bench measures time at a shorter
  core period (runs record Release 2.0 bench correction). Its clock runs
  at period_ns / 2 rounded to 1 ps, twice: 0.834 ns at 0.8333 ns. Measured
  times are compared with that period, checked at every ``clk`` edge, in
  whole picoseconds, where the released bench compared them with period_ns
  and failed the check that back-to-back batches follow at once. The
  fabric-reset sweep takes its number of delays from both clock periods
  (36 at 0.8333 ns, 34 at 0.8888 ns, at least 32), so it reaches every
  relation from +7 to -7 ``hclk`` edges; with 32 it reached -6 at
  0.8333 ns.

Delivered
---------

The views of release 2.0 are committed under ``views/2.0/`` and built by
``make r20-views`` in ``build/r20/views``, with GDS, final netlist and SPEF.
Each corner's Liberty was written in a session of its own. The LEF equals
release 1.3's but for its first line. Their checksums::

  9c800a82ffd25a5f6bc438725adb1178e370ea600452f6ed5e2a488c3b9d3009  mdet.gds
  08afb719a7a551483979c0fd30a024b9c132c7fcd06ba752c7d3f71fd81b86ec  mdet.v
  bad9c5c14bdae082747c2569987335cd0ea27bdcdecc840e297204424ec1b24e  mdet_slow.spef
  bad9c5c14bdae082747c2569987335cd0ea27bdcdecc840e297204424ec1b24e  mdet_fast.spef

The layout rebuilt on the working machine from commit 988ecd8 gave the same
GDS, and so did the run of ``make release-2.0`` on commit 00a01ca, before
the bench corrections, which change no input of synthesis or layout.

Targets and measured figures
----------------------------

The table gives the figures of the release run before the power-up change;
those of the record run with the change are in the section Silver-MDET
power-up change.

=============================================== ============================ ====================================
Target                                          Limit                        Release 2.0 run
=============================================== ============================ ====================================
Core clock, setup at SS, 5% OCV, 27 ps          0.8333 ns, slack at least 0  +15.1 ps (goal period_ns at most
uncertainty                                                                  0.8334 met)
Hold at SS and FF, both modes                   slack at least 0             +6.3 ps (FF), +17.4 ps (SS)
Fabric clock                                    2.0 ns                       met
Outline, pins, pin order, M8, V8, M9            release 1.3's                kept (frozen; pin list; LEF)
Cycles at every port                            release 1.3's                12 of 12 bench runs equal (port
                                                                             traces, hrdata of REVISION reads
                                                                             aside)
Throughput, latency, ``batch_cycles``, both     495, 24, 1,831               500, 20, 1,798 under both
conventions                                                                  conventions, RTL and final netlist
Bench runs at 0.8333 ns                         all pass                     12 of 12 runs, RTL and both netlists
REVISION                                        0x00000200                   0x0200 from the ties
Spares                                          about 2%, within 20 um       1.93%, 19.01 um
Scan shift, 32 chains                           100 MHz, balanced            32 chains passed, longest 246
Port registers from the mean arrival            at most 30 ps                14.0 ps
Static drop per rail                            at most 2.5%                 1.93%
SLVT share                                      at most 35%                  21.5% of 49,919 placed cells
DRC and LVS                                     no class beyond a stock      pass
                                                block's
Equivalence with the RTL                        proved                       sign-off's equiv and the project's
                                                                             proof
Coverage, lines and branches                    90%                          100% of 784 and 100% of 368
Mutants, all and control                        26 of 30, 14 of 20           29 of 30 and 20 of 20 (default
                                                                             draw); 29 of 30 and 17, 19 and 19
                                                                             of 20 (seeds 2, 3, 4)
Planted faults                                  caught                       3 of 3
Views in a parent against flat timing           within 5 ps                  32 of 32 groups, worst 1.8 ps
=============================================== ============================ ====================================

Power on the workload is 77.64 mW at TT against 74.14 mW for release 1.3
(+4.7%). The workload ends in 9,008.9 ns instead of about 9,601 ns, so it
takes 699.5 nJ against about 711.8 nJ. Leakage is 1.16 mW. Timing on paths
through the SRAMs, their power and the drop rest on typical-only views and
are estimates.

Known limits
------------

- The mutant survivors change no output that the interface allows: the low
  tie of a REVISION bit stuck at 0, and the survivors of releases 1.0 and
  1.1 at the same places (runs record Release 2.0 bench correction).
- Release 1.3's RTL and release 2.0's were compared at the ports under the
  same 2.0 bench, release 1.3's with its own expected REVISION: all 12 runs
  equal, with hrdata aside in reads of REVISION and hwdata aside in the
  bench's writes of its expected REVISION to that read-only register.
- Timing groups across the width lost 30 to 160 ps of margin to the shorter
  period and keep 56 ps or more at SS; the centre keeps 11 to 40 ps.

Silver-MDET release 2.1
=======================

Release 2.1 is release 2.0 with less power: the same function, ports,
cycles, core clock of 0.8333 ns, outline, pins, supply straps on M8 and M9
and bump sites, with a new synthesis and layout of a changed RTL. It is
released from commit f55941d. **Release 2.1 is not signed off on power**:
its standard cells take 28.54 mW on the workload at TT, 6.4% under release
2.0's 30.49 mW, where the goal was at least 10% (27.44 mW). The whole
sign-off of its configuration is SIGNOFF OPEN on that goal alone, which
stands in signoff/pending after three attempts (runs record Release 2.1
power); every other check passes. The figures below are from the record
run on the working machine (runs record Release 2.1 run), whose layout
the clean-clone runs of that record rebuilt.

What changed
------------

- The lanes' a-priori delay line (eleven registers of 48 bits) is a ring
  of ten write-once slots, and their gain, symbol and noise delay line
  (four registers of 96 bits) a ring of three. ``apriori_step``,
  ``apriori_late``, ``carry_5`` (the 48 bits that logic reads) and
  ``carry_6`` keep release 2.0's clocks, enables and values at every load.
- A-priori words that are zero skip their loads where the register already
  holds zero: the bank-to-layer reorder's rows of pass 1, the held second
  layer, the slots, ``apriori_step``, ``apriori_late`` and the soft-symbol
  mapper's stage-a products and mean, each with a flag that the core reset
  clears.
- REVISION reads 0x00000201 from release 2.0's tie pairs.
- The router prices the power of the workload run in its repairs on the
  global routes and in the routed repairs (flow/settings_2_1.tcl).
- The design description adds ``+revision=00000201`` to every bench run;
  the bench and the bench patches are release 2.0's.

Delivered
---------

The views of release 2.1 are committed under ``views/2.1/`` and built by
``make r21-views`` in ``build/r21/views``, with GDS, final netlist and SPEF.
The LEF equals release 2.0's but for its first line. Their checksums::

  7cd1ecd985c3dd36eeb66517cbf450eddfa7598e38eaf3a9907405388bad7bef  mdet.gds
  6283a42491fa8be4cb6426a78a4c1564b0a657f17aeeaa3e224aca1c1e5a4603  mdet.v
  690af217bf5b0e4111d4378d403b5727da66c80389167d68082bdb6fada0a011  mdet_slow.spef
  690af217bf5b0e4111d4378d403b5727da66c80389167d68082bdb6fada0a011  mdet_fast.spef

Targets and measured figures
----------------------------

The table gives the figures of the release run before the power-up change;
those of the record run with the change are in the section Silver-MDET
power-up change.

=============================================== ============================ ====================================
Target                                          Limit                        Release 2.1 run
=============================================== ============================ ====================================
Standard cells' power on the workload at TT     at most 27.44 mW             28.54 mW (open, pending)
Core clock, setup at SS, 5% OCV, 27 ps          0.8333 ns, slack at least 0  +7.2 ps (goal period_ns at most
uncertainty                                                                  0.8334 met)
Hold at SS and FF, both modes                   slack at least 0             +6.7 ps (FF), +20.1 ps (SS)
Outline, pins, pin order, M8, V8, M9            release 2.0's                kept (frozen; pin list; LEF)
Cycles at every port                            release 2.0's                12 of 12 bench runs equal (port
                                                                             traces, REVISION aside)
Throughput, latency, ``batch_cycles``, both     495, 24, 1,831               500, 20, 1,798 under both
conventions                                                                  conventions, RTL and final netlist
Bench runs at 0.8333 ns                         all pass                     12 of 12 runs, RTL and both netlists
REVISION                                        0x00000201                   0x0201 from the ties; fails 0x0200
Spares                                          about 2%, within 20 um       962 in 50 clusters, 18.90 um
Scan shift, 32 chains                           100 MHz, balanced            32 chains passed, longest 254
Port registers from the mean arrival            at most 30 ps                10.2 ps
Static drop per rail                            at most 2.5%                 1.92%
SLVT share                                      at most 35%                  18.9% of 51,305 placed cells
DRC and LVS                                     no class beyond a stock      pass
                                                block's
Equivalence with the RTL                        proved                       sign-off's equiv and the project's
                                                                             proof
Coverage, lines and branches                    90%                          100% and 100%
Mutants, all and control                        85% and 70%                  29 of 30 and 20 of 20 (default
                                                                             draw); 29, 28, 29 of 30 and 19,
                                                                             18, 19 of 20 (seeds 2, 3, 4)
Planted faults                                  caught                       4 of 4
Views in a parent against flat timing           within 5 ps                  see below
=============================================== ============================ ====================================

Power on the workload is 75.73 mW at TT against 77.64 mW for release 2.0
and 74.14 mW for release 1.3 (at 1.125 GHz). The SRAMs' views take
47.19 mW against 47.15 mW in release 2.0 (``macro_power_mw``); the 0.04 mW
come from the toggles of the SRAM input pins, which the views charge, as
the nets that drive them were placed and routed again. The clocks,
enables and accesses of the SRAMs are release 2.0's. The workload takes
682.2 nJ against 699.5 nJ.

======================== ============ ============ =======
Standard cells (mW)      Release 2.0  Release 2.1  Change
======================== ============ ============ =======
Clock network            4.771        4.255        -10.8%
Registers                12.846       10.971       -14.6%
Combinational cells      12.873       13.318       +3.5%
All standard cells       30.490       28.544       -6.4%
======================== ============ ============ =======

Known limits
------------

- The standard cells' power goal is missed by 1.10 mW (signoff/pending).
- Gating an SRAM's clock is a saving that the kit's SRAM views cannot
  measure, since they charge the same energy on every clock edge whatever
  ``ce_in`` is; it was not made.
- Every mutant survivor of the four draws changes no output, with its
  argument (runs record Release 2.1 mutants). Three survivors of an earlier
  seed-3 draw, in logic that release 2.1 did not change, are weak points of
  the locked bench. Two of them were proved unable to change a port, and
  the third, a wrong compare in the a-priori clamp, is killed by a directed
  test of the project's own that the locked bench does not contain (runs
  record Release 2.1 bench weak points).

Silver-MDET release 3.0
=======================

Release 3.0 is release 2.1's function, cycles, clocks, modes and ports in
the slot of 200 um by 125 um that the next SoC reserves for each instance:
a new floorplan, synthesis and layout in a die of 199.962 um by 124.74 um,
with release 2.1's pins in their order on each edge. It is not a drop-in
replacement for releases 1.0 to 2.1, since the outline, the pin positions,
the top mesh and the bump sites are new. Its layout is the flow of commit
4bf2576 with the power-up stage, built from commit bb0fb5c. **Release 3.0 is
not signed off on power**: its standard cells take 29.13 mW on the workload
at TT against the goal of 28.55 mW (release 2.1: 28.55 mW). The whole sign-off of its configuration fails that goal
alone, which stands in signoff/pending after three floorplans (runs record
Release 3.0 floorplan); every other check passes, the slot's goals among
them. The figures below are from the record run on the working machine
with the power-up change (runs record Power-up change).

What changed
------------

- The outline: the largest core that the slot holds on the sites and rows
  with a margin of 2.16 um, 195.642 um by 120.42 um, at a starting
  utilization of 56% in place of 46%. The SRAMs keep their columns,
  orientations, channels and halos, and bank 2 stands one macro grid step
  above its centred place.
- The pins: release 2.1's, each on its layer and edge and in its order,
  mapped linearly onto the new edges (scripts/pin_order.py,
  flow/pins_3_0.txt); each keeps the half of its edge that it had.
- The top mesh: M8 and M9 straps of 1.6 um every 5.4 um for each net, for
  the slot's 8 VDD and 6 VSS bump sites.
- The clock tree: leaves from BUFx8 up, the sinks clustered on BUFx8, and
  each SRAM joined to the best of its six nearest free register leaves.
- The flow keeps the buffer at each signal port through the power-priced
  repairs on the global routes.
- REVISION reads 0x00000300 from release 2.1's tie pairs; nothing else in
  the RTL changed. The design description adds ``+revision=00000300`` to
  every bench run of release 2.0's bench.

Delivered
---------

The views of release 3.0 are committed under ``views/3.0/`` and built by
``make r30-views`` in ``build/r30/views``, with GDS, final netlist and SPEF.
Their checksums::

  3088cf33173b6fdc350dcc836d39947984d97075b88b2097620b30909ad8d91c  mdet.gds
  6a8095cf49cd760a230100ae618de0c3f3fbb392ce27975f4090a20b70e29a76  mdet.v
  88f5a6239c7a0431a56cbc420c8ae01f8f5613145d2ed0f8504c90c563174c73  mdet_slow.spef
  88f5a6239c7a0431a56cbc420c8ae01f8f5613145d2ed0f8504c90c563174c73  mdet_fast.spef

Targets and measured figures
----------------------------

=============================================== ============================ ====================================
Target                                          Limit                        Release 3.0 run
=============================================== ============================ ====================================
Die width, height and area                      200.0 um, 125.0 um,          199.962 um, 124.74 um, 24,943 um2
                                                25,000 um2
Width over height                               1.52 to 1.68                 1.603
Standard cells' power on the workload at TT     at most 28.55 mW             29.13 mW (open, pending)
Core clock, setup at SS, 5% OCV, 27 ps          0.8333 ns, slack at least 0  +13.8 ps
uncertainty
Hold at SS and FF, both modes                   slack at least 0             +7.6 ps (FF), +20.8 ps (SS)
Ports and pin order                             release 2.1's                kept (frozen; pin order check, which
                                                                             fails with two pins swapped)
Cycles at every port                            release 2.1's                12 of 12 bench runs equal (port
                                                                             traces, REVISION aside)
Throughput, latency, ``batch_cycles``, both     495, 24, 1,831               500, 20, 1,798 under both
conventions                                                                  conventions, RTL and final netlist
Bench runs at 0.8333 ns                         all pass                     12 of 12 runs, RTL and both netlists
REVISION                                        0x00000300                   0x0300 from the ties; fails 0x0201
Port registers from the mean arrival            at most 30 ps                11.8 ps
Static drop per rail                            at most 2.5%                 1.36%
SLVT share                                      at most 35%                  21.6% of 51,330 placed cells
Global route                                    no overflow                  no overflow
DRC and LVS                                     no class beyond a stock      pass
                                                block's
Equivalence with the RTL                        proved                       sign-off's equiv and the project's
                                                                             proof
Coverage, lines and branches                    90%                          100% and 100%
Mutants, all and control                        85% and 70%                  29 of 30 and 20 of 20 (default draw)
Planted faults                                  caught                       4 of 4
Power-up, both resets at their minimum length   ``in_ready`` low, CONFIGURED held in ``reset_order`` and both power-up
                                                clear until a commit         orders, RTL, both netlists and
                                                                             four-state
=============================================== ============================ ====================================

The RTL differs from release 2.1's in the REVISION constant alone, so the
mutant draws of seeds 2 to 4 were not repeated; the default draw holds
release 2.1's mutants and its one survivor, the low tie of REVISION bit 11
stuck at 0, which changes nothing.

======================== ============ ============ =======
Standard cells (mW)      Release 2.1  Release 3.0  Change
======================== ============ ============ =======
Clock network            4.256        4.625        +8.7%
Registers                10.976       10.805       -1.6%
Combinational cells      13.318       13.698       +2.9%
All standard cells       28.550       29.128       +2.0%
======================== ============ ============ =======

The SRAMs' views take 47.17 mW against 47.19 mW, and the workload takes
687.4 nJ against 682.3 nJ.

Known limits
------------

- The standard cells' power goal is missed by 0.58 mW (signoff/pending).
- The clock tree's skew at SS is 24.3 ps after the tree and 29.3 ps on the
  final layout's extracted wires, 0.7 ps under the project's bound of 30 ps,
  and a small change of placement gave 34 ps before the tree's leaves were
  kept off BUFx4. The sign-off's clock check, which bounds the port
  registers and the SRAM clock pins, passes with 11.8 ps.
- The views have been read only in the project's parent of one instance.

Silver-MDET power-up change
===========================

Every release, 1.0 to 3.0, carries the power-up change. After its own reset
the core copies no commit and raises no acknowledge until a two-stage
synchronizer of the fabric's synchronized reset has read it low, and a
sticky register keeps that permission until the next core reset. A commit
request that power-up, scan or a commit waiting for the core left at 1 is
thus cleared by the register file's reset before the core can copy it, and
``in_ready`` stays low and CONFIGURED clear until software commits. At
power-up and after scan shift the two resets must overlap, ``rst_n``
falling before ``hresetn`` rises and ``hresetn`` falling before ``rst_n``
rises (interface document, section Resets). No port, register or
documented cycle changes; a commit performed at edge 1 or 2 of a fabric
reset may be lost when ``rst_n`` rose less than six ``clk`` cycles before
``hresetn`` fell (section Transfers cut by a fabric reset). REVISION keeps
each release's value.

What changed
------------

- The RTL patch eco/power_up/rtl.patch, applied last to each release's copy.
- The benches of every release add the test ``reset_order`` and the
  start-up modes ``+power_up=core_first`` and ``+power_up=hclk_late``,
  within the existing twelve runs, and the four-state check runs them.
- On the finished layouts of releases 1.0, 2.0, 2.1 and 3.0 the stage
  flow/power_up_eco.tcl adds three flip-flops, six gates and eight buffers
  in free sites, moves no cell and routes nine or ten nets again. Releases
  1.1 to 1.3 are built on release 1.0's changed layout. The LEF of every
  release is unchanged.
- The GDS, netlist and SPEF checksums in the sections above are those of
  the changed layouts, built from commit bb0fb5c.

Targets and measured figures
----------------------------

The record run of each configuration on the layouts with the change, one
at a time on the working machine (runs record Power-up change), gave these
figures. Setup is at SS in ``func``, hold the worst of both modes at FF and
at SS, power and energy on the workload at TT, drop the worse rail. Release
2.1 and 3.0 are open on their standard cells' power goals alone (28.55 and
29.13 mW). In each release the four-state check passed six runs, the
power-up orders among them, and scan shift 32 chains.

======= ======= ======== ============== ========== =========== ===== =============== ================
Release Verdict Setup SS Hold FF, SS    Power (mW) Energy (nJ) Drop  Lines, branches Mutants, control
======= ======= ======== ============== ========== =========== ===== =============== ================
1.0     PASS    +16.2 ps +6.5, +20.6 ps 73.47      356.5       1.85% 100%, 100%      28/30, 20/20
1.1     PASS    +16.2 ps +6.5, +14.1 ps 74.13      710.8       1.85% 100%, 100%      30/30, 20/20
1.2     PASS    +16.3 ps +6.5, +14.1 ps 74.13      710.8       1.85% 100%, 100%      30/30, 20/20
1.3     PASS    +16.3 ps +6.5, +14.1 ps 74.14      710.9       1.85% 100%, 100%      30/30, 20/20
2.0     PASS    +15.1 ps +6.3, +17.4 ps 77.65      699.5       1.93% 100%, 100%      29/30, 20/20
2.1     OPEN    +7.2 ps  +6.7, +20.1 ps 75.74      682.3       1.92% 100%, 100%      29/30, 20/20
3.0     OPEN    +13.8 ps +7.6, +20.8 ps 76.30      687.4       1.36% 100%, 100%      29/30, 20/20
======= ======= ======== ============== ========== =========== ===== =============== ================
