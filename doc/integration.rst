Silver-MDET integration notes
=============================

Silver-MDET is a soft-output MIMO demapper for up to four layers per RE,
delivered as one ASAP7 hard macro named ``mdet``. It takes filtered symbols and
gains from the channel pre-processor on its west edge, exchanges extrinsic and
a-priori LLRs with the LDPC decoder on its east edge, and is programmed over
AHB-Lite on its south edge. The SoC carries four instances. The function, the
pipeline and the physical plan are given in the Silver-MDET specification, and
the ports, registers and protocol rules in the Silver-MDET interface document.

The macro measures 213.84 um by 135.27 um and holds 49,389 placed cells and
eight SRAMs. At the slow corner it meets 1.125 GHz with 22.2 ps of setup
slack, its static drop is 1.85% of the supply at 73.6 mW on the workload, and
it passed the whole sign-off run of its own level (the runs record, section
Whole sign-off runs).

Views
-----

=================== ================================================================
View                Content
=================== ================================================================
GDS                 layout of the macro, SRAMs merged
LEF                 abstract with pins and obstructions
Liberty             timing of the macro at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
Netlist             final netlist after routing, scan chains stitched
SPEF                parasitics extracted at the slow and the fast corner
SDC                 constraints for the modes ``func`` and ``shift``
=================== ================================================================

Every view is built by the project's Makefile from a clean checkout. The SRAMs
have a typical timing model only, so timing that depends on them is an
estimate at both corners.

Clocks and resets
-----------------

``clk`` runs the core at 1.125 GHz and ``hclk`` the register file at 500 MHz.
The two are asynchronous, and the block needs no relation between them in
``func``. In ``shift`` the tester drives both at 100 MHz and in phase.

``rst_n`` resets the core and ``hresetn`` the register file. Both are active
low, asserted asynchronously and released through synchronizers in the block.
Every register that has a reset takes it synchronously from the synchronized
reset, so each clock must run while its reset is low. ``rst_n`` must stay low
for at least 3 ``clk`` cycles and ``hresetn`` for at least 3 ``hclk`` cycles
(Silver-MDET interface, section Resets). No AHB-Lite transfer may be issued
while ``hresetn`` is low.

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

Power
-----

The block uses M1 to M7 for signals, and M8 and M9 for its power mesh. The chip
feeds VDD and VSS from above on M9 and routes no signal over the block, since
the block uses every layer. The block's drop figure assumes feeds at bump sites
on a 50 um pitch, fixed to the origin of its die as the specification describes
in section Power grid. The macro must be placed so that the chip's bumps fall
on those sites, or the chip's own analysis must take the block's grid with the
real bump map. The limit of 2.5% per rail is the block's own, and the chip's
grid above it needs its own share.

Scan
----

The block has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, balanced
to within one flip-flop. In ``shift``, ``scan_en`` and ``test_mode`` are high
and both clocks run at 100 MHz. ``test_mode`` takes the reset synchronizers out
of the path, so the reset inputs act directly in test. A chain that passes from
one clock to the other does so through a lockup latch. In ``func``,
``scan_en`` and ``test_mode`` must be held low.
