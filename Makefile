SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk

TILE := tau_tile
TOP := batanghari_tau
LEVELS := $(TILE) $(TOP)
BUILD := build

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
liberty = $(foreach vt,$(VTS), \
	$(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIBERTY_SLOW := $(call liberty,SS)
LIBERTY_TYPICAL := $(call liberty,TT)
LIBERTY_FAST := $(call liberty,FF)
SRAM_LIBERTY := $(LIBERTY_DIR)/fakeram_256x128.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
WIRE_RC := $(PLATFORM_DIR)/setRC.tcl

# flops without a scan twin (DFFHQx4, the falling-edge DFFLQ* and the
# asynchronous DFFASRHQNx1) are barred on top of the platform's own list
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1*

# designs
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
TILE_DESIGN := designs/$(TILE).json
TOP_DESIGN := design.json
TILE_SOURCES := $(call design_files,$(TILE_DESIGN))
TOP_SOURCES := $(call design_files,$(TOP_DESIGN))

# trial synthesis only, for example TILE_PARAMETERS=NUM_STRIPS=8 with
# TILE_SYNTH=build/tau_tile/strips8
TILE_PARAMETERS ?=

# a stage runs again when the hash of its inputs and settings changes, not
# their dates: $(call stamp,file,settings,inputs)
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(2)'; sha256sum $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# copies the sources beside the netlist, so that a run sees one state of them
define snapshot
	@test -n '$(2)' || { echo 'no sources: $(3) is missing or lists no files'; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents $(2) $(1)
endef

# synthesis
TILE_SYNTH ?= $(BUILD)/$(TILE)/synth
TOP_SYNTH ?= $(BUILD)/$(TOP)/synth
TILE_NETLIST := $(TILE_SYNTH)/$(TILE).v
TOP_NETLIST := $(TOP_SYNTH)/$(TOP).v
SYNTH_SETTINGS := $(VTS) $(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)

$(TILE_NETLIST).stamp: FORCE
	$(call stamp,$@,$(TILE_PARAMETERS) $(SYNTH_SETTINGS),$(TILE_SOURCES) constraints/$(TILE).func.sdc tools/synth.tcl)

$(TILE_NETLIST): $(TILE_NETLIST).stamp
	$(call snapshot,$(TILE_SYNTH)/src,$(TILE_SOURCES),$(TILE_DESIGN))
	rm -rf $(TILE_SYNTH)/stages
	$(call synthesize,$(TILE),$(TILE_SYNTH),constraints/$(TILE).func.sdc,$(addprefix $(TILE_SYNTH)/src/,$(TILE_SOURCES)),$(TILE_PARAMETERS),)
	@awk '$$1 !~ /\./' $(TILE_SYNTH)/summary.txt

$(TOP_NETLIST).stamp: FORCE
	$(call stamp,$@,$(SYNTH_SETTINGS),$(TOP_SOURCES) constraints/$(TOP).func.sdc tools/synth.tcl)

$(TOP_NETLIST): $(TOP_NETLIST).stamp
	$(call snapshot,$(TOP_SYNTH)/src,$(TOP_SOURCES),$(TOP_DESIGN))
	rm -rf $(TOP_SYNTH)/stages
	$(call synthesize,$(TOP),$(TOP_SYNTH),constraints/$(TOP).func.sdc,$(addprefix $(TOP_SYNTH)/src/,$(TOP_SOURCES)),,$(TILE))
	@awk '$$1 !~ /\./' $(TOP_SYNTH)/summary.txt

.PHONY: synth synth-tile synth-top
synth: synth-tile synth-top
synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)

# layout stages and the views for integration
-include flow/flow.mk

# the flow's SDC sources the functional one
$(TILE_DIR)/1_floorplan.odb $(TILE_DIR)/2_place.odb: constraints/$(TILE).func.sdc
$(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/2_place.odb: constraints/$(TOP).func.sdc

# netlists of the placed and final layouts, without the taps, fill and decap
# cells, which have no function: $(call write_netlist,database)
NETLIST_PHYSICAL_ONLY := TAPCELL* FILLER* DECAP*
define write_netlist
	@printf '%s\n' 'read_db $(1)' 'write_verilog -remove_cells {$(NETLIST_PHYSICAL_ONLY)} $@' > $(basename $@).netlist.tcl
	$(PNR) $(basename $@).netlist.tcl > $(basename $@).netlist.log 2>&1 \
	|| { tail -n 20 $(basename $@).netlist.log; exit 1; }
endef

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/%.spef: $(LAYOUT_DIR)/%.odb ;

.PRECIOUS: $(LAYOUT_DIR)/%.v.stamp
$(LAYOUT_DIR)/%.v.stamp: FORCE | $(LAYOUT_DIR)/%.odb
	$(call stamp,$@,$(NETLIST_PHYSICAL_ONLY),$(LAYOUT_DIR)/$*.odb)

$(LAYOUT_DIR)/%.v: $(LAYOUT_DIR)/%.v.stamp
	$(call write_netlist,$(LAYOUT_DIR)/$*.odb)

# the project's own checks
-include tests/checks.mk

# test vectors from the reference model
.PHONY: cases
cases: $(BUILD)/cases.done
$(BUILD)/cases.done.stamp: FORCE
	$(call stamp,$@,,$(wildcard model/*.py))
$(BUILD)/cases.done: $(BUILD)/cases.done.stamp
	python3 model/gen_cases.py
	touch $@

# equivalence of the last netlist of the flow with the RTL
TILE_FLOW_NETLIST ?= $(TILE_DIR)/2_place.v
TOP_FLOW_NETLIST ?= $(TOP_NETLIST)

.PHONY: equiv equiv-tile equiv-top
equiv: equiv-tile equiv-top

equiv-tile: $(TILE_FLOW_NETLIST)
	$(call prove,$(TILE),$(BUILD)/$(TILE)/equiv,$(TILE_FLOW_NETLIST),$(TILE_SYNTH)/stages,$(addprefix $(TILE_SYNTH)/src/,$(TILE_SOURCES)),clk,,$(TILE_PARAMETERS))

equiv-top: $(TOP_FLOW_NETLIST)
	$(call prove,$(TOP),$(BUILD)/$(TOP)/equiv,$(TOP_FLOW_NETLIST),$(TOP_SYNTH)/stages,$(addprefix $(TOP_SYNTH)/src/,$(TOP_SOURCES)),clk axi_clk,$(TILE),)

# surviving mutants against their copies by induction: mutant 23 at the write
# queue's outputs, and 3 and 105 at the seed window alone; each control copy
# changes what is compared, and its run has to end in a counterexample
MUTANT_PROOFS := $(BUILD)/mutant-proofs
CLASSIFIER_SOURCES := rtl/common/tau_clock_gate.sv $(filter-out %/tau_seed_list.sv %/tau_strip_builder.sv \
	%/tau_tile.sv %/tau_tile_config.sv %/tau_tile_store.sv,$(wildcard rtl/tile/*.sv))
sby_control = { sby -f $(1) control > control-$(basename $(1)).log; test $$? -eq 2; }

.PHONY: mutant-proofs
mutant-proofs:
	rm -rf $(MUTANT_PROOFS)
	mkdir -p $(MUTANT_PROOFS)
	cp flow/mutants/clock_gate_model.sv flow/mutants/*_equiv.sv flow/mutants/*_equiv.sby \
		rtl/top/tau_write_queue.sv $(CLASSIFIER_SOURCES) $(MUTANT_PROOFS)
	python3 flow/mutants/mutate.py 23 --suffix _mutant --out $(MUTANT_PROOFS)
	python3 flow/mutants/mutate.py 23-control --suffix _control --out $(MUTANT_PROOFS)
	python3 flow/mutants/mutate.py 3 --suffix _3 --out $(MUTANT_PROOFS)
	python3 flow/mutants/mutate.py 105 --suffix _105 --out $(MUTANT_PROOFS)
	python3 flow/mutants/mutate.py 3-control --suffix _control --out $(MUTANT_PROOFS)
	cd $(MUTANT_PROOFS) && sby -f write_queue_equiv.sby mutant > mutant-write_queue_equiv.log
	cd $(MUTANT_PROOFS) && $(call sby_control,write_queue_equiv.sby)
	cd $(MUTANT_PROOFS) && sby -f seed_window_equiv.sby mutant_3 mutant_105 > mutant-seed_window_equiv.log
	cd $(MUTANT_PROOFS) && $(call sby_control,seed_window_equiv.sby)
	@grep -h 'DONE\|failed assertion\|successful' $(MUTANT_PROOFS)/*-*_equiv.log

# The 32-bit wrap of EVENT_COUNT, which no bench run of the sign-off command
# reaches, is proven on the counter alone by induction from any count. The
# control is a counter that saturates, and its proof has to end in a
# counterexample.
WRAP_PROOF ?= $(BUILD)/wrap-proof

.PHONY: wrap-proof
wrap-proof:
	rm -rf $(WRAP_PROOF)
	mkdir -p $(WRAP_PROOF)
	cp flow/mutants/event_counter_wrap.sby flow/mutants/event_counter_wrap.sv \
		flow/mutants/tau_event_counter_saturating.sv flow/mutants/clock_gate_model.sv \
		rtl/common/tau_clock_gate.sv rtl/top/tau_event_counter.sv $(WRAP_PROOF)
	cd $(WRAP_PROOF) && sby -f event_counter_wrap.sby counter > counter.log
	cd $(WRAP_PROOF) && { sby -f event_counter_wrap.sby saturating > saturating.log; test $$? -eq 2; }
	@grep -h 'DONE\|failed assertion' $(WRAP_PROOF)/counter.log $(WRAP_PROOF)/saturating.log

# sign-off: each partial run gets a folder of its own
TILE_BENCH_CHECKS ?= lock,design,bench,mutants
TOP_BENCH_CHECKS ?= lock,design,bench,mutants

.PHONY: bench bench-tile bench-top
bench: bench-tile bench-top
bench-tile:
	signoff run -j $(THREADS) signoff/$(TILE).toml --only $(TILE_BENCH_CHECKS) --out $(BUILD)/$(TILE)/bench
bench-top:
	signoff run -j $(THREADS) signoff/$(TOP).toml --only $(TOP_BENCH_CHECKS) --out $(BUILD)/$(TOP)/bench

# line and branch coverage, in CI since the RTL freeze
.PHONY: coverage coverage-tile coverage-top
coverage: coverage-tile coverage-top
coverage-tile:
	signoff run -j $(THREADS) signoff/$(TILE).toml --only lock,design,coverage --out $(BUILD)/$(TILE)/coverage
coverage-top:
	signoff run -j $(THREADS) signoff/$(TOP).toml --only lock,design,coverage --out $(BUILD)/$(TOP)/coverage

# the tile is judged on its placed layout, the top on its netlist
TILE_EARLY ?= $(TILE_DIR)/2_place.def
TOP_EARLY ?= $(TOP_NETLIST)

.PHONY: early early-tile early-top
early: early-tile early-top
early-tile: $(TILE_EARLY)
	signoff run -j $(THREADS) signoff/$(TILE).toml --early $(TILE_EARLY) --out $(BUILD)/$(TILE)/early
early-top: $(TOP_EARLY)
	signoff run -j $(THREADS) signoff/$(TOP).toml --early $(TOP_EARLY) --out $(BUILD)/$(TOP)/early

# legal placement, macros and supplies of the placed tile
.PHONY: placed-tile
placed-tile: $(TILE_DIR)/2_place.def
	signoff run -j $(THREADS) signoff/$(TILE).toml --only placement,macros,grid -D stage=2_place --out $(BUILD)/$(TILE)/placed

.PHONY: validate
validate:
	signoff validate signoff/$(TILE).toml
	signoff validate signoff/$(TOP).toml

# floorplan and scan targets of the placed tile
.PHONY: layout-check-tile
layout-check-tile: $(TILE_DIR)/2_place.odb
	$(PYTHON) flow/check_floorplan.py --level $(TILE) --results $(TILE_DIR) --stage 2_place

# continuous integration: four lanes side by side, each in its own log, and
# every step runs whatever failed before it
CI_TOP_STEPS ?= bench-top
CI_BENCH_STEPS ?= bench-tile wrap-proof check-event-count check-event-count-controls check-bench-exit early-top
CI_COVERAGE_STEPS ?= coverage-top coverage-tile
CI_LAYOUT_STEPS ?= validate tile-place placed-tile layout-check-tile equiv-tile early-tile
CI_LANES := top bench coverage layout
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-lane
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-lane STEPS='$(CI_TOP_STEPS)' > $(CI_DIR)/top.log 2>&1 & \
	$(MAKE) --no-print-directory ci-lane STEPS='$(CI_BENCH_STEPS)' > $(CI_DIR)/bench.log 2>&1 & \
	$(MAKE) --no-print-directory ci-lane STEPS='$(CI_COVERAGE_STEPS)' > $(CI_DIR)/coverage.log 2>&1 & \
	$(MAKE) --no-print-directory ci-lane STEPS='$(CI_LAYOUT_STEPS)' > $(CI_DIR)/layout.log 2>&1; \
	wait
	@cat $(foreach lane,$(CI_LANES),$(CI_DIR)/$(lane).log)
	@passed=$$(grep -c '^ci step passed' $(CI_DIR)/*.log | awk -F: '{n += $$2} END {print n}'); \
	failed=$$(grep -c '^ci step failed' $(CI_DIR)/*.log | awk -F: '{n += $$2} END {print n}'); \
	grep -h '^ci step failed' $(CI_DIR)/*.log || true; \
	echo "ci: $$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	test $$failed -eq 0

ci-lane:
	@for step in $(STEPS); do \
		echo "== $$step"; \
		start=$$(date +%s); \
		if $(MAKE) -k --no-print-directory $$step; then \
			echo "ci step passed: $$step ($$(( $$(date +%s) - start )) s)"; \
		else \
			echo "ci step failed: $$step ($$(( $$(date +%s) - start )) s)"; \
		fi; \
	done

# views for integration
TILE_FINAL ?= $(TILE_DIR)/5_eco
TOP_FINAL ?= $(TOP_DIR)/5_eco
TILE_GDS ?= $(TILE_DIR)/$(TILE).gds
TOP_GDS ?= $(TOP_DIR)/$(TOP).gds
TILE_SPEF ?= $(TILE_FINAL).spef
TOP_SPEF ?= $(TOP_FINAL).spef
HANDOFF := $(BUILD)/handoff

.PHONY: gds lef liberty netlist spef sdc handoff
gds: $(TILE_GDS) $(TOP_GDS)
lef: $(TILE_DIR)/$(TILE).lef $(TOP_DIR)/$(TOP).lef
liberty: $(TILE_VIEWS) $(TOP_VIEWS)
netlist: $(TILE_FINAL).v $(TOP_FINAL).v
spef: $(TILE_SPEF) $(TOP_SPEF)
sdc: $(foreach level,$(LEVELS),$(foreach mode,func shift,constraints/$(level).$(mode).sdc))

# the views of both levels in one folder, with their sizes and SHA-256
handoff: gds lef liberty netlist spef sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_GDS) $(TOP_VIEWS) $(HANDOFF)
	cp $(TOP_SPEF) $(HANDOFF)/$(TOP).spef
	cp $(TOP_FINAL).v $(HANDOFF)/$(TOP).v
	cp $(foreach mode,func shift,constraints/$(TOP).$(mode).sdc) $(HANDOFF)
	cp $(TILE_GDS) $(TILE_VIEWS) $(HANDOFF)
	cp $(TILE_FINAL).v $(HANDOFF)/$(TILE).v
	cp $(TILE_SPEF) $(HANDOFF)/$(TILE).spef
	cp $(foreach mode,func shift,constraints/$(TILE).$(mode).sdc) $(HANDOFF)
	cd $(HANDOFF) && for file in $$(ls | grep -v '^MANIFEST$$'); do \
	  printf '%s %s %s\n' "$$file" "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -c1-64)"; \
	done > MANIFEST

# full sign-off from a clean checkout: both levels are built and laid out,
# their views collected, and each is signed off; the project's own checks
# follow. SIGNOFF_FLAGS=--release applies the release bars, and --record
# writes runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_CHECKS ?= layout-check check-reset-x check-reset-random check-scan check-flat-timing check-claim-loop \
	check-views wrap-proof check-event-count check-event-count-controls check-bench-exit check-hold-buffers

.PHONY: signoff own-checks
# every level and check runs, whatever failed before it
signoff:
	$(MAKE) synth
	$(MAKE) handoff
	$(MAKE) layout-images
	@status=0; \
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/$(TILE).toml || status=1; \
	signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/$(TOP).toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks:
	@status=0; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) report-paths || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(LAYOUT_DIR) $(HANDOFF) $(BUILD)/cases.done $(BUILD)/cases.done.stamp
