Release 1.2 runs
================

Recording run
-------------

A clean clone of commit 147c891, with an empty build folder and the lock beside it, ran
``make signoff SIGNOFF_ARGS=--record`` (8 threads for the layout, 4 jobs for sign-off) in 94
minutes. It rebuilt release 1.1's compact database with its checksum (final.def
c0f03117fbd11e31e66e7f05b1c32913) and release 1.2's database with the checksum of the working
build in runs/recovery.rst (2d7007a1719bc68baf67d8aabceab60e). The views were equal to the
committed ones (9 of 9), the hand-off SDCs were within 5 ps of the project's at every port, the
feed points equalled the grid's, and the own checks passed (7 of 7). The sign-off run of
``kvu_engine-recovery`` ended::

    SIGNOFF PASS kvu_engine-recovery: 30 passed; not applicable: antenna, levels, faults, record

and wrote the configuration's 19 figures to runs/signoff.csv, committed with this record. Among its
figures: setup at SS +80.1 ps, hold +3.85 ps (FF, both modes), 95.87 mW on the workload run, cell
area 17,494 um2, wire 1.230 m, static IR drop 1.13% (VDD), port skew 26.0 ps, die 48,212 um2.

Release run
-----------

A clean clone of commit c8e00ac (which holds the recorded rows), with an empty build folder and
the lock beside it, ran ``make signoff SIGNOFF_ARGS=--release`` in 105 minutes. The views, feed
points and own checks passed as in the recording run, and the sign-off run ended::

    SIGNOFF PASS kvu_engine-recovery: 31 passed; not applicable: antenna, levels, faults

with ``record`` passing 21 of 21 items and the die goal met (48,212 um2 against 49,000). In the
same clone ``make frozen`` (7 minutes) and ``make eco`` (2 minutes) followed. The four DEF
checksums:

==================================  ================================
Database                            final.def MD5
==================================  ================================
release 1.2, recovery              2d7007a1719bc68baf67d8aabceab60e
release 1.1 (compact)               c0f03117fbd11e31e66e7f05b1c32913
release 1.0, frozen                 4f354ca430a2c7dbdc7e93c7165d0112
release 1.0, kit-update ECO         a444af39e9038a4685f8da316e4d9174
==================================  ================================

Release 1.2 is commit c8e00ac.
