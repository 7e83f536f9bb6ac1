# Hold account of the compact and the release 1.0 databases (runs/hold.rst); the top Makefile
# includes this file after compact/compact.mk. Nothing in either database is changed.
#
#   make hold    dumps each database's clocks, hold paths and netlist, then writes runs/hold_tables.rst
#
# Each database is read three ways: the clock-tree database with placement estimates (the view of
# the clock-tree stage's repair), the final database on a fresh global route (the view of the route
# stage's repair) and the final database extracted (the view of the finished layout).

HOLD_BUILD = build/hold
HOLD_INPUTS = scripts/hold_dump.tcl flow/scenes.tcl

define hold_dump
@mkdir -p $(HOLD_BUILD)/$1
HOLD_SETTINGS=$2 HOLD_DB=$3 HOLD_WIRES=$4 HOLD_ROUTE_SCRIPT=$5 HOLD_OUT=$(HOLD_BUILD)/$1 \
    $(PNR_RUN) scripts/hold_dump.tcl > $(HOLD_BUILD)/$1.log 2>&1 \
    || (tail -20 $(HOLD_BUILD)/$1.log; exit 1)
@grep -q "^hold_dump: done" $(HOLD_BUILD)/$1.log || { echo "hold: $1 did not finish"; exit 1; }
endef

$(HOLD_BUILD)/compact_cts/summary.txt: $(COMPACT_FLOW)/cts.odb $(HOLD_INPUTS) compact/flow/settings.tcl
	$(call hold_dump,compact_cts,compact/flow/settings.tcl,$<,estimate,-)

$(HOLD_BUILD)/compact_global/summary.txt: $(COMPACT_FLOW)/final.odb $(HOLD_INPUTS) compact/flow/settings.tcl compact/flow/route.tcl
	$(call hold_dump,compact_global,compact/flow/settings.tcl,$<,global,compact/flow/route.tcl)

$(HOLD_BUILD)/compact_final/summary.txt: $(COMPACT_FLOW)/final.odb $(HOLD_INPUTS) compact/flow/settings.tcl
	$(call hold_dump,compact_final,compact/flow/settings.tcl,$<,extract,-)

$(HOLD_BUILD)/frozen_cts/summary.txt: $(FLOW_BUILD)/cts.odb $(HOLD_INPUTS) flow/settings.tcl
	$(call hold_dump,frozen_cts,flow/settings.tcl,$<,estimate,-)

$(HOLD_BUILD)/frozen_global/summary.txt: $(FLOW_BUILD)/final.odb $(HOLD_INPUTS) flow/settings.tcl flow/route.tcl
	$(call hold_dump,frozen_global,flow/settings.tcl,$<,global,flow/route.tcl)

$(HOLD_BUILD)/frozen_final/summary.txt: $(FLOW_BUILD)/final.odb $(HOLD_INPUTS) flow/settings.tcl
	$(call hold_dump,frozen_final,flow/settings.tcl,$<,extract,-)

HOLD_VIEWS = compact_cts compact_global compact_final frozen_cts frozen_global frozen_final

runs/hold_tables.rst: $(foreach view,$(HOLD_VIEWS),$(HOLD_BUILD)/$(view)/summary.txt) scripts/hold_account.py scripts/area_account.py
	python3 scripts/hold_account.py $(foreach view,$(HOLD_VIEWS),--$(subst _,-,$(view)) $(HOLD_BUILD)/$(view)) \
	    --probe-list $(HOLD_BUILD)/probe_met.txt --probe-needed $(HOLD_BUILD)/probe_needed.txt > $@.new
	@mv $@.new $@

# Repair probe: the clock-tree database's hold buffers taken off the hops that meet the margin
# without them and off those that miss it, and the clock-tree stage's hold repair run again
runs/hold_probe.txt: runs/hold_tables.rst scripts/hold_repair_probe.tcl $(COMPACT_FLOW)/cts.odb
	HOLD_SETTINGS=compact/flow/settings.tcl HOLD_DB=$(COMPACT_FLOW)/cts.odb HOLD_PROBE_MET=$(HOLD_BUILD)/probe_met.txt \
	    HOLD_PROBE_NEEDED=$(HOLD_BUILD)/probe_needed.txt HOLD_PROBE_SETS="met needed" HOLD_OUT=$(HOLD_BUILD)/probe \
	    $(PNR_RUN) scripts/hold_repair_probe.tcl > $(HOLD_BUILD)/probe.log 2>&1 || (tail -20 $(HOLD_BUILD)/probe.log; exit 1)
	@grep -q "^hold_repair_probe: done" $(HOLD_BUILD)/probe.log
	{ echo "Hold repair probe on the compact clock-tree database, written by make hold (scripts/hold_repair_probe.tcl); do not edit."; \
	  cat $(HOLD_BUILD)/probe/probe_met_needed.txt; } > $@

.PHONY: hold
hold: runs/hold_tables.rst runs/hold_probe.txt

# Stage probe: the clock-tree stage run once more in a scratch folder, on a copy of the placed
# database, with the hold slack of the hops that meet the margin without their buffers recorded
# before and after its hold repair (runs/hold_stage.txt). About fifteen minutes.
HOLD_STAGE = $(HOLD_BUILD)/stage

runs/hold_stage.txt: runs/hold_tables.rst scripts/hold_stage_probe.tcl scripts/hold_stage_summary.py $(COMPACT_FLOW)/place.odb compact/flow/cts.tcl
	rm -rf $(HOLD_STAGE)
	mkdir -p $(HOLD_STAGE)/build/compact/flow/reports
	ln -s $(CURDIR)/compact $(CURDIR)/flow $(CURDIR)/constraints $(HOLD_STAGE)/
	cp -a build/kit $(HOLD_STAGE)/build/
	cp $(COMPACT_FLOW)/place.odb $(HOLD_STAGE)/build/compact/flow/
	cd $(HOLD_STAGE) && HOLD_STAGE_SCRIPT=compact/flow/cts.tcl HOLD_PROBE_LIST=$(abspath $(HOLD_BUILD))/probe_met.txt \
	    HOLD_PROBE_OUT=$(abspath $(HOLD_BUILD))/stage_cts.tsv $(PNR_RUN) $(CURDIR)/scripts/hold_stage_probe.tcl > ../stage.log 2>&1 \
	    || (tail -20 ../stage.log; exit 1)
	@grep -q "^hold_stage_probe: done" $(HOLD_BUILD)/stage.log
	python3 scripts/hold_stage_summary.py $(HOLD_BUILD)/stage_cts.tsv > $@.new
	@mv $@.new $@

.PHONY: hold-stage
hold-stage: runs/hold_stage.txt

# Hold account of the release 1.2 database against release 1.1's (runs/recovery_hold_tables.rst)
$(HOLD_BUILD)/recovery_cts/summary.txt: $(RECOVERY_FLOW)/cts.odb $(HOLD_INPUTS) recovery/flow/settings.tcl
	$(call hold_dump,recovery_cts,recovery/flow/settings.tcl,$<,estimate,-)

$(HOLD_BUILD)/recovery_final/summary.txt: $(RECOVERY_FLOW)/final.odb $(HOLD_INPUTS) recovery/flow/settings.tcl
	$(call hold_dump,recovery_final,recovery/flow/settings.tcl,$<,extract,-)

runs/recovery_hold_tables.rst: $(foreach view,compact_cts compact_final recovery_cts recovery_final,$(HOLD_BUILD)/$(view)/summary.txt) \
        scripts/hold_account.py scripts/area_account.py
	python3 scripts/hold_account.py --compare "release 1.1, clock tree, estimated wires=$(HOLD_BUILD)/compact_cts" \
	    "release 1.2, clock tree, estimated wires=$(HOLD_BUILD)/recovery_cts" \
	    "release 1.1, routed, extracted=$(HOLD_BUILD)/compact_final" \
	    "release 1.2, routed, extracted=$(HOLD_BUILD)/recovery_final" > $@.new
	@mv $@.new $@

.PHONY: hold-recovery
hold-recovery: runs/recovery_hold_tables.rst

# Hold account of the release 1.3 database against release 1.2's (runs/spares_hold_tables.rst)
$(HOLD_BUILD)/spares_cts/summary.txt: $(SPARES_FLOW)/cts.odb $(HOLD_INPUTS) spares/flow/settings.tcl
	$(call hold_dump,spares_cts,spares/flow/settings.tcl,$<,estimate,-)

$(HOLD_BUILD)/spares_final/summary.txt: $(SPARES_FLOW)/final.odb $(HOLD_INPUTS) spares/flow/settings.tcl
	$(call hold_dump,spares_final,spares/flow/settings.tcl,$<,extract,-)

runs/spares_hold_tables.rst: $(foreach view,recovery_cts recovery_final spares_cts spares_final,$(HOLD_BUILD)/$(view)/summary.txt) \
        scripts/hold_account.py scripts/area_account.py
	python3 scripts/hold_account.py --compare "release 1.2, clock tree, estimated wires=$(HOLD_BUILD)/recovery_cts" \
	    "release 1.3, clock tree, estimated wires=$(HOLD_BUILD)/spares_cts" \
	    "release 1.2, routed, extracted=$(HOLD_BUILD)/recovery_final" \
	    "release 1.3, routed, extracted=$(HOLD_BUILD)/spares_final" > $@.new
	@mv $@.new $@

.PHONY: hold-spares
hold-spares: runs/spares_hold_tables.rst
