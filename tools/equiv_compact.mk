# Equivalence of the compact engine's placed netlist with its RTL; the top Makefile includes this
# file after compact/compact.mk

EQUIV_COMPACT_BUILD = build/compact/equiv
EQUIV_COMPACT_DB ?= $(COMPACT_FLOW)/place.odb
EQUIV_COMPACT_REFERENCE = $(EQUIV_COMPACT_BUILD)/reference/kvu_engine_without_scan_out.v

$(EQUIV_COMPACT_REFERENCE): $(COMPACT_RTL) compact/design.json flow/settings.tcl tools/equiv.mk tools/equiv_compact.mk
	@mkdir -p $(@D)
	$(EQUIV_REF) --remove-port scan_out --findings $(@:.v=.findings) -o $@ $(COMPACT_RTL) > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); exit 1)

# As equiv_job of tools/equiv.mk, with the compact synthesis stages as hints
define equiv_compact_job
@rm -f $1/verdict.txt $1/report.json $1/eqcheck.out $1/eqcheck.log $1/status
@rm -rf $1/in/stages
@mkdir -p $1/in
cp $2 $1/in/reference.v
cp $2.boxes $1/in/reference.v.boxes
cp -al $(COMPACT_SYNTH)/stages $1/in/stages 2>/dev/null || cp -a $(COMPACT_SYNTH)/stages $1/in/stages
@sed -e 's|@TOP@|$(EQUIV_TOP)|g' -e 's|@LIBS@|$(EQUIV_LIB_LIST)|' -e 's|@THREADS@|$(THREADS)|' \
    -e 's|@WALL@|$(EQUIV_WALL)|' tools/equiv_job.yaml > $1/job.yaml
@echo '$3' >> $1/job.yaml
cd $$(realpath $1) && { timeout $$(($(EQUIV_WALL) + 300)) $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; echo $$? > status; }
@python3 tools/equiv_verdict.py $1 > $1/verdict.new; status=$$?; cat $1/verdict.new; \
    if [ $$status -ne 0 ]; then tail -5 $1/eqcheck.out; rm -f $1/verdict.new; exit 1; fi; \
    mv $1/verdict.new $1/verdict.txt
endef

$(EQUIV_COMPACT_BUILD)/place/verdict.txt: $(EQUIV_COMPACT_DB) $(EQUIV_COMPACT_REFERENCE) $(COMPACT_SYNTH)/kvu_engine.v \
        tools/equiv_compact.mk tools/equiv_job.yaml tools/equiv_verdict.py scripts/write_netlist.tcl
	@mkdir -p $(@D)/in
	NETLIST_DB=$(EQUIV_COMPACT_DB) NETLIST_FULL=$(EQUIV_COMPACT_BUILD)/kvu_engine_place.v NETLIST_EQUIV=$(@D)/in/netlist.v \
	    $(PNR_RUN) scripts/write_netlist.tcl > $(EQUIV_COMPACT_BUILD)/netlist.log 2>&1 || (tail -20 $(EQUIV_COMPACT_BUILD)/netlist.log; exit 1)
	$(call equiv_compact_job,$(@D),$(EQUIV_COMPACT_REFERENCE),constants: {scan_en: 0})

.PHONY: equiv-compact
equiv-compact: $(EQUIV_COMPACT_BUILD)/place/verdict.txt
