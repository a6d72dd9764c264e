# Silver-MDET

Silver-MDET is the soft-output iterative MIMO demapper of an LTE/NR uplink
baseband, hardened as one ASAP7 macro, `mdet`, whose core clock runs at
1.125 GHz. It detects up to four layers per resource element (QPSK to
64-QAM), holds one batch of 256 REs in eight SRAMs, and runs up to three
detection passes over it, refining later passes by parallel interference
cancellation with the decoder's a-priori LLRs. Two lanes complete one RE
every two cycles, and every RE's extrinsic LLRs leave the east edge exactly
20 cycles after its second input beat or its buffer read.

![Routed layout of mdet: the gain, noise and symbol SRAMs in three columns at the west edge, the a-priori banks in two columns at the east edge, the lanes between them](doc/layout.png)

The picture is made by `make layout-picture` from the final layout, with
the M8 and M9 mesh drawn over the placed cells. The release notes of
release 1.0 are in doc/release_notes.rst.

## Targets and results

Release 1.0 is built from commit d0813df. Its figures come from one run of
`make release` on a clean clone of that commit with an empty build folder
(runs/, record Release run), unless the row names another run. The layout is
the same, byte for byte, as that of whole run 9. Timing on paths through the
SRAMs, their power and the drop rest on the SRAMs' typical views and are
estimates.

| Target | Limit | Result | Check |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 0.8888 ns, slack at least 0 | +16.2 ps | sign-off, slack |
| Hold at SS and FF, 8 ps uncertainty, both modes | slack at least 0 | +6.5 ps (FF), +20.6 ps (SS) | sign-off, slack |
| Fabric clock | 2.0 ns | met | sign-off, slack |
| Scan shift mode | 100 MHz, 32 chains | met; 32 chains of 244 to 245 flops shift on the final netlist | sign-off, slack; `make scan-shift` |
| Port budgets (356, 356, 444 ps, AHB-Lite 1.1 ns) | as stated | met | sign-off, sdc and slack |
| Registers on port paths | within 30 ps of the mean arrival | 8.7 ps; clock skew 28.2 ps | sign-off, clocks |
| SRAM clock pins against the registers' mean | within 30 ps at SS and FF | 8.5 ps (SS), 16.9 ps (FF) | `make check-clocks` |
| Throughput, `re_per_kcycle` | at least 495 | 500 on the RTL and the final netlist | bench and gate simulation, test=workload |
| Latency, `latency_cycles` | at most 24 | 20, asserted for every RE on the RTL and the final netlist | bench and gate simulation, test=workload |
| Batch of 256 REs, 3 passes, `batch_cycles` | 1,831 for two carriers of data REs | 1,798 at a decoder turnaround of 100 cycles | bench, test=workload |
| Static drop per rail, SRAMs at 2.5 mW | at most 2.5% | 1.85% | sign-off, ir |
| Power on the workload | none | 73.46 mW at TT | sign-off, power |
| SLVT share | at most 35% of cells | 14.1% of 47,763 placed cells | `make signoff`, threshold check |
| Die area | 28,400 to 29,000 um2 | 28,926 um2 | sign-off, goals |
| Starting utilization, outline | 46%, 1.6 : 1 | 46.5% after global placement; core 209.52 x 130.95 um | `make ci-flow` |
| Global routing | no overflow | 0 | flow, global route |
| Routing layers | signals M1 to M7, M8 and M9 power | met | sign-off, routing |
| DRC and LVS | no class of error beyond a stock block's | pass | sign-off, drc and lvs |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off, mutants |
| Views in a parent against the flat sign-off | within 5 ps per group | 31 of 32 within 2.5 ps; a-priori input setup at SS 8.2 ps (open) | `make check-views` |

## Status

Release 1.0 is built from commit d0813df. The release run ended with
SIGNOFF PASS in the whole sign-off (30 checks passed, 4 not applicable) and
in the run with the release bars, which reported nothing open. The project's
own checks passed (clock skew and SRAM clock arrival, bump sites, scan shift
through all 32 chains, the four-state reset check, the SLVT share), except
the check of the views in a parent, which misses at one group. `make release`
therefore exits with a failure, and that miss stands in signoff/pending.

RTL freeze is declared at commit fd4d54f. The RTL has not changed since,
and a change after freeze needs a reason from a report, a review finding or
a failing test.

Closed since whole run 8: the clock tree stage's repairs time the SRAM clock
nets as they are routed, which took 1,664 hold cells out of the layout
(runs/, record Hold padding at the clock tree); the back-pressure timing of
every port is fixed to the cycle and checked, as is a transfer cut by a
fabric reset; the views are committed and checked in a parent; the build was
shown to repeat byte for byte; the critical paths and the congestion are
reported by group on the routed layout.

Open and known weak points:

- The views check misses its 5 ps bound at the setup of the a-priori inputs
  at SS (94.8 ps in the parent, 102.9 ps flat). The router, which writes the
  Liberty files, times one AO332x1 cell on that path 5.6 ps slower than the
  sign-off's timer (runs/, record Hand-off views in a parent).
- Mutant survivors: 2 of 30 in the default draw, in the demapper's minimum
  search, set metric bits that are always zero. Draws of seeds 2, 3 and 4
  leave 8 more, each shown to change no output that the interface allows
  (runs/, record Mutant survivors and back-pressure timing).
- The SRAMs have typical timing views and no layout, so their paths, power
  and the drop are estimates, and the GDS holds them as empty cells.
- The views have not been read in the SoC's own floorplan.
- The limits file plans 96,000 cells, twice the requirements' figure of
  about 48,000. The size check passes against it. The synthesized design has
  40,417 cells.
- Flat timing across a hierarchy does not apply, since the macro is one flat
  level.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement with its floorplan and threshold
checks, the proof that the placed netlist equals the RTL, the early sign-off
run on the placed DEF, the scan shift simulation on that netlist and the
four-state reset check. It takes about three minutes.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `groute`, `route`, `gds` | the flow, one stage at a time, each saved as a database and a DEF under build/ |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, final netlist, SPEF at both corners, SDC of each mode, parent budgets |
| `make check-views` | a parent of one instance built from the views alone, against the sign-off's port slacks |
| `make signoff` | rebuilds to GDS and the views, runs the whole sign-off and the project's own checks |
| `make release` | `make signoff`, then the sign-off with its release bars |
| `make report-groups` | worst routed path of each group of the data flow, and congestion by region |
| `make layout-picture`, `make unit-picture` | the pictures of the README and of the specification's floorplan |
| `make cell-counts` | cells by unit |

A stage runs again only when the content of its inputs changes. Make build/ a
link to a folder outside the checkout before the first run.

The installed sign-off command `signoff` is needed; it is the project's
sign-off, and its configuration is signoff/mdet.toml with the locked limits
signoff/mdet.limits.toml. The synthesis, layout, equivalence and simulation
tools, their versions and the steps each runs are listed in tools/README.rst.
OpenROAD, KLayout, Verilator, ImageMagick, Python 3 and Tcl are
used as installed.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review table, integration notes, release notes |
| views/ | committed hand-off views: LEF, Liberty, SDC and parent budgets |
| rtl/ | SystemVerilog of the macro, one module per file |
| sim/ | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| model/ | bit-exact reference model, and the generator of its tables |
| tb/ | self-checking testbench and the scan shift bench |
| constraints/ | SDC of the modes func and shift |
| flow/ | layout scripts: floorplan, grid, placement, scan, clock tree, routing, ECO, views |
| scripts/ | the project's own checks (floorplan, threshold share, clocks, bump sites, views) |
| signoff/ | sign-off configuration and locked limits |
| runs/ | table of runs and their records, and the recorded sign-off figures |
| tools/ | everything that names the tools of the flow |
