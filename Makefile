# ---------------------------------------------------------------------------
# Makefile  Okavango-LSQ implementation flow
# ---------------------------------------------------------------------------
SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
OPENROAD     ?= openroad
NUM_CORES    ?= 4
export NUM_CORES FLOW_HOME

LEVELS       := lsq_tile lsq_top
STAGES       := synth floorplan pdn scan place abstract
LEVEL_TARGETS := $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) check clean))

.PHONY: all tile top check check-bad-input ci model checks census picture picture-route cts groute route eco final gds $(STAGES) $(LEVEL_TARGETS)

ifeq ($(LEVEL),)

# ===========================================================================
# Entry points
# ===========================================================================
all: top

tile:
	$(MAKE) LEVEL=lsq_tile place

top:
	$(MAKE) LEVEL=lsq_top place

synth floorplan pdn scan place check:
	$(MAKE) LEVEL=lsq_tile $@
	$(MAKE) LEVEL=lsq_top $@

abstract check-bad-input:
	$(MAKE) LEVEL=lsq_tile $@

# Hold-buffer census of both levels at one stage
census:
	$(MAKE) LEVEL=lsq_tile census
	$(MAKE) LEVEL=lsq_top census

# Back end of the tile
cts groute route eco final gds:
	$(MAKE) LEVEL=lsq_tile $@

# Checks of every landing
ci:
	bash scripts/ci.sh

# Layout pictures of the placed levels for runs/
picture:
	for level in lsq_tile lsq_top; do \
	  PICTURE_DB=build/$$level/5_place.odb PICTURE_BOXES=build/$$level/boxes.txt \
	    openroad -exit -no_splash scripts/layout_dump.tcl && \
	  $${PYTHON_EXE:-python3} scripts/layout_picture.py build/$$level/boxes.txt runs/$${level}_place.png 600 || exit 1; \
	done

# Pictures of the routed levels from their GDS
picture-route:
	for level in lsq_tile lsq_top; do \
	  $${PYTHON_EXE:-python3} scripts/gds_picture.py build/$$level/6_final.gds runs/$${level}_route.png 600 || exit 1; \
	done

# Protocol models, outside CI
model:
	$(MAKE) -C model all

# Own checks of the placed levels
checks: tile top
	python3 scripts/scan_sim.py lsq_tile
	python3 scripts/scan_sim.py lsq_top
	python3 scripts/xcheck.py lsq_tile
	python3 scripts/xcheck.py lsq_top
	python3 scripts/vt_share.py
	bash tests/cases/check_scripts.sh

$(LEVEL_TARGETS):
	$(MAKE) LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

# Full sign-off and hand-off views
include flow/release.mk

else

# ===========================================================================
# One level
# ===========================================================================
include flow/$(LEVEL)/config.mk

BUILD        := $(CURDIR)/build/$(LEVEL)
STAGE        := $(PYTHON) scripts/run_stage.py
OPENROAD_RUN := stdbuf -oL -eL $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES)
# Views are written on a fixed thread count, so that a level above built
# with another count finds them current
VIEWS_RUN    := stdbuf -oL -eL $(OPENROAD) -exit -no_init -no_splash -threads 4
# A level with tiles writes its timing views from its netlists timed flat,
# in sta (flow/scripts/flat_model.tcl)
VIEWS_STA    := stdbuf -oL -eL sta -exit -no_init -no_splash -threads 4
export LEVEL BUILD

# ---- Kit -------------------------------------------------------------------
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_NAMES     := LVT SLVT RVT
liberty       = $(foreach vt,$(VT_NAMES),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  SEQ_$(vt)_$(1)_nldm_220123.lib))
export TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS    := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SLOW_LIBS    := $(call liberty,SS)
export TYPICAL_LIBS := $(call liberty,TT)
export FAST_LIBS    := $(call liberty,FF)

# Mapping and repair leave out the kit's weak and scan cells, DFFHQx4 (no
# scan twin) and RVT, which is loaded only for the clock gate and the port
# driver. Synthesis maps to LVT alone, and SLVT enters only where repair
# needs it, to keep its share low.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL
export DONT_USE_CELLS := $(DONT_USE)

# ---- Inputs ----------------------------------------------------------------
RTL_FILES    := $(VERILOG_FILES)
CONSTRAINTS  := $(SDC_FILE) $(SDC_SHIFT)
COMMON_TCL   := flow/scripts/open.tcl flow/scripts/layer_rc.tcl
# An SDC name that matches nothing stops the stage
LOG_FAIL     := "[ERROR" "[WARNING STA-036" "[WARNING STA-0471]"

# A stage restarts when the content of its inputs or the value of one of its
# variables changes.
KIT_VARS       := TECH_LEF CELL_LEFS SLOW_LIBS TYPICAL_LIBS FAST_LIBS NUM_CORES
SYNTH_VARS     := DESIGN_NAME VERILOG_FILES SYNTH_HDL_FRONTEND CORNER ASAP7_USE_VT \
                  ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE SYNTH_ARGS SYNTH_HIERARCHICAL \
                  SYNTH_MINIMUM_KEEP_SIZE SYNTH_DONT_USE
FLOORPLAN_VARS := $(KIT_VARS) CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN PIN_LAYERS \
                  STRAP_PITCH M5_STRAP_OFFSET M5_STRAP_WIDTH M5_STRAP_SPACING \
                  M6_STRAP_OFFSET M6_STRAP_WIDTH M6_STRAP_SPACING \
                  SOUTH_BAND SPINE_WIDTH CHANNEL SPINE_EDGE_STRAPS
PDN_VARS       := $(KIT_VARS) STRAP_PITCH M5_STRAP_OFFSET M5_STRAP_WIDTH M5_STRAP_SPACING SPINE_EDGE_STRAPS \
                  M6_STRAP_OFFSET M6_STRAP_WIDTH M6_STRAP_SPACING \
                  TILE_FEED_PITCH M9_STRAP_WIDTH M9_STRAP_SPACING M8_STRAP_WIDTH \
                  M8_STRAP_SPACING STACK_WIDTH BUMP_PITCH BUMP_PAD
SCAN_VARS      := $(KIT_VARS) SCAN_EXCLUDE
PLACE_VARS     := $(KIT_VARS) PORT_FANOUT_TREES SCAN_CHAINS MAX_ROUTING_LAYER PLACE_DENSITY \
                  PLACE_DENSITY_ADDON DONT_USE_CELLS MAX_WIRE_LENGTH SCAN_ENABLE_TREE
export SYNTH_DONT_USE
export MAX_WIRE_LENGTH ?=
export SCAN_ENABLE_TREE ?= 0
export SPINE_EDGE_STRAPS ?=
export PORT_FANOUT_TREES ?=
export SETUP_REPAIR_MARGIN ?=

ifeq ($(LEVEL),lsq_top)
TILE_BUILD   := $(CURDIR)/build/lsq_tile
export TILE_LEF          := $(TILE_BUILD)/views/lsq_tile.lef
export TILE_SLOW_LIB     := $(TILE_BUILD)/views/lsq_tile_SS.lib
export TILE_TYPICAL_LIB  := $(TILE_BUILD)/views/lsq_tile_TT.lib
export TILE_FAST_LIB     := $(TILE_BUILD)/views/lsq_tile_FF.lib
export TILE_GDS          := $(TILE_BUILD)/6_final.gds
export TILE_NETLIST      := $(TILE_BUILD)/views/lsq_tile.v
TILE_VIEWS   := $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_TYPICAL_LIB) $(TILE_FAST_LIB)
# The tiles' clock arrival as the top's clock tree and ECO see it
TILE_CLOCK   := flow/scripts/tile_clock.tcl $(TILE_NETLIST)
# The tiles' early views, which the ECO times min paths on
TILE_EARLY   := $(TILE_BUILD)/views/lsq_tile_SS_early.lib $(TILE_BUILD)/views/lsq_tile_FF_early.lib
endif

# ---- Stages ----------------------------------------------------------------
.PHONY: tile-views run-script cts groute route eco final gds views early-views handoff-sdc census

synth:
	@$(STAGE) --name $(LEVEL)/synth --stamp $(BUILD)/1_synth.stamp \
	  --log $(BUILD)/logs/1_synth.log \
	  --inputs $(RTL_FILES) $(SDC_FILE) flow/scripts/synth.sh scripts/cell_mix.py \
	  --outputs $(BUILD)/1_synth.v \
	  --vars $(SYNTH_VARS) \
	  -- bash flow/scripts/synth.sh "$(SYNTH_DONT_USE)"
	@cat $(BUILD)/reports/synth_cells.txt

floorplan: synth $(if $(TILE_VIEWS),tile-views)
	@$(STAGE) --name $(LEVEL)/floorplan --stamp $(BUILD)/2_floorplan.stamp \
	  --log $(BUILD)/logs/2_floorplan.log \
	  --inputs $(BUILD)/1_synth.v $(CONSTRAINTS) $(COMMON_TCL) \
	           flow/$(LEVEL)/floorplan.tcl flow/scripts/pins.tcl $(wildcard flow/$(LEVEL)/north_pair.tcl) \
	           $(TILE_VIEWS) \
	  --outputs $(BUILD)/2_floorplan.odb --vars $(FLOORPLAN_VARS) --fail-on $(LOG_FAIL) \
	  -- $(OPENROAD_RUN) flow/$(LEVEL)/floorplan.tcl

pdn: floorplan
	@$(STAGE) --name $(LEVEL)/pdn --stamp $(BUILD)/3_pdn.stamp \
	  --log $(BUILD)/logs/3_pdn.log \
	  --inputs $(BUILD)/2_floorplan.odb $(COMMON_TCL) flow/$(LEVEL)/pdn.tcl \
	           $(wildcard flow/$(LEVEL)/north_pair.tcl) \
	  --outputs $(BUILD)/3_pdn.odb --vars $(PDN_VARS) --fail-on $(LOG_FAIL) \
	  -- $(OPENROAD_RUN) flow/$(LEVEL)/pdn.tcl

scan: pdn
	@$(STAGE) --name $(LEVEL)/scan --stamp $(BUILD)/4_scan.stamp \
	  --log $(BUILD)/logs/4_scan.log \
	  --inputs $(BUILD)/3_pdn.odb $(COMMON_TCL) flow/scripts/scan.tcl \
	  --outputs $(BUILD)/4_scan.odb --vars $(SCAN_VARS) --fail-on $(LOG_FAIL) \
	  -- $(OPENROAD_RUN) flow/scripts/scan.tcl

place: scan
	@$(STAGE) --name $(LEVEL)/place --stamp $(BUILD)/5_place.stamp \
	  --log $(BUILD)/logs/5_place.log \
	  --inputs $(BUILD)/4_scan.odb $(CONSTRAINTS) $(COMMON_TCL) \
	           flow/scripts/place.tcl flow/scripts/stitch.tcl \
	  --outputs $(BUILD)/5_place.odb --vars $(PLACE_VARS) --fail-on $(LOG_FAIL) \
	  -- $(OPENROAD_RUN) flow/scripts/place.tcl
	@cat $(BUILD)/reports/place_summary.txt

# ---- Back end --------------------------------------------------------------
export ROUTING_LAYER_ADJUSTMENT ?= 0.25
export GROUTE_HOLD_MARGIN ?=
export GROUTE_INCREMENTAL ?= 0
export GROUTE_CRITICAL_NETS ?= 0
CTS_VARS     := $(KIT_VARS) DONT_USE_CELLS MAX_ROUTING_LAYER SETUP_REPAIR_MARGIN
ROUTE_VARS   := $(CTS_VARS) ROUTING_LAYER_ADJUSTMENT GROUTE_HOLD_MARGIN GROUTE_INCREMENTAL \
                GROUTE_CRITICAL_NETS
STREAM_PYTHON := $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# The top balances its tree against the tiles' views with a script of its own
CTS_SCRIPT   := $(firstword $(wildcard flow/$(LEVEL)/cts.tcl) flow/scripts/cts.tcl)

cts: place
	@$(STAGE) --name $(LEVEL)/cts --stamp $(BUILD)/6_cts.stamp \
	  --log $(BUILD)/logs/6_cts.log \
	  --inputs $(BUILD)/5_place.odb $(CONSTRAINTS) $(COMMON_TCL) $(CTS_SCRIPT) flow/scripts/hold.tcl \
	           flow/scripts/restitch.tcl $(TILE_CLOCK) \
	  --outputs $(BUILD)/6_cts.odb --vars $(CTS_VARS) --fail-on $(LOG_FAIL) \
	  -- $(OPENROAD_RUN) $(CTS_SCRIPT)
	@cat $(BUILD)/reports/cts_summary.txt

groute: cts
	@$(STAGE) --name $(LEVEL)/groute --stamp $(BUILD)/7_1_groute.stamp \
	  --log $(BUILD)/logs/7_1_groute.log \
	  --inputs $(BUILD)/6_cts.odb $(CONSTRAINTS) $(COMMON_TCL) flow/scripts/groute.tcl \
	  --outputs $(BUILD)/7_1_groute.odb --vars $(ROUTE_VARS) --fail-on $(LOG_FAIL) \
	  -- $(OPENROAD_RUN) flow/scripts/groute.tcl
	@cat $(BUILD)/reports/groute_summary.txt

route: groute
	@$(STAGE) --name $(LEVEL)/route --stamp $(BUILD)/7_2_route.stamp \
	  --log $(BUILD)/logs/7_2_route.log \
	  --inputs $(BUILD)/7_1_groute.odb $(COMMON_TCL) flow/scripts/route.tcl \
	  --outputs $(BUILD)/7_2_route.odb --vars $(ROUTE_VARS) --fail-on "[ERROR" \
	  -- $(OPENROAD_RUN) flow/scripts/route.tcl

# Hold and slew repair of the routed database, where the level asks for it.
# The ECO fails on the router's errors in its own script, since it mends a
# pin without access (DRT-1231) by routing again.
export ECO_HOLD_MARGIN ?= 5
export ECO_SWAP ?= 0
export ECO_LEAF_FLAVOUR ?= 0
# Allowance on the input hold margin of a level with tiles, and the setup
# margin of paths launched from a block's outputs (the level's config says
# why); slew margin under the Liberty limit, in percent
export ECO_INPUT_HOLD_ALLOWANCE ?= 0
export ECO_BOUNDARY_SETUP_MARGIN ?= 0
export ECO_SLEW_MARGIN ?= 0
export ECO_SLEW_LIMIT ?= 320
export ECO_SETUP_SPLIT_FANOUT ?= 0
export ECO_SETUP_SPLIT_SLACK ?= 0
export ECO_SETUP_TARGET ?= 0
ECO_VARS     := $(ROUTE_VARS) ECO_HOLD_MARGIN ECO_SWAP ECO_LEAF_FLAVOUR ECO_INPUT_HOLD_ALLOWANCE \
                ECO_BOUNDARY_SETUP_MARGIN ECO_SETUP_SPLIT_FANOUT ECO_SETUP_SPLIT_SLACK \
                ECO_SETUP_TARGET ECO_SLEW_MARGIN ECO_SLEW_LIMIT
ECO_FAIL     := "[ERROR ODB" "[ERROR GRT" "[ERROR RSZ" "[ERROR DPL" "[ERROR EST" "[ERROR RCX" \
                "[ERROR STA" "[WARNING STA-036" "[WARNING STA-0471]"
ROUTED       := $(if $(ROUTED_ECO),7_3_eco,7_2_route)

# Threshold swaps for setup on the repaired database, where the level asks
# for them. They change no wire, so they come after the ECO's route.
SWAP_SCRIPTS := $(if $(filter 1,$(ECO_SWAP)),flow/scripts/swap_find.tcl flow/scripts/swap_apply.tcl)
SWAP_STEP    := $(if $(filter 1,$(ECO_SWAP)),&& EXTRACT_DB=7_3_eco $(OPENROAD_RUN) flow/scripts/extract.tcl \
                  && $(OPENROAD_RUN) flow/scripts/swap_find.tcl && $(OPENROAD_RUN) flow/scripts/swap_apply.tcl)
export ROUTED

# A level's own repair of the ECO's route, last in the stage
EMPTY        :=
SPACE        := $(EMPTY) $(EMPTY)
ECO_REPAIR   := $(wildcard flow/$(LEVEL)/eco_repair.tcl)
# (put on the command without a space of its own, so that a level without
# one keeps its stage's command and stamp)
REPAIR_STEP  := $(if $(ECO_REPAIR),$(SPACE)&& $(OPENROAD_RUN) $(ECO_REPAIR))

eco: route
	@$(STAGE) --name $(LEVEL)/eco --stamp $(BUILD)/7_3_eco.stamp \
	  --log $(BUILD)/logs/7_3_eco.log \
	  --inputs $(BUILD)/7_2_route.odb $(CONSTRAINTS) $(COMMON_TCL) flow/scripts/hold.tcl \
	           flow/scripts/extract.tcl flow/scripts/eco.tcl $(SWAP_SCRIPTS) $(ECO_REPAIR) $(TILE_CLOCK) $(TILE_EARLY) \
	  --outputs $(BUILD)/7_2_route.spef $(BUILD)/7_3_eco.odb --vars $(ECO_VARS) --fail-on $(ECO_FAIL) \
	  -- bash -c '$(OPENROAD_RUN) flow/scripts/extract.tcl && $(OPENROAD_RUN) flow/scripts/eco.tcl $(SWAP_STEP)$(REPAIR_STEP)'
	@cat $(BUILD)/reports/eco_summary.txt $(if $(filter 1,$(ECO_SWAP)),$(BUILD)/reports/eco_swap.txt) \
	  $(if $(ECO_REPAIR),$(BUILD)/reports/eco_repair.txt)

# A level's own repair of the final database, ahead of the stream
FINAL_FIX    := $(wildcard flow/$(LEVEL)/final_fix.tcl)

final: $(if $(ROUTED_ECO),eco,route)
	@$(STAGE) --name $(LEVEL)/final --stamp $(BUILD)/6_final.stamp \
	  --log $(BUILD)/logs/6_final.log \
	  --inputs $(BUILD)/$(ROUTED).odb $(CONSTRAINTS) $(COMMON_TCL) \
	           flow/scripts/final.tcl flow/scripts/stream.py $(TILE_GDS) $(FINAL_FIX) \
	  --outputs $(BUILD)/6_final.odb $(BUILD)/6_final.gds --vars $(KIT_VARS) ROUTED --fail-on $(LOG_FAIL) \
	  -- bash -c '$(OPENROAD_RUN) flow/scripts/final.tcl $(if $(FINAL_FIX),&& $(OPENROAD_RUN) $(FINAL_FIX) )&& $(STREAM_PYTHON) flow/scripts/stream.py'
	@cat $(BUILD)/reports/final_summary.txt

gds: final

# ---- Views for the level above ----------------------------------------------
# Written from the routed database, each corner in a session of its own.
# The views target reads only files, so that the top's tile-views never
# starts the tile's back end, and the thread count leaves them as they are;
# abstract rebuilds the tile first.
VIEW_FILES   := $(BUILD)/views/$(LEVEL).lef $(BUILD)/views/$(LEVEL).v \
                $(foreach corner,SS TT FF,$(BUILD)/views/$(LEVEL)_$(corner).lib $(BUILD)/views/$(LEVEL)_$(corner).spef)
# What the flat sessions of a level with tiles read besides its own views
FLAT_VIEW_INPUTS := flow/scripts/flat_open.tcl flow/scripts/flat_model.tcl $(TILE_NETLIST) \
                $(foreach corner,SS TT FF,$(TILE_BUILD)/views/lsq_tile_$(corner).spef)

views:
	@$(STAGE) --name $(LEVEL)/views --stamp $(BUILD)/views.stamp \
	  --log $(BUILD)/logs/views.log \
	  --inputs $(BUILD)/6_final.odb $(CONSTRAINTS) $(COMMON_TCL) flow/scripts/abstract.tcl flow/scripts/view_lib.tcl \
	           $(if $(TILE_VIEWS),$(FLAT_VIEW_INPUTS)) \
	  --outputs $(VIEW_FILES) --vars $(filter-out NUM_CORES,$(KIT_VARS)) --fail-on "[ERROR" \
	  -- bash -c 'for corner in slow typical fast; do \
	       VIEW_CORNER=$$corner $(VIEWS_RUN) flow/scripts/abstract.tcl || exit 1; \
	       $(if $(TILE_VIEWS),VIEW_CORNER=$$corner $(VIEWS_STA) flow/scripts/flat_model.tcl || exit 1;) done'
	@cat $(BUILD)/reports/views_SS.txt $(BUILD)/reports/views_TT.txt $(BUILD)/reports/views_FF.txt

# Earliest-arc models beside the views, in files of their own, so that the
# views that the level above reads stay as they are
EARLY_FILES  := $(foreach corner,SS TT FF,$(BUILD)/views/$(LEVEL)_$(corner)_early.lib)

early-views:
	@$(STAGE) --name $(LEVEL)/early-views --stamp $(BUILD)/views_early.stamp \
	  --log $(BUILD)/logs/views_early.log \
	  --inputs $(BUILD)/6_final.odb $(CONSTRAINTS) $(COMMON_TCL) flow/scripts/early_model.tcl $(VIEW_FILES) \
	           $(if $(TILE_VIEWS),$(FLAT_VIEW_INPUTS)) \
	  --outputs $(EARLY_FILES) --vars $(filter-out NUM_CORES,$(KIT_VARS)) --fail-on "[ERROR" \
	  -- bash -c 'for corner in slow typical fast; do \
	       VIEW_CORNER=$$corner $(if $(TILE_VIEWS),$(VIEWS_STA),$(VIEWS_RUN)) flow/scripts/early_model.tcl || exit 1; done'
	@cat $(BUILD)/reports/views_SS_early.txt $(BUILD)/reports/views_TT_early.txt $(BUILD)/reports/views_FF_early.txt

abstract: final
	@$(MAKE) --no-print-directory views early-views

# Both modes' constraints as plain SDC for the hand-off
HANDOFF_SDC  := $(foreach mode,func shift,$(BUILD)/views/$(LEVEL)_$(mode).sdc)

handoff-sdc:
	@$(STAGE) --name $(LEVEL)/handoff-sdc --stamp $(BUILD)/views_sdc.stamp \
	  --log $(BUILD)/logs/views_sdc.log \
	  --inputs $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(CONSTRAINTS) $(COMMON_TCL) flow/scripts/handoff_sdc.tcl \
	  --outputs $(HANDOFF_SDC) --vars $(filter-out NUM_CORES,$(KIT_VARS)) --fail-on $(LOG_FAIL) \
	  -- bash -c 'for mode in func shift; do \
	       VIEW_MODE=$$mode $(VIEWS_RUN) flow/scripts/handoff_sdc.tcl || exit 1; done'

# The tile's own settings must not inherit the top's exported ones. env -i
# also drops make's flags, so a dry run passes its -n on by hand.
DRY_RUN      := $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)

tile-views:
	env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) $(DRY_RUN) LEVEL=lsq_tile NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) views early-views

# An own openroad script with this level's settings
run-script:
	$(OPENROAD_RUN) $(SCRIPT)

check:
	CHECK_LEVEL=$(LEVEL) CHECK_DESIGN=$(BUILD)/5_place.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Hold-buffer census of one database from 6_cts on, e.g. STAGE_DB=6_cts.
# It reads only files, so it never starts a stage.
STAGE_DB     ?= 6_final

census:
	CENSUS_LEVEL=$(LEVEL) CENSUS_DB=$(BUILD)/$(STAGE_DB).odb CENSUS_BUILD=$(BUILD) \
	  CENSUS_REPORT=build/checks/census/$(LEVEL)_$(STAGE_DB).txt $(OPENROAD_RUN) scripts/hold_census.tcl

# The check must fail on a floorplan that breaks its targets
check-bad-input:
	! CHECK_LEVEL=lsq_tile CHECK_DESIGN=tests/cases/bad_tile_floorplan.def \
	  CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS)" $(OPENROAD_RUN) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)

endif
