Runs
====

All timing is on estimated wires (SS setup, FF hold, both modes) and rests on the SRAMs' typical
view, so every figure is an estimate. Area is the cell area with taps and SRAMs, from the area
report after the tree and from the placer's count after the repair on global routes.

===================  ===================  ========  ========  ==========  ===========  =====  =========
Run                  Stage reached        WNS ps    TNS ps    Hold ps     Overflow     DRC    Area um2
===================  ===================  ========  ========  ==========  ===========  =====  =========
``synthesis.rst``    synthesis            -443      -120,089  n/a         n/a          n/a    33,304
                     (estimate)
``floorplan_check``  placement            +85.6     0         n/a         n/a          n/a    37,374
``runs/cts.rst``     clock tree, repair   +39.0     0         +5.5        n/a          n/a    37,650
``runs/route.rst``   global route, then   +21.0     0         +5.0        2 tracks     none   38,091
                     DRT-0073 on every                        (estimate)  (after
                     SRAM pin                                             repair)
``runs/route.rst``   GDS (run A),         +78.5     0         +9.2        0            0      38,122
                     extracted wires
``runs/route.rst``   global route (run    +28.8     0         +8.4        1 gcell      none   n/a
                     B), after the tree
===================  ===================  ========  ========  ==========  ===========  =====  =========

Run A has 134,059 instances after the tree and run B 134,036 (SRAMs and taps aside). Run A's
detailed route counted no violation, and the final check of the router listed one end-of-line marker
at the keep-out, which run B's floorplan removes.

The synthesis row is the synthesizer's own estimate with ideal clocks, and the placement row is on
estimated wires before the clock tree, both at RTL 20f9193. Records: ``synthesis.rst``, ``bench.rst``,
``floorplan_check.rst``, ``pdn.rst``, ``equiv.rst``, ``checks.rst``, ``cts.rst``, ``route.rst``.
