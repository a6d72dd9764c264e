Release 1.3 ECO
===============

Release 1.3 adds STATUS.DONE, a sticky flag for the end of each batch, and
sets REVISION to 0x00000103. It is a metal-only change of release 1.2's final
layout: the new function is built from release 1.2's spare cells, joined to
the design by metal and vias. No cell is added, removed, moved or resized, the
fill stays as it is, and M8 and M9 with their vias are untouched. The function
is given in the Silver-MDET specification, section Batch completion, and the
register in the Silver-MDET interface, section Registers.

The RTL and testbench changes are the patches eco/1.3/rtl.patch,
eco/1.3/tb.patch and eco/1.3/design.patch (the bench runs), applied after the
patches of releases 1.1 and 1.2 by ``make r13-src``. The model holds no
registers and is unchanged. ``make r13-synth`` synthesizes the copy for the
equivalence reference, and ``make r13-eco`` runs flow/metal_eco.tcl on
release 1.2's final database (``build/r12/eco``), which the frozen flow and
the stages of releases 1.1 and 1.2 rebuild. No database is committed.

Logic
-----

The handshake needs eight flip-flops, four in each clock domain, because a
toggle loses completions of one-RE batches that end two core cycles apart
(design review, row 25). The core side sits in the pass control's cluster
c01, beside the flip-flops whose outputs mark a batch's end, and the fabric
side in the register file's cluster c00, beside the read data register of
STATUS bit 4. The spare flip-flops have only an inverted output (QN), so
each register keeps the RTL's polarity and the gates take the inverted nets.

=========================== ========== ===================================================
Spare                       Cell       Function
=========================== ========== ===================================================
``spare_c01_oa21``          OA21x2     batch end, inverted: (!read_issue or !final_read)
                                       and not the end of a one-pass batch
``spare_c01_and2``          AND2x2     neither a batch end nor a waiting one
``spare_c01_nand2_1``       NAND2x1    acknowledge or core reset
``spare_c01_aoi21``         AOI21x1    next ``done_request``
``spare_c01_ao21``          AO21x1     request and acknowledge both low, or core reset
``spare_c01_nor2_1``        NOR2x1     next ``done_pending``
``spare_c01_flop_3``        SDFHx1     ``done_request``
``spare_c01_flop_4``        SDFHx1     ``done_pending``
``spare_c01_inv_2``         INVx2      the request into the fabric
``spare_c01_flop_1``, ``_2`` SDFHx1    acknowledge synchronizer (``u_done_acknowledge_sync``)
``spare_c01_inv_1``         INVx2      between its two stages
``spare_c00_flop_1``, ``_2`` SDFHx1    request synchronizer (``u_done_sync``)
``spare_c00_inv_1``         INVx2      between its two stages
``spare_c00_inv_2``         INVx2      the synchronized request
``spare_c00_flop_3``        SDFHx1     ``done_seen_last``
``spare_c00_nand2_1``       NAND2x1    rising edge, inverted
``spare_c00_and2``          AND2x2     read of STATUS, from the register file's select
                                       and read-perform nets
``spare_c00_or2``           OR2x2      DONE kept, inverted
``spare_c00_aoi21``         AOI21x1    next DONE, with the register file's reset
``spare_c00_flop_4``        SDFHx1     DONE (``u_regfile.done``)
``spare_c00_nor2_1``        NOR2x1     DONE, from its inverted output (second input on
                                       the cluster's low tie)
``spare_c00_ao21``          AO21x1     STATUS bit 4 added to the data of
                                       ``u_regfile.hrdata[4]``, behind ``revision_b04_ao``
=========================== ========== ===================================================

The gates read eight nets of the start layout: the inverted outputs of
``u_pass_control.read_issue`` and ``final_read``, the inverted end of a
one-pass batch (the OR4 in front of ``u_pass_control.busy``), the core reset
copy ``reset_out[0]`` that the crossing unit uses, in both polarities, the
register file's reset, and the two nets whose AND is a performed read of
STATUS (the same nets that gate STATUS bits 0 to 3). The core side takes
``reset_out[0]``, not the copy beside pass control, because the RTL gives the
crossing unit that copy and the netlist proof pairs registers by their
logic.

REVISION bit 0 moves from ``revision_b00_lo`` to ``revision_b00_hi``: the low
tie's output leaves the net ``revision_b00``, which the high tie then drives.

Clocks
------

The four core flip-flops take ``clknet_leaf_36_clk``, the leaf of
``u_pass_control.busy`` and ``final_read``, and the four fabric flip-flops
take ``clknet_leaf_5_hclk``, the leaf of the read data register. Both leaves
are driven by buffers from the clock roots and have no clock gate, so they are
open in every cycle. The clock tree keeps its cells, and only the eight sinks
are new.

Hold and scan
-------------

In ``shift`` both clocks run in phase at 100 MHz, and the fabric's tree is
about 160 ps shorter than the core's. The synchronized request therefore
reached the acknowledge's first stage 52 ps inside its hold window at SS on
the first layout. The net now passes four spare buffers and two inverter
pairs (``spare_c00_buf``, ``spare_c49_buf``, ``spare_c49_inv_1``,
``spare_c49_inv_2``, ``spare_c06_buf``, ``spare_c06_inv_1``,
``spare_c06_inv_2``, ``spare_c01_buf``). A candidate that took them from
clusters c02 and c11 held with 6.4 ps, but left 1,428 cells without a complete
cluster within 20 um, since a cluster that gives up its inverters or its
buffer is no longer complete. Every standard cell near c49 and c06 has another
complete cluster within reach, so taking these two costs no reach.

The new flip-flops join the scan chains by metal, each in a part of a chain
of its own clock, with the scan enable of the flip-flop it is placed before.
Chain 31 holds every fabric flip-flop, so the four fabric flip-flops go into
it, after ``u_regfile.modulation[0]``, in the order of the synchronizer. To
keep the chains within one flip-flop of each other, four core flip-flops
leave chain 31 for chains 26, 25, 30 and 27 near them, and the four core
flip-flops of the change go into chains 28, 23, 29 and 24. Chain 31 keeps 246
flip-flops, and 14 chains now hold 246 and 18 hold 245.

Routing
-------

Every start net whose pins change loses its wires: the tie nets of the
clusters used, the two clock leaves, the scan links, the nets that the new
logic reads, ``revision_b00`` and the data net of ``u_regfile.hrdata[4]``.
Global routing runs incrementally, and the detailed router routes those nets
and the new ones. The stage checks that every cell keeps its master, place and
orientation, and writes the list of nets that it routed again for the
picture.
