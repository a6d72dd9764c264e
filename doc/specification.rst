Silver-MDET specification
=========================

Silver-MDET is a soft-output MIMO demapper for up to four layers per resource
element (RE). It is hardened as one ASAP7 macro, ``mdet``, whose core clock runs
at 1.125 GHz. The block holds one batch of up to 256 REs in eight SRAMs and runs
up to three detection passes over it. Pass 1 takes the batch from the channel
pre-processor and demaps it with no a-priori information. Each later pass reads
the batch back, takes the decoder's a-priori LLRs for it, cancels the other
layers' soft estimates (parallel interference cancellation) and demaps again.
Every pass sends extrinsic LLRs east to the decoder.

The ports, the registers and the rules where requests meet are given in the
Silver-MDET interface document.

Size
----

The top parameter ``LANES`` sets the number of lanes. A lane holds one
soft-symbol mapper, one cancellation unit and one max-log demapper, and takes
one layer of one RE per cycle. ``LANES`` = 2 is built. It peaks at one RE every
two cycles, 562.5 M RE/s, against the 472 M to 550 M RE-passes per second that
two 100 MHz carriers need at three passes. ``LANES`` = 1 peaks at 281 M RE/s
and cannot carry that load, so the RTL refuses any value other than 2 at
elaboration.

The first synthesis at full size, with registers kept and before scan, gave
the counts below (SS Liberty of the LVT, RVT and SLVT cells; areas without the
macros, whose 6,320 um2 the buffer rows leave out). A lane with its share of
the detector takes about 15,500 cells, so ``LANES`` = 1 would come to about
25,000 cells and ``LANES`` = 2 to about 40,400. Two lanes lie nearer the
planned 48,000 placed cells, which the clock tree, scan, hold and timing
repair approach from the synthesized count, and only two lanes meet the
throughput target.

=================================== ======== ========= ===========
Unit                                Cells    Flops     Area (um2)
=================================== ======== ========= ===========
Demapper, per lane                  5,690    816       756
Cancellation, per lane              2,760    176       367
Soft-symbol mapper, per lane        2,070    138       243
Scaling, per lane                   1,410    70        186
Reciprocal, per lane                1,160    75        155
Lane registers and glue, per lane   2,610    1,067     432
Detector top and layer exchange     2,397    352       316
Input port                          1,181    779       246
Reorder to decoder order            899      388       156
LLR port                            828      305       138
A-priori port                       552      322       112
Reorder to layer order              550      192       92
Pass control                        249      80        40
Register file and crossing          248      126       48
SRAM wrappers (read registers)      1,767    584       266
Resets and top                      372      15        25
Total                               40,425   7,825     5,719
=================================== ======== ========= ===========

The threshold mix of that netlist is 22.3% SLVT, 23.1% LVT and 54.6% RVT,
against the limit of 35% SLVT.

Number formats
--------------

All values are two's complement unless called unsigned. ``>>>`` is an
arithmetic shift right (a floor division by a power of two).

========================== ======= ===================================================
Quantity                   Bits    Unit
========================== ======= ===================================================
Filtered symbol y (I, Q)   12 + 12 one y unit
Gain G (I, Q)              8 + 8   y units per constellation unit
Noise N                    8       unsigned, 16 y units squared
Soft bit t                 7       1/32 (range -32 to 32)
Soft symbol m (I, Q)       6 + 6   1/4 constellation unit
Soft-symbol variance v     8       unsigned, 1/4 constellation unit squared
LLR                        8       1/4 nat, saturated to -127 to 127
========================== ======= ===================================================

The constellation unit is the spacing of the 3GPP pulse-amplitude levels
without their normalization: QPSK takes the levels -1 and 1 in each dimension,
16-QAM -3 to 3 and 64-QAM -7 to 7 in odd steps. The pre-processor folds the
normalization factors (1/sqrt(2), 1/sqrt(10), 1/sqrt(42)) into the gains, so
that the filtered symbol of layer k is y(k) = sum over j of G(k, j) x(j) plus
noise, with x(j) in constellation units. An LLR is ln(P(b = 0) / P(b = 1)),
so a positive LLR favours bit 0. An a-priori LLR of -128 is taken as -127.

Bit mapping
-----------

The 3GPP Gray mapping of TS 38.211, section 5.1, splits each constellation
into two pulse-amplitude dimensions. With s(i) = 1 - 2 b(i):

========= =============================================== ============
Order     In-phase level                                  Qm (bits)
========= =============================================== ============
QPSK      s(0)                                            2
16-QAM    s(0) (2 - s(2))                                 4
64-QAM    s(0) (4 - s(2) (2 - s(4)))                      6
========= =============================================== ============

The quadrature level uses bits 1, 3 and 5 in the same way. In each dimension
the first bit is the sign bit, the second the middle bit and the third the low
bit. For 64-QAM the middle and low bits (0, 0), (0, 1), (1, 0), (1, 1) give the
magnitudes 3, 1, 5 and 7. For 16-QAM the middle bit 0 gives 1 and 1 gives 3.

LLR order
---------

The decoder sees the 24 LLR positions of an RE in interleaved order: bit i of
layer k is position p = i NL + k, where NL is the layer count. Positions at or
above NL Qm are sent as zero and ignored on receipt. A-priori and extrinsic
streams carry an RE in two beats, positions 0 to 11 in beat 0 and 12 to 23 in
beat 1, position p of a beat in bits 8p + 7 to 8p of the beat's relative
position. In the a-priori banks, bank b holds positions 8b to 8b + 7 of an RE
in one 64-bit word, position 8b + q in bits 8q + 7 to 8q.

Soft-symbol mapper
------------------

The mapper turns the a-priori LLRs L(i) of layer k into its soft symbol m and
variance v. In pass 1, for bits i at or above Qm and for layers at or above NL,
the a-priori LLRs are zero.

Each LLR gives a soft bit t = T(L), the mean of s(i), from this table of
round(32 tanh(\|L\| / 8)), halves rounded up, with the sign of L:

======= ==============================================================================
\|L\|   T
======= ==============================================================================
0 - 9   0, 4, 8, 11, 15, 18, 20, 23, 24, 26
10 - 19 27, 28, 29, 30, 30, 31, 31, 31, 31, 31
20 -    32
======= ==============================================================================

For each dimension, with ts, tm and tl the soft bits of the sign, middle and
low bits:

========= ============================== ==========================================================
Order     w                              e2
========= ============================== ==========================================================
QPSK      1024                           1024
16-QAM    2048 - 32 tm                   5120 - 128 tm
64-QAM    4096 - tm (64 - tl)            21504 - 512 tm + 8 tm tl - 128 tl
========= ============================== ==========================================================

The mean level of the dimension is m = (ts w + 4096) >>> 13, which lies in -28
to 28. Its variance is d = max(0, e2 - 64 m m), in units of 1/1024. The
layer's variance is v = min(255, (dI + dQ + 128) >> 8). Layers at or above NL
get m = 0 and v = 0 in both dimensions, so that they cancel nothing.

The program model/tables.py prints the tables T and R of this document.

Cancellation and residual variance
----------------------------------

The lane that takes layer k subtracts the soft symbols of the three other
layers j:

- cI = sum over j != k of (GI(k, j) mI(j) - GQ(k, j) mQ(j)), and
  cQ = sum over j != k of (GI(k, j) mQ(j) + GQ(k, j) mI(j));
- zI = sat13((4 yI(k) - cI + 2) >>> 2), zQ likewise, where sat13 clamps to
  -4096 to 4095;
- P(j) = GI(k, j)^2 + GQ(k, j)^2;
- the residual variance, in units of 1/4 y unit squared, is
  s4 = max(64, 64 N(k) + sum over j != k of P(j) v(j)).

The floor of 64 is one noise unit and keeps the scaled metrics within their
widths.

Matched output and scaling
--------------------------

- rI = GI(k, k) zI + GQ(k, k) zQ and rQ = GI(k, k) zQ - GQ(k, k) zI;
- g = GI(k, k)^2 + GQ(k, k)^2;
- e is the position of the leading one of s4 (6 to 24), and f is the six bits
  of s4 below it (bits e - 1 to e - 6);
- R = round(32768 / (64 + f)), halves up, from the table below, so that R /
  2^(e + 9) approximates 1 / s4;
- gs = (g R) >> (e + 1), rsI = (rI R) >>> (e + 1) and rsQ = (rQ R) >>> (e + 1).

The scaled values gs and rs are in metric units of 1/64 nat.

===== =========================================================================
f     R
===== =========================================================================
0-15  512, 504, 496, 489, 482, 475, 468, 462, 455, 449, 443, 437, 431, 426, 420, 415
16-31 410, 405, 400, 395, 390, 386, 381, 377, 372, 368, 364, 360, 356, 352, 349, 345
32-47 341, 338, 334, 331, 328, 324, 321, 318, 315, 312, 309, 306, 303, 301, 298, 295
48-63 293, 290, 287, 285, 282, 280, 278, 275, 273, 271, 269, 266, 264, 262, 260, 258
===== =========================================================================

Max-log demapping
-----------------

Each dimension is demapped apart, with r = rsI for the in-phase bits and rsQ
for the quadrature bits. For every level a of the dimension's constellation,
the candidate metric is D(a) = gs a^2 - 2 a r. For bit i of the dimension, with
b(l, a) the value of bit l at level a and L(l) the a-priori LLRs:

- M(i, a) = D(a) + 16 times the sum, over the other bits l of the dimension, of
  b(l, a) L(l);
- X(i) = min over a with b(i, a) = 1 of M(i, a), minus min over a with
  b(i, a) = 0 of M(i, a);
- the extrinsic LLR is sat127((X(i) + 8) >>> 4), clamped to -127 to 127.

The extrinsic LLR leaves out the bit's own a-priori LLR. The a-priori LLRs of
the other dimension add the same amount to every candidate and drop out. For
QPSK, X = 4 r. Positions at or above NL Qm are sent as zero.

Pipeline and latency
--------------------

Cycle n of a stream is the clock cycle whose closing edge transfers a beat
(valid and ready both high). Cycle 0 of an RE is the cycle of its second input
beat in pass 1, or the cycle in which its buffer read is issued in a later
pass. With ``llr_ready`` held high, the RE's first LLR beat is transferred in
cycle 19 and its second in cycle 20, on every pass and for every
configuration. The latency, 20 cycles, is fixed and is within the bound of 24.

======= ====================================================================================
Cycle   Stage (layers 0 and 1; layers 2 and 3 one cycle later from cycle 3)
======= ====================================================================================
1       SRAM access into the read registers, or the pass-1 input register
2       Transport from the west buffers, and reorder of the a-priori row to layer order
3       Soft-bit table and the products of soft bits
4 - 5   Mean level, second moment and variance
6       Layer exchange register; squared gain magnitudes P
7       Partial sums of the cross products and of the residual variance
8       Rounding and saturation of z; floor and normalization of s4
9       Reciprocal table; matched output r and g
10      Products g R and r R
11      Shift by e + 1; steps between neighbouring candidate metrics
12      Candidate metrics with their a-priori sums
13      Minimum search
14      Extrinsic LLR and saturation of layers 0 and 1
15      The same for layers 2 and 3
16 - 17 Reorder from layer order to decoder order
18      LLR port register
19 - 20 The two output beats
======= ====================================================================================

Lane 0 takes layers 0 and 2 and lane 1 layers 1 and 3, in the first and
second cycle of the RE, so layers 2 and 3 trail layers 0 and 1 by one cycle.
A first-half register in the exchange keeps layers 0 and 1 of an RE until its
second half has been taken, because the next RE's first half arrives two
cycles later. The four cycles of reserve in the bound are kept.

The demapper forms the candidate metrics of a dimension as a sum of steps
between neighbouring levels, each step clamped to 12 bits. A clamp changes
only candidates that lie at least 8,188 metric units above the best level of
the dimension, and every LLR that such a candidate can reach is saturated in
both forms, so the result equals the formula of the section Max-log demapping
in every bit.

Batches and passes
------------------

A batch starts with its first input beat while the core holds a configuration
with ENABLE set and no batch is in the buffers. The core copies its
configuration (layer count, modulation order, passes, batch length, and from
release 1.1 the LLR sign) into the batch at that beat. The layer count,
modulation order, pass number and a last-RE flag, and from release 1.1 the LLR
sign, then travel with each RE as side-band, so that REs of different batches
and passes follow each other with no gap.

In pass 1 each RE is written into the gain, noise and symbol buffers in the
cycle after its second beat and goes to the lanes. Its address is its index in
the batch.

In a later pass the buffers are read in the order of the REs. The SRAMs have
one port. An a-priori row whose second beat is transferred in cycle t is
written into the banks in cycle t + 1 if no read is issued in that cycle, or
else in cycle t + 2. The read of RE r of pass q is issued in the first cycle c
in which all of these hold:

- row r of pass q was written in an earlier cycle;
- at least one cycle in which the pipeline is not stalled lies between c and
  the read of RE r - 1 of the same pass, or, for RE 0, the read of the last RE
  of pass q - 1 (in pass 1, its second input beat);
- the pipeline is not stalled in cycle c.

The next batch may start in the cycle after the last read of its predecessor's
last pass (for a one-pass batch, the cycle after the last RE's second beat).

LLR sign (from release 1.1)
---------------------------

The lanes work in the convention of release 1.0, a positive LLR favouring
bit 0, whatever the SIGN bit of the batch. Both negations for SIGN = 1 sit
outside the lanes, near the east edge:

- A-priori LLRs are negated between the read registers of the a-priori banks
  and the reorder to layer order, with -128 taken as -127 first. The banks
  hold the rows as the decoder sent them. The sign is the RE's side-band at
  the transport stage, the stage in which the reorder takes the read data.
- Extrinsic LLRs are negated between the LLR port's select (the head of the
  skid buffer or the beat from the reorder) and the output register. The sign
  reaches the port as side-band of the RE, and the skid buffer keeps it with
  each beat it holds.

The places were chosen from the routed paths of release 1.0 (record Critical
paths and congestion): the paths from the a-priori read registers to the
reorder kept +501 ps and those into the LLR port's output register +385 ps,
while the paths from the a-priori pins into the port kept +95 ps and the
centre of the lanes +16 to +27 ps. The path from the a-priori port's row
register to the banks kept +347 ps at the banks, but hold buffers for the
SRAM inputs at FF sit on it, and its copy into the bank's read register (the
write-through input of the read register's select) had less, and a first
ECO with the negation there came out 250 ps short at SS (run record Release
1.1 ECO). The conditional negation of an 8-bit LLR is
an XOR behind a two-level prefix OR of the lower bits, with the -128 case
folded into the same level, about four gate delays, so neither place adds a
cycle or changes the latency.

REVISION (from release 1.1)
---------------------------

REVISION (0x014) is a read-only constant of the register file. Release 1.0 has
no such register and answers 0x014 with ERROR. Release 1.1 reads 0x00000101,
release 1.2 reads 0x00000102 and release 1.3 reads 0x00000103. Release 1.2 is
a base-layer change of the final layout of release 1.1 with the same
function. It places spare cells and gives REVISION the ties below, so that
later changes of function need metal and via layers only. Release 1.3 is such
a change.

In release 1.2 each of bits 15 to 0 comes from a tie cell of its own, through
a gate placed beside the read data register of the bit
(``u_regfile.hrdata[NN]``, NN = 00 to 15):

======== ====================== ==============================================
Bits     Gate                   Connection
======== ====================== ==============================================
0, 8     ``revision_bNN_and``   AND2 of the REVISION read select and the tie,
                                in place of the select at the OR gate that
                                release 1.1 has in front of the register
others   ``revision_bNN_ao``    AO21 that adds the select ANDed with the tie
                                to the register's existing data input
======== ====================== ==============================================

The tie of the bit's value (``revision_bNN_hi`` or ``revision_bNN_lo``) drives
the gate's tie input on the net ``revision_bNN``, and a tie of the other value
stands beside it with its output open. Moving that net from one tie to the
other changes only metal and vias and sets the bit. Bits 31 to 16 have no gate
and read as zero, so they need base layers to change. The gates and both ties
of every bit are marked dont_touch in the layout database, so that no repair
removes the open tie or merges the ties.

The RTL keeps REVISION as a constant, and the testbench's register and
reset-access runs (``test=registers``, ``test=reset_access``) read 0x00000102
on the patched RTL of release 1.2. A release that moves a tie must change that
constant and the value that those runs expect in the same patch, because
otherwise the netlist no longer matches the RTL. Release 1.3 moves the load of
``revision_b00`` (the tie input of ``revision_b00_and``) from
``revision_b00_lo`` to ``revision_b00_hi`` and reads 0x00000103 in the same
runs.

Batch completion (from release 1.3)
-----------------------------------

A batch ends in the cycle of its last read, or for a one-pass batch in the
cycle of its last second beat. Pass control marks that cycle, whatever the
next batch does, and the completion crosses into the fabric domain to set
STATUS.DONE. Because batches of one RE at one pass can end two core cycles
apart, faster than ``hclk`` samples, a toggle would lose completions that
cancel between two fabric edges. The crossing is therefore a four-phase
handshake, like the commit's:

- The core raises ``done_request`` at the end of the completion's cycle when
  neither the request nor its returned acknowledge is high. Otherwise the
  completion waits in ``done_pending`` and raises the request once the
  acknowledge has fallen.
- The request passes a two-stage synchronizer into the fabric
  (``u_done_sync``). Its rising edge, found against ``done_seen_last``, sets
  DONE in the register file.
- The synchronized request returns through a two-stage synchronizer into the
  core (``u_done_acknowledge_sync``) as the acknowledge, which lowers the
  request. The fall returns in the same way and ends the handshake.

A completion that arrives while the request is up, or while the acknowledge is
still up, waits and gives a rising edge of its own later, so every batch sets
DONE after its own end. Completions that arrive while one already waits join
it.

The delays count from the ``clk`` edge that ends the completion's cycle.

=================================================== ==========================
Case                                                DONE is set at
=================================================== ==========================
no handshake under way                              the third or fourth rising
                                                    edge of ``hclk``
handshake of an earlier completion under way        at most 10 ``hclk`` and
                                                    8 ``clk`` cycles later
=================================================== ==========================

The first synchronizer stage samples the request at the first rising edge of
``hclk`` or, when that edge falls too close to the request, at the second.
The second stage follows one edge later, and DONE at the edge after it. A
waiting completion adds at most two passes through each synchronizer and two
core edges, 6 ``hclk`` and 8 ``clk`` cycles. A STATUS read returns DONE set
when its read data register loads at a later edge than the one that set DONE.
In the cycle in which a completion sets DONE and a read of STATUS clears it,
the completion wins and DONE stays set.

A fabric reset clears DONE at its third edge and holds it clear until the
register file leaves reset. A rising edge that reaches the register file in
that time is dropped. The synchronizers and ``done_seen_last`` run on through
the reset, so a request that was already seen gives no second edge after it.

A core reset clears ``done_request`` and ``done_pending`` at its third edge
and leaves DONE as it is. A batch that the reset drops has not ended and sets
nothing. A falling request makes no edge, so the reset itself never sets DONE.
A completion whose cycle ends at least 8 ``hclk`` and 8 ``clk`` cycles before
the reset's third ``clk`` edge has raised its request and been sampled by
then, and is always reported. A later one may be lost, or may still be
reported when the fabric sampled its request before the clear.

Release 2.0 at 1.2 GHz
----------------------

Release 2.0 runs release 1.3's function with the core clock at 0.8333 ns
(1.2 GHz), in release 1.3's outline, pins, top grid and bump sites. The
pipeline table of the section Pipeline and latency holds unchanged: no
register boundary moved, since release 1.3's RTL placed at the new period
with +10.9 ps of setup slack after placement repair (runs, record Release
2.0 trial), and the latency stays 20 cycles, the throughput one RE every two
cycles and a batch of 256 REs at three passes 1,798 cycles. Every port moves
in the same cycles as in release 1.3.

Its RTL differs from release 1.3's in the register file only. REVISION reads
0x00000200. Each of bits 15 to 0 comes from a tie pair that the RTL
instantiates (``u_regfile.g_revision[N].u_bit``, module
``mdet_revision_bit``): a high tie ``u_hi``, a low tie ``u_lo`` and an
AND-OR gate ``u_gate`` whose first input is the REVISION read, whose tie
input takes the tie of the bit's value, and whose third input is the rest of
the bit's read data; the gate drives the bit's read data register. All three
cells are dont_touch, so the open tie stays beside the gate and a later
metal change can set the bit, as in release 1.2's layout. Bits 31 to 16 read
as zero. The read data register loads in the data phase of an OKAY read and
is zero in every other cycle, as in release 1.3.

Release 2.1 power
-----------------

Release 2.1 is release 2.0's function, clock, outline, pins and cycles with
less power in the lanes. Two register chains of each lane only delayed
data: the layer's a-priori LLRs (48 bits) passed through eleven registers
from stage 3 to the demapper's extrinsic stage, and its gains, symbol and
noise (96 bits) through four, while logic read only two and two of them.
In release 2.1 each chain is a ring of slots written once:

================ ===== ========== ================================== =====================================
Ring             Slots Bits       Written                            Read into
================ ===== ========== ================================== =====================================
A-priori         10    48 each    as the token enters stage 3        ``apriori_step`` (slot pointer + 2),
                                                                     ``apriori_late`` (slot pointer)
Carry            3     96 each    as the token enters stage 3        ``carry_5`` bits 63 to 16 (pointer + 1),
                                                                     ``carry_6`` (pointer)
================ ===== ========== ================================== =====================================

Each slot has a clock gate of its own, opened by the stage-3 load and its
bit of a one-hot pointer. The pointers advance with every edge that moves
the lane's pipeline (``sideband_clock``, enable ``!stall || rst``), bubbles
included, and are set to slot 0 by the core reset. A token that entered n
such edges ago therefore sits n slots behind the pointer, and its slot is
written again only after ten (three) edges, at the edge of its last read.
Every register that logic reads keeps release 2.0's clock, enable and value
at each load, and the read selects are held at zero while the reading stage
takes no token.

A-priori words that are zero skip their loads where the register already
holds zero: the rows of pass 1 in the bank-to-layer reorder, the held
second layer, each a-priori slot, ``apriori_step``, ``apriori_late``, the
soft-symbol mapper's stage-a products and its mean. A flag beside each group
records that its last load was zero, updates at every load and is cleared by
the core reset, so the first load after a reset is never skipped. The mean
of zero soft bits is zero for every modulation, so the mean follows the
flag of stage a.

REVISION reads 0x00000201, from release 2.0's tie pairs.

Release 3.0 in the SoC's slot
-----------------------------

Release 3.0 is release 2.1's function, cycles, clocks, modes and ports in a
die that fits the slot of 200 um by 125 um that the next SoC reserves for
each instance. Its RTL differs from release 2.1's in REVISION alone, which
reads 0x00000300 from release 2.1's tie pairs.

The 46% rule of the section Floorplan stays the outline of releases 1.0 to
2.1. Release 3.0 takes the largest core that the slot holds on the sites and
rows with the margin of 2.16 um on every side, and its starting utilization
follows from that core.

======================= ======================== ========================
Item                    Release 2.1              Release 3.0
======================= ======================== ========================
Die (um)                213.84 x 135.27          199.962 x 124.74
Die area (um2)          28,926                   24,943
Width over height       1.581                    1.603
Core (um)               209.52 x 130.95          195.642 x 120.42
Sites x rows            3,880 x 485              3,623 x 446
Starting utilization    46%                      56% (bounds 50% to 60%)
VDD and VSS bump sites  12 and 8                 8 and 6
M8 and M9 straps        1.6 um every 10.8 um     1.6 um every 5.4 um
======================= ======================== ========================

The die must lie within 200.0 um by 125.0 um and 25,000 um2, with a width
between 1.52 and 1.68 times its height. The SRAMs keep their columns,
orientations, channels and halos, the groups stay against the west and east
edges of the core and centred vertically on the 2.16 um macro grid, and data
still flows from west to east. The centre between the groups narrows from
about 111 um to about 97 um, and the bands above and below the 84 um columns
lose about a fifth of their height.

Every signal pin stays on its layer and edge, in release 2.1's order. Its
position along the edge is mapped linearly from release 2.1's span between
the 10 um corner keep-outs to the new one, and snapped to a track of its
layer at least two tracks from its neighbour; a gap of 2 um or more, such as
those beside ``clk``, keeps 2 um. ``clk`` stays at the middle of the south
edge.

The bump sites keep the rule of the section Power grid and are never moved.
A 199.962 um by 124.74 um die holds VDD sites at x = 25, 75, 125 and 175 um
and y = 25 and 75 um, and VSS sites at x = 50, 100 and 150 um and y = 50 and
100 um, so no VDD site lies in the northern 50 um and no VSS site east of
x = 150 um, where the a-priori banks are. M8 and M9 carry only power, and
their straps stand twice as dense as in release 2.1 to hold the drop with
fewer sites.

Back-pressure
-------------

Back-pressure comes only from ``llr_ready``. The LLR port holds a skid buffer.
When the buffer fills, a stall is raised at the east edge and sent to the
stages through replicated registers. While it is high, no stage advances, no
input beat is accepted (``in_ready`` is low) and no read is issued. Each buffer
read register loads in the cycle after every issued read, whatever the stall,
and then holds, because the SRAM drives unknown data in a cycle without a read.
The skid buffer is deep enough for every beat in flight over the stall's
delay, so that no beat is lost and a stall never arises while ``llr_ready`` is
held high.

Clocks, resets and modes
------------------------

=========== ============= =========================================================
Name        Kind          Value
=========== ============= =========================================================
``clk``     core clock    1.125 GHz, period 0.8888 ns (release 2.0: 1.2 GHz, 0.8333 ns)
``hclk``    fabric clock  500 MHz, asynchronous to ``clk``
``rst_n``   core reset    active low, asynchronous, synchronized in the core
``hresetn`` fabric reset  active low, asynchronous, synchronized in the fabric
``func``    mode          both clocks at speed, ``scan_en`` and ``test_mode`` low
``shift``   mode          both clocks at 100 MHz, ``scan_en`` and ``test_mode`` high
=========== ============= =========================================================

Every register that has a reset takes it synchronously from its domain's
synchronized reset. Only the reset synchronizers use asynchronous-clear
flip-flops, and ``test_mode`` bypasses them. Datapath registers have no reset.

The fabric's synchronized reset also crosses into the core, through the
two-stage synchronizer ``u_config_sync.u_fabric_running_sync``. After a core
reset the commit request's synchronizer output reaches the core only once
that synchronizer has read the fabric out of reset, and ``fabric_seen`` then
keeps the permission until the next core reset. A request that power-up or
scan left at 1 is thus cleared by the register file's reset before the core
can copy it, and a fabric reset alone delays no copy (interface, section
Resets).

Capacity
--------

Each of the two 100 MHz carriers has 273 PRBs of 12 subcarriers at 30 kHz
and 14 symbols in a slot of 0.5 ms, which is 45,864 REs a slot or 91.7 M RE/s.
The two carriers together bring 183.5 M RE/s. Two of the 14 symbols hold
reference signals, so 157.2 M RE/s carry data. At three passes the block must
process 471.7 M RE-passes per second for the data REs, or 550.4 M if every RE
were detected. At one RE every two cycles at 1.125 GHz it peaks at
562.5 M RE-passes per second.

Because the block holds one batch, a later pass can run no earlier than the
decoder returns the a-priori LLRs of the pass before it. The timeline below is
worked for batches of 256 REs at three passes, with ``llr_ready`` held high,
input beats without gaps and a decoder that returns each pass's a-priori rows
at one beat a cycle. The decoder's turnaround T is the number of cycles from
the last LLR beat of a pass to the first a-priori beat of the next pass, so a
decoder that answers in the following cycle has T = 1. Cycle 0 is the batch's
first input beat, and every entry follows from the rules of the section
Batches and passes and the latency of 20 cycles.

============================= ========= ============== ==================
Event                         Pass 1    Pass 2         Pass 3
============================= ========= ============== ==================
Beats of RE 0                 0, 1      531+T, 532+T   1064+2T, 1065+2T
Row 0 written                           533+T          1066+2T
Cycle 0 of RE 0               1         534+T          1067+2T
LLR beats of RE 0             20, 21    553+T, 554+T   1086+2T, 1087+2T
Beats of RE 1                 2, 3      533+T, 534+T   1066+2T, 1067+2T
Row 1 written                           535+T          1068+2T
Cycle 0 of RE 1               3         536+T          1069+2T
LLR beats of RE 1             22, 23    555+T, 556+T   1088+2T, 1089+2T
Cycle 0 of RE 255             511       1044+T         1577+2T
Last LLR beat (``llr_last``)  531       1064+T         1597+2T
============================= ========= ============== ==================

The beats are input beats in pass 1 and a-priori beats in the later passes.
In pass 1, RE r arrives in cycles 2r and 2r + 1, and cycle 2r + 1 is its
cycle 0. In a later pass whose first a-priori beat is in cycle A, row r
completes in cycle A + 2r + 1 and is written in cycle A + 2r + 2, and the read
of RE r is issued in cycle A + 2r + 3. Reads therefore fall in the cycles
A + 3, A + 5 and so on, and writes in the cycles between them, so no write
waits for a free slot.

The first read of a later pass follows the last read of the pass before (in
pass 2, the last input beat) by 23 + T cycles. These are the 20 cycles of
latency, the turnaround, and three cycles for the second beat of row 0, its
write and the read. REs that follow each other directly are two cycles apart,
so each later pass adds 21 + T cycles to the 512 that its REs occupy. The next
batch may start in the cycle after the last read of pass 3, so batches follow
each other at an interval of

    3 × 512 + 2 × (21 + T) = 1578 + 2T cycles.

The testbench's figure ``batch_cycles`` counts the cycles from a batch's first
input beat to its last LLR beat, both included, which gives

    batch_cycles = 1598 + 2T.

It exceeds the interval by the 20 cycles of the last RE's latency, during
which the next batch's input has already begun.

A batch carries 768 RE-passes. At 471.7 M RE-passes per second they must be
done within 768 × 1.125 GHz / 471.7 M = 1,831 cycles, and at 550.4 M within
1,570 cycles.

==================================== ============== ================
Case                                 Interval       ``batch_cycles``
==================================== ============== ================
T = 1                                1,580          1,600
T = 100 (testbench decoder model)    1,778          1,798
T = 116                              1,810          1,830
T = 126                              1,830          1,850
Budget at 471.7 M RE-passes/s        1,831
Budget at 550.4 M RE-passes/s        1,570
==================================== ============== ================

Two carriers of data REs at three passes fit while 1578 + 2T is at most
1,831, that is for a turnaround of up to 126 cycles. The batch figure alone
stays within the same budget up to T = 116, because it also counts the
overlapped tail. Three passes over every RE, reference symbols included, fit
at no turnaround, since the interval is 1,580 cycles at T = 1. With one batch
of buffering the block therefore carries the data REs of two carriers and not
the full 550 M.

The testbench's decoder model uses a turnaround of 100 cycles. Its workload
run must then report ``batch_cycles`` 1,798 for every batch, and the interval
of 1,778 cycles carries 486 M RE-passes per second. The same run reports
``latency_cycles`` 20 and ``re_per_kcycle`` 500, because each pass delivers
256 REs in the 512 cycles from its first to its last LLR beat.

Floorplan
---------

The outline is derived from an estimate of the area, which the first synthesis
with scan flip-flops replaces. The estimate takes 48,000 cells at about
0.13 um2 each and the macros at the sizes of the kit's LEF views.

================ ====== ============== ===========
Item             Count  Size (um)      Area (um2)
================ ====== ============== ===========
Standard cells   48,000                6,300
fakeram_256x128  2      16.72 × 84     2,809
fakeram_256x64   4      16.72 × 42     2,809
fakeram7_256x32  2      8.36 × 42      702
Total                                  12,620
================ ====== ============== ===========

At a starting utilization of 46% the core needs 27,435 um2. A rectangle 1.6
times as wide as it is tall then measures 209.5 um by 130.9 um. Rounded to the
placement sites (0.054 um) and rows (0.27 um), the core is 209.52 um by
130.95 um (485 rows), and a margin of 2.16 um on every side gives a die of
213.84 um by 135.27 um. The outline is fixed from the area of the first
synthesis by the same rule.

Data flows from west to east, and the core is divided into thirds of 69.84 um.
Every SRAM has its pins on the left edge of its LEF view on M4 and obstructs
M1 to M4. A macro that is mirrored (``MY``) is flipped about its vertical axis
so that its pins face east, and an unmirrored macro (``R0``) faces west. The
84 um columns are centred vertically on the macro placement grid of 2.16 um,
which leaves bands of about 23 um above and below them. Channels of 5 um
between columns hold no cells, and every macro has a halo of 2.5 um in x and
2.16 um in y.

The western third holds the five gain, noise and symbol SRAMs in three
columns against the west edge of the core. Positions are measured from that
edge, and each is rounded down to the placement sites.

=============== ================ ===================================== =============
Place           x (um)           Contents                              Orientation
=============== ================ ===================================== =============
Column 1        0 to 16.72       gains of layers 0 and 1 (256x128)     ``MY``
Channel         16.72 to 21.72   no cells
Column 2        21.72 to 38.44   gains of layers 2 and 3 (256x128)     ``MY``
Channel         38.44 to 43.44   no cells
Column 3, top   43.44 to 60.16   symbols, bits 63 to 0 (256x64)        ``MY``
Column 3, west  43.44 to 51.80   noise (256x32), below the symbols     ``R0``
Column 3, east  51.80 to 60.16   symbols, bits 95 to 64 (256x32)       ``MY``
=============== ================ ===================================== =============

The group is 60.16 um wide, and 62.66 um with its halo, within the third of
69.84 um. The two small macros of column 3 stand back to back with no gap
between them, and the western one faces the channel to its west. The noise
macro takes that place, so that both symbol macros face the lanes.

The eastern third holds the three a-priori banks in two columns against the
east edge of the core, unmirrored so that their pins face the centre.

=============== ================ ===================================== =============
Place           x (um)           Contents                              Orientation
=============== ================ ===================================== =============
Column 4        171.08 to 187.80 banks 0 (top) and 1 (256x64)          ``R0``
Channel         187.80 to 192.80 no cells
Column 5        192.80 to 209.52 bank 2 (256x64), centred vertically   ``R0``
=============== ================ ===================================== =============

The input port (skid buffer and beat assembly) sits just east of the west
group, beside the pins of column 3. The lanes fill the centre third. Lane 0
runs in the north half and lane 1 in the south half, each from its
cancellation unit at the west end to its demapper at the east end, and the
layer exchange lies between them along the middle. The soft-symbol mappers and
the bank-to-layer reorder are placed between the lanes and column 4, facing
its pins. The LLR port and the layer-to-decoder reorder take the north half of
the space west of the east group and the band above it, and the a-priori port
takes the south half and the band below. The register file and its crossing
sit at the south edge, west of the middle, next to the AHB-Lite pins. The
other bands take logic and the routes that join the SRAM pins, the ports and
the lanes.

The placer keeps the units in the order of the data flow, but not the lanes
in their halves. Each lane forms several clusters, interleaved from north to
south across the centre, and the mappers and the bank-to-layer reorder lie
south-east of the centre, in front of the a-priori banks. The paths between
the clusters stay short, and the timing and routing usage that result are
given by group in the run record Critical paths and congestion on the routed
layout.

.. figure:: placement_units.png

   Final placement of whole run 9, made by ``make unit-picture``. A register
   takes its unit from its name. A logic cell takes the unit of the registers
   that it drives where these belong to one unit, and otherwise that of the
   registers that drive it. Grey cells belong to the SRAM wrappers, pass
   control, the detector's output registers, the crossing or to no one unit.

Signals use the layers up to M7. M8 and M9 carry only power, fed from the top.
The stream pins lie on M6 on the west and east edges, and their wires cross
the SRAM columns on M6, which the macros leave free. The south pins lie on M5.
Pins keep 10 um from each corner of the die. M6 has a pitch of 0.064 um and M5
of 0.048 um.

============ ============================================= ====== ========== =========== ========
Edge         Ports                                         Pins   Span (um)  Pitch (um)  Tracks
============ ============================================= ====== ========== =========== ========
West         ``in_data``, ``in_valid``, ``in_ready``       194    115.3      0.59        9.3
East, north  ``llr_data``, ``llr_valid``, ``llr_ready``,   99     57.6       0.58        9.1
             ``llr_last``
East, south  ``apr_data``, ``apr_valid``, ``apr_ready``    98     57.6       0.59        9.2
South, west  AHB-Lite (86 pins), ``hclk``, ``hresetn``     88     94.9       1.08        22.5
South, mid   ``clk``                                       1
South, east  ``rst_n``, ``scan_en``, ``test_mode``,        67     94.9       1.42        29.5
             ``scan_in`` (32), ``scan_out`` (32)
============ ============================================= ====== ========== =========== ========

The AHB-Lite group holds ``hsel``, ``haddr`` (12), ``htrans`` (2),
``hwrite``, ``hsize`` (3), ``hwdata`` (32), ``hready``, ``hreadyout``,
``hresp`` and ``hrdata`` (32). ``clk`` is placed at the middle of the south
edge, and the two groups keep 2 um from it. Tracks is the number of routing
tracks of the pin layer for each pin. The densest edge uses one M6 track in
nine, and at two tracks a pin the west edge could take about 900 pins, so the
pin count does not bound the outline.

Power grid
----------

The core grid has M1 and M2 rails along the rows, vertical M5 straps and
horizontal M6 straps, and a mesh of horizontal M8 and vertical M9 straps.
Sparse M7 straps join M6 to the mesh. Over each SRAM, M5 straps cross its M4
supply pins and join them to the grid. The strap widths and pitches are set by
the flow.

The chip feeds the block from above on M9. The drop analysis models the
supply as bump sites on a 50 um pitch, with the two rails offset by half a
pitch in both directions. VDD sites lie at x = 25 + 50i and y = 25 + 50j um
from the origin of the die, and VSS sites at x = 50i and y = 50j um. A site is
used where its pad of 16 um by 16 um lies wholly within the die, and each site
is modelled as points on the M9 straps of its own net under the pad. On the
estimated die this gives 12 VDD sites and 8 VSS sites. The sites stay fixed to
the origin and are never moved to suit the layout. Every pad must therefore
cover at least one M9 strap of its own net, which a pitch for each net of less
than 16 um less the strap width ensures wherever the straps fall.

Each SRAM is modelled at 2.5 mW. The static drop on each rail must stay within
2.5% of the supply, which is 17.5 mV at the typical 0.70 V. The hot spot is
column 3 in the west, where the three small SRAMs put 7.5 mW into about
2,500 um2, about 3 W/mm2. The drop is therefore analysed from the floorplan
on, and the straps over that column are made dense enough before placement.

Clock structure
---------------

The ``clk`` pin lies at the middle of the south edge, and the tree is built
from there as a balanced tree. Its skew bound is at most 30 ps, because the
registers on port paths must be clocked within 30 ps of the mean arrival. The
trunk is routed with a non-default rule of double width and double spacing.

The clock pins of the eight SRAMs are disconnected before the tree is built
and joined to leaves of the register tree afterwards. A tree builder left to
itself puts the macros on a tree of their own with a different arrival, and
the SRAM inputs, which already need about 50 ps of hold, would then need far
more hold buffers. Joined to the leaves, the macros and the flip-flops see one
arrival: every SRAM clock pin lies within 30 ps of the registers' mean
arrival (midway between the earliest and the latest) at SS and at FF, on
extracted wires.

``hclk`` clocks only the register file and the fabric side of the
configuration crossing, which sit near the south pins, so its tree is small.

Every flip-flop apart from the asynchronous-clear flip-flops of the reset
synchronizers is a scan flip-flop. They form 32 chains, balanced to within one
flip-flop and stitched by location after the first global placement. A chain
that passes from one clock to the other does so once, through a lockup latch.
The first stage of a synchronizer is stitched directly before its second and
never ends a chain.

Clock gates are instantiated through one wrapper, ``mdet_clock_gate``, around
the kit's integrated clock gate (``ICGx1_ASAP7_75t_R``), whose test enable is
``scan_en``, so that every register shifts while ``scan_en`` is high. Each
pipeline stage and each register group with its own load condition has a gate.

Timing constraints
------------------

Setup is closed at SS (0.63 V, 100 C), and hold at SS and at FF (0.77 V, 0 C).
Every clock has 27 ps of setup uncertainty and 8 ps of hold uncertainty, and
cells and nets are derated by 5% early and late. The SRAMs have a typical view
only and are derated by 10%, so timing that depends on them is an estimate.

====== ======== =============== ========= ===================================
Clock  Mode     Period (ns)     Source    Notes
====== ======== =============== ========= ===================================
clk    func     0.8888          ``clk``   core clock; 0.8333 in release 2.0
hclk   func     2.0             ``hclk``  fabric clock, asynchronous to clk
clk    shift    10.0            ``clk``   from the tester, in phase with hclk
hclk   shift    10.0            ``hclk``  from the tester
====== ======== =============== ========= ===================================

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF. Port delays count from the mean clock arrival at the block's registers,
so the tree's insertion delay is not charged to them. The minimum delay is 0
on every port. The time left inside the block is the period less the delay and
the setup uncertainty.

=================================== ======= ========== =========== ============
Ports                               Clock   Mode       Delay (ps)  Inside (ps)
=================================== ======= ========== =========== ============
``in_*``                            clk     func       356         506
``llr_*``                           clk     func       356         506
``apr_*``                           clk     func       444         418
AHB-Lite                            hclk    func       1100        873
``scan_in``, ``scan_out``           clk     func       0           862
``scan_in``, ``scan_out``           clk     shift      3000        6973
``rst_n``                           clk     shift      3000        6973
``hresetn``                         hclk    shift      3000        6973
=================================== ======= ========== =========== ============

Every input and every output has a delay in every mode, so that no port is
left unconstrained. The scan ports carry no data in ``func`` and get a delay
of 0 there. In ``shift`` the stream and AHB-Lite ports keep their delays of the
function mode against the 100 MHz clocks.

Case analysis sets ``scan_en`` and ``test_mode`` to 0 in ``func`` and to 1 in
``shift``, because these are the values that each mode holds and they select
the paths that the mode uses.

In ``func``, every path between ``clk`` and ``hclk`` is bounded by
``set_max_delay`` of 0.888 ns, the period of the faster clock, without clock
latency, and its hold path is false. The receiving side samples each crossing
through a synchronizer or from a register held during a handshake, so only the
delay and the skew between the bits matter, and a bound of one period keeps a
held value settled before it is sampled. No clock groups or false paths are
set between the clocks, since they would leave the crossings unbounded. In
``shift`` the two clocks are in phase, and the paths between them are timed as
ordinary paths of the 100 MHz clock.

In ``func``, ``rst_n`` and ``hresetn`` reach only the clear pins of their
synchronizers, and ``hresetn`` through its synchronizer's output the core's
synchronizer of the fabric reset. They are bounded by ``set_max_delay`` of 0.888 ns without clock
latency, and their hold paths are false. A reset input is asserted without
regard to either clock and released through its synchronizer, so it needs a
bound on its wire and no hold check. In ``shift``, ``test_mode`` takes the
synchronizers out of the path, and the tester drives each reset as an ordinary
input of its clock.

The registers on port paths must be clocked within 5% of the period (44 ps) or
30 ps of the mean clock arrival. The stricter 30 ps is the design target.

Level
-----

The macro is one flat level named ``mdet``, with the top module ``mdet``.
About 48,000 cells and eight SRAMs fit one flat run, and the paths that limit
the design are wires across its width. A partition would add budgets to
exactly those paths, so there is none. Timing across a hierarchy therefore does
not apply, and the whole drop limit of 2.5% belongs to this one level.

RTL freeze
----------

The RTL is frozen at commit fd4d54f. The routed timing, the congestion of
global routing, the whole sign-off run and coverage called for no further RTL
change. After freeze an RTL change needs a reason from a report, a review
finding or a failing test, and is made as an ECO.
