# Kit update by ECO on the frozen routed database; the top Makefile includes this file after
# flow/flow.mk and scripts/kit.mk
#
# The frozen database is the flow's build/flow/final.odb, rebuilt by `make frozen`. The ECO reads it
# with the updated kit of build/kit and writes its own database, DEF, netlist and GDS under build/eco.

ECO_BUILD = build/eco
ECO_SCENES = flow/settings.tcl flow/scenes.tcl $(CONSTRAINTS)

# ECO stage name, script, inputs
define eco_stage
$(ECO_BUILD)/$1.md5: $3 kvu_always
	$$(call content_stamp,$$@,$2 $(ECO_SCENES) $3)

$(ECO_BUILD)/$1.odb: $(ECO_BUILD)/$1.md5
	@mkdir -p $(ECO_BUILD)
	$$(subst -threads $$(THREADS),-threads $$(ECO_THREADS),$$(PNR_RUN)) $2 > $(ECO_BUILD)/$1.log 2>&1 || (tail -20 $(ECO_BUILD)/$1.log; exit 1)
endef

$(eval $(call eco_stage,edit,eco/edit.tcl,$(FLOW_BUILD)/final.odb $(KIT_FILES)))
$(eval $(call eco_stage,final,eco/repair.tcl,$(ECO_BUILD)/edit.odb $(KIT_FILES)))

# Both stages route, so they take 8 threads as the flow's routing does. The count is set in the
# command alone, so that the frozen database is built as by `make frozen` whichever target starts it.
ECO_THREADS = 8

$(ECO_BUILD)/final.def $(ECO_BUILD)/kvu_engine.v: $(ECO_BUILD)/final.odb ;

$(ECO_BUILD)/gds.md5: $(ECO_BUILD)/final.def kvu_always
	$(call content_stamp,$@,flow/merge_gds.py $(ECO_BUILD)/final.def)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.md5
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ > $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; exit 1)

# The frozen database: routed, with its netlist, DEF and GDS
.PHONY: frozen eco
frozen: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds

eco: frozen $(ECO_BUILD)/final.gds

# Own checks of the ECO database
# The SRAMs keep the frozen places and orientations, and no banned cell is left. Each fault target
# passes only when its check fails on a damaged copy or on the frozen database.
.PHONY: check-macros check-macros-fault check-eco
check-macros: $(ECO_BUILD)/final.def $(FLOW_BUILD)/final.def
	python3 scripts/check_macros.py $(FLOW_BUILD)/final.def $(ECO_BUILD)/final.def

check-macros-fault: $(FLOW_BUILD)/final.def
	@sed -E '0,/(fakeram[^ ]* \+ [A-Z]+ \( )([0-9]+)/s//\11\2/' $(FLOW_BUILD)/final.def > $(ECO_BUILD)/moved_macro.def
	@if python3 scripts/check_macros.py $(FLOW_BUILD)/final.def $(ECO_BUILD)/moved_macro.def; then \
	    echo "FAIL the macro check passed a moved SRAM"; exit 1; else echo "PASS the macro check fails on a moved SRAM"; fi

.PHONY: check-banned-frozen scan-shift-eco check-targets-eco eco-checks
check-banned-frozen: $(KIT_BUILD)/banned_cells.txt $(FLOW_BUILD)/final.def
	@if python3 scripts/check_banned.py $(FLOW_BUILD)/final.def --banned $(KIT_BUILD)/banned_cells.txt > $(ECO_BUILD)/banned_frozen.log 2>&1; then \
	    echo "FAIL the banned-cell check passed the frozen database"; exit 1; \
	else tail -1 $(ECO_BUILD)/banned_frozen.log; echo "PASS the banned-cell check fails on the frozen database"; fi

# The ECO keeps the chains of the clock tree stage.
scan-shift-eco: $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO_BUILD)/final.odb SCAN_CHAINS=$(FLOW_BUILD)/scan_chains_cts.txt

check-targets-eco: $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory check-targets TARGETS_DB=$(ECO_BUILD)/final.odb

# Own checks of the ECO, one verdict each
ECO_CHECKS = check-kit check-kit-fault check-banned check-banned-frozen check-macros check-macros-fault \
    scan-shift-eco check-targets-eco equiv-eco equiv-eco-fault

eco-checks:
	@mkdir -p $(CHECKS_BUILD)
	@pass=0; fail=0; \
	for check in $(ECO_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(CHECKS_BUILD)/$$check.out 2>&1; then pass=$$((pass+1)); echo "PASS $$check"; \
	    else fail=$$((fail+1)); echo "FAIL $$check (see $(CHECKS_BUILD)/$$check.out)"; fi; \
	done; \
	echo "eco-checks: $$pass passed, $$fail failed"; test $$fail -eq 0
