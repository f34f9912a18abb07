# Release 1.2: the event number and EVENT_COUNT, as an ECO on release 1.1's
# final top database. rtl/, tb/ and model/ stay as release 1.1 has them, and
# the patches here are applied to copies under $(ECO_DIR)/src.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(shell find rtl model tb -type f 2>/dev/null | sort)

$(ECO_DIR)/sources.stamp: FORCE
	$(call stamp,$@,$(ECO_PATCHES),$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r --parents $(ECO_COPIED) $(ECO_SRC).new
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	find $(ECO_SRC).new -name '*.orig' -delete
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/sources.done

# synthesis of the patched RTL, with the settings of release 1.1
ECO_DESIGN := eco/design.json
ECO_SOURCES = $(call design_files,$(ECO_DESIGN))
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v

$(ECO_NETLIST).stamp: FORCE | $(ECO_DIR)/sources.done
	$(call stamp,$@,$(SYNTH_SETTINGS),$(ECO_DESIGN) $(ECO_SOURCES) constraints/$(TOP).func.sdc tools/synth.tcl)

$(ECO_NETLIST): $(ECO_NETLIST).stamp $(ECO_DIR)/sources.done
	$(call snapshot,$(ECO_SYNTH)/src,$(ECO_SOURCES),$(ECO_DESIGN))
	rm -rf $(ECO_SYNTH)/stages
	$(call synthesize,$(TOP),$(ECO_SYNTH),constraints/$(TOP).func.sdc,$(addprefix $(ECO_SYNTH)/src/,$(ECO_SOURCES)),,$(TILE))
	@awk '$$1 !~ /\./' $(ECO_SYNTH)/summary.txt

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# the changed registers, clock gate and ports, and their fan-in cones
ECO_REGISTERS := 'u_merge\.u_event_counter\..*' 'u_regs\.u_register_file\.response_data.*' \
	'u_regs\.u_axi_slave\.read_high.*'
ECO_PORTS := 'tau_data\[5[2-5]\]' 's_axi_rdata\[(1[6-9]|2[0-9]|3[01])\]'
ECO_START := $(TOP_DIR)/5_eco
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_CONES := $(ECO_DIR)/cones.tcl

$(ECO_CONES): eco/cones.py $(ECO_NETLIST) $(ECO_START).v $(CELL_LEF) $(SRAM_LEF) $(TILE_DIR)/$(TILE).lef
	python3 eco/cones.py --netlist $(ECO_NETLIST) --layout $(ECO_START).v \
		--lef $(CELL_LEF) $(SRAM_LEF) $(TILE_DIR)/$(TILE).lef \
		--registers $(ECO_REGISTERS) --ports $(ECO_PORTS) --out $@

# the change on release 1.1's final database
ECO_ENV = $(TOP_ENV) RESULTS_DIR=$(ECO_LAYOUT) FLOW_DIR=$(CURDIR)/flow START_DB=$(ECO_START).odb \
	START_SPEF=$(ECO_START).spef START_CHAINS=$(TOP_DIR)/scan_chains.txt CONES=$(ECO_CONES) \
	ECO_SETTINGS=eco/settings.tcl

$(ECO_LAYOUT)/6_change.odb: eco/change.tcl eco/edit.tcl eco/settings.tcl $(ECO_CONES) $(ECO_START).odb \
    $(ECO_START).spef $(TOP_DIR)/scan_chains.txt flow/batanghari_tau/report.tcl $(TOP_SETUP) $(TOP_SDC) \
    $(TILE_VIEWS) FORCE
	$(call run_stage,eco/change.tcl,$(ECO_ENV))

.PHONY: eco-change
eco-change: $(ECO_LAYOUT)/6_change.odb

# top cases of the patched model, beside release 1.1's
.PHONY: eco-cases
eco-cases: $(ECO_DIR)/sources.done
	python3 $(ECO_SRC)/model/gen_cases.py --level top --root $(CURDIR)

# The 32-bit wrap of EVENT_COUNT, which no bench run of the sign-off
# command reaches, is proven on the counter alone. The control is a
# counter that saturates, and its proof has to end in a counterexample.
ECO_WRAP_PROOF ?= $(ECO_DIR)/wrap-proof

.PHONY: eco-wrap-proof
eco-wrap-proof: $(ECO_DIR)/sources.done
	rm -rf $(ECO_WRAP_PROOF)
	mkdir -p $(ECO_WRAP_PROOF)
	cp eco/proofs/* flow/mutants/clock_gate_model.sv $(ECO_SRC)/rtl/common/tau_clock_gate.sv \
		$(ECO_SRC)/rtl/top/tau_event_counter.sv $(ECO_WRAP_PROOF)
	cd $(ECO_WRAP_PROOF) && sby -f event_counter_wrap.sby counter > counter.log
	cd $(ECO_WRAP_PROOF) && { sby -f event_counter_wrap.sby saturating > saturating.log; test $$? -eq 2; }
	@grep -h 'DONE\|failed assertion' $(ECO_WRAP_PROOF)/counter.log $(ECO_WRAP_PROOF)/saturating.log

# repair on the extracted wires of the change
$(ECO_LAYOUT)/7_repair.odb: eco/repair.tcl eco/edit.tcl eco/settings.tcl $(ECO_LAYOUT)/6_change.odb \
    flow/batanghari_tau/report.tcl $(TOP_SETUP) $(TOP_SDC) $(TILE_VIEWS) FORCE
	$(call run_stage,eco/repair.tcl,$(ECO_ENV) START_CELLS=$(ECO_LAYOUT)/change.kept.txt)

.PHONY: eco-repair
eco-repair: $(ECO_LAYOUT)/7_repair.odb

# the frozen table's exceptions, from the change's own lists
.PHONY: eco-frozen
eco-frozen: $(ECO_LAYOUT)/7_repair.odb
	python3 eco/frozen.py --removed $(ECO_LAYOUT)/change.removed.txt --added $(ECO_LAYOUT)/change.added.txt \
		--out signoff/batanghari_tau_eco.frozen.toml
	@git diff --quiet signoff/batanghari_tau_eco.frozen.toml \
		|| { echo "eco: the frozen exceptions changed, commit signoff/batanghari_tau_eco.frozen.toml"; exit 1; }

# views of release 1.2's top, each Liberty corner in a session of its own
ECO_FINAL := $(ECO_LAYOUT)/7_repair
ECO_GDS := $(ECO_LAYOUT)/$(TOP).gds
ECO_VIEWS := $(ECO_LAYOUT)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_LAYOUT)/$(TOP)_$(corner).lib)

$(ECO_LAYOUT)/$(TOP).lef: eco/abstract.tcl $(TOP_SETUP) $(ECO_FINAL).odb $(TILE_VIEWS) FORCE
	$(call run_stage,eco/abstract.tcl,$(ECO_ENV))

$(ECO_LAYOUT)/$(TOP)_%.lib: eco/views.tcl $(TOP_SETUP) $(ECO_FINAL).odb $(TOP_SDC) $(TILE_VIEWS) FORCE
	$(call run_stage,eco/views.tcl,$(ECO_ENV) CORNERS=$*)

$(ECO_GDS): flow/stream_gds.py $(ECO_FINAL).odb $(GDS_LYT) $(GDS_LEFS) $(TOP_GDS_LEFS) $(CELL_GDS) $(TILE_GDS) FORCE
	$(call run_stream,$(TOP),$(ECO_FINAL).def,$(TOP_GDS_LEFS),$(TOP_GDS_ALLOW_EMPTY),$(TILE_GDS))

$(ECO_FINAL).v.stamp: FORCE | $(ECO_FINAL).odb
	$(call stamp,$@,$(NETLIST_PHYSICAL_ONLY),$(ECO_FINAL).odb)

$(ECO_FINAL).v: $(ECO_FINAL).v.stamp
	$(call write_netlist,$(ECO_FINAL).odb)

$(ECO_FINAL).def $(ECO_FINAL).spef: $(ECO_FINAL).odb ;

doc/images/$(TOP)_eco.png: flow/image.tcl $(ECO_FINAL).odb FORCE
	@mkdir -p $(@D)
	@stamp="$$(cat $(filter-out FORCE,$^) | sha256sum | cut -c1-64)"; \
	if [ -f $@ ] && [ "$$stamp" = "$$(cat $(ECO_LAYOUT)/image.sha256 2>/dev/null)" ]; then \
	  echo "layout: $@ is current"; \
	else \
	  echo "layout: $@"; \
	  QT_QPA_PLATFORM=offscreen DEF=$(ECO_FINAL).def LEFS="$(LEF_FILES)" IMAGE=$@ \
	    $(OPENROAD) -no_splash -exit flow/image.tcl > $(ECO_LAYOUT)/image.log 2>&1 \
	    || { tail -25 $(ECO_LAYOUT)/image.log; exit 1; }; \
	  echo "$$stamp" > $(ECO_LAYOUT)/image.sha256; \
	fi

.PHONY: eco-views eco-gds eco-layout
eco-views: $(ECO_VIEWS)
eco-gds: $(ECO_GDS)
eco-layout: $(ECO_FINAL).odb $(ECO_VIEWS) $(ECO_GDS) $(ECO_FINAL).v doc/images/$(TOP)_eco.png

# the project's own checks on release 1.2's top, with the tile of release 1.1
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_TOP_DEF=$(ECO_FINAL).def \
	CHECK_TOP_FILES='$(ECO_SOURCES)' SCAN_TOP_NETLIST=$(ECO_FINAL).v \
	FLAT_TOP_NETLIST=$(ECO_FINAL).v FLAT_TOP_SPEF=$(ECO_FINAL).spef \
	TOP_FINAL=$(ECO_FINAL) VIEW_MODEL_DIR.$(TOP)=$(ECO_LAYOUT)

.PHONY: eco-checks
eco-checks: $(ECO_DIR)/sources.done
	@status=0; \
	$(MAKE) -k $(OWN_CHECKS) $(ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) eco-wrap-proof || status=1; \
	$(MAKE) eco-count-high || status=1; \
	$(MAKE) eco-count-controls || status=1; \
	exit $$status

# the ECO configuration's bench, mutants, coverage and early checks, for CI
ECO_BENCH_CHECKS ?= lock,design,bench,mutants

.PHONY: eco-bench eco-coverage eco-early
eco-bench: $(ECO_DIR)/sources.done
	signoff run -j $(THREADS) signoff/$(TOP)_eco.toml --only $(ECO_BENCH_CHECKS) --out $(ECO_DIR)/bench

eco-coverage: $(ECO_DIR)/sources.done
	signoff run -j $(THREADS) signoff/$(TOP)_eco.toml --only lock,design,coverage --out $(ECO_DIR)/coverage

eco-early: $(ECO_NETLIST)
	signoff run -j $(THREADS) signoff/$(TOP)_eco.toml --early $(ECO_NETLIST) --out $(ECO_DIR)/early

# EVENT_COUNT through its upper half, the wrap, a carry in traffic and both
# resets, in simulation from counts set near the boundaries. A control builds
# one bad copy of a patched file in place of the original, and its run has to
# fail: 1 the saturating counter of the wrap proof, 2 a counter whose reset
# clears only bits 15:0, 3 a counter that takes an event a clk cycle late,
# 4 a top whose s_axi_aresetn also resets the merge.
ECO_COUNT_CONTROL ?= 0
ECO_COUNT_SWAP = $(filter 1 2 3 4,$(ECO_COUNT_CONTROL))
ECO_COUNT_DIR = $(ECO_CHECKS_DIR)/count-high$(if $(ECO_COUNT_SWAP),-control$(addprefix -,$(filter-out 1,$(ECO_COUNT_SWAP))))
ECO_COUNTER := $(ECO_SRC)/rtl/top/tau_event_counter.sv
ECO_COUNT_TOP := $(ECO_SRC)/rtl/top/$(TOP).sv
ECO_COUNT_ORIGINAL = $(if $(filter 4,$(ECO_COUNT_SWAP)),$(ECO_COUNT_TOP),$(ECO_COUNTER))
ECO_COUNT_COPY = $(ECO_COUNT_DIR)/$(notdir $(ECO_COUNT_ORIGINAL))
ECO_COUNT_FILES = $(if $(ECO_COUNT_SWAP),$(patsubst $(ECO_COUNT_ORIGINAL),$(ECO_COUNT_COPY),$(ECO_SOURCES)),$(ECO_SOURCES))

.PHONY: eco-count-high
eco-count-high: $(ECO_DIR)/sources.done
	$(call need_sources,$(ECO_SOURCES),$(TOP))
	@rm -rf $(ECO_COUNT_DIR)
	@mkdir -p $(ECO_COUNT_DIR)
	@if [ -n '$(ECO_COUNT_SWAP)' ]; then \
	  test -n '$(filter $(ECO_COUNT_ORIGINAL),$(ECO_SOURCES))' \
	    || { echo "check failed: $(ECO_COUNT_ORIGINAL) is not in $(ECO_DESIGN)"; exit 1; }; \
	fi
	@case '$(ECO_COUNT_CONTROL)' in \
	  0) ;; \
	  1) sed 's/^module tau_event_counter_saturating\b/module tau_event_counter/' \
	       eco/proofs/tau_event_counter_saturating.sv > $(ECO_COUNT_COPY) ;; \
	  2) sed "s/count <= '0;/count[15:0] <= '0;/" $(ECO_COUNT_ORIGINAL) > $(ECO_COUNT_COPY) ;; \
	  3) sed -e 's/^  logic count_clk;/&\n  logic late_done;\n\n  always_ff @(posedge clk) late_done <= event_done;/' \
	       -e 's/(event_done)/(late_done)/' $(ECO_COUNT_ORIGINAL) > $(ECO_COUNT_COPY) ;; \
	  4) sed 's/(merge_rst_n)/(merge_rst_n \&\& s_axi_aresetn)/' $(ECO_COUNT_ORIGINAL) > $(ECO_COUNT_COPY) ;; \
	  *) echo "check failed: ECO_COUNT_CONTROL=$(ECO_COUNT_CONTROL) is not 0 to 4"; exit 1 ;; \
	esac
	@if [ -n '$(ECO_COUNT_SWAP)' ]; then \
	  ! cmp -s $(ECO_COUNT_ORIGINAL) $(ECO_COUNT_COPY) \
	    || { echo "check failed: control $(ECO_COUNT_CONTROL) left $(notdir $(ECO_COUNT_ORIGINAL)) unchanged"; exit 1; }; \
	fi
	@$(call sim_four_state,$(ECO_COUNT_DIR)/count_high.log,event_count_high_tb,$(TOP_MODELS) $(ECO_COUNT_FILES) $(ECO_SRC)/tb/event_count_high_tb.sv,) \
	$(call judge,$(ECO_COUNT_DIR)/count_high.log,COUNT HIGH PASS)

# each control must stop the count bench in the phase that it breaks
ECO_COUNT_PHASES = 1:wrap 2:core.reset 3:carry 4:AXI.reset

.PHONY: eco-count-controls
eco-count-controls: $(ECO_DIR)/sources.done
	@status=0; \
	for entry in $(ECO_COUNT_PHASES); do \
	  control=$${entry%%:*}; phase=$$(echo $${entry#*:} | tr . ' '); \
	  suffix=$$([ $$control = 1 ] || echo -$$control); \
	  log=$(ECO_CHECKS_DIR)/count-high-control$$suffix/count_high.log; \
	  if $(MAKE) --no-print-directory eco-count-high ECO_COUNT_CONTROL=$$control > /dev/null 2>&1; then \
	    echo "check failed: control $$control passed the count bench"; status=1; \
	  elif grep -q "COUNT HIGH FAIL cycle [0-9]*, $$phase phase:" $$log; then \
	    echo "control $$control: $$(grep -o 'COUNT HIGH FAIL.*' $$log | head -n 1)"; \
	  else \
	    echo "check failed: control $$control did not stop in the $$phase phase ($$log)"; status=1; \
	  fi; \
	done; \
	[ $$status = 0 ] && echo "COUNT CONTROLS PASS: 4 of 4 controls failed in their phase"; \
	exit $$status
