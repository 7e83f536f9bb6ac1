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
Release 1.0's placement is `doc/images/kvu_engine_placed.png`.

**Release 1.1** (in progress) builds a smaller engine, `kvu_engine-compact`, from its own RTL on the
updated kit: same function, ports, pin edges and order, scan chains and SRAMs, with the keys of
PUTs and DELETEs kept in their retry rows and the area fixed at its causes (doc/plan.rst, section
Compact engine). Its die is 48,212 um2 against the goal of at most 49,000 um2, from 14,020 um2 of
cells at synthesis (release 1.0: 54,196 um2 and 17,017 um2). Its state is given below; it is not
yet signed off. A clean checkout of commit f4532c0 rebuilt release 1.0's frozen database with its
checksum and the compact database, its own checks passed, and `make signoff SIGNOFF_ARGS=--release`
passed 30 checks (slack, hold, IR, DRC, LVS, equivalence, mutants, coverage, the die goal) but
ended `SIGNOFF FAIL` on `record`: runs/signoff.csv has no row for `kvu_engine-compact` yet, which
one `--record` run must write (`runs/release-1.1.rst`, `signoff/pending`). Layout record:
`runs/compact.rst`. Open in release 1.1: that row and the repeated release run, `make excerpts`
for the compact database, and the hold buffers on scan hops (2,590, cause not fixed).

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
tables, and `doc/integration.rst` the notes for the chip that instantiates the block. Release 1.0's
RTL is frozen as of commit c6cee0d, and the compact RTL (`compact/files.f`) as of commit 4ec0747.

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
bars, the frozen RTL, constraints for both modes, the layout to GDS, the frozen database signed off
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

Open: no sign-off item is open or pending. The frozen rows of `runs/signoff.csv` are those of
run 2 of the first pass (commit 07528c4) and were not written again with `--record`; the frozen
database's release runs at 6d4dd25 and 104cc75 compared its figures with them and found them
within 2%. The instance count stays far above its estimate (below). The repository keeps no tags,
so release 1.0 is named by its commit and not tagged.

Known weaknesses: the size stays about 2.5 times the planned 50,000 instances at the smallest sizing
parameter, the lookup rate meets its bar with no margin, 3,851 scan hops join flops of different
clock leaves (about 2,500 hold buffers end on scan inputs; ordering the chains by clock arrival was
tried and not kept, `runs/scan_order.rst`), the SRAM timing views are typical only, and the bench
never reaches the hazard cases of two surviving mutants (`doc/design_review.rst`).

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
| `make excerpts` | worst paths and IR drop of both databases from sign-off runs (`FROZEN_RUN`, `ECO_RUN`; needs matplotlib) |
| `make checks`, `make eco-checks` | own checks of the frozen and the ECO database |
| `make equiv`, `make equiv-eco` | equivalence of the placed netlist with the RTL, and of the ECO netlist with the RTL and the frozen netlist |
| `make early` | early sign-off on the placed design |
| `make signoff` | both databases to GDS, the own checks and both whole sign-off runs (`SIGNOFF_ARGS` passes `--record` or `--release`) |
| `make picture` | the placement picture (needs matplotlib) |
| `make ci` | what CI runs (`.ci/run` calls it) |

The project needs the sign-off command `signoff`, which judges every level; only its
`SIGNOFF PASS` counts as signed off. A whole run of this block takes about two hours with `-j 4`
and most of a 48 GB machine, so the two configurations are run one after the other. Synthesis,
place and route, simulation and equivalence use the tools named in `tools/README.rst`. Run records
are in `runs/`.
