# Compact engine of release 1.1: its RTL, synthesis and layout stages under build/compact
#
# The compact RTL is the release RTL with the units of compact/rtl in place of their release
# versions (compact/files.f, compact/design.json). Release 1.0's sources, scripts and build
# folders are not touched.

COMPACT_BUILD = build/compact
COMPACT_FILES := $(shell cat compact/files.f)

# Testbench of the release on the compact RTL
COMPACT_BENCH = $(COMPACT_BUILD)/bench

$(COMPACT_BENCH)/Vkvu_tb: $(COMPACT_FILES) $(wildcard tb/*.sv) tb/bench.f compact/files.f
	@mkdir -p $(COMPACT_BENCH)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	    --top-module kvu_tb --Mdir $(COMPACT_BENCH) -o Vkvu_tb \
	    -f compact/files.f sim/cells/ICGx1_ASAP7_75t_R.sv sim/macros/*.sv -f tb/bench.f > $(COMPACT_BENCH)/build.log 2>&1 \
	    || (tail -30 $(COMPACT_BENCH)/build.log; exit 1)

.PHONY: bench-compact
bench-compact: $(COMPACT_BENCH)/Vkvu_tb
	@pass=0; fail=0; \
	for run in $(RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(COMPACT_BENCH)/$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_').log; \
	    timeout 120 $(COMPACT_BENCH)/Vkvu_tb $$args +period_ns=1.25 > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then pass=$$((pass+1)); echo "PASS $$run"; \
	    else fail=$$((fail+1)); echo "FAIL $$run (see $$log)"; fi; \
	    grep -h "^FIGURE" $$log || true; \
	done; \
	echo "bench-compact: $$pass passed, $$fail failed"; test $$fail -eq 0

# Synthesis on the updated kit
COMPACT_SYNTH = $(COMPACT_BUILD)/synth
COMPACT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("compact/design.json"))["files"]))' 2>/dev/null)
COMPACT_SYNTH_INPUTS = $(COMPACT_RTL) tools/synth_compact.tcl tools/tools.mk flow/settings.tcl compact/flow/settings.tcl \
    constraints/kvu_engine_func.sdc $(KIT_FILES)

$(COMPACT_SYNTH)/synth.md5: $(KIT_FILES) kvu_always
	$(call content_stamp,$@,$(COMPACT_SYNTH_INPUTS),INFLIGHT_ENTRIES=$(INFLIGHT_ENTRIES))

$(COMPACT_SYNTH)/kvu_engine.v: $(COMPACT_SYNTH)/synth.md5
	@mkdir -p $(@D)
	$(SYNTH_COMPACT_RUN) $(COMPACT_SYNTH) $(COMPACT_RTL) > $(COMPACT_SYNTH)/synth.log 2>&1 || (tail -20 $(COMPACT_SYNTH)/synth.log; exit 1)
	@grep -h "FLOW-040" $(COMPACT_SYNTH)/synth.log
	@cat $(COMPACT_SYNTH)/vt.txt

.PHONY: synth-compact
synth-compact: $(COMPACT_SYNTH)/kvu_engine.v

# Layout stages, as the release's, from the scripts of compact/flow
COMPACT_FLOW = $(COMPACT_BUILD)/flow
COMPACT_SETTINGS = flow/settings.tcl compact/flow/settings.tcl

define compact_stage
$(COMPACT_FLOW)/$1.md5: $3 kvu_always
	$$(call content_stamp,$$@,$2 $(COMPACT_SETTINGS) $3)

$(COMPACT_FLOW)/$1.odb: $(COMPACT_FLOW)/$1.md5
	@mkdir -p $(COMPACT_FLOW)
	$$(PNR_RUN) $2 > $(COMPACT_FLOW)/$1.log 2>&1 || (tail -20 $(COMPACT_FLOW)/$1.log; exit 1)

.PHONY: compact-$1
compact-$1: $(COMPACT_FLOW)/$1.odb
endef

$(eval $(call compact_stage,floorplan,compact/flow/floorplan.tcl,$(COMPACT_SYNTH)/kvu_engine.v constraints/kvu_engine_func.sdc compact/flow/pin_order.txt))
$(eval $(call compact_stage,pdn,compact/flow/pdn.tcl,$(COMPACT_FLOW)/floorplan.odb))
$(eval $(call compact_stage,scan,compact/flow/scan.tcl,$(COMPACT_FLOW)/pdn.odb))
$(eval $(call compact_stage,stitch,compact/flow/stitch.tcl,$(COMPACT_FLOW)/scan.odb))
$(eval $(call compact_stage,place,compact/flow/place.tcl,$(COMPACT_FLOW)/stitch.odb constraints/kvu_engine_func.sdc))
$(eval $(call compact_stage,cts,compact/flow/cts.tcl,$(COMPACT_FLOW)/place.odb flow/scenes.tcl flow/restitch.tcl $(CONSTRAINTS)))
$(eval $(call compact_stage,route,compact/flow/route.tcl,$(COMPACT_FLOW)/cts.odb flow/scenes.tcl $(CONSTRAINTS)))
$(eval $(call compact_stage,final,compact/flow/finish.tcl,$(COMPACT_FLOW)/route.odb flow/scenes.tcl $(CONSTRAINTS)))

$(COMPACT_FLOW)/route.odb: THREADS = 8

$(COMPACT_FLOW)/floorplan.def: $(COMPACT_FLOW)/floorplan.odb ;
$(COMPACT_FLOW)/power_sources.toml: $(COMPACT_FLOW)/pdn.odb ;
$(COMPACT_FLOW)/place.def: $(COMPACT_FLOW)/place.odb ;
$(COMPACT_FLOW)/final.def $(COMPACT_FLOW)/kvu_engine.v: $(COMPACT_FLOW)/final.odb ;

$(COMPACT_FLOW)/gds.md5: $(COMPACT_FLOW)/final.def kvu_always
	$(call content_stamp,$@,flow/merge_gds.py $(COMPACT_FLOW)/final.def)

$(COMPACT_FLOW)/final.gds: $(COMPACT_FLOW)/gds.md5
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(COMPACT_FLOW)/final.def -rd gds_file=$@ > $(COMPACT_FLOW)/gds.log 2>&1 || (tail -20 $(COMPACT_FLOW)/gds.log; exit 1)

.PHONY: compact
compact: $(COMPACT_FLOW)/final.odb $(COMPACT_FLOW)/final.gds

# Own checks of the compact database
COMPACT_CHECKS_BUILD = $(COMPACT_BUILD)/checks

.PHONY: compact-check-floorplan compact-check-banned compact-xcheck compact-scan-shift compact-check-targets compact-checks
compact-check-floorplan: $(COMPACT_FLOW)/floorplan.def $(COMPACT_FLOW)/place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(COMPACT_FLOW)/floorplan.def CHECK_SETTINGS=compact/flow/settings.tcl $(PNR_RUN) scripts/check_floorplan.tcl > $(COMPACT_FLOW)/check_floorplan.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(COMPACT_FLOW)/check_floorplan.log; test $$status -eq 0
	CHECK_STAGE=placed CHECK_DEF=$(COMPACT_FLOW)/place.def $(PNR_RUN) scripts/check_floorplan.tcl > $(COMPACT_FLOW)/check_placed.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|check_floorplan)" $(COMPACT_FLOW)/check_placed.log; test $$status -eq 0

# Banned cells in every netlist of the flow: synthesized (as floorplanned), placed and final
COMPACT_BANNED_DEFS = $(addprefix $(COMPACT_FLOW)/,floorplan.def place.def final.def)

compact-check-banned: $(KIT_BUILD)/banned_cells.txt
	@set -o pipefail; for def in $(COMPACT_BANNED_DEFS); do \
	    python3 scripts/check_banned.py $$def --banned $(KIT_BUILD)/banned_cells.txt | tail -1 | sed "s|^|$$def: |" || exit 1; \
	done

compact-xcheck:
	$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(COMPACT_CHECKS_BUILD) \
	    XCHECK_FILES="$(COMPACT_RTL) sim/cells/ICGx1_ASAP7_75t_R.sv $(wildcard sim/macros/*.sv) tb/kvu_xcheck_tb.sv"

compact-scan-shift: $(COMPACT_FLOW)/final.odb
	$(MAKE) --no-print-directory scan-shift CHECKS_BUILD=$(COMPACT_CHECKS_BUILD) SCAN_DB=$(COMPACT_FLOW)/final.odb

compact-check-targets: $(COMPACT_FLOW)/final.odb
	$(MAKE) --no-print-directory check-targets CHECKS_BUILD=$(COMPACT_CHECKS_BUILD) TARGETS_DB=$(COMPACT_FLOW)/final.odb

COMPACT_CHECK_LIST = compact-xcheck compact-scan-shift compact-check-floorplan compact-check-targets compact-check-banned

compact-checks:
	@mkdir -p $(COMPACT_CHECKS_BUILD)
	@pass=0; fail=0; \
	for check in $(COMPACT_CHECK_LIST); do \
	    if $(MAKE) --no-print-directory $$check > $(COMPACT_CHECKS_BUILD)/$$check.out 2>&1; then pass=$$((pass+1)); echo "PASS $$check"; \
	    else fail=$$((fail+1)); echo "FAIL $$check (see $(COMPACT_CHECKS_BUILD)/$$check.out)"; fi; \
	done; \
	echo "compact-checks: $$pass passed, $$fail failed"; test $$fail -eq 0

# Sign-off of the compact database. The release's frozen database is built too, since the compact
# configuration holds its ports and pin order to it.
# The committed feed points are the grid stage's for the die of the release: make
# compact-sources-update writes them (a comment line, then the grid's file), and
# compact-sources-check fails when they differ.
.PHONY: compact-sources-check compact-sources-update signoff-compact
compact-sources-check: $(COMPACT_FLOW)/power_sources.toml
	@tail -n +2 signoff/kvu_engine_compact.sources.toml | cmp -s - $(COMPACT_FLOW)/power_sources.toml \
	    && echo "PASS feed points of signoff/kvu_engine_compact.sources.toml equal the grid's" \
	    || { echo "FAIL signoff/kvu_engine_compact.sources.toml differs from $(COMPACT_FLOW)/power_sources.toml"; exit 1; }

compact-sources-update: $(COMPACT_FLOW)/power_sources.toml
	@{ head -n 1 signoff/kvu_engine_compact.sources.toml; cat $(COMPACT_FLOW)/power_sources.toml; } > signoff/kvu_engine_compact.sources.toml.new
	@mv signoff/kvu_engine_compact.sources.toml.new signoff/kvu_engine_compact.sources.toml
	@echo "wrote signoff/kvu_engine_compact.sources.toml from $(COMPACT_FLOW)/power_sources.toml"

# Its hand-off views are built first, since the configuration compares the committed ones with them.
COMPACT_VIEWS = VIEW_DB=$(COMPACT_FLOW)/final.odb VIEW_NAME=kvu_engine_compact

.PHONY: compact-views
compact-views: compact
	$(MAKE) --no-print-directory views $(COMPACT_VIEWS)

signoff-compact: compact $(FLOW_BUILD)/final.def
	@status=0; \
	$(MAKE) --no-print-directory views $(COMPACT_VIEWS) || status=1; \
	$(MAKE) --no-print-directory compact-sources-check || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	$(SIGNOFF) run signoff/kvu_engine_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Early sign-off on the placed compact design
.PHONY: compact-early
compact-early: $(COMPACT_FLOW)/place.def
	$(SIGNOFF) run signoff/kvu_engine_compact.toml --early $(COMPACT_FLOW)/place.def --out $(COMPACT_BUILD)/signoff_early

# Pictures of the compact database (the placement by unit needs matplotlib)
doc/images/kvu_engine_compact_placed.png: $(COMPACT_FLOW)/final.def scripts/placement_picture.py flow/settings.tcl
	python3 scripts/placement_picture.py $(COMPACT_FLOW)/final.def $@ > $(COMPACT_FLOW)/placement_picture.log 2>&1 || (tail -20 $(COMPACT_FLOW)/placement_picture.log; exit 1)

doc/images/kvu_engine_compact_routed.png: $(COMPACT_FLOW)/final.def compact/flow/image.tcl
	IMAGE_DEF=$(COMPACT_FLOW)/final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit compact/flow/image.tcl > $(COMPACT_FLOW)/image_routed.log 2>&1 || (tail -20 $(COMPACT_FLOW)/image_routed.log; exit 1)

.PHONY: compact-pictures
compact-pictures: doc/images/kvu_engine_compact_placed.png doc/images/kvu_engine_compact_routed.png

# Testbench runs at another in-flight entry count (BENCH_ENTRIES, 32 to 48), on a copy of the
# testbench in the build folder whose entry count and engine parameter are set to it
BENCH_ENTRIES ?= 48
ENTRIES_BENCH = $(COMPACT_BUILD)/bench_entries_$(BENCH_ENTRIES)

.PHONY: bench-compact-entries
bench-compact-entries:
	@mkdir -p $(ENTRIES_BENCH)
	@sed -e "s/^  localparam int ENTRIES = 32;/  localparam int ENTRIES = $(BENCH_ENTRIES);/" \
	    -e "s/^  kvu_engine dut (/  kvu_engine #(.INFLIGHT_ENTRIES(ENTRIES)) dut (/" tb/kvu_tb.sv > $(ENTRIES_BENCH)/kvu_tb.sv
	@test $$(diff tb/kvu_tb.sv $(ENTRIES_BENCH)/kvu_tb.sv | grep -c '^>') -eq 2 || { echo "bench-compact-entries: the testbench copy did not take both changes"; exit 1; }
	@sed "s|^tb/kvu_tb.sv$$|$(ENTRIES_BENCH)/kvu_tb.sv|" tb/bench.f > $(ENTRIES_BENCH)/bench.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	    --top-module kvu_tb --Mdir $(ENTRIES_BENCH) -o Vkvu_tb \
	    -f compact/files.f sim/cells/ICGx1_ASAP7_75t_R.sv sim/macros/*.sv -f $(ENTRIES_BENCH)/bench.f > $(ENTRIES_BENCH)/build.log 2>&1 \
	    || (tail -30 $(ENTRIES_BENCH)/build.log; exit 1)
	@pass=0; fail=0; \
	for run in $(RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(ENTRIES_BENCH)/$$(echo $$run | tr -c 'a-zA-Z0-9_=\n' '_').log; \
	    timeout 120 $(ENTRIES_BENCH)/Vkvu_tb $$args +period_ns=1.25 > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then pass=$$((pass+1)); echo "PASS $$run"; \
	    else fail=$$((fail+1)); echo "FAIL $$run (see $$log)"; fi; \
	    grep -h "^FIGURE" $$log || true; \
	done; \
	echo "bench-compact-entries $(BENCH_ENTRIES): $$pass passed, $$fail failed"; test $$fail -eq 0

# Where the PUT phase of the workload run waits, at BENCH_ENTRIES in-flight entries. A probe
# bound into a copy of the testbench counts until the lookup takes its first GET.
TRACE_BENCH = $(COMPACT_BUILD)/trace_entries_$(BENCH_ENTRIES)

define TRACE_PROBE
module kvu_entries_probe #(parameter int ENTRIES = 32);
  bit put_phase = 1;
  longint cycles = 0;
  longint puts = 0;
  longint held = 0;
  longint hold_run = 0;
  longint hold_longest = 0;
  int long_holds = 0;
  longint window_held = 0;
  longint entry_wait_held = 0;
  longint port_taken_held = 0;
  longint persist_full = 0;
  longint ready_since[ENTRIES];
  longint ready_longest = 0;
  int ready_longest_entry = 0;
  int busy_peak = 0;
  bit window_was_shut = 0;
  int committed = 0;

  wire hash_held = dut.u_front.u_hash.out_valid && !dut.u_front.u_hash.out_ready;
  wire window_shut = hash_held && !dut.u_lookup.u_arbiter.log_window_ok;
  wire [7:0] new_seq = dut.u_lookup.new_ctx.log_seq;

  initial foreach (ready_since[entry]) ready_since[entry] = 0;

  always @(posedge kvu_tb.clk) if (put_phase && dut.u_front.port_open) begin
    int older;
    int first_entry;
    longint older_wait;
    cycles++;

    // Reasons the hash output waits
    if (hash_held) begin
      held++;
      hold_run++;
      if (!dut.u_lookup.u_arbiter.log_window_ok) window_held++;
      if (dut.u_lookup.u_arbiter.ewl_busy && dut.u_lookup.u_arbiter.free_any) entry_wait_held++;
      if (dut.u_lookup.u_arbiter.port_taken_hold) port_taken_held++;
    end else begin
      if (hold_run >= 64) long_holds++;
      if (hold_run > hold_longest) hold_longest = hold_run;
      if (window_was_shut)
        $display("TRACE [%0d] released after %0d cycles, %0d entries busy, %0d PUTs committed meanwhile", kvu_tb.cycle, hold_run,
                 ENTRIES - int'(dut.u_lookup.u_table.free_count), committed);
      hold_run = 0;
    end

    // Occupancy and ready time of each entry
    if (dut.u_lookup.u_persist.count == 40) persist_full++;
    if (ENTRIES - int'(dut.u_lookup.u_table.free_count) > busy_peak) busy_peak = ENTRIES - int'(dut.u_lookup.u_table.free_count);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!dut.u_lookup.u_table.ready_vector[entry]) ready_since[entry] = cycles;
      if (cycles - ready_since[entry] > ready_longest) begin
        ready_longest = cycles - ready_since[entry];
        ready_longest_entry = entry;
      end
    end

    // PUTs that keep the log window shut: 64 or more numbers older than the waiting one
    if (window_shut && !window_was_shut) begin
      older = 0;
      first_entry = ENTRIES;
      older_wait = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (dut.u_lookup.u_table.valid[entry] && dut.u_lookup.u_table.stored[entry].opcode == 2'd2
            && 8'(new_seq - dut.u_lookup.u_table.stored[entry].log_seq) >= 8'd64) begin
          older++;
          if (entry < first_entry) first_entry = entry;
          if (cycles - ready_since[entry] > older_wait) older_wait = cycles - ready_since[entry];
        end
      end
      $display("TRACE [%0d] PUT %0d (sequence %0d) held by the log window: %0d older PUTs in entries %0d and up, ready for up to %0d cycles, %0d entries ready, persist queue %0d of 40",
               kvu_tb.cycle, puts, new_seq, older, first_entry, older_wait,
               $countones(dut.u_lookup.u_table.ready_vector), dut.u_lookup.u_persist.count);
    end
    window_was_shut = window_shut;
    if (window_shut && dut.u_lookup.release_put) committed++;
    if (!hash_held) committed = 0;

    // Counters at the end of the PUT phase
    if (dut.u_lookup.new_valid && dut.u_lookup.new_ready) begin
      if (dut.u_lookup.new_ctx.opcode == 2'd2) begin
        puts++;
      end else begin
        put_phase = 0;
        $display("TRACE entries %0d: PUT phase of %0d cycles for %0d PUTs", ENTRIES, cycles, puts);
        $display("TRACE hash output held %0d cycles, %0d holds of 64 cycles or more, longest %0d", held, long_holds, hold_longest);
        $display("TRACE held by log window %0d, entry wait list %0d, stage-3 port taken %0d cycles (a cycle can count twice)", window_held, entry_wait_held, port_taken_held);
        $display("TRACE persist queue full %0d cycles, busy entries up to %0d, longest ready wait %0d cycles (entry %0d)",
                 persist_full, busy_peak, ready_longest, ready_longest_entry);
      end
    end
  end
endmodule

bind kvu_tb kvu_entries_probe #(.ENTRIES(ENTRIES)) u_probe();
endef

.PHONY: bench-compact-trace
bench-compact-trace:
	$(shell mkdir -p $(TRACE_BENCH))$(file >$(TRACE_BENCH)/kvu_entries_probe.sv,$(value TRACE_PROBE))
	@sed -e "s/^  localparam int ENTRIES = 32;/  localparam int ENTRIES = $(BENCH_ENTRIES);/" \
	    -e "s/^  kvu_engine dut (/  kvu_engine #(.INFLIGHT_ENTRIES(ENTRIES)) dut (/" tb/kvu_tb.sv > $(TRACE_BENCH)/kvu_tb.sv
	@grep -q "^  localparam int ENTRIES = $(BENCH_ENTRIES);" $(TRACE_BENCH)/kvu_tb.sv && grep -q "INFLIGHT_ENTRIES(ENTRIES)) dut" $(TRACE_BENCH)/kvu_tb.sv \
	    || { echo "bench-compact-trace: the testbench copy did not take the entry count"; exit 1; }
	@sed "s|^tb/kvu_tb.sv$$|$(TRACE_BENCH)/kvu_tb.sv|" tb/bench.f > $(TRACE_BENCH)/bench.f
	@echo $(TRACE_BENCH)/kvu_entries_probe.sv >> $(TRACE_BENCH)/bench.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	    --top-module kvu_tb --Mdir $(TRACE_BENCH) -o Vkvu_tb \
	    -f compact/files.f sim/cells/ICGx1_ASAP7_75t_R.sv sim/macros/*.sv -f $(TRACE_BENCH)/bench.f > $(TRACE_BENCH)/build.log 2>&1 \
	    || (tail -30 $(TRACE_BENCH)/build.log; exit 1)
	@timeout 120 $(TRACE_BENCH)/Vkvu_tb +test=workload +period_ns=1.25 > $(TRACE_BENCH)/workload.log 2>&1; \
	grep -h -E "^(TRACE|FIGURE updates)" $(TRACE_BENCH)/workload.log; \
	grep -q "^TRACE entries $(BENCH_ENTRIES):" $(TRACE_BENCH)/workload.log \
	    || { echo "bench-compact-trace: no counters from the PUT phase (see $(TRACE_BENCH)/workload.log)"; exit 1; }
