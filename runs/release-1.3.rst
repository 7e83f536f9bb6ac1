Release 1.3 runs
================

Recording run
-------------

A clean clone of commit 26224e7, with an empty build folder and the lock beside it, ran ``make
signoff SIGNOFF_ARGS=--record`` (4 and 8 threads for the layout stages, as the make files pin them,
4 jobs for sign-off) in 109 minutes. It rebuilt release 1.1's compact database with its checksum
(final.def c0f03117fbd11e31e66e7f05b1c32913) and release 1.3's database with the checksum of the
working build in runs/spares.rst (087a3972f8b3f31d602779cceb625b9c). The hold ECO's extraction by
sign-off ran inside the layout build. The views were equal to the committed ones (9 of 9), the
hand-off SDCs were within 5 ps of the project's at every port, the feed points equalled the grid's,
and the own checks passed (9 of 9, the spare check and its two faults among them). The sign-off
run of ``kvu_engine-spares`` ended::

    SIGNOFF PASS kvu_engine-spares: 30 passed; not applicable: antenna, levels, faults, record

and wrote the configuration's 19 figures to runs/signoff.csv, committed in 76f68f8. Among its
figures: setup at SS +65.9 ps, hold +6.08 ps (FF, both modes), 95.98 mW on the workload run, cell
area 17,810 um2, wire 1.201 m, static IR drop 1.18% (VDD), port skew 23.2 ps, die 48,212 um2.
Before it, a first start of the same run was stopped in its first minute and begun again, because it
had been started without the machine's kit and flow variables.

Release run
-----------

A clean clone of commit 76f68f8 (which holds the recorded rows), with an empty build folder and
the lock beside it, ran ``make signoff SIGNOFF_ARGS=--release`` in 105 minutes. The views, feed
points and own checks passed as in the recording run (spare checks among the 9), and the sign-off
run ended::

    SIGNOFF PASS kvu_engine-spares: 31 passed; not applicable: antenna, levels, faults

with ``record`` passing 21 of 21 items and the die goal met (48,212 um2 against 49,000). Its
figures equal the recording run's: setup at SS +65.9 ps, hold +6.08 ps, 95.98 mW. In the same clone
``make recovery`` (10 minutes), ``make frozen`` (7 minutes) and ``make eco`` (2 minutes) followed.
The five DEF checksums:

==================================  ================================
Database                            final.def MD5
==================================  ================================
release 1.3, spares                 087a3972f8b3f31d602779cceb625b9c
release 1.2, recovery              2d7007a1719bc68baf67d8aabceab60e
release 1.1 (compact)               c0f03117fbd11e31e66e7f05b1c32913
release 1.0, frozen                 4f354ca430a2c7dbdc7e93c7165d0112
release 1.0, kit-update ECO         a444af39e9038a4685f8da316e4d9174
==================================  ================================

Release 1.3 is commit 76f68f8. Power on the workload run misses its target of below 95.68 mW
(runs/spares.rst, Power).
