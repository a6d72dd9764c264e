Slew on the scan enable tree
============================

The third whole sign-off run, the first with sink clusters of 40 um, failed
the slew limit at the slow corner in both modes:

::

  FAIL  electrical   11 of 13 items passed, 162 s
    fail slew/func/SS: 9 pins over; worst rebuffer3713/A 0.3282 ns (at most 0.32), rebuffer3712/A 0.3282 ns (at most 0.32)

All nine pins lie on one net of the ``scan_en`` buffer tree, an ``INVx1``
driving eight ``INVx4``. The flow's own reports showed no slew fault,
because both SDC files hold ``scan_en`` constant by case analysis and the
timer then gives the tree no slew, while sign-off checks slews in every mode
regardless. With the case analysis lifted, the flow's extraction read the same
pins at 0.333 ns.

The global route stage and the ECO now repair slew and capacitance with
``scan_en`` and ``test_mode`` free and a margin of 10% of each limit, and the
stages report limits the same way (``flow/scan_slew.tcl``). The global route
repair resized 4 cells and added 5 buffers on 4 nets.

============================== ========= =========
Figure                         Before    After
============================== ========= =========
Slew faults, func, SS          9         see the run table
Worst slew, func, SS (ns)      0.3282
Flow's slew faults, routed     0 (held)  0 (free)
============================== ========= =========
