# Changed kit: banned cells and M2 to M4 capacitance at 1.12x, written from the installed kit

FLOW_HOME ?= /opt/orfs/flow
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_BUILD = build/kit
KIT_FILES = $(addprefix $(KIT_BUILD)/,banned_cells.txt banned_cells.tcl rcx_patterns.rules setRC.tcl kit_update.txt)
KIT_SOURCES = scripts/kit_update.py flow/settings.tcl $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
    $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*)

$(KIT_FILES) &: $(KIT_SOURCES)
	python3 scripts/kit_update.py --out $(KIT_BUILD) || (rm -f $(KIT_FILES); exit 1)

.PHONY: kit check-kit check-kit-fault check-banned
kit: $(KIT_FILES)

check-kit: $(KIT_FILES)
	python3 scripts/check_kit_update.py --kit $(KIT_BUILD)

# Damaged copies of the changed kit, each of which check-kit must reject
KIT_FAULT = build/kit_fault
KIT_FAULTS = rules_m3_x1.2 rules_m5_cap rules_m2_res setrc_m5_cap banned_unknown

# Multiplies the first nonzero value of a column in the tables of one metal (RESOVER excluded)
KIT_DAMAGE_ROW = awk -v metal=$(1) -v column=$(2) -v factor=$(3) \
    '/^Metal/ {m = $$2; k = $$3} /^END DIST/ {t = 0} \
    t && m == metal && k != "RESOVER" && $$column != 0 && !done {$$column = sprintf("%g", $$column * factor); done = 1} \
    /^DIST/ {t = 1} 1' $(KIT_BUILD)/rcx_patterns.rules > $(KIT_FAULT)/$(4)/rcx_patterns.rules

check-kit-fault: $(KIT_FILES)
	@rm -rf $(KIT_FAULT)
	@for fault in $(KIT_FAULTS); do mkdir -p $(KIT_FAULT)/$$fault && cp $(KIT_FILES) $(KIT_FAULT)/$$fault/; done
	@$(call KIT_DAMAGE_ROW,3,2,1.07142857,rules_m3_x1.2)
	@$(call KIT_DAMAGE_ROW,5,2,1.12,rules_m5_cap)
	@$(call KIT_DAMAGE_ROW,2,4,1.01,rules_m2_res)
	@awk '$$3 == "M5" {$$NF = sprintf("%.5E", $$NF * 1.12)} 1' $(KIT_BUILD)/setRC.tcl > $(KIT_FAULT)/setrc_m5_cap/setRC.tcl
	@echo NAND9xp33_ASAP7_75t_R >> $(KIT_FAULT)/banned_unknown/banned_cells.txt
	@sed -i 's/^}$$/    NAND9xp33_ASAP7_75t_R\n}/' $(KIT_FAULT)/banned_unknown/banned_cells.tcl
	@missed=0; for fault in $(KIT_FAULTS); do \
	    if python3 scripts/check_kit_update.py --kit $(KIT_FAULT)/$$fault > $(KIT_FAULT)/$$fault.log 2>&1; then \
	        missed=$$((missed+1)); echo "MISSED $$fault"; \
	    else echo "caught $$fault:$$(grep -m1 '^  ' $(KIT_FAULT)/$$fault.log)"; fi; \
	done; \
	test $$missed -eq 0 && echo "check-kit-fault: every damaged copy rejected"

# Banned cells in a routed DEF
BANNED_DEF ?= build/eco/final.def

check-banned: $(KIT_BUILD)/banned_cells.txt
	python3 scripts/check_banned.py $(BANNED_DEF) --banned $(KIT_BUILD)/banned_cells.txt
