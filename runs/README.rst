Runs
====

Each row is a run that decided something. Timing of a sign-off run is the
sign-off command's own (setup at SS in ``func``, hold the worst of every mode
and corner). Timing of a flow run is the flow's estimate at the stage reached,
on extracted wires once routed. Area is the flow's design area, standard
cells and the eight SRAMs (6,320 um2) together. DRC counts the router's
markers, since the DRC deck itself has passed on every GDS it was given.
The last column names the record that follows, by its title's first words.

======================= =============== ======== ======== ========= ======== === ========== ================
Run                     Stage reached   WNS (ps) TNS (ps) Hold (ps) Overflow DRC Area (um2) Record
======================= =============== ======== ======== ========= ======== === ========== ================
First placement         placement       +14.4    0        -3.1                              Placed timing
Reset bypass rebuilt    placement       +15.0    0        -3.4                   12,878     Placed timing
Placement, SRAM gap     placement       +17.3    0        -2.2                   12,891     Placed timing
Tree on shared leaves   clock tree      +17.8    0        +5.1                   13,250     SRAM clock pins
Tree on own SRAM leaves clock tree      +17.7    0        +5.8                   13,229     SRAM clock pins
First route             detailed route  +17.8    0        +7.3      0        2   13,393     Stacked SRAMs
First sign-off timing   sign-off timing +21.2    0        -57.1     0        2   13,393     Hold in shift
Whole run 1             sign-off        +22.8    0        +7.1      0        2   13,420     Static drop
Whole run 2, M7 at 10.8 sign-off        +21.5    0        +7.3      0        2   13,419     Static drop
Whole run 3, clusters   sign-off        +21.0    0        +5.3      0        2   13,374     Scan enable slew
Whole run 4             sign-off        +21.4    0        +5.3      0        2   13,374     Scan enable slew
Whole run 5             sign-off        +21.0    0        +6.9      0        2   13,416     Whole runs
Whole run 6, SRAM gap   sign-off        +23.9    0        +6.8      0        0   13,401     Whole runs
Whole run 7             sign-off        +23.9    0        +6.8      0        0   13,401     Whole runs
Whole run 8, SRAM join  sign-off        +22.2    0        +6.7      0        0   13,419     SRAM clock arrival
Two clean builds        GDS             +10.5    0        +6.9      0        0   13,365     Repeatability
Whole run 9, SRAM wires sign-off        +16.2    0        +6.5      0        0   13,280     Hold padding
Release run             sign-off        +16.2    0        +6.5      0        0   13,280     Release run
Cover abstract          views           +16.2    0        +6.5      0        0   13,280     Hand-off views
ECO, first placement    ECO route       -1338.5           -40.7                                 Release 1.1 ECO
ECO, SPEF read back     ECO route       -250.2            +6.9                                  Release 1.1 ECO
ECO, fast negation      ECO route       -23.7             +6.9                                  Release 1.1 ECO
ECO, stitch by slack    ECO route       +10.5    0        +6.9               0   13,506     Release 1.1 ECO
ECO sign-off            sign-off        +16.2    0        +6.5      0        0   13,421     Release 1.1 ECO
Release 1.1 run         sign-off        +16.2    0        +6.5      0        0   13,421     Release 1.1 run
ECO 1.2, chained gates  ECO route       +10.5    0        +6.9               0   13,636     Release 1.2 ECO
ECO 1.2, first sign-off sign-off        +16.2    0        +6.5      0        0   13,550     Release 1.2 ECO
ECO 1.2, own register   ECO route       +10.5    0        +6.9               0   13,636     Release 1.2 ECO
ECO 1.2 sign-off        sign-off        +16.2    0        +6.5      0        0   13,550     Release 1.2 ECO
Candidate 1.2, afd7e4e  sign-off        +16.2    0        +6.5      0        0   13,550     Release 1.2 ECO
ECO 1.2, off SRAMs      ECO route       +10.5    0        +6.9               0   13,629     Release 1.2 ECO
ECO 1.2, 50 clusters    sign-off        +16.2    0        +6.5      0        0   13,543     Release 1.2 ECO
Release 1.2 run         sign-off        +16.2    0        +6.5      0        0   13,543     Release 1.2 run
ECO 1.3, reset copy     ECO route       +10.5    0        +6.9               0   13,629     Release 1.3 ECO
ECO 1.3, first timing   sign-off timing +16.2    0        -51.9     0        0   13,543     Release 1.3 ECO
ECO 1.3, c02 and c11    sign-off        +16.2    0        +6.4      0        0   13,543     Release 1.3 ECO
ECO 1.3, c49 and c06    sign-off        +16.2    0        +6.5      0        0   13,543     Release 1.3 ECO
Release 1.3 run         sign-off        +16.2    0        +6.5      0        0   13,543     Release 1.3 run
Release 2.0 trial       placement       +10.9    0        -4.2                   12,975     Release 2.0 trial
Release 2.0, placed     placement       +9.9     0        -4.4                   13,056     Release 2.0, first
Release 2.0, tree       clock tree      -11.1    -172.7   +1.3                   13,429     Release 2.0, first
Release 2.0, first      sign-off        +14.1    0        +6.8      0        0   13,662     Release 2.0, first
Release 2.0, 1.3 pins   placement       +14.5    0        -2.4                   13,100     Release 2.0, pin-compatible
Release 2.0, 1.3 pins   global route    +9.4     0        +6.3      0            13,581     Release 2.0, pin-compatible
Release 2.0, record     sign-off        +15.1    0        +6.3      0        0   13,581     Release 2.0, pin-compatible
Release 2.0 run 00a01ca sign-off        +15.1    0        +6.3      0        0   13,581     Release 2.0 run
Release 2.0 bench fix   sign-off        +15.1    0        +6.3      0        0   13,581     Release 2.0 bench
Release 2.0 run e60c5aa sign-off        +15.1    0        +6.3      0        0   13,581     Release 2.0 run
Release 2.1, rings      detailed route  +11.5    0        +6.7      0            13,957     Release 2.1 power
Release 2.1, zero skip  detailed route  +8.8     0        +7.1      0            14,028     Release 2.1 power
Release 2.1, priced     detailed route  +8.2     0        +5.7      0            13,842     Release 2.1 power
Release 2.1, record     sign-off        +7.2     0        +6.7      0        0   13,897     Release 2.1 run
Release 2.1 run 9795d6c sign-off        +7.2     0        +6.7      0        0   13,897     Release 2.1 run
Release 3.0 floorplan 1 sign-off        +13.6    0        +6.6      0        0   13,986     Release 3.0 floorplan
Release 3.0 run 3       clock tree                                                          Release 3.0 floorplan
Release 3.0 floorplan 2 sign-off        +16.5    0        +8.1      0        0              Release 3.0 floorplan
Release 3.0, record     sign-off        +13.8    0        +7.6      0        0   13,914     Release 3.0 sign-off
Power-up, 3.0 record    sign-off        +13.8    0        +7.6      0        0   13,916     Power-up change
Power-up, 2.1 record    sign-off        +7.2     0        +6.7      0        0   13,899     Power-up change
Power-up, 2.0 record    sign-off        +15.1    0        +6.3      0        0   13,583     Power-up change
Power-up, 1.3 record    sign-off        +16.3    0        +6.5      0        0   13,631     Power-up change
Power-up, 1.2 record    sign-off        +16.3    0        +6.5      0        0   13,631     Power-up change
Power-up, 1.1 record    sign-off        +16.2    0        +6.5      0        0   13,508     Power-up change
Power-up, 1.0 record    sign-off        +16.2    0        +6.5      0        0   13,368     Power-up change
======================= =============== ======== ======== ========= ======== === ========== ================

Whole run 1 also reported DRC and LVS as errors, because the GDS had been
deleted by the final stage and not written again (a fault of the Makefile
since mended). Both passed on the same layout in a separate run.

ECO 1.2, chained gates is the first layout of release 1.2, whose REVISION
gates of bits 6, 10 and 14 came out in a chain; the spare check fails on it.
ECO 1.2, first sign-off ran on that layout and failed at frozen (clock_tree
counted the spare flip-flops as added sinks) and at record (no row yet for
the configuration); every other check passed.

Candidate 1.2 is ``make release-1.2`` and ``make signoff`` on clean clones of
commit afd7e4e, which gave SIGNOFF PASS in every configuration; its layout
had a spare cluster split across an a-priori bank and was replaced (record
Release 1.2 ECO).

ECO 1.3, reset copy is the first layout of release 1.3, whose handshake took
the core reset from the pipeline copy beside pass control; the netlist proof
ended without an answer. ECO 1.3, first timing ran the logic, timing and
layout checks on the next layout and failed at hold in ``shift`` only. ECO
1.3, c02 and c11 held, with 6.4 ps at the worst path, but left 1,428 cells
without a complete spare cluster within 20 um, and was replaced (record
Release 1.3 ECO).

Release 2.0, first is the first layout of release 2.0, whose pins were
placed from its own netlist; frozen failed on pins and pin order. Release
2.0, 1.3 pins is the layout with each signal pin where release 1.3 has it,
and Release 2.0, record the whole sign-off of that layout with ``--record``,
which left open only the bench, coverage, mutants and gate simulation, on
two runs of the locked bench that fail at 0.8333 ns (record Release 2.0,
pin-compatible layout and sign-off). Release 2.0 run 00a01ca is the release
run with those two runs failing. Release 2.0 bench fix is the whole sign-off
with the 2.0 bench patch's corrections, SIGNOFF PASS on the same layout
(record Release 2.0 bench correction), and Release 2.0 run e60c5aa the
release run of the corrected bench, SIGNOFF PASS with the release bars
(record Release 2.0 run).

Release 2.1, rings, zero skip and priced are the three attempts on the
standard cells' power, each with its own sign-off power check (28.93 to
29.34 mW, record Release 2.1 power, where the other trials are listed);
their WNS and hold are the flow's on extracted wires. Release 2.1, record
is the whole sign-off of commit f55941d with ``--record``, SIGNOFF OPEN on
the power goal alone (record Release 2.1 run). Release 2.1 run 9795d6c is
release 2.1's part of ``make signoff`` on a clean clone of commit 9795d6c,
with the same layout and figures.

Release 3.0 floorplan 1 is the first layout in the slot, whose sign-off
failed on a missing port buffer and 13 pins across the east edge's middle
besides the power goal (29.50 mW) and the views and record rows that were
not yet committed. Release 3.0 run 3 is the layout that
followed, whose tree missed the flow's skew bound (33.8 ps) and stopped the
flow there. Release 3.0 floorplan 2 passed every check of the sign-off but
the power goal (29.22 mW), and Release 3.0, record is the whole sign-off of
the third floorplan with ``--record`` on commit 4bf2576, which failed the
power goal alone (29.12 mW, record Release 3.0 sign-off).

The Power-up rows are the whole sign-off of each configuration with
``--record`` on the layouts of commit bb0fb5c, which carry the power-up
change, one run at a time on the working machine; their area is the flow's
design area of the final layout. A first set of these runs, two at a time,
ended when the machine ran out of memory, and the runs of release 3.0 and
1.0 before it found the faults that the record Power-up change lists.
