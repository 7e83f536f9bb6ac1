Routing to GDS
==============

The first routing attempt stopped in detailed routing with DRT-0073 on all 3,940 SRAM signal pins,
after a clock tree that needed 9,296 hold buffers. This run fixed the floorplan, the scan order and
the SRAM clock taps, and took the block through detailed routing, fill, GDS and a first sign-off run.
All layouts below come from a fresh synthesis of the committed RTL (106,586 cells, 31,436
registers), whose netlist did not change during the runs.

Causes and fixes
----------------

SRAM pin access. The SRAM pins are 24 nm M4 bars, 12 nm above a multiple of 48 nm from the macro
origin, so they lie on the M4 tracks only when the origin is on the 48 nm grid. The floorplan put
each SRAM on the 0.27 um rows. SRAM origins now sit on a 2.16 um grid in y (the least common
multiple of rows and M4 pitch), and each SRAM is moved by up to eight sites in x until its pin column
is crossed by an M3 and an M5 track. The die grows by rows until the north slots stand within a halo
of the core top. ``scripts/check_floorplan.tcl`` checks both rules (see
``runs/floorplan_check.rst``). Detailed routing then found access on every pin.

Scan hops. The chains were stitched by location before the tree, so most hops crossed leaves.
``flow/restitch.tcl``, sourced by ``flow/cts.tcl`` before repair, takes each flop's leaf from the
net on its clock pin and stitches 16 clk chains in strips of whole leaves (north up the west half,
south down the east half) plus one ring_clk chain. No chain ends on a synchronizer's first stage.
Buffers left without loads on the old hops are removed. About 3,700 hops still cross leaves.

Congestion. The column at x = 136 to 142 um was the tag pair's 7 um channel, which also carries
the slot buses between the north and south rows, and the east edge held the staging SRAMs' pins and
the AXI pins in a 12 um strip. The tag channel is now 10.8 um and the east strip 16 um, both taken
from the west band (64 um before). The east pins stay on M4. We also found that the route stage
counted the first route's congestion markers again after the incremental route (GRT-1279 says so),
so that a clean repair still failed the check. The markers are now dropped before the incremental
route and the stage counts only new ones.

Northeast SRAMs. An SRAM still over 8 ps late after the far taps gets a BUFx8 or BUFx12f and taps up
to 300 um away. At the end of the tree stage all four SRAMs of positions 6 and 7 lead by 43 ps at FF
in run B (40 and 41 ps for the position 7 pair in run A, where the position 6 pair fell back to 23 ps
after repair).

Fill. ``filler_placement`` stopped with DPL-0050 (no filler for LVT rows), so each filler master is
now given in all three flavours. Timing after routing is now read with ``extract_parasitics
-for_timing``, because without it the timer kept the global-route estimates.

Runs
----

Run A used the fixed floorplan with rows ending at the keep-out's west edge. It reached GDS. The
checker then left one marker where the M2 rail at y = 152.01 um ends against the keep-out's
obstruction:

::

    violation type: Lef58EolKeepOut
        srcs: net:VDD obstruction:
        bbox = (247.0860, 152.0100) - (247.1040, 152.0100) on Layer M2

The rows beside the keep-out now end one site short (run B). Run B was rebuilt from the floorplan,
and its first global route ended with one gcell one track over (M7 clock nets at (166.2, 73.2) um,
under the tag SRAM ``u_tag_w1``). The repair did not clear it, so the stage stopped before detailed
routing, as the flow requires. Run B has no routed database.

=============================  ===================  ========================  ====================
Figure                         First attempt        Run A                     Run B
=============================  ===================  ========================  ====================
Die, um                        281.502 x 187.650    285.120 x 190.080         285.120 x 190.080
Hold buffers at the tree       9,296                1,431                     1,043
Setup / hold after tree, ps    +39.0 / +5.5         +50.8 / +8.4              +28.8 / +8.4
SRAM lead at FF, ps            18 to 49             22.7 to 47.1              not read in full
Cells added on global routes   3,994                3,096                     3,050
Overflow after repair          2 (stale markers)    0                         1 gcell
Tightest gcells (repair)       136% (265.6, 60.4)   133% (140.2, 108.3)       121% (153.9, 107.2)
Die above 100%                 8%                   5%                        3.5%
Detailed route                 DRT-0073             0 violations              not run
Extracted setup / hold, ps     none                 +78.5 / +9.2              none
=============================  ===================  ========================  ====================

Run A's detailed route took 67 s on 8 threads and left 1,398,114 um of wire and 1,665,067 vias.
check_antennas found nothing, because the kit's LEF has no antenna rules. Fill placed 398,057
filler cells, ``final.def``, ``final.odb`` and ``final.gds`` were written (``merge_gds: 277 cells,
0 errors``) and the routed picture is ``build/flow/kvu_engine_routed.png``.

Sign-off on run A
-----------------

``signoff run signoff/kvu_engine.toml --only slack,electrical,clocks,routing,placement,macros,grid,antenna``
ran on run A's DEF and GDS in 95 minutes.

===========  ======  ================================================================================
Check        Result  Figures
===========  ======  ================================================================================
slack        PASS    36 of 36, setup +97.4 ps, hold +8.1 ps (SRAM paths are typical-view estimates)
routing      PASS    6 of 6 (the end-of-line marker above is not among its items)
placement    PASS    4 of 4
macros       PASS    15 of 15
electrical   FAIL    11 of 13: slew at SS in both modes, 23 pins over 0.32 ns, worst
                     ``rebuffer1495/A`` at 0.380 ns
grid         FAIL    5 of 7: ``fed/VDD`` and ``fed/VSS``, no block pin and no power.sources
clocks       ERROR   its openroad session (func, SS) had not ended after 60 minutes
antenna      N/A     the kit has no antenna rules
===========  ======  ================================================================================

Open items
----------

- Run B's single gcell of overflow under ``u_tag_w1`` must be cleared before it can be routed.
- The 23 slew violations sit on ``rebuffer`` cells from repair on global routes.
- The grid check wants the feed points of ``build/flow/power_sources.toml`` in the sign-off
  configuration, or block pins on the top straps.
- The clock check did not finish and has to be run again, alone.
- Global-route repair in run A added 3,016 hold buffers after SRAM inputs (worst ``u_slot_w1_p4``
  ``ce_in``, -34 ps) lost hold on global-route wires. Their loads were not sorted.
- Nothing was checked by DRC or LVS decks, equivalence or simulation on these layouts.

These items were settled in the first full pass (``first_pass.rst``), whose second whole sign-off
run passed.
