# Own checks of kvu_engine beside sign-off; the top Makefile includes this file after flow/flow.mk

include tools/checks.mk

CHECKS_BUILD = build/checks
FLOW_HOME ?= /opt/orfs/flow

# Newest layout database of the flow, for the checks that take one
NEWEST_DB = $(firstword $(shell ls -t $(wildcard $(addprefix $(FLOW_BUILD)/,final.odb route.odb cts.odb place.odb)) 2>/dev/null))

# Four-state reset check of the RTL
# XCHECK_RTL names another folder with the same RTL files, such as a changed copy.
XCHECK_RTL ?= rtl
XCHECK_FILES = $(patsubst rtl/%,$(XCHECK_RTL)/%,$(RTL_FILES)) sim/cells/ICGx1_ASAP7_75t_R.sv \
    $(wildcard sim/macros/*.sv) tb/kvu_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(CHECKS_BUILD)
	@$(XCHECK_SIM) $(XCHECK_FILES) > $(CHECKS_BUILD)/xcheck.log 2>&1; status=$$?; \
	    grep "XCHECK" $(CHECKS_BUILD)/xcheck.log | grep -v " at cycle " || tail -5 $(CHECKS_BUILD)/xcheck.log; \
	    test $$status -eq 0 && grep -q "^XCHECK PASS" $(CHECKS_BUILD)/xcheck.log

# Scan shift through every chain
# SCAN_DB gives the database whose netlist is shifted, SCAN_NETLIST a netlist instead, and
# SCAN_CHAINS the chain list: the stitch stage's for a placed database, the clock tree stage's after.
# The kit's cell models are RVT only. Every flavour has the same function, so the simulated copy of
# the netlist names RVT cells throughout. Fill cells of the other flavours stay in the netlist after
# finishing and are read as the platform's empty modules.
SCAN_DB ?= $(NEWEST_DB)
SCAN_NETLIST ?=
SCAN_CHAINS ?= $(dir $(SCAN_DB))scan_chains$(if $(filter place.odb,$(notdir $(SCAN_DB))),,_cts).txt
SCAN_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_BUILD = $(CHECKS_BUILD)/scan

.PHONY: scan-shift
scan-shift:
	@mkdir -p $(SCAN_BUILD)
	@echo "scan-shift: $(or $(SCAN_NETLIST),$(SCAN_DB)), chains of $(SCAN_CHAINS)"
	@$(if $(SCAN_NETLIST),true,NETLIST_DB=$(SCAN_DB) NETLIST_FULL=$(SCAN_BUILD)/netlist.v NETLIST_EQUIV=$(SCAN_BUILD)/netlist_equiv.v \
	    $(PNR_RUN) scripts/write_netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 || (tail -5 $(SCAN_BUILD)/netlist.log; exit 1))
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(or $(SCAN_NETLIST),$(SCAN_BUILD)/netlist.v) > $(SCAN_BUILD)/netlist_rvt.v
	@$(SCAN_SIM) $(SCAN_BUILD)/netlist_rvt.v $(SCAN_CELL_MODELS) $(wildcard sim/macros/*.sv) tb/kvu_scan_tb.sv \
	    +chains=$(SCAN_CHAINS) > $(SCAN_BUILD)/scan.log 2>&1; status=$$?; \
	    grep "SCAN" $(SCAN_BUILD)/scan.log | grep -v " after edge " || tail -5 $(SCAN_BUILD)/scan.log; \
	    test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_BUILD)/scan.log

# SLVT share, keep-out, clock latency and port register skew on a database or DEF
TARGETS_DB ?= $(NEWEST_DB)

.PHONY: check-targets
check-targets:
	@mkdir -p $(CHECKS_BUILD)
	@TARGETS_DB=$(TARGETS_DB) $(PNR_RUN) scripts/check_targets.tcl > $(CHECKS_BUILD)/check_targets.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|check_targets|  )" $(CHECKS_BUILD)/check_targets.log || tail -5 $(CHECKS_BUILD)/check_targets.log; \
	    test $$status -eq 0 && grep -q "^check_targets: all passed" $(CHECKS_BUILD)/check_targets.log

# All own checks, one verdict each
CHECKS = xcheck scan-shift check-floorplan check-targets

.PHONY: checks
checks:
	@mkdir -p $(CHECKS_BUILD)
	@pass=0; fail=0; \
	for check in $(CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(CHECKS_BUILD)/$$check.out 2>&1; then pass=$$((pass+1)); echo "PASS $$check"; \
	    else fail=$$((fail+1)); echo "FAIL $$check (see $(CHECKS_BUILD)/$$check.out)"; fi; \
	done; \
	echo "checks: $$pass passed, $$fail failed"; test $$fail -eq 0
