# Directed hazard runs in Verilator, and the mutants they are judged on; the top Makefile includes this file
HAZARD_MK := $(lastword $(MAKEFILE_LIST))

HAZARD_BUILD ?= build/hazard
HAZARD_FILES ?= -f rtl/files.f
HAZARD_JOBS ?= 4
HAZARD_RUNS = marker key_error
HAZARD_BENCH = tb/kvu_ref_pkg.sv tb/kvu_axi_mem.sv tb/kvu_hazard_tb.sv

# RTL sources behind HAZARD_FILES, each list expanded, so that a change to any of them rebuilds
HAZARD_SOURCES := $(shell set -- $(HAZARD_FILES); while [ $$# -gt 0 ]; do \
    if [ "$$1" = -f ]; then echo "$$2"; grep -v '^\s*$$' "$$2"; shift 2; else echo "$$1"; shift; fi; done)

.PHONY: hazard_always
hazard_always:

# The file list itself, rewritten only when it changes
$(HAZARD_BUILD)/files.txt: hazard_always
	@mkdir -p $(@D)
	@echo "$(HAZARD_FILES)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(HAZARD_BUILD)/Vkvu_hazard_tb: $(HAZARD_SOURCES) $(HAZARD_BENCH) $(HAZARD_BUILD)/files.txt
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(HAZARD_JOBS) \
	    --top-module kvu_hazard_tb --Mdir $(HAZARD_BUILD) -o Vkvu_hazard_tb \
	    $(HAZARD_FILES) sim/cells/ICGx1_ASAP7_75t_R.sv sim/macros/*.sv $(HAZARD_BENCH) > $(HAZARD_BUILD)/build.log 2>&1 \
	    || (tail -30 $(HAZARD_BUILD)/build.log; exit 1)

# A run passes when its bench says so and every case it names was reached
.PHONY: hazard
hazard: $(HAZARD_BUILD)/Vkvu_hazard_tb
	@pass=0; fail=0; \
	for run in $(HAZARD_RUNS); do \
	    log=$(HAZARD_BUILD)/$$run.log; \
	    timeout 120 $(HAZARD_BUILD)/Vkvu_hazard_tb +test=$$run > $$log 2>&1; \
	    grep -h "^REACHED" $$log || true; \
	    if grep -q "^HAZARD PASS" $$log && ! grep -q "FAIL" $$log && grep -q "^REACHED" $$log \
	        && ! grep -Eq "^REACHED [^ ]+ 0$$" $$log; then pass=$$((pass+1)); echo "PASS $$run"; \
	    else fail=$$((fail+1)); echo "FAIL $$run (see $$log)"; grep -h "FAIL" $$log | head -5; fi; \
	done; \
	echo "hazard: $$pass passed, $$fail failed"; test $$fail -eq 0

# Mutants: name, RTL file, sed edit, and "caught" where the runs must fail on it.
# Mutants 1 and 106 are those of the design review; the other two break an outcome that the
# runs check, to show that each run fails on a bad design.
HAZARD_MUTANTS = m1 m106 void_at_push error_as_mismatch

define hazard_mutant
.PHONY: hazard-mutant-$1
hazard-mutant-$1:
	@rm -rf $(HAZARD_BUILD)/mutant_$1 && mkdir -p $(HAZARD_BUILD)/mutant_$1/rtl
	@cp rtl/*.sv $(HAZARD_BUILD)/mutant_$1/rtl/
	@sed -i "$3" $(HAZARD_BUILD)/mutant_$1/rtl/$2
	@if cmp -s rtl/$2 $(HAZARD_BUILD)/mutant_$1/rtl/$2; then echo "FAIL mutant $1: the edit did not apply"; exit 1; fi
	@sed 's|^rtl/|$(HAZARD_BUILD)/mutant_$1/rtl/|' rtl/files.f > $(HAZARD_BUILD)/mutant_$1/files.f
	@diff rtl/$2 $(HAZARD_BUILD)/mutant_$1/rtl/$2 | sed 's/^/    /' || true
	@if $(MAKE) --no-print-directory -f $(HAZARD_MK) hazard HAZARD_BUILD=$(HAZARD_BUILD)/mutant_$1 \
	    HAZARD_FILES="-f $(HAZARD_BUILD)/mutant_$1/files.f" > $(HAZARD_BUILD)/mutant_$1/hazard.log 2>&1; \
	then verdict=SURVIVED; else verdict=CAUGHT; fi; \
	grep -E "^(PASS|FAIL|REACHED|hazard:)|\] FAIL" $(HAZARD_BUILD)/mutant_$1/hazard.log | head -24 | sed 's/^/    /'; \
	echo "$$$$verdict mutant $1"; \
	test $$$$verdict = CAUGHT -o "$4" != caught
endef

$(eval $(call hazard_mutant,m1,kvu_inflight_table.sv,s/ && !(marker_push && release_entry == ENTRY_BITS'(entry));/;/,))
$(eval $(call hazard_mutant,m106,kvu_inflight_table.sv,s/ && !key_equal && !key_error && !void_hit/ \&\& !key_equal \&\& !void_hit/,))
$(eval $(call hazard_mutant,void_at_push,kvu_persist_queue.sv,s/voided\[index\] <= fail_seen && push_depends && push_depend_index == fail_index;/voided[index] <= 1'b0;/,caught))
$(eval $(call hazard_mutant,error_as_mismatch,kvu_inflight_table.sv,s/          if (key_error) begin/          if (1'b0) begin/,caught))

.PHONY: hazard-mutants
hazard-mutants:
	@status=0; \
	for mutant in $(HAZARD_MUTANTS); do \
	    $(MAKE) --no-print-directory -f $(HAZARD_MK) hazard-mutant-$$mutant || status=1; \
	done; \
	exit $$status
