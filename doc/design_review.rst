Silver-MDET design review
=========================

The plan of Silver-MDET was reviewed against its requirements before design
work began. Every row below is a fault that
the review showed with a concrete case, with its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Rows 15 and 16 were found later, in a second reading of the plan. Rows 17
to 21 come from the review of the release 1.1 ECO (the document Release 1.1
ECO and the specification's sign sections), which hunted failures at mode
changes of the sign, at resets during a commit and at REVISION accesses after
each reset. Row 25 was found in the design of release 1.3's crossing, rows 26
to 31 in a review of the release 1.3 change (the specification's section
Batch completion, the interface's registers and resets, and the RTL patch)
that worked each reset, reads meeting completions and back-to-back batches
cycle by cycle, row 32 by its testbench and row 33 at sign-off. Row 34 was
found in release 2.0's sign-off at its shorter core period. Rows 48 to 52
were found in a reading of the release 3.0 plan before it was filed, and rows
53 to 58 in a review of its floorplan plan that worked the bands, the drop with
the slot's bump sites, the clock and spare reach, the hold and the pins
through it before the first placement. Rows 59 to 62 come from the review of
the power-up change of the commit crossing (the interface's resets and cut
transfers, and the RTL patch), which worked every order of the two resets at
both core periods and at ``hclk`` of 2 and 10 ns, from forced and unknown
start states.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A batch of 256 REs at three passes, in which each later pass waited
       for the last a-priori row of the batch, took about 2,620 cycles. Two
       carriers at three passes allow 1,570 to 1,830.
     - serious
     - A later pass reads RE r as soon as its a-priori row is written, and
       passes and batches follow each other without draining. The remaining
       dependence on the decoder's turnaround is bounded in the
       specification, section Capacity.
     - ``test=workload`` (``batch_cycles``), ``test=llr_backpressure``
       (a-priori rows with gaps) and ``test=apriori_early`` (rows in
       bursts and with gaps)
   * - 2
     - A batch of 3 REs at four layers and 64-QAM, followed at once by a
       batch at two layers and QPSK. The new configuration reached the first
       batch's REs still in the pipeline, which gave wrong LLRs and no
       ``llr_last``.
     - serious
     - The layer count, modulation order, pass number and a last-RE flag
       travel with each RE.
     - ``test=config_sweep`` (lengths 1, 3 and 256 with changing
       configuration, checked bit for bit with ``llr_last``)
   * - 3
     - A 4-layer 64-QAM batch holds 6,144 bits, so a large code block spans
       two batches. A decoder that holds back this batch's a-priori LLRs
       until it has the next batch's LLRs deadlocks, because the next batch
       cannot start before this one ends.
     - serious
     - No design fix, since one batch of buffering is a requirement. The
       decoder must return a batch's a-priori LLRs without waiting for a
       later batch.
     - Silver-MDET interface, section A-priori stream, and the integration
       notes, section Decoder. The testbench's decoder model keeps the
       contract.
   * - 4
     - ``re_per_kcycle`` was counted within each pass only. It read 500 while
       the block delivered about 98 REs per thousand cycles, and 600 for a
       burst of 3 REs in 5 cycles.
     - serious
     - The figure counts whole passes, both ends included, and
       ``batch_cycles`` reports whole batches.
     - ``test=workload``, with an assertion that the figure never exceeds
       1000 × ``LANES`` / 4
   * - 5
     - A 2-layer batch in a later pass runs at one RE every two cycles, half a
       layer-RE per lane per cycle.
     - minor
     - None. Every RE keeps the two-beat format on all three streams, so the
       decoder sees one format and one latency, and the stated load has four
       layers.
     - ``test=config_sweep`` (RE rate for 1 to 4 layers)
   * - 6
     - A commit followed by a zero-wait write to CONFIG, or a fabric reset in
       the cycle of the commit, changed the fields while the core was copying
       them.
     - serious
     - The core copies from a commit register that has no reset and holds
       its value while a commit is pending.
     - ``test=registers`` (a write in each cycle after a commit) and
       ``test=fabric_reset`` (a fabric reset in each cycle of the
       handshake)
   * - 7
     - Software commits while ``rst_n`` is still low, or the core is reset in
       mid-traffic. The commit was lost or the core's copy cleared, and the
       next batch ran with reset values while the registers read the
       programmed ones.
     - serious
     - A commit stays pending through a core reset. STATUS.CONFIGURED shows
       whether the core holds a configuration, and no batch starts until a
       commit has completed after a core reset.
     - ``test=core_reset`` (a core reset in mid-traffic and during a
       commit, then a batch)
   * - 8
     - ``llr_ready`` falls so that the stall freezes the read register in
       the cycle after a read. The SRAM model drives unknown data in a cycle
       without a read, so the RE was demapped from X.
     - serious
     - Each read register loads in the cycle after every issued read,
       whatever the stall.
     - ``test=llr_backpressure`` (random back-pressure in every cycle of
       later passes; on netlists through the sign-off gate simulation)
   * - 9
     - The decoder returns row 0 of the next pass while the current pass
       reads RE 150. On a single-port SRAM the read returned the wrong row or
       the write was lost.
     - serious
     - Reads take the first cycle of each RE slot and writes the second. The
       a-priori port holds a full row until a write slot is free, and keeps
       ``apr_ready`` low while the row would overwrite one still to be read.
     - ``test=apriori_early`` (the next pass's rows returned during the
       current pass)
   * - 10
     - ``rst_n`` and ``hresetn`` had no bound, and ``scan_out`` had a delay
       only in ``shift``, so the constraints left paths unconstrained.
     - minor
     - Each reset input is bounded to its synchronizer with its hold path
       false, and every port has a delay in every mode.
     - Early sign-off run in CI
   * - 11
     - Chains stitched by location ended on the first stage of a
       synchronizer near the south pins, which the crossings check rejects.
     - minor
     - The first stage of a synchronizer is stitched directly before its
       second and never ends a chain.
     - Crossings check of the sign-off command (passed on the placed
       netlist) and the project's chain check in CI
   * - 12
     - Four columns of west SRAMs need 73.5 um, and the western third is
       70 um wide.
     - serious
     - Three columns, with the symbol 256x64 above the two 256x32 macros
       side by side and the western one unmirrored, about 60 um in all.
     - Floorplan check in CI (macros in their thirds, orientation,
       channels)
   * - 13
     - The second half of each RE trails the first by one cycle, so the last
       beat leaves in cycle 20 (four cycles of reserve), and in cycle 24 at
       ``LANES`` = 1 (none).
     - minor
     - Stage table corrected.
     - Latency assertion in every run and ``test=workload``
       (``latency_cycles``)
   * - 14
     - The three small west SRAMs put 7.5 mW into about 2,500 um2
       (3 W/mm2), and the drop there was estimated at about 2.6% against the
       limit of 2.5%.
     - minor
     - The drop is analysed from the floorplan on, with straps dense enough
       over that column. The bump sites stay fixed.
     - Sign-off ir check, 1.85% on the worst rail in the release run of
       commit d0813df (runs record, section Release run). The worst point
       proved to be the lone a-priori bank at the east edge, not the west
       column
       (runs record, section Static drop at the bump sites)
   * - 15
     - An AHB-Lite access issued in the first cycles after ``hresetn`` rises,
       while the synchronized fabric reset still holds the register file and
       ``hready`` comes from another slave, was lost.
     - serious
     - The address phase is captured during the tail of the reset.
       ``hreadyout`` is held low in the data phase, and the access is
       performed when the reset ends.
     - ``test=reset_access``
   * - 16
     - After a core reset in mid-traffic, the input and a-priori streams
       could resume out of step, because the input stream has no marker of
       an RE's first beat.
     - serious
     - The neighbours must restart at RE 0, beat 0 after a core reset.
       ``in_ready`` and ``apr_ready`` stay low until a commit has completed
       after the reset.
     - ``test=core_reset``
   * - 17
     - With SIGN set, an a-priori -128 on the wire. The ECO description gave
       the a-priori negation "the same structure" as the extrinsic one, which
       leaves bit 0 alone, so -128 would become 0x7E (+126) and, in a 16-QAM
       case worked through the demapper, one extrinsic LLR would leave one
       step off the model.
     - medium
     - Bit 0 of an a-priori LLR also flips when the value is -128, so -128
       gives +127. The ECO description now states it, and the netlist had the
       gate.
     - ``test=sign_commits`` (a-priori values -128 and +127 with SIGN set),
       equivalence of the ECO netlist with the patched RTL
   * - 18
     - A REVISION read sampled at edge 1 of a fabric reset. If the ECO's
       decode were gated by the fabric's synchronized reset rather than the
       register file's own reset, the read would take the release 1.0 ERROR
       path and software would see REVISION as 0.
     - medium
     - The decode is gated by the register file's reset, as every other
       access is, and the interface's table of transfers cut by a fabric
       reset now gives the REVISION outcome at edge 1.
     - ``test=reset_access`` (REVISION in the first cycle after each reset)
   * - 19
     - The ECO description ended a REVISION read's wait state "unless a new
       address phase is sampled", a rule that the interface did not state.
     - low
     - The priority of a new address phase is the state machine's own rule of
       release 1.0 for every address. A master cannot start one while the
       block holds ``hreadyout`` low, so it arises only where ``hready``
       comes from another slave, and then the block starts the new transfer.
       The description now says so.
     - ``test=reset_access``, ``test=registers``
   * - 20
     - The ECO description said that the new side-band adds no path that
       release 1.0 lacks, but the sign nets drive 84 and 192 gates and the
       REVISION decode is new logic.
     - low
     - The claim is dropped. The run record of the ECO reports the touched
       paths at SS and FF.
     - Sign-off slack check of the ECO configuration, record Release 1.1 ECO
   * - 21
     - The scan counts (26 chains of 245 and 6 of 246) hold only if chain 31,
       which takes both fabric flip-flops, had 244 members in release 1.0.
     - low
     - Chain 31 had 244, which the description now states.
     - ``make r11-scan`` (scan shift through all 32 chains of the ECO
       netlist)
   * - 22
     - ``make signoff`` rebuilt and signed off release 1.0 only, while the
       requirements have it rebuild every level from a clean checkout to GDS,
       ECOs included. Release 1.1 was signed off by ``make release-1.1`` alone.
     - medium
     - ``make signoff`` now builds and signs off releases 1.0, 1.1 and 1.2,
       each in its own configuration with the project's checks on its own
       layout, and fails when any of them fails. Release 1.0's sign-off is
       ``make signoff-1.0``, and each release keeps its own release target.
     - ``make signoff`` on a clean clone (runs record Release 1.2 run)
   * - 23
     - The first layout of release 1.2 moved every reader of a REVISION bit's
       former data net to the bit's new gate. Bits 6, 10 and 14 share that
       net in the read select, so their gates came out in a chain, and a
       metal change of bit 6's tie would also have set bits 10 and 14 and
       reached bit 8. Equivalence with the RTL held, because the ties are
       constants.
     - high
     - Only the register's data pin moves to the new gate. The spare check
       now follows each tie's net to the read register of its own bit and
       fails on any other reader; it failed on that first layout.
     - ``make check-spares`` (rule 9 revision) on the final layout
   * - 24
     - The first release candidate of release 1.2 kept lattice points over the
       SRAMs. The free sites nearest to such a point lie on both sides of the
       SRAM, so one cluster stood over an a-priori bank with its cells 25.5 um
       apart and its centre inside the bank, and the reach rule, which
       measures to the centre, passed.
     - medium
     - Lattice points over an SRAM, its halo or a keep-out are left out, and
       the stage adds clusters at the cells beyond reach instead. The spare
       check requires every spare within 10 um of its cluster's centre; it
       failed on that candidate, with 24 cells then beyond reach.
     - ``make check-spares`` (rules 2 complete and 3 reach)
   * - 25
     - A toggle in the core and an edge detector behind a two-stage
       synchronizer lose batches. Two one-RE one-pass batches end two core
       cycles (1.78 ns) apart, the toggle returns to its old value between two
       ``hclk`` edges, and neither sets DONE. A core reset that clears a
       toggle at 1 makes an edge and sets DONE by itself.
     - high
     - A four-phase handshake: a completion that meets a request or an
       acknowledge still high waits in ``done_pending`` and raises its own
       request later, and only a rising request sets DONE. The synchronizers
       have no reset, so a reset of one side makes no edge.
     - bench runs ``done_groups`` and ``done_batches``; the toggle as a
       mutant fails four runs (testbench report of release 1.3)
   * - 26
     - The first patch of release 1.3 changed the RTL alone. The register and
       reset-access runs expected REVISION 0x00000102, and every STATUS
       compare of the bench masked bit 4, so no run checked DONE.
     - medium
     - eco/1.3/tb.patch expects 0x00000103, checks bit 4 in every STATUS read
       against the specification's windows, and adds the runs for DONE.
     - the 12 bench runs of the release 1.3 configuration
   * - 27
     - The interface defined DONE as "a batch has ended since the last
       read". A batch that ends just before a read sets DONE three or four
       ``hclk`` edges later, so the read returns the earlier state and the
       next read returns DONE for a batch that ended before the first read.
     - low
     - DONE is defined by the completion reaching the register file, and
       the delays are given in the specification.
     - ``done_sweep`` (a read at every edge around the setting edge)
   * - 28
     - The interface's table of transfers cut by a fabric reset gave no value
       for DONE in a read of STATUS sampled at edge 1. It returns DONE as it
       stood before the reset.
     - low
     - The row now gives DONE.
     - ``done_reset_access``
   * - 29
     - The synchronizers of the completion have no reset and settle from the
       core's cleared request. With unknown core state and ``rst_n`` falling
       30 ns after ``hresetn`` rose, 40 of 40 random starts set DONE with no
       batch. The rule was stated for power-up only.
     - low
     - ``rst_n`` must fall before ``hresetn`` rises whenever the core's state
       is unknown, after scan shift too, with the margin derived in the
       interface and repeated in the integration notes.
     - ``done_core_reset`` with ``+power_up=late``, and the four-state runs
       on the netlist
   * - 30
     - DONE, like BUSY, follows the last read, up to 20 cycles before the
       batch's last LLR beat. A core reset in that time drops LLRs of a batch
       that has already set DONE, which the interface did not say.
     - low
     - The interface says so, and software that needs every LLR counts
       ``llr_last`` at the decoder.
     - none needed (documents)
   * - 31
     - Wording left from release 1.2: "in both values" of REVISION, a run-on
       sentence in the specification, and "only the synchronizers of the
       core's status are cleared earlier", which the new synchronizers
       contradict.
     - low
     - Corrected, and the synchronizers are named.
     - none needed (documents)
   * - 32
     - BUSY was defined "from its first input beat", but it rises in the
       cycle after the beat. Between two batches that follow each other with
       no gap it is low for one core cycle, and a read of STATUS can return it
       clear.
     - low
     - The interface now says that BUSY rises in the cycle after the first
       beat and is low for one cycle between such batches, as in every
       release since 1.0. The RTL stays as it is, because release 1.3 is a
       metal change and DONE serves software that waits for a batch's end.
     - ``busy_level`` holds the earlier wording and fails; it stays in the
       bench outside the sign-off's runs. ``done_batches`` checks BUSY in
       every other cycle.
   * - 33
     - In ``shift`` both clocks run in phase and the fabric's tree is about
       160 ps shorter, so the synchronized request reached the acknowledge's
       first stage 52 ps inside its hold window at SS on the first release
       1.3 layout.
     - medium
     - Spare buffers and inverter pairs of three clusters delay that net.
     - sign-off slack, hold in ``shift`` at SS, TT and FF
   * - 34
     - At release 2.0's core period of 0.8333 ns two bench runs failed, and
       release 1.3's RTL failed them the same way. The bench's clock, at
       1 ps precision, runs at 0.834 ns, so a batch that started in the
       cycle after its predecessor's last read failed the "at once" check
       against 0.8333 ns (``config_sweep,done_batches +poll_status``); and
       the 32 delays of the fabric-reset sweep spanned 25.85 ns, which
       reached relations +7 to -6 only (``fabric_reset,done_fabric_reset``).
     - medium
     - The 2.0 bench patch compares measured times with the period that
       the bench's clock produces, checked at every ``clk`` edge and
       compared in whole picoseconds, and sizes the sweep from the two
       clock periods (36 delays at 0.8333 ns, 34 at 0.8888 ns); the other
       comparisons with the period take the same form.
     - the fault ``late_start_source`` stops ``config_sweep,done_batches``
       on the "at once" check, and ``late_start_rtl`` stops every run on
       the ``in_ready`` check; the sweep covers +7 to -7 at 0.8333 ns and
       +7 to -8 at 0.8888 ns (runs, record Release 2.0 bench correction)
   * - 35
     - A goal of release 2.1 on ``power_mw`` against release 2.0's total
       could be met by the SRAMs alone, since the kit's views charge 13 fJ
       for every toggle of an SRAM input (0.23 mW on the workload) and
       nothing for the logic around them.
     - medium
     - The goal is on the standard cells' power, ``power_mw`` less
       ``macro_power_mw`` of the same run, at most 27.44 mW, and
       ``macro_power_mw`` is shown beside release 2.0's.
     - sign-off goals of signoff/mdet_r21.toml; ``make r21-power``
   * - 36
     - The share of clock edges at which a register's input equals its
       output counts chance bit matches as removable, as in the LLR output
       register, which loads only on beats.
     - low
     - Edges are counted per register group at its own gated clock, and
       only edges at which the whole word keeps its value count as
       removable; the unchanged bits of changing words are given apart.
     - ``make r20-power`` (runs, record Release 2.0 power)
   * - 37
     - A power estimate of a placement has no clock tree, and one that takes
       the clock's activity from the constraints counts a gated clock at its
       full rate.
     - medium
     - Ideas are judged after the clock tree, by the sign-off's power check
       on a routed layout, and the project's estimates take every net's
       activity, clock nets included, from a simulation of the netlist.
     - sign-off power with its own ``--out`` (runs, record Release 2.1
       power)
   * - 38
     - The standard cells leak about 0.13 mW, so threshold swaps or leakage
       recovery cannot give back a tenth of their power.
     - low
     - The saving is sought in dynamic power: registers clocked without new
       data, the clock network and switching logic.
     - runs, record Release 2.0 power, leakage by threshold voltage
   * - 39
     - If the power goal is missed after three attempts and stays pending,
       the release bars would fail on it and the release would look like a
       failure of every check.
     - low
     - The goal keeps its bound, stands in signoff/pending with its best
       figure and cause, and release 2.1 is then SIGNOFF OPEN on that row
       alone.
     - the sign-off's verdict of ``make release-2.1``
   * - 40
     - The slot rings of release 2.1 add registers: 1,021 flip-flops in each
       lane where release 2.0 has 912 on the same paths, and synthesis of a
       first draft ended 40 ps further from the clock before repair
       (-163 against -123 ps).
     - medium
     - The 2.1 layout is placed and routed in release 2.0's outline and
       judged at placement before routing, and the enables of the new
       clock gates are timed to the gates' clock pins, which lie about
       160 ps earlier in the tree than the flip-flops.
     - placed and routed timing of the 2.1 flow; sign-off slack
   * - 41
     - The slot reads are AND-OR selects whose outputs follow the moving
       pointer in every cycle, in the decoder's turnaround and while idle,
       so they switch without a load.
     - low
     - Each read select is qualified by the valid bit of the stage that
       reads it (``valid[4]``, ``valid[5]``, ``valid[10]``, ``valid[12]``),
       so an idle read stays at zero. A register reads only with that bit
       high, so no load changes.
     - bench runs and port traces against release 2.0
   * - 42
     - The release 2.0 bench expects REVISION 0x00000200, so ``registers``
       and ``reset_access`` would fail on release 2.1's RTL, and the plan
       named no test for the ports' cycles.
     - low
     - Release 2.1's design description gives every bench run
       ``+revision=00000201``, and the port traces of releases 2.0 and 2.1
       are compared under the same bench.
     - bench runs of signoff/mdet_r21.toml; ``make r21-traces``
   * - 43
     - A flag that marks a zero a-priori register could start at 1 beside a
       nonzero register if it had no reset, and the first REs of pass 1
       would then take stale LLRs. A random start of the bank-to-layer
       reorder without that reset failed the workload ("LLR mismatch at
       batch 0 RE 1 pass 1") for two of six seeds.
     - medium
     - Every zero flag is cleared by the core reset (the reorder takes a
       reset input for it), so the first load after a reset is never
       skipped.
     - bench runs; the four-state runs
   * - 44
     - The planted fault of a dropped slot load edited the slot gate's
       enable as the first part of the change wrote it, and no longer
       applied after the zero skip.
     - medium
     - The fault is aimed at the final enable.
     - sign-off faults of signoff/mdet_r21.toml
   * - 45
     - The demapper's a-priori registers shared the stage clocks of the
       metric steps and the minimum search, so they could not skip a load
       of their own.
     - low
     - The lane gates their clocks apart (``u_apriori_step_gate``,
       ``u_apriori_late_gate``) and passes them to the demapper.
     - bench runs
   * - 46
     - Removing one of the skip terms only clocks a register more often than
       needed, so it changes no output and a mutant of it survives every
       run.
     - low
     - Such a survivor gets a written argument in the mutants record; the
       skipped edges show in the power of the sign-off.
     - sign-off mutants; runs, record Release 2.1 power
   * - 47
     - The enables of the new clock gates were only estimated against the
       gates' earlier clock (about 110 ps before the flip-flops at SS).
     - low
     - Their gating checks are read after the clock tree and in the
       sign-off's timing.
     - sign-off slack, clock gating checks of the 2.1 layout
   * - 48
     - A goal on the die area alone passes outlines that miss the slot of
       200 x 125 um: 187.9 x 133 um and 208 x 120 um are both under
       25,000 um2.
     - high
     - The limits of release 3.0 bound the width, the height, the area and
       the ratio of width to height (1.52 to 1.68).
     - sign-off goals of signoff/mdet_r30.toml
   * - 49
     - The requirements' starting utilization of 46% cannot hold in the
       slot: its largest core, about 195.6 x 120.4 um, gives about 55% at
       release 2.1's cell and macro area.
     - high
     - Release 3.0 has its own outline rule in the specification (the
       largest core that the slot holds, with its utilization bounded), and
       the floorplan check holds it to that rule. The 46% rule stays the
       outline of releases 1.0 to 2.1.
     - floorplan check of the 3.0 placement (``make r30-outline``, CI)
   * - 50
     - The bands above and below the SRAM columns carry release 2.1's
       routing peaks (M4 at 91.7% below the west group, M6 at 88.9% above
       it, a first-route area at 105%) and lose about a fifth of their
       height in the slot.
     - high
     - Each band is sized from its peak track use per layer, and a
       floorplan is accepted on the peak usage per band and layer after
       global routing, with no overflow, not on means.
     - band usage of each floorplan tried (runs, record Release 3.0
       floorplan)
   * - 51
     - The slot holds 8 VDD and 6 VSS bump sites against release 2.1's 12
       and 8. A uniform-sheet estimate with release 2.1's mesh gives about
       1.7 times its drop on VDD, over the limit of 2.5%.
     - high
     - The drop is analysed on the planned grid at the floorplan and at the
       first placement, before routing, and the M8 and M9 straps are sized
       for it. A miss leaves release 3.0 open on the slot's goals in a
       larger outline. The sites are never moved.
     - early drop analysis (runs, record Release 3.0 floorplan); sign-off ir
   * - 52
     - A power goal at 28.54 mW fails release 2.1's own 28.5441 mW, and a
       new synthesis and layout of the same RTL moves this figure by 0.2 to
       0.7 mW.
     - medium
     - The goal is 28.55 mW. Power is reported by kind against release 2.1
       with that spread, and a miss is handled like the slot's goals.
     - sign-off goals; ``make r30-power``
   * - 53
     - The early drop analysis of the plan gave each SRAM 2.5 mW, while the
       sign-off's drop loads each SRAM with about 5.9 mW (47.19 mW for the
       eight). On release 2.1's final layout that basis read 5.5 mV on VDD
       and 7.6 mV on VSS against the sign-off's 12.6 and 13.4 mV, and on the
       3.0 floorplan with release 2.1's grid it passed where the sign-off's
       basis fails VSS at 3.1% at a-priori bank 2.
     - high
     - The early analysis runs with 5.9 mW for each SRAM, which reproduces
       release 2.1's signed-off drop within about 1 mV on release 2.1's
       floorplan and final layout, and the 3.0 mesh is sized on that basis.
     - ``make r30-drop`` at the floorplan and at placement; sign-off ir
   * - 54
     - M8 and M9 straps 2 um wide every 5.4 um leave 0.7 um between VDD and
       VSS, under the 1.0 um that wires of that width and length need
       (PDN-9521).
     - medium
     - The 3.0 mesh keeps 1.6 um straps every 5.4 um, 1.1 um apart.
     - floorplan log of release 3.0; sign-off drc and routing
   * - 55
     - With bank 2 centred, its top edge at 83.04 um lay under an M6 strap
       of VDD, and the grid left seven M5 to M6 vias out there (PDN-0110).
     - low
     - Bank 2 stands one macro grid step higher (43.2 to 85.2 um). The
       floorplan of release 3.0 leaves no via out.
     - ``make r30-outline`` fails on PDN-0110 in the floorplan log
   * - 56
     - The plan gave bands of 17.3 and 19.1 um, but the tightest are the
       band above column 3 (16.98 um) and the band below the east group
       (15.12 um), whose centre lies 2.01 um below the core's middle
       against a check limit of 2.16 um.
     - low
     - Every band is measured from the macros' places and judged on its own
       peak usage after global routing.
     - ``make r30-bands``; floorplan check centred:east
   * - 57
     - The first pin list put ``clk`` 0.59 um east of the die's middle,
       pushed by the 2 um gap from the fabric group.
     - low
     - ``clk`` is a fixed pin and keeps the track of its mapped place, 0.033
       um from the middle, and the groups beside it keep 2 um.
     - floorplan check clock-pin; ``make r30-pin-check``
   * - 58
     - In release 2.1's routed layout 66 of the 78 M6 wires above channel 1
       are input-stream wires from pins beside the band above the west
       group, and that gcell row is full. In the slot, 43 west pins would
       still face the band above and 21 the band below, and their M6 wires
       would cross the bands, which scaled by height alone reach 115% on M4
       and 118% on M6.
     - medium
     - The first floorplan stood the west pins over the west group's 84 um.
       The port buffers cannot stand over the macros, so the port nets then
       ran to buffers in the bands (4,339 um of ``in_data`` wire against
       1,520 um in release 2.1), and the second floorplan maps the west pins
       along the edge as release 2.1 does. The global route of both ended
       with no overflow.
     - band usage after global routing (runs, record Release 3.0
       floorplan)
   * - 59
     - With both resets at their minimum length, ``rst_n`` falling first,
       ``hresetn`` 1.2 ns later and ``rst_n`` released first, the core
       leaves reset and samples a commit request that power-up, scan or a
       commit waiting for the core left at 1, before the register file's
       reset clears it at its third edge; with ``hclk`` starting after
       ``clk`` it is never cleared in time. The core copies the commit
       register, raises ``in_ready`` and reads as CONFIGURED with nothing
       committed since the reset.
     - high
     - After its own reset the core copies no commit and raises no
       acknowledge until a two-stage synchronizer of the fabric's
       synchronized reset has read it low, and a sticky register then keeps
       the permission until the next core reset. The interface asks that the
       two resets overlap at power-up and after scan shift.
     - bench power-up test and its start-up modes; four-state reset check;
       the change on every release's layout (runs, record Power-up change)
   * - 60
     - A commit performed at edge 1 or 2 of a fabric reset is lost when
       ``rst_n`` rose less than about five ``clk`` cycles before ``hresetn``
       fell, since the core's first sample of the fabric's reset then finds
       it high, and during edges 1 to 3 no logic can tell a fresh request
       from a stale one.
     - low
     - The interface's section Transfers cut by a fabric reset gives the loss
       for a core that left reset less than six ``clk`` cycles before
       ``hresetn`` fell. A fabric reset alone still copies such a commit.
     - bench, fabric_reset (a commit in flight at edge 3 is uncertain)
   * - 61
     - ``hresetn`` that falls after the core's first sample, the fifth
       ``clk`` edge after ``rst_n`` rises, lets a stale request through.
     - medium
     - The overlap rule forbids it. ``hresetn`` falling before ``rst_n``
       rises leaves four to five ``clk`` cycles of margin.
     - interface, section Resets
   * - 62
     - In a four-state run whose resets are low from a declaration, with no
       falling edge, the fabric's synchronized reset stays unknown until the
       first ``hclk`` edge, and an unknown copy sticks in the core.
     - low
     - A simulation artifact, since the clear is level-sensitive in silicon.
       The bench lowers both resets with an event after time 0.
     - four-state reset check
