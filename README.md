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

The picture is made by `make layout-picture` from the final layout.

## Targets and results

Figures come from the whole sign-off run of `make signoff` on commit
26b196d (whole run 8; records in runs/, sections Whole sign-off runs and
SRAM clock arrival on the routed layout), unless the
row says otherwise. Timing that depends on the SRAMs rests on their typical
views, and is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 0.8888 ns, slack at least 0 | +22.2 ps | sign-off, slack |
| Hold at SS and FF, 8 ps uncertainty, both modes | slack at least 0 | +6.7 ps (FF), +19.4 ps (SS) | sign-off, slack |
| Fabric clock | 2.0 ns | met (in the slack check) | sign-off, slack |
| Scan shift mode | 100 MHz, 32 chains | met; 32 chains of 244 to 245 flops | sign-off, slack; `make scan-shift` |
| Port budgets (356, 356, 444 ps, AHB-Lite 1.1 ns) | as stated | met | sign-off, sdc and slack |
| Registers on port paths | within 30 ps of the mean arrival | 11.0 ps; clock skew 27.2 ps | sign-off, clocks |
| SRAM clock pins against the registers' mean | within 30 ps at SS and FF | 8.4 ps (SS), 16.9 ps (FF) | `make signoff`, clock check |
| Throughput, `re_per_kcycle` | at least 495 | 500 | bench, run test=workload |
| Latency, `latency_cycles` | at most 24 | 20 (asserted for every RE) | bench, run test=workload |
| Batch of 256 REs, 3 passes, `batch_cycles` | 1,831 for two carriers of data REs | 1,798 at a decoder turnaround of 100 cycles | bench, run test=workload |
| Static drop per rail, SRAMs at 2.5 mW | at most 2.5% | 1.85% | sign-off, ir |
| SLVT share | at most 35% of cells | 13.7% of 49,389 placed cells | `make signoff`, threshold check |
| Starting utilization, outline | 46%, 1.6 : 1 | 46.5% after global placement; core 209.52 x 130.95 um (aspect 1.600) | `make ci-flow` |
| Global routing | no overflow | 0 | flow, global route |
| Routing layers | signals M1 to M7, M8 and M9 power | met | sign-off, routing |
| DRC and LVS | no class of error beyond a stock block's | pass | sign-off, drc and lvs |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off, mutants |

## Status

The block is signed off when `make signoff` ends with SIGNOFF PASS and the
project's own checks pass. The whole run of `make signoff` on commit
26b196d ends with SIGNOFF PASS (29 checks passed, 5 not applicable), and the
project's own checks pass: clock skew, insertion delay and SRAM clock
arrival, the bump sites of the drop analysis, the scan shift through all 32
chains on the final netlist, the four-state reset check and the SLVT share.
The block is signed off at that commit.

RTL freeze is declared at commit fd4d54f. The RTL has not changed since,
and a change after freeze needs a reason from a report, a review finding or
a failing test.

Open and known weak points:

- Two mutants of the default draw survive (both in the demapper's minimum
  search). Each sets a metric bit that is always zero, because every
  candidate metric is a multiple of four, so no test can reach them. Draws
  with other seeds leave survivors too (runs of `--seed 2` and `--seed 3`),
  two of which are reachable but not caught: one shifts read timing only
  under back-pressure, which the specification does not fix, and one lies in
  the LLR port's skid control.
- The SRAMs have typical timing views only, so their paths and the drop are
  estimates.
- The limits file plans 96,000 cells, twice the requirements' figure of
  about 48,000. The size check passes against it. The synthesized design has
  40,417 cells.
- The hand-off views have not been checked in a parent design.
- Flat timing across a hierarchy does not apply, since the macro is one flat
  level.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement with its floorplan and threshold
checks, the proof that the placed netlist equals the RTL, the early sign-off
run on the placed DEF, the scan shift simulation on that netlist and the
four-state reset check. It takes about ten minutes.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `groute`, `route`, `gds` | the flow, one stage at a time, each saved as a database and a DEF under build/ |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, final netlist, SPEF at both corners, SDC of each mode |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks |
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
| doc/ | specification, interface, design review table, integration notes |
| rtl/ | SystemVerilog of the macro, one module per file |
| sim/ | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| model/ | bit-exact reference model, and the generator of its tables |
| tb/ | self-checking testbench and the scan shift bench |
| constraints/ | SDC of the modes func and shift |
| flow/ | layout scripts: floorplan, grid, placement, scan, clock tree, routing, ECO, views |
| scripts/ | the project's own checks (floorplan, threshold share, clocks, bump sites) |
| signoff/ | sign-off configuration and locked limits |
| runs/ | table of runs and their records, and the recorded sign-off figures |
| tools/ | everything that names the tools of the flow |
