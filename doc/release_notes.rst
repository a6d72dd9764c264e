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

  ce4b5b162d988257eb80f28b5c3b9edeace20ad4e3a44570594da2930d8ccb3e  mdet.gds
  0c5573c28ce8ae81bd514f68e6437b7b57330eaa173a405b8656d84498f0fee4  mdet.v
  cbeab0aa5e5442d888a0c0965f63053801f86c70cd12e6142f961a53f46b6f74  mdet_slow.spef
  cbeab0aa5e5442d888a0c0965f63053801f86c70cd12e6142f961a53f46b6f74  mdet_fast.spef

Two builds from an empty folder gave the same netlist, DEF and GDS byte for
byte (runs record Repeatability of the build). The
integration notes describe each view, the parent budgets, placing the four
instances and what was not checked.

Targets and measured figures
----------------------------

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
