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
