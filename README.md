# Greengage-KVU engine (`kvu_engine`)

`kvu_engine` is the failure-atomic key-value update engine of one port of the Greengage-KVU
storage NIC. Requests arrive on a 256-bit AXI4-Stream, are hashed and looked up in a two-way bucket
cache of 16 slot SRAMs and 2 tag SRAMs, and every update writes its value out of place to a log
over a 256-bit AXI4 master before one 8-byte slot write-through swaps it in. An in-flight table of
32 bucket locks, a retry queue and a persist queue keep each bucket's requests and completions in
arrival order. It is one flat block on ASAP7 at 800 MHz with 21 SRAM macros.

![Routed layout, run 2 of runs/first_pass.rst](doc/images/kvu_engine_routed.png)

The block is **signed off**: the whole sign-off run of commit 07528c4 ended `SIGNOFF PASS` in both
modes at every corner (`runs/first_pass.rst`, run 2). The specification
is `doc/interface.rst` (ports and behaviour) and `doc/plan.rst` (design, floorplan, clocking,
sizes); `doc/design_review.rst` keeps the review table.

**RTL freeze.** The RTL is frozen as of commit c6cee0d (the last change to `rtl/`). From here on an
RTL change needs a reason from a report, a review finding or a failing test, given in its commit
message. At 52% utilization the frozen netlist gives an outline of 285.120 x 190.080 um
(`doc/plan.rst`, Outline).

## Targets and results

Figures are from whole sign-off run 2 of `runs/first_pass.rst`, made by `make signoff` in a clean
clone of commit 07528c4, unless the source says otherwise.

| Target (specification) | Result | Source |
|---|---|---|
| lookups per kcycle >= 1000 | 1000.0 (no margin) | bench run `workload`, sign-off `bench` |
| updates per kcycle >= 125 | 134.7 | same |
| header read within 9 cycles of acceptance | 9 | bench run `latency` |
| setup at SS with 5% OCV, 35 ps uncertainty | +84.6 ps | sign-off `slack`, 36 of 36 |
| hold at FF and SS, 8 ps uncertainty | +8.6 ps | same |
| slew, capacitance, fanout | met, 0 pins over | sign-off `electrical` |
| port registers near the clock mean | 22.1 ps at SS (limit 62.5); our own check 22.2 ps against 30 | sign-off `clocks`, `make checks` |
| static IR drop 2.5% per rail, 1.2 mW per SRAM | 1.43% VDD, at bumps 47.5 um apart | sign-off `ir` |
| DRC, LVS | pass (DRC on 116 of 580 windows; LVS traced to cell pins, no device extraction) | sign-off `drc`, `lvs` |
| SLVT at most 32% of instances | 1.7% | `make checks` (check-targets) |
| starting utilization 52% | 52.1% at the floorplan | `make checks` (check-floorplan) |
| keep-out empty, pins on their edges, M2 to M7 signals | pass | `make checks` |
| scan shift through all 17 chains, no unknown control output after reset | pass | `make checks` (scan-shift, xcheck) |
| netlist equal to the RTL | proved (5 of 96,956 points by 20,000 random cycles) | sign-off `equiv`, `rtl`, `gatesim` |
| coverage 90% of lines and branches | 100% lines, 99.8% branches | sign-off `coverage` |
| mutants: 26 of 30 overall, 14 of 20 control | 28 of 30, 17 of 20 | sign-off `mutants` |
| about 50,000 instances | 106,548 synthesized cells, 128,151 placed (SRAMs and taps aside); INFLIGHT_ENTRIES at its minimum of 32 | sign-off figures, `runs/synthesis.rst` |
| power | 97.5 mW on the workload run at 800 MHz | sign-off `power` |

## What is closed and what is open

Closed: the specification and review table, the two Murphi models of the ordering rules
(`make model`), the reference model and twelve-run testbench with coverage and mutants at their
bars, the full RTL (frozen), constraints for both modes, synthesis, the floorplan, power grid,
scan, placement, clock tree, routing, fill and GDS, and a whole sign-off run in both modes.
Open: the size stays about 2.5 times the planned 50,000 instances at the smallest sizing parameter
(the plan's size is corrected in `runs/synthesis.rst`), and the kit update ECO has not started.
Known weaknesses: the lookup rate meets its bar with no margin, 3,851 scan hops still join flops
of different clock leaves, which costs about 2,100 hold buffers in shift mode, and the SRAM timing
views are typical only, so their paths are estimates at every corner.

## Using it

| Command | What it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make model` | the Murphi models (needs Debian's `rumur`) |
| `make synth`, `make place`, `make cts`, `make route`, `make finish`, `make gds` | flow stages, each from the one before |
| `make checks` | own checks: four-state reset, scan shift, floorplan and target checks |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make early` | early sign-off on the placed design |
| `make signoff` | the layout rebuilt to GDS, the own checks and the whole sign-off run (`SIGNOFF_ARGS=--record` to record its figures) |
| `make ci` | what CI runs (`.ci/run` calls it) |

The project needs the sign-off command `signoff`, which judges every level; only its
`SIGNOFF PASS` counts as signed off. Synthesis, place and route, simulation and equivalence use
the tools named in `tools/README.rst`. Run records are in `runs/`.
