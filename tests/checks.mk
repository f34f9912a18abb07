include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks
SCAN_DIR := $(CHECKS_DIR)/scan

RESET_IDLE ?= 300
RANDOM_SEEDS ?= 1 2 3 4
CHECK_TILE_FILES ?= $(TILE_SOURCES)
CHECK_TOP_FILES ?= $(TOP_SOURCES)
TILE_MODELS := tb/models/ICGx1_ASAP7_75t_R.v
TOP_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v

# stitched netlists, written by the layout flow after the scan stage
SCAN_TILE_NETLIST ?= $(TILE_DIR)/2_place.v
SCAN_TOP_NETLIST ?= $(TOP_DIR)/2_place.v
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
