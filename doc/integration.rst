Silver-MDET integration notes
=============================

Silver-MDET is a soft-output MIMO demapper for up to four layers per RE,
delivered as one ASAP7 hard macro named ``mdet``. It takes filtered symbols and
gains from the channel pre-processor on its west edge, exchanges extrinsic and
a-priori LLRs with the LDPC decoder on its east edge, and is programmed over
AHB-Lite on its south edge. The SoC carries four instances. The function, the
pipeline and the physical plan are given in the Silver-MDET specification, and
the ports, registers and protocol rules in the Silver-MDET interface document.

The macro measures 213.84 um by 135.27 um and holds 47,763 placed cells and
eight SRAMs. At the slow corner it meets 1.125 GHz with 16.2 ps of setup
slack, its static drop is 1.85% of the supply at 73.5 mW on the workload, and
it passed the whole sign-off run of its own level (whole run 9 in the runs
table). Figures that rest on the SRAMs' typical views are estimates.

Views
-----

``make views`` builds every view below into ``build/views`` from the final
layout, and ``make check-views`` reads them as a parent would. The LEF, both Liberty
files, both SDC files of the block and both budget SDC files are also
committed under ``views/``, and the sign-off run fails when a rebuilt one
differs from its committed copy. The GDS, the netlist and the SPEF files are
only built, and ``make views`` lists their SHA-256 in ``SHA256SUMS`` beside
them.

Release 1.1 has the same ports, pins and outline, and its LEF differs from
release 1.0's only in its first line. ``make r11-views`` builds its views into
``build/r11/views``, and the committed copies lie under ``views/1.1/``.
Release 1.2 adds spare cells and metal-programmable REVISION bits to the
layout of release 1.1 (section Spare cells) and keeps its ports, pins, outline
and function. ``make r12-views`` builds its views into ``build/r12/views``,
and the committed copies lie under ``views/1.2/``. Software tells the releases
apart by REVISION (0x014), and with SIGN clear release 1.1 behaves exactly as
release 1.0.

=================== ============================ ==========================================
View                File                         Content
=================== ============================ ==========================================
GDS                 ``mdet.gds``                 layout of the macro, the SRAMs as
                                                 empty cells of their own names
LEF                 ``mdet.lef``                 cover abstract with signal pins, M1 to
                                                 M7 obstructed, supply straps and pins
Liberty             ``mdet_slow.lib``,           timing model at SS (0.63 V, 100 C) and
                    ``mdet_fast.lib``            FF (0.77 V, 0 C)
Netlist             ``mdet.v``                   final netlist after routing, scan chains
                                                 stitched, without taps and fillers
SPEF                ``mdet_slow.spef``,          parasitics of the final layout
                    ``mdet_fast.spef``
SDC                 ``mdet_func.sdc``,           constraints of the modes ``func`` and
                    ``mdet_shift.sdc``           ``shift``
Budget SDC          ``mdet_budget_slow.sdc``,    constraints of a parent that holds one
                    ``mdet_budget_fast.sdc``     ``mdet``, at SS and FF
=================== ============================ ==========================================

The LEF is a cover abstract, written by ``flow/cover_lef.tcl`` from the final
database. It obstructs M1 to M7 over the whole die except for a cut-out at each
signal pin, holds the 24 supply straps of M8 as obstructions and the supply
pins ``VDD`` and ``VSS`` on M9, and names no implant, well or device layer.
The signal pins lie on the edges given in section Pins. A cut-out is the track
of a minimum-width wire from the die edge to the inner end of the pin, widened
on every side by the minimum spacing of the layer. Sizes are given as width by
depth from the edge:

===== ========== ==== ================ ================ ========================
Layer Edges      Pins Pin (um)         Cut-out (um)     Width, spacing (um)
===== ========== ==== ================ ================ ========================
M5    south      156  0.024 by 0.084   0.072 by 0.108   0.024, 0.024
M6    west, east 391  0.032 by 0.069   0.096 by 0.101   0.032, 0.032
===== ========== ==== ================ ================ ========================

The obstructions on M5 and M6 are declared at the minimum width of their layer
(``DESIGNRULEWIDTH``), so that a parent router keeps the minimum spacing from
them instead of the 0.072 um of a wide shape. The pins stand two or more
tracks apart, and the block routes wires of its own on the track between two
pins at the minimum spacing. Cut-outs widened by 0.072 um would join over those
wires. ``make views`` fails when a wire, via, strap or cell of another net lies
inside a cut-out. Between the straps, M8 and M9 are free for the chip's wires.
Such wires couple to the block's own wires on M7, which the block's extraction
does not include.

The kit provides the three SRAM macros as LEF abstracts and typical Liberty
only, with no layout. The GDS therefore holds each SRAM as an empty cell under
the macro's name, placed where the LEF places it, and the chip's GDS merge
must supply their layouts. The sign-off's DRC and LVS took them as black boxes
with their LEF pins.

The kit has one set of extraction rules. The layout is therefore extracted
once, and the two SPEF files hold the same parasitics byte for byte. They
differ only in the corner that reads them: ``mdet_slow.spef`` goes with the
SS libraries and ``mdet_fast.spef`` with the FF libraries. They are extracted
by OpenROAD with the platform's rules, as the sign-off extracts, because the
router's own extraction put about 15% more capacitance on a net.

Each Liberty file is written in a session of its own corner, from the
extracted wires and the constraints of ``func`` without their driving cell, so
that the parent's own drivers are counted once. Every arc is given twice, and
the group that carries ``sdf_cond`` holds the early delays. The setup and hold
arcs contain the block's derates. The clock-to-output arcs are nominal, so a
parent must derate the instance's cell delays by 5% early and late, as the
budget SDC files do. Every port is registered, so no port arc passes through
an SRAM, and the SRAMs' typical views do not enter the port arcs at any port.
They do enter the minimum period of ``clk``, which the model takes from the
internal paths, SRAM reads and writes among them, so that figure is an
estimate.

Port budgets and insertion delay
--------------------------------

The block's constraints count every port budget from one reference register
of each clock, the register whose clock arrival lies nearest the mean arrival
of all registers of that clock (Silver-MDET specification, section Timing
constraints). The sign-off's flat analysis counts setup from the reference's
latest arrival and hold from its earliest, at inputs and at outputs, and
removes no common clock path between the reference and a port register.

A parent sees one arrival at each clock pin of the instance and none of the
block's derates. The budget SDC files therefore count every port delay from
the instance's clock pin, moved by the reference's arrival against the pin's
own arrival in the flat analysis:

=================== ===============================================
Port delay          Value in the budget SDC
=================== ===============================================
Input, maximum      budget + reference latest - pin earliest
Input, minimum      budget + reference earliest - pin latest
Output, maximum     budget - reference latest + pin latest
Output, minimum     budget - reference earliest + pin earliest
=================== ===============================================

The pin terms carry the derated driver at the clock pin, which the flat
analysis times late on one side of an input check and early on the other.
The reference register is chosen again in every build, in the same way as
the block's constraints choose it with ``BUFx4_ASAP7_75t_R`` at every input,
and ``make views`` prints the arrivals. On the final layout of whole run 9
they were as follows, in ps from the clock edge:

====== ====== ================= =================== ============ ==============
Clock  Corner Reference latest  Reference earliest  Pin latest   Pin earliest
====== ====== ================= =================== ============ ==============
clk    SS     251.4             212.5               20.1         17.4
hclk   SS     106.0             91.1                6.0          4.4
clk    FF     150.7             128.6               7.5          6.7
hclk   FF     62.9              54.6                2.9          2.2
====== ====== ================= =================== ============ ==============

For example, the input stream's 356 ps becomes a maximum input delay of
590.0 ps at SS, counted from the arrival at the clock pin.

A budget SDC is read by a parent that brings the block's ports out under their
own names, once the variable ``mdet`` holds the instance's name (as in
``set mdet u_mdet``). It creates ``clk`` and ``hclk`` on the parent's ports,
applies the block's clock uncertainty, case analysis, driver and load, derates
the instance's cell delays, and sets the moved budgets with the instance's
clock pins as reference. A parent with a clock tree of its own keeps the port
delays as they are, since they count from the pins, and replaces the clocks,
drivers and loads.

``make check-views`` builds such a parent from the LEF, the Liberty file and
the budget SDC of each corner alone. It checks the abstract (size, the edge
and layer of every pin, supply pins on M9, no layer but routing and cut
layers, no gap in M1 to M7 outside the cut-outs and no obstruction inside
one), and compares the worst port slack of each stream and of AHB-Lite, for setup and
hold at inputs and at outputs, with the flat timing of the sign-off run at SS
and FF. It fails on a difference over 5 ps and on negative hold at any input
at FF. The figures of each group are given in the run record Hand-off views in
a parent.

Clocks and resets
-----------------

``clk`` runs the core at 1.125 GHz and ``hclk`` the register file at 500 MHz.
The two are asynchronous. In ``func`` the block needs ``clk`` at its rated
frequency and ``hclk`` at 500 MHz or below, since the margins of the
crossings and of power-up are derived from those periods, and no phase
relation between them. In ``shift`` the tester drives both at 100 MHz and in
phase.

``rst_n`` resets the core and ``hresetn`` the register file. Both are active
low, asserted asynchronously and released through synchronizers in the block.
Every register that has a reset takes it synchronously from the synchronized
reset, so each clock must run while its reset is low. ``rst_n`` must stay low
for at least 3 ``clk`` cycles and ``hresetn`` for at least 3 ``hclk`` cycles
(Silver-MDET interface, section Resets). A transfer that a fabric reset cuts
has the outcome given in the interface, section Transfers cut by a fabric
reset, and software writes CTRL and CONFIG again and commits them after a
fabric reset. Whenever the block's state is unknown, at power-up and after
scan shift, the two resets must overlap: ``rst_n`` falls before ``hresetn``
rises, because the synchronizers of STATUS.DONE (from release 1.3) have no
reset and settle from the core's cleared request, and ``hresetn`` falls
before ``rst_n`` rises, because after its reset the core copies no commit
until it has seen the fabric out of reset, which clears a commit request
left over from power-up or scan (interface, section Resets).

``rst_n`` must be the same reset as the stream logic of the pre-processor and
the decoder, or be asserted with it and released after it. After a core reset
both neighbours restart their streams at RE 0, beat 0. The core drops the batch
in its buffers and every RE in flight, clears STATUS.CONFIGURED and keeps
``in_ready`` and ``apr_ready`` low until a commit has completed after the
reset. Software therefore commits again after a core reset, once the
neighbours have restarted, and a beat that a neighbour held from before the
reset must have been flushed by then. A fabric reset alone sets the registers
to their reset values and leaves the core running with its configuration.

Programming
-----------

1. Write CONFIG with the layer count, modulation order, passes and batch
   length, and write CTRL with ENABLE set.
2. Write 1 to COMMIT.
3. Poll STATUS until PENDING is clear and CONFIGURED is set.
4. Start the input stream.

A new configuration is written and committed in the same way while the block
runs. The batch in progress keeps the configuration that it started with, and
the next batch takes the new one. A write to COMMIT while PENDING is set gets
an ERROR response.

From release 1.3, software that waits for the end of a batch polls
STATUS.DONE, which each batch sets after its last read and a read of STATUS
clears. BUSY can stay high across back-to-back batches or fall for a single
core cycle between them, so polling it can miss a batch's end. DONE follows
the last read, not the last LLR beat, and batches that end close together may
set it once between two reads (interface, section Registers).

Decoder
-------

The decoder must return a batch's a-priori LLRs without waiting for LLRs of a
later batch. The block holds one batch and starts the next only after the last
pass of the current one, so a decoder that waits for the next batch deadlocks.
This matters for a code block that spans two batches.

The throughput also depends on the decoder's turnaround, counted from the last
LLR beat of a pass to the first a-priori beat of the next. Two 100 MHz carriers
of data REs at three passes fit in batches of 256 REs while the turnaround is
at most 126 cycles of ``clk``, as derived in the specification, section
Capacity. The testbench's decoder model answers after 100 cycles. A longer
turnaround is handled correctly but carries fewer REs.

Pins
----

============ ====================================================================
Edge         Ports
============ ====================================================================
West         input stream (``in_*``), facing the pre-processor
East         LLR stream (``llr_*``) on the north half and a-priori stream
             (``apr_*``) on the south half, facing the decoder
South        AHB-Lite with ``hclk`` and ``hresetn`` west of the middle,
             ``clk`` at the middle, and ``rst_n``, ``scan_en``,
             ``test_mode``, ``scan_in`` and ``scan_out`` east of it
============ ====================================================================

The stream pins lie on M6 and the south pins on M5. The pitches and the
corner spacing are given in the specification, section Floorplan. The port
delays, drive and load that the block's timing assumes are given in its
section Timing constraints, and the neighbours must meet them.

Placing the macro
-----------------

The SoC carries four instances, each fed by its own pre-processor on the
west and serving its own decoder on the east. Every instance is placed
unmirrored (``R0``), so that data flows from west to east, the stream pins
face their neighbours and the south pins face the fabric. The LEF obstructs
M1 to M7 over the whole die, so the chip routes no signal through an instance
below M8. It reaches each pin on the pin's own layer from outside the die,
through the pin's cut-out (M6 on the west and east edges, M5 on the south
edge). Other macros and the chip's cells must stay clear of the pin
edges by enough to let those wires leave on their layer. The north edge carries no pin.

The block's drop analysis fed each rail at bump sites fixed to the origin of
the die (section Power grid of the specification): VDD at x = 25 + 50i and
y = 25 + 50j um, VSS at x = 50i and y = 50j um. An instance placed ``R0``
with its origin on a multiple of 50 um of the chip's bump grid, VSS bumps at
the grid's points and VDD bumps offset by half a pitch, sees exactly the
sites that were analysed. Mirroring moves the sites. In ``MY`` a site at x
from the origin lands at 213.84 - x, which lies on no point of the same
grid, because the die's width is not a multiple of 50 um. The same holds for
``MX`` and the die's height of 135.27 um, and for ``R180``. A mirrored or
shifted instance therefore needs the drop analysed again with the chip's real
bump map.

The static drop inside the block, from the bumps to the cells, is 1.85% of
the supply on the worst rail (whole run 9, at the SRAMs' modelled 2.5 mW
each). It counts against the block's own limit of 2.5%, and the chip's
package, bumps and its own grid above M9 need a share of their own on top of
it.

Scan
----

The block has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, balanced
to within one flip-flop. In ``shift``, ``scan_en`` and ``test_mode`` are high
and both clocks run at 100 MHz. ``test_mode`` takes the reset synchronizers out
of the path, so the reset inputs act directly in test. A chain that passes from
one clock to the other does so through a lockup latch. In ``func``,
``scan_en`` and ``test_mode`` must be held low. Release 1.3 puts its eight
new flip-flops into the chains and moves four core flip-flops out of chain
31, which holds every fabric flip-flop, so 14 chains hold 246 flip-flops and
18 hold 245 (document Release 1.3 ECO, section Hold and scan).

Spare cells
-----------

From release 1.2 the macro holds 962 spare cells in 50 clusters, so that a
later change of function can be made in metal and via layers alone. The
clusters are placed in free sites, outside the SRAM halos and the keep-outs,
and every standard cell lies within 20 um (\|dx\| + \|dy\|) of a complete
cluster. A cluster holds the cells below, all RVT:

======================= ===== =================================================
Cell                    Count Instance names (cluster c07)
======================= ===== =================================================
``SDFHx1_ASAP7_75t_R``  2     ``spare_c07_flop_1``, ``spare_c07_flop_2``
``NAND2x1_ASAP7_75t_R`` 2     ``spare_c07_nand2_1``, ``spare_c07_nand2_2``
``NOR2x1_ASAP7_75t_R``  2     ``spare_c07_nor2_1``, ``spare_c07_nor2_2``
``AOI21x1_ASAP7_75t_R`` 1     ``spare_c07_aoi21``
``OAI21x1_ASAP7_75t_R`` 1     ``spare_c07_oai21``
``AO21x1_ASAP7_75t_R``  1     ``spare_c07_ao21``
``OA21x2_ASAP7_75t_R``  1     ``spare_c07_oa21``
``AND2x2_ASAP7_75t_R``  1     ``spare_c07_and2``
``OR2x2_ASAP7_75t_R``   1     ``spare_c07_or2``
``XOR2x2_ASAP7_75t_R``  1     ``spare_c07_xor2``
``XNOR2x2_ASAP7_75t_R`` 1     ``spare_c07_xnor2``
``INVx2_ASAP7_75t_R``   2     ``spare_c07_inv_1``, ``spare_c07_inv_2``
``BUFx4_ASAP7_75t_R``   1     ``spare_c07_buf``
``TIEHIx1_ASAP7_75t_R`` 1     ``spare_c07_tiehi``, driving ``spare_c07_high``
``TIELOx1_ASAP7_75t_R`` 1     ``spare_c07_tielo``, driving ``spare_c07_low``
======================= ===== =================================================

The three clusters at the register file, the pass control and the
configuration crossing hold six flip-flops instead of two. Every spare is
named ``spare_<cluster>_<role>``, marked dont_touch in the layout database and
placed FIXED. The inputs of the NAND and AND gates are tied to the cluster's
net ``spare_<cluster>_high`` and all other inputs to ``spare_<cluster>_low``,
and every output is open. The spare flip-flops have their clock, D, SE and SI
tied low, so they are on no clock net and no scan chain, and the scan chains
of release 1.2 are those of release 1.1. In a four-state simulation of the
netlist the spare flip-flops stay unknown, because their clock never rises.
Their outputs are open, so the unknown reaches nothing.

REVISION bits 15 to 0 each come from a tie cell of its own beside the bit's
read data register. The tie of the bit's value (``revision_bNN_hi`` or
``revision_bNN_lo``, NN = 00 to 15) drives the bit's gate
(``revision_bNN_and`` for bits 0 and 8, ``revision_bNN_ao`` for the others),
and a tie of the other value stands beside it with its output open. A later
release that moves the gate's input to the other tie changes metal and vias
only and sets the bit (Silver-MDET specification, section REVISION).

Release 1.3 uses 32 of the spares for STATUS.DONE: 13 in cluster c01 at
the pass control and 13 in c00 at the register file for the handshake, and a
buffer and an inverter pair in each of c49 and c06, which delay a
synchronizer's input for hold in ``shift`` (document Release 1.3 ECO, section
Logic). The 930 free spares keep the rules of release 1.2. The four clusters
have given up their buffer or inverters and are no longer complete, so 53
standard cells (the worst 33.3 um away, near c06) have no complete cluster
within 20 um. Free flip-flops remain within 20 um of each control unit:
eight at the register file and the configuration crossing (``spare_c00_flop_5``
and ``_6``, and the six of c02) and five at the pass control (two each in
c01 and c11, one in c15). REVISION bit 0 now comes from ``revision_b00_hi``.

The chip's tools must keep these cells wherever they read the netlist, for
example in simulation, timing, equivalence or LVS. No step may remove an
unloaded instance whose name begins with ``spare_``, remove the ties
``revision_b*_hi`` and ``revision_b*_lo``, or merge tie cells. The dont_touch
marks are held only in the layout database and are not carried by the netlist,
the LEF or the Liberty files, so the chip must set its own. The spares have no
counterpart in the RTL, and an equivalence check of the netlist must take them
as unmatched cells with no load.

Release 2.0
-----------

Release 2.0 is a new synthesis and layout of release 1.3's function with the
core clock at 1.2 GHz (0.8333 ns), made to drop into release 1.3's place.
``make r20-views`` builds its views into ``build/r20/views``, and the
committed copies lie under ``views/2.0/``. Figures below are from the
record run of its configuration (runs, record Release 2.0, pin-compatible
layout and sign-off).

What stays as in release 1.3:

- the outline, 213.84 um by 135.27 um, and the 547 signal pins, each on
  release 1.3's layer and box; the LEF equals release 1.3's but for its
  first line, so the pins, cut-outs, obstructions and supply straps are the
  same;
- the supply straps on M8 and M9, and the bump sites over them;
- the cycles at every port: the two releases' port traces compare equal in
  every bench run, but for the read data of REVISION;
- the port budgets, the scan protocol (32 chains at 100 MHz, ``scan_en`` and
  ``test_mode``), the reset rules and the registers, but for REVISION, which
  reads 0x00000200.

What differs:

- Timing views. ``clk`` runs at 0.8333 ns in the block's SDC, the budget SDC
  and the Liberty files, and the parent must give ``clk`` that period. The
  budget SDCs carry new reference and pin latencies of the new clock tree
  (mean ``clk`` arrival at the registers 220.8 ps at SS and 131.6 ps at FF),
  so the parent's input and output delays at the instance change by a few
  ps to tens of ps. Each corner's Liberty was written in a session of its
  own. In the project's parent of one instance the views met the flat
  sign-off's port slacks within 1.8 ps in all 32 comparisons.
- Power. 77.64 mW on the workload at TT against 74.14 mW for release 1.3
  (+4.7%); the workload ends in 9,008.9 ns instead of about 9,601 ns, so it
  takes 699.5 nJ against about 711.8 nJ. The static drop is 1.93% (13.5 mV)
  with the SRAMs at 2.5 mW each. SLVT is 21.5% of 49,919 placed cells
  (13.4% in release 1.3), which raises leakage to 1.16 mW.
- The netlist, the cells and their places, the clock tree and the scan
  chains are new. The spares are 962 cells in 50 complete clusters
  (``spare_cNN_*``), none in use, every standard cell within 19.01 um of a
  complete cluster. The REVISION ties are ``u_regfile.g_revision[N].u_bit.u_hi``
  and ``u_lo`` with their gate ``u_gate`` (N = 0 to 15) instead of
  ``revision_bNN_*``, and the rules of section Spare cells apply to them
  and to the spares alike.

Release 2.1
-----------

Release 2.1 is a new synthesis and layout of release 2.0's function with
less power, made to drop into release 2.0's place. ``make r21-views``
builds its views into ``build/r21/views``, and the committed copies lie
under ``views/2.1/``. Figures are from the record run of its configuration
(runs, record Release 2.1 run).

What stays as in release 2.0:

- the outline, the 547 signal pins on their layers and boxes, the pin order,
  the supply straps on M8 and M9 and the bump sites; the LEF equals release
  2.0's but for its first line;
- the core clock of 0.8333 ns, the port budgets, the scan protocol and the
  reset rules;
- the cycles at every port: the port traces of the two releases compare
  equal in every bench run, but for the read data of REVISION.

What differs:

- REVISION reads 0x00000201.
- Timing views. The budget SDCs carry the reference and pin latencies of
  the new clock tree, so the parent's input and output delays at the
  instance change by a few ps.
- Power. 75.73 mW on the workload at TT against 77.64 mW for release 2.0,
  of which the standard cells take 28.54 mW against 30.49 mW and the SRAMs'
  views 47.19 mW against 47.15 mW. The static drop is 1.92% and SLVT 18.9%
  of 51,305 placed cells. The goal of 10% less standard-cell power was not
  reached (6.4%).
- The netlist, the cells, the clock tree and the scan chains are new (32
  chains of 253 to 254 flip-flops). The spares are 962 cells in 50 complete
  clusters, none in use, every standard cell within 18.90 um of a complete
  cluster, and the REVISION ties keep release 2.0's names.

Release 3.0
-----------

Release 3.0 is a new floorplan, synthesis and layout of release 2.1's
function in the slot of 200 um by 125 um that the next SoC reserves for
each instance. It is not a drop-in replacement for releases 1.0 to 2.1.
``make r30-views`` builds its views into ``build/r30/views``, and the
committed copies lie under ``views/3.0/``. Figures are from the record run
of its configuration (runs, record Release 3.0 sign-off).

What changes for the integrator:

- The outline is 199.962 um by 124.74 um (24,943 um2) in place of 213.84 um
  by 135.27 um. The LEF is new.
- Pin positions. Every signal pin keeps its layer (M6 on the west and east
  edges, M5 on the south edge), its edge and its order along that edge, but
  stands at a new position (flow/pins_3_0.txt). The ``llr_*`` pins stay in
  the north half of the east edge and the ``apr_*`` pins in its south half,
  and ``clk`` stays at the middle of the south edge (x = 99.948 um).
- The top mesh. M8 and M9 carry 1.6 um straps of each net every 5.4 um, in
  place of every 10.8 um, and the bump sites are those of the smaller die:
  8 VDD sites (x = 25, 75, 125 and 175 um, y = 25 and 75 um) and 6 VSS sites
  (x = 50, 100 and 150 um, y = 50 and 100 um), on the same 50 um grid from
  the die's origin. The static drop is 1.36% with the SRAMs' views.
- Timing views. The Liberty files and the budget SDCs carry the new
  clock tree's latencies (mean ``clk`` arrival at the registers 225.4 ps at
  SS and 131.8 ps at FF at the tree), so the parent's input and output
  delays at the instance change by a few ps.
- Power. 76.30 mW on the workload at TT against 75.73 mW for release 2.1,
  of which the standard cells take 29.12 mW against 28.54 mW and the SRAMs'
  views 47.17 mW against 47.19 mW; 687.3 nJ per workload against 682.2 nJ.
- REVISION reads 0x00000300.
- The netlist, the cells, the clock tree and the scan chains are new (32
  chains of 253 to 254 flip-flops). The spares are 886 cells in 46 complete
  clusters, none in use, every standard cell within 19.06 um of a complete
  cluster, and the REVISION ties keep release 2.0's names.

What stays as in release 2.1:

- the ports, their names, directions and the order of the pins on each
  edge;
- the core clock of 0.8333 ns, ``hclk`` at 2.0 ns, the port budgets (356,
  356 and 444 ps, AHB-Lite 1.1 ns), the scan protocol (32 chains at
  100 MHz) and the reset rules;
- the function and the cycles at every port: the port traces of the two
  releases compare equal in every bench run, but for the read data of
  REVISION.

Not checked
-----------

The views have been read only by the project's own parent of one instance
(``make check-views``), not in the SoC's floorplan, with its clock tree, its
bump map or its neighbours. On whole run 9 that parent met the flat sign-off's
port slacks within 2.5 ps in 31 of 32 comparisons. The worst setup of the
a-priori inputs at SS reads 8.2 ps pessimistic (94.8 against 102.9 ps),
because the router, which writes the Liberty files, timed the two inputs of
an AO332x1 cell that share a net as switching together, 5.3 ps more than the
sign-off's timer gives. The views of release 1.3 time each input alone and
met the flat port slacks within 1.6 ps in all 32 comparisons; those of
releases 1.0 to 1.2 stay as they were released. Timing through the SRAMs,
the drop and the power rest on the SRAMs' typical views. The GDS has not been
merged with SRAM layouts, and no view of the SRAMs other than the kit's has
been used.

Release 1.3 is the first metal-only change with the spare cells. Its masks
were compared with release 1.2's layer by layer (``make check-masks``), but
no mask shop's flow has read them.
