Runs
====

Timing before routing is on estimated wires (SS setup, FF hold, both modes), and the routed rows
are on extracted wires. All of it rests on the SRAMs' typical view, so paths through an SRAM are
estimates. Area is the cell area with taps and SRAMs, from the area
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
``first_pass.rst``   whole sign-off,      +66.6     0         +5.6        0            0      38,073
run 1                ce07880, FAIL
``first_pass.rst``   whole sign-off,      +84.6     0         +8.6        0            0      38,027
run 2                07528c4, PASS
``scan_order.rst``   GDS, chains by       +58.5     0         +8.2        1 gcell      0      n/a
                     clock arrival (not                                   (allowed)
                     kept)
``frozen.rst``       whole sign-off with  +84.6     0         +8.6        0            0      38,027
                     ``--release``,
                     6d4dd25, PASS
``eco.rst``          whole ECO sign-off,  +61.0     0         +10.6       0            0      38,068
                     6ab9030, PASS
``release-1.0.rst``  both with            +84.6 /   0         +8.6 /      0            0      38,027 /
                     ``--release``,       +61.0               +10.6                            38,068
                     104cc75, PASS
``compact.rst`` C6   compact engine, GDS  +26.1     0         +9.9        0            0      34,528
``release-1.1.rst``  compact, whole with  +50.1     0         +9.6        0            0      34,528
                     ``--release``,
                     f4532c0, FAIL
                     (record)
``release-1.1.rst``  compact, whole with  +50.1     0         +9.6        0            0      34,528
                     ``--record``,
                     668b876, rows
                     written
``release-1.1.rst``  compact, whole with  +50.1     0         +9.6        0            0      34,528
                     ``--release``,
                     0170965, PASS
``recovery.rst``     release 1.2 layout,  +60.9     0         +5.3        0            0      34,362
                     GDS, 147c891
``release-1.2.rst``  release 1.2, whole   +80.1     0         +3.9        0            0      34,362
                     with ``--record``,
                     147c891, PASS
``release-1.2.rst``  release 1.2, whole   +80.1     0         +3.9        0            0      34,362
                     with ``--release``,
                     c8e00ac, PASS
``release-1.3.rst``  release 1.3, whole   +65.9     0         +6.1        0            0      34,464
                     with ``--release``,
                     76f68f8, PASS
``release-1.4.rst``  release 1.4 on       +74.0     0         +5.8        0            0      36,743
                     release 1.1's
                     outline, whole with
                     ``--release``,
                     bdfc67d, PASS
``release-1.4.rst``  release 1.4 on its   +78.8     0         +6.1        0            0      36,857
                     own outline,
                     ``--record`` on the
                     figure checks,
                     9e041ae
``release-1.4.rst``  release 1.4 on its   +78.8     0         +6.1        0            0      36,857
                     own outline, whole
                     with ``--release``,
                     a68f7a6, FAIL (die
                     goal, pending)
``release-1.5.rst``  release 1.5, whole   +60.3     0         +6.1        0            0      36,906
                     with ``--record``,
                     32e2663, OPEN (die
                     goal, pending)
``release-1.5.rst``  release 1.5, whole   +60.3     0         +6.1        0            0      36,906
                     b14263f, OPEN (die
                     goal, pending)
===================  ===================  ========  ========  ==========  ===========  =====  =========

The rows of releases 1.3 to 1.5 take their area from sign-off's cell and SRAM area.

Run A has 134,059 instances after the tree and run B 134,036 (SRAMs and taps aside). Run A's
detailed route counted no violation, and the final check of the router listed one end-of-line marker
at the keep-out, which run B's floorplan removes.

The synthesis row is the synthesizer's own estimate with ideal clocks, and the placement row is on
estimated wires before the clock tree, both at RTL 20f9193. Records: ``synthesis.rst``, ``bench.rst``,
``floorplan_check.rst``, ``pdn.rst``, ``equiv.rst``, ``checks.rst``, ``cts.rst``, ``route.rst``,
``first_pass.rst``, ``scan_order.rst``, ``frozen.rst``, ``eco.rst``, ``views.rst``, ``reports.rst``,
``release-1.0.rst``, ``release-1.0.1.rst``, and for release 1.1 ``area.rst``, ``compact.rst``,
``hazard.rst``, ``release-1.1.rst`` and ``hold.rst``. The compact rows are the flow's own figures
(C6) and the sign-off command's (the release 1.1 runs). The rows of ``first_pass.rst`` are the sign-off command's own figures on
extracted wires (area from the flow's report), and ``signoff.csv`` holds the figures that run 2
recorded.

RTL freeze
----------

Release 1.0's RTL was frozen as of commit c6cee0d, which both whole sign-off runs used; the mends
of release 1.4 (commit 4c3875a) and release 1.5 (commit e60ff0f) changed it since. An RTL change needs a reason from a report, a review
finding or a failing test.
