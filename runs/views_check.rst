Hand-off views in a parent
==========================

The views were built by ``make views`` from the final database of whole run 8
(commit 26b196d), into a scratch folder, and checked by ``make check-views``
against the port slacks of that run's sign-off timing. RUN8 is the saved
build folder of whole run 8 and SCRATCH a folder outside build/::

  make views VIEWS=SCRATCH/views FINAL=RUN8/final STAMPS=SCRATCH/stamps TOOL_THREADS=4 -o RUN8/final/mdet.gds
  make check-views VIEWS=SCRATCH/views CHECK_VIEWS=SCRATCH/check SIGNOFF_TIMING=RUN8/signoff/timing TOOL_THREADS=4 -o SCRATCH/views/mdet.lef

Every figure below comes from these two commands unless its paragraph names
another run.

Timing model without wires
--------------------------

On the views that whole run 8 had built, the parent's port slacks were up to
140.5 ps from the flat sign-off's. ``flow/views.tcl`` extracted the layout but
never read the SPEF back, so the model was written on a netlist without
wires. The script now reads it back, and the fast corner reads the slow
corner's SPEF, since the kit has one set of rules. The comment lines that the
router writes into the LEF and the Liberty files are replaced by a fixed first
line.

Reference of the budgets
------------------------

The parent then counted every budget from the range of the clock tree in the
Liberty files (240.4 ps latest and 199.7 ps earliest for ``clk`` at SS), and
13 of the 32 group checks missed 5 ps. The block counts its budgets from one
reference register instead, chosen by the helper of the sign-off command
nearest the mean arrival.

``flow/views.tcl`` now applies the block's drivers once the model is written,
lets the helper choose the reference as the block's constraints do, and takes
the latest and earliest arrival of the reference and of the clock pin from the
clock paths of the setup and hold checks at the reference register. It writes
a budget SDC per corner with every port delay counted from the instance's
clock pin. At SS the router chose ``u_detector.g_lane[0].u_lane.hold_apriori[0]``::

  budget reference clk slow: u_detector.g_lane[0].u_lane.hold_apriori[0]$_DFF_P_/CLK, 253.5 ps late, 215.2 ps early, clock pin 21.0 ps late, 18.3 ps early

With these, every input group came within 4.9 ps.

Outputs against the reference
-----------------------------

For outputs the router and the sign-off's timer disagree. The router times the
reference early for an output's setup and credits the clock path that the
port register shares with the reference (9.1 ps for ``llr_last`` at SS). The
sign-off's timer times the reference late for setup and early for hold, with
no credit. OpenROAD's timer on the same layout and extraction, with the
sign-off's reference register, reproduced the sign-off's figures (312.1 ps of
setup at the LLR stream against 315.3 ps, where the router gave 282.9 ps). Its
capture path of ``llr_last`` starts with the late clock::

  11.958   56.434   28.921  917.721 ^ clk (in)
                    0.000 1115.549   clock reconvergence pessimism

The budget SDC follows the sign-off's rule. An output's maximum delay moves by
the reference's latest arrival less the pin's latest, and its minimum delay by
the earliest less the earliest.

Clock-to-output arcs without derates
------------------------------------

With the outputs counted that way, the parent was optimistic by 10 to 28 ps
at every output group, in setup and in hold alike. The clock-to-output arcs of
the model are nominal. At a clock slew of 0 and a load of 5.2 fF, the late arc
of ``llr_last`` is 393.1 ps, while the flat path is 393.0 ps without derates
and 412.7 ps with them. The early arc is 374.3 ps against 374.5 ps nominal.
The setup arcs do hold the derates (93.9 ps at ``in_data[185]`` against
93.3 ps from the flat path). The budget SDC therefore derates the instance's
cell delays by 0.95 and 1.05, which leaves its setup and hold arcs alone.

Extraction
----------

One group still misses. The setup of ``in_ready`` at SS is 203.6 ps in the
parent against 209.0 ps in the sign-off, 5.4 ps short. The router's extraction
puts more capacitance on a net than the sign-off's extraction of the same
layout. Over the 53,601 nets the sign-off's capacitance is 0.866 of the
router's at the median and its resistance 1.020, and the port net of
``in_ready`` has 216.4 fF against 175.9 fF. OpenROAD's extractor, run with the
flow's own settings (the platform's layer and via values, the M8 and M9
resistances and the same rules) on the final DEF, gave the sign-off's SPEF
exactly, so the difference lies in the router's extractor. Its options
``-cc_model`` and ``-context_depth``, ``define_process_corner`` and its four
older extraction versions left the capacitance 10.6% to 15.4% over the
sign-off's.

As an experiment outside the flow, ``flow/views.tcl`` was run for both corners
on OpenROAD's SPEF (``VIEW_SPEF``), and every group then came within 2.2 ps
(last column below). The bound stays at 5 ps, and the check fails on the views
that the flow builds.

Port slacks in ps, parent against flat sign-off, worst of each group. The
difference is the parent's less the flat's, and the last two columns give the
difference on OpenROAD's SPEF (OR):

=================== ================ ======= ====== ================ ======= ====== ======= =======
Group, check        SS parent        SS flat SS     FF parent        FF flat FF     SS, OR  FF, OR 
=================== ================ ======= ====== ================ ======= ====== ======= =======
in, setup           82.9             85.6    -2.6   282.3            282.5   -0.2   -2.2    -0.8
in, hold            53.9             52.4    +1.6   22.1             19.0    +3.1   +0.3    +0.1
in_ready, setup     203.6            209.0   -5.4   363.9            366.7   -2.8   +1.0    +0.4
in_ready, hold      243.4            238.7   +4.7   114.9            113.4   +1.5   +0.3    -0.3
llr in, setup       175.1            180.0   -4.9   330.0            331.7   -1.7   -2.2    -0.7
llr in, hold        59.6             57.7    +1.9   24.4             22.8    +1.6   -0.6    +0.2
llr out, setup      312.5            315.3   -2.8   421.3            422.2   -0.8   +1.2    +0.3
llr out, hold       132.4            129.2   +3.1   53.5             53.1    +0.3   +0.2    -0.3
apr in, setup       117.2            119.2   -2.0   241.8            242.2   -0.5   -1.8    -0.9
apr in, hold        54.8             52.2    +2.6   20.2             19.4    +0.8   -0.1    +0.4
apr_ready, setup    210.4            212.5   -2.1   317.2            318.5   -1.3   +0.9    +0.4
apr_ready, hold     164.0            162.2   +1.8   79.1             79.0    +0.1   +0.2    -0.4
AHB in, setup       487.4            490.7   -3.3   670.6            671.2   -0.5   -1.3    -0.6
AHB in, hold        31.5             34.6    -3.0   9.5              12.0    -2.5   -1.7    -0.6
AHB out, setup      695.5            697.9   -2.4   792.3            794.5   -2.2   -0.4    -0.2
AHB out, hold       125.7            122.6   +3.1   55.0             52.9    +2.0   +0.2    +0.0
=================== ================ ======= ====== ================ ======= ====== ======= =======

=============================================== =============== =============== ==============
Figure                                          Tree range      Budget SDC      OpenROAD SPEF
=============================================== =============== =============== ==============
Largest difference from flat, SS                -10.2 ps        -5.4 ps         -2.2 ps
Largest difference from flat, FF                -9.8 ps         +3.1 ps         -0.9 ps
Group checks over 5 ps, of 32                   13              1               0
Worst input hold in the parent, FF              +11.8 ps        +9.5 ps         +11.4 ps
=============================================== =============== =============== ==============

Bad inputs
----------

The check fails on bad views. With ``in_valid`` moved to the east edge of a
copy of the LEF::

  views pins: FAIL, 547 signal pins, 1 off their stated edge or layer: in_valid (M6 213.771 39.04 213.84 39.072)

With the late clock-to-output arcs of ``llr_data[5]`` stretched by 100 ps in a
copy of the SS Liberty file::

  views slack slow llr output setup: FAIL, 218.4 against 315.3, -96.9

Both also failed on copies of the views built on OpenROAD's SPEF, which pass
otherwise (the second at 223.7 ps, -91.6). Without the budget SDC the check
stops with ``STA-0340`` and exits 1.

Rebuilt views
-------------

Two builds from the same database gave equal LEF, Liberty, SDC, budget SDC,
netlist, SPEF and GDS files (``cmp``). The sign-off's ``rebuilt`` check, run
with a copy of the configuration whose entries name the two builds, passed
7 of 7.

Views of whole run 9
--------------------

After the figures above, ``make views`` took the SPEF from OpenROAD's
extractor (``flow/extract.tcl``) on the final DEF, as the sign-off extracts,
and the router writes the Liberty files and the budget SDC from it. On the
layout of whole run 9 (a clean clone of commit 278a6e1), built with
``make views`` and checked with
``make check-views SIGNOFF_TIMING=RUN9/signoff/timing``, 31 of 32 group
checks came within 2.5 ps and one missed::

  views slack slow apriori input setup: FAIL, 94.8 against 102.9, -8.2
  views hold fast inputs: ok, worst 8.7 ps

The worst path of that group is ``apr_valid`` to
``u_apriori_port.apr_ready`` in both analyses. The router's own flat timing of
it on the same SPEF gives 96.2 ps, and OpenSTA on the final netlist and the
same SPEF gives 102.1 ps. The difference lies in one cell: the router times
the ``AO332x1_ASAP7_75t_R`` on the path at 69.4 ps, OpenSTA at 63.8 ps, at the
same input slew (31.8 ps) and load (0.5 fF). The model is written by the
router's timer, so it carries that cell's delay, and the parent is 8.2 ps
pessimistic there. A model written by OpenROAD's ``write_timing_model`` from
the same SPEF and constraints was tried as well, and missed 21 of the 32
checks, by up to 44.7 ps (input hold), so it was not used. The miss stands in
``signoff/pending``.

================= ========= ========= ====== ========= ========= ======
Group, check      SS parent SS flat   SS     FF parent FF flat   FF
================= ========= ========= ====== ========= ========= ======
in, setup         111.5     114.0     -2.5   291.3     292.2     -0.9
in, hold          44.0      45.0      -1.0   12.4      12.2      +0.2
in_ready, setup   252.1     251.0     +1.1   378.2     378.2     +0.0
in_ready, hold    207.6     207.0     +0.6   100.7     100.9     -0.3
llr in, setup     184.3     186.6     -2.3   334.1     334.9     -0.8
llr in, hold      56.4      57.7      -1.3   23.2      23.4      -0.2
llr out, setup    314.2     312.9     +1.3   420.2     419.9     +0.2
llr out, hold     129.7     129.1     +0.5   52.8      53.0      -0.2
apr in, setup     94.8      102.9     -8.2   236.9     237.8     -0.9
apr in, hold      51.0      51.5      -0.5   16.4      16.1      +0.2
apr_ready, setup  189.7     188.4     +1.2   307.7     307.4     +0.3
apr_ready, hold   184.6     184.0     +0.5   87.6      87.8      -0.2
AHB in, setup     487.1     488.5     -1.4   664.4     665.1     -0.7
AHB in, hold      32.7      34.1      -1.4   8.7       9.2       -0.5
AHB out, setup    697.3     697.7     -0.4   794.3     794.4     -0.1
AHB out, hold     122.7     122.5     +0.2   53.0      53.1      -0.0
================= ========= ========= ====== ========= ========= ======

The abstract checks passed on these views (213.840 x 135.270 um, 547 pins on
their edges and layers, obstructions on M1 to M9, VDD and VSS on M9). The
failing runs on bad inputs above were made on run 8's views and were not
repeated on run 9's.

Inputs that switch together
---------------------------

The third attempt at the miss read the AO332x1 arc at the level of the
table, on release 1.2's layout, whose check gave 95.0 ps in the parent
against 101.3 ps flat. Both timers read ``asap7sc7p5t_AO_RVT_SS_nldm_211120``,
cell ``AO332x1_ASAP7_75t_R``, arc A1 to Y falling, at an input slew of
31.67 ps and an effective load of 0.501 fF, which both reduce the net to and
both extrapolate below the table's first load index (0.72 fF). Interpolated
by hand, the table gives 60.649 ps, or 63.682 ps with the 5% late derate
that both apply, which is the sign-off's figure. The router adds 5.316 ps on
top, reported by its delay calculation as inputs that switch together: A1
and C1 of that AO332x1 are on the same net (``_43993_``), and by default the
router times such inputs as switching at once. It then gives
(60.650 + 5.316) x 1.05 = 69.26 ps, and the path is 5.86 ps longer with the
slower output slew. The views were written in one session a corner with one
corner's libraries, no wire-load model and the sign-off's own SPEF, so
neither a second corner, the extraction nor a derate plays a part.

The cause lies in the project's view flow, which writes the views with the
router's default. From release 1.3 the views are written with each input
timed alone, by a hook of the router's own (tools/README.rst), and with it
release 1.2's layout gives 100.8 ps against 101.3 ps flat. The views of
releases 1.0 to 1.2 are left as they were released, and the view script
writes them byte for byte as before. On release 1.3's layout (``make
r13-signoff``) every group came within 1.6 ps::

  views slack slow apriori input setup: ok, 101.2 against 102.0, -0.8
  views check PASS
  views slack fast apriori input setup: ok, 236.6 against 238.2, -1.6
  views check PASS

Cover abstract
--------------

Release 1.0's LEF came from the router's abstract writer. It held 40,278
rectangles on the six threshold-voltage implant layers and 13,290 obstructions
copied shape by shape from the wiring on M1 to M7, which left the die's
2.16 um margin and every free track between the wires open to a parent router.
``flow/cover_lef.tcl`` now writes the LEF from the final database. It
obstructs every routing layer up to the highest signal layer that the database
names (M7) over the whole die, leaves a cut-out at each signal pin, and above
M7 writes only the supply straps and supply pins as the database holds them.
The cut-out rule is in ``flow/pin_access.tcl``, and the integration notes give
its sizes.

The first version widened each cut-out by the spacing of a wide shape
(0.072 um on M5 and M6), since the cover is wider than any row of the spacing
table. The script writes no LEF while a shape of another net lies in a
cut-out, and it stopped on 18 shapes (10 wire segments, 8 via enclosures) of
4 nets in the cut-outs of 8 pins on M6::

  FLOW FAIL: a wire of apr_data[23] lies in the cut-out of pin apr_data[78] on M6

Those pins stand two tracks apart, and the block routes its own wire on the
track between them, 0.032 um from each pin. At 0.072 um the two cut-outs
joined over that wire. The cut-outs are now widened by the minimum spacing
(0.024 um on M5, 0.032 um on M6), the obstructions on those layers are
declared at minimum width (``DESIGNRULEWIDTH``) so that a parent router keeps
the same spacing, and no shape of another net lies in a cut-out.

``check_views.tcl`` now also fails on a layer that is not a routing or cut
layer of the technology, on any part of the die on M1 to M7 that is neither
obstructed nor in a cut-out, and on an obstruction that reaches into a
cut-out. It reads the layers from the file, since the reader could drop a
layer that it does not know.

The build folder was a copy of the release build. Its sign-off folder had been
run on another layout (final DEF 87921d3f in its ``report.json`` against
a5ec406a of the final database), and against its timing 15 of the 32 group
checks of the unchanged views missed. The timing for the runs below therefore
comes from a fresh timing run on the final layout, which gave the release
run's figures (setup +16.2 ps, hold +6.5 ps). SCRATCH is a folder outside
build/, and ``views_old`` holds release 1.0's LEF
(``git show d0813df:views/mdet.lef``) beside the committed Liberty and SDC
files::

  signoff run signoff/mdet.toml --only slack -j 4 --out SCRATCH/slack
  make views TOOL_THREADS=4
  make check-views TOOL_THREADS=4 SIGNOFF_TIMING=SCRATCH/slack/timing CHECK_VIEWS=SCRATCH/check_new
  make check-views TOOL_THREADS=4 SIGNOFF_TIMING=SCRATCH/slack/timing CHECK_VIEWS=SCRATCH/check_old \
    VIEWS=SCRATCH/views_old -o SCRATCH/views_old/mdet.lef
  signoff run signoff/mdet.toml --only rebuilt -j 4 --out SCRATCH/rebuilt

``make views`` ran only the views stage, since every stamp of the layout kept
its digest. It took 45 s, and both Liberty files, both SDC files, both budget
SDC files and the netlist came out equal to the ones before (``cmp``). A second
run of ``flow/cover_lef.tcl`` on the same database gave the same LEF, and the
sign-off's ``rebuilt`` check passed 7 of 7.

========================================= =============== ===============
Figure                                    Release 1.0     Cover abstract
========================================= =============== ===============
Lines                                     58,089          5,190
Size                                      2,302,060 bytes 117,168 bytes
Rectangles                                54,215          1,321
Layers                                    M1 to M9,       M1 to M9
                                          LVTN, LVTP,
                                          RVTN, RVTP,
                                          SLVTN, SLVTP
Implant rectangles                        40,278          0
Obstructions on M1 to M7                  13,290          712
Obstructions on M8, M9                    24, 38          24, 0
Signal pins on M5, M6                     156, 391        156, 391
Supply pin rectangles on M9               38              38
Open area on M1 to M7, um2                3,302 to 18,670 0
Cut-outs reached by an obstruction        528 of 547      0 of 547
========================================= =============== ===============

On release 1.0's LEF the new checks failed, with the timing groups as before::

  views layers: FAIL, 6 outside the routing and cut layers: LVTN (8289 shapes), LVTP (8281 shapes), RVTN (7645 shapes), RVTP (7646 shapes), SLVTN (4208 shapes), SLVTP (4209 shapes)
  views cover M1: FAIL, 3627.618 um2 open, the first at 0.000 0.000 2.160 135.270
  views cover M2: FAIL, 3302.459 um2 open, the first at 0.000 0.000 0.103 135.270
  views cover M3: FAIL, 9349.007 um2 open, the first at 0.000 0.000 0.108 135.270
  views cover M4: FAIL, 10266.673 um2 open, the first at 0.000 0.000 0.037 135.270
  views cover M5: FAIL, 11040.527 um2 open, the first at 0.000 0.000 0.048 135.270
  views cover M6: FAIL, 12342.197 um2 open, the first at 0.000 0.000 0.053 10.336
  views cover M7: FAIL, 18669.796 um2 open, the first at 0.000 0.000 0.064 135.270
  views access: FAIL, 547 cut-outs, 528 reached by an obstruction: clk, haddr[0], haddr[10], haddr[11], haddr[1], haddr[2], haddr[3], haddr[4], haddr[5], haddr[6]

On the new LEF they passed, and the timing groups kept their figures, with
the one known miss at SS::

  views layers: ok, only routing and cut layers: M1 M2 M3 M4 M5 M6 M7 M8 M9
  views cover M5: ok, no gap, 156 cut-outs
  views cover M6: ok, no gap, 391 cut-outs
  views access: ok, 547 cut-outs, 0 reached by an obstruction
  views slack slow apriori input setup: FAIL, 94.8 against 102.9, -8.2
  views check FAIL
  views hold fast inputs: ok, worst 8.7 ps
  views check PASS

A copy of the new LEF with one M6 obstruction removed and one rectangle
added on LVTN failed both checks::

  views layers: FAIL, 1 outside the routing and cut layers: LVTN (1 shape)
  views cover M6: FAIL, 0.055 um2 open, the first at 0.000 12.480 0.101 13.024

As an experiment outside the flow, each LEF was placed in a parent of one
instance (a 260.064 um by 181.44 um die, the instance 23.04 um from its
lower left corner, the parent's ports placed by the router's pin placer), and
the router routed the 547 nets on M2 to M7. On the new LEF every net reached
its pin on the pin's layer with no violation. On release 1.0's LEF 539 nets
reached their pin, and two M5 spacing violations were left between the wires
of ``hrdata[1]`` and ``test_mode`` and the instance's obstructions at its
south edge. No parent wire ran
more than 1 um inside the instance in either case, because no net had reason
to cross it. This routing is not part of ``make check-views``.

Not checked: the LEF carries no antenna figures (neither did release 1.0's),
the check does not test that the obstructions on M5 and M6 carry their
minimum width, and the coupling of chip wires over M8 and M9 to the block is
not analysed.

Not run
-------

It compares the mode ``func`` only. The router chose
other reference registers than the sign-off, whose own were
``u_detector.g_lane[1].u_lane.carry_4[8]`` at SS and
``u_detector.g_lane[1].u_lane.apriori_8[8]`` at FF. In the router's timing at SS
the two registers of ``clk`` are reached 1.5 ps apart late and 2.9 ps apart
early, and the figures above contain that difference. The budget SDC has not been read by a parent with a
clock tree of its own. The GDS, the netlist and the SPEF
files are not checked in the parent.
