# ---------------------------------------------------------------------------
# config.mk  Bank tile flow settings
# ---------------------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ---- Design ----------------------------------------------------------------
export DESIGN_NAME            = lsq_tile
export DESIGN_NICKNAME        = lsq_tile
export PLATFORM               = asap7
export DESIGN_JSON            = $(PROJECT_ROOT)/designs/lsq_tile.json
export VERILOG_FILES         := $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) $(PROJECT_ROOT))
export SDC_FILE               = $(PROJECT_ROOT)/constraints/lsq_tile_func.sdc
export SDC_SHIFT              = $(PROJECT_ROOT)/constraints/lsq_tile_shift.sdc

# ---- Synthesis -------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ---- Floorplan -------------------------------------------------------------
export CORE_UTILIZATION       = 62
export ASPECT_RATIO           = 2
export CORE_MARGIN            = 0.54
export PIN_LAYERS             = M4 M6
export MAX_ROUTING_LAYER      = M6

# ---- Power grid ------------------------------------------------------------
export STRAP_PITCH            = 5.4
export M5_STRAP_WIDTH         = 0.12
export M5_STRAP_SPACING       = 0.072
export M5_STRAP_OFFSET        = 0.3
export M6_STRAP_WIDTH         = 0.288
export M6_STRAP_SPACING       = 0.096
export M6_STRAP_OFFSET        = 0.5

# ---- Scan ------------------------------------------------------------------
# Chain number and clock of each chain that this level stitches
export SCAN_CHAINS            = 0:clk 1:clk
export SCAN_EXCLUDE           =

# ---- Placement -------------------------------------------------------------
export PLACE_DENSITY          =
export PLACE_DENSITY_ADDON    = 0.08

# ---- Routing ---------------------------------------------------------------
export ROUTING_LAYER_ADJUSTMENT = 0.25

# ---- Routed repair ---------------------------------------------------------
# Hold and slew left after routing are mended by the ECO stage, then setup
# by threshold swaps that change no wire
export ROUTED_ECO             = 1
export ECO_SWAP               = 1
# Leaf buffers of registers that miss capture setup, where the paths that
# they launch have room, take the slower flavour of the same cell
export ECO_LEAF_FLAVOUR       = 1
# The valid ports' enable fanout into the port registers closed only
# within a few ps, and any change of the grid near the pins moved it past
# the ECO's reach (run tile-ir-m6-centre). It gets a tree of its own at
# placement (flow/scripts/place.tcl, port fanout trees), setup repair at
# the clock tree and global route aims 10 ps above 0, and the tenth of the
# nets with the least slack take their layers by resistance at global
# route, which halved the misses' total there (run tile-ir-north-pair).
export PORT_FANOUT_TREES      = load_valid* store_valid*
export SETUP_REPAIR_MARGIN    = 10
export GROUTE_CRITICAL_NETS   = 10
# The threshold swaps aim 2 ps above 0 (flow/scripts/swap_find.tcl)
export ECO_SETUP_TARGET       = 2
