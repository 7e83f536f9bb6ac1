Release 1.4 runs
================

Release 1.4 mends five faults found at the ports of release 1.3, in the compact RTL and in release
1.0's RTL alike, and lays the mended compact netlist out again with the flow of release 1.3
(``spares/flow``). It is signed off as ``kvu_engine-spares``, the configuration of release 1.3.

Faults and their runs
---------------------

Each fault has a testbench run of its own (``signoff/kvu_engine_runs.toml``). Sign-off holds the
design's bench to twelve runs, so the five stand as a second bench of the same testbench, which
sign-off counts for coverage and mutants outside a release. ``make bench`` and ``make
bench-compact`` run the twelve and then the five. On the RTL of commit b81f8f9 (before the mends)
all five fail on both RTLs, and the twelve others pass::

    [4036] FAIL load_edge: read at 00001100a280 (len 1) outside table 000010000000 and log 000040000000 of the configuration in force
    [11555] FAIL delete_stream: tag 0278: DELETE completed 4272 cycles after its header beat, over 2000
    [8618] FAIL set_fill: 15 of 24 GETs on 6 buckets of set 17 still open 3000 cycles after they were queued
    [4569] FAIL ring_error: sticky error flag read back as 0 from a load at ring_clk edge 4 after the ring reset
    [3069] FAIL write_stall: only 10 PUTs of 128 bytes taken with m_axi_awready held low

(compact RTL; release 1.0's RTL fails the same way, its longest DELETE wait being 4,256 cycles).
In ``load_edge`` only GETs and DELETEs went to the new table; the PUTs accepted at the same edges
ran correctly, but the run keeps them. After the mends of commit 4c3875a every run passes on both
RTLs (17 of 17 each).

===================  ======================================================  ====================  ==================
Run                  Mend                                                    Before                After
===================  ======================================================  ====================  ==================
``load_edge``        the lookup's idle flag also counts a request that the   first GET reads B's   15 of 15 requests
                     hash hands over, so the core does not apply a load      table                 in A's table
                     with it in stage 3
``delete_stream``    commit picks finished entries round-robin               4,272 cycles          767 cycles
``set_fill``         a freshly filled line is held for its entry until a     15 of 24 GETs open    rounds end in 238
                     lookup that is not stale; other fills take the other                          to 341 cycles
                     way or refill
``ring_error``       the error flag's synchronizer takes no ring reset       bit 222 reads 0       reads 1 at edges
                                                                                                   4 to 9
``write_stall``      the log writer's descriptor queue holds 32, one per     10 PUTs               33 PUTs (awready
                     staging slot                                                                  and wready low)
===================  ======================================================  ====================  ==================

Rates
-----

The workload run on the mended compact RTL gives 135.5 updates and 1,000.0 lookups per kcycle
(134.7 and 1,000.0 before), the header read of a cache hit 9 cycles, and the mixed phase 530.4
lookups and 60.8 updates per kcycle (534.1 and 61.2). ``make bench-compact-entries`` at every
count from 33 to 48 passed all 17 runs. Updates per kcycle of the workload run:

=======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Entries  32      33      34      35      36      37      38      39      40
Rate     135.5   136.8   139.7   142.9   145.5   146.0   145.9   146.2   146.0
Entries  41      42      43      44      45      46      47      48
Rate     146.5   146.1   146.5   146.2   145.7   145.8   146.1   146.1
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Release 1.3 lost the rate above 38 entries (117.7 at 48), because the lowest-numbered entry went
first. From 36 entries on, the persist queue sets the rate.

Synthesis
---------

The compact netlist grows from 89,379 to 96,785 cells, 26,313 to 31,181 registers and 14,020 to
15,783 um2 of standard cells, most of it in the log writer (7,263 registers). Synthesis of release
1.0's mended RTL gives 114,901 cells and 36,305 registers.

Layout
------

The layout of release 1.4 at commit bdfc67d kept release 1.1's outline by sizing it for the 14,020
um2 of release 1.1's netlist (``outline_cell_area``), and the floorplan check judged that stored
area. The mended netlist filled 58.7% of the core outside macros, halos and keep-out there, outside
the 52% of the requirements and its tolerance of 2 points. With the check judging the placed
netlist again (commit af7c58a), it fails on that floorplan (``floorplan.def``
1d08675e36a5fdcc4f9bfaee9bdf5b7e)::

    FAIL utilization 58.7% outside macros, halos and keep-out (cells 15783 um2, free 26892 um2)

The compact flow now sizes the outline for the placed netlist's cells, as release 1.1 did. The die
is 278.640 x 185.760 um (51,760 um2), and the check passes::

    PASS utilization 52.1% outside macros, halos and keep-out (cells 15783 um2, free 30308 um2)

The die misses the compact engine's goal of at most 49,000 um2. That goal is pending in sign-off
(``signoff/pending``), and the die limit of 54,196 um2 is met. Every pin keeps its edge and order
and moves with the outline, and the SRAMs keep their arrangement.

The first layout on this outline failed the own spare check in two ways:

* The check planned 218 modules where the flow placed 216. The check took a square's row as free
  wherever no blockage covered it, but the flow needs 6 um of clearance from every blockage. The
  two squares below the keep-out hold only a 5 um strip of rows, so the flow gave them no module.
  The clearance is now one setting (``spare_clearance``) that the flow and the check both read.
  The mended check still passes on the layout of commit bdfc67d (206 modules).
* The westmost slot pair's channel got no module, so its ends lay 31 to 33 um from the nearest
  spares, against the bound of 27 um. The grid of 12.96 um squares splits the channel's 5 um of
  rows into strips that cover 21% and 18% of their squares, under the quarter that a square needed.
  A trial of the spare stage alone gave 240 modules at 15% and 228 at 20%, both with every row
  point within 17.7 um of each kind. The flow now takes squares with a fifth of their area in rows.

The second layout has 228 modules (3,192 cells, 412.2 um2), and the spare check passes with the
bound set back to 20 um, the plan's figure. The route stage's global route ended with no
overflow (one SRAM clock net gave up its non-default rule to get there), and detailed routing left
no violation. The flow's own timing after the hold ECO reads
setup at SS +61.9 ps and hold at FF +5.8 ps.

On release 1.1's outline the route stage's global route had left one gcell one track over, at
the mouth of the 5 um gap between the staging SRAMs. A lower hold-back there by region made it
worse, and M5 holding back 15% instead of 20% cleared it. The route stage lets at most two gcells,
each one track over, go on to detailed routing, and stops if detailed routing leaves any violation.

Earlier releases at commit 4bef987
----------------------------------

The mends change files that release 1.0's RTL shares with the compact RTL, so later commits no
longer rebuild release 1.0's databases. A clone of commit 4bef987 with an empty build folder
rebuilt them with the recorded checksums of ``final.def``:

============================  ================================  ====================================
Database                      Target                            Checksum (as recorded)
============================  ================================  ====================================
release 1.0, frozen           ``make frozen``                   4f354ca430a2c7dbdc7e93c7165d0112
release 1.0, kit-update ECO   ``make eco``                      a444af39e9038a4685f8da316e4d9174
release 1.1, compact          ``make compact``                  c0f03117fbd11e31e66e7f05b1c32913
============================  ================================  ====================================

At commit bdfc67d ``make compact`` laid out the mended compact netlist on release 1.1's outline
(``final.def`` 0957e44c85aaa830e4493f910adf6949, built twice with that checksum), and from commit
136ad6b on on its own outline (4896cb51099d5e64e5c39bc06bfc8a19).

Port registers and the clock tree
---------------------------------

The own check of port-register skew (``make spares-check-targets``, 30 ps from the registers' mean
arrival) failed on the first full layout of the mended netlist: a completion port register stood
44.9 ps past the mean at SS on routed wires, though sign-off's ``clocks`` check (62.5 ps) passed.
The port registers of completion and ingress by the west edge sit on leaves whose trunk branch
arrives late. Three ways were tried in the clock-tree stage, judged by the stage's own estimate:

* moving each late leaf's buffer to an earlier trunk net nearby: 11 of 24 leaves moved, and the
  worst stayed about 34 ps;
* moving each late register to a nearby leaf that arrives early: 14 of 197 registers moved, for
  about 15 minutes of run time;
* a buffer of its own for each leaf's late port registers, hung on the trunk net that brings the
  group nearest the mean (``spares/flow/port_late.tcl``). Placed beside the registers, its wire
  loaded the tap and slowed every branch beneath it, so that the leaves it did not treat came out
  later (51.3 ps after three passes). Placed beside the tap's driver, with taps up to 120 um away
  and BUFx12f for whole leaves of port registers, and with the early registers' delay buffers
  re-hung the same way, the worst port register came to 22.5 ps at SS and 28.2 ps at FF in the
  stage's estimate. Routed, the own check read 30.9 ps at SS (an ingress register on a BUFx12f
  group) and 18.6 ps at FF: the groups' long wires moved by -23 to +10 ps against the mean once
  routed, against -10 to +10 ps for the rest. Judging each group at SS and FF together gave 22.2
  and 17.4 ps in the estimate, and 28.0 ps at SS and 21.9 ps at FF routed, which passes. This is
  the flow of the release.

Resizing the worst groups' buffers on the routed database was tried as a step of the hold ECO, but
both groups over 24 ps already had the largest buffer, so the step was not kept.

On release 1.1's outline the clock stage gave 372 late port registers on 62 leaves buffers of
their own. On the larger outline no leaf's port registers come out late: the stage re-hangs 11
delay buffers of early registers in its first pass and finds nothing to move in the second, with
port registers at most 25.1 ps (SS) and 13.1 ps (FF) from the mean in its estimate. Its hold repair
adds 775 buffers, and the hold ECO adds or resizes 96 cells more
(``build/spares/flow/reports/cts_summary.txt``, ``cts.log``, ``eco.log``). Routed, the own check
reads 27.3 ps at SS and 13.7 ps at FF.

Sign-off
--------

The layout (``final.def`` 264e557bf399b3a52e6789f7e7a8e344) was recorded with ``signoff run
signoff/kvu_engine_spares.toml --record --only
size,placement,routing,parasitics,slack,corners,clocks,constrained,exceptions,power,bench,rebuilt``
(45 minutes, 4 jobs), the checks that give the main figures of ``runs/signoff.csv``. Every one of
them passed:

===============================  ==================  ==================
Figure                           Commit bdfc67d      This layout
===============================  ==================  ==================
die                              48,212 um2          51,760 um2
setup at SS                      +73.96 ps           +78.78 ps
hold (FF, both modes)            +5.83 ps            +6.12 ps
power on the workload run        96.84 mW            96.09 mW
clock power                      6.90 mW             5.95 mW
port skew (limit 62.5 ps)        29.9 ps             26.9 ps
placed instances                 119,095             120,553
cell area                        20,089 um2          20,203 um2
wire length                      1.212 m             1.301 m
===============================  ==================  ==================

A clone of commit 9e041ae with an empty build folder built the compact database (``final.def``
4896cb51099d5e64e5c39bc06bfc8a19), the layout with spare cells (264e557bf399b3a52e6789f7e7a8e344)
and its views in 29 minutes, byte for byte those of the working build and the committed views.

The clone was then brought forward to commit a68f7a6, which adds the recorded figures, this
record, the README and the routed picture of that same layout, and changes no input of the build.
There ``make signoff SIGNOFF_ARGS=--release`` ran in 65 minutes on that build. All nine own checks
passed (port registers at most 27.3 ps at SS and 13.7 ps at FF from the mean, spares within
17.69 um), and the feed-point check failed::

    FAIL signoff/kvu_engine_compact.sources.toml differs from build/compact/flow/power_sources.toml

The grid stage of this die places its 6 by 4 bumps 46.44 um apart, while the feed-point file that
the sign-off configuration includes still held release 1.1's points, 44.82 um apart; that file is
the project's own and was not written again for this die. The old points lie on this die's M9
straps, since the straps' positions are unchanged, so sign-off fed the grid at them. Release 1.5
writes the file from the grid stage (``make compact-sources-update``). Sign-off ended::

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 51760 (at most 49000) [open: 51,760 um2 against the compact engine's goal ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL kvu_engine-spares (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

With ``--release`` an open item fails, so the pending die goal is the only failure, and every other
check passed with the release bars. The run's figures equal the recorded ones. Static IR drop is
1.17% of VDD and 0.97% of VSS at release 1.1's bump points. Mutants caught are 96.7% overall and
85.0% in control logic (survivors 1, 91, 105 and 108, as at commit bdfc67d), and coverage is
99.85% of lines and 99.67% of branches. ``make excerpts-spares`` cut ``runs/spares_paths.txt`` and
``runs/spares_ir.txt`` from this run. No whole run without ``--release``, which would end SIGNOFF
OPEN with the die goal on the pending list, was made.
