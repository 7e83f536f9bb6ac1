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

===================  ======================================================  ==================  ==================
Run                  Mend                                                    Before              After
===================  ======================================================  ==================  ==================
``load_edge``        the lookup's idle flag also counts a request that the   first GET reads B's  15 of 15 requests
                     hash hands over, so the core does not apply a load      table               in A's table
                     with it in stage 3
``delete_stream``    commit picks finished entries round-robin               4,272 cycles        767 cycles
``set_fill``         a freshly filled line is held for its entry until a     15 of 24 GETs open  rounds end in 238
                     lookup that is not stale; other fills take the other                        to 341 cycles
                     way or refill
``ring_error``       the error flag's synchronizer takes no ring reset       bit 222 reads 0      reads 1 at edges
                                                                                                 4 to 9
``write_stall``      the log writer's descriptor queue holds 32, one per     10 PUTs             33 PUTs (awready
                     staging slot                                                                and wready low)
===================  ======================================================  ==================  ==================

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

The first build with the mended netlist kept the compact flow's derivation of the outline from
the cell area, which grew the die to 278.640 x 185.760 um (51,760 um2, over the goal of 49,000)
and moved every pin. Its sign-off timing (``--only parasitics,timing``) read setup at SS +82.3 ps
and hold at FF +6.1 ps, but it was not kept. The compact flow now sizes the outline from the 14,020
um2 of the netlist frozen for release 1.1 (``outline_cell_area``), so the die stays 268.920 x
179.280 um, and the cells fill 76.0% of the core with the SRAMs (release 1.3: about 70%). The new
placement keeps release 1.1's die, 1,138 pins and 21 SRAM places exactly: ``scripts/check_outline.py``
passed against release 1.1's DEF rebuilt from commit 4bef987 in a clone of its own, with its
checksum c0f03117fbd11e31e66e7f05b1c32913.

At the route stage the global route of the repaired netlist left one gcell one track over, first
on M5 at the mouth of the 5 um gap between the staging SRAMs at their pin face, where the log
writer's larger queue now sits. A lower hold-back there by region made it worse (nine gcells,
since the region's capacity fell), so it was taken out. With M5 holding back 15% instead of 20%
the gap cleared, and one M2 gcell east of the tag pair stood at its capacity instead. Run on as a
diagnostic, detailed routing ended with no violation. The route stage now lets at most two gcells,
each one track over, go on to detailed routing, and stops if detailed routing leaves any violation.

Earlier releases at commit 4bef987
----------------------------------

The mends change files that release 1.0's RTL shares with the compact RTL, so later commits no
longer rebuild release 1.0's databases. A clone of commit 4bef987 with an empty build folder
rebuilt them with the recorded checksums of ``final.def``:

==========================  ================================  ====================================
Database                    Target                            Checksum (as recorded)
==========================  ================================  ====================================
release 1.0, frozen         ``make frozen``                   4f354ca430a2c7dbdc7e93c7165d0112
release 1.0, kit-update ECO ``make eco``                      a444af39e9038a4685f8da316e4d9174
release 1.1, compact        ``make compact``                  c0f03117fbd11e31e66e7f05b1c32913
==========================  ================================  ====================================

At later commits ``make compact`` lays out the mended compact netlist on release 1.1's outline
(``final.def`` 0957e44c85aaa830e4493f910adf6949, built twice with that checksum).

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

The clock stage of the release gives 372 late port registers on 62 leaves buffers of their own,
re-hangs 49, 31 and 9 buffers in its three passes, and its hold repair adds 1,109 buffers; the
hold ECO adds or resizes 212 cells more (``build/spares/flow/reports/cts_summary.txt``,
``eco.log``).

Sign-off
--------

The layout of this flow (``final.def`` 9c8f9d92906d3bd936a4062c742c0450, built twice with that
checksum, once in a clone with an empty build folder) was recorded with ``signoff run
signoff/kvu_engine_spares.toml --record --only
size,placement,routing,parasitics,slack,corners,clocks,constrained,exceptions,power,bench,rebuilt``
(43 minutes, 4 jobs), the checks that give the main figures of ``runs/signoff.csv``. Every one of
them passed: setup at SS +73.96 ps, hold +5.83 ps (FF, both modes), power 96.84 mW on the workload
run, port skew 29.9 ps (limit 62.5), 119,095 placed instances, 20,089 um2 of cells, 1.212 m of
wire, 96,764 synthesized cells. The other checks ran in the release run below, whose figures
equal these.

A clone of commit 8ee569c with an empty build folder built the compact database (``final.def``
0957e44c85aaa830e4493f910adf6949), the layout with spare cells (9c8f9d92906d3bd936a4062c742c0450)
and its views, byte for byte the committed ones. It was then brought forward to commit bdfc67d,
which adds the recorded figures, this record, the README and the views and pictures of that same
layout, and changes no input of the build. There ``make signoff SIGNOFF_ARGS=--release`` ran in
69 minutes on that build: the feed-point check and all nine own checks passed (port registers at
most 28.0 ps at SS and 21.9 ps at FF from the mean), and sign-off ended::

    SIGNOFF PASS kvu_engine-spares: 31 passed; not applicable: antenna, levels, faults

The run therefore did not begin with an empty build folder; its layout was built from committed
files in the same clone. Its figures: setup at SS +73.96 ps, hold +5.83 ps, power 96.84 mW, port
skew 29.9 ps, static IR drop 1.20% of VDD, mutants caught 96.7% overall and 85.0% in control
logic (survivors 1, 91, 105 and 108), and the record check held every main figure to the recorded
rows. ``make excerpts-spares`` cut ``runs/spares_paths.txt`` and ``runs/spares_ir.txt`` from it.
