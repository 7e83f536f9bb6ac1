# Equivalence of the synthesized and placed netlists with the RTL; tools/tools.mk includes this file

EQUIV_BUILD = build/equiv
EQUIV_TOP = kvu_engine
EQUIV_WALL = 1200
EQUIV_DB ?= build/flow/place.odb

# Libraries of synthesis, SS corner with the SRAMs last
EQUIV_LIBS := $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh 2>/dev/null)
EQUIV_LIB_LIST := $(shell echo 'source flow/settings.tcl; puts [join [concat $$slow_libs $$macro_libs] {, }]' | tclsh 2>/dev/null)
EQUIV_REF = $(SYNTH) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) -G INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES) --threads $(THREADS)

# References
# The placed netlist drives scan_out from the chains, so its reference has no scan outputs.
EQUIV_REFERENCE_INPUTS = $(RTL_FILES) design.json flow/settings.tcl tools/equiv.mk

$(EQUIV_BUILD)/reference/kvu_engine.v: $(EQUIV_REFERENCE_INPUTS)
	@mkdir -p $(@D)
	$(EQUIV_REF) --findings $(@:.v=.findings) -o $@ $(RTL_FILES) > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); exit 1)

$(EQUIV_BUILD)/reference/kvu_engine_without_scan_out.v: $(EQUIV_REFERENCE_INPUTS)
	@mkdir -p $(@D)
	$(EQUIV_REF) --remove-port scan_out --findings $(@:.v=.findings) -o $@ $(RTL_FILES) > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); exit 1)

# One job: folder, reference, extra job line
# The checker refuses a path through a link and inputs in its own folder. build/ is a link, so the
# job runs in the real path, with every input one folder below it.
define equiv_job
@rm -f $1/verdict.txt $1/report.json $1/eqcheck.out $1/eqcheck.log $1/status
@rm -rf $1/in/stages
@mkdir -p $1/in
cp $2 $1/in/reference.v
cp $2.boxes $1/in/reference.v.boxes
cp -al build/synth/stages $1/in/stages 2>/dev/null || cp -a build/synth/stages $1/in/stages
@sed -e 's|@TOP@|$(EQUIV_TOP)|g' -e 's|@LIBS@|$(EQUIV_LIB_LIST)|' -e 's|@THREADS@|$(THREADS)|' \
    -e 's|@WALL@|$(EQUIV_WALL)|' tools/equiv_job.yaml > $1/job.yaml
@$(if $3,echo '$3' >> $1/job.yaml,true)
@$(if $4,sed -i '/^hints:/d' $1/job.yaml,true)
cd $$(realpath $1) && { timeout $$(($(EQUIV_WALL) + 300)) $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; echo $$? > status; }
@python3 tools/equiv_verdict.py $1 > $1/verdict.new; status=$$?; cat $1/verdict.new; \
    if [ $$status -ne 0 ]; then tail -5 $1/eqcheck.out; rm -f $1/verdict.new; exit 1; fi; \
    mv $1/verdict.new $1/verdict.txt
endef

EQUIV_JOB_INPUTS = build/synth/kvu_engine.v tools/equiv.mk tools/equiv_job.yaml tools/equiv_verdict.py

# Synthesized netlist, scan outputs still tied low
$(EQUIV_BUILD)/synth/verdict.txt: $(EQUIV_BUILD)/reference/kvu_engine.v $(EQUIV_JOB_INPUTS)
	@mkdir -p $(@D)/in
	cp build/synth/kvu_engine.v $(@D)/in/netlist.v
	$(call equiv_job,$(@D),$<,)

# Placed netlist, with scan held off; the full netlist stays beside the job
$(EQUIV_BUILD)/place/verdict.txt: $(EQUIV_DB) $(EQUIV_BUILD)/reference/kvu_engine_without_scan_out.v $(EQUIV_JOB_INPUTS) scripts/write_netlist.tcl
	@mkdir -p $(@D)/in
	NETLIST_DB=$(EQUIV_DB) NETLIST_FULL=$(EQUIV_BUILD)/kvu_engine_place.v NETLIST_EQUIV=$(@D)/in/netlist.v \
	    $(PNR_RUN) scripts/write_netlist.tcl > $(EQUIV_BUILD)/netlist.log 2>&1 || (tail -20 $(EQUIV_BUILD)/netlist.log; exit 1)
	$(call equiv_job,$(@D),$(word 2,$^),constants: {scan_en: 0})

# ECO netlist, against the RTL and against the frozen netlist
# The frozen netlist has no synthesis stages behind it, so that job runs without hints. Both
# netlists drive scan_out from their chains, and both leave the ports out.
EQUIV_ECO_DB ?= build/eco/final.odb
EQUIV_FROZEN_DB = build/flow/final.odb

$(EQUIV_BUILD)/eco/verdict.txt: $(EQUIV_ECO_DB) $(EQUIV_BUILD)/reference/kvu_engine_without_scan_out.v $(EQUIV_JOB_INPUTS) scripts/write_netlist.tcl
	@mkdir -p $(@D)/in
	NETLIST_DB=$(EQUIV_ECO_DB) NETLIST_FULL=$(EQUIV_BUILD)/kvu_engine_eco.v NETLIST_EQUIV=$(@D)/in/netlist.v \
	    $(PNR_RUN) scripts/write_netlist.tcl > $(EQUIV_BUILD)/netlist_eco.log 2>&1 || (tail -20 $(EQUIV_BUILD)/netlist_eco.log; exit 1)
	$(call equiv_job,$(@D),$(word 2,$^),constants: {scan_en: 0})

$(EQUIV_BUILD)/reference/frozen_without_scan_out.v: $(EQUIV_FROZEN_DB) $(EQUIV_BUILD)/reference/kvu_engine_without_scan_out.v scripts/write_netlist.tcl
	NETLIST_DB=$(EQUIV_FROZEN_DB) NETLIST_FULL=$(EQUIV_BUILD)/kvu_engine_frozen.v NETLIST_EQUIV=$@ \
	    $(PNR_RUN) scripts/write_netlist.tcl > $(EQUIV_BUILD)/netlist_frozen.log 2>&1 || (tail -20 $(EQUIV_BUILD)/netlist_frozen.log; exit 1)
	cp $(word 2,$^).boxes $@.boxes

$(EQUIV_BUILD)/eco_frozen/verdict.txt: $(EQUIV_BUILD)/eco/verdict.txt $(EQUIV_BUILD)/reference/frozen_without_scan_out.v $(EQUIV_JOB_INPUTS)
	@mkdir -p $(@D)/in
	cp $(EQUIV_BUILD)/eco/in/netlist.v $(@D)/in/netlist.v
	$(call equiv_job,$(@D),$(word 2,$^),constants: {scan_en: 0},no hints)

# A damaged copy of the ECO netlist, one replaced XOR2 built as XNOR2, must fail against the frozen one
$(EQUIV_BUILD)/eco_fault/verdict.txt: $(EQUIV_BUILD)/eco/verdict.txt $(EQUIV_BUILD)/reference/frozen_without_scan_out.v $(EQUIV_JOB_INPUTS)
	@mkdir -p $(@D)/in
	sed -E '0,/AOI21x1_ASAP7_75t_(R|L|SL) (\S+_eco_y)/s//OAI21x1_ASAP7_75t_\1 \2/' $(EQUIV_BUILD)/eco/in/netlist.v > $(@D)/in/netlist.v
	@! cmp -s $(EQUIV_BUILD)/eco/in/netlist.v $(@D)/in/netlist.v
	$(call equiv_job,$(@D),$(word 2,$^),constants: {scan_en: 0},no hints)

.PHONY: equiv-eco-fault
equiv-eco-fault:
	@if $(MAKE) --no-print-directory $(EQUIV_BUILD)/eco_fault/verdict.txt > $(EQUIV_BUILD)/eco_fault.log 2>&1; then \
	    echo "FAIL the equivalence job passed a damaged ECO netlist"; exit 1; \
	else grep -h "equiv eco_fault" $(EQUIV_BUILD)/eco_fault.log; echo "PASS the equivalence job fails on a damaged ECO netlist"; fi

.PHONY: equiv equiv-synth equiv-eco
equiv: $(EQUIV_BUILD)/place/verdict.txt
equiv-synth: $(EQUIV_BUILD)/synth/verdict.txt
equiv-eco: $(EQUIV_BUILD)/eco/verdict.txt $(EQUIV_BUILD)/eco_frozen/verdict.txt
