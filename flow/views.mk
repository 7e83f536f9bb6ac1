# Hand-off views of a routed database; the top Makefile includes this file after flow/flow.mk
#
# The defaults name the ECO database and its kit. The frozen database's set is
#   make views VIEW_DB=build/flow/final.odb VIEW_NAME=kvu_engine \
#       VIEW_RCX=$FLOW_HOME/platforms/asap7/rcx_patterns.rules VIEW_RC=$FLOW_HOME/platforms/asap7/setRC.tcl

VIEW_DB ?= build/eco/final.odb
VIEW_NAME ?= kvu_engine_eco
VIEW_RCX ?= build/kit/rcx_patterns.rules
VIEW_RC ?= build/kit/setRC.tcl
VIEW_GDS ?= $(dir $(VIEW_DB))final.gds

# Modes whose hand-off SDC counts its mean only over registers without a clock gate. In shift mode
# scan_en holds every gate open, where the timer passes no clock edge, so the project's mean there
# is that of the ungated registers. Release 1.2 sets it; earlier views keep their SDCs as built.
VIEW_UNGATED_MEAN ?=

# Largest port slack difference between the hand-off SDC and the project's, in ps
VIEW_SDC_TOLERANCE ?= 5

# Sessions run four at a time on one thread each
VIEW_JOBS ?= 4
VIEW_THREADS ?= 1

VIEW_CELL = kvu_engine
VIEW_DIR = build/views/$(VIEW_NAME)
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_CELL)_$(corner).lib $(VIEW_CELL)_shift_$(corner).lib)
VIEW_SMALL = $(VIEW_CELL).lef $(VIEW_LIBS) $(foreach mode,$(VIEW_MODES),$(VIEW_CELL)_$(mode).sdc)
view_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$1)))

$(VIEW_DIR)/%: THREADS = $(VIEW_THREADS)

# Temporary of one output, named after the make that writes it so that two makes on one folder
# keep theirs apart. $PPID is that make, the same for every line of a recipe.
VIEW_NEW = $@.new.$$PPID

# script, log name, further environment
define view_session
@mkdir -p $(VIEW_DIR)
VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(VIEW_DB) VIEW_RCX=$(VIEW_RCX) VIEW_RC=$(VIEW_RC) $3 \
    $(PNR_RUN) $1 > $(VIEW_DIR)/$2.log 2>&1 || (tail -20 $(VIEW_DIR)/$2.log; exit 1)
endef

# Inputs
# The database is named by its content only: as a prerequisite it would start the flow's own rules,
# which write into the flow's build folder.
VIEW_INPUTS = $(VIEW_DB) $(VIEW_RCX) $(VIEW_RC)

$(VIEW_DIR)/database.md5: kvu_always
	@for file in $(VIEW_INPUTS); do test -f $$file || { echo "views: $$file is missing"; exit 1; }; done
	$(call content_stamp,$@,$(VIEW_INPUTS) flow/settings.tcl)

# GDS, the flow's own
$(VIEW_DIR)/$(VIEW_CELL).gds: kvu_always
	@test -s $(VIEW_GDS) || { echo "views: $(VIEW_GDS) is missing"; exit 1; }
	@mkdir -p $(VIEW_DIR)
	@ln -sfn $$(realpath --relative-to=$(VIEW_DIR) $(VIEW_GDS)) $@

# Abstract and netlists
$(VIEW_DIR)/$(VIEW_CELL).lef $(VIEW_DIR)/$(VIEW_CELL).v $(VIEW_DIR)/$(VIEW_CELL)_phys.v $(VIEW_DIR)/obstructions.txt &: \
        $(VIEW_DIR)/database.md5 flow/views/abstract.tcl
	$(call view_session,flow/views/abstract.tcl,abstract)
	@sed -i '1s|^# generated-by.*|# Abstract of the routed kvu_engine, written by make views (flow/views/abstract.tcl)|' $(VIEW_DIR)/$(VIEW_CELL).lef

$(VIEW_DIR)/lef_check.txt: $(VIEW_DIR)/$(VIEW_CELL).lef $(VIEW_DIR)/$(VIEW_CELL).v $(VIEW_DIR)/obstructions.txt flow/views/check_lef.py
	@python3 flow/views/check_lef.py --netlist $(VIEW_DIR)/$(VIEW_CELL).v --obstructions $(VIEW_DIR)/obstructions.txt \
	    $< > $(VIEW_NEW) || { cat $(VIEW_NEW); exit 1; }
	@mv $(VIEW_NEW) $@
	@tail -1 $@

# Parasitics
$(VIEW_DIR)/$(VIEW_CELL).spef: $(VIEW_DIR)/database.md5 flow/views/spef.tcl
	$(call view_session,flow/views/spef.tcl,spef)

# Constraints
$(VIEW_DIR)/plain_%.sdc: constraints/$(VIEW_CELL)_%.sdc flow/views/sdc.py
	@mkdir -p $(VIEW_DIR)
	python3 flow/views/sdc.py plain $< $@

define view_arrivals
$(VIEW_DIR)/arrivals_$1_$2.tsv: $(VIEW_DIR)/$(VIEW_CELL).spef $(VIEW_DIR)/plain_$1.sdc flow/views/arrivals.tcl
	$$(call view_session,flow/views/arrivals.tcl,arrivals_$1_$2,VIEW_MODE=$1 VIEW_CORNER=$(call view_upper,$2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_arrivals,$(mode),$(corner)))))

$(VIEW_DIR)/$(VIEW_CELL)_%.sdc: constraints/$(VIEW_CELL)_%.sdc flow/views/sdc.py \
        $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/arrivals_%_$(corner).tsv)
	python3 flow/views/sdc.py handoff --mode $* --database $(VIEW_DB) $< $(VIEW_NEW) --arrivals $(filter %.tsv,$^) \
	    $(if $(VIEW_UNGATED_MEAN),--ungated-mean $(VIEW_UNGATED_MEAN))
	@mv $(VIEW_NEW) $@

$(VIEW_DIR)/model_func.sdc: $(VIEW_DIR)/$(VIEW_CELL)_func.sdc flow/views/sdc.py
	python3 flow/views/sdc.py model $< $@

# Shift: scan_en timed, functional ports disabled
$(VIEW_DIR)/scan.sdc: $(VIEW_DIR)/$(VIEW_CELL)_shift.sdc flow/views/sdc.py
	python3 flow/views/sdc.py scan $< $@

$(VIEW_DIR)/model_shift.sdc: $(VIEW_DIR)/scan.sdc flow/views/sdc.py
	python3 flow/views/sdc.py model $< $@

# Timing models, each mode and corner in a session of its own
$(VIEW_DIR)/$(VIEW_CELL)_%.lib: $(VIEW_DIR)/$(VIEW_CELL).spef $(VIEW_DIR)/model_func.sdc flow/views/model.tcl
	$(call view_session,flow/views/model.tcl,model_$*,VIEW_MODE=func VIEW_CORNER=$(call view_upper,$*))
	@sed -i '1s|^/\* generated-by.*|/* Timing model of the routed kvu_engine, written by make views (flow/views/model.tcl) */|' $@

$(VIEW_DIR)/$(VIEW_CELL)_shift_%.lib: $(VIEW_DIR)/$(VIEW_CELL).spef $(VIEW_DIR)/model_shift.sdc flow/views/model.tcl \
        flow/views/keep_arcs.py
	$(call view_session,flow/views/model.tcl,model_shift_$*,VIEW_MODE=shift VIEW_CORNER=$(call view_upper,$*))
	@python3 flow/views/keep_arcs.py --sdc $(VIEW_DIR)/model_shift.sdc $(foreach pin,clk ring_clk scan_en scan_in* scan_out*,--require '$(pin)') \
	    $@ $(VIEW_NEW) || { rm -f $@; exit 1; }
	@sed -i '1s|^/\* generated-by.*|/* Shift-mode timing model of the routed kvu_engine, written by make views (flow/views/model.tcl, flow/views/keep_arcs.py) */|' $(VIEW_NEW)
	@mv $(VIEW_NEW) $@

# Port slacks under the project's and the hand-off constraints, with the flow's timer and with
# OpenROAD's, which sign-off runs
define view_openroad
@mkdir -p $(dir $(VIEW_DIR)/$2)
VIEW_DIR=$(VIEW_DIR) VIEW_RC=$(VIEW_RC) $3 $(OPENROAD) -threads $(VIEW_THREADS) -no_splash -exit $1 \
    > $(VIEW_DIR)/$2.log 2>&1 || (tail -20 $(VIEW_DIR)/$2.log; exit 1)
endef

VIEW_PORT_INPUTS = $(VIEW_DIR)/$(VIEW_CELL).spef flow/views/ports.tcl flow/views/port_table.tcl
VIEW_PROJECT_SDC = constraints/$(VIEW_CELL)_$1.sdc
VIEW_HANDOFF_SDC = $(VIEW_DIR)/$(VIEW_CELL)_$1.sdc

define view_ports
$(VIEW_DIR)/ports_$1_$2_project.tsv: $(VIEW_PORT_INPUTS) $(call VIEW_PROJECT_SDC,$1)
	$$(call view_session,flow/views/ports.tcl,ports_$1_$2_project,VIEW_CORNER=$(call view_upper,$2) \
	    VIEW_SDC=$(call VIEW_PROJECT_SDC,$1) VIEW_TABLE=$$@ VIEW_TREE_FLAG=1)

$(VIEW_DIR)/ports_$1_$2_handoff.tsv: $(VIEW_PORT_INPUTS) $(call VIEW_HANDOFF_SDC,$1)
	$$(call view_session,flow/views/ports.tcl,ports_$1_$2_handoff,VIEW_CORNER=$(call view_upper,$2) \
	    VIEW_SDC=$(call VIEW_HANDOFF_SDC,$1) VIEW_TABLE=$$@)

$(VIEW_DIR)/openroad/ports_$1_$2_project.tsv: $(VIEW_PORT_INPUTS) $(VIEW_DIR)/$(VIEW_CELL).v $(call VIEW_PROJECT_SDC,$1)
	$$(call view_openroad,flow/views/ports.tcl,openroad/ports_$1_$2_project,VIEW_CORNER=$(call view_upper,$2) \
	    VIEW_NETLIST=$(VIEW_DIR)/$(VIEW_CELL).v VIEW_SDC=$(call VIEW_PROJECT_SDC,$1) VIEW_TABLE=$$@ VIEW_TREE_FLAG=1)

$(VIEW_DIR)/openroad/ports_$1_$2_handoff.tsv: $(VIEW_PORT_INPUTS) $(VIEW_DIR)/$(VIEW_CELL).v $(call VIEW_HANDOFF_SDC,$1)
	$$(call view_openroad,flow/views/ports.tcl,openroad/ports_$1_$2_handoff,VIEW_CORNER=$(call view_upper,$2) \
	    VIEW_NETLIST=$(VIEW_DIR)/$(VIEW_CELL).v VIEW_SDC=$(call VIEW_HANDOFF_SDC,$1) VIEW_TABLE=$$@)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_ports,$(mode),$(corner)))))

VIEW_PORT_TABLES = $(foreach folder,$(VIEW_DIR) $(VIEW_DIR)/openroad,$(foreach mode,$(VIEW_MODES),\
    $(foreach corner,$(VIEW_CORNERS),$(folder)/ports_$(mode)_$(corner)_project.tsv $(folder)/ports_$(mode)_$(corner)_handoff.tsv)))

# Sign-off reads the SDC in OpenROAD, whose differences decide. The flow's timer also credits the
# clock path that a port's register shares with the reference register, so its differences follow
# the choice of that register and are only listed.
$(VIEW_DIR)/sdc_compare.txt: $(VIEW_PORT_TABLES) flow/views/compare_sdc.py flow/views/readback.py
	@python3 flow/views/compare_sdc.py --timer openroad $(VIEW_DIR)/openroad --timer flow $(VIEW_DIR) --judge openroad \
	    --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --tolerance $(VIEW_SDC_TOLERANCE) $(VIEW_NEW) || { cat $(VIEW_NEW); exit 1; }
	@mv $(VIEW_NEW) $@
	@grep -E "^(PASS|NOTE)" $@

# Read-back: the LEF and the SS models in a wrapper, against the flat block at SS
VIEW_READBACK = $(VIEW_DIR)/readback

$(VIEW_READBACK)/wrapper.v $(VIEW_READBACK)/wrapper_func.sdc &: $(VIEW_DIR)/$(VIEW_CELL).v \
        $(VIEW_DIR)/$(VIEW_CELL)_func.sdc flow/views/readback.py flow/views/sdc.py
	python3 flow/views/readback.py prepare --netlist $(VIEW_DIR)/$(VIEW_CELL).v \
	    --sdc $(VIEW_DIR)/$(VIEW_CELL)_func.sdc --corner SS --out $(VIEW_READBACK)

$(VIEW_READBACK)/wrapper_shift.sdc: $(VIEW_READBACK)/wrapper.v $(VIEW_DIR)/scan.sdc flow/views/readback.py flow/views/sdc.py
	python3 flow/views/readback.py prepare --netlist $(VIEW_DIR)/$(VIEW_CELL).v \
	    --sdc $(VIEW_DIR)/scan.sdc --mode shift --corner SS --out $(VIEW_READBACK)

$(VIEW_READBACK)/model_ports.tsv: $(VIEW_READBACK)/wrapper.v $(VIEW_READBACK)/wrapper_func.sdc \
        $(VIEW_DIR)/$(VIEW_CELL).lef $(VIEW_DIR)/$(VIEW_CELL)_ss.lib flow/views/readback.tcl flow/views/port_table.tcl
	$(call view_openroad,flow/views/readback.tcl,readback,VIEW_MODE=func VIEW_LIB=$(VIEW_CELL)_ss.lib)

$(VIEW_READBACK)/model_ports_shift.tsv: $(VIEW_READBACK)/wrapper.v $(VIEW_READBACK)/wrapper_shift.sdc \
        $(VIEW_DIR)/$(VIEW_CELL).lef $(VIEW_DIR)/$(VIEW_CELL)_shift_ss.lib flow/views/readback.tcl flow/views/port_table.tcl
	$(call view_openroad,flow/views/readback.tcl,readback_shift,VIEW_MODE=shift VIEW_LIB=$(VIEW_CELL)_shift_ss.lib)

# The flat block is timed on the database, by the flow's timer that also wrote the model. OpenROAD's
# timing of the same netlist stands beside it.
$(VIEW_DIR)/readback.txt: $(VIEW_READBACK)/model_ports.tsv $(VIEW_DIR)/ports_func_ss_project.tsv \
        $(VIEW_DIR)/openroad/ports_func_ss_project.tsv flow/views/readback.py
	python3 flow/views/readback.py table --sdc $(VIEW_DIR)/$(VIEW_CELL)_func.sdc --flat $(VIEW_DIR)/ports_func_ss_project.tsv \
	    --openroad $(VIEW_DIR)/openroad/ports_func_ss_project.tsv --model $< $(VIEW_NEW)
	@mv $(VIEW_NEW) $@

# In shift the flat block is timed under the model's own constraints, since the project's hold scan_en
$(VIEW_DIR)/ports_scan_ss.tsv: $(VIEW_PORT_INPUTS) $(VIEW_DIR)/scan.sdc
	$(call view_session,flow/views/ports.tcl,ports_scan_ss,VIEW_CORNER=SS VIEW_SDC=$(VIEW_DIR)/scan.sdc VIEW_TABLE=$@)

$(VIEW_DIR)/openroad/ports_scan_ss.tsv: $(VIEW_PORT_INPUTS) $(VIEW_DIR)/$(VIEW_CELL).v $(VIEW_DIR)/scan.sdc
	$(call view_openroad,flow/views/ports.tcl,openroad/ports_scan_ss,VIEW_CORNER=SS \
	    VIEW_NETLIST=$(VIEW_DIR)/$(VIEW_CELL).v VIEW_SDC=$(VIEW_DIR)/scan.sdc VIEW_TABLE=$@)

$(VIEW_DIR)/readback_shift.txt: $(VIEW_READBACK)/model_ports_shift.tsv $(VIEW_DIR)/ports_scan_ss.tsv \
        $(VIEW_DIR)/openroad/ports_scan_ss.tsv flow/views/readback.py
	python3 flow/views/readback.py table --sdc $(VIEW_DIR)/scan.sdc --flat $(VIEW_DIR)/ports_scan_ss.tsv \
	    --openroad $(VIEW_DIR)/openroad/ports_scan_ss.tsv --model $< $(VIEW_NEW)
	@mv $(VIEW_NEW) $@

# Targets
# The check of the LEF brings the abstract and both netlists, the comparison the hand-off SDCs.
VIEW_FILES = $(VIEW_DIR)/$(VIEW_CELL).gds $(VIEW_DIR)/lef_check.txt $(addprefix $(VIEW_DIR)/,$(VIEW_LIBS)) \
    $(VIEW_DIR)/sdc_compare.txt

# A make that finds the folder locked waits for the other to finish, then finds its views up to date.
VIEW_LOCK = $(VIEW_DIR)/views.lock

.PHONY: views views-readback views-repeat
views:
	@mkdir -p $(VIEW_DIR)
	@flock -n $(VIEW_LOCK) true || echo "views: waiting for another make in $(VIEW_DIR)"
	@flock $(VIEW_LOCK) $(MAKE) --no-print-directory -j $(VIEW_JOBS) $(VIEW_FILES)
	@cd $(VIEW_DIR) && ls -lL $(VIEW_CELL).gds $(VIEW_CELL).v $(VIEW_CELL)_phys.v $(VIEW_CELL).spef $(VIEW_SMALL)

views-readback: views
	@flock $(VIEW_LOCK) $(MAKE) --no-print-directory -j $(VIEW_JOBS) $(VIEW_DIR)/readback.txt $(VIEW_DIR)/readback_shift.txt
	@column -t -s "$$(printf '\t')" $(VIEW_DIR)/readback.txt
	@column -t -s "$$(printf '\t')" $(VIEW_DIR)/readback_shift.txt

# The small views are committed, so a second build in a folder of its own must give the same files.
views-repeat: views
	@$(MAKE) --no-print-directory views VIEW_NAME=$(VIEW_NAME)_again
	python3 flow/views/same.py $(VIEW_DIR) build/views/$(VIEW_NAME)_again $(VIEW_SMALL)
