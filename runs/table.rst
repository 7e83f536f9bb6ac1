Rows for the table of runs
==========================

All timing is on estimated wires (SS setup, FF hold, both modes) and rests on the SRAMs' typical
view, so every figure is an estimate. Area is the cell area with taps and SRAMs, from the area
report after the tree and from the placer's count after the repair on global routes.

===================  ===================  ========  ========  ==========  ===========  =====  =========
Run                  Stage reached        WNS ps    TNS ps    Hold ps     Overflow     DRC    Area um2
===================  ===================  ========  ========  ==========  ===========  =====  =========
``runs/cts.rst``     clock tree, repair   +39.0     0         +5.5        n/a          n/a    37,650
``runs/route.rst``   global route, then   +21.0     0         +5.0        2 tracks     none   38,091
                     DRT-0073 on every                        (estimate)  (after
                     SRAM pin                                             repair)
===================  ===================  ========  ========  ==========  ===========  =====  =========
