# Layout with spare cells (releases 1.3 and 1.4): the compact engine's placed database with spares, taken through the
# clock tree, routing, a hold ECO on sign-off's parasitics and finish, under build/spares
#
# Synthesis, floorplan, grid, scan and placement are the compact engine's (compact/compact.mk): the
# outline is sized for the netlist's cells at the starting utilization, with release 1.1's pin edges
# and order and SRAM arrangement.

SPARES_BUILD = build/spares
SPARES_FLOW = $(SPARES_BUILD)/flow
SPARES_SETTINGS = flow/settings.tcl compact/flow/settings.tcl recovery/flow/settings.tcl spares/flow/settings.tcl tools/layout_hooks.tcl

define spares_stage
$(SPARES_FLOW)/$1.md5: $3 kvu_always
	$$(call content_stamp,$$@,$2 $(SPARES_SETTINGS) $3)

$(SPARES_FLOW)/$1.odb: $(SPARES_FLOW)/$1.md5
	@mkdir -p $(SPARES_FLOW)/reports
	$$(PNR_RUN) $2 > $(SPARES_FLOW)/$1.log 2>&1 || (tail -20 $(SPARES_FLOW)/$1.log; exit 1)

.PHONY: spares-$1
spares-$1: $(SPARES_FLOW)/$1.odb
endef

# The hold ECO times on the parasitics that sign-off extracts from the routed database's DEF
SPARES_ROUTE_PARASITICS = $(SPARES_FLOW)/route_signoff/parasitics

$(eval $(call spares_stage,spares,spares/flow/spares.tcl,$(COMPACT_FLOW)/place.odb))
$(eval $(call spares_stage,cts,spares/flow/cts.tcl,$(SPARES_FLOW)/spares.odb spares/flow/restitch.tcl spares/flow/port_late.tcl flow/scenes.tcl $(CONSTRAINTS)))
$(eval $(call spares_stage,route,spares/flow/route.tcl,$(SPARES_FLOW)/cts.odb flow/scenes.tcl $(CONSTRAINTS)))
$(eval $(call spares_stage,eco,spares/flow/hold_eco.tcl,$(SPARES_FLOW)/route.odb $(SPARES_ROUTE_PARASITICS)/SS.spef $(SPARES_ROUTE_PARASITICS)/FF.spef flow/scenes.tcl $(CONSTRAINTS)))
$(eval $(call spares_stage,final,spares/flow/finish.tcl,$(SPARES_FLOW)/eco.odb flow/scenes.tcl $(CONSTRAINTS)))

$(SPARES_FLOW)/route.odb $(SPARES_FLOW)/eco.odb: THREADS = 8

$(SPARES_FLOW)/route.def: $(SPARES_FLOW)/route.odb ;

# Only the extraction of sign-off is wanted here. Its parasitics group also times the database,
# which is not read.
$(SPARES_ROUTE_PARASITICS)/SS.spef $(SPARES_ROUTE_PARASITICS)/FF.spef &: $(SPARES_FLOW)/route.def $(KIT_BUILD)/rcx_patterns.rules
	$(SIGNOFF) run signoff/kvu_engine_spares.toml --only parasitics -D layout=$(SPARES_FLOW)/route.def -j $(SIGNOFF_JOBS) \
	    --out $(SPARES_FLOW)/route_signoff > $(SPARES_FLOW)/route_signoff.log 2>&1 || (tail -20 $(SPARES_FLOW)/route_signoff.log; exit 1)
	@test -s $(SPARES_ROUTE_PARASITICS)/SS.spef && test -s $(SPARES_ROUTE_PARASITICS)/FF.spef

$(SPARES_FLOW)/final.def $(SPARES_FLOW)/kvu_engine.v: $(SPARES_FLOW)/final.odb ;

$(SPARES_FLOW)/gds.md5: $(SPARES_FLOW)/final.def kvu_always
	$(call content_stamp,$@,flow/merge_gds.py $(SPARES_FLOW)/final.def)

$(SPARES_FLOW)/final.gds: $(SPARES_FLOW)/gds.md5
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(SPARES_FLOW)/final.def -rd gds_file=$@ > $(SPARES_FLOW)/gds.log 2>&1 || (tail -20 $(SPARES_FLOW)/gds.log; exit 1)

.PHONY: spares
spares: $(SPARES_FLOW)/final.odb $(SPARES_FLOW)/final.gds

# Spare cell check, list and map
SPARES_CHECK_DEF ?= $(SPARES_FLOW)/final.def
SPARES_CHECKS_BUILD = $(SPARES_BUILD)/checks
SPARES_CHECK = python3 scripts/check_spares.py --settings spares/flow/settings.tcl --reach 20
SPARE_CELL = /^spare_c[0-9]+_r[0-9]+_[a-z0-9]+_[0-9]+$$/

.PHONY: spares-check spares-check-fault spares-report
spares-check: $(SPARES_CHECK_DEF)
	$(SPARES_CHECK) $<

# The check must fail on a copy with one spare cell removed (its pins dropped and the count
# fixed) and on a copy with a spare inverter's output joined to a signal net. Each failure must
# name the fault, since the check can fail on the untouched DEF for other reasons.
spares-check-fault: $(SPARES_CHECK_DEF)
	@mkdir -p $(SPARES_CHECKS_BUILD)
	@removed=$$(awk '/^COMPONENTS /{on=1} on && $$1 == "-" && $$2 ~ $(SPARE_CELL) {print $$2; exit}' $<); \
	joined=$$(awk '/^COMPONENTS /{on=1} on && $$1 == "-" && $$2 ~ $(SPARE_CELL) && $$2 ~ /_invx2_/ {print $$2; exit}' $<); \
	test -n "$$removed" -a -n "$$joined" || { echo "FAIL no spare cells in $<"; exit 1; }; \
	awk -v cell=$$removed '/^COMPONENTS /{on=1; print "COMPONENTS", $$2 - 1, ";"; next} /^END COMPONENTS/{on=0} \
	    on && $$1 == "-" && $$2 == cell {next} index($$0, "( " cell " ") {gsub("\\( " cell " [^ )]+ \\) ?", "")} {print}' \
	    $< > $(SPARES_CHECKS_BUILD)/removed_spare.def; \
	awk -v pin="( $$joined Y )" '/^NETS /{on=1} on && !done && $$1 == "-" && $$2 !~ /^spare_/ {sub(/- [^ ]+/, "& " pin); done=1} {print}' \
	    $< > $(SPARES_CHECKS_BUILD)/joined_output.def; \
	for fault in "removed_spare:modules: $$removed is missing" "joined_output:outputs: $$joined/Y is connected"; do \
	    def=$${fault%%:*}; finding="FAIL $${fault#*:}"; \
	    if $(SPARES_CHECK) $(SPARES_CHECKS_BUILD)/$$def.def > $(SPARES_CHECKS_BUILD)/$$def.log; then \
	        echo "FAIL the spare check passed $$def.def"; exit 1; \
	    elif ! grep -m1 "$$finding" $(SPARES_CHECKS_BUILD)/$$def.log; then \
	        echo "FAIL the spare check failed on $$def.def without naming the fault"; exit 1; \
	    else echo "PASS the spare check fails on $$def.def"; fi; \
	done

spares-report: $(SPARES_FLOW)/final.def
	@mkdir -p runs doc/images
	python3 scripts/spare_report.py $< runs/spare_list.csv doc/images/kvu_engine_spares_map.png \
	    --title "kvu_engine release 1.5: spare modules in the routed layout"

# Own checks of the database with spare cells
# The outline, pins, pin order and SRAM places are held to the placed compact database's DEF; floorplan
# and placement checks are the compact engine's, since the databases share them.

.PHONY: spares-check-frozen spares-check-frozen-fault spares-check-banned spares-scan-shift spares-check-targets spares-checks
spares-check-frozen: $(SPARES_FLOW)/final.def $(COMPACT_FLOW)/place.def
	python3 scripts/check_outline.py $(COMPACT_FLOW)/place.def $(SPARES_FLOW)/final.def

spares-check-banned: $(KIT_BUILD)/banned_cells.txt $(SPARES_FLOW)/final.def
	@set -o pipefail; python3 scripts/check_banned.py $(SPARES_FLOW)/final.def --banned $(KIT_BUILD)/banned_cells.txt | tail -1

spares-scan-shift: $(SPARES_FLOW)/final.odb
	$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(SPARES_CHECKS_BUILD) SCAN_DB=$(SPARES_FLOW)/final.odb

spares-check-targets: $(SPARES_FLOW)/final.odb
	TARGETS_SETTINGS=spares/flow/settings.tcl $(MAKE) --no-print-directory check-targets CHECKS_BUILD=$(SPARES_CHECKS_BUILD) \
	    TARGETS_DB=$(SPARES_FLOW)/final.odb

# The outline check must fail on a copy of the placed compact DEF with one SRAM or one pin moved
spares-check-frozen-fault: $(COMPACT_FLOW)/place.def
	@mkdir -p $(SPARES_CHECKS_BUILD)
	@sed -E '0,/(fakeram[^ ]* \+ [A-Z]+ \( )([0-9]+)/s//\11\2/' $< > $(SPARES_CHECKS_BUILD)/moved_macro.def
	@sed -E '/^PINS /,/^END PINS/{0,/(\+ FIXED \( )([0-9]+)/s//\11\2/}' $< > $(SPARES_CHECKS_BUILD)/moved_pin.def
	@for def in moved_macro moved_pin; do \
	    if python3 scripts/check_outline.py $< $(SPARES_CHECKS_BUILD)/$$def.def > $(SPARES_CHECKS_BUILD)/$$def.log; then \
	        echo "FAIL the outline check passed $$def.def"; exit 1; \
	    else grep -m1 FAIL $(SPARES_CHECKS_BUILD)/$$def.log; echo "PASS the outline check fails on $$def.def"; fi; \
	done

SPARES_CHECK_LIST = compact-xcheck spares-scan-shift compact-check-floorplan spares-check-targets spares-check-banned spares-check-frozen \
    spares-check-frozen-fault spares-check spares-check-fault

spares-checks:
	@mkdir -p $(SPARES_CHECKS_BUILD)
	@pass=0; fail=0; \
	for check in $(SPARES_CHECK_LIST); do \
	    if $(MAKE) --no-print-directory $$check > $(SPARES_CHECKS_BUILD)/$$check.out 2>&1; then pass=$$((pass+1)); echo "PASS $$check"; \
	    else fail=$$((fail+1)); echo "FAIL $$check (see $(SPARES_CHECKS_BUILD)/$$check.out)"; fi; \
	done; \
	echo "spares-checks: $$pass passed, $$fail failed"; test $$fail -eq 0

# Sign-off of the database with spare cells, with its hand-off views built first
SPARES_VIEWS = VIEW_DB=$(SPARES_FLOW)/final.odb VIEW_NAME=kvu_engine_spares VIEW_UNGATED_MEAN=shift

.PHONY: spares-views signoff-spares
spares-views: spares
	$(MAKE) --no-print-directory views $(SPARES_VIEWS)

signoff-spares: spares $(COMPACT_FLOW)/place.def
	@status=0; \
	$(MAKE) --no-print-directory views $(SPARES_VIEWS) || status=1; \
	$(MAKE) --no-print-directory compact-sources-check || status=1; \
	$(MAKE) --no-print-directory spares-checks || status=1; \
	$(SIGNOFF) run signoff/kvu_engine_spares.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Pictures of the database with spare cells
doc/images/kvu_engine_spares_routed.png: $(SPARES_FLOW)/final.def compact/flow/image.tcl
	IMAGE_DEF=$(SPARES_FLOW)/final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit compact/flow/image.tcl > $(SPARES_FLOW)/image_routed.log 2>&1 || (tail -20 $(SPARES_FLOW)/image_routed.log; exit 1)

.PHONY: spares-pictures
spares-pictures: doc/images/kvu_engine_spares_routed.png spares-report

# Worst paths and IR drop of the database with spare cells, cut from its sign-off run
SPARES_RUN ?= build/signoff/kvu_engine-spares

.PHONY: excerpts-spares
excerpts-spares:
	python3 scripts/path_excerpts.py $(SPARES_RUN) > runs/spares_paths.txt.new && mv runs/spares_paths.txt.new runs/spares_paths.txt
	python3 scripts/ir_report.py $(SPARES_RUN) $(SPARES_FLOW)/final.def signoff/kvu_engine_compact.sources.toml doc/images/ir_spares.png \
	    --title "Release 1.5 database, static IR drop at the workload's power (TT)" > runs/spares_ir.txt.new && mv runs/spares_ir.txt.new runs/spares_ir.txt
