Release 1.2 layout: hold-buffer recovery
========================================

Release 1.2 lays out the compact netlist of release 1.1 again, from its placed database, with the
clock-tree, route, hold ECO and finish stages of ``recovery/flow`` (kvu_engine plan, section
Hold-buffer recovery). Synthesis, floorplan, grid, scan insertion and placement are release 1.1's,
so the outline, pins, pin order and SRAM places are unchanged, which ``make recovery-checks``
confirms against release 1.1's DEF. The changes follow the causes named in the hold account of
the compact database (runs/hold.rst).

==================  ================================================  ============  ==========  =========  =========
Run                 Change                                            Stage         Hold        Setup SS   Hold FF
                                                                                    buffers     ps         ps
==================  ================================================  ============  ==========  =========  =========
release 1.1         (the compact database)                            GDS           4,318       +26.1      +9.9
trial A             hold repair limited to endpoints under the        clock tree    1,289       n/a        n/a
                    margin (R1), chains as release 1.1's
trial B             R1, and chains in bands of 5 ps (R2)              GDS           1,199       +59.6      +0.6
trial B with ECO    hold ECO on extracted wires                       GDS           1,217       +59.6      +5.1
build 1             R1, R2 with each chain starting on a leaf near    GDS           1,420       +43.3      +5.1
                    the mean, hold ECO
release 1.2         as build 1, each chain also ending on a leaf      GDS           1,296       +60.9      +5.3
                    near the mean
==================  ================================================  ============  ==========  =========  =========

Setup and hold are the flow's own figures on extracted wires, both modes, at SS and FF. The hold
buffers are the cells that a hold repair added (named ``hold`` and a number), counted as in
runs/hold.rst. Each trial restarted from the stage that changed, in a scratch folder, from release
1.1's placed database.

R1: the repair's padding
------------------------

The hold repair of the place-and-route program pads endpoints that already meet its margin
narrowly, once it has endpoints under the margin to fix. This is the behaviour that the account
found (H2.1), and the program's own option limits the repair to the endpoints under the margin
(set in the layout hook, ``tools/README.rst``). Trial A ran release 1.1's clock-tree stage with only
that option changed. The setup repair before it gave exactly release 1.1's netlist, and the hold
repair then found the same 529 endpoints under the margin but added 1,289 buffers instead of
1,926, for the same worst hold slack (+5.4 ps against +5.7 ps at FF). At the route stage the effect
is larger. Release 1.1's route stage added about 2,370 hold buffers, and release 1.2's adds 268 (243 in
its hold repair and 25 in the two repairs before it).

No buffer is taken off after a repair, so the removal pass of the plan and its put-back (design
review, D4 and D5) were not built.

R2: chains in bands of clock arrival
------------------------------------

``recovery/flow/restitch.tcl`` stitches each chain's leaves from the latest band of clock arrival at
FF (midway between early and late) to the earliest, in bands of 5 ps, and starts each core chain on
the leaf nearest the registers' mean (design review, D6). Each chain keeps the flops of its strip,
as in release 1.1. The clock-tree stage reports, before the hold repair:

=====================================  ===========  ===========  ==========
Clock-tree stage                       release 1.1  trial B      release 1.2
=====================================  ===========  ===========  ==========
endpoints under the margin             529          328          333
scan hops between leaves               3,311        3,311        3,311
of those, under the margin             n/a          73           75
hold buffers added                     1,926        1,003        1,005
chain wire, mm                         65.9         125.9        127.5
=====================================  ===========  ===========  ==========

The chain wire is the sum of the distances between consecutive flops. On the placement before the
clock-tree stage's repairs it came to 127.5 mm, not the 86.5 mm that the account estimated on
release 1.1's clock-tree database, whose placement the setup repair had already changed (the same
order drawn on that placement gives 81.8 mm). The routed wire grew less, from 1.185 m to 1.230 m
(3.8%), since 3,000 fewer hold buffers need wires. Global routing ended without overflow, and
detailed routing and the final check found no violation.

Build 1 started each chain near the mean but ended it on the earliest band. The hand-off SDC check
of ``make views`` then failed: at the scan outputs, whose registers were the chains' last flops,
the port slack under the hand-off SDC differed from that under the project's by up to 7.2 ps
(``scan_out[8]``, hold in shift mode at SS, with 267 ps of slack), against a tolerance of 5 ps. In
release 1.1 the largest difference was 3.8 ps. The hand-off SDC gives each port delay as a
number against the mean latency, while the project's SDC refers to a register near the mean, whose
clock path an early register shares less of. Release 1.2 therefore also ends each chain on the
leaf next nearest the mean.

With that, the scan outputs agreed within 1.9 ps, but ``req_tdata[95]`` differed by 7.6 ps in shift
mode at SS (setup, with 4.56 ns of slack). In shift mode scan_en holds every clock gate open, where
the timer passes no clock edge, so the project's constraints count the shift-mode budgets from the
mean of the registers without a clock gate (about 320 ps late at SS), while the hand-off SDC took
the register nearest the mean of all registers (327.5 ps late) in both modes. The hand-off
generator now takes the ungated mean for the modes that ``VIEW_UNGATED_MEAN`` names, which release
1.2's views set to shift. Release 1.0's and 1.1's views are built as before, and their committed
copies are unchanged; their shift-mode SDCs keep the old reference, within the 5 ps tolerance.

R3: input-port paths
--------------------

The 1,035 hold buffers of release 1.1's port-to-register group sit almost all on ``m_axi_rdata``
(962). The port registers are not clocked late: midway, they lie +1.8 ps from the registers' mean
at FF (release 1.0: +1.1 ps), and 20.9 ps of the 22.5 ps skew in runs/hold.rst is the 5% derate on
both clock paths. What differs is the data path. The compact AXI master registers each read-data
bit straight from its input buffer, where release 1.0 had a multiplexer before the register, so
the path without hold buffers is 20.5 ps at FF against 47.2 ps, and each bit needs about 28 ps of
delay instead of 14. By need the read port calls for 611 buffers against 238 in release 1.0.

Clocking those registers earlier was tried on a copy of release 1.1's clock-tree database, with the
port hold buffers taken off and the hold repair run again. Own clock buffers from earlier trunk
taps reached about 13 ps of lead at SS (7 ps at FF) and saved 128 buffers, but pushed other port
registers of the ingress to 33 and 41 ps from the mean at SS, over the 30 ps bound. Latencies at SS
are 1.73 to 1.76 times those at FF, so SS binds, and the bound leaves about 12 ps of lead at FF.
The cause is in the RTL, which is frozen for this release, and the layout fix was not built.
With R1 the compact database's read port keeps the buffers that its paths need.

R4: the flow's heavier extraction
---------------------------------

The flow's extraction gives 243.6 pF over the compact database's 112,528 signal nets against
223.6 pF from OpenROAD's extraction with the same rules, and 15.3% more on the median net. The two
were run on the same routed database about 40 times, one setting changed at a time. No setting of
the flow changes a single net's capacitance: the session (scenes, libraries, constraints, the
kit's layer values), ``-for_timing``, the coupling threshold, via and wire resistance options, the
corner and the DEF instead of the database all give the flow's SPEF exactly. Both tools read the
kit's rules alike, and straight test wires in an empty block agree within 0.3%. The difference is
in the extractors themselves:

* The place-and-route program reads the cells' threshold-implant shapes (the only OBS of the
  ASAP7 cell LEFs) as grounded metal. A lone M2 wire over unconnected cells reads 0.109 fF/um
  against 0.070 without them. With the OBS taken out of copies of the LEFs, the sum falls to
  238.8 pF and the median net ratio to 1.108.
* It counts the metal of a net's own pins and via pads, and the context of several layers above
  and below, which OpenROAD's extraction does not (seen on isolated nets and test wires, not
  measured on the whole design).

By layer the flow reads 20% more on M2, 11% on M3, 7 to 8% on M4 and M5, and none on M6 and M7.
Since no flow setting misreads the kit, the flow stays as it is and ``make setup-compare`` was not
run again. A flow that reads more capacitance repairs setup more than it needs and reads hold a
little optimistic, which the hold ECO's margin covers (next section).

Hold after detailed routing
---------------------------

Without the padding, endpoints that the route stage left just above its margin on global-route
wires can fall under it once routed (design review, D1 to D3). Trial B showed it: the flow read
+0.6 ps at FF on extracted wires, and sign-off's timing group on trial B's DEF read +0.7 ps
(``signoff run --only timing``, setup at SS +85.1 ps). ``recovery/flow/hold_eco.tcl`` therefore
extracts the routed database, repairs every endpoint under the 5 ps margin in the four scenes,
legalizes the new cells with every other cell locked, and routes again only the nets of new or
moved cells. In release 1.2 it found 6 endpoints, added 6 buffers and rerouted 12 nets, and the
worst hold at FF went from +1.5 ps to +5.3 ps::

    func_ss   setup WNS     60.9 TNS        0.0   hold WNS     16.0 TNS        0.0
    func_ff   setup WNS    274.8 TNS        0.0   hold WNS      5.3 TNS        0.0
    shift_ff  setup WNS   5262.2 TNS        0.0   hold WNS      5.3 TNS        0.0

Release 1.2 database
--------------------

The database of ``make recovery`` at commit 147c891 (final.def 2d7007a1719bc68baf67d8aabceab60e)
has 1,296 hold buffers against release 1.1's 4,318, 314 of them on scan hops (2,590) and 982
functional (1,728). By ``make hold-recovery`` (tables below) only 168 of them lie on paths that
meet the margin without them, against 2,075. Of the functional ones, 914 sit on the input-port
paths that R3 traced to the RTL, 59 on register-to-register paths and 7 on SRAM inputs. It has a
cell area of 34,362 um2 against 34,528 um2 (with taps and SRAMs). Its own checks pass (``make recovery-checks``: reset check, shift through all 17 chains, floorplan, targets with
the port skew at most 27.7 ps at SS, banned cells, outline and pins against release 1.1 and the
same check failing on a moved SRAM and a moved pin). The layout picture is
``doc/images/kvu_engine_recovery_routed.png``.

Sign-off against release 1.1
----------------------------

The recording run of release 1.2 (runs/release-1.2.rst) read setup at SS +80.1 ps (release 1.1:
+50.1 ps) and hold +3.85 ps at FF (+9.6 ps). Power on the workload run came out 95.87 mW against
95.68 mW, which misses the aim of going below release 1.1:

==========================  ===========  ===========
Power at TT, mW             release 1.1  release 1.2
==========================  ===========  ===========
total                       95.68        95.87
internal                    59.94        59.93
switching                   7.77         7.97
leakage                     2.77         2.77
of the total, clock         5.82         5.96
wire capacitance, pF        223.6        237.2
==========================  ===========  ===========

The 3,000 hold buffers that went saved almost no internal power or leakage, since a hold buffer is
small and switches only with the data it delays. The banded chains doubled the chain wire, and a
flop's scan output is its functional output, so that wire switches in functional mode as well;
switching power rose with the wire capacitance (+13.7 pF). Bands of 10 ps or a limit on the length
of a hop would trade a few hold buffers for less wire; neither was run.

.. include:: recovery_hold_tables.rst
