Release 1.3 layout: spare cells
===============================

Release 1.3 lays out the compact netlist of release 1.1 again, from its placed database, with the
spare, clock-tree, route, timing ECO and finish stages of ``spares/flow`` (kvu_engine plan, section
Spare cells), and is signed off as ``kvu_engine-spares``. Synthesis, floorplan, grid, scan
insertion and placement are release 1.1's, so the outline, pins, pin order and SRAM places are
unchanged, which ``make spares-checks`` confirms against release 1.1's DEF.

===========  ===============================================  ==========  =======  =======  ==========  ========  ========
Run          Change                                           Stage       Chain    Scan     Hold        Setup SS  Hold FF
                                                                          wire mm  hops in  buffers     ps        ps
                                                                                   need
===========  ===============================================  ==========  =======  =======  ==========  ========  ========
release 1.2  bands of 5 ps, no spares                         clock tree  127.5    75       1,005       +40.5     +5.3
bands5       spares (plain flops), bands of 5 ps              clock tree  125.7    102      588         +26.6     +5.2
bands15      spares (plain flops), bands of 15 ps             clock tree  122.8    156      679         +44.5     +5.1
walk 1       spares (plain flops), first walk                 clock tree  85.4     372      907         +35.3     +1.8
build 1      walk 1, hold ECO on sign-off's parasitics        GDS         85.4     372      1,380       +67.0     +5.8
walk 2       spares (scan flops, 6 um from blockages),        clock tree  87.0     257      808         +24.7     +5.0
             second walk
build 2      walk 2, timing ECO on sign-off's parasitics      GDS         87.0     257      1,322       +50.8     +5.6
===========  ===============================================  ==========  =======  =======  ==========  ========  ========

Chain wire is the sum of the distances between consecutive flops, and hops in need are the scan
hops between leaves under the 5 ps hold margin before the clock-tree stage's hold repair. Setup and
hold are the flow's own figures, on placement estimates at the clock tree and on the flow's
extraction at GDS, both modes. Hold buffers are the cells that a hold repair added (named ``hold``
and a number). Trials ran from the stage that changed in scratch folders, from release 1.1's
placed database. Build 2 is the release 1.3 database.

Spare cells
-----------

``spares/flow/spares.tcl`` puts 206 modules of 14 cells into the placed database, 2,884 cells and
372.4 um2 (2.1% of release 1.2's standard-cell area), with every other cell locked, and marks them
fixed. Their largest legalization move was 5.1 um. Every later stage reports the same count, and the
own check on the final DEF passes::

    PASS spares: 206 modules of 14 cells as planned, fixed, inputs tied low, outputs open, every
    cell within 25.94 um (BUFx4_ASAP7_75t_R) of 99055 row points, limit 26 um

The far points lie in the channel between the staging SRAM banks, as the plan states. The check fails on a copy of the DEF with one spare removed and on one with a spare inverter's
output joined to a signal net (``make spares-check-fault``). The spare list, with each cell's
master, place and tie cell, is ``runs/spare_list.csv`` and the map
``doc/images/kvu_engine_spares_map.png`` (both by ``make spares-report`` from the final DEF).

The first spares had plain DFFHQNx1 flops, and two modules by the north mouth of the tag pair were
legalized partly into its soft blockage (design review, P3 and P9). From walk 2 on the spare flops
are SDFHx1 with every input tied low, anchors keep 6 um from every blockage, and the stage stops if
a spare overlaps one.

Sign-off's early run on the first placed spares passed ``constrained`` with the spare flops'
clocks tied low, and its ``structure``, ``equiv`` and ``rtl`` checks on build 1's routed DEF
passed with the spares in (``--only structure,equiv,rtl``). No entry was needed for them.

S1: chain order
---------------

Release 1.2's bands of 5 ps are the first attempt. Widening them to 15 ps, the second, saved only
2.9 mm: most of the chain wire lies in the 20 um columns that each band's leaves run in, not in
the number of passes over a strip, and the wider bands put 54 more hops under the margin. The
walk, the third, goes from leaf to leaf to the nearest leaf clocked no more than 5 ps later. The
first walk took the nearest leaf when none within 15 um was safe, and appended the tail leaf
wherever it was. That gave 85.4 mm but 372 hops in need, and a hop from a leaf to one 35 ps later
in the same place (design review, P1 and P2). The second walk widens the search to 30 and 60 um
before it takes the least late leaf within 15 um, and walks to the three leaves nearest the mean
last. It keeps 87.0 mm against release 1.2's 127.5 mm (release 1.1: 65.9 mm), with 257 hops in
need and 808 hold buffers at the clock-tree stage.

S2: hold and setup on sign-off's parasitics
-------------------------------------------

The route stage writes the routed DEF, and ``make spares`` runs sign-off's parasitics group on it
(``signoff run signoff/kvu_engine_spares.toml --only parasitics -D layout=.../route.def``, about 14
minutes, most of it timing that is not read). ``spares/flow/hold_eco.tcl`` reads that SPEF into the
routed database for all four scenes, since sign-off extracts every corner with the same rules and
the three files are equal (the stage checks it). On release 1.2's final database, sign-off's SPEF
read that way gave hold at FF +3.8 ps, against sign-off's +3.85 ps, where the flow's own extraction
gave +5.3 ps.

In build 2, sign-off's parasitics read setup at SS +41.5 ps and hold at FF -0.0 ps before the ECO::

    func_ss   setup WNS     41.5 TNS        0.0   hold WNS     16.3 TNS        0.0
    func_ff   setup WNS    275.4 TNS        0.0   hold WNS     -0.0 TNS       -0.0

The late path is the retry queue's row search (``u_lookup.u_retry.released_row[0]`` to
``next_row[0]``), whose launch leaf is clocked 36 ps after its capture leaf in this tree. The
ECO first repairs setup to 50 ps on those parasitics, which took three threshold swaps (61.2 ps),
then hold to 6 ps, 1 ps past the 5 ps margin: 65 endpoints, 72 buffers, 153 nets routed again,
and no router violation. Build 1 needed 85 buffers for 90 endpoints.

Sign-off before the recording run
---------------------------------

Sign-off's ``power`` and ``slack`` groups ran on build 2 after its hold ECO and before the setup
repair was added to the ECO (``signoff run signoff/kvu_engine_spares.toml --only power,slack``, 32
minutes). Every item passed, with setup at SS +51.7 ps, hold +6.1 ps at FF (both modes) and
95.98 mW on the workload run. Sign-off's own timing read setup at SS 10 ps higher than the flow's
session that reads sign-off's file for all four scenes (+41.5 ps), while the two agreed on hold. So
the setup repair of the ECO was not needed by sign-off's figure. It stays, since it costs three
threshold swaps and the flow's view is the lower one.

Power
-----

Power on the workload run did not fall. By group of instances (``python3 scripts/power_groups.py
LABEL=FOLDER ...`` on each sign-off run's ``power/instances.tsv``; the 21 SRAMs' stated 25.2 mW
come on top of every column):

============================  ===========  ===========  ===========
Group, mW                     release 1.1  release 1.2  build 2
============================  ===========  ===========  ===========
clock leaf buffers            4.453        4.580        4.743
clock trunk buffers           0.905        0.914        0.881
clock gates                   0.121        0.121        0.103
SRAM clock buffers            0.287        0.287        0.262
port clock buffers            0.056        0.056        0.144
flops                         12.409       12.424       12.410
hold buffers                  0.032        0.006        0.007
spares                        0.000        0.000        0.000
SRAMs (instances)             48.321       48.315       48.320
other logic                   3.897        3.965        3.913
total of the instances        70.480       70.667       70.783
of it, switching              7.770        7.968        8.010
============================  ===========  ===========  ===========

The flops' own power, which carries the chain wire that each flop's output drives, moved by 0.015
mW at most between the three, so the chain wire was not what raised release 1.2's power, as its
record had supposed. The rise is in the clock. The leaf buffers of release 1.2 drive the same
3,282 leaf nets as release 1.1's, and switch 0.13 mW more, so their routed wire grew. In build 2
the tree is a new one, built around the spares, with 3,245 leaves that switch 0.29 mW more than
release 1.1's, and 45 port clock buffers instead of 22 (485 early port registers on 49 leaves).
The spares draw under a microwatt in all, since their inputs are tied and they never switch.
Three chain orders were tried and two of them were signed off for power (release 1.2's bands and
the walk). Neither went below release 1.1's 95.68 mW, so the target stays missed, and the next
attempts belong to the clock tree, not to the chains.

What holds the clock leaf wire
------------------------------

The leaf nets were measured on each database by ``scripts/clock_leaf_wire.tcl``, run through the
project's ``PNR_RUN`` with ``CLOCK_DB`` set: the half-perimeter of each leaf net's pins at the
clock-tree stage and its routed length at GDS.

=====================================================  ===========  ==============  ==========
Database                                               Leaf nets    Half-perimeter  Routed
                                                                    mm              mm
=====================================================  ===========  ==============  ==========
release 1.1                                            3,282        30.7            36.1
release 1.2                                            3,282        45.5            55.5
bands5 trial (clock tree)                              3,304        31.2            n/a
build 2, release 1.3                                   3,245        47.5            58.8
build 2's clock tree with the placement improved       3,245        43.7            n/a
as above, with power-aware placement                   3,245        38.6            n/a
=====================================================  ===========  ==============  ==========

The setup repair after the tree places the die again from where its cells stand, which draws each
flop toward its leaf buffer, and keeps the new placement only where setup does not suffer. In
release 1.1 and in the bands5 trial it kept it (wire -3.1% and -2.8%), and the leaf nets spanned
about 31 mm. In release 1.2, in the walks and in build 2 it put the placement back for setup, and
the flops stayed where the placement before the tree had put them, 45 to 48 mm of leaf span. That,
not the chain wire, is the 0.13 to 0.29 mW of leaf-buffer power above. Two trials of build 2's
clock-tree stage with a placement improvement after the repairs (the second also with the place
and route program's power-aware placement setting, ``tools/README.rst``) brought the span to 43.7
and 38.6 mm, and the program put its own re-placement back in both. Neither was routed or signed
off, and neither is built into the flow. A tree stage whose re-placement holds, or a placement of
the flops toward their leaves before the setup repair, is the next attempt at power.

Release 1.3 database
--------------------

The recording run of release 1.3 (runs/release-1.3.rst) rebuilt build 2 from a clean checkout with
the same DEF checksum (087a3972f8b3f31d602779cceb625b9c) and signed it off. Against release 1.2:

==========================================  =====================  =====================
Figure (sign-off, unless named)             release 1.2            release 1.3
==========================================  =====================  =====================
spare modules / cells / area                none                   206 / 2,884 / 372.4 um2
hold buffers (scan hops / functional)       1,296 (314 / 982)      1,322 (701 / 621)
scan chain wire, flop to flop (flow)        127.5 mm               87.0 mm
setup at SS                                 +80.1 ps               +65.9 ps
hold (FF, both modes)                       +3.85 ps               +6.08 ps
power on the workload run (TT)              95.87 mW               95.98 mW
switching / clock power                     7.97 / 5.96 mW         8.01 / 6.13 mW
static IR drop, VDD                         1.13%                  1.18%
placed instances / cell area                107,856 / 17,494 um2   110,448 / 17,810 um2
wire length / wire capacitance              1.230 m / 237.2 pF     1.201 m / 228.1 pF
port skew (sign-off; own check at SS)       26.0 ps; 27.7 ps       23.2 ps; 25.3 ps
router violations, global-route overflow    0, 0                   0, 0
==========================================  =====================  =====================

Hold buffers are counted by ``make hold-spares`` (``runs/spares_hold_tables.rst``). The walk needs
more hold buffers on scan hops than the bands, and the port clock buffers of build 2's tree (45,
for 485 early port registers) leave fewer on the input-port paths (520 against 914). The first
global route of build 2 left one gcell edge a track over, east of the south mouth of the tag pair
(146.5, 69.0 um); the repair's incremental route ended without overflow. Setup at SS lost 14 ps on
release 1.2, all on the retry queue's row search (``runs/spares_paths.txt``), whose launch leaf is
clocked 36 ps after its capture leaf in the new tree; it stays 21 ps above the 45 ps target. The
worst paths per mode and corner, the port groups and the IR drop of this run are in
``runs/spares_paths.txt`` and ``runs/spares_ir.txt`` (``make excerpts-spares``), and the layout
picture is ``doc/images/kvu_engine_spares_routed.png``.

Not checked: the spares were not used in a trial fix, so the reach of a real fix's nets to them
and the timing of a spare flop on a leaf rest on the plan's figures. The bands15 trial and the two
tree trials were judged at the clock-tree stage only.

The bands5 trial, whose setup repair had kept its re-placement, was taken on to routing as a
check of that lead. Its route stage stopped on overflow: the repaired netlist's global route left
3 gcells a track over after the whole route was run again (one at 253.7, 53.6 um, east of the
staging SRAM banks), so it was neither routed nor signed off.
