First routing attempt: congestion and SRAM pin access
=====================================================

The routing stage was run on the clock tree database of ``runs/cts.rst`` (126,401 instances, setup
+39.0 ps at SS and hold +5.5 ps at FF on estimated wires). It ended in detailed routing, before any
wire was drawn, because the router found no access point on any SRAM pin. No routed database exists
yet, so the finishing stage, the GDS and the sign-off run were not reached.

Global route
------------

The first global route held back a quarter of every signal layer, as the platform does. It ended
with overflow, all of it on the horizontal layers:

::

    M2   39.43%   1 /  0 /  136
    M4   60.29%   2 /  0 /  336
    M6   52.22%   2 /  0 /  564
    Total 40.29%   6 /  3 / 1042
    Tightest area (265.6, 80.9) (267.9, 83.2) um: 111% of what detailed routing can fill

Most of the congested gcells form a column at x = 136 to 142 um, from y = 50 to 120 um, beside the
tag SRAMs in the middle band, where the slot buses cross between the north and south rows. M3, M5
and M7 stayed under 33% used. The horizontal layers were given more of their tracks step by step,
with 100 rounds of rerouting instead of the early stop:

================================  =============  ==================
Held back (M2 / M4 / M6, others)  Overflow left  Congested gcells
================================  =============  ==================
25% / 25% / 25%, 25%              1,042 tracks   over 800
15% / 10% / 10%, 25%              25 tracks      23
10% / 5% / 5%, 25%                11 tracks      11
5% / 0 / 0, 25%                   4 tracks       4
5% / 0 / 0, 25%, after repair     2 tracks       2
================================  =============  ==================

The last setting is the one in ``flow/route.tcl``. The stage stops with an error when the route
after repair is left with any overflow, so the run above went on only under
``ROUTE_ALLOW_OVERFLOW=1``, set for this diagnosis. The two gcells left over are still an open
item, together with the east edge beside the AXI pins (265.6, 60.4 um), which the router rates at
up to 136% of what detailed routing can fill.

Repair on global routes added 3,994 cells: setup went from -81.3 ps to +21.0 ps at SS (worst path
into ``u_aw_port.out_data[45]``), and hold took 3,917 more buffers, again almost all on scan inputs.

SRAM pin access
---------------

Detailed routing stopped at once:

::

    [ERROR DRT-0073] No access point for u_lookup.u_cache.u_slot_w0_p0.u_macro/rd_out[0]
    (fakeram_256x64). 3940 pins have none

The 3,940 pins are every signal pin of the 21 SRAMs. Their pins are 24 nm squares on M4, 48 nm apart
and 12 nm above a multiple of 48 nm from the macro's origin, so they sit on the M4 tracks (offset
12 nm, pitch 48 nm) only when the macro's origin lies on the 48 nm grid. The floorplan snaps each
SRAM to the 0.27 um rows instead, which leaves every one off the tracks:

=====================  ===========  =======================
SRAMs                  Origin y um  Off the 48 nm grid, nm
=====================  ===========  =======================
South slots, staging   1.08         24
Staging, upper         50.76        24
North slots            144.45       18
Tags                   72.63        6
Retry queue            70.2         24
=====================  ===========  =======================

To check this, a copy of the database with each SRAM moved to the nearest 48 nm step (at most
24 nm) was given to the pin access step, which then found access points for every pin and listed no
pin without one. The detailed router's option to let wires leave the tracks did not help on the
unmoved database. The fix belongs in the floorplan: an SRAM's y origin must be a multiple of
0.048 um (and stay in the core), as well as keep its halo.

What was not run
----------------

No detailed route, no DRC count, no timing on extracted wires, no fill, GDS or sign-off run
(``--only slack,electrical,clocks``) exist for this layout. ``flow/finish.tcl``,
``flow/merge_gds.py`` and the picture of the routed block have not been run yet.
