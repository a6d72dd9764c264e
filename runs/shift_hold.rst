Hold in the shift mode
======================

The first routed layout met every check of the function mode at sign-off
and failed hold and removal in ``shift``:

::

  FAIL  slack        39 of 45 items passed, 110 s
    fail removal/shift/SS: -0.046659 ns (at least 0), rst_n to u_core_reset_sync.first_stage$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
    fail hold/shift/SS: -0.057065 ns (at least 0), u_config_sync.held_passes[1]$_DFF_P_/QN to u_config_sync.captured_passes[1]$_DFF_P_/D; 16 of 16268 endpoints miss

In ``shift`` both clocks come from the tester in phase, so the crossings from
``hclk`` to ``clk`` are timed as ordinary paths. The ``hclk`` tree is about
115 ps shorter than the ``clk`` tree at the slow corner, so a crossing that
needs no hold check in ``func`` misses hold in ``shift``. The reset inputs are
timed to their synchronizers' clear pins in ``shift`` only. The flow had
repaired hold with the function-mode constraints alone.

The clock tree stage now ends with a second session that reads the
shift-mode constraints and repairs hold there (``flow/shift_hold.tcl``). It
added 337 hold cells on 20 endpoints.

======================================= ========== ==========
Sign-off figure                         Before     After
======================================= ========== ==========
Setup slack, func, SS (ps)              +21.2      +21.5
Hold slack, func, FF (ps)               +7.2       +7.3
Hold slack, shift, SS (ps)              -57.1      +20.9
Removal, shift, SS                      -46.7 ps   met
Slack items passed                      39 of 45   45 of 45
======================================= ========== ==========

The figures after the fix are those of the second whole sign-off run.
