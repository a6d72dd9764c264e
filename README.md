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
releases 1.0 to 3.0 are in doc/release_notes.rst.

Seven releases are built from this repository, each by its own target.
Release 1.0 (`make release`) is the layout of the frozen RTL and scripts.
Release 1.1 (`make release-1.1`) adds a selectable LLR sign convention
(CONFIG bit 12, SIGN) and the REVISION register as a functional ECO on
release 1.0's routed database: the RTL, model and testbench changes are
patches in eco/, applied to a copy under build/, and the netlist change is
the scripted stage flow/sign_eco.tcl, which adds 1,151 cells in free sites and
moves none (doc/eco_1_1.rst). Release 1.2 (`make release-1.2`) is one more
base-layer ECO, on release 1.1's routed database, that prepares the block for
changes in metal and vias alone: 962 spare cells in 50 clusters, every
standard cell within 20 um of one, and REVISION bits 15 to 0 each from a tie
cell that a metal change can swap (REVISION reads 0x00000102). Its patches
are in eco/1.2/, its stage is flow/spare_eco.tcl (doc/eco_1_2.rst).
Release 1.3 (`make release-1.3`) is the first metal-only change: on release
1.2's routed database, 32 spare cells joined by metal and vias give STATUS a
sticky DONE flag for the end of each batch, crossing into the fabric in a
four-phase handshake, and REVISION reads 0x00000103. No cell is added, moved
or resized, and only M2 to M7 and V1 to V6 change. Its patches are in
eco/1.3/, its stage is flow/metal_eco.tcl (doc/eco_1_3.rst). Release 2.0
(`make release-2.0`) is release 1.3's function with the core clock at
1.2 GHz (0.8333 ns): a new synthesis and layout in release 1.3's outline,
with its pins, top mesh and bump sites, and the same cycles at every port.
Its patches are in eco/2.0/, its constraints in constraints/func_2_0.sdc and
its flow settings in flow/settings_2_0.tcl. Release 2.1 (`make release-2.1`)
is release 2.0's function, clock, outline and pins with less power: the
lanes' delay lines as rings of write-once slots, zero a-priori words
skipping their loads, and the router pricing the workload's power in its
route repairs; its patches are in eco/2.1/ and its settings in
flow/settings_2_1.tcl. Release 3.0 (`make release-3.0`) is release 2.1's
function, clocks, modes and ports in the SoC's slot of 200 um by 125 um: a
new floorplan, synthesis and layout in a die of 199.962 by 124.74 um, with
release 2.1's pins in their order on each edge and a denser top mesh for the
slot's bump sites; its patch is in eco/3.0/ and its settings in
flow/settings_3_0.tcl. `make signoff` rebuilds all seven from a clean
checkout and signs each off in its own configuration.

Every release carries the power-up change: after its own reset the core
copies no commit until it has seen the fabric out of reset, so that a
commit request left at 1 by power-up, by scan or by a commit that waited for
the core is cleared by the register file's reset first (Silver-MDET
interface, section Resets). Its RTL and testbench changes are the patches in
eco/power_up/, applied last to each release's copy under
build/.../release/src. Its netlist change is the stage flow/power_up_eco.tcl
on the finished layout of releases 1.0, 2.0, 2.1 and 3.0, which adds three
flip-flops, six gates and a chain of eight buffers (for hold in shift) in
free sites and moves no cell; releases 1.1 to
1.3 are built on release 1.0's layout and carry it from there. Each
release's synthesized netlist for the sign-off is the layout's synthesis
with the same edit (flow/power_up_netlist.tcl). The record of the change is
runs/, record Power-up change.

## Targets and results

Release 1.0 is the layout of commit d0813df's frozen RTL and scripts, the
same up to its finish, byte for byte, as that of whole run 9, with the
power-up stage after it, built from commit bb0fb5c. Its figures come from
the record run of signoff/mdet.toml on that layout and the project's checks
on it (runs/, record Power-up change), unless the row names another run.
Timing on paths through the SRAMs, their power and the drop rest on the
SRAMs' typical views and are estimates.

| Target | Limit | Result | Check |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 0.8888 ns, slack at least 0 | +16.2 ps | sign-off, slack |
| Hold at SS and FF, 8 ps uncertainty, both modes | slack at least 0 | +6.5 ps (FF), +20.6 ps (SS) | sign-off, slack |
| Fabric clock | 2.0 ns | met | sign-off, slack |
| Scan shift mode | 100 MHz, 32 chains | met; 32 chains of 244 to 245 flops shift on the final netlist (16 of each) | sign-off, slack; `make scan-shift` |
| Port budgets (356, 356, 444 ps, AHB-Lite 1.1 ns) | as stated | met | sign-off, sdc and slack |
| Registers on port paths | within 30 ps of the mean arrival | 8.7 ps; clock skew 28.2 ps | sign-off, clocks |
| SRAM clock pins against the registers' mean | within 30 ps at SS and FF | 8.5 ps (SS), 16.9 ps (FF) | `make check-clocks` |
| Throughput, `re_per_kcycle` | at least 495 | 500 on the RTL and the final netlist | bench and gate simulation, test=workload |
| Latency, `latency_cycles` | at most 24 | 20, asserted for every RE on the RTL and the final netlist | bench and gate simulation, test=workload |
| Batch of 256 REs, 3 passes, `batch_cycles` | 1,831 for two carriers of data REs | 1,798 at a decoder turnaround of 100 cycles | bench, test=workload |
| Static drop per rail, SRAMs at 2.5 mW | at most 2.5% | 1.85% | sign-off, ir |
| Power on the workload | none | 73.47 mW at TT | sign-off, power |
| SLVT share | at most 35% of cells | 14.0% of 47,780 placed cells | `make signoff-1.0`, threshold check |
| Die area | 28,400 to 29,000 um2 | 28,926 um2 | sign-off, goals |
| Starting utilization, outline | 46%, 1.6 : 1 | 46.5% after global placement; core 209.52 x 130.95 um | `make ci-flow` |
| Global routing | no overflow | 0 | flow, global route |
| Routing layers | signals M1 to M7, M8 and M9 power | met | sign-off, routing |
| DRC and LVS | no class of error beyond a stock block's | pass | sign-off, drc and lvs |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off, mutants |
| Views in a parent against the flat sign-off | within 5 ps per group | 31 of 32 within 1.5 ps; a-priori input setup at SS 7.2 ps (open) | `make check-views` |

## Release 1.1

Release 1.1 is the ECO stage of commit 328c3da on release 1.0's layout with
the power-up change, built from commit bb0fb5c. The ECO configuration
signoff/mdet_eco.toml gave SIGNOFF PASS with `--record` on that layout,
frozen and equiv included (30 checks passed; runs/, record Power-up change);
the release bars were not run again after the change. Rows that differ from
release 1.0:

| Target | Limit | Result | Check |
|---|---|---|---|
| Core clock, setup at SS | slack at least 0 | +16.2 ps | sign-off, slack |
| Hold at SS and FF, both modes | slack at least 0 | +6.5 ps (FF), +14.1 ps (SS) | sign-off, slack |
| Throughput, latency, batch cycles under SIGN = 1 | equal to SIGN = 0 | 500, 20, 1,798 under both | bench, test=workload |
| Scan shift | 32 balanced chains | 23 chains of 245 and 9 of 246 shift on the ECO netlist | `make r11-scan` |
| Start cells moved or removed | none | none; 1,151 cells added, 1,652 nets rerouted (sign-off count) | sign-off, frozen and goals |
| Equivalence of the ECO netlist with the patched RTL | proved | proved in two steps | sign-off, equiv; `make r11-equiv` |
| Power on the workload | none | 74.13 mW at TT | sign-off, power |
| Static drop per rail | at most 2.5% | 1.85% | sign-off, ir |
| SLVT share | at most 35% | 13.7% of 48,931 placed cells | threshold check |
| Mutants, default draw | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off, mutants |
| Views in a parent | within 5 ps per group | 31 of 32 within 1.8 ps; a-priori input setup at SS 6.5 ps (open) | `make check-views` |

## Release 1.2

Release 1.2 is the ECO stage of commit 24489fe on release 1.1's layout with
the power-up change, built from commit bb0fb5c. Its configuration
signoff/mdet_r12.toml gave SIGNOFF PASS with `--record` on that layout,
frozen, equiv and goals included (30 checks passed; runs/, record Power-up
change); the release bars were not run again after the change. Rows that
differ from release 1.1:

| Target | Limit | Result | Check |
|---|---|---|---|
| REVISION | 0x00000102, bits 15 to 0 settable by metal | 0x0102 from 16 tie pairs, each reaching only its own bit | `make check-spares`; bench, test=registers and reset_access |
| Spare cells | about 2% of placed cells | 962 in 50 complete clusters, 1.93% of 49,941 | `make check-spares` |
| Reach of a complete cluster | every standard cell within 20 um | worst 18.90 um; every spare within 7.75 um of its cluster's centre | `make check-spares` |
| Spare connections | inputs and clocks tied, outputs open, no scan chain, dont_touch | 1,998 inputs and 112 clocks tied, 862 outputs open, all marked | `make check-spares` |
| Start cells moved or removed, clock tree | none, kept | none, kept; 994 cells added (sign-off count), 205 nets rerouted | sign-off, frozen and goals |
| Path groups, SS and FF | lose at most 3 ps or explained | worst loss 1.2 ps (before the power-up change; not run again) | `make r12-report` |
| Views in a parent | within 5 ps per group | 31 of 32 within 2.0 ps; a-priori input setup at SS 5.6 ps (open) | `make check-views` |
| Equivalence of the ECO netlist with the patched RTL | proved | proved in two steps | sign-off, equiv; `make r12-equiv` |
| Power on the workload | none | 74.13 mW at TT, of which the spares leak 0.14 uW | sign-off, power |
| SLVT share | at most 35% | 13.4% of 49,924 placed cells | threshold check |

## Release 1.3

Release 1.3 is the metal-only stage of commit e7c79c2 on release 1.2's
layout with the power-up change, built from commit bb0fb5c. Its
configuration signoff/mdet_r13.toml gave SIGNOFF PASS with `--record` on
that layout, frozen, equiv, goals and the planted fault included (31 checks
passed; runs/, record Power-up change); the release bars were not run again
after the change. Rows that differ from release 1.2:

| Target | Limit | Result | Check |
|---|---|---|---|
| STATUS.DONE | set once for each batch end, cleared by a read, never by a reset alone | 12 bench runs pass; the planted BUSY-edge fault fails 11 of them, a toggle crossing 4 | sign-off, bench and faults |
| REVISION | 0x00000103 by metal | 0x0103 from the ties, bit 0 on its high tie | `make check-spares`; bench, test=registers and reset_access |
| Masks | metal and via layers only | M2 to M7 and V1 to V6; no base layer, M1, M8 or M9 | `make check-masks` |
| Cells added, removed, moved, resized; nets routed | none; those of the change | none placed (1 and 1 by the sign-off's count, see below), 0, 0; 79 nets | sign-off, frozen and goals |
| Base layers, M8, M9 and their vias, clock tree | unchanged | unchanged; 8 new sinks on two ungated leaves | sign-off, frozen |
| Spares used, inventory | from release 1.2's clusters | 32 used, 930 free; 58 cells without a complete cluster within 20 um | `make check-spares` |
| Hold at SS and FF, both modes | slack at least 0 | +6.5 ps (FF), +14.1 ps (SS) | sign-off, slack |
| Scan shift | 32 balanced chains | 15 chains of 245 and 17 of 246 shift on the 1.3 netlist | `make r13-scan` |
| Path groups, SS and FF | lose at most 3 ps or explained | three groups lose more, each by the new logic, with at least 438 ps left (before the power-up change; not run again) | `make r13-report` |
| Views in a parent | within 5 ps per group | 32 of 32, worst 1.6 ps | `make check-views` |
| Power on the workload | none | 74.14 mW at TT | sign-off, power |
| Mutants, default draw | 85% and 70% in control | 30 of 30 and 20 of 20 | sign-off, mutants |

## Release 2.0

![Routed layout of release 2.0: the SRAMs in release 1.3's places, the cells placed and routed again at 1.2 GHz](doc/layout_2_0.png)

The picture is made by `make r20-picture` from the release 2.0 layout.
Release 2.0's layout is the flow of commit e60c5aa with the power-up stage,
built from commit bb0fb5c; up to the flow's finish it is the layout of
`make release-2.0` on a clean clone of commit e60c5aa (runs/, record Release
2.0 run). Release 1.3's RTL placed at 0.8333 ns with +10.9 ps after
placement repair, so no pipeline stage moved (runs/, record Release 2.0
trial). **Release 2.0 is signed off**: the whole sign-off of
signoff/mdet_r20.toml with `--record` on the layout with the power-up
change gave SIGNOFF PASS with 31 checks passed (antenna, levels and record
not applicable), and the project's checks passed on that layout (runs/,
record Power-up change). The release bars were not run again after the
change. The figures come from those runs. Its bench patch corrects how
the bench measures time at the shorter period: measured times are compared
with the period the bench's clock produces (0.834 ns at 1 ps precision)
rather than 0.8333 ns, and the fabric-reset sweep takes its length from
both clock periods (runs/, record Release 2.0 bench correction).

| Target | Limit | Result | Check |
|---|---|---|---|
| Core clock, setup at SS | 0.8333 ns, slack at least 0 | +15.1 ps; goal period_ns at most 0.8334 met | sign-off, slack and goals |
| Hold at SS and FF, both modes | slack at least 0 | +6.3 ps (FF), +17.4 ps (SS) | sign-off, slack |
| Outline, pins, pin order, M8, V8, M9 | release 1.3's | kept; LEF equal to release 1.3's but its first line | sign-off, frozen; pin list in `make r20-signoff` |
| Cycles at every port | release 1.3's | both RTLs under the 2.0 bench (1.3's with `+revision=00000103`): stream ports equal in all 12 runs, AHB-Lite ports equal but for REVISION read data and the bench's REVISION write data; one added cycle fails all 12 | `make r20-traces` |
| Bench runs at 0.8333 ns | all pass | 12 of 12 on the RTL, 24 of 24 on the synthesized and final netlists | sign-off, bench and gatesim |
| Planted faults | caught | 3 of 3; a batch started one cycle late fails the "at once" check (bench's source) and the `in_ready` check (block) | sign-off, faults |
| Throughput, latency, batch cycles, both conventions | 495, 24, 1,831 | 500, 20, 1,798, RTL and final netlist | sign-off, bench and gatesim |
| REVISION | 0x00000200 from tie pairs | 0x0200 from the ties | `make check-spares REVISION_BITS=0x0200`; bench |
| Spares | about 2%, every cell within 20 um | 962 in 50 clusters, 1.93% of 49,936 cells, 19.01 um; fails with 0x0103 | `make check-spares` |
| Power-up with both resets at their minimum length | `in_ready` low and CONFIGURED clear until a commit | held in `reset_order` and both power-up orders, on the RTL, both netlists and four-state | sign-off, bench and gatesim; `make r20-xcheck` |
| Equivalence | proved | sign-off's equiv and rtl; the project's two proofs | sign-off; `make r20-equiv` |
| Scan shift, four-state | 32 chains; no unknown | 32 passed; 6 passed | `make r20-scan`, `make r20-xcheck` |
| Port registers, drop, SLVT | 30 ps, 2.5%, 35% | 14.0 ps, 1.93%, 21.5% | sign-off; threshold check |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, coverage |
| Mutants | 85% and 70% in control | 29 of 30 and 20 of 20 (default draw); seeds 2, 3 and 4 gave 29 of 30 and 17, 19, 19 of 20 before the power-up change and were not drawn again | sign-off, mutants; `--only mutants --seed N` |
| Views in a parent | within 5 ps per group | 32 of 32, worst 1.8 ps | `make check-views` |
| Power on the workload | none | 77.65 mW at TT (release 1.3: 74.14 mW), 699.5 nJ | sign-off, power |

Known for release 2.0:

- The mutant survivors change no output that the interface allows: the low
  tie of a REVISION bit stuck at 0 (default draw and seed 4), and the
  survivors of releases 1.0 and 1.1 at the same places (seeds 2, 3, 4)
  (runs/, record Release 2.0 bench correction).
- The sweep of `done_fabric_reset` spans 14 `hclk` periods with a core cycle
  to spare at any core period; that it starts at relation +7 was seen at
  0.8333 and 0.8888 ns only, and the bench's check of every relation from
  -7 to +7 would fail a period at which it does not.

## Release 2.1

![Routed layout of release 2.1: the SRAMs in release 2.0's places, the cells placed and routed again with the lanes' slot rings](doc/layout_2_1.png)

The picture is made by `make r21-picture` from the release 2.1 layout.
Release 2.1's layout is the flow of commit f55941d with the power-up stage,
built from commit bb0fb5c. **Release 2.1 is not signed off on power**: the
whole sign-off of signoff/mdet_r21.toml gave SIGNOFF OPEN on the standard
cells' power goal alone, with 30 checks passed (antenna, levels and, in the
record run, record not applicable), and the goal stands in signoff/pending
after three attempts (runs/, records Release 2.0 power and Release 2.1
power). The figures come from the record run of that configuration on the
layout with the power-up change (runs/, record Power-up change), and the
project's checks from their runs on that layout.

| Target | Limit | Result | Check |
|---|---|---|---|
| Standard cells' power on the workload at TT | at most 27.44 mW (10% under release 2.0) | 28.55 mW, 6.4% under release 2.0's 30.50 mW (open) | sign-off, goals; `make r21-power` |
| Core clock, setup at SS | 0.8333 ns, slack at least 0 | +7.2 ps; goal period_ns at most 0.8334 met | sign-off, slack and goals |
| Hold at SS and FF, both modes | slack at least 0 | +6.7 ps (FF), +20.1 ps (SS) | sign-off, slack |
| Outline, pins, pin order, M8, V8, M9 | release 2.0's | kept; LEF equal to release 2.0's but its first line; pin list equal to release 2.0's DEF, fails with one pin moved | sign-off, frozen; `make r21-pin-check` |
| Cycles at every port | release 2.0's | both RTLs under release 2.0's runs (2.1's with `+revision=00000201`): 12 of 12 equal, REVISION aside; one added cycle fails all 12 | `make r21-traces` |
| Bench runs at 0.8333 ns | all pass | 12 of 12 on the RTL, 24 of 24 on the synthesized and final netlists | sign-off, bench and gatesim |
| Planted faults | caught | 4 of 4, among them a slot load dropped behind its new clock gate | sign-off, faults |
| Throughput, latency, batch cycles, both conventions | 495, 24, 1,831 | 500, 20, 1,798 | sign-off, bench and gatesim |
| REVISION | 0x00000201 from tie pairs | 0x0201 from the ties; the spare check fails with 0x0200 | `make check-spares REVISION_BITS=0x0201` |
| Spares | about 2%, every cell within 20 um | 962 in 50 clusters, 18.90 um | `make check-spares` |
| Power-up with both resets at their minimum length | `in_ready` low and CONFIGURED clear until a commit | held in `reset_order` and both power-up orders, on the RTL, both netlists and four-state | sign-off, bench and gatesim; `make r21-xcheck` |
| Equivalence | proved | sign-off's equiv and rtl; the project's two proofs | sign-off; `make r21-equiv` |
| Scan shift, four-state | 32 chains; no unknown | 32 passed; 6 passed | `make r21-scan`, `make r21-xcheck` |
| Views in a parent | within 5 ps per group | 32 of 32, worst 1.6 ps | `make check-views` |
| Port registers, drop, SLVT | 30 ps, 2.5%, 35% | 10.2 ps, 1.92%, 18.9% | sign-off; threshold check |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off, coverage |
| Mutants | 85% and 70% in control | 29 of 30 and 20 of 20 (default draw); seeds 2, 3 and 4 gave 29, 28, 29 of 30 and 19, 18, 19 of 20 before the power-up change and were not drawn again | sign-off, mutants; `--only mutants --seed N` |
| Power on the workload | none | 75.74 mW at TT (release 2.0: 77.65 mW), 682.3 nJ; SRAMs' views 47.19 mW (47.15 mW) | sign-off, power |

Known for release 2.1:

- The power goal is missed by 1.11 mW. What remains is the clock energy of
  lane registers that take new data in every busy cycle of the workload,
  a clock tree held by the skew bound with the SRAMs on register leaves,
  and the lanes' arithmetic (runs/, record Release 2.1 power).
- The mutant survivors of the four draws change no output, each with its
  argument (runs/, record Release 2.1 mutants). Three survivors of an
  earlier seed-3 draw, in logic that release 2.1 did not change, are weak
  points of the locked bench. Two were proved unable to change a port
  (`make unit-equivalent`). The third, a wrong compare in the a-priori
  clamp, changes `llr_data`, and a directed test of the project's own that
  sends every a-priori value to every bit kills it at all six positions
  (`make unit-mutants`; runs/, record Release 2.1 bench weak points). The
  locked bench itself still lets it pass.

## Release 3.0

![Routed layout of release 3.0: the SRAM columns against the west and east edges of the smaller die, the lanes between them](doc/layout_3_0.png) ![Routed layout of release 2.1, at the same scale of the page](doc/layout_2_1.png)

The pictures are made by `make r30-picture` and `make r21-picture`, release
3.0 on the left. Release 3.0's layout is the flow of commit 4bf2576 with the
power-up stage, built from commit bb0fb5c. **Release 3.0 fits the slot but
is not signed off on power**: the whole sign-off of signoff/mdet_r30.toml
passed 30 checks, the slot's goals among them, and failed the standard
cells' power goal alone, which stands in signoff/pending after three
floorplans (runs/, record Release 3.0 floorplan). The figures come from the
record run of that configuration on the layout with the power-up change
(runs/, record Power-up change), and the project's checks from their runs on
that layout.

| Target | Limit | Result | Check |
|---|---|---|---|
| Die width, height, area | at most 200.0 um, 125.0 um, 25,000 um2 | 199.962 um, 124.74 um, 24,943 um2 | sign-off, goals |
| Width over height | 1.52 to 1.68 | 1.603 | sign-off, goals |
| Starting utilization | 50% to 60% (release 3.0's outline rule) | 56.0% | `make r30-outline`, CI |
| Standard cells' power on the workload at TT | at most 28.55 mW | 29.13 mW (open; release 2.1: 28.55 mW) | sign-off, goals; `make r30-power` |
| Core clock, setup at SS | 0.8333 ns, slack at least 0 | +13.8 ps | sign-off, slack |
| Hold at SS and FF, both modes | slack at least 0 | +7.6 ps (FF), +20.8 ps (SS) | sign-off, slack |
| Ports and pin order | release 2.1's | kept; the pin order check fails with two pins swapped | sign-off, frozen; `make r30-pin-check` |
| Cycles at every port | release 2.1's | both RTLs under release 2.0's runs: 12 of 12 equal, REVISION aside; one added cycle fails all 12 | `make r30-traces` |
| Bench runs at 0.8333 ns | all pass | 12 of 12 on the RTL, 24 of 24 on the synthesized and final netlists | sign-off, bench and gatesim |
| Planted faults | caught | 4 of 4 (release 2.1's, aimed at the 3.0 copy) | sign-off, faults |
| Throughput, latency, batch cycles, both conventions | 495, 24, 1,831 | 500, 20, 1,798 | sign-off, bench and gatesim |
| REVISION | 0x00000300 from tie pairs | 0x0300 from the ties; the spare check fails with 0x0201 | `make check-spares REVISION_BITS=0x0300` |
| Spares | about 2%, every cell within 20 um | 886 in 46 clusters (1.73% of 51,330 placed cells), 19.06 um | `make check-spares` |
| Global route | no overflow | none; band peaks as release 2.1's but below the east group | runs/, record Release 3.0 floorplan |
| Static drop per rail | 2.5% | 1.36% with 8 VDD and 6 VSS sites | sign-off, ir; `make r30-drop` before routing |
| Port registers, SLVT | 30 ps, 35% | 11.8 ps, 21.6% | sign-off; threshold check |
| Equivalence | proved | sign-off's equiv and rtl; the project's two proofs (layout synthesis against its RTL, the release's netlist against the final one) | sign-off; `make r30-equiv` |
| Scan shift, four-state | 32 chains; no unknown control output | 32 passed; 6 runs passed, the two power-up orders and `reset_order` among them | `make r30-scan`, `r30-xcheck` |
| Power-up with both resets at their minimum length | `in_ready` low and CONFIGURED clear until a commit | held, in the bench runs of `reset_order`, `+power_up=core_first` and `+power_up=hclk_late`; the copy without the change fails them | sign-off, bench and gatesim |
| Views in a parent | within 5 ps per group | 32 of 32, worst 1.9 ps | `make check-views` |
| Coverage, mutants | 90%; 85% and 70% | 100% and 100%; 29 of 30 and 20 of 20 (default draw) | sign-off |
| Power on the workload | none | 76.30 mW at TT, 687.4 nJ; SRAMs' views 47.17 mW | sign-off, power |

Known for release 3.0:

- The power goal is missed by 0.58 mW. Against release 2.1 the clock
  network takes 0.37 mW more, in a tree held to the 30 ps bound with every
  SRAM on a register leaf, and the logic 0.38 mW more, from 1,415 more SLVT
  cells and 3.4% more wire capacitance in a denser centre (runs/, record
  Release 3.0 floorplan).
- The clock tree's skew at SS is 24.3 ps after the tree and 29.3 ps on the
  final layout's extracted wires (`make check-clocks`, bound 30 ps); a small
  change of placement gave 34 ps before the leaves were kept off BUFx4.
- The mutant draws of seeds 2 to 4 were not repeated, since the RTL differs
  from release 2.1's in the REVISION constant alone.
- The project's directed test and its unit targets (`make unit-tests
  unit-mutants unit-equivalent`) run on release 2.1's copy, whose modules
  release 3.0 shares unchanged.

## Status

Every release carries the power-up change, and every layout is built from
commit bb0fb5c: the flow of each release as it was released, up to its
finish, with the power-up stage after it for releases 1.0, 2.0, 2.1 and
3.0, and the ECOs of releases 1.1 to 1.3 on release 1.0's changed layout.
The whole sign-off of each configuration ran with `--record` on the working
machine, one at a time, and the project's checks of each release ran on its
layout (runs/, record Power-up change):

| Release | Configuration | Verdict | Passed | Open or failed | Setup at SS (ps) | Hold FF, SS (ps) | Power (standard cells), mW | Drop |
|---|---|---|---|---|---|---|---|---|
| 1.0 | signoff/mdet.toml | SIGNOFF PASS | 30 | none | +16.2 | +6.5, +20.6 | 73.47 (27.92) | 1.85% |
| 1.1 | signoff/mdet_eco.toml | SIGNOFF PASS | 30 | none | +16.2 | +6.5, +14.1 | 74.13 (28.58) | 1.85% |
| 1.2 | signoff/mdet_r12.toml | SIGNOFF PASS | 30 | none | +16.3 | +6.5, +14.1 | 74.13 (28.58) | 1.85% |
| 1.3 | signoff/mdet_r13.toml | SIGNOFF PASS | 31 | none | +16.3 | +6.5, +14.1 | 74.14 (28.59) | 1.85% |
| 2.0 | signoff/mdet_r20.toml | SIGNOFF PASS | 31 | none | +15.1 | +6.3, +17.4 | 77.65 (30.50) | 1.93% |
| 2.1 | signoff/mdet_r21.toml | SIGNOFF OPEN | 30 | goals | +7.2 | +6.7, +20.1 | 75.74 (28.55) | 1.92% |
| 3.0 | signoff/mdet_r30.toml | SIGNOFF OPEN | 30 | goals | +13.8 | +7.6, +20.8 | 76.30 (29.13) | 1.36% |

The release bars of release 3.0 (`signoff run signoff/mdet_r30.toml
--release`) passed 31 checks, the record among them, and failed the power
goal alone, as that goal is open. `make signoff`, and the release bars of
releases 1.0 to 2.1, were not run after the change, and no clean-clone run
of the sign-off was made after it. Releases 2.1 and 3.0 are not signed off on power, and their goals
stand in signoff/pending. In releases 1.0 to 1.2 the check of the views in a
parent misses at one group, as before the change, and that miss stands in
signoff/pending too, so `make signoff`, `make release`, `make release-1.1`,
`make release-1.2`, `make release-2.1` and `make release-3.0` exit with a
failure.

RTL freeze is declared at commit fd4d54f. The frozen RTL, model, testbench,
constraints and layout scripts have not changed since; the releases change
them only by the patches in eco/, eco/1.2/, eco/1.3/, eco/2.0/, eco/2.1/,
eco/3.0/ and eco/power_up/, their ECO stages, the power-up stage after the
flow's finish, release 2.0's constraints and the settings of releases 2.0 to
3.0. The
view script gained a setting that only release 1.3's and later views use,
the floorplan, placement and clock tree scripts gained settings that only
release 2.0 and later set (the pin list, the spare clusters and the SRAM clock
leaves), the common setup of the stages a setting that only release 2.1 and
3.0 set (the pricing of the workload's power), and the macro placement, the
SRAM clock joins, the global route's repairs and the floorplan check settings
that only release 3.0 sets (bank 2's step, the leaves tried for each SRAM,
the kept port buffers, the slot's outline rule). The layouts up to the
flow's finish rebuild as before the power-up change; the final layouts and
their checksums are those of the release notes.

Closed for the power-up change: the RTL change in every release, reviewed
before any layout (doc/design_review.rst, rows 59 to 62); the interface's
rule that the resets overlap at power-up and after scan shift, and the loss
of a commit cut by a fabric reset just after a core reset; the bench test
`reset_order` and the power-up orders `+power_up=core_first` and
`+power_up=hclk_late` in the benches of all releases, which fail on the
copies without the change and pass with it, in the sign-off's runs and in
the four-state check; the power-up stage on the finished layouts of
releases 1.0, 2.0, 2.1 and 3.0, with no cell moved, and the ECOs of 1.1 to
1.3 on 1.0's changed layout; the sign-off of every configuration with
`--record`, the project's checks of every release and the views rebuilt
(runs/, record Power-up change). Open for the power-up change: `make
signoff` on a clean clone, the release bars of releases 1.0 to 2.1, the
mutant draws of other seeds, and a direct proof of the changed RTL against
the edited netlist, which ran out of its budget; the sign-off's rtl check
stands for it.

Closed for release 3.0: where release 2.1's area and routes go, the outline
derived from them with its own rule (the largest core that the slot holds,
56.0% starting utilization, width over height 1.603), the drop analysed on
the planned grid before routing with the slot's 8 VDD and 6 VSS bump sites
(1.18% and 1.50% at the floorplan, 1.36% signed off), the review of the
floorplan plan (doc/design_review.rst, rows 48 to 58), three floorplans each
from the cause that the one before showed, with no global-route overflow
(runs/, record Release 3.0 floorplan); the pins of release 2.1 on their edges
and in their order (frozen passes, and the project's pin order check fails
with two pins swapped); REVISION 0x00000300 from the ties, the spare check
failing with 0x0201; the port traces against release 2.1; release 2.1's
faults in the 3.0 copy; equivalence, scan shift and four-state on the 3.0
netlist; views/3.0 under [[rebuilt]] and the integration notes' section
Release 3.0; CI of the 3.0 configuration. Open for release 3.0: the standard
cells' power goal (29.12 against 28.55 mW).

Closed for release 2.1: where release 2.0's power goes, by kind, unit and
register group (runs/, record Release 2.0 power); the slot rings and the
zero skips, reviewed before they were written (doc/design_review.rst, rows
35 to 47); the layout in release 2.0's outline, pins, mesh and bump sites
(frozen passes, pin list checked against release 2.0's DEF); REVISION
0x00000201 from the ties; equivalence, scan shift, four-state and port
traces; the faults, among them a dropped slot load; views/2.1 under
[[rebuilt]]. Open for release 2.1: the standard cells' power goal (28.54
against 27.44 mW). The three weak points of the locked bench listed above
are judged in the record Release 2.1 bench weak points.

Closed for release 2.0: the trial at 0.8333 ns and the decision to move no
stage; the layout in release 1.3's outline with its pins, mesh and bump
sites (frozen passes); spare clusters and REVISION ties placed by the flow,
with the spare check passing and seen to fail on 0x0103; equivalence,
scan shift, four-state and views checks on the 2.0 netlist and views; the
port-trace comparison with release 1.3 under one bench, seen to fail with
one added cycle; views/2.0 under [[rebuilt]] and the integration notes'
section Release 2.0; CI of the 2.0 configuration; the bench's measurement of
time at the shorter period, corrected in the 2.0 bench patch and tested by
two planted faults (doc/design_review.rst, row 34); the whole sign-off and
the release bars at 0.8333 ns, SIGNOFF PASS. Nothing of release 2.0 is
open.

Closed for release 1.3: STATUS.DONE through a four-phase handshake, specified
in the interface and the specification and reviewed at resets, reads meeting
completions and back-to-back batches (doc/design_review.rst, rows 25 to 33);
the metal-only stage on release 1.2's spares with the clock leaves, scan
chains and hold in `shift` that the change needed; REVISION 0x00000103 by a
tie move; the configuration with base layers, M8, M9 and their vias kept; the
two proofs of equivalence; the spare check's list of spares in use and
inventory; the mask comparison; the cause of the views miss, fixed for release
1.3's views (runs/, record Hand-off views in a parent).

Closed for release 1.2: spare clusters in free sites of release 1.1's layout,
their mix, pattern, thresholds and connections (doc/eco_1_2.rst), and the
spare check that measures them, with each spare within 10 um of its
cluster's centre (doc/design_review.rst, row 24); REVISION 0x00000102 from 16 tie pairs, each
reaching only its own bit, in the interface, the specification and the
integration notes; the ECO configuration with placement, pins, pin order,
outline and clock tree kept; equivalence with the patched RTL; `make
signoff` over all three releases (doc/design_review.rst, row 22).

Closed for release 1.1: the sign convention and REVISION, specified in the
interface and the specification and reviewed at mode changes (doc/design_review.rst,
rows 17 to 21); the ECO stage with cells in free sites, no start cell moved or
removed, new flip-flops on their domain's clock leaves and in the nearest
chains of the shortest length; equivalence of the ECO netlist with the patched
RTL; the testbench runs for SIGN = 1 with workload figures equal to SIGN = 0;
the cover abstract LEF of all releases and its check.

Open and known weak points:

- The views check misses its 5 ps bound at the setup of the a-priori inputs
  at SS in releases 1.0 to 1.2: 94.8 ps in the parent against 102.0 ps flat,
  95.1 against 101.6 ps, and 95.3 against 100.8 ps, on the layouts with the
  power-up change. The router writes those views timing the two inputs of an
  AO332x1 on one net as switching together, more than the sign-off's timer.
  The views of these releases are made as when they were released; release
  1.3's and later time each input alone and pass.
- The sign-off counts a cell only while a pin of it is on a net. It reports
  the high tie of REVISION bit 0 as added and the low tie as removed in
  release 1.3, though both keep their places (base_layers finds no change),
  so the goals of signoff/mdet_r13.toml allow one of each where the change
  adds and removes none. In release 1.2 it counted 994 cells added where the
  stage added 1,010.
- BUSY falls for one core cycle between batches that follow each other with
  no gap, as in every release; the bench's strict `busy_level` run fails on it
  and is kept outside the sign-off's runs (doc/design_review.rst, row 32).
  DONE is the flag for the end of a batch.
- After release 1.3, 58 standard cells have no complete spare cluster within
  20 um, since c00, c01, c06 and c49 are partly used.
- Completions in the last 8 `hclk` and 8 `clk` cycles before a core reset
  takes effect may be lost, as the specification states. The bench excuses
  exactly that window, 23.1 ns at 0.8888 ns (about 11.6 `hclk` cycles) and
  22.7 ns at 0.8333 ns, and requires every earlier completion to be
  reported.
- The ECO netlists are proved equal to the patched RTL in two proofs (RTL
  against its synthesis, then that netlist against the ECO's), since one
  direct proof of release 1.1 ran out of its budget without an answer.
- The extrinsic negation leaves the LLR port's output register +52.5 ps at SS,
  against +265.7 ps in release 1.0.
- Mutant survivors on the patched RTL: none in the default draw of releases
  1.1 to 1.3; in draws of seeds 2, 3 and 4 on release 1.1 the release 1.0
  survivors remain, each shown to change no output that the interface allows
  (runs/, records Mutant survivors and back-pressure timing, Release 1.1
  bench). Draws of other seeds were not run on releases 1.2 and 1.3; those of
  release 2.0 ran at 0.8333 ns, with the same survivors (section Release 2.0).
- The SRAMs have typical timing views and no layout, so their paths, power
  and the drop are estimates, and the GDS holds them as empty cells.
- The views have not been read in the SoC's own floorplan.
- The limits file plans 96,000 cells, twice the requirements' figure of
  about 48,000. The size check passes against it.
- Flat timing across a hierarchy does not apply, since the macro is one flat
  level.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, for release 1.0 and for the patched copies of releases 1.1 to 1.3,
the flow through global placement with its floorplan and threshold checks,
the proof that the placed netlist equals the RTL, the early sign-off run on
the placed DEF, the scan shift simulation on that netlist and the four-state
reset check; then, for release 2.0, its configuration's lock, design, bench,
coverage and mutant checks, its flow through global placement with the
floorplan and threshold checks, the proof of its placed netlist and its
early sign-off run, and the same for releases 2.1 and 3.0 (`make r21-ci`,
`make r30-ci`, the latter with the floorplan check of the slot); last,
the project's directed test of release 2.1 with the mutants it must kill
and the proofs of two mutants (`make unit-mutants`, `make
unit-equivalent`). It passed in 1,189 s on a clean clone of commit 09da36f
with an empty HOME and no other runs on the machine, and in 2,110 s on a
clean clone of commit 17b02b4 beside whole sign-off runs (runs/, record
Power-up change).

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `groute`, `route`, `gds` | the flow, one stage at a time, each saved as a database and a DEF under build/ |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, final netlist, SPEF at both corners, SDC of each mode, parent budgets |
| `make check-views` | a parent of one instance built from the views alone, against the sign-off's port slacks |
| `make signoff` | rebuilds releases 1.0 to 3.0 to GDS and views, and runs the whole sign-off of each configuration with the project's own checks on each layout; fails if any fails |
| `make signoff-1.0`, `make release` | release 1.0 alone: its whole sign-off and checks, then its release bars |
| `make r11-src`, `r11-synth`, `r11-eco`, `r11-gds`, `r11-views`, `r11-equiv` | release 1.1: patched copy, its synthesis, the ECO stage on release 1.0's final database, GDS, views, equivalence |
| `make r11-signoff`, `make release-1.1` | the ECO configuration's sign-off with the project's own checks on the ECO layout, then its release bars |
| `make r11-report`, `make r11-picture` | touched groups before and after the ECO, and the picture of its cells |
| `make r12-src`, `r12-synth`, `r12-eco`, `r12-gds`, `r12-views`, `r12-equiv` | release 1.2: patched copy, its synthesis, the ECO stage on release 1.1's final database, GDS, views, equivalence |
| `make r12-signoff`, `make release-1.2` | the 1.2 configuration's sign-off with the project's own checks (spare check included) on its layout, then its release bars |
| `make r12-report`, `make r12-picture` | every group of the path report at SS and FF on releases 1.1 and 1.2, and the picture of the spare clusters |
| `make r13-src`, `r13-synth`, `r13-eco`, `r13-gds`, `r13-views`, `r13-equiv` | release 1.3: patched copy, its synthesis, the metal-only stage on release 1.2's final database, GDS, views, equivalence |
| `make r13-signoff`, `make release-1.3` | the 1.3 configuration's sign-off with the project's own checks (spare check and mask comparison included) on its layout, then its release bars |
| `make r13-report`, `make r13-picture` | every group of the path report at SS and FF on releases 1.2 and 1.3, and the picture of the spares in use and the nets routed again |
| `make r20-src`, `r20-synth`, ..., `r20-gds`, `r20-views`, `r20-equiv` | release 2.0: patched copy, its flow stage by stage to GDS under build/r20, views, equivalence |
| `make r20-signoff`, `make release-2.0` | the 2.0 configuration's sign-off with the project's checks (views, clocks, bump sites, spares, scan, four-state, threshold share, port traces, pin list), then its release bars |
| `make r20-trial`, `make r20-placed-groups` | release 1.3's RTL placed at 0.8333 ns, and the worst placed path of each group |
| `make r20-report`, `make r20-picture`, `make r20-traces` | every group at SS and FF on releases 1.3 and 2.0, the 2.0 picture, and the port traces of both releases compared |
| `make r20-bench-0888 [MUTANT_SEED=N]` | bench, coverage and a mutant draw of release 2.0's RTL and bench at 0.8888 ns, release 1.3's period; no sign-off |
| `make r20-ci`, `make r20-pin-list` | release 2.0's part of `make ci`; the pin list written from release 1.3's final DEF |
| `make r20-power` | release 2.0's power by kind and unit, and the clock edges of every register group on the workload |
| `make r21-src`, `r21-synth`, ..., `r21-gds`, `r21-views`, `r21-equiv` | release 2.1: patched copy, the workload dump that prices power, its flow stage by stage to GDS under build/r21, views, equivalence |
| `make r21-signoff`, `make release-2.1` | the 2.1 configuration's sign-off with the project's checks (views, clocks, bump sites, spares, scan, four-state, threshold share, port traces, pin list, power beside release 2.0's), then its release bars |
| `make r21-traces`, `r21-pin-check`, `r21-power`, `r21-report`, `r21-picture`, `r21-ci` | port traces of releases 2.0 and 2.1 (`TRACES_SHIFT=1` must fail), the pin list against release 2.0's DEF (`R21_PIN_MOVE=1` must fail), power figures beside release 2.0's, groups, picture, and release 2.1's part of `make ci` |
| `make r30-src`, `r30-synth`, ..., `r30-gds`, `r30-views`, `r30-equiv` | release 3.0: patched copy, workload dump, its flow stage by stage to GDS under build/r30 in the slot's outline, views, equivalence |
| `make r30-signoff`, `make release-3.0` | the 3.0 configuration's sign-off with the project's checks (views, clocks, bump sites, spares, scan, four-state, threshold share, outline, port traces, pin order, power beside release 2.1's), then its release bars |
| `make r30-pin-map`, `r30-pin-check [R30_PIN_SWAP='A B']` | release 2.1's pins mapped onto the new edges in their order (writes flow/pins_3_0.txt), and the final layout's pins against that list and release 2.1's order (two swapped pins must fail) |
| `make r30-drop [DROP_STAGE=place]`, `r30-area`, `r30-bands`, `r21-area`, `r21-bands` | the early drop analysis before routing, area by kind and density by region, global-route usage by band and layer |
| `make r30-traces`, `r30-power`, `r30-report`, `r30-picture`, `r30-congestion`, `r30-ci` | port traces of releases 2.1 and 3.0, power beside release 2.1's, groups, picture, congestion maps of both releases, release 3.0's part of `make ci` |
| `make r30-trial r30-power-trial R30_TRIAL=... R30_TRIAL_SETTINGS=...` | a trial layout of release 3.0 with settings of its own in a folder of its own, and its power |
| `make r10-src`, `release-synth`, `r10-equiv` | release 1.0's copy with the power-up change, the layout's synthesis with the power-up edit, and the proofs of the final netlist |
| `make r11-release-src` to `r30-release-src`, `r11-release-synth` to `r30-release-synth` | each release's copy with the power-up change, which its sign-off and benches use, and its synthesized netlist with the power-up edit |
| `make unit-tests`, `unit-mutants`, `unit-equivalent` | the project's directed test of release 2.1's RTL (every a-priori value at every bit), the same test on each mutant that it must kill, and the proofs that two mutants change no port |
| `make check-spares CHECK_LAYOUT=...` | the spare clusters and REVISION ties of a final layout against the rules of release 1.2, with the spares in use and the inventory after a change |
| `make check-masks MASKS_OLD=... MASKS_NEW=...` | the layers whose geometry differs between two GDS files; fails if a base layer differs |
| `make report-groups` | worst routed path of each group of the data flow, and congestion by region |
| `make layout-picture`, `make unit-picture` | the pictures of the README and of the specification's floorplan |
| `make cell-counts` | cells by unit |

A stage runs again only when the content of its inputs changes. Make build/ a
link to a folder outside the checkout before the first run.

The installed sign-off command `signoff` is needed (version 1.6d made the
records Release 1.3 run and Release 2.0 run); it is the project's
sign-off, and its configurations are signoff/mdet.toml (release 1.0),
signoff/mdet_eco.toml (1.1), signoff/mdet_r12.toml (1.2),
signoff/mdet_r13.toml (1.3), signoff/mdet_r20.toml (2.0),
signoff/mdet_r21.toml (2.1), each with the
locked limits signoff/mdet.limits.toml, and signoff/mdet_r30.toml (3.0) with
the locked limits signoff/mdet_r30.limits.toml. The synthesis, layout, equivalence and simulation
tools, their versions and the steps each runs are listed in tools/README.rst.
OpenROAD, KLayout (with its Python module, for the mask comparison),
Verilator, ImageMagick, Python 3 and Tcl are used as installed.

## Contents

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review table, integration notes, release notes |
| views/ | committed hand-off views of release 1.0, and of releases 1.1 to 3.0 under views/1.1/, views/1.2/, views/1.3/, views/2.0/, views/2.1/ and views/3.0/ |
| eco/ | the release 1.1 changes to RTL, model, testbench and bench list, as patches, under eco/1.2/, eco/1.3/, eco/2.0/, eco/2.1/ and eco/3.0/ those of releases 1.2 to 3.0, under eco/power_up/ the power-up change of every release (its RTL patch, and the bench and run list patches of each release's bench), and under eco/1.3/faults/, eco/2.0/faults/, eco/2.1/faults/ and eco/3.0/faults/ the faults that each sign-off plants |
| rtl/ | SystemVerilog of the macro, one module per file |
| sim/ | simulation models of the SRAM macros and of the kit cells that the RTL instantiates |
| model/ | bit-exact reference model, and the generator of its tables |
| tb/ | self-checking testbench and the scan shift bench |
| constraints/ | SDC of the modes func and shift, and func_2_0.sdc of release 2.0 |
| flow/ | layout scripts: floorplan, grid, placement, scan, clock tree, routing, ECOs, views |
| scripts/ | the project's own checks (floorplan, threshold share, clocks, bump sites, views, spares, masks) |
| signoff/ | sign-off configuration and locked limits |
| runs/ | table of runs and their records, and the recorded sign-off figures |
| tools/ | everything that names the tools of the flow |
