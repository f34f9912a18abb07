LAYOUT_DIR    ?= build/layout
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
OPENROAD      ?= openroad
PYTHON        ?= python3

TILE_NETLIST  ?= build/tau_tile/synth/tau_tile.v
TILE_SDC      ?= constraints/tau_tile.flow.sdc
TOP_NETLIST   ?= build/batanghari_tau/synth/batanghari_tau.v
TOP_SDC       ?= constraints/batanghari_tau.flow.sdc

# the top is laid out against the tile's views from this stage
TILE_VIEW_STAGE ?= 5_eco
VIEW_CORNERS    ?= ss tt ff

TILE_DIR := $(LAYOUT_DIR)/tau_tile
TOP_DIR  := $(LAYOUT_DIR)/batanghari_tau

FLOW_COMMON := $(wildcard flow/common/*.tcl)
TILE_SETUP  := $(FLOW_COMMON) flow/tau_tile/setup.tcl
TOP_SETUP   := $(FLOW_COMMON) flow/batanghari_tau/setup.tcl

TILE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TILE_DIR) NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC)
TOP_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
           TILE_DIR=$(TILE_DIR)

# a stage runs when the hash of its inputs' content and settings differs from
# the stamp beside its output: $(call run_stage,script,settings)
define run_stage
	@mkdir -p $(@D)
	@stamp="$$( (echo '$(strip $(2))'; cat $(filter-out FORCE,$^)) | sha256sum | cut -c1-64)"; \
	if [ -f $@ ] && [ "$$stamp" = "$$(cat $@.sha256 2>/dev/null)" ]; then \
	  echo "layout: $@ is current"; \
	else \
	  echo "layout: $@"; rm -f $@.sha256; \
	  env $(2) $(PNR) $(1) > $(basename $@).log 2>&1 || { tail -25 $(basename $@).log; exit 1; }; \
	  test -f $@ || { echo "layout: $(1) wrote no $@"; exit 1; }; \
	  echo "$$stamp" > $@.sha256; \
	fi
endef

.PHONY: FORCE layout-tile layout-top layout-tile-views layout-top-views layout-images layout-check \
        tile-floorplan tile-place tile-clock tile-route tile-eco tile-gds \
        top-floorplan top-place top-clock top-route top-eco top-gds
FORCE:

# tile
tile-floorplan: $(TILE_DIR)/1_floorplan.odb
tile-place: $(TILE_DIR)/2_place.odb
tile-clock: $(TILE_DIR)/3_clock.odb
tile-route: $(TILE_DIR)/4_route.odb
tile-eco: $(TILE_DIR)/5_eco.odb

$(TILE_DIR)/1_floorplan.odb: flow/tau_tile/floorplan.tcl flow/tau_tile/scan_swap.tcl flow/tau_tile/pdn.tcl \
    $(TILE_SETUP) $(TILE_NETLIST) $(TILE_SDC) FORCE
	$(call run_stage,flow/tau_tile/floorplan.tcl,$(TILE_ENV))

$(TILE_DIR)/2_place.odb: flow/tau_tile/place.tcl flow/tau_tile/scan_stitch.tcl $(TILE_SETUP) \
    $(TILE_DIR)/1_floorplan.odb $(TILE_SDC) FORCE
	$(call run_stage,flow/tau_tile/place.tcl,$(TILE_ENV))

$(TILE_DIR)/3_clock.odb: flow/tau_tile/clock.tcl flow/tau_tile/report.tcl $(TILE_SETUP) $(TILE_DIR)/2_place.odb $(TILE_SDC) FORCE
	$(call run_stage,flow/tau_tile/clock.tcl,$(TILE_ENV))

$(TILE_DIR)/4_route.odb: flow/tau_tile/route.tcl flow/tau_tile/report.tcl $(TILE_SETUP) $(TILE_DIR)/3_clock.odb $(TILE_SDC) FORCE
	$(call run_stage,flow/tau_tile/route.tcl,$(TILE_ENV))

$(TILE_DIR)/5_eco.odb: flow/tau_tile/eco.tcl flow/tau_tile/report.tcl $(TILE_SETUP) $(TILE_DIR)/4_route.odb $(TILE_SDC) FORCE
	$(call run_stage,flow/tau_tile/eco.tcl,$(TILE_ENV))

# tile views for the top, each Liberty corner in a session of its own
TILE_VIEWS := $(TILE_DIR)/tau_tile.lef $(foreach corner,$(VIEW_CORNERS),$(TILE_DIR)/tau_tile_$(corner).lib)
layout-tile-views: $(TILE_VIEWS)

$(TILE_DIR)/tau_tile.lef: flow/tau_tile/abstract.tcl $(TILE_SETUP) $(TILE_DIR)/$(TILE_VIEW_STAGE).odb FORCE
	$(call run_stage,flow/tau_tile/abstract.tcl,$(TILE_ENV) ABSTRACT_STAGE=$(TILE_VIEW_STAGE))

$(TILE_DIR)/tau_tile_%.lib: flow/tau_tile/views.tcl $(TILE_SETUP) $(TILE_DIR)/$(TILE_VIEW_STAGE).odb $(TILE_SDC) FORCE
	$(call run_stage,flow/tau_tile/views.tcl,$(TILE_ENV) ABSTRACT_STAGE=$(TILE_VIEW_STAGE) CORNERS=$*)

# tile GDS: the final DEF with the kit's cells as instances
TILE_FINAL ?= $(TILE_DIR)/5_eco
TILE_GDS   ?= $(TILE_DIR)/tau_tile.gds
KLAYOUT    ?= klayout
GDS_LYT    := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?=

tile-gds: $(TILE_GDS)

$(TILE_GDS): flow/stream_gds.py $(TILE_FINAL).odb $(GDS_LYT) $(GDS_LEFS) $(CELL_GDS) FORCE
	$(call run_stream,tau_tile,$(TILE_FINAL).def)

# $(call run_stream,design,def[,lefs,allow_empty,blocks]), stamped like a
# stage, the DEF included; the optional lists come on top of the kit's
define run_stream
	@mkdir -p $(@D)
	@stamp="$$( (echo '$(1) $(GDS_ALLOW_EMPTY) $(3) $(4) $(5)'; cat $(2) $(filter-out FORCE,$^)) | sha256sum | cut -c1-64)"; \
	if [ -f $@ ] && [ "$$stamp" = "$$(cat $@.sha256 2>/dev/null)" ]; then \
	  echo "layout: $@ is current"; \
	else \
	  echo "layout: $@"; rm -f $@.sha256; \
	  $(KLAYOUT) -zz -r flow/stream_gds.py -rd design=$(1) -rd def_file=$(2) -rd out=$@ \
	    -rd lyt=$(GDS_LYT) -rd lefs='$(strip $(GDS_LEFS) $(3))' -rd cell_gds='$(CELL_GDS)' \
	    -rd allow_empty='$(strip $(GDS_ALLOW_EMPTY) $(4))' -rd blocks='$(5)' > $@.log 2>&1 \
	    || { tail -25 $@.log; rm -f $@; exit 1; }; \
	  grep '^stream:' $@.log; \
	  echo "$$stamp" > $@.sha256; \
	fi
endef

# top
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place: $(TOP_DIR)/2_place.odb
top-clock: $(TOP_DIR)/3_clock.odb
top-route: $(TOP_DIR)/4_route.odb
top-eco: $(TOP_DIR)/5_eco.odb

$(TOP_DIR)/1_floorplan.odb: flow/batanghari_tau/floorplan.tcl flow/batanghari_tau/scan_swap.tcl \
    flow/batanghari_tau/pdn.tcl $(TOP_SETUP) $(TOP_NETLIST) $(TOP_SDC) $(TILE_VIEWS) FORCE
	$(call run_stage,flow/batanghari_tau/floorplan.tcl,$(TOP_ENV))

$(TOP_DIR)/2_place.odb: flow/batanghari_tau/place.tcl flow/batanghari_tau/scan_stitch.tcl $(TOP_SETUP) \
    $(TOP_DIR)/1_floorplan.odb $(TOP_SDC) $(TILE_VIEWS) FORCE
	$(call run_stage,flow/batanghari_tau/place.tcl,$(TOP_ENV))

$(TOP_DIR)/3_clock.odb: flow/batanghari_tau/clock.tcl flow/batanghari_tau/scan_reorder.tcl flow/batanghari_tau/report.tcl $(TOP_SETUP) $(TOP_DIR)/2_place.odb $(TOP_SDC) \
    $(TILE_VIEWS) FORCE
	$(call run_stage,flow/batanghari_tau/clock.tcl,$(TOP_ENV))

$(TOP_DIR)/4_route.odb: flow/batanghari_tau/route.tcl flow/batanghari_tau/report.tcl $(TOP_SETUP) $(TOP_DIR)/3_clock.odb $(TOP_SDC) \
    $(TILE_VIEWS) FORCE
	$(call run_stage,flow/batanghari_tau/route.tcl,$(TOP_ENV))

$(TOP_DIR)/5_eco.odb: flow/batanghari_tau/eco.tcl flow/batanghari_tau/hold_recovery.tcl flow/batanghari_tau/report.tcl $(TOP_SETUP) $(TOP_DIR)/4_route.odb \
    $(TOP_DIR)/4_route.rcx.spef $(TOP_DIR)/4_route.tile_sizes.txt $(TOP_SDC) $(TILE_VIEWS) FORCE
	$(call run_stage,flow/batanghari_tau/eco.tcl,$(TOP_ENV))

# sizes of the tiles' clock tree on the routed wires, chosen in OpenROAD on
# its own extraction with the kit's via resistances
$(TOP_DIR)/4_route.tile_sizes.txt: flow/batanghari_tau/tile_clock.tcl flow/common/libraries.tcl $(TOP_DIR)/4_route.odb \
    $(TOP_DIR)/4_route.rcx.spef $(TOP_SDC) $(TILE_VIEWS) FORCE
	@stamp="$$(cat $(filter-out FORCE,$^) | sha256sum | cut -c1-64)"; \
	if [ -f $@ ] && [ "$$stamp" = "$$(cat $@.sha256 2>/dev/null)" ]; then \
	  echo "layout: $@ is current"; \
	else \
	  echo "layout: $@"; rm -f $@.sha256; \
	  PLATFORM_DIR=$(PLATFORM_DIR) TILE_DIR=$(TILE_DIR) DEF=$(TOP_DIR)/4_route.def SPEF=$(TOP_DIR)/4_route.rcx.spef \
	    SDC=$(TOP_SDC) SIZES=$@ $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/batanghari_tau/tile_clock.tcl \
	    > $(TOP_DIR)/4_route.tile_clock.log 2>&1; \
	  grep -q '^TILE CLOCK DONE' $(TOP_DIR)/4_route.tile_clock.log \
	    || { tail -25 $(TOP_DIR)/4_route.tile_clock.log; rm -f $@; exit 1; }; \
	  grep '^tile clock:' $(TOP_DIR)/4_route.tile_clock.log; \
	  echo "$$stamp" > $@.sha256; \
	fi


# top GDS: the tiles come from their own GDS, and the SRAM, for which the
# kit has no layout, stays an empty cell
TOP_FINAL ?= $(TOP_DIR)/5_eco
TOP_GDS   ?= $(TOP_DIR)/batanghari_tau.gds
TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_DIR)/tau_tile.lef
TOP_GDS_ALLOW_EMPTY ?= fakeram_256x128

top-gds: $(TOP_GDS)

$(TOP_GDS): flow/stream_gds.py $(TOP_FINAL).odb $(GDS_LYT) $(GDS_LEFS) $(TOP_GDS_LEFS) $(CELL_GDS) $(TILE_GDS) FORCE
	$(call run_stream,batanghari_tau,$(TOP_FINAL).def,$(TOP_GDS_LEFS),$(TOP_GDS_ALLOW_EMPTY),$(TILE_GDS))

# top views for integration, each Liberty corner in a session of its own;
# extraction has one corner, so one SPEF serves all three
TOP_VIEWS := $(TOP_DIR)/batanghari_tau.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/batanghari_tau_$(corner).lib)
layout-top-views: $(TOP_VIEWS)

$(TOP_DIR)/batanghari_tau.lef: flow/batanghari_tau/abstract.tcl $(TOP_SETUP) $(TOP_FINAL).odb $(TILE_VIEWS) FORCE
	$(call run_stage,flow/batanghari_tau/abstract.tcl,$(TOP_ENV))

$(TOP_DIR)/batanghari_tau_%.lib: flow/batanghari_tau/views.tcl $(TOP_SETUP) $(TOP_FINAL).odb $(TOP_SDC) $(TILE_VIEWS) FORCE
	$(call run_stage,flow/batanghari_tau/views.tcl,$(TOP_ENV) CORNERS=$*)

layout-tile: tile-place layout-tile-views
layout-top: top-place

# pictures of each level's final stage, committed with each release
IMAGE_STAGE ?= 5_eco
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_DIR)/tau_tile.lef

layout-images: doc/images/tau_tile.png doc/images/batanghari_tau.png

doc/images/%.png: flow/image.tcl $(LAYOUT_DIR)/%/$(IMAGE_STAGE).odb FORCE
	$(call run_image,$*)

define run_image
	@mkdir -p $(@D)
	@stamp="$$(cat $(filter-out FORCE,$^) | sha256sum | cut -c1-64)"; \
	if [ -f $@ ] && [ "$$stamp" = "$$(cat $(LAYOUT_DIR)/$(1)/image.sha256 2>/dev/null)" ]; then \
	  echo "layout: $@ is current"; \
	else \
	  echo "layout: $@"; \
	  QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/$(1)/$(IMAGE_STAGE).def LEFS="$(LEF_FILES)" IMAGE=$@ \
	    $(OPENROAD) -no_splash -exit flow/image.tcl > $(LAYOUT_DIR)/$(1)/image.log 2>&1 \
	    || { tail -25 $(LAYOUT_DIR)/$(1)/image.log; exit 1; }; \
	  echo "$$stamp" > $(LAYOUT_DIR)/$(1)/image.sha256; \
	fi
endef

# floorplan, scan and SLVT targets of each level's final stage
# the rule only tests that its inputs exist, because a stage as a
# prerequisite would rerun the layout after any change to the flow scripts
CHECK_TILE_DEF     ?= $(TILE_FINAL).def
CHECK_TOP_DEF      ?= $(TOP_FINAL).def
CHECK_TILE_LEF     ?= $(TILE_DIR)/tau_tile.lef
CHECK_TILE_SUMMARY ?= $(dir $(TILE_NETLIST))summary.txt
CHECK_INPUTS = $(CHECK_TILE_DEF) $(CHECK_TOP_DEF) $(CHECK_TILE_LEF) $(CHECK_TILE_SUMMARY)

layout-check:
	@for file in $(CHECK_INPUTS); do \
	  test -f $$file || { echo "check failed: no $$file"; exit 1; }; \
	done
	@status=0; \
	$(PYTHON) flow/check_floorplan.py --level tau_tile --results $(TILE_DIR) --def $(CHECK_TILE_DEF) \
	  --synth-summary $(CHECK_TILE_SUMMARY) || status=1; \
	$(PYTHON) flow/check_floorplan.py --level batanghari_tau --results $(TOP_DIR) --def $(CHECK_TOP_DEF) \
	  --synth-summary $(CHECK_TILE_SUMMARY) --tile-lef $(CHECK_TILE_LEF) || status=1; \
	exit $$status

# worst paths and clock arrivals of each level's final stage, one timer
# session at a time, each at one mode and corner and with the tile's views
# at the top, as sign-off times them
# OpenROAD runs these sessions because with scan_en held at 0 the layout
# tool's timer gave the tile's worst setup path 11.7 ps where OpenROAD gives
# 38.8 ps on the same files
# The top is read on OpenROAD's extraction with the kit's via resistances,
# as sign-off extracts it, and the tile on the flow's own.
PATHS_DIR      ?= $(BUILD)/paths
PATHS_SESSIONS ?= func-ss-setup-10 func-ff-hold-5 shift-ff-hold-5
PATHS_LEVELS   ?= tau_tile batanghari_tau
# largest spread of the tiles' clk pins on the late edge at SS
TILE_SPREAD_PS ?= 15
PATHS_INPUTS    = $(TILE_FINAL).def $(TILE_FINAL).spef $(TOP_FINAL).def $(TOP_FINAL).spef $(TILE_DIR)/tau_tile.lef \
                  $(foreach corner,ss ff,$(TILE_DIR)/tau_tile_$(corner).lib)

.PHONY: report-paths
report-paths: $(TOP_DIR)/5_eco.rcx.spef
	@for file in $(PATHS_INPUTS); do \
	  test -f $$file || { echo "paths failed: no $$file"; exit 1; }; \
	done
	@status=0; \
	for level in $(PATHS_LEVELS); do \
	  mkdir -p $(PATHS_DIR)/$$level; \
	  for session in $(PATHS_SESSIONS); do \
	    set -- $$(echo $$session | tr - ' '); mode=$$1; corner=$$2; \
	    views=; groups=; \
	    if [ $$level = batanghari_tau ]; then \
	      views="$(TILE_DIR)/tau_tile.lef $(TILE_DIR)/tau_tile_$$corner.lib"; \
	      if [ $$mode-$$corner = func-ss ]; then groups=clk; fi; \
	    fi; \
	    report=$(PATHS_DIR)/$$level/$$mode-$$corner.rpt; \
	    echo "paths: $$report"; \
	    PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$$level MODE=$$mode CORNERS=$$corner SIDE=$$3 COUNT=$$4 \
	    DEF=$(LAYOUT_DIR)/$$level/5_eco.def SPEF=$(LAYOUT_DIR)/$$level/5_eco$$([ $$level = tau_tile ] || echo .rcx).spef \
	    SDC=constraints/$$level.$$mode.sdc VIEWS="$$views" CLOCK_GROUPS=$$groups REPORT=$$report \
	    TILE_SPREAD_PS=$(TILE_SPREAD_PS) \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/paths.tcl > $${report%.rpt}.log 2>&1; \
	    if grep -q "^PATHS DONE $$level $$mode $$corner" $${report%.rpt}.log; then \
	      grep -E '^(setup_ps |hold_ps |crossing_|axi_clk_(late|early)_ps |tile clk pins,)' $$report; \
	    else \
	      tail -n 20 $${report%.rpt}.log; echo "paths failed: $$level $$mode $$corner"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# OpenROAD's extraction of a stage, with the kit's via resistances, which
# the layout tool's own extraction leaves out; stamped like a stage
$(LAYOUT_DIR)/%.rcx.spef: flow/extract.tcl $(LAYOUT_DIR)/%.odb $(LEF_FILES) FORCE
	@stamp="$$(cat $(filter-out FORCE,$^) $(LAYOUT_DIR)/$*.def | sha256sum | cut -c1-64)"; \
	if [ -f $@ ] && [ "$$stamp" = "$$(cat $@.sha256 2>/dev/null)" ]; then \
	  echo "layout: $@ is current"; \
	else \
	  echo "layout: $@"; rm -f $@.sha256; \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(LEF_FILES)" DEF=$(LAYOUT_DIR)/$*.def SPEF=$@ \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit flow/extract.tcl > $(@:.spef=.log) 2>&1; \
	  grep -q '^EXTRACT DONE' $(@:.spef=.log) || { tail -25 $(@:.spef=.log); rm -f $@; exit 1; }; \
	  echo "$$stamp" > $@.sha256; \
	fi
