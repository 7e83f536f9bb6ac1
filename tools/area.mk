# Area account of kvu_engine: each unit synthesized alone, then the account of runs/area.rst
# The top Makefile includes this file after tools/tools.mk and flow/flow.mk

AREA_BUILD = build/area

# Units as path=module/PARAMETER=VALUE; top is the top level's own logic. Each unit is synthesized
# with the units directly below it as black boxes.
AREA_UNITS = top=kvu_engine/INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) \
    u_ring=kvu_config_ring \
    u_front=kvu_front/INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) \
    u_front.u_ingress=kvu_ingress \
    u_front.u_hash=kvu_hash/SIDE_BITS=9 \
    u_front.u_log=kvu_log_writer \
    u_front.u_axi=kvu_axi_master \
    u_front.u_cpl=kvu_completion \
    u_front.u_config=kvu_config_core \
    u_front.u_staging=kvu_value_staging \
    u_lookup=kvu_lookup/INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) \
    u_lookup.u_table=kvu_inflight_table/INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) \
    u_lookup.u_persist=kvu_persist_queue \
    u_lookup.u_cache=kvu_bucket_cache/INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) \
    u_lookup.u_retry=kvu_retry_queue/INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) \
    u_lookup.u_select=kvu_slot_select/INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) \
    u_lookup.u_keycheck=kvu_key_check/INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) \
    u_lookup.u_fill=kvu_fill_buffer/INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) \
    u_lookup.u_commit=kvu_commit/INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) \
    u_lookup.u_arbiter=kvu_stage3_arbiter
AREA_PATHS = $(foreach unit,$(AREA_UNITS),$(firstword $(subst =, ,$(unit))))
AREA_INPUTS = $(RTL_FILES) tools/unit_area.tcl tools/area.mk flow/settings.tcl constraints/kvu_engine_func.sdc

define unit_area
$(AREA_BUILD)/$1/cells.txt: $(AREA_INPUTS)
	@mkdir -p $$(@D)
	AREA_UNITS="$(AREA_UNITS)" THREADS=$(THREADS) $(SYNTH) tools/unit_area.tcl $(AREA_BUILD)/$1 $1 $(RTL_FILES) \
	    > $(AREA_BUILD)/$1/synth.log 2>&1 || (tail -20 $(AREA_BUILD)/$1/synth.log; exit 1)
endef
$(foreach path,$(AREA_PATHS),$(eval $(call unit_area,$(path))))

.PHONY: unit-area
unit-area: $(foreach path,$(AREA_PATHS),$(AREA_BUILD)/$(path)/cells.txt)
	@for path in $(AREA_PATHS); do printf '%-22s %s\n' $$path "$$(grep -E '^(cells|area) ' $(AREA_BUILD)/$$path/results.txt | tr '\n' ' ')"; done

# Account
# It reads the synthesis and layout databases as they stand and rebuilds neither.
AREA_ACCOUNT = python3 scripts/area_account.py --build build --units $(AREA_PATHS)

.PHONY: area-account area-account-fault
area-account: unit-area
	$(AREA_ACCOUNT) --unit-dir $(AREA_BUILD) --output runs/area.rst

# The account must stop on a damaged input: here a unit's cell list with one line cut short
area-account-fault: unit-area
	@rm -rf $(AREA_BUILD)/fault && mkdir -p $(AREA_BUILD)/fault
	@for path in $(AREA_PATHS); do cp -r $(AREA_BUILD)/$$path $(AREA_BUILD)/fault/; done
	@awk '!done && /_ASAP7_75t_R$$/ { $$2 = ""; done = 1 } 1' $(AREA_BUILD)/u_ring/cells.txt > $(AREA_BUILD)/fault/u_ring/cells.txt
	@if $(AREA_ACCOUNT) --unit-dir $(AREA_BUILD)/fault --output $(AREA_BUILD)/fault/area.rst \
	    > $(AREA_BUILD)/fault/account.log 2>&1; then \
	    echo "FAIL the area account passed a damaged cell list"; exit 1; \
	else tail -1 $(AREA_BUILD)/fault/account.log; echo "PASS the area account fails on a damaged cell list"; fi
