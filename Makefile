# kvu_engine: simulation, model check, synthesis, layout stages and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include scripts/kit.mk
include eco/eco.mk
include compact/compact.mk
include recovery/recovery.mk
include spares/spares.mk
include tools/equiv_compact.mk
include tools/area.mk
include scripts/hazard.mk
include scripts/hold.mk
include scripts/compare.mk
-include model/murphi/model.mk

BENCH_BUILD = build/bench
# The design's runs, then the further runs of signoff/kvu_engine_runs.toml
RUNS = $(shell python3 -c 'import json, tomllib; \
    design = json.load(open("design.json"))["bench"]["plusargs"]; \
    more = [a for b in tomllib.load(open("signoff/kvu_engine_runs.toml", "rb"))["extra_bench"] for a in b["plusargs"]]; \
    print(" ".join(a.replace(" ", ",") for a in design + more))')

.PHONY: help
help:
	@echo "make bench          every testbench run in Verilator"
	@echo "make model          Murphi models of the ordering rules"
	@echo "make synth          synthesis at the real clock"
	@echo "make floorplan pdn scan stitch place   layout stages"
	@echo "make image          layout picture"
	@echo "make check-floorplan  floorplan and scan targets"
	@echo "make early          early sign-off on the placed design"
	@echo "make equiv          equivalence of the placed netlist with the RTL"
	@echo "make frozen         the frozen database: layout to GDS"
	@echo "make eco            the kit update by ECO on the frozen database"
	@echo "make views          hand-off views of the ECO database (VIEW_DB for another)"
	@echo "make bench-compact  every testbench run on the compact RTL"
	@echo "make synth-compact compact compact-checks   the compact engine: synthesis, layout to GDS, own checks"
	@echo "make hazard         directed hazard runs (HAZARD_FILES=\"-f compact/files.f\" for the compact RTL)"
	@echo "make signoff        release 1.5: the compact engine laid out with spare cells to GDS, its own checks and its whole sign-off run"
	@echo "make signoff-recovery   release 1.2's database, its own checks and its whole sign-off run"
	@echo "make signoff-compact   release 1.1's compact database, its own checks and its whole sign-off run"
	@echo "make recovery recovery-checks   release 1.2's layout from the compact placement, and its own checks"
	@echo "make hold-recovery  hold account of release 1.2's database against release 1.1's"
	@echo "make signoff-release-1.0   release 1.0's two databases and both whole sign-off runs"
	@echo "make excerpts-compact   worst paths and IR drop of the compact sign-off run (make excerpts for all)"
	@echo "make hold           hold account of the compact and release 1.0 databases (runs/hold_tables.rst)"
	@echo "make setup-compare  setup at SS of the compact database, flow against sign-off (runs/compact_setup.txt)"
	@echo "make ci             what continuous integration runs"

# Testbench
$(BENCH_BUILD)/Vkvu_tb: $(RTL_FILES) $(wildcard tb/*.sv) tb/bench.f rtl/files.f
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	    --top-module kvu_tb --Mdir $(BENCH_BUILD) -o Vkvu_tb \
	    -f rtl/files.f sim/cells/ICGx1_ASAP7_75t_R.sv sim/macros/*.sv -f tb/bench.f > $(BENCH_BUILD)/build.log 2>&1 \
	    || (tail -30 $(BENCH_BUILD)/build.log; exit 1)

.PHONY: bench
bench: $(BENCH_BUILD)/Vkvu_tb
	@pass=0; fail=0; \
	for run in $(RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(BENCH_BUILD)/$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_').log; \
	    timeout 120 $(BENCH_BUILD)/Vkvu_tb $$args +period_ns=1.25 > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then pass=$$((pass+1)); echo "PASS $$run"; \
	    else fail=$$((fail+1)); echo "FAIL $$run (see $$log)"; fi; \
	    grep -h "^FIGURE" $$log || true; \
	done; \
	echo "bench: $$pass passed, $$fail failed"; test $$fail -eq 0


# Continuous integration: each step is run, its verdict printed, and the count closes the log
CI_STEPS = ci-signoff ci-place ci-floorplan ci-equiv ci-early

.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p build
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step > build/$$step.log 2>&1; then pass=$$((pass+1)); echo "PASS $$step"; \
	    else fail=$$((fail+1)); echo "FAIL $$step"; tail -25 build/$$step.log; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; test $$fail -eq 0

# From release 1.1 on, CI builds and checks the compact engine.
ci-signoff: $(KIT_FILES)
	@mkdir -p build
	$(SIGNOFF) run signoff/kvu_engine_compact.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci

ci-place: compact-place

ci-floorplan: compact-check-floorplan

ci-equiv: equiv-compact

ci-early: compact-early

# Sign-off: the layout rebuilt to GDS, the own checks, then the whole sign-off run
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which later runs are held to.
# The feed points of the grid are written by the power grid stage and kept in the sign-off
# configuration, so the committed copy must equal the one just built.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

# Worst paths and IR drop of the databases, cut from sign-off runs (their --out folders; needs
# matplotlib): make excerpts for all three, excerpts-release-1.0 or excerpts-compact for one release
FROZEN_RUN ?= build/signoff/kvu_engine
ECO_RUN ?= build/signoff/kvu_engine-eco
COMPACT_RUN ?= build/signoff/kvu_engine-compact

.PHONY: excerpts excerpts-release-1.0 excerpts-compact
excerpts: excerpts-release-1.0 excerpts-compact

excerpts-release-1.0:
	python3 scripts/path_excerpts.py $(FROZEN_RUN) > runs/frozen_paths.txt.new && mv runs/frozen_paths.txt.new runs/frozen_paths.txt
	python3 scripts/path_excerpts.py $(ECO_RUN) > runs/eco_paths.txt.new && mv runs/eco_paths.txt.new runs/eco_paths.txt
	python3 scripts/ir_report.py $(FROZEN_RUN) $(FLOW_BUILD)/final.def signoff/kvu_engine.sources.toml doc/images/ir_frozen.png \
	    --title "Frozen database, static IR drop at the workload's power (TT)" > runs/frozen_ir.txt.new && mv runs/frozen_ir.txt.new runs/frozen_ir.txt
	python3 scripts/ir_report.py $(ECO_RUN) $(ECO_BUILD)/final.def signoff/kvu_engine.sources.toml doc/images/ir_eco.png \
	    --title "ECO database, static IR drop at the workload's power (TT)" > runs/eco_ir.txt.new && mv runs/eco_ir.txt.new runs/eco_ir.txt

excerpts-compact:
	python3 scripts/path_excerpts.py $(COMPACT_RUN) > runs/compact_paths.txt.new && mv runs/compact_paths.txt.new runs/compact_paths.txt
	python3 scripts/ir_report.py $(COMPACT_RUN) $(COMPACT_FLOW)/final.def signoff/kvu_engine_compact.sources.toml doc/images/ir_compact.png \
	    --title "Compact database, static IR drop at the workload's power (TT)" > runs/compact_ir.txt.new && mv runs/compact_ir.txt.new runs/compact_ir.txt

.PHONY: sources-check signoff signoff-frozen signoff-eco
sources-check: $(FLOW_BUILD)/power_sources.toml
	@tail -n +2 signoff/kvu_engine.sources.toml | cmp -s - $(FLOW_BUILD)/power_sources.toml \
	    && echo "PASS feed points of signoff/kvu_engine.sources.toml equal the grid's" \
	    || { echo "FAIL signoff/kvu_engine.sources.toml differs from $(FLOW_BUILD)/power_sources.toml"; exit 1; }

# Release 1.5 signs off the compact engine's layout with spare cells (signoff-spares), as releases 1.3
# and 1.4 did for their RTL; release 1.2 signed off its second layout (signoff-recovery) and release 1.1
# its first (signoff-compact). Release 1.0's frozen database, then the kit update on it, are signed off by
# signoff-release-1.0; each sign-off runs alone, since one run of this block takes most of the
# machine's memory.
signoff: signoff-spares

.PHONY: signoff-release-1.0
signoff-release-1.0: signoff-frozen signoff-eco

signoff-frozen: gds finish
	@status=0; \
	$(MAKE) --no-print-directory sources-check || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(SIGNOFF) run signoff/kvu_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

signoff-eco: eco views
	@status=0; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(SIGNOFF) run signoff/kvu_engine_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
