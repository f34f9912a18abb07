include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks
SCAN_DIR := $(CHECKS_DIR)/scan

RESET_IDLE ?= 300
RANDOM_SEEDS ?= 1 2 3 4
CHECK_TILE_FILES ?= $(TILE_SOURCES)
CHECK_TOP_FILES ?= $(TOP_SOURCES)
TILE_MODELS := tb/models/ICGx1_ASAP7_75t_R.v
TOP_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v

# final netlists, which hold the stitched chains and every later repair
SCAN_TILE_NETLIST ?= $(TILE_FINAL).v
SCAN_TOP_NETLIST ?= $(TOP_FINAL).v
KIT_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell

# a run passes on exit code 0 and its own pass line: $(call judge,log,pass line)
judge = || { tail -n 20 $(1); echo "check failed: $(1)"; exit 1; }; \
	grep -q '$(2)' $(1) || { tail -n 20 $(1); echo "check failed: no '$(2)' in $(1)"; exit 1; }; \
	grep -h '$(2)' $(1)

need_sources = @test -n '$(1)' || { echo "check failed: no sources for $(2)"; exit 1; }

.PHONY: check-reset-x check-reset-x-tile check-reset-x-top check-reset-x-top-read
.PHONY: check-reset-random check-reset-random-tile check-reset-random-top
.PHONY: check-scan check-scan-tile check-scan-top

# four-state reset
check-reset-x: check-reset-x-tile check-reset-x-top check-reset-x-top-read

check-reset-x-tile:
	$(call need_sources,$(CHECK_TILE_FILES),$(TILE))
	@mkdir -p $(CHECKS_DIR)
	@$(call sim_four_state,$(CHECKS_DIR)/reset_x_tile.log,tile_reset_tb,$(TILE_MODELS) $(CHECK_TILE_FILES) tb/tile_reset_tb.sv,+idle=$(RESET_IDLE)) \
	$(call judge,$(CHECKS_DIR)/reset_x_tile.log,RESET PASS)

check-reset-x-top:
	$(call need_sources,$(CHECK_TOP_FILES),$(TOP))
	@mkdir -p $(CHECKS_DIR)
	@$(call sim_four_state,$(CHECKS_DIR)/reset_x_top.log,top_reset_tb,$(TOP_MODELS) $(CHECK_TOP_FILES) tb/top_reset_tb.sv,+idle=$(RESET_IDLE)) \
	$(call judge,$(CHECKS_DIR)/reset_x_top.log,RESET PASS)

check-reset-x-top-read:
	$(call need_sources,$(CHECK_TOP_FILES),$(TOP))
	@mkdir -p $(CHECKS_DIR)
	@$(call sim_four_state,$(CHECKS_DIR)/reset_x_top_read.log,top_reset_tb,$(TOP_MODELS) $(CHECK_TOP_FILES) tb/top_reset_tb.sv,+idle=$(RESET_IDLE) +axi_reads=1) \
	$(call judge,$(CHECKS_DIR)/reset_x_top_read.log,RESET PASS)

# random start state, then the first event of the latency cases
check-reset-random: check-reset-random-tile check-reset-random-top

check-reset-random-tile:
	$(call need_sources,$(CHECK_TILE_FILES),$(TILE))
	@mkdir -p $(CHECKS_DIR)
	@for seed in $(RANDOM_SEEDS); do \
	  $(call sim_random_start,$(CHECKS_DIR)/reset_random_tile_$$seed.log,tile_reset_tb,$(TILE_MODELS) $(CHECK_TILE_FILES) tb/tile_reset_tb.sv,+idle=$(RESET_IDLE) +event=1,$$seed,$(TILE)) \
	  $(call judge,$(CHECKS_DIR)/reset_random_tile_$$seed.log,RESET PASS); \
	done

check-reset-random-top:
	$(call need_sources,$(CHECK_TOP_FILES),$(TOP))
	@mkdir -p $(CHECKS_DIR)
	@for seed in $(RANDOM_SEEDS); do \
	  $(call sim_random_start,$(CHECKS_DIR)/reset_random_top_$$seed.log,top_reset_tb,$(TOP_MODELS) $(CHECK_TOP_FILES) tb/top_reset_tb.sv,+idle=$(RESET_IDLE) +axi_reads=1 +event=1,$$seed,$(TOP)) \
	  $(call judge,$(CHECKS_DIR)/reset_random_top_$$seed.log,RESET PASS); \
	done

# scan shift through every chain of the stitched netlists
check-scan: check-scan-tile check-scan-top

$(SCAN_DIR)/cells.v: tests/scan_chains.py
	@mkdir -p $(@D)
	python3 tests/scan_chains.py cells --kit $(KIT_MODELS) --out $@

check-scan-tile: $(SCAN_DIR)/cells.v
	@test -f $(SCAN_TILE_NETLIST) || { echo "check failed: no stitched netlist $(SCAN_TILE_NETLIST)"; exit 1; }
	python3 tests/scan_chains.py trace --top $(TILE) --netlist $(SCAN_TILE_NETLIST) --out $(SCAN_DIR)/$(TILE)
	@$(call sim_gates,$(SCAN_DIR)/$(TILE).log,scan_shift_tb,$(SCAN_DIR)/cells.v $(SCAN_TILE_NETLIST) tb/scan_shift_tb.sv,+chains=$(SCAN_DIR)/$(TILE)/chains.hex,TOP_LEVEL=0) \
	$(call judge,$(SCAN_DIR)/$(TILE).log,SCAN PASS)

# the top's chains run on through each tile, so both netlists are read
check-scan-top: $(SCAN_DIR)/cells.v
	@test -f $(SCAN_TOP_NETLIST) || { echo "check failed: no stitched netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	@test -f $(SCAN_TILE_NETLIST) || { echo "check failed: no stitched netlist $(SCAN_TILE_NETLIST)"; exit 1; }
	python3 tests/scan_chains.py trace --top $(TOP) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) --out $(SCAN_DIR)/$(TOP)
	@$(call sim_gates,$(SCAN_DIR)/$(TOP).log,scan_shift_tb,$(SCAN_DIR)/cells.v tb/models/fakeram_256x128.v $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) tb/scan_shift_tb.sv,+chains=$(SCAN_DIR)/$(TOP)/chains.hex,TOP_LEVEL=1) \
	$(call judge,$(SCAN_DIR)/$(TOP).log,SCAN PASS)

# flat timing of both levels' final netlists, each mode and corner in a
# session of its own, because with several corners loaded the clock
# latencies mix them
FLAT_DIR ?= $(CHECKS_DIR)/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_DIR)/5_eco.v
FLAT_TILE_NETLIST ?= $(TILE_DIR)/5_eco.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/5_eco.spef
FLAT_TILE_SPEF ?= $(TILE_DIR)/5_eco.spef
FLAT_SDC.func ?= constraints/$(TOP).func.sdc
FLAT_SDC.shift ?= constraints/$(TOP).shift.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss ff
FLAT_JOBS ?= 2
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),check-flat-timing-$(mode)-$(corner)))
flat_mode = $(word 4,$(subst -, ,$(1)))
flat_corner = $(word 5,$(subst -, ,$(1)))
flat_session = $(FLAT_DIR)/$(patsubst check-flat-timing-%,%,$(1))

.PHONY: check-flat-timing $(FLAT_SESSIONS)

# every session runs, whatever failed before it, and the table is made from
# what each one left; a session without its pass line counts as failed
flat_row = 'NF == 2 { f[$$1] = $$2 } END { printf "%-6s %-6s %9s %9s %14s %17s %12s %6s %10s  %s\n", \
	mode, corner, v("setup_ps"), v("hold_ps"), v("hold_tiles_ps"), v("hold_boundary_ps"), \
	v("unannotated_nets"), v("run_s"), v("peak_memory_mb"), verdict } \
	function v(key) { return key in f ? f[key] : "-" }'

check-flat-timing:
	@rm -rf $(FLAT_DIR)
	@mkdir -p $(FLAT_DIR)
	@$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(FLAT_SESSIONS); status=$$?; \
	passed=0; failed=0; \
	printf '%-6s %-6s %9s %9s %14s %17s %12s %6s %10s  %s\n' mode corner setup_ps hold_ps \
	  hold_tiles_ps hold_boundary_ps unannotated run_s memory_mb verdict > $(FLAT_DIR)/summary.txt; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    session=$(FLAT_DIR)/$$mode-$$corner; verdict=fail; \
	    if grep -q '^FLAT TIMING PASS' $$session/summary.txt 2>/dev/null \
	      && grep -q '^FLAT TIMING PASS' $$session/flat_timing.log 2>/dev/null; then verdict=pass; fi; \
	    if [ $$verdict = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    cat $$session/summary.txt 2>/dev/null | awk -v mode=$$mode -v corner=$$corner -v verdict=$$verdict \
	      $(flat_row) >> $(FLAT_DIR)/summary.txt; \
	  done; \
	done; \
	cat $(FLAT_DIR)/summary.txt; \
	echo "flat timing: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$status -eq 0

$(FLAT_SESSIONS):
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF) \
	    $(FLAT_SDC.$(call flat_mode,$@)); do \
	  test -f $$file || { echo "check failed: no $$file"; exit 1; }; \
	done
	@mkdir -p $(call flat_session,$@)
	@PLATFORM_DIR=$(PLATFORM_DIR) MODE=$(call flat_mode,$@) CORNERS=$(call flat_corner,$@) \
	SDC=$(FLAT_SDC.$(call flat_mode,$@)) TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	TOP_SPEF=$(FLAT_TOP_SPEF) TILE_SPEF=$(FLAT_TILE_SPEF) \
	RESULTS_DIR=$(call flat_session,$@) \
	$(PNR) flow/flat_timing.tcl > $(call flat_session,$@)/flat_timing.log 2>&1 \
	$(call judge,$(call flat_session,$@)/flat_timing.log,FLAT TIMING PASS)

# routed slack of the claim arbiter loop at SS, with no exception on it
CLAIM_SUMMARY ?= $(TILE_FINAL).summary
CLAIM_REPORT ?= $(TILE_FINAL).claim_arbiter.rpt
CLAIM_SDC ?= $(wildcard constraints/$(TILE).*.sdc)

.PHONY: check-claim-loop
check-claim-loop:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) tests/claim_loop.py --summary $(CLAIM_SUMMARY) --report $(CLAIM_REPORT) \
	  --sdc $(CLAIM_SDC) > $(CHECKS_DIR)/claim_loop.log 2>&1 \
	$(call judge,$(CHECKS_DIR)/claim_loop.log,CLAIM LOOP PASS)

# hold buffers in the top's final netlist, against the target of at most
# half of the 14,327 that release 1.0 held
HOLD_BUFFER_LIMIT ?= 7163
HOLD_BUFFER_NETLIST ?= $(TOP_FINAL).v

.PHONY: check-hold-buffers
check-hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) tests/hold_buffers.py --netlist $(HOLD_BUFFER_NETLIST) --limit $(HOLD_BUFFER_LIMIT) \
	  > $(CHECKS_DIR)/hold_buffers.log 2>&1 \
	$(call judge,$(CHECKS_DIR)/hold_buffers.log,HOLD BUFFERS PASS)

# timing models for integration against the routed layouts they came from,
# each level, corner and source in a session of its own; the top is timed
# flat, and scan_en also in the shift mode, where it must meet setup and hold
# at SS and FF under the shift SDC's own input delays
VIEWS_DIR ?= $(CHECKS_DIR)/views
VIEW_LEVELS ?= $(TILE) $(TOP)
VIEW_CHECK_CORNERS ?= ss tt ff
VIEW_SHIFT_CORNERS ?= ss ff
VIEW_JOBS ?= 1
VIEW_MODEL_DIR.$(TILE) ?= $(TILE_DIR)
VIEW_MODEL_DIR.$(TOP) ?= $(TOP_DIR)
VIEW_SDC.$(TILE) ?= $(TILE_SDC)
VIEW_SDC.$(TOP) ?= $(TOP_SDC)
VIEW_SDC.shift ?= constraints/$(TOP).shift.sdc
VIEW_INPUTS.$(TILE) = NETLIST=$(TILE_FINAL).v SPEF=$(TILE_SPEF)
VIEW_INPUTS.$(TOP) = NETLIST=$(TOP_FINAL).v SPEF=$(TOP_SPEF) TILE_NETLIST=$(TILE_FINAL).v TILE_SPEF=$(TILE_SPEF)
VIEW_SESSIONS := $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),\
	$(foreach source,model layout,view-timing-$(level)-$(corner)-$(source)))) \
	$(foreach corner,$(VIEW_SHIFT_CORNERS),view-timing-$(TOP)-$(corner)-shift)
VIEW_PREPARED := $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),view-prepare-$(level)-$(corner)))
view_level = $(word 3,$(subst -, ,$(1)))
view_corner = $(word 4,$(subst -, ,$(1)))
view_source = $(word 5,$(subst -, ,$(1)))
view_model = $(VIEW_MODEL_DIR.$(call view_level,$(1)))/$(call view_level,$(1))_$(call view_corner,$(1)).lib
view_session = $(VIEWS_DIR)/$(call view_level,$(1))-$(call view_corner,$(1))

.PHONY: check-views $(VIEW_SESSIONS) $(VIEW_PREPARED)

# every session runs, whatever failed before it, and the comparison counts a
# session without its rows as failed
check-views:
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)
	@$(MAKE) --no-print-directory -k -j $(VIEW_JOBS) $(VIEW_SESSIONS); status=$$?; \
	$(PYTHON) flow/view_models.py compare \
	  $(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),--pair $(level) $(corner) \
	    $(VIEWS_DIR)/$(level)-$(corner)/model.txt $(VIEWS_DIR)/$(level)-$(corner)/layout.txt)) \
	  $(foreach corner,$(VIEW_SHIFT_CORNERS),--shift $(TOP) $(corner) $(VIEWS_DIR)/$(TOP)-$(corner)/shift.txt) \
	  --out $(VIEWS_DIR)/summary.txt; compare=$$?; \
	test $$status -eq 0 -a $$compare -eq 0

$(VIEW_PREPARED):
	@mkdir -p $(call view_session,$@)
	@$(PYTHON) flow/view_models.py prepare --model $(call view_model,$@) --design $(call view_level,$@) \
	  --out $(call view_session,$@)

$(foreach session,$(VIEW_SESSIONS),$(eval $(session): view-prepare-$(call view_level,$(session))-$(call view_corner,$(session))))

$(VIEW_SESSIONS):
	@PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(call view_level,$@) CORNERS=$(call view_corner,$@) \
	CONDITIONS=$(call view_session,$@)/conditions.tcl RESULTS=$(call view_session,$@)/$(call view_source,$@).txt \
	$(if $(filter model,$(call view_source,$@)), \
	  SOURCE=model SDC=$(VIEW_SDC.$(call view_level,$@)) MODEL=$(call view_model,$@) \
	  WRAPPER=$(call view_session,$@)/wrapper.v, \
	  SOURCE=layout $(VIEW_INPUTS.$(call view_level,$@)) \
	  $(if $(filter shift,$(call view_source,$@)),SDC=$(VIEW_SDC.shift) FREE_INPUTS=scan_en, \
	    SDC=$(VIEW_SDC.$(call view_level,$@)))) \
	$(PNR) flow/view_timing.tcl > $(call view_session,$@)/$(call view_source,$@).log 2>&1 \
	$(call judge,$(call view_session,$@)/$(call view_source,$@).log,VIEW TIMING DONE)

# EVENT_COUNT through its upper half, the wrap, a carry in traffic and both
# resets, in simulation from counts set near the boundaries. A control builds
# one bad copy of a design file in place of the original, and its run has to
# fail: 1 the saturating counter of the wrap proof, 2 a counter whose reset
# clears only bits 15:0, 3 a counter that takes an event a clk cycle late,
# 4 a top whose s_axi_aresetn also resets the merge.
COUNT_CONTROL ?= 0
COUNT_SWAP = $(filter 1 2 3 4,$(COUNT_CONTROL))
COUNT_DIR = $(CHECKS_DIR)/event-count$(if $(COUNT_SWAP),-control$(addprefix -,$(filter-out 1,$(COUNT_SWAP))))
COUNTER := rtl/top/tau_event_counter.sv
COUNT_TOP := rtl/top/$(TOP).sv
COUNT_ORIGINAL = $(if $(filter 4,$(COUNT_SWAP)),$(COUNT_TOP),$(COUNTER))
COUNT_COPY = $(COUNT_DIR)/$(notdir $(COUNT_ORIGINAL))
COUNT_FILES = $(if $(COUNT_SWAP),$(patsubst $(COUNT_ORIGINAL),$(COUNT_COPY),$(CHECK_TOP_FILES)),$(CHECK_TOP_FILES))

.PHONY: check-event-count check-event-count-controls
check-event-count:
	$(call need_sources,$(CHECK_TOP_FILES),$(TOP))
	@rm -rf $(COUNT_DIR)
	@mkdir -p $(COUNT_DIR)
	@if [ -n '$(COUNT_SWAP)' ]; then \
	  test -n '$(filter $(COUNT_ORIGINAL),$(CHECK_TOP_FILES))' \
	    || { echo "check failed: $(COUNT_ORIGINAL) is not in $(TOP_DESIGN)"; exit 1; }; \
	fi
	@case '$(COUNT_CONTROL)' in \
	  0) ;; \
	  1) sed 's/^module tau_event_counter_saturating\b/module tau_event_counter/' \
	       flow/mutants/tau_event_counter_saturating.sv > $(COUNT_COPY) ;; \
	  2) sed "s/count <= '0;/count[15:0] <= '0;/" $(COUNT_ORIGINAL) > $(COUNT_COPY) ;; \
	  3) sed -e 's/^  logic count_clk;/&\n  logic late_done;\n\n  always_ff @(posedge clk) late_done <= event_done;/' \
	       -e 's/(event_done)/(late_done)/' $(COUNT_ORIGINAL) > $(COUNT_COPY) ;; \
	  4) sed 's/(merge_rst_n)/(merge_rst_n \&\& s_axi_aresetn)/' $(COUNT_ORIGINAL) > $(COUNT_COPY) ;; \
	  *) echo "check failed: COUNT_CONTROL=$(COUNT_CONTROL) is not 0 to 4"; exit 1 ;; \
	esac
	@if [ -n '$(COUNT_SWAP)' ]; then \
	  ! cmp -s $(COUNT_ORIGINAL) $(COUNT_COPY) \
	    || { echo "check failed: control $(COUNT_CONTROL) left $(notdir $(COUNT_ORIGINAL)) unchanged"; exit 1; }; \
	fi
	@$(call sim_four_state,$(COUNT_DIR)/count_high.log,event_count_high_tb,$(TOP_MODELS) $(COUNT_FILES) tb/event_count_high_tb.sv,) \
	$(call judge,$(COUNT_DIR)/count_high.log,COUNT HIGH PASS)

# each control must stop the count bench in the phase that it breaks
COUNT_PHASES = 1:wrap 2:core.reset 3:carry 4:AXI.reset

check-event-count-controls:
	@status=0; \
	for entry in $(COUNT_PHASES); do \
	  control=$${entry%%:*}; phase=$$(echo $${entry#*:} | tr . ' '); \
	  suffix=$$([ $$control = 1 ] || echo -$$control); \
	  log=$(CHECKS_DIR)/event-count-control$$suffix/count_high.log; \
	  if $(MAKE) --no-print-directory check-event-count COUNT_CONTROL=$$control > /dev/null 2>&1; then \
	    echo "check failed: control $$control passed the count bench"; status=1; \
	  elif grep -q "COUNT HIGH FAIL cycle [0-9]*, $$phase phase:" $$log; then \
	    echo "control $$control: $$(grep -o 'COUNT HIGH FAIL.*' $$log | head -n 1)"; \
	  else \
	    echo "check failed: control $$control did not stop in the $$phase phase ($$log)"; status=1; \
	  fi; \
	done; \
	[ $$status = 0 ] && echo "COUNT CONTROLS PASS: 4 of 4 controls failed in their phase"; \
	exit $$status

# A failed run of the top bench must end with a non-zero exit. The latency
# case with one expected bit inverted must fail at that word, and the case as
# it is must pass. The bench reads tests/cases/top below its working folder,
# so each run gets a folder of its own.
BENCH_EXIT_DIR = $(abspath $(CHECKS_DIR)/bench-exit)
BENCH_EXIT_TB ?= tb/batanghari_tau_tb.sv
BENCH_EXIT_TEST := latency
BENCH_EXIT_CASE = tests/cases/top/$(BENCH_EXIT_TEST)
BENCH_EXIT_FILES = $(abspath $(TOP_MODELS) $(CHECK_TOP_FILES) $(BENCH_EXIT_TB))
bench_exit_cases = $(BENCH_EXIT_DIR)/$(1)/tests/cases/top

# the first word of an expected file with bit 0 inverted
flip_first_word = awk 'BEGIN { h = "0123456789abcdef" } \
	!done && /^[0-9a-fA-F]+$$/ { i = index(h, tolower(substr($$0, length($$0)))) - 1; \
	  $$0 = substr($$0, 1, length($$0) - 1) substr(h, i + 2 - 2 * (i % 2), 1); done = 1 } { print }'

.PHONY: check-bench-exit
check-bench-exit:
	$(call need_sources,$(CHECK_TOP_FILES),$(TOP))
	@rm -rf $(BENCH_EXIT_DIR)
	@mkdir -p $(call bench_exit_cases,original) $(call bench_exit_cases,flipped)
	@cp $(BENCH_EXIT_CASE).stim.hex $(BENCH_EXIT_CASE).exp.hex $(call bench_exit_cases,original)
	@cp $(BENCH_EXIT_CASE).stim.hex $(call bench_exit_cases,flipped)
	@$(flip_first_word) $(BENCH_EXIT_CASE).exp.hex > $(call bench_exit_cases,flipped)/$(BENCH_EXIT_TEST).exp.hex
	@test $$(cmp -l $(BENCH_EXIT_CASE).exp.hex $(call bench_exit_cases,flipped)/$(BENCH_EXIT_TEST).exp.hex | wc -l) -eq 1 \
	  || { echo "check failed: the flipped copy of $(BENCH_EXIT_TEST).exp.hex does not differ in one character"; exit 1; }
	@cd $(BENCH_EXIT_DIR)/original && \
	$(call sim_four_state,$(BENCH_EXIT_DIR)/original.log,batanghari_tau_tb,$(BENCH_EXIT_FILES),+test=$(BENCH_EXIT_TEST)) \
	$(call judge,$(BENCH_EXIT_DIR)/original.log,^BENCH PASS$$)
	@cd $(BENCH_EXIT_DIR)/flipped && \
	! $(call sim_four_state,$(BENCH_EXIT_DIR)/flipped.log,batanghari_tau_tb,$(BENCH_EXIT_FILES),+test=$(BENCH_EXIT_TEST)) \
	|| { echo "check failed: the bench exited 0 after a failed run"; false; } \
	$(call judge,$(BENCH_EXIT_DIR)/flipped.log,^BENCH FAIL tau word 0 )
	@echo "BENCH EXIT PASS: a flipped expected word gives a non-zero exit, the unchanged case BENCH PASS and exit 0"
