Power grid and bump pitch
=========================

Grid
----

The standard cells take their supply from M1 and M2 rails on every row boundary. M5 straps (0.12 um)
and M6 straps (0.288 um), one VDD and one VSS every 5.4 um, join the rails to a mesh of 1.6 um
straps on M8 and M9, one pair every 10 um in each direction. M7 carries short 0.544 um straps under
the M9 straps only because the grid generator cannot join M6 to M8 with stacked vias alone. The
SRAMs bring their supplies out as horizontal M4 bars, so each gets its own M5 straps every 2.16 um,
tied to the M6 straps above. The keep-out has obstructions on M1 to M5, so no rail or strap below M6
enters it.

============  =========  ==========  ============
Layer         Width um   Pitch um    Direction
============  =========  ==========  ============
M1, M2        0.018      0.54        rails
M5            0.12       5.4         vertical
M6            0.288      5.4         horizontal
M7            0.544      10          vertical
M8            1.6        10          horizontal
M9            1.6        10          vertical
M5 on SRAMs   0.12       2.16        vertical
============  =========  ==========  ============

Bump pitch
----------

The limit is 2.5% static drop on each rail, 17.5 mV of the 0.7 V typical supply. Each rail is fed
from bumps over the block on a square grid, the VSS grid offset by half a pitch from the VDD grid.
Under a 16 um bump pad the current enters every M9 strap of that rail at three points, 6 um apart.

We counted the load on the first full-size placement (113,223 instances, die 281.5 x 187.7 um).
The power comes from the TT libraries with an input activity of 0.1 and ideal clocks, and every
SRAM is counted at 1.2 mW in place of its Liberty figure. That gives 99.9 mW, or 143 mA over
0.0528 mm2 (1.9 W/mm2), of which the 21 SRAMs take 25.2 mW.

The drop was then solved on the placed grid for several pitches, with the placement's layer
resistances (M8 and M9 at 8.4 and 8.9 ohm/um at minimum width, about 0.35 ohm a square):

==========  ============  ===========  ===========
Pitch um    Bumps a rail  VDD drop %   VSS drop %
==========  ============  ===========  ===========
35          54            0.87         0.83
50          24            1.12         1.04
70          15            1.22         1.55
100         6             2.75         3.25
==========  ============  ===========  ===========

About 0.85% stays even at the finest pitch. That part is the path from M9 down through the straps
and rails to the cells, and does not depend on the bumps. The rest grows with the current each bump
carries (the square of the pitch) and with the log of the distance it spreads over the mesh, and
crosses the limit somewhere near 90 um. We took 50 um rather than 70 um. The drop grows about in
step with the power, and this estimate leaves out the clock tree, the workload's real activity and
the sign-off tool's own layer resistances (the kit's, a little higher on M9). At 50 um the worst
rail can take 2.2 times the estimated power before it reaches 2.5%, and at 70 um only 1.6 times.

The pitch is snapped to the die, so the block gets ceil(281.5 / 50) = 6 columns and
ceil(187.7 / 50) = 4 rows of bumps for each rail, at 46.9 um in both directions.

Feed points
-----------

``flow/pdn.tcl`` writes the feed points as ``build/flow/power_sources.toml``, a ``[power]`` table with
``sources.VDD`` and ``sources.VSS`` ready to be copied into the sign-off configuration. Each entry is
a point on an M9 strap of its rail (layer, x, y in um), 120 for each rail on this outline. The file
follows the outline and the straps, so it must be copied again whenever the die size changes.

What was not checked
--------------------

The drop was solved without a clock tree, with vectorless activity and with the estimate's layer
resistances. It has to be repeated on the routed block with the workload's activity, which the
sign-off run does. The via arrays from M6 up have a widened cut pitch, but no DRC has been run on
the grid yet.
