Power-up change
===============

With both resets at their minimum length, ``rst_n`` falling first,
``hresetn`` a few ns later and ``rst_n`` released first, the core of every
release left reset and sampled the commit request before the register
file's reset had cleared it at its third ``hclk`` edge. A request left at 1
by power-up, by scan or by a commit that waited for the core was copied, so
``in_ready`` rose and STATUS read CONFIGURED with nothing committed. With
``hclk`` starting after ``clk`` the request could not be cleared in time at
all. The request register takes its reset from the fabric's reset pipeline
alone, and nothing ordered the core's first sample after that clear.

Change
------

After its own reset the core now copies no commit and raises no
acknowledge until ``u_config_sync.u_fabric_running_sync``, a two-stage
synchronizer of the fabric's synchronized reset, has read it low, and
``fabric_seen`` keeps that permission until the next core reset
(eco/power_up/rtl.patch, applied last to the copy of every release). The
interface asks that the two resets overlap at power-up and after scan
shift. A review of the change before any layout worked every order of the
resets at both core periods and ``hclk`` of 2 and 10 ns, from forced and
unknown start states; its findings are rows 59 to 62 of the design review.

The same change is made on the finished layout of releases 1.0, 2.0, 2.1
and 3.0 by flow/power_up_eco.tcl: three flip-flops beside the request's
synchronizer and the acknowledge, on their clock leaves and stitched into
the nearest chains with room, six gates, and eight buffers before the new
first stage, all in free sites, with nine nets routed again and no cell of
the finished layout moved. The buffers hold the first stage in shift, where
``test_mode`` takes ``hresetn`` straight to the fabric's synchronized reset
and the tester drives it with ``hclk``; without them release 1.0's whole
run failed hold in shift by 34 to 45 ps, its cells standing near the pin. Releases 1.1 to
1.3 are ECOs on release 1.0's layout and take the change from it. The
flow's routed timing of each layout is unchanged by the stage::

  release  setup at SS  hold at SS  hold at FF  clock skew at SS (extracted)
  1.0      +10.5 ps     +20.7 ps    +6.9 ps     26.7 ps
  2.0      +11.1 ps     +19.0 ps    +6.4 ps
  3.0      +9.5 ps      +21.0 ps    +7.9 ps     29.3 ps

Bench
-----

The bench patches of every release add the test ``reset_order`` and the
start-up modes ``+power_up=core_first`` and ``+power_up=hclk_late``, each
in an existing run, since every release has twelve. ``reset_order`` writes
a commit with ENABLE while ``rst_n`` is low, lets ``rst_n`` rise for one
``clk`` edge so that it falls again at its minimum length, drops
``hresetn`` 0.3 to 2.3 ns later in eleven steps, and then does the same
with ``hclk`` held for 3 to 6 ns. It checks in every cycle that
``in_ready`` stays low and reads STATUS with PENDING, CONFIGURED, BUSY and
CORE_RESET clear before software commits and a batch runs. The two modes
give the issue's power-up orders from the start of a run, where the
request is unknown in the four-state check and random in the sign-off's
netlist runs. On the copies without the change the ``reset_order`` run
fails in every release::

  BENCH FAIL reset_access,done_reset_access,reset_order: in_ready is high
  before a commit completed after the core reset (cycle 5948, hclk cycle 2480)

and the four-state runs of both modes stop on ``in_ready`` unknown. With
the change every run passes. On release 2.0's copy without the change,
offsets of 0.3 to 0.9 ns pass and 1.1 to 2.3 ns fail, and from random start
states the two modes fail 4 and 14 times in 101.

Sign-off findings
-----------------

Five faults were found on the way and mended before the record runs.

- A new synthesis of release 3.0's changed RTL built the cancellation
  datapath differently from the layout's synthesis, and the sign-off's
  equivalence of the final netlist against it left 147 registers
  undecided. The release's synthesized netlist is now the layout's
  synthesis with the same edit (flow/power_up_netlist.tcl, ``make
  release-synth``), and the check passes.
- In release 1.1 the SIGN ECO stitched ``captured_sign`` after chain 27's
  last member, since the chains' lengths had moved. The scan output net
  kept the port's name and buffer, the structure check found
  ``scan_out[27]`` with two drivers, and the equivalence check then
  reported ``u_config_sync.sign`` as different, even against the final
  netlist itself. The stitch no longer inserts after a chain's last member.
- The planted faults of releases 1.3 to 3.0 patched the layout's copy of
  the design, which no run reads, and release 3.0's first whole run found
  none of them failing. They now patch the release's copy.
- Release 1.0's first whole run failed hold in shift by 34 to 45 ps from
  ``hresetn`` to the new first stage, which led to the eight buffers above.
  After them its slack check passed 45 of 45 items.
- Release 1.0's record run then failed its own goals alone, 17 cells added
  and 26 nets routed again against bounds of 12 and 24 that had been set
  before the buffers; the bounds now name the stage's 17 cells and 26 nets,
  and the run was repeated.

The direct proof of release 3.0's changed RTL against its edited netlist
ran out of its 3,000 s budget on 270 datapath points, since the edited
netlist no longer matches the synthesis hints. The project's proofs are
therefore the layout's synthesis against its own RTL and the release's
netlist against the final one, and the changed RTL against the final
netlist is the sign-off's rtl check (proof, and random cycles where the
proof is incomplete).

Record runs
-----------

Each configuration was signed off as a whole with ``--record`` on the
working machine, one at a time. Antenna, levels and record were not
applicable in every run, and faults in those of releases 1.0 to 1.2, which
plant none.

======= ===================== ============ ====== ============== ================ ================ ========================== =====
Release Configuration         Verdict      Passed Open or failed Setup at SS (ps) Hold FF, SS (ps) Power (standard cells), mW Drop 
======= ===================== ============ ====== ============== ================ ================ ========================== =====
1.0     signoff/mdet.toml     SIGNOFF PASS 30     none           +16.2            +6.5, +20.6      73.47 (27.92)              1.85%
1.1     signoff/mdet_eco.toml SIGNOFF PASS 30     none           +16.2            +6.5, +14.1      74.13 (28.58)              1.85%
1.2     signoff/mdet_r12.toml SIGNOFF PASS 30     none           +16.3            +6.5, +14.1      74.13 (28.58)              1.85%
1.3     signoff/mdet_r13.toml SIGNOFF PASS 31     none           +16.3            +6.5, +14.1      74.14 (28.59)              1.85%
2.0     signoff/mdet_r20.toml SIGNOFF PASS 31     none           +15.1            +6.3, +17.4      77.65 (30.50)              1.93%
2.1     signoff/mdet_r21.toml SIGNOFF OPEN 30     goals          +7.2             +6.7, +20.1      75.74 (28.55)              1.92%
3.0     signoff/mdet_r30.toml SIGNOFF OPEN 30     goals          +13.8            +7.6, +20.8      76.30 (29.13)              1.36%
======= ===================== ============ ====== ============== ================ ================ ========================== =====

The release bars of release 3.0 (``--release``) then passed 31 checks,
the record among them, and failed the power goal alone::

  FAIL  goals        7 of 8 items passed
        fail standard_cell_power_mw: 29.128 (at most 28.55)
  SIGNOFF FAIL mdet_r30 (not signed off): 31 passed; failed: goals

The project's checks of every release passed on its layout (views in a
parent, clocks, bump sites, spares, scan shift of 32 chains, the four-state
check of six runs, threshold share, and for 2.0 to 3.0 the port traces,
pin lists and the slot's outline, and for 1.3 the masks), but for the known
views misses of releases 1.0 to 1.2 (7.2, 6.5 and 5.6 ps against the bound
of 5 ps, signoff/pending). Both proofs of each release's two-step
equivalence were EQUIVALENT.

Continuous integration (.ci/run, empty HOME) passed in 1,189 s on a clean
clone of commit 09da36f alone on the machine.

Not run: ``make signoff`` on a clean clone, the release bars of releases
1.0 to 2.1, and mutant draws of other seeds.
