Release 1.1 runs
================

First release run (failed on record)
------------------------------------

A clean clone of commit f4532c0, with an empty build folder and the lock beside it, ran
``make signoff SIGNOFF_ARGS=--release`` in 98 minutes. It rebuilt release 1.0's frozen database
with its checksum (final.def 4f354ca430a2c7dbdc7e93c7165d0112) and the compact database with the
checksum of the database described in runs/compact.rst (c0f03117fbd11e31e66e7f05b1c32913). The
own checks passed (xcheck, scan shift through all 17 chains, floorplan and scan targets, SLVT and
port skew, banned cells on the floorplanned, placed and final netlists).

The sign-off run of ``kvu_engine-compact`` passed 30 checks, among them slack (36 items), clocks,
electrical, ir, power, drc, lvs, equiv, rtl, gatesim, coverage, mutants, frozen (ports and pin
order of release 1.0), rebuilt (9 of 9 views) and goals (die area 48,212 um2 against 49,000). It
ended ``SIGNOFF FAIL`` on one check::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kvu_engine-compact: run once with --record, and commit it

The record row of the compact configuration was never written, since ``--record`` and
``--release`` cannot be combined and no recording run was made before this one. Release 1.1 is
therefore not signed off. The next step is one run with ``--record``, its row committed, and the
release run repeated. ``make eco`` was not run in this clone.

Figures of the same database from the whole run in the working tree (commit 3cb1255, the same
DEF): setup slack +50.1 ps, hold slack +9.6 ps, 89,358 synthesized cells, cell area 17,661 um2
(sign-off's figure), 95.7 mW, die 48,212 um2.

Recording run
-------------

A clean clone of commit 668b876, with an empty build folder and the lock beside it, ran
``make signoff SIGNOFF_ARGS=--record`` at 8 threads for the layout and 4 jobs for sign-off, in 88
minutes. It rebuilt release 1.0's frozen database (final.def 4f354ca430a2c7dbdc7e93c7165d0112) and
the compact database (final.def c0f03117fbd11e31e66e7f05b1c32913, the checksum of
runs/compact.rst), the views (9 of 9 equal to the committed ones), and the own checks passed. The
sign-off run of ``kvu_engine-compact`` passed 30 checks and wrote the configuration's 19 figures to
runs/signoff.csv. Its ``record`` check failed only on the pending row of the record, under which
nothing failed any more, as sign-off asks such a row to be removed::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row kvu_engine-compact:record: remove the row
            note: 19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kvu_engine-compact (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The figures are those of the earlier whole run: setup +50.1 ps, hold +9.6 ps, 89,358 synthesized
cells, cell area 17,661 um2, 95.68 mW, die 48,212 um2, 1,000 lookups and 134.7 updates per
kcycle. The rows and the removal of the pending row are committed together.

Release run
-----------

A clean clone of commit 0170965, which holds the recorded rows, with an empty build folder and the
lock beside it, ran ``make signoff SIGNOFF_ARGS=--release`` in 99 minutes, and then ``make frozen``
and ``make eco`` in the same clone:

==================================  ==================================  ==========================
Database                            final.def checksum                  As recorded
==================================  ==================================  ==========================
release 1.0, frozen                 4f354ca430a2c7dbdc7e93c7165d0112    release 1.0 record, equal
release 1.0, kit-update ECO         a444af39e9038a4685f8da316e4d9174    release 1.0 record, equal
compact                             c0f03117fbd11e31e66e7f05b1c32913    runs/compact.rst, equal
==================================  ==================================  ==========================

The own checks passed (views: LEF, port slacks of the hand-off SDC; the grid's feed points;
xcheck, scan shift through all 17 chains, floorplan and scan targets, SLVT and port skew, banned
cells). The sign-off run ended::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kvu_engine-compact: 31 passed; not applicable: antenna, levels, faults

with the die goal met (48,212 um2, at most 49,000) and every recorded figure within 2% of its row:
setup +50.1 ps and hold +9.6 ps (FF), 89,358 synthesized cells and 26,313 registers, cell area
17,661 um2, 95.68 mW, static IR drop 1.14% (VDD), 0 DRC violations on the sampled windows, lines
99.8% and branches 99.7% covered, mutants 29 of 30 and 17 of 20 (control). The run shared the
machine for 12 minutes with a CI check of commit 76ecf6b, which passed 5 of 5. Release 1.1 is
this commit, 0170965; the later commits add records and notes only.

