# Layout of release 1.2: the compact engine's placed database taken again through the clock tree,
# routing and finish with the hold-buffer recovery of recovery/flow, under build/recovery
#
# Synthesis, floorplan, grid, scan and placement are the compact engine's (compact/compact.mk), so
# the outline, pins, SRAM places and placement before the tree are release 1.1's.

RECOVERY_BUILD = build/recovery
RECOVERY_FLOW = $(RECOVERY_BUILD)/flow
RECOVERY_SETTINGS = flow/settings.tcl compact/flow/settings.tcl recovery/flow/settings.tcl tools/layout_hooks.tcl

define recovery_stage
$(RECOVERY_FLOW)/$1.md5: $3 kvu_always
	$$(call content_stamp,$$@,$2 $(RECOVERY_SETTINGS) $3)

$(RECOVERY_FLOW)/$1.odb: $(RECOVERY_FLOW)/$1.md5
	@mkdir -p $(RECOVERY_FLOW)/reports
	$$(PNR_RUN) $2 > $(RECOVERY_FLOW)/$1.log 2>&1 || (tail -20 $(RECOVERY_FLOW)/$1.log; exit 1)

.PHONY: recovery-$1
recovery-$1: $(RECOVERY_FLOW)/$1.odb
endef

$(eval $(call recovery_stage,cts,recovery/flow/cts.tcl,$(COMPACT_FLOW)/place.odb recovery/flow/restitch.tcl flow/scenes.tcl $(CONSTRAINTS)))
$(eval $(call recovery_stage,route,recovery/flow/route.tcl,$(RECOVERY_FLOW)/cts.odb flow/scenes.tcl $(CONSTRAINTS)))
$(eval $(call recovery_stage,eco,recovery/flow/hold_eco.tcl,$(RECOVERY_FLOW)/route.odb flow/scenes.tcl $(CONSTRAINTS)))
$(eval $(call recovery_stage,final,recovery/flow/finish.tcl,$(RECOVERY_FLOW)/eco.odb flow/scenes.tcl $(CONSTRAINTS)))

$(RECOVERY_FLOW)/route.odb $(RECOVERY_FLOW)/eco.odb: THREADS = 8

$(RECOVERY_FLOW)/final.def $(RECOVERY_FLOW)/kvu_engine.v: $(RECOVERY_FLOW)/final.odb ;

$(RECOVERY_FLOW)/gds.md5: $(RECOVERY_FLOW)/final.def kvu_always
	$(call content_stamp,$@,flow/merge_gds.py $(RECOVERY_FLOW)/final.def)

$(RECOVERY_FLOW)/final.gds: $(RECOVERY_FLOW)/gds.md5
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(RECOVERY_FLOW)/final.def -rd gds_file=$@ > $(RECOVERY_FLOW)/gds.log 2>&1 || (tail -20 $(RECOVERY_FLOW)/gds.log; exit 1)

.PHONY: recovery
recovery: $(RECOVERY_FLOW)/final.odb $(RECOVERY_FLOW)/final.gds

# Own checks of the release 1.2 database
# The outline, pins, pin order and SRAM places are held to release 1.1's DEF; floorplan and
# placement checks are the compact engine's, since both databases share them.
RECOVERY_CHECKS_BUILD = $(RECOVERY_BUILD)/checks

.PHONY: recovery-check-frozen recovery-check-frozen-fault recovery-check-banned recovery-scan-shift recovery-check-targets recovery-checks
recovery-check-frozen: $(RECOVERY_FLOW)/final.def $(COMPACT_FLOW)/final.def
	python3 scripts/check_outline.py $(COMPACT_FLOW)/final.def $(RECOVERY_FLOW)/final.def

# The outline check must fail on a copy of release 1.1's DEF with one SRAM or one pin moved.
recovery-check-frozen-fault: $(COMPACT_FLOW)/final.def
	@mkdir -p $(RECOVERY_CHECKS_BUILD)
	@sed -E '0,/(fakeram[^ ]* \+ [A-Z]+ \( )([0-9]+)/s//\11\2/' $< > $(RECOVERY_CHECKS_BUILD)/moved_macro.def
	@sed -E '/^PINS /,/^END PINS/{0,/(\+ FIXED \( )([0-9]+)/s//\11\2/}' $< > $(RECOVERY_CHECKS_BUILD)/moved_pin.def
	@for def in moved_macro moved_pin; do \
	    if python3 scripts/check_outline.py $< $(RECOVERY_CHECKS_BUILD)/$$def.def > $(RECOVERY_CHECKS_BUILD)/$$def.log; then \
	        echo "FAIL the outline check passed $$def.def"; exit 1; \
	    else grep -m1 FAIL $(RECOVERY_CHECKS_BUILD)/$$def.log; echo "PASS the outline check fails on $$def.def"; fi; \
	done

recovery-check-banned: $(KIT_BUILD)/banned_cells.txt $(RECOVERY_FLOW)/final.def
	@set -o pipefail; python3 scripts/check_banned.py $(RECOVERY_FLOW)/final.def --banned $(KIT_BUILD)/banned_cells.txt | tail -1

recovery-scan-shift: $(RECOVERY_FLOW)/final.odb
	$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(RECOVERY_CHECKS_BUILD) SCAN_DB=$(RECOVERY_FLOW)/final.odb

recovery-check-targets: $(RECOVERY_FLOW)/final.odb
	TARGETS_SETTINGS=recovery/flow/settings.tcl $(MAKE) --no-print-directory check-targets CHECKS_BUILD=$(RECOVERY_CHECKS_BUILD) \
	    TARGETS_DB=$(RECOVERY_FLOW)/final.odb

RECOVERY_CHECK_LIST = compact-xcheck recovery-scan-shift compact-check-floorplan recovery-check-targets recovery-check-banned recovery-check-frozen \
    recovery-check-frozen-fault

recovery-checks:
	@mkdir -p $(RECOVERY_CHECKS_BUILD)
	@pass=0; fail=0; \
	for check in $(RECOVERY_CHECK_LIST); do \
	    if $(MAKE) --no-print-directory $$check > $(RECOVERY_CHECKS_BUILD)/$$check.out 2>&1; then pass=$$((pass+1)); echo "PASS $$check"; \
	    else fail=$$((fail+1)); echo "FAIL $$check (see $(RECOVERY_CHECKS_BUILD)/$$check.out)"; fi; \
	done; \
	echo "recovery-checks: $$pass passed, $$fail failed"; test $$fail -eq 0

# Sign-off of the release 1.2 database, with its hand-off views built first
RECOVERY_VIEWS = VIEW_DB=$(RECOVERY_FLOW)/final.odb VIEW_NAME=kvu_engine_recovery VIEW_UNGATED_MEAN=shift

.PHONY: recovery-views signoff-recovery
recovery-views: recovery
	$(MAKE) --no-print-directory views $(RECOVERY_VIEWS)

signoff-recovery: recovery $(COMPACT_FLOW)/final.def
	@status=0; \
	$(MAKE) --no-print-directory views $(RECOVERY_VIEWS) || status=1; \
	$(MAKE) --no-print-directory compact-sources-check || status=1; \
	$(MAKE) --no-print-directory recovery-checks || status=1; \
	$(SIGNOFF) run signoff/kvu_engine_recovery.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Pictures of the release 1.2 database
doc/images/kvu_engine_recovery_routed.png: $(RECOVERY_FLOW)/final.def compact/flow/image.tcl
	IMAGE_DEF=$(RECOVERY_FLOW)/final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit compact/flow/image.tcl > $(RECOVERY_FLOW)/image_routed.log 2>&1 || (tail -20 $(RECOVERY_FLOW)/image_routed.log; exit 1)

doc/images/kvu_engine_recovery_placed.png: $(RECOVERY_FLOW)/final.def scripts/placement_picture.py flow/settings.tcl
	python3 scripts/placement_picture.py $(RECOVERY_FLOW)/final.def $@ > $(RECOVERY_FLOW)/placement_picture.log 2>&1 || (tail -20 $(RECOVERY_FLOW)/placement_picture.log; exit 1)

.PHONY: recovery-pictures
recovery-pictures: doc/images/kvu_engine_recovery_placed.png doc/images/kvu_engine_recovery_routed.png
