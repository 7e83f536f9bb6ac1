Kit update by ECO
=================

After sign-off the kit changed. The fractional-drive three-input AOI and OAI cells and every XOR2
and XNOR2 cell are banned in every threshold flavour, and the wire capacitance of M2 to M4 rises by
12% in the extraction rules and in the layer RC. The block takes the change by ECO on the frozen
database, with its outline, pins and SRAM places unchanged, so that the frozen RTL and flow scripts
still rebuild what the ECO starts from.

The changed kit
---------------

``make kit`` runs ``scripts/kit_update.py``, which reads the installed kit and writes the changed
files to ``build/kit``. The banned cells are found in the 45 Liberty files that the flow reads, by
the function of each cell and the drive in its name, so the list follows the kit and is not typed
in. A three-input cell whose inverse is (x·y)+z or (x+y)·z is an AOI or OAI cell, and a two-input
cell that computes XOR or XNOR is banned at any drive.

=================================  =====  ================================================
Kind                               Cells  Cells (each in the L, R and SL flavours)
=================================  =====  ================================================
three-input AOI, fractional drive  6      AOI21xp33, AOI21xp5
three-input OAI, fractional drive  6      OAI21xp33, OAI21xp5
XOR2                               9      XOR2xp5, XOR2x1, XOR2x2
XNOR2                              9      XNOR2xp5, XNOR2x1, XNOR2x2
=================================  =====  ================================================

The capacitance columns (coupling and fringe) of every Metal 2, 3 and 4 table of the extraction
rules are multiplied by 1.12, 1,261 values in all, and so is the ``-capacitance`` of M2, M3 and M4
in the layer RC script. Resistance and every other layer stay as installed. ``make check-kit``
compares the written files with the installed ones and fails on any other difference, and
``make check-kit-fault`` shows it rejecting five damaged copies (an M3 value at 1.2 times, an M5
capacitance, an M2 resistance, an M5 layer RC and an unknown banned cell).

The flow never used the fractional drives (its dont-use list bars ``*xp*``), so of the banned
cells only XOR2 and XNOR2 stand in the frozen database: 754 instances.

The ECO
-------

``make eco`` runs two stages on ``build/flow/final.odb``, the frozen database, with 8 threads.

``eco/edit.tcl`` times the frozen database at the new capacitance, takes out the fill, replaces
every banned instance and routes again the nets of every new, resized or moved cell. An XOR2
becomes AOI21(A, B, NOR2(A, B)) and an XNOR2 becomes OAI21(A, B, NAND2(A, B)), both cells in the
flavour of the one they replace and at x1 drive, since neither AOI21 nor OAI21 comes larger. A
banned AOI21 or OAI21 would take the integer drive of its family, but the database has none. The
banned cells join the dont-use list for every later step.

``eco/repair.tcl`` repairs setup, hold, slew and capacitance on wires extracted with the new rules,
routes and extracts again after each round, and keeps a round only if it gains. It then fills,
writes the database, DEF and netlist, and extracts once more for the reports.

Each replaced XOR2 is two stages, and x1 drive where the XOR2x2 drove long wires. The worst path
runs from the ingress port register through two replaced cells of the room count
(``u_front.u_ingress.room_tail``), where the AOI21 that replaces an XOR2x2 takes 101 ps. Setup was
repaired back to a 40 ps target.

The flow's own timing on extracted wires (``eco_*_timing.txt`` in ``build/eco/reports``), at the
new capacitance from the second row on:

=========================================  ==============  =============  ============  ===========
Step                                       Setup SS (ps)   Hold FF (ps)   Cells         Time
=========================================  ==============  =============  ============  ===========
frozen database, kit before the update     +68.5           +7.3           128,151
frozen database, new capacitance           +60.5           +7.0
754 cells replaced, 2,653 nets rerouted    +17.4           +7.0           +754          1.3 min
repair (2 rounds), fill                    +42.5           +10.9          +121 hold     2.4 min
                                                                          buffers, 23
                                                                          resized
=========================================  ==============  =============  ============  ===========

The edit's incremental global route left an overflow of 2 gcells, which its own reroute of the
nets around them cleared, and detailed routing ended with no violation after four passes. The
repair's first round resized 9 cells and swapped pins on 3 for setup, resized 23 and added 121 hold
buffers, and the second round gained 2 ps more. The router's check on the finished database lists
no marker. Both stages took 3.2 minutes with 8 threads (``make eco``, commit 4950bdd).


Sign-off
--------

``signoff/kvu_engine_eco.toml`` (name ``kvu_engine-eco``) includes the same locked limits, gives
SS, TT and FF the changed extraction rules, takes the frozen netlist as the reference of ``equiv``
and freezes ports, pins, pin order and outline against ``build/flow/final.def``. The whole run with
``--record``, in the working copy at commit 6ab9030 with ``-j 4``, took 130 minutes and ended::

    SIGNOFF PASS kvu_engine-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====  ======  =====================  =====================  ====================  ====================
Mode   Corner  Setup, frozen (ps)     Setup, ECO (ps)        Hold, frozen (ps)     Hold, ECO (ps)
=====  ======  =====================  =====================  ====================  ====================
func   SS      +84.6                  +61.0                  +27.1                 +27.2
func   TT      +217.4                 +216.3                 +16.8                 +17.1
func   FF      +283.0                 +281.6                 +8.6                  +10.6
shift  SS      +5,252.4               +5,237.6               +27.1                 +27.2
shift  TT      +5,482.5               +5,473.9               +16.8                 +17.1
shift  FF      +5,608.5               +5,602.0               +8.6                  +10.6
=====  ======  =====================  =====================  ====================  ====================

The worst setup path is now inside the block: ``u_front.u_ingress.u_port.out_data[36]`` to
``u_front.u_ingress.room_tail[41]`` (+61.0 ps), through two replaced XOR2 cells of the room count.
The port paths of ``m_axi_wready`` that limited the frozen database lie behind it. Static IR drop is
1.43% on VDD and 1.12% on VSS, power on the workload run 97.7 mW, and DRC and LVS pass as before
(DRC on 116 of 580 windows, LVS by tracing metal). The frozen check counts 1,629 cells added, 754
removed, 32 resized, 27 moved and 3,150 nets rerouted, with ports, pins, pin order and outline
unchanged. ``equiv`` proved the ECO netlist equal to the frozen one and ``rtl`` to the RTL, and the
figures went into ``runs/signoff.csv`` under ``kvu_engine-eco``. The size check counts the frozen
netlist as the synthesized one (128,151 cells against its bar of 150,000).

The views were not yet listed under ``[[rebuilt]]`` in that run. At commit d401392 they are, and
``signoff run signoff/kvu_engine_eco.toml --only rebuilt`` passed 6 of 6 items after a fresh
``make views``. The release run follows below.

Own checks, ``make eco-checks`` on the same database: the changed kit against the installed one
and its five damaged copies, no banned cell in the ECO database and 754 in the frozen one, the 21
SRAMs at their frozen places and orientations (and a moved one caught), scan shift through all 17
chains, the SLVT share, keep-out and port register skew (22.2 ps at SS against our 30), and both
equivalence jobs with the damaged copy caught. All passed.

``runs/eco_changes.rst`` lists every replaced instance with its old cell, new cells and place,
generated by ``scripts/eco_changes.py`` from the two DEFs and both sign-off reports.

Release run
-----------

``make signoff-eco SIGNOFF_ARGS=--release`` in the working copy at commit 104cc75, with ``-j 4``,
found the ECO database, its views and the changed kit up to date (nothing rebuilt), passed the ten
own checks of ``make eco-checks`` and took 155 minutes in all. It ended::

    SIGNOFF PASS kvu_engine-eco: 31 passed; not applicable: antenna, levels, faults

Lock passed (0 of 1 locked files missing or changed), ``rebuilt`` passed 6 of 6 (the committed
views equal the ones just built), and record compared 19 figures with the ``kvu_engine-eco`` rows
of ``runs/signoff.csv``, all within their 2%. Every figure equals the record run's: setup +61.0 ps
(func SS), hold +10.6 ps (FF), static IR drop 1.43% on VDD and 1.12% on VSS, 97.7 mW on the
workload run, 0 DRC violations on the 116 windows drawn, and the frozen check's 1,629 added, 754
removed, 32 resized, 27 moved and 3,150 nets rerouted with ports, pins, pin order and outline
unchanged. ``runs/release-1.0.rst`` has both release runs.
