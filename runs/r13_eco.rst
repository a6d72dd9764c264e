Release 1.3 ECO
===============

STATUS.DONE and REVISION 0x00000103 were made by ``make r13-eco``
(flow/metal_eco.tcl with flow/eco_edit.tcl) on release 1.2's final database,
which the frozen flow and the stages of releases 1.1 and 1.2 rebuild with
release 1.2's checksums (GDS fa31184f...). Figures come from the stage's own
report on extracted wires and from a whole sign-off run of the configuration
signoff/mdet_r13.toml (``signoff run signoff/mdet_r13.toml --record``) on the
layout of commit e97f54f, which the release commit e7c79c2 builds unchanged,
unless a row names another run. Group slacks come from ``make r13-report``.
The stage takes about 20 seconds, most of it in the detailed router.

What was used
-------------

32 spares, named in the document Release 1.3 ECO: 13 in c01 at the pass
control, 13 in c00 at the register file, and a buffer and an inverter pair in
each of c49 and c06, which delay the acknowledge synchronizer's input. No
cell was added, removed, moved, resized or turned, and the fill is release
1.2's. The detailed route ended with no violation (2 markers after the first
pass, 0 after the second), and the antenna check found none.

.. image:: ../doc/eco_1_3.png

The picture (``make r13-picture``) shows the whole block on the left and the
corner between the register file, the pass control and the clusters c49 and
c06 on the right. The nets routed again run from c00 at the bottom left to
c01 at the top, with the delay path east through c49 and c06. The long
magenta lines in the west of the block are the scan links of the four core
flip-flops that left chain 31.

The spare check on the final layout (``make check-spares REVISION_BITS=0x0103``)
lists every spare in use with its pins, for example::

  spares used c01 spare_c01_oa21 oa: A1 _07765_, A2 _07764_, B _43958_, Y batch_done_n
  spares used c00 spare_c00_ao21 ao: A1 status_read, A2 done, B revision_b04_data, Y status_data_4

and holds the 930 free spares to release 1.2's rules::

  spares 1 list: 962 spares in 50 clusters, 32 in use, 930 free, 0 named or typed outside the convention, pass
  spares in use c00: its free cells lack aoi, inv, BUFx4_ASAP7_75t_R
  spares in use c01: its free cells lack aoi, inv, BUFx4_ASAP7_75t_R
  spares in use c06: its free cells lack inv, BUFx4_ASAP7_75t_R
  spares in use c49: its free cells lack inv, BUFx4_ASAP7_75t_R
  spares 2 complete: 46 of 50 clusters complete, farthest spare 7.75 um from its centre in c45 (limit 10.0 um), pass
  spares inventory reach: 53 of 48930 cells have no complete cluster within 20.0 um, worst 33.34 um, load_slew3616 at 148.66 2.29
  spares inventory u_pass_control: 5 free flip-flops within 20.0 um: spare_c01_flop_5 spare_c01_flop_6 spare_c11_flop_1 spare_c11_flop_2 spare_c15_flop_1
  spares 5 connections: free spares: 830 of 830 outputs open, 1925 of 1925 inputs tied in their cluster, 104 of 104 clocks tied, 208 of 208 SI and SE tied, 100 tie nets, 0 faults, pass
  spares 9 revision: 16 of 16 bits driven by one tie, pairs within 0.70 um (limit 2.0 um), farthest load 0.78 um, pass
  spares PASS

After a change, the reach and the flip-flop clusters at the control units are
the inventory for the next fix and fail no rule. The check fails on the 1.3
layout with REVISION_BITS=0x0102::

  spares fault the ties give 0x0103, the release wants 0x0102
  spares 9 revision: 16 of 16 bits driven by one tie, pairs within 0.70 um (limit 2.0 um), farthest load 0.78 um, FAIL

How it converged
----------------

The first layout took the core reset from the copy of the reset pipeline
beside pass control (``reset_out[1]``). The equivalence of the RTL with its
synthesis held, but the second proof, of that synthesis against the ECO's
netlist, ended without an answer::

  diagnosis: points that differ, with registers paired by name or behaviour (2): u_config_sync.done_request$_DFF_P_:data, u_config_sync.done_pending$_DFF_P_:data
  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The RTL gives the crossing unit the copy ``reset_out[0]``, and the proof did
not relate the two copies. With the nets of ``reset_out[0]`` (20 um from c01)
both proofs were EQUIVALENT.

A sign-off run of the logic, timing and layout checks on that layout passed
every check but one::

  fail hold/shift/SS: -0.051889 ns (at least 0), spare_c00_flop_2/QN to spare_c01_flop_1/D; 1 of 16335 endpoints miss, by 0.05189 ns in all
  fail hold/shift/FF: -0.047393 ns (at least 0), spare_c00_flop_2/QN to spare_c01_flop_1/D; 1 of 16335 endpoints miss, by 0.04739 ns in all

In ``shift`` both clocks run in phase, and the fabric's leaf was reached at
93 ps where the core's was reached at 252 ps, so the synchronized request,
which crosses back into the core, arrived inside the hold window of the
acknowledge's first stage. The flow repairs such paths before routing, but a
metal change can only add spare buffers and inverter pairs. Two buffers and
two inverter pairs of clusters c02 and c11 left 2.5 ps at FF, and a third
buffer from c01 left the design's own worst hold of 6.5 ps. The spare check
then showed the cost: c02 and c11 had given up their inverters and buffers,
and 1,428 cells lost their last complete cluster within 20 um. The final
layout takes the buffers of c00 and c01, both already in use, and a buffer
and an inverter pair from each of c49 and c06, whose neighbours have other
complete clusters within reach. Hold keeps the same margin, and 53 cells are
beyond reach, against 37 with only c00 and c01 in use.

Figures
-------

=================================== ================ ================
Figure                              Release 1.2      Release 1.3
=================================== ================ ================
Setup at SS, ``func``               +16.2 ps         +16.2 ps
Hold, worst of both modes           +6.5 ps (FF)     +6.5 ps (FF)
Hold at SS                          +13.0 ps         +13.0 ps
Clock skew, port registers          28.1, 8.4 ps     28.1, 8.4 ps
Clock sinks, ``clk`` and ``hclk``   7,753 and 97     7,757 and 101
Skew at SS, ``clk`` and ``hclk``    26.5, 4.1 ps     26.5, 4.5 ps
Power on the workload (TT)          74.13 mW         74.14 mW
Static drop per rail                1.85%            1.85%
SLVT share                          13.4%            13.4%
Placed cells                        49,924           49,924
Spares in use                       0                32
Nets routed again                                    79 (47 of the start, 32 new)
Scan chains of 245 and 246          26 and 6         18 and 14
=================================== ================ ================

The clock skew figures are the stage's on extracted wires (``scripts/clock_skew.tcl``),
the rest the sign-off's. The eight new sinks are on the leaves
``clknet_leaf_36_clk`` (the core flip-flops, with ``u_pass_control.busy``)
and ``clknet_leaf_5_hclk`` (the fabric flip-flops, with the read data
register), both without a clock gate.

Every group of the path report at SS and FF, release 1.2 against 1.3 (``make
r13-report``), in ps; groups not listed changed by less than 3 ps::

  groups at slow: setup 1.2, 1.3, change; hold 1.2, 1.3, change (ps)
  AHB-Lite pins to registers              474.1    438.4  -35.7       32.3     32.3    0.0
  crossing, core to fabric                682.3    668.8  -13.5    untimed  untimed
  groups at fast: setup 1.2, 1.3, change; hold 1.2, 1.3, change (ps)
  AHB-Lite pins to registers              658.5    649.2   -9.3        8.0      8.1    0.1
  crossing, core to fabric                791.5    787.1   -4.4    untimed  untimed
  crossing, fabric to core                696.3    690.0   -6.3    untimed  untimed

The AHB-Lite group's worst path now ends at ``u_regfile.hrdata[4]`` through
the new AO21 (``spare_c00_ao21``, 36 ps at SS) behind the REVISION gate of
bit 4, and keeps 438 ps. The crossings lose their margin to the new handshake:
the request runs 45 um from c01 to the first synchronizer stage in c00, and
the synchronized request returns through the eight delay cells, both against
the 888.8 ps bound of the crossings. No other group moved by more than 2.2 ps.

The masks of releases 1.2 and 1.3 (``make check-masks``)::

  masks differ 20/0 M2.drawing metal 3.321540 um2 491 polygons
  masks differ 21/0 V1.drawing metal 0.101412 um2 313 polygons
  ...
  masks differ 65/0 V6.drawing metal 0.020480 um2 20 polygons
  masks differ 70/0 M7.drawing metal 2.075520 um2 10 polygons
  masks: 12 layers differ, 0 base
  masks: metal-only

M1, V7, M8, V8 and M9 did not change. The comparison of releases 1.1 and 1.2 fails, with Gate,
GCut, Active, LIG, LISD, V0, SDT, SLVT and LVT among its 18 layers, and so do
a copy of release 1.2's GDS with one rectangle on Nselect and one on an
unnamed layer.

Not checked
-----------

The delay path's margin in ``shift`` was read at the three corners of the
sign-off and not in a Monte Carlo or on silicon. The comparison of masks
does not say how many physical masks a changed metal layer needs under the
kit's double patterning of M4 to M7, and sees nothing inside the SRAMs,
whose GDS is empty.
