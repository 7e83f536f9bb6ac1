# Layout stages of kvu_engine; the top Makefile includes this file and tools/tools.mk
#
# Each stage reads the database of the one before and writes its own under build/flow. A stage runs
# again when the content of its inputs changes: its stamp holds their checksums and is rewritten only
# when they differ, so a touched but unchanged file starts nothing.

FLOW_BUILD = build/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff

# Two makes on one build folder can write the same stamp, so each writes a temporary of its own
# and renames it. $PPID is the make that runs the recipe, the same for every line of it.
define content_stamp
@mkdir -p $(dir $1)
@{ md5sum $2; echo "$3"; } > $1.new.$$PPID
@if cmp -s $1.new.$$PPID $1; then rm -f $1.new.$$PPID; else mv $1.new.$$PPID $1; fi
endef

.PHONY: kvu_always
kvu_always:

# stage name, script, inputs beside the script and settings
define flow_stage
$(FLOW_BUILD)/$1.md5: $3 kvu_always
	$$(call content_stamp,$$@,$2 flow/settings.tcl $3)

$(FLOW_BUILD)/$1.odb: $(FLOW_BUILD)/$1.md5
	@mkdir -p $(FLOW_BUILD)
	$$(PNR_RUN) $2 > $(FLOW_BUILD)/$1.log 2>&1 || (tail -20 $(FLOW_BUILD)/$1.log; exit 1)

.PHONY: $1
$1: $(FLOW_BUILD)/$1.odb
endef

$(eval $(call flow_stage,floorplan,flow/floorplan.tcl,build/synth/kvu_engine.v constraints/kvu_engine_func.sdc))
$(eval $(call flow_stage,pdn,flow/pdn.tcl,$(FLOW_BUILD)/floorplan.odb))
$(eval $(call flow_stage,scan,flow/scan.tcl,$(FLOW_BUILD)/pdn.odb))
$(eval $(call flow_stage,stitch,flow/stitch.tcl,$(FLOW_BUILD)/scan.odb))
$(eval $(call flow_stage,place,flow/place.tcl,$(FLOW_BUILD)/stitch.odb constraints/kvu_engine_func.sdc))

CONSTRAINTS = constraints/kvu_engine_func.sdc constraints/kvu_engine_shift.sdc
$(eval $(call flow_stage,cts,flow/cts.tcl,$(FLOW_BUILD)/place.odb flow/scenes.tcl flow/restitch.tcl $(CONSTRAINTS)))
$(eval $(call flow_stage,route,flow/route.tcl,$(FLOW_BUILD)/cts.odb flow/scenes.tcl $(CONSTRAINTS)))
$(eval $(call flow_stage,final,flow/finish.tcl,$(FLOW_BUILD)/route.odb flow/scenes.tcl $(CONSTRAINTS)))

# Detailed routing takes 8 threads
$(FLOW_BUILD)/route.odb: THREADS = 8

$(FLOW_BUILD)/floorplan.def: $(FLOW_BUILD)/floorplan.odb ;
$(FLOW_BUILD)/power_sources.toml: $(FLOW_BUILD)/pdn.odb ;
$(FLOW_BUILD)/place.def: $(FLOW_BUILD)/place.odb ;
$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.odb ;

# GDS
KLAYOUT ?= klayout

$(FLOW_BUILD)/gds.md5: $(FLOW_BUILD)/final.def kvu_always
	$(call content_stamp,$@,flow/merge_gds.py $(FLOW_BUILD)/final.def)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.md5
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ > $(FLOW_BUILD)/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/gds.log; exit 1)

.PHONY: gds
gds: $(FLOW_BUILD)/final.gds

# Picture
$(FLOW_BUILD)/kvu_engine.png: $(FLOW_BUILD)/place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1 || (tail -20 $(FLOW_BUILD)/image.log; exit 1)

$(FLOW_BUILD)/kvu_engine_routed.png: $(FLOW_BUILD)/final.def flow/image.tcl
	IMAGE_DEF=$(FLOW_BUILD)/final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/image_routed.log 2>&1 || (tail -20 $(FLOW_BUILD)/image_routed.log; exit 1)

.PHONY: image finish
image: $(FLOW_BUILD)/kvu_engine.png
finish: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/kvu_engine_routed.png

# Floorplan and scan targets, on the floorplan and on the placed design
.PHONY: check-floorplan
check-floorplan: $(FLOW_BUILD)/floorplan.def $(FLOW_BUILD)/place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_BUILD)/floorplan.def $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(FLOW_BUILD)/check_floorplan.log; test $$status -eq 0
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_BUILD)/place.def $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_placed.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(FLOW_BUILD)/check_placed.log; test $$status -eq 0

# Early sign-off on the placed design
.PHONY: early
early: $(FLOW_BUILD)/place.def
	$(SIGNOFF) run signoff/kvu_engine.toml --early $(FLOW_BUILD)/place.def

.PHONY: flow
flow: place image check-floorplan

# Placement picture by unit for the README (needs matplotlib)
doc/images/kvu_engine_placed.png: $(FLOW_BUILD)/final.def scripts/placement_picture.py flow/settings.tcl
	python3 scripts/placement_picture.py $(FLOW_BUILD)/final.def $@ > $(FLOW_BUILD)/placement_picture.log 2>&1 || (tail -20 $(FLOW_BUILD)/placement_picture.log; exit 1)

.PHONY: picture
picture: doc/images/kvu_engine_placed.png
