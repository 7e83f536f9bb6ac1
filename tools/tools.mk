# Tool commands of the kvu_engine flow; the top Makefile includes this file and flow/flow.mk

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
THREADS ?= 4
INFLIGHT_ENTRIES ?= 32

# Command lines
SYNTH_RUN = THREADS=$(THREADS) INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) $(SYNTH) tools/synth.tcl
SYNTH_COMPACT_RUN = THREADS=$(THREADS) INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) $(SYNTH) tools/synth_compact.tcl
PNR_RUN = LAYOUT_HOOKS=tools/layout_hooks.tcl $(PNR) -threads $(THREADS) -no_splash -exit
SIM_RUN = $(SIM) sim
EQUIV_RUN = $(EQUIV) --config

# Synthesis
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/settings.tcl constraints/kvu_engine_func.sdc

build/synth/synth.md5: kvu_always
	$(call content_stamp,$@,$(SYNTH_INPUTS),INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES))

build/synth/kvu_engine.v: build/synth/synth.md5
	@mkdir -p $(@D)
	$(SYNTH_RUN) build/synth $(RTL_FILES) > build/synth/synth.log 2>&1 || (tail -20 build/synth/synth.log; exit 1)
	@grep -h "FLOW-040" build/synth/synth.log
	@cat build/synth/vt.txt

.PHONY: synth
synth: build/synth/kvu_engine.v

# Equivalence
include tools/equiv.mk
