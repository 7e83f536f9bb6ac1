Floorplan check on a bad placement
==================================

To see that ``scripts/check_floorplan.tcl`` catches a fault, we copied the placed DEF of the first
full-size run (die 281.502 x 187.650 um) and moved one inverter (``_101644_``) from (74.412,
64.530) um to (262.737, 168.750) um, inside the northeast keep-out, whose corner lies at (243.972,
150.120) um. The check then exits with status 1 and prints
``FAIL no cell or macro in the keep-out (1 found: _101644_)``, while the outline, keep-out wiring,
pin sides, slot pairs, signal layers and the 17 scan chains (31,003 flops) still pass. On the
unchanged DEF, and on the floorplan DEF with its utilization of 51.9%, every item passes. Only this
one fault was planted, so the other items (pins, pairs, layers, chains, utilization) have not yet
been seen to fail on a bad input.

SRAMs off the track grid
------------------------

The check now also holds every SRAM to the track grid. Each origin must lie on the 2.16 um grid in
y, and each signal pin must be centred on an M4 track and crossed by an M3 and an M5 track. On the
floorplan DEF of the rerun (die 285.120 x 190.080 um) every item passes, with 3,945 SRAM signal pins
checked.

We made two bad copies of that DEF, each with one tag SRAM (``u_tag_w1``, origin (154.224,
73.440) um) moved:

=====================  ==================  ===============================================
Copy                   Tag SRAM origin um  Result (exit status 1 in both)
=====================  ==================  ===============================================
one row up             (154.224, 73.710)   ``FAIL SRAM origins on the 2.16 um grid in y``
                                           and ``FAIL SRAM signal pins on M4 tracks ...``
                                           (79 pins)
one site east          (154.278, 73.440)   ``FAIL SRAM signal pins on M4 tracks ...``
                                           (79 pins, the M3 track misses them)
=====================  ==================  ===============================================

The first copy keeps the SRAM on the row grid, which is how the earlier floorplan left every SRAM,
and so shows the fault that stopped detailed routing. All other items passed on both copies.
