Silver-MDET interface
=====================

The block has three valid/ready streams in the core clock domain, an
AHB-Lite slave in the fabric clock domain, two clocks with their resets, and
scan ports. Every port is registered inside the block, and no combinational
path joins two ports.

Ports
-----

============== ===== ======== ================== ===========================================
Port           Dir   Width    Clock              Function
============== ===== ======== ================== ===========================================
clk            in    1                           core clock
rst_n          in    1        (async)            core reset, active low
hclk           in    1                           fabric clock
hresetn        in    1        (async)            fabric reset, active low
in_valid       in    1        clk                input stream from the pre-processor (west)
in_ready       out   1        clk
in_data        in    192      clk
llr_valid      out   1        clk                extrinsic LLR stream to the decoder (east)
llr_ready      in    1        clk
llr_data       out   96       clk
llr_last       out   1        clk                last beat of a pass
apr_valid      in    1        clk                a-priori LLR stream from the decoder (east)
apr_ready      out   1        clk
apr_data       in    96       clk
hsel           in    1        hclk               AHB-Lite slave (south)
haddr          in    12       hclk
htrans         in    2        hclk
hwrite         in    1        hclk
hsize          in    3        hclk
hwdata         in    32       hclk
hready         in    1        hclk
hreadyout      out   1        hclk
hresp          out   1        hclk
hrdata         out   32       hclk
scan_en        in    1                           scan shift enable
test_mode      in    1                           test mode, bypasses the reset synchronizers
scan_in        in    32                          scan chain inputs
scan_out       out   32                          scan chain outputs
============== ===== ======== ================== ===========================================

A beat is transferred in a cycle in which valid and ready are both high at
the closing clock edge. A source holds valid and its data until the beat is
transferred.

Input stream
------------

An RE arrives in two beats, always in the order beat 0, beat 1.

====== ============ =====================================================
Beat   Bits         Content
====== ============ =====================================================
0      63 - 0       gain row of layer 0
0      127 - 64     gain row of layer 1
0      191 - 128    gain row of layer 2
1      63 - 0       gain row of layer 3
1      95 - 64      noise: N(k) in bits 64 + 8k + 7 to 64 + 8k
1      191 - 96     symbols: layer k in bits 96 + 24k + 23 to 96 + 24k
====== ============ =====================================================

In a gain row of layer k, bits 16j + 15 to 16j hold G(k, j), with GI in the
low byte and GQ in the high byte. In a symbol, bits 11 to 0 hold yI and bits
23 to 12 hold yQ. Gains, noise and symbols of layers at or above the layer
count are ignored.

Clearing ENABLE by a commit during a batch stops the batch's pass-1 input,
while its later passes go on reading.

When nothing else holds it low, ``in_ready`` is high from the cycle after the
last read of the batch before (for a one-pass batch, the cycle after its last
second beat). A batch takes the configuration that the core holds at its first
beat, so a batch that starts while a commit is under way runs with the old or
the new configuration, whichever the core held in that cycle.

A batch's REs arrive in index order, 0 to the batch length less one. The block
holds ``in_ready`` low while the core is in reset, until a commit has
completed after the last core reset, while ENABLE is clear in the core's
configuration, while the pipeline is stalled, and from the last beat of a
batch until the next batch may start.

Extrinsic LLR stream
--------------------

Each RE leaves in two beats in the LLR order of the specification: positions 0
to 11 in beat 0 and 12 to 23 in beat 1, position p of a beat in bits 8p + 7 to
8p. Unused positions are zero. ``llr_last`` is high on the second beat of the
last RE of each pass. REs leave in the order in which they entered the lanes:
pass 1 of a batch, then pass 2, then pass 3, then the next batch.

A-priori stream
---------------

The decoder returns, for each pass after the first, one row of 24 a-priori
LLRs for each RE, in two beats and in the same order and format as the
extrinsic stream. Rows arrive in RE order; after the last row of pass q, the
next row is row 0 of pass q + 1. The block holds ``apr_ready`` low while the
core is in reset, while no batch is in the buffers, when the batch has no
pass left to take a-priori rows for, and while the row being assembled would
overwrite a row that has not yet been read. ``apr_ready`` is
registered. It rises two cycles after a batch's first input beat at the
earliest, its overwrite rule counts the reads issued up to the cycle before,
and once beat 0 of a row is taken, beat 1 is always taken.

The decoder must return a batch's a-priori LLRs without waiting for LLRs of a
later batch. The block holds one batch, and a later batch cannot start until
the last pass of the current one has read its last RE, so a decoder that
waits for the next batch deadlocks.

Back-pressure
-------------

Only ``llr_ready`` holds the block back, and its effect at every port is
fixed to the cycle. The east port holds up to three beats: the beat on
``llr_data`` and two behind it. H(n) is the number of beats held in cycle n,
that is, beats that have entered the port and have not been transferred.
H(n + 1) is H(n), plus one if a beat enters in cycle n, less one if a beat is
transferred in cycle n. Beats leave in the order in which they entered.

Cycle n is stalled when H(n - 1) is 2 or more. Cycle 0 of an RE (its second
input beat or its buffer read) is never stalled. Counting the unstalled
cycles from cycle 1 of the RE on, beat b of the RE (0 or 1) enters the port in
the (18 + b)-th of them. With ``llr_ready`` held high, H never exceeds 1, no
cycle is stalled, and the beats are transferred in cycles 19 and 20 as the
specification states.

=============== ================================================================
Port            Cycle n
=============== ================================================================
``llr_valid``   high when H(n) is 1 or more
``in_ready``    low when cycle n is stalled, otherwise as the section Input
                stream states
``apr_ready``   as the section A-priori stream states, counting the reads that
                the stall has delayed
=============== ================================================================

A buffer read is issued in the cycle that the section Batches and passes of
the Silver-MDET specification gives, where a stalled cycle is one defined
here. The read of an RE therefore waits for an unstalled cycle after the read
before it and is not issued in a stalled cycle. ``apr_ready`` sees
``llr_ready`` only through these reads, because a row may be taken once the
row that it replaces has been read.

After a stalled cycle the next unstalled cycle is always followed by another,
because no beat enters in a stalled cycle. The port never holds more than
three beats, so no beat is lost for any pattern of ``llr_ready``.

The example below has a full pipeline, in which one beat is ready to enter
in every unstalled cycle, and ``llr_ready`` low in cycles 1 to 4. The stream
resumes after one cycle without ``llr_valid``, in which the first beat held
back by the stall enters the port.

===== ============= = ======= =========== ============= ============
Cycle ``llr_ready`` H Stalled Beat enters ``llr_valid`` ``in_ready``
===== ============= = ======= =========== ============= ============
0     1             1 no      yes         1             1
1     0             1 no      yes         1             1
2     0             2 no      yes         1             1
3     0             3 yes     no          1             0
4     0             3 yes     no          1             0
5     1             3 yes     no          1             0
6     1             2 yes     no          1             0
7     1             1 yes     no          1             0
8     1             0 no      yes         0             1
9     1             1 no      yes         1             1
===== ============= = ======= =========== ============= ============

Registers
---------

The registers are 32-bit words at word-aligned byte addresses of ``haddr``.
Accesses of another size, unaligned accesses, accesses to an unlisted address
and writes to a read-only register get an ERROR response and change nothing.
Outside the data phase of a transfer to the block, ``hreadyout`` is high and
``hresp`` is OKAY, in reset too. ``hrdata`` is zero in every cycle but the
last of an OKAY read of the block, from the first fabric reset on (the
bench checks this from release 2.0). IDLE and BUSY transfers get a zero-wait OKAY
response. Every NONSEQ or SEQ
transfer gets one wait state, because a write's response depends on its data,
and an ERROR response takes the usual two cycles. Writing 0 to COMMIT has no
effect and gets OKAY.

======= ========= ====== ============ =====================================================
Address Name      Access Reset        Fields
======= ========= ====== ============ =====================================================
0x000   ID        RO     0x4D444554   constant
0x004   CTRL      RW     0x00000000   bit 0 ENABLE
0x008   CONFIG    RW     0x00FF0323   bits 1-0 LAYERS (count less one), bits 5-4 MOD (0 QPSK,
                                      1 16-QAM, 2 64-QAM), bits 9-8 PASSES (1 to 3),
                                      bit 12 SIGN (from release 1.1),
                                      bits 23-16 LENGTH (batch length less one)
0x00C   COMMIT    WO     0            bit 0 COMMIT: writing 1 starts a commit; reads as 0
0x010   STATUS    RO     see below    bit 0 PENDING, bit 1 CONFIGURED, bit 2 BUSY,
                                      bit 3 CORE_RESET, bit 4 DONE (from release 1.3)
0x014   REVISION  RO     by release   constant, 0x00000101 in release 1.1,
                                      0x00000102 in release 1.2, 0x00000103 in
                                      release 1.3, 0x00000200 in release 2.0,
                                      0x00000201 in release 2.1 and 0x00000300
                                      in release 3.0 (absent in 1.0)
======= ========= ====== ============ =====================================================

In release 1.0, CONFIG has no SIGN bit (bit 12 reads as zero and ignores
writes) and 0x014 is an unlisted address, so an access to it gets an ERROR
response. Software tells the releases apart by reading REVISION:

======= ======================== ==================================
Release Read of 0x014            Bits that a metal change can set
======= ======================== ==================================
1.0     ERROR response           none
1.1     0x00000101 with OKAY     none
1.2     0x00000102 with OKAY     15 to 0
1.3     0x00000103 with OKAY     15 to 0
2.0     0x00000200 with OKAY     15 to 0
2.1     0x00000201 with OKAY     15 to 0
3.0     0x00000300 with OKAY     15 to 0
======= ======================== ==================================

Release 2.0 is release 1.3 with the core clock at 1.2 GHz (0.8333 ns). Its
ports, pins, registers and cycles at every port are release 1.3's; only the
value of REVISION differs. Release 2.1 is release 2.0 with less power, and
the same holds for it against release 2.0. Release 3.0 keeps release 2.1's
ports, registers and cycles at every port, and only the value of REVISION
differs.

In every value, bits 15 to 8 hold the major and bits 7 to 0 the minor release
number. From release 1.2, each of bits 15 to 0 is set in the layout by a tie
cell of its own and can be given either value by a change of the metal and via
layers alone. A later release that changes only metal and vias sets these bits
to its own revision number. Bits 31 to 16 read as zero and can be changed only
with the base layers. Apart from the value of REVISION, release 1.2 behaves
exactly as release 1.1.

Unlisted bits of CTRL and CONFIG read as zero and ignore writes. A write to
CONFIG with MOD = 3 or PASSES = 0 gets an ERROR response and leaves CONFIG
unchanged.

A commit copies CTRL and CONFIG into a commit register, which has no reset and
does not change while the commit is pending. The core then copies the commit
register through a request and acknowledge handshake, sets CONFIGURED, and
PENDING clears once the acknowledge has returned low, at the end of the
four-phase handshake. The core applies a commit at the fourth rising edge of
``clk`` after the ``hclk`` edge that performs the write, or at the fifth when
the first falls too close to that edge to be sampled, and PENDING clears at
most 7 ``hclk`` and 8 ``clk`` cycles after that edge. While the core is in
reset, both count from the edge at which it leaves reset. A write of 1 to COMMIT while
PENDING is set gets an ERROR response and has no effect. Writes to CTRL and
CONFIG while a commit is pending are accepted, and are taken by the next
commit. A commit during a batch changes the core's configuration at once, but
the running batch keeps the configuration that it copied at its start.

STATUS bits:

=========== ============================================================
Bit         Meaning
=========== ============================================================
PENDING     a commit is under way
CONFIGURED  the core holds a configuration committed since its last reset
BUSY        a batch is in the buffers, from the cycle after its first input
            beat to the cycle of its last read (for a one-pass batch, its
            last second beat)
CORE_RESET  the core is in reset
DONE        the completion of a batch has reached the register file since
            the last read of STATUS that returned DONE set (from release 1.3)
=========== ============================================================

BUSY is a level. The next batch's first beat can arrive in the cycle after
the last read of the batch before it, and BUSY is then low for that one core
cycle only, which a fabric that samples it at 500 MHz can miss. Software that waits for the end of a batch therefore polls DONE, which is
sticky. DONE is set once for each batch whose last read has been issued (for
a one-pass batch, its last second beat), however soon the next batch starts.
A read of STATUS returns DONE and clears it. A completion that reaches the
register file in the cycle of that read wins over the clear, so DONE stays set
and the next read returns it again. Batches that end close together may set
DONE only once between two reads. Every batch sets it after its own end, so a
read that returns DONE clear is never followed by a lost completion. The
delays from a batch's end to DONE are given in the section Batch completion of
the Silver-MDET specification.

Like BUSY, DONE follows the batch's last read, not its last LLR beat, which
leaves the block up to 20 cycles later with ``llr_ready`` held high and later
under back-pressure. A core reset in that time drops the LLRs still in flight
of a batch that has already set DONE. Software that needs every LLR of a batch
counts ``llr_last`` beats at the decoder.

Resets
------

``rst_n`` must be held low for at least 3 ``clk`` cycles and ``hresetn`` for
at least 3 ``hclk`` cycles, with both clocks running. Each reset is asserted
at once through its synchronizer and reaches every register of its domain
through a two-stage pipeline, so every register is cleared at the third rising
edge. Only the synchronizers that bring the core's status into the fabric
domain (BUSY, CONFIGURED, CORE_RESET and the commit's acknowledge) are
cleared earlier, at the first edge of a fabric reset, and leave reset two
``hclk`` edges before the register file, so every transfer performed after
the reset reads the core's status. The domain leaves reset
four edges after its reset input rises. From release 1.3 the synchronizers of
batch completions, in both directions, and the register behind them have no
reset, so that a reset of one domain alone makes no edge in them. The minimum lengths are unchanged and still clear every register
that has a reset.

A core reset (``rst_n`` low) clears the core: the batch in the buffers and
every RE in flight are dropped, ``in_ready``, ``apr_ready`` and ``llr_valid``
fall, and CONFIGURED clears. The fabric registers keep their values, DONE
included. A batch that the reset drops sets nothing. Completions in the last
cycles before a core reset may be lost, as the section Batch completion of
the Silver-MDET specification states.

Whenever the state of the block's registers is unknown, at power-up and after
scan shift, the two resets must overlap: ``rst_n`` must fall before
``hresetn`` rises, and ``hresetn`` must fall before ``rst_n`` rises, each
with its minimum length. After its own reset the core copies no commit and
raises no acknowledge until a two-stage synchronizer of the fabric's
synchronized reset, which is asserted as soon as ``hresetn`` falls, has read
it low. By then the register file's reset has cleared the commit request, so
a request that power-up or scan left at 1 is never copied, and the core
holds no configuration until software commits one. A fabric reset that
began only after the core had left reset would find the core already
sampling a request of unknown value, which is why ``hresetn`` must fall
first. Once the core has seen the fabric out of reset, a fabric reset alone
no longer holds back a copy.

The synchronizers
that carry batch completions have no reset and settle from the core's cleared
request, and the fabric's reset holds DONE clear until they have settled. The
core clears the request at its third ``clk`` edge, 2.7 ns after ``rst_n``
falls, and the request then passes the two synchronizer stages and the edge
register in three ``hclk`` edges. The register file leaves reset four edges
after ``hresetn`` rises, and its first update follows at the fifth, so even
when ``rst_n`` falls just before ``hresetn`` rises the edge register has
settled with at least one ``hclk`` period to spare. Without the core reset, a
request left at 1 by scan or power-up sets DONE once the fabric leaves
reset. A commit
that is pending, or is started while the core is in reset, stays pending and
completes after the core leaves reset. After a core reset the pre-processor and
the decoder must restart their streams at RE 0, beat 0; they are reset with
``rst_n`` or flushed by the integration. ``in_ready`` and ``apr_ready`` stay low
until a commit has completed after the reset, so a beat that a neighbour still
holds from before the reset is never taken as part of a new batch.

A core reset that falls after the core has copied a commit but before PENDING
has cleared clears CONFIGURED, and the handshake may then end without a new
copy. Software therefore reads CONFIGURED once PENDING has cleared, and
commits again if it is clear.

A fabric reset (``hresetn`` low) sets the registers to their reset values and
clears PENDING and DONE. The core keeps its configuration and any batch in progress.
The commit register has no reset, so the core always copies a whole
configuration from it.

A transfer whose address phase falls while the fabric's synchronized reset is
still active, after ``hresetn`` has risen, is captured. The block holds
``hreadyout`` low in its data phase until the reset has ended, and then
performs it. A transfer whose address phase is sampled at the k-th rising edge
of ``hclk`` after ``hresetn`` rises gets max(1, 5 - k) wait states, and one
more if its response is ERROR.

With a commit pending from before ``rst_n`` rises and ENABLE set in it,
``in_ready`` rises at the eighth rising edge of ``clk`` after ``rst_n``
rises, so a beat is first transferred at the ninth: four edges of reset, two
of the request synchronizer, the copy, and the application, which loads
``in_ready``.

Transfers cut by a fabric reset
-------------------------------

As usual for AMBA, a master that is reset with the block abandons the
transfer it has in progress when ``hresetn`` falls. The block cannot see
this until ``hready`` is high again. A master may also sample the reset some
edges late, or stay out of reset when ``hresetn`` is driven for the block
alone. What happens to a transfer therefore depends only on the rising edge
of ``hclk`` at which its address phase is sampled. Edge 1 is the first rising
edge after ``hresetn`` falls, and the register file is cleared at edge 3. An
address phase sampled after ``hresetn`` has risen follows the rule in the
section Resets.

=============== =================================================================
Address phase   Outcome
=============== =================================================================
before edge 1   The data phase is in progress when ``hresetn`` falls. The
                transfer is performed at the next edge and gets the usual
                response.
edge 1          Performed at edge 2 with the value that ``hwdata`` has at that
                edge. A read of STATUS returns CONFIGURED, BUSY and CORE_RESET
                as 0, PENDING as 1 only while the request of a commit is
                still raised, and from release 1.3 DONE as it stood before the
                reset, which it clears. From release 1.1 a read of REVISION returns
                the value of the release (section Registers) with OKAY. An
                ERROR response is cut after its first cycle and completes as
                OKAY after two wait states.
edge 2 or later Not performed while the register file is in reset, and
                ``hreadyout`` stays low. If ``hready`` is high at an edge in
                that time, because the master has abandoned the transfer, the
                transfer is dropped and ``hreadyout`` rises after that edge.
                Otherwise the transfer is performed when the register file
                leaves reset, and it completes at the sixth rising edge after
                ``hresetn`` rises, or the seventh with an ERROR response.
=============== =================================================================

A write performed by edge 2 lasts only until edge 3, so CTRL and CONFIG read
their reset values after the reset. A write of 1 to COMMIT performed by edge
2 loads the commit register with CTRL and CONFIG as they stood before the
reset, and its request stays raised until edge 3. That is at least one
``hclk`` period, which the core always samples, so the core copies that
configuration and sets CONFIGURED. If the core is itself in reset at that
time, or if ``rst_n`` rose less than six ``clk`` cycles before ``hresetn``
fell, the commit may be lost, because after its own reset the core copies
nothing until it has seen the fabric out of reset (section Resets). PENDING reads clear after the fabric reset in
either case. A dropped transfer has no effect. A transfer held through the
reset is performed on the reset values, so a commit held in this way commits
the reset configuration, with ENABLE clear.

Software therefore writes CTRL and CONFIG again after a fabric reset and
commits them.

LLR sign convention
-------------------

From release 1.1, CONFIG bit 12 (SIGN) selects the sign convention of the LLRs
at both decoder ports. With SIGN clear, an LLR is ln(P(b = 0) / P(b = 1)),
exactly as in release 1.0. With SIGN set, it is ln(P(b = 1) / P(b = 0)):

- every extrinsic LLR on ``llr_data`` is the negative of the value that the
  block sends with SIGN clear, and a zero at an unused position stays zero;
- every a-priori LLR taken from ``apr_data`` is negated before use. A value of
  -128 is first taken as -127, as with SIGN clear, so it is used as +127.

SIGN is committed with the rest of CONFIG and copied into a batch at its first
input beat, like the other fields, so every LLR of a batch, on every pass,
follows the convention that the batch copied. A commit that changes SIGN
during a batch takes effect from the next batch. Latency, throughput and the
timing of ``in_ready``, ``llr_valid`` and ``apr_ready`` are the same under
both conventions.
