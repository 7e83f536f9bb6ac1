# Flow against sign-off: setup slack at SS of every endpoint of the routed compact database, as the
# flow's timer reads it, with one difference from sign-off's set-up taken away at a time, and as
# the sign-off run in COMPACT_RUN reports it (runs/compact_setup.txt). The top Makefile includes this
# file after compact/compact.mk. Nothing in the database is changed.

COMPARE_BUILD = build/compare
COMPARE_SETTINGS = compact/flow/settings.tcl
COMPARE_RUN ?= build/signoff/kvu_engine-compact

define compare_flow
$(COMPARE_BUILD)/endpoints_$1.txt: $(COMPACT_FLOW)/final.odb scripts/setup_compare.tcl flow/scenes.tcl $(COMPARE_SETTINGS)
	@mkdir -p $(COMPARE_BUILD)
	SETUP_SETTINGS=$(COMPARE_SETTINGS) SETUP_DB=$$< SETUP_VARIANT=$1 SETUP_OUT=$(COMPARE_BUILD) \
	    $(PNR_RUN) scripts/setup_compare.tcl > $(COMPARE_BUILD)/$1.log 2>&1 || (tail -20 $(COMPARE_BUILD)/$1.log; exit 1)
	@grep -q "^setup_compare: done" $(COMPARE_BUILD)/$1.log
endef
$(foreach variant,flow one_corner cuts,$(eval $(call compare_flow,$(variant))))

$(COMPARE_BUILD)/endpoints_sta_flow_spef.txt: $(COMPACT_FLOW)/final.odb scripts/setup_sta.tcl $(COMPARE_SETTINGS)
	@mkdir -p $(COMPARE_BUILD)
	SETUP_SETTINGS=$(COMPARE_SETTINGS) SETUP_NETLIST=$(COMPACT_FLOW)/kvu_engine.v SETUP_SPEF=$(COMPACT_FLOW)/kvu_engine.spef \
	    SETUP_LABEL=sta_flow_spef SETUP_OUT=$(COMPARE_BUILD) \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/setup_sta.tcl > $(COMPARE_BUILD)/sta_flow_spef.log 2>&1 \
	    || (tail -20 $(COMPARE_BUILD)/sta_flow_spef.log; exit 1)
	@grep -q "^setup_sta: done" $(COMPARE_BUILD)/sta_flow_spef.log

$(COMPARE_BUILD)/endpoints_sta_own_extraction.txt: $(COMPACT_FLOW)/final.def scripts/setup_sta.tcl $(COMPARE_SETTINGS)
	@mkdir -p $(COMPARE_BUILD)
	SETUP_SETTINGS=$(COMPARE_SETTINGS) SETUP_DEF=$(COMPACT_FLOW)/final.def SETUP_SPEF=extract \
	    SETUP_LABEL=sta_own_extraction SETUP_OUT=$(COMPARE_BUILD) \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/setup_sta.tcl > $(COMPARE_BUILD)/sta_own_extraction.log 2>&1 \
	    || (tail -20 $(COMPARE_BUILD)/sta_own_extraction.log; exit 1)
	@grep -q "^setup_sta: done" $(COMPARE_BUILD)/sta_own_extraction.log

COMPARE_LISTS = $(foreach variant,flow one_corner cuts sta_flow_spef sta_own_extraction,$(COMPARE_BUILD)/endpoints_$(variant).txt)

.PHONY: setup-compare
setup-compare: $(COMPARE_LISTS) scripts/setup_compare.py
	@test -f $(COMPARE_RUN)/timing/func/SS/sta.tsv || { echo "setup-compare: no sign-off run in $(COMPARE_RUN)"; exit 1; }
	python3 scripts/setup_compare.py $(COMPARE_BUILD) $(COMPARE_RUN) $(COMPACT_FLOW)/kvu_engine.spef \
	    $(COMPARE_BUILD)/sta_own_extraction.spef > runs/compact_setup.txt.new
	@mv runs/compact_setup.txt.new runs/compact_setup.txt
