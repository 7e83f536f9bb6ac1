# Greengage-KVU engine (`kvu_engine`)

`kvu_engine` is the failure-atomic key-value update engine of one port of the Greengage-KVU
storage NIC. Requests arrive on a 256-bit AXI4-Stream, are hashed and looked up in a two-way bucket
cache of 16 slot SRAMs and 2 tag SRAMs, and every update writes its value out of place to a log
over a 256-bit AXI4 master before one 8-byte slot write-through swaps it in. An in-flight table of
32 bucket locks, a retry queue and a persist queue keep each bucket's requests and completions in
arrival order. It is one flat block on ASAP7 at 800 MHz with 21 SRAM macros.

![Routed layout, run A of runs/route.rst](doc/images/kvu_engine_routed.png)

The block is **not signed off**. The specification is `doc/interface.rst` (ports and behaviour)
and `doc/plan.rst` (design, floorplan, clocking, sizes); `doc/design_review.rst` keeps the review
table.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| lookups per kcycle >= 1000 | 1000.0 | bench run `workload`, `make bench` at 7e4a98d |
| updates per kcycle >= 125 | 134.7 | same |
| header read within 9 cycles of acceptance | 9 | bench run `latency`, same |
| setup at SS with 5% OCV, 35 ps uncertainty | +97.4 ps, met | sign-off `slack` on routed run A (RTL 20f9193), `runs/route.rst` |
| hold at SS and FF, 8 ps uncertainty | +8.1 ps, met | same |
| slew, capacitance, fanout | 23 pins over 0.32 ns slew at SS, open | sign-off `electrical`, same run |
| clock skew at port registers | not judged: the check timed out | sign-off `clocks`, same run |
| static IR drop 2.5% per rail | 1.12% at a 50 um bump pitch, own estimate on the placement; sign-off `grid` fails until feed points are configured | `runs/pdn.rst` |
| SLVT at most 32% of instances | 1.4% | `make check-targets` on run A |
| starting utilization 52% | 52.1% at the floorplan | `make check-floorplan` |
| keep-out empty, pins on their edges, M2 to M7 signals | pass | `make check-floorplan`, `make check-targets` |
| about 50,000 instances | 106,586 synthesized cells, 134,059 placed instances after the tree | `runs/synthesis.rst`; INFLIGHT_ENTRIES stays at its minimum of 32 |
| netlist equal to the RTL | placed netlist proved equal | `make equiv`, `runs/equiv.rst` |
| mutants: 26 of 30 overall, 14 of 20 control | 23 of 30, 14 of 20; listed in `signoff/pending` | sign-off `mutants` |
| DRC and LVS | not run | |

## What is closed and what is open

Closed: the specification and review table, the two Murphi models of the ordering rules
(`make model`), the reference model and twelve-run testbench, the full RTL, constraints for both
modes, synthesis, the floorplan, power grid, scan, placement and equivalence, and a first route to
GDS with zero router violations. Open: the routed run's slew and grid items, the clocks check, DRC,
LVS, power and IR drop in sign-off, coverage, mutants above, the size against the estimate, and
the kit update ECO. The routed figures come from run A; the floorplan has moved since (run B
stops at one overflowing gcell in global routing, see `runs/route.rst`).

## Using it

| Command | What it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi models (needs Debian's `rumur`) |
| `make synth`, `make place`, `make cts`, `make route`, `make finish`, `make gds` | flow stages, each from the one before |
| `make checks` | own checks: four-state reset, scan shift, floorplan and target checks |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make early` | early sign-off on the placed design |
| `make ci` | what CI runs (`.ci/run` calls it) |

The project needs the sign-off command `signoff`, which judges every level; only its
`SIGNOFF PASS` counts as signed off. Synthesis, place and route, simulation and equivalence use
the tools named in `tools/README.rst`. Run records are in `runs/`.
