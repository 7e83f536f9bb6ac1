# Greengage-KVU engine (`kvu_engine`)

`kvu_engine` is the failure-atomic key-value update engine of one port of the Greengage-KVU
storage NIC. Requests arrive on a 256-bit AXI4-Stream, are hashed and looked up in a two-way bucket
cache of 16 slot SRAMs and 2 tag SRAMs, and every update writes its value out of place to a log
over a 256-bit AXI4 master before one 8-byte slot write-through swaps it in. An in-flight table of
32 bucket locks, a retry queue and a persist queue keep each bucket's requests and completions in
arrival order. It is one flat block on ASAP7 at 800 MHz with 21 SRAM macros.

<img src="doc/images/kvu_engine_compact_placed.png" alt="Placement of the compact database, cells coloured by unit" width="560">

The picture is the placement of the compact database of release 1.1, 268.920 x 179.280 um, made
by `make compact-pictures`; its routed layout is `doc/images/kvu_engine_compact_routed.png`.
Release 1.0's placement is `doc/images/kvu_engine_placed.png`, and release 1.2's routed layout, on the same
placement, `doc/images/kvu_engine_recovery_routed.png` (`make recovery-pictures`).

**Release 1.5** (`runs/release-1.5.rst`) mends a livelock of fills to one cache set that release
1.4 left open. A line filled for an entry now stays held through the entry's own second fill beat,
and entries waiting to reissue are picked with the holders of a fresh line first and round-robin
within each group. Two new testbench runs (`set_stale`, `set_batches`) fail on release 1.4's RTL
and pass after the mend, on the compact RTL and release 1.0's alike. The sign-off feed points are
now written from the grid stage of the die (`make compact-sources-update`), and the feed-point
check passes. The mended netlist is laid out on release 1.4's outline, 278.640 x 185.760 um
(51,760 um2), whose pins are unchanged. **Release 1.5 is not signed off**, because the die misses
the compact engine's goal of at most 49,000 um2, which stays pending in sign-off
(`signoff/pending`); the limit of 54,196 um2 is met. A clone of commit 32e2663 with an empty build
folder rebuilt the layout (`final.def` 464c7ff0ea9a6030c2ab317c038c56f3) and views byte for byte,
passed the feed-point check and all nine own checks, and ended `make signoff SIGNOFF_ARGS=--record`
with `SIGNOFF OPEN kvu_engine-spares (not signed off): 29 passed; open: goals` (antenna, levels,
faults and record not applicable), the pending die goal being the only item not passed. **Release
1.5 is commit b14263f**, which adds the recorded figures and documents and changes no input of the
build. In the same clone, brought forward to it, `make signoff` again passed the feed-point check
and all nine own checks and ended `SIGNOFF OPEN kvu_engine-spares (not signed off): 30 passed;
open: goals` (antenna, levels and faults not applicable), with the recorded figures met (`record`,
21 of 21). Its routed layout is `doc/images/kvu_engine_spares_routed.png` and its spare map
`doc/images/kvu_engine_spares_map.png`.

**Release 1.4** (`runs/release-1.4.rst`) mends five faults seen at the ports: a request accepted
just before `req_tready` fell for a ring load ran partly under the new configuration, a DELETE could
wait as long as a stream of other DELETEs lasted, fills to six or more busy buckets of one cache set
could evict each other without end, the first load after a ring reset read the sticky error flag as
0, and a stalled write channel held requests back after 10 PUTs. Each has a testbench run that fails
on the RTL before the mends and passes after them. The mended compact netlist is laid out with
release 1.3's flow on an outline sized for its own cells at the required 52% starting utilization,
278.640 x 185.760 um (51,760 um2), with the pins on the same edges in the same order. The die
misses the compact engine's goal of at most 49,000 um2, which is pending in sign-off
(`signoff/pending`), and stays within the limit of 54,196 um2. **Release 1.4 is not signed off**:
no whole sign-off run of it passed. **Release 1.4 is commit a68f7a6.** There `make signoff
SIGNOFF_ARGS=--release` (configuration `kvu_engine-spares`), in a clone whose layout and views were
built from committed files into an empty build folder, ended `SIGNOFF FAIL kvu_engine-spares: 30
passed; failed: goals` (antenna, levels and faults not applicable): with `--release` the pending
die goal fails, and every other check passed with the release bars. All nine own checks passed,
and the feed-point check failed (below). Release 1.5 replaces its layout. The layout of commit bdfc67d, which kept release 1.1's outline at 58.7% starting
utilization and passed with `--release`, is superseded (`runs/release-1.4.rst`).

Release 1.0 and its kit-update ECO are no longer delivered. The mends change files that release
1.0's RTL shares with the compact RTL, so its frozen database no longer rebuilds from later commits;
at commit 4bef987 `make frozen` and `make eco` rebuild release 1.0's two databases, and
`make compact`, `make recovery` and `make spares` releases 1.1, 1.2 and 1.3, with the checksums of
`runs/release-1.3.rst`. At later commits those targets build the mended RTL. Release 1.0's RTL
under `rtl/` carries the mends too, and `make bench` passes on it.

**Release 1.3** (`runs/release-1.3.rst`, layout record `runs/spares.rst`) lays out release 1.1's
compact netlist once more from its placed database, with the same outline, pins and SRAM places,
and adds 206 spare modules (2,884 cells, 372 um2, about 2% of the standard-cell area) on a regular
grid, so that a later logic fix can be made in metal alone. It is signed off as `kvu_engine-spares`
(`make signoff`). The scan chains walk between nearby leaves (87.0 mm of chain wire against
127.5 mm), and the timing ECO on the routed database reads sign-off's own parasitics, so hold at
sign-off is +6.08 ps against +3.85 ps. The spare list is `runs/spare_list.csv` and the map
`doc/images/kvu_engine_spares_map.png`; the routed layout is `doc/images/kvu_engine_spares_routed.png`.
A clean checkout of commit 26224e7 ended `SIGNOFF PASS kvu_engine-spares: 30 passed` with
`--record`, and a clean checkout of commit 76f68f8, which holds the recorded rows, then ended
`SIGNOFF PASS kvu_engine-spares: 31 passed` with `make signoff SIGNOFF_ARGS=--release` in 105
minutes; in the same clone releases 1.2, 1.1 and 1.0 gave their checksums. **Release 1.3 is commit
76f68f8.** Power on the workload run is 95.98 mW, which misses its target of
below 95.68 mW (below).

**Release 1.2** (`runs/release-1.2.rst`, layout record `runs/recovery.rst`) lays out release 1.1's
compact netlist again from its placed database, with the same outline, pins and SRAM places, and
signs it off as `kvu_engine-recovery` (`make signoff-recovery`). The hold repair is limited to the endpoints
under its margin, the scan chains are stitched in bands of 5 ps of clock arrival, and a hold ECO on
the routed database repairs what detailed routing moved under the margin: 1,296 hold buffers
against release 1.1's 4,318. A clean checkout of commit 147c891 ended `SIGNOFF PASS
kvu_engine-recovery: 30 passed` with `--record` (setup at SS +80.1 ps, hold +3.85 ps); a
clean checkout of commit c8e00ac, which holds the recorded rows, then ended `SIGNOFF PASS
kvu_engine-recovery: 31 passed` with `make signoff SIGNOFF_ARGS=--release` in 105 minutes, and in
the same clone release 1.1's and release 1.0's databases gave their checksums. **Release 1.2 is
commit c8e00ac.** Power on the workload run came out 0.19 mW
above release 1.1's, which misses its target (below).

**Release 1.1** (commit 0170965, `runs/release-1.1.rst`) signs off a smaller engine,
`kvu_engine-compact`, built from its own RTL on the updated kit: same function, ports, pin edges and
order, scan chains and SRAMs, with the keys of PUTs and DELETEs kept in their retry rows and the area
fixed at its causes (doc/plan.rst, section Compact engine). Its die is 48,212 um2 against the goal
of at most 49,000 um2 (release 1.0: 54,196 um2). A clean checkout of commit 0170965, with an empty
build folder and the lock beside it, rebuilt release 1.0's frozen database and the compact database
with their checksums, passed the own checks, and ended `SIGNOFF PASS kvu_engine-compact: 31
passed` with `make signoff SIGNOFF_ARGS=--release` in 99 minutes; in the same clone `make
frozen` and `make eco` gave release 1.0's two DEF checksums. Layout record: `runs/compact.rst`;
reports: `runs/reports.rst`, section Compact database; hold account: `runs/hold.rst`.

**Release 1.0** (commit 104cc75, `runs/release-1.0.rst`) signed off two databases of the 285.120
x 190.080 um engine, and **release 1.0.1** (commit 6605fab, `runs/release-1.0.1.rst`) kept both
unchanged and added their timing and IR reports, shift-mode timing models, notes on pin access and
routing over the block, and the reasons for the surviving mutants. The **frozen database**
(`make frozen`) is the layout of commit 6d4dd25, rebuilt unchanged since. The **kit-update ECO
database** (`make eco`) replaces the cells that the kit update bans and is repaired at the raised
M2 to M4 capacitance on the frozen database, with its outline, pins and SRAMs fixed. At commit
104cc75 each passed its whole sign-off with `--release` (`runs/frozen.rst`, `runs/eco.rst`).
Release 1.1 leaves their RTL in `rtl/`, their scripts in `flow/` and `eco/` and their views in
`views/` as they were.

The specification is `doc/interface.rst` (ports and behaviour) and `doc/plan.rst` (design,
floorplan, clocking, sizes, and the compact engine). `doc/design_review.rst` keeps the review
tables, and `doc/integration.rst` the notes for the chip that instantiates the block. The compact
RTL (`compact/files.f`) is that of release 1.5 (commit e60ff0f); release 1.0's RTL under `rtl/`
carries the same mends and is no longer delivered.

## Release 1.5 against release 1.4

Both columns are sign-off figures: release 1.4 from its recording run (final.def
264e557bf399b3a52e6789f7e7a8e344), release 1.5 from the recording run of commit 32e2663 (final.def
464c7ff0ea9a6030c2ab317c038c56f3, `runs/release-1.5.rst`). The RTL differs by the mend of the
fills to one set.

| Figure | Release 1.4 | Release 1.5 | Target |
|---|---|---|---|
| testbench runs (design's / own second bench) | 12 / 5 | 12 / 7, all passing on both RTLs | the new runs fail before the mend and pass after: met |
| fills to one set (`set_stale`, `set_batches`) | 440 GETs left open; a batch left open | every GET and batch completes | every request completes: met |
| updates per kcycle at 32 / 48 entries | 135.5 / 146.1 | 134.7 / 146.3 | at least 125 from 32 to 48: met |
| lookups per kcycle, header read of a hit | 1000.0, 9 cycles | 1000.0, 9 cycles | 1000 and 9: met |
| standard-cell area at synthesis / registers | 15,783 um2 / 31,181 | 15,802 um2 / 31,186 | |
| starting utilization outside macros, halos and keep-out | 52.1% | 52.1% (own floorplan check) | 52%, within 2 points: met |
| die | 278.640 x 185.760 um, 51,760 um2 | the same | at most 49,000 um2: missed (pending); at most 54,196 um2: met |
| feed points | release 1.1's, own check failing | the grid stage's for this die, own check passing | equal to the grid's: met |
| static IR drop, VDD / VSS | 1.17% / 0.97% (release 1.1's bumps) | 1.16% / 1.29% | within 2.5%: met |
| hold (FF, both modes) | +6.12 ps | +6.10 ps | at least +5 ps: met |
| setup at SS | +78.8 ps | +60.3 ps | at least +45 ps: met |
| power on the workload run (TT) | 96.09 mW | 96.57 mW | below 95.68 mW: missed |
| clock power | 5.95 mW | 6.50 mW | |
| placed instances / cell area | 120,553 / 20,203 um2 | 119,819 / 20,252 um2 | |
| wire length | 1.301 m | 1.275 m | |
| port skew (sign-off; own check at SS, FF) | 26.9 ps; 27.3, 13.7 ps | 22.6 ps; 17.3, 22.0 ps | own check within 30 ps: met |
| spare modules / cells | 228 / 3,192 | 228 / 3,192 (every row point within 17.9 um) | bound 20 um: met |
| mutants, overall / control | 96.7% / 85.0% | 96.7% / 85.0% (survivors 1, 91, 105, 108) | 85% / 70%: met |
| coverage, lines / branches | 99.85% / 99.67% | 99.85% / 99.67% | 90%: met |

## Release 1.4 against release 1.3

Both columns are sign-off figures: release 1.3 from its release run (commit 76f68f8), release 1.4
from its recording run (`--record` on the checks that give the main figures, on final.def
264e557bf399b3a52e6789f7e7a8e344, `runs/release-1.4.rst`). The RTL differs by the five mends, and
the outline by the cells that they add.

| Figure | Release 1.3 | Release 1.4 | Target |
|---|---|---|---|
| testbench runs (design's / own second bench) | 12 / none | 12 / 5, all passing on both RTLs | each fault's run fails before the mends and passes after: met |
| updates per kcycle at 32 / 48 entries | 134.7 / 117.7 | 135.5 / 146.1 | at least 125 from 32 to 48: met |
| lookups per kcycle, header read of a hit | 1000.0, 9 cycles | 1000.0, 9 cycles | 1000 and 9: met |
| standard-cell area at synthesis / registers | 14,020 um2 / 26,313 | 15,783 um2 / 31,181 | |
| starting utilization outside macros, halos and keep-out | 52.1% | 52.1% (own floorplan check) | 52%, within 2 points: met |
| die | 268.920 x 179.280 um, 48,212 um2 | 278.640 x 185.760 um, 51,760 um2 | at most 49,000 um2: missed (pending); at most 54,196 um2: met |
| pins, SRAM places | | same edges, order and arrangement, on the new outline (sign-off `frozen` and own outline check against the compact database) | |
| hold (FF, both modes) | +6.08 ps | +6.12 ps | at least +5 ps: met |
| setup at SS | +65.9 ps | +78.8 ps | at least +45 ps: met |
| power on the workload run (TT) | 95.98 mW | 96.09 mW | below 95.68 mW: missed |
| clock power | 6.13 mW | 5.95 mW | |
| placed instances / cell area | 110,448 / 17,810 um2 | 120,553 / 20,203 um2 | |
| wire length | 1.201 m | 1.301 m | |
| port skew (sign-off; own check at SS, FF) | 23.2 ps; 25.3 ps | 26.9 ps; 27.3, 13.7 ps | own check within 30 ps: met |
| spare modules / cells | 206 / 2,884 | 228 / 3,192 (own `spares-check`, every row point within 17.7 um of each kind, bound 20 um) | |

## Release 1.3 against release 1.2

Both columns are sign-off figures of the same RTL and die: release 1.2 from its recording run
(commit 147c891), release 1.3 from its release run (commit 76f68f8, `runs/release-1.3.rst`), whose figures equal its recording run's. Hold
buffers are counted as in `runs/hold.rst` (`make hold-spares`).

| Figure | Release 1.2 | Release 1.3 | Target of release 1.3 |
|---|---|---|---|
| spare modules / cells / area | none | 206 / 2,884 / 372.4 um2 (2.1%) | about 2% of cell area, all in the final DEF, inputs tied, outputs free: met (own `spares-check`) |
| hold (FF, both modes) | +3.85 ps | +6.08 ps | at least +5 ps: met |
| hold buffers (on scan hops / functional) | 1,296 (314 / 982) | 1,322 (701 / 621) | at most 2,400: met |
| setup at SS | +80.1 ps | +65.9 ps | at least +45 ps: met |
| power on the workload run (TT) | 95.87 mW | 95.98 mW | below 95.68 mW: missed |
| switching / clock power | 7.97 / 5.96 mW | 8.01 / 6.13 mW | |
| scan chain wire (flop to flop) | 127.5 mm | 87.0 mm | |
| static IR drop, VDD | 1.13% | 1.18% | within 2.5%: met |
| placed instances / cell area | 107,856 / 17,494 um2 | 110,448 / 17,810 um2 | |
| wire length / wire capacitance | 1.230 m / 237.2 pF | 1.201 m / 228.1 pF | |
| port skew (sign-off; own check at SS) | 26.0 ps; 27.7 ps | 23.2 ps; 25.3 ps | within 30 ps: met |
| die, outline, pins, SRAM places | 48,212 um2 | the same (sign-off `frozen`, own outline check) | unchanged, die at most 49,000 um2: met |
| netlist against the RTL | proved | proved (5 of 81,584 points by random cycles) | sign-off `rtl`, `equiv`: met |

## Release 1.2 against release 1.1

Both columns are sign-off figures of the same RTL and die: release 1.1 from its release run
(commit 0170965), release 1.2 from the recording run of commit 147c891 (`runs/release-1.2.rst`).
Hold buffers are counted as in `runs/hold.rst` (`make hold-recovery`).

| Figure | Release 1.1 | Release 1.2 | Target of release 1.2 |
|---|---|---|---|
| hold buffers (on scan hops / functional) | 4,318 (2,590 / 1,728) | 1,296 (314 / 982) | at most 2,400: met |
| of those, only on paths that meet the margin without them | 2,075 | 168 | |
| setup at SS | +50.1 ps | +80.1 ps | at least +45 ps: met |
| hold (FF, both modes) | +9.6 ps | +3.85 ps | 0 or more: met |
| power on the workload run (TT) | 95.68 mW | 95.87 mW | below 95.68 mW: missed |
| switching / clock power | 7.77 / 5.82 mW | 7.97 / 5.96 mW | |
| static IR drop, VDD | 1.14% | 1.13% | within 2.5%: met |
| placed instances / cell area | 109,951 / 17,661 um2 | 107,856 / 17,494 um2 | |
| wire length / wire capacitance | 1.185 m / 223.6 pF | 1.230 m / 237.2 pF | |
| scan chain wire (flop to flop) | 65.9 mm | 127.5 mm | |
| port skew (sign-off; own check at SS) | 21.8 ps; 22.7 ps (release 1.0 rules) | 26.0 ps; 27.7 ps | within 30 ps: met |
| die, outline, pins, SRAM places | 48,212 um2 | the same (sign-off `frozen`, own outline check) | unchanged: met |

## Release 1.1 against release 1.0

Release 1.0: the frozen database's release record (`runs/signoff.csv`, `runs/frozen.rst`).
Release 1.1: the release run of commit 0170965, whose figures equal the recording run's
(`runs/release-1.1.rst`). Placed instances and hold buffers are the layout's own counts
(`runs/compact.rst`, `runs/hold.rst`), without taps and fill.

| Figure | Release 1.0 (frozen) | Release 1.1 (compact) | Source |
|---|---|---|---|
| die | 285.120 x 190.080 um, 54,196 um2 | 268.920 x 179.280 um, 48,212 um2 (goal at most 49,000) | sign-off `placement`, `goals` |
| synthesized cells / registers | 106,548 / 31,437 | 89,358 / 26,313 | sign-off figure / synthesis |
| placed instances | 128,151 | 109,951 | layout |
| cell area (sign-off) | 21,141 um2 | 17,661 um2 | sign-off figure |
| wire length | 1.346 m | 1.185 m | sign-off figure |
| setup at SS | +84.6 ps | +50.1 ps | sign-off `slack` |
| hold | +8.6 ps | +9.6 ps | sign-off `slack` |
| power on the workload run (TT) | 97.5 mW | 95.7 mW | sign-off `power` |
| static IR drop | VDD 1.43%, VSS 1.12% | VDD 1.14%, VSS 1.06% | sign-off `ir` |
| hold buffers (on scan hops) | 3,304 (2,522) | 4,318 (2,590) | `runs/hold.rst` |
| lookups / updates per kcycle | 1000 / 134.7 | 1000 / 134.7 | bench `workload` |
| mixed phase, lookups / updates per kcycle (no bar) | 551.6 / 62.4 | 534.1 / 61.2 | bench `workload` |
| header read of a cache hit | 9 cycles | 9 cycles | bench `latency` |
| coverage, lines / branches | 100% / 99.8% | 99.8% / 99.7% | sign-off `coverage` |
| mutants, all / control | 28 of 30 / 17 of 20 | 29 of 30 / 17 of 20 | sign-off `mutants` |
| DRC, LVS | pass | pass | sign-off `drc`, `lvs` |

## Targets and results

Frozen: the release run of commit 104cc75, whose figures equal those of the closing run of commit
6d4dd25 (`runs/frozen.rst`). ECO: the release run of `kvu_engine-eco` at commit 104cc75, whose
figures equal the `--record` run at commit 6ab9030 (`runs/eco.rst`). Own checks: `make checks` and
`make eco-checks` on the same databases.

| Target (specification) | Frozen database | ECO database | Source |
|---|---|---|---|
| lookups per kcycle >= 1000 | 1000.0 (no margin) | same RTL | bench run `workload` |
| updates per kcycle >= 125 | 134.7 | same RTL | same |
| header read of a cache hit within 9 cycles | 9 | same RTL | bench run `latency`, goal |
| die area <= 54,196 um2 (outline at RTL freeze) | 54,196 | 54,196 | sign-off `placement`, goal |
| setup at SS, 5% OCV, 35 ps uncertainty | +84.6 ps | +61.0 ps | sign-off `slack`, 36 items |
| hold at SS, TT and FF, 8 ps uncertainty | +8.6 ps | +10.6 ps | same |
| slew, capacitance, fanout | 0 pins over | 0 pins over | sign-off `electrical` |
| port registers near the clock mean | 22.1 ps (at most 62.5); own 22.2 against 30 | within 62.5; own 22.2 against 30 | sign-off `clocks`, own check-targets |
| static IR drop <= 2.5% per rail | VDD 1.43%, VSS 1.12% | VDD 1.43%, VSS 1.12% | sign-off `ir` |
| DRC, LVS | pass (DRC on 116 of 580 windows; LVS without device extraction) | pass (same sampling) | sign-off `drc`, `lvs` |
| no banned cell (kit update) | 754 XOR2/XNOR2 | 0 | own `check-banned` |
| outline, pins, pin order, SRAM places as frozen | | unchanged | sign-off `frozen`, own `check-macros` |
| netlist equal to the RTL / to the frozen netlist | proved (5 of 96,956 points by random cycles) | proved equal to the frozen netlist and to the RTL | sign-off `equiv`, `rtl`; own `equiv-eco` |
| coverage 90% of lines and branches | 100% lines, 99.8% branches | same RTL | sign-off `coverage` |
| mutants: 26 of 30 overall, 14 of 20 control | 28 of 30, 17 of 20 | same RTL | sign-off `mutants` |
| SLVT at most 32% of instances | 1.7% | 1.7% | own check-targets |
| scan shift through all 17 chains | pass | pass | own scan-shift |
| about 50,000 instances | 106,548 synthesized cells, 128,151 placed; INFLIGHT_ENTRIES at its minimum of 32 | 754 cells replaced by 1,508; 1,629 added in all, 754 removed | sign-off figures |
| power | 97.5 mW on the workload run | 97.7 mW | sign-off `power` |

Paths through an SRAM rest on its typical-only view at every corner and are estimates.

## What is closed and what is open

Closed: the specification and review table, the Murphi models of the ordering rules
(`make model`), the reference model and twelve-run testbench with coverage and mutants at their
bars, release 1.0's RTL, constraints for both modes, the layout to GDS, the frozen database signed off
with the release bars, the worst paths on record (`runs/frozen_paths.txt`), the placement picture,
the kit update scripted from the installed kit (`make kit`), the ECO (`make eco`) and its own
checks, and the hand-off views (`make views`, committed under `views/`). Both databases passed their whole sign-off with the release bars at commit 104cc75, which is
release 1.0 (`runs/release-1.0.rst`), and the ECO views equal a fresh build (`rebuilt`).

Closed in release 1.0.1: the timing and IR reports of both databases (`runs/reports.rst`, cut by
`make excerpts`: worst paths per mode and corner, port groups, endpoints near zero slack, the drop
of each rail with its worst instances and a drop map, and the grid's highest current per layer,
which the kit gives no rule for), Liberty models of shift mode at SS, TT and FF under `views/` and
`[[rebuilt]]` (`runs/views.rst`), the pins, routing over the block, monitor layers and spacing of
engines in `doc/integration.rst`, and the five surviving mutants with the reason why no port test
sees each (`doc/design_review.rst`). A clean checkout of commit 6605fab rebuilt both databases with release
1.0's checksums, and both configurations passed their whole runs with the release bars,
`SIGNOFF PASS kvu_engine-eco: 31 passed` with the shift models under `rebuilt` and
`SIGNOFF PASS kvu_engine: 29 passed` (`runs/release-1.0.1.rst`).

Closed in release 1.1: the area account of release 1.0 (`runs/area.rst`), the change plan and
its review (doc/plan.rst and doc/design_review.rst, sections on the compact engine), the Murphi
models' compact variants, the compact RTL of release 1.1 (commit 4ec0747), its layout on the updated kit
(`runs/compact.rst`), its views (`views/compact`, under `rebuilt`) and integration notes, the
hazard runs (`runs/hazard.rst`), the recording run and the release run (`runs/release-1.1.rst`),
the compact database's timing and IR reports and the flow's setup figure set against sign-off's
(`runs/reports.rst`, section Compact database), and the hold account of both releases
(`runs/hold.rst`).

Open in releases 1.0 and 1.1: no sign-off item was open or pending. The frozen rows of `runs/signoff.csv` are those of
run 2 of the first pass (commit 07528c4) and were not written again with `--record`; the frozen
database's release runs at 6d4dd25 and 104cc75 compared its figures with them and found them
within 2%. The instance count stays far above its estimate (below). The repository keeps no tags,
so the releases are named by their commits.

Closed in release 1.2: the change plan for the hold buffers and its review (doc/plan.rst, section
Hold-buffer recovery; doc/design_review.rst, twelve rows), the layout of `recovery/flow` with its
own checks, views (`views/recovery`, under `rebuilt`) and record (`runs/recovery.rst`), the hold
account against release 1.1 (1,296 hold buffers against the target of 2,400), the causes of the
flow's heavier extraction (the two extractors, no flow setting) and of the input-port hold buffers
(the compact read port's RTL), and the compact RTL measured at 48 in-flight entries
(`runs/synthesis.rst`).

Open in release 1.2:

- Power on the workload run is 95.87 mW against the target of below 95.68 mW, after one layout
  attempt. Internal power and leakage did not fall with the 3,000 hold buffers, while the banded
  chains doubled the flop-to-flop chain wire (127.5 mm against 65.9 mm), which the flops' outputs
  switch in functional mode too: switching power rose by 0.20 mW and clock power by 0.14 mW. Wider
  bands or a limit on the hop length are the next attempts. Sign-off sets no bar on power, so no
  pending row is written for it.
- Hold at sign-off is +3.85 ps at FF, against +5.3 ps by the flow. The flow's extraction reads more
  capacitance than sign-off's (`runs/recovery.rst`, R4), which makes its hold figure optimistic; the
  hold ECO's 5 ps margin covered it here. Release 1.3's ECO reads sign-off's parasitics instead.
- 914 hold buffers remain on the input-port paths: the compact AXI master registers each read-data
  bit straight from its input buffer. An earlier clock for those registers saved at most 128 buffers
  in a trial and pushed other port registers over the 30 ps bound, so it was not built; the RTL is
  frozen for this release.
- The own port-skew check reads functional mode at SS and FF only; TT and shift mode are left to
  sign-off's `clocks` check (design review, D12). Release 1.1's own check still extracts with
  release 1.0's rules.
- At INFLIGHT_ENTRIES=48 the workload run fails its limit with 117.7 updates per kcycle (release
  and compact RTL alike), so the interface's range of 32 to 48 holds only at 32; traced in release
  1.3 (below).
- Mutants 1 and 106 survive with both hazard runs reaching their cases and passing
  (`runs/hazard.rst`). The mixed-phase lookup rate is 534.1 per kcycle against release 1.0's
  551.6; the specification sets no bar for it.

Closed in release 1.3: the plan for the spare cells and its review (doc/plan.rst, section Spare
cells; doc/design_review.rst, twelve rows), the layout of `spares/flow` with 206 spare modules
placed before the clock tree and kept fixed and untouched through every repair, the spare list and
map and the own spare check on the final DEF (`make spares-report`, `make spares-check`, seen to
fail on a removed spare and on a connected output), the timing ECO on sign-off's own parasitics of
the routed database (hold at sign-off +6.08 ps), three chain orders (release 1.2's bands, bands of
15 ps, the walk; 87.0 mm of chain wire), views (`views/spares`, under `rebuilt`), the worst paths
and IR drop of the new database (`runs/spares_paths.txt`, `runs/spares_ir.txt`), the hold account
against release 1.2 (`runs/spares_hold_tables.rst`), the cause of the rate loss above 38 in-flight
entries (`runs/synthesis.rst`, `make bench-compact-trace`; the interface now states 32 to 38), and
view and stamp files safe for makes run side by side on one build folder (`runs/views.rst`).

Open in release 1.3:

- Power on the workload run is 95.98 mW against the target of below 95.68 mW, after three chain
  orders; the best signed-off figure is release 1.2's 95.87 mW, without spares. The chain wire was
  not the cause: the flops' own power, which carries it, moved by 0.015 mW between releases. The
  clock leaf buffers draw 0.13 to 0.29 mW more than in release 1.1, because the setup repair after
  the tree put its re-placement back for setup and left the flops 45 to 48 mm of leaf span from
  their leaf buffers, against 30.7 mm in release 1.1 (`runs/spares.rst`, What holds the clock leaf
  wire). Sign-off sets no bar on power, so no pending row is written for it.
- The in-flight table met the update rate only from 32 to 38 entries, because the commit took the
  lowest-numbered ready entry (mended in release 1.4).
- The spares were not used in a trial fix. The walk judges a hop by the midway arrival at FF only
  (design review, P10). The ECO reads one parasitics file for all four scenes, which sign-off's
  equal corner files allow; its setup at SS reads about 10 ps under sign-off's.
- The input-port hold buffers are 520 (release 1.2: 914), with 45 port clock buffers in the new
  tree against 22; the cause in the read port's RTL stays. The own port-skew check reads functional
  mode at SS and FF only.

Closed in release 1.4: the five faults seen at the ports, each with a testbench run that fails on
the RTL before the mends (commit b81f8f9) and passes after them (commit 4c3875a), on the compact RTL
and release 1.0's alike; the update rate from 32 to 48 entries (135.5 to 146.5 per kcycle,
`runs/release-1.4.rst`); the floorplan check judging the placed netlist's utilization in every
flow; the layout of the mended netlist at 52% starting utilization, with its views
(`views/spares`, under `rebuilt`), spare list and map, routed picture, worst paths and IR drop
(`runs/spares_paths.txt`, `runs/spares_ir.txt`, VDD 1.17%), and every own check but the feed-point
check passing; its release run at commit a68f7a6, failing only on the pending die goal; and the
rebuild of releases 1.0 and 1.1 at commit 4bef987 with their
checksums.

Open in release 1.4:

- The die is 51,760 um2 against the compact engine's goal of at most 49,000 um2. The mends add
  1,763 um2 of cells, most of them in the log writer's deeper descriptor queue, which the 32
  staging slots of the requirements call for, and the outline holds them at the required 52%
  starting utilization. The goal is pending in sign-off (`signoff/pending`), so sign-off ends
  SIGNOFF OPEN, and a run with `--release` fails on it.
- Sign-off fed the grid at the bump points of `signoff/kvu_engine_compact.sources.toml`, which
  the power-grid stage wrote for release 1.1's die and which were not written again for this one.
  They lie on this die's M9 straps, whose positions are unchanged, but form a 6 by 4 array 44.82 um
  apart over release 1.1's die, 9.72 um narrower and 6.48 um lower than this one, where the grid
  stage places one 46.44 um apart. The feed-point check (`make compact-sources-check`) therefore
  failed, and the IR figure of release 1.4 rests on release 1.1's bump points (mended in release
  1.5).
- Power on the workload run is 96.09 mW against release 1.3's target of below 95.68 mW. The
  mends add 4,868 registers (31,181 against 26,313 at synthesis), 7,263 of the log writer's
  registers among them. The target set for release 1.3's netlist is not met by this one, and no
  attempt at lower power was made.
- Port registers stand at most 27.3 ps (SS) and 13.7 ps (FF) from the mean on routed wires, against
  the own limit of 30, a small margin at SS.
- Four mutants of sign-off's list (1, 91, 105, 108) survive the bench in the release run (96.7%
  overall, 85.0% in control logic, against 85% and 70%); the mixed phase of the
  workload gives 530.4 lookups per kcycle against 534.1 before the mends, for which the
  specification sets no bar.
- In `load_edge` only GETs and DELETEs ran on the new table before the mends; the PUTs accepted at
  the same edges ran correctly, and the run keeps them.

Closed in release 1.5: the livelock of fills to one cache set, with two testbench runs that fail
on release 1.4's RTL and pass after the mend on both RTLs (commit e60ff0f), and longer runs of both
(`runs/release-1.5.rst`); the update rate from 32 to 48 entries (134.7 to 146.5 per kcycle); feed
points written from the grid stage of the die, with the feed-point check passing; the layout of
the mended netlist on release 1.4's outline with its views (`views/spares`, under `rebuilt`),
spare list and map, routed picture, worst paths and IR drop (`runs/spares_paths.txt`,
`runs/spares_ir.txt`), and every own check passing; the recording run of commit 32e2663 and the
run of commit b14263f, both open only on the pending die goal.

Open in release 1.5:

- The die is 51,760 um2 against the compact engine's goal of at most 49,000 um2, as in release
  1.4. The goal is pending in sign-off (`signoff/pending`), so sign-off ends SIGNOFF OPEN, a run
  with `--release` fails on it, and the release is not signed off.
- Power on the workload run is 96.57 mW against release 1.3's target of below 95.68 mW (release
  1.4: 96.09 mW). Clock power rose by 0.55 mW with the new clock tree; no attempt at lower power
  was made.
- The compact database's own route stage (`make compact`, release 1.1's flow) stops at global
  route on the mended netlist with two gcells two tracks over. No release delivers that database;
  the layout with spare cells starts from its placement, which is checked.
- Four mutants of sign-off's list (1, 91, 105, 108) survive the bench, as in release 1.4. The
  retry queue's handover pick still takes the lowest-numbered pending entry; it was left as it is,
  and no testbench run stalled on it.

Known weaknesses of release 1.0: the size stays about 2.5 times the planned 50,000 instances at the
smallest sizing parameter, the lookup rate meets its bar with no margin, 3,851 scan hops join flops
of different clock leaves (about 2,500 hold buffers end on scan inputs, of which 1,780 lie only on
hops that meet the margin without them, `runs/hold.rst`; ordering the chains by clock arrival was
tried and not kept, `runs/scan_order.rst`), the SRAM timing views are typical only, and the bench
never reaches the hazard cases of two surviving mutants (`doc/design_review.rst`). Its clock-tree
script balances the early port registers before the chains are stitched again, the order that left
a port register 32.0 ps from the mean on the compact die (`runs/compact.rst`, run C1); release 1.0
meets its own port-skew check (22.2 ps against 30) by its placement alone. Its database is frozen
and passes, so the script stays as it is.

## Using it

| Command | What it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi models (needs Debian's `rumur`) |
| `make synth`, `make place`, `make cts`, `make route`, `make finish`, `make gds` | flow stages, each from the one before |
| `make frozen` | the frozen database: routed database, netlist, DEF and GDS under `build/flow` |
| `make kit`, `make check-kit` | the changed kit under `build/kit`, and its compare with the installed kit |
| `make eco` | the kit update by ECO on the frozen database, under `build/eco` |
| `make views` | hand-off views of the ECO database (`VIEW_DB` and `VIEW_NAME` for the frozen one) |
| `make views-readback` | the LEF and the SS models of both modes read back in a wrapper |
| `make excerpts` | worst paths and IR drop of all three databases from sign-off runs (`FROZEN_RUN`, `ECO_RUN`, `COMPACT_RUN`; needs matplotlib); `make excerpts-release-1.0` for release 1.0's two |
| `make checks`, `make eco-checks` | own checks of the frozen and the ECO database |
| `make equiv`, `make equiv-eco` | equivalence of the placed netlist with the RTL, and of the ECO netlist with the RTL and the frozen netlist |
| `make early` | early sign-off on the placed design |
| `make signoff` | release 1.5: the placed compact database and its layout with spare cells to GDS, the views, the feed-point check and own checks, and the whole sign-off run (`SIGNOFF_ARGS` passes `--record` or `--release`) |
| `make compact-sources-check`, `make compact-sources-update` | the committed feed points against the grid stage's, and writing them from it |
| `make spares`, `make spares-checks`, `make spares-views` | the layout with spare cells from the compact placement (release 1.5), its own checks and its hand-off views |
| `make spares-check`, `make spares-check-fault`, `make spares-report` | the own spare check on the final DEF, the same check failing on two broken copies, and the spare list and map |
| `make hold-spares`, `make excerpts-spares` | the hold account of release 1.3 against release 1.2, and its worst paths and IR drop from its sign-off run (`SPARES_RUN`) |
| `make bench-compact-trace` | the workload run at another in-flight entry count with counters of where updates wait (`BENCH_ENTRIES`) |
| `make signoff-recovery` | release 1.2: its database to GDS, its views and own checks, and its whole sign-off run |
| `make signoff-compact` | release 1.1: the compact database and release 1.0's frozen one to GDS, the compact views and own checks, and the compact whole sign-off run |
| `make recovery`, `make recovery-checks`, `make recovery-views` | release 1.2's layout from the compact placement, its own checks and its hand-off views |
| `make hold-recovery` | the hold account of release 1.2's database against release 1.1's (`runs/recovery_hold_tables.rst`) |
| `make bench-compact-entries` | every testbench run on the compact RTL at another in-flight entry count (`BENCH_ENTRIES`, 48 by default) |
| `make signoff-release-1.0` | release 1.0's two databases and both whole sign-off runs |
| `make synth-compact`, `make compact`, `make compact-checks` | the compact engine: synthesis, layout to GDS, own checks |
| `make excerpts-compact` | worst paths and IR drop of the compact database from its sign-off run (`COMPACT_RUN`) |
| `make setup-compare` | the compact database's setup at SS, the flow's timer against sign-off's, endpoint by endpoint |
| `make hold`, `make hold-stage` | the hold account of both releases and its two repair probes (`runs/hold.rst`) |
| `make picture` | the placement picture (needs matplotlib) |
| `make ci` | what CI runs (`.ci/run` calls it) |

The project needs the sign-off command `signoff`, which judges every level; only its
`SIGNOFF PASS` counts as signed off. A whole run of this block takes about 90 minutes with `-j 4`
and most of a 48 GB machine, so configurations are run one after the other. Synthesis,
place and route, simulation and equivalence use the tools named in `tools/README.rst`. Run records
are in `runs/`.
