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
