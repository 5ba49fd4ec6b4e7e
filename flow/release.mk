# ---------------------------------------------------------------------------
# release.mk  Full sign-off run and hand-off views
# ---------------------------------------------------------------------------
RELEASE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

SIGNOFF_CMD  ?= signoff
# Every stage's result depends on its thread count, which its stamp holds,
# so the signed-off build and the views are made at one fixed count
override SIGNOFF_THREADS := 12
STA          ?= sta
RELEASE_PY   ?= python3
SIGNOFF_OUT  := build/signoff
# --record writes the run's figures to runs/signoff.csv, to be committed
SIGNOFF_ARGS ?=
FLAT_OUT     ?= build/checks/flat_timing
FLAT_THREADS ?= 4

.PHONY: signoff own-checks flat-timing flat-timing-placed views views-files views-check ir-maps

# ===========================================================================
# Sign-off of every level
# ===========================================================================
# Every step runs even when an earlier one fails, so that one run lists all
# the misses. The feed points are generated again from the final databases,
# so that the drop is judged on the grid that was built. Only SIGNOFF PASS
# counts, and OPEN and PARTIAL exit 0, so each verdict is read from its report.
#
# The tile's sign-off runs beside the top's back end, on the committed feed
# points of the tile, at 3 threads beside the top's 12. Its feed points
# come from where the top's stacks land on it, so once the top is built
# they are generated again and must equal the ones that the tile's run
# read; a tile run on other feed points is a miss. The own checks and the
# four flat timing sessions run side by side at the end.
verdict = $(RELEASE_PY) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' $(1)/report.json
MISSES  := $(SIGNOFF_OUT)/make_signoff_misses.txt
TILE_SOURCES_READ := $(SIGNOFF_OUT)/lsq_tile.sources.read.toml

signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(MISSES)
	$(MAKE) LEVEL=lsq_tile gds NUM_CORES=$(SIGNOFF_THREADS) || echo tile_gds >> $(MISSES)
	cp signoff/lsq_tile.sources.toml $(TILE_SOURCES_READ)
	( $(SIGNOFF_CMD) run signoff/lsq_tile.toml $(SIGNOFF_ARGS) -j 3 --out $(SIGNOFF_OUT)/lsq_tile \
	    > $(SIGNOFF_OUT)/lsq_tile.log 2>&1 || echo signoff_tile >> $(MISSES) ) & \
	( $(MAKE) LEVEL=lsq_top gds NUM_CORES=$(SIGNOFF_THREADS) || echo top_gds >> $(MISSES) ); \
	wait; tail -n 3 $(SIGNOFF_OUT)/lsq_tile.log || true
	$(call verdict,$(SIGNOFF_OUT)/lsq_tile) || echo verdict_tile >> $(MISSES)
	$(RELEASE_PY) scripts/power_sources.py --top build/lsq_top/6_final.odb --tile build/lsq_tile/6_final.odb \
	  || echo power_sources >> $(MISSES)
	cmp signoff/lsq_tile.sources.toml $(TILE_SOURCES_READ) || echo tile_feed_points >> $(MISSES)
	$(SIGNOFF_CMD) run signoff/lsq_top.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/lsq_top || echo signoff_top >> $(MISSES)
	$(call verdict,$(SIGNOFF_OUT)/lsq_top) || echo verdict_top >> $(MISSES)
	( $(MAKE) --no-print-directory own-checks > $(SIGNOFF_OUT)/own_checks.log 2>&1 || echo own_checks >> $(MISSES) ) & \
	( $(MAKE) --no-print-directory flat-timing FLAT_PARALLEL=1 || echo flat_timing >> $(MISSES) ); \
	wait; cat $(SIGNOFF_OUT)/own_checks.log || true
	@if [ -s $(MISSES) ]; then echo "make signoff: FAIL in $$(tr '\n' ' ' < $(MISSES))"; exit 1; fi
	@echo "make signoff: SIGNOFF PASS at both levels and every own check passed"

# ---- Own checks on the signed-off views -------------------------------------
TILE_FINAL_V := $(SIGNOFF_OUT)/lsq_tile/layout/final.v
TOP_FINAL_V  := $(SIGNOFF_OUT)/lsq_top/layout/final.v

own-checks:
	@failed=""; \
	step() { name=$$1; shift; echo "---- $$name"; "$$@" || failed="$$failed $$name"; }; \
	step floorplan_tile env CHECK_LEVEL=lsq_tile CHECK_DESIGN=build/lsq_tile/6_final.odb \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl; \
	step floorplan_top env CHECK_LEVEL=lsq_top CHECK_DESIGN=build/lsq_top/6_final.odb \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl; \
	step vt_share $(RELEASE_PY) scripts/vt_share.py --tile-netlist $(TILE_FINAL_V) --top-netlist $(TOP_FINAL_V); \
	step scan_tile $(RELEASE_PY) scripts/scan_sim.py lsq_tile --netlist $(TILE_FINAL_V); \
	step scan_top $(RELEASE_PY) scripts/scan_sim.py lsq_top --netlist $(TOP_FINAL_V) --tile-netlist $(TILE_FINAL_V); \
	step xcheck_tile $(RELEASE_PY) scripts/xcheck.py lsq_tile --netlist $(TILE_FINAL_V); \
	step xcheck_top $(RELEASE_PY) scripts/xcheck.py lsq_top --netlist $(TOP_FINAL_V) --tile-netlist $(TILE_FINAL_V); \
	step ir_sum $(RELEASE_PY) scripts/ir_sum.py --tile-run $(SIGNOFF_OUT)/lsq_tile --top-run $(SIGNOFF_OUT)/lsq_top; \
	step bad_inputs bash tests/cases/check_scripts.sh; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# ===========================================================================
# Flat timing across the hierarchy
# ===========================================================================
# One sta session for each mode and corner. The final run reads the
# netlists and parasitics that signoff wrote for each level; the placed one
# has neither the clock trees nor the wires, so it is a preview only.
flat-timing: FLAT_KIND := final
flat-timing: FLAT_TOP := $(TOP_FINAL_V)
flat-timing: FLAT_TILE := $(TILE_FINAL_V)
flat-timing: FLAT_TOP_SPEF := $(SIGNOFF_OUT)/lsq_top/parasitics/$$corner.spef
flat-timing: FLAT_TILE_SPEF := $(SIGNOFF_OUT)/lsq_tile/parasitics/$$corner.spef
flat-timing: FLAT_CLOCK_TREE := 1

flat-timing-placed: FLAT_KIND := placed
flat-timing-placed: FLAT_TOP := build/lsq_top/5_place.v
flat-timing-placed: FLAT_TILE := build/lsq_tile/5_place.v
flat-timing-placed: FLAT_TOP_SPEF := none
flat-timing-placed: FLAT_TILE_SPEF := none
flat-timing-placed: FLAT_CLOCK_TREE := 0

# FLAT_PARALLEL=1 runs the four sessions side by side, each at
# FLAT_THREADS, and prints them in the same order once all have ended
FLAT_PARALLEL ?= 0

flat-timing flat-timing-placed:
	@mkdir -p $(FLAT_OUT); failed=0; \
	run_one() { \
	  local mode=$$1 corner=$$2; \
	  FLAT_MODE=$$1 FLAT_CORNER=$$2 FLAT_TOP=$(FLAT_TOP) FLAT_TILE=$(FLAT_TILE) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) FLAT_REPORT=$$3.rpt \
	    $(STA) -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $$3.log 2>&1; \
	  echo $$? > $$3.status; \
	}; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    name=$(FLAT_OUT)/$(FLAT_KIND)_$${mode}_$$corner; \
	    rm -f $$name.status; \
	    if [ "$(FLAT_PARALLEL)" = 1 ]; then run_one $$mode $$corner $$name & else run_one $$mode $$corner $$name; fi; \
	  done; \
	done; \
	wait; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    name=$(FLAT_OUT)/$(FLAT_KIND)_$${mode}_$$corner; \
	    echo "---- flat timing, $(FLAT_KIND) netlists, $$mode at $$corner"; \
	    grep -E "^flat_timing|^(setup|hold)_" $$name.log; \
	    [ "$$(cat $$name.status 2>/dev/null)" = 0 ] || { echo "flat timing: $$name ended with status $$(cat $$name.status 2>/dev/null || echo none)"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# ===========================================================================
# IR maps of every tile instance
# ===========================================================================
# The tile's own drop is run once for each instance, fed at exactly the sites
# where the top's stacks land on that instance, by the tile's configuration
# with only its sources file swapped. The top's run is the one that signoff
# left in $(SIGNOFF_OUT)/lsq_top. make -j3 IR_THREADS=1 runs three at once.
IR_OUT     := build/ir
IR_THREADS ?= 3
IR_TILES   := $(foreach bank,0 1 2 3 4 5 6 7,u_tile$(bank))
IR_REPORTS := $(foreach tile,$(IR_TILES),$(SIGNOFF_OUT)/lsq_tile_$(tile)/report.json)

$(IR_OUT)/sources.stamp: build/lsq_top/6_final.odb build/lsq_tile/6_final.odb scripts/power_sources.py
	@mkdir -p $(IR_OUT)
	$(RELEASE_PY) scripts/power_sources.py --top build/lsq_top/6_final.odb --tile build/lsq_tile/6_final.odb \
	  --top-out $(IR_OUT)/lsq_top.sources.toml --tile-out $(IR_OUT)/lsq_tile.sources.toml \
	  --instance-out $(IR_OUT)/sources --sites $(IR_OUT)/tile_sites.tsv --spine-sites $(IR_OUT)/spine_sites.tsv
	touch $@

# signoff exits 1 when the tile's own share is exceeded, and the maps and
# the sum are still wanted then, so the run is judged by ir_sum alone. The
# power check is asked for too, because ir_sum reads its corner from it.
$(SIGNOFF_OUT)/lsq_tile_u_tile%/report.json: $(IR_OUT)/sources.stamp signoff/lsq_tile.toml
	{ echo "# Generated from signoff/lsq_tile.toml by flow/release.mk: do not edit"; \
	  echo 'name = "lsq_tile"'; \
	  sed 's|signoff/lsq_tile.sources.toml|$(IR_OUT)/sources/u_tile$*.sources.toml|' signoff/lsq_tile.toml; \
	} > $(IR_OUT)/lsq_tile_u_tile$*.toml
	grep -q 'include.*$(IR_OUT)/sources/u_tile$*.sources.toml' $(IR_OUT)/lsq_tile_u_tile$*.toml
	start=$$(date +%s); \
	$(SIGNOFF_CMD) run $(IR_OUT)/lsq_tile_u_tile$*.toml --only power,ir -j $(IR_THREADS) \
	  --out $(SIGNOFF_OUT)/lsq_tile_u_tile$* > $(IR_OUT)/lsq_tile_u_tile$*.log 2>&1; \
	echo "u_tile$* exit $$? in $$(( $$(date +%s) - start )) s" | tee -a $(IR_OUT)/runs.txt
	test -s $@

# IR_MAP_ARGS can fix the maps' full scales (--top-scale-mv, --tile-scale-mv)
IR_MAP_ARGS ?=

ir-maps: $(IR_REPORTS)
	$(RELEASE_PY) scripts/ir_maps.py $(IR_MAP_ARGS) --top-run $(SIGNOFF_OUT)/lsq_top \
	  --instance-runs '$(SIGNOFF_OUT)/lsq_tile_{instance}' --top-sources $(IR_OUT)/lsq_top.sources.toml \
	  --instance-sources '$(IR_OUT)/sources/{instance}.sources.toml' --spine-sites $(IR_OUT)/spine_sites.tsv \
	  --spots $(IR_OUT)/hot_spots.txt
	$(RELEASE_PY) scripts/ir_sum.py --instance-runs '$(SIGNOFF_OUT)/lsq_tile_{instance}' \
	  --top-run $(SIGNOFF_OUT)/lsq_top > $(IR_OUT)/ir_sum.txt; \
	status=$$?; cat $(IR_OUT)/ir_sum.txt; exit $$status

# ===========================================================================
# Hand-off views
# ===========================================================================
# The top's GDS with the tiles merged in, its abstract, timing models and
# constraints of both modes, and the netlists and parasitics of both levels
# that the top's sign-off run timed. The kit has one extraction rule set, so
# each level's parasitics serve every corner. views-files reads only files,
# so that it never starts a level's back end.
VIEWS        := build/views
VIEWS_CHECK  := build/checks/views
VIEW_LEVELS  := lsq_tile lsq_top

# A sign-off run's netlist and parasitics are taken only from the databases
# that it read
signed_off = $(RELEASE_PY) -c 'import hashlib, json, sys; \
  inputs = json.load(open(sys.argv[1]))["inputs"]; \
  stale = [path for path in sys.argv[2:] if inputs.get(path) != hashlib.sha256(open(path, "rb").read()).hexdigest()]; \
  sys.exit(f"views: {sys.argv[1]} was not run on this {stale[0]}" if stale else 0)' \
  $(SIGNOFF_OUT)/$(1)/report.json build/$(1)/6_final.odb build/$(1)/6_final.gds

# The top's early models take the tile's for their min paths
views:
	$(MAKE) LEVEL=lsq_tile gds NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) LEVEL=lsq_top gds NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) LEVEL=lsq_tile early-views
	$(MAKE) LEVEL=lsq_top abstract handoff-sdc NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory views-files

views-files:
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	$(foreach level,$(VIEW_LEVELS),$(call signed_off,$(level)) && ) true
	cp build/lsq_top/6_final.gds $(VIEWS)/lsq_top.gds
	cp build/lsq_top/views/lsq_top.lef $(VIEWS)/lsq_top.lef
	for corner in SS TT FF; do \
	  cp build/lsq_top/views/lsq_top_$$corner.lib build/lsq_top/views/lsq_top_$${corner}_early.lib $(VIEWS)/ || exit 1; \
	done
	for mode in func shift; do \
	  cp build/lsq_top/views/lsq_top_$$mode.sdc $(VIEWS)/ || exit 1; \
	done
	for level in $(VIEW_LEVELS); do \
	  cp $(SIGNOFF_OUT)/$$level/layout/final.v $(VIEWS)/$$level.v && \
	  cmp $(SIGNOFF_OUT)/$$level/parasitics/SS.spef $(SIGNOFF_OUT)/$$level/parasitics/TT.spef && \
	  cmp $(SIGNOFF_OUT)/$$level/parasitics/SS.spef $(SIGNOFF_OUT)/$$level/parasitics/FF.spef && \
	  cp $(SIGNOFF_OUT)/$$level/parasitics/SS.spef $(VIEWS)/$$level.spef || exit 1; \
	done
	ls -l $(VIEWS)

# Each view read back once by the tool that will use it. VIEWS_LEVEL=lsq_tile
# checks the tile's models alone, in a VIEWS folder that holds them with the
# tile's netlist, parasitics and plain functional SDC.
VIEWS_LEVEL  ?= lsq_top

views-check:
	$${PYTHON_EXE:-python3} scripts/views_readback.py --level $(VIEWS_LEVEL) --views $(VIEWS) --work $(VIEWS_CHECK) \
	  --threads $(FLAT_THREADS)

# A first rule here must not become the Makefile's default
ifeq ($(RELEASE_DEFAULT_GOAL),)
.DEFAULT_GOAL :=
endif
