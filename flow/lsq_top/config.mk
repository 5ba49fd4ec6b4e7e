# ---------------------------------------------------------------------------
# config.mk  Top level flow settings
# ---------------------------------------------------------------------------
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ---- Design ----------------------------------------------------------------
export DESIGN_NAME            = lsq_top
export DESIGN_NICKNAME        = lsq_top
export PLATFORM               = asap7
export DESIGN_JSON            = $(PROJECT_ROOT)/design.json
export VERILOG_FILES         := $(shell python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) $(PROJECT_ROOT))
export SDC_FILE               = $(PROJECT_ROOT)/constraints/lsq_top_func.sdc
export SDC_SHIFT              = $(PROJECT_ROOT)/constraints/lsq_top_shift.sdc

# ---- Synthesis -------------------------------------------------------------
# The tile is hardened once and enters the top as a black box
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = lsq_tile
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
# Flat, so that logic whose outputs the spine leaves unused is removed
export SYNTH_HIERARCHICAL     = 0

# ---- Floorplan -------------------------------------------------------------
export SOUTH_BAND             = 20
export SPINE_WIDTH            = 50
export CHANNEL                = 5
export CORE_MARGIN            = 1.08
export MAX_ROUTING_LAYER      = M7

# ---- Power grid ------------------------------------------------------------
export STRAP_PITCH            = 5.4
export M5_STRAP_WIDTH         = 0.12
export M5_STRAP_SPACING       = 0.072
export M5_STRAP_OFFSET        = 0.3
# One more M5 pair inside each end of the spine's rows (52.33 and
# 98.17 um), whose last 3.0 and 4.8 um were fed from one side and held the
# top's worst drop (run ir-maps-pass). Offsets from the core's west edge.
export SPINE_EDGE_STRAPS      = 51.54 96.42
export M6_STRAP_WIDTH         = 0.288
export M6_STRAP_SPACING       = 0.096
export M6_STRAP_OFFSET        = 0.5
export TILE_FEED_PITCH        = 10.8
export M9_STRAP_WIDTH         = 1.6
export M9_STRAP_SPACING       = 1.0
export M8_STRAP_WIDTH         = 1.6
export M8_STRAP_SPACING       = 0.2
# M7 landing of each via stack, at most 0.64 um and an odd multiple of 0.032 um
export STACK_WIDTH            = 0.544
export BUMP_PITCH             = 50
export BUMP_PAD               = 16

# ---- Scan ------------------------------------------------------------------
# Chains 0 to 3 run through the tile columns in the RTL
export SCAN_CHAINS            = 4:clk 5:clk 6:ring_clk
export SCAN_EXCLUDE           = *first_stage*

# ---- Placement -------------------------------------------------------------
# The spine's cells fill about a tenth of the free core, so the density is
# set here rather than derived from that share.
export PLACE_DENSITY          = 0.45
# Repeater spacing of the spine's long nets (specification, long wires)
export MAX_WIRE_LENGTH        = 150
export SCAN_ENABLE_TREE       = 1

# ---- Global route ----------------------------------------------------------
# The spine has room beside its registers, so hold is repaired here too
export GROUTE_HOLD_MARGIN     = 7
export GROUTE_INCREMENTAL     = 1
export GROUTE_CRITICAL_NETS   = 10

# ---- Routed repair ---------------------------------------------------------
# Slew on the extracted wires and hold are mended by the ECO stage, then
# setup by threshold swaps that change no wire
export ROUTED_ECO             = 1
export ECO_SWAP               = 1
# Hold margin of the ECO's own repair (the level default is 5 ps). On the
# top of run top-port-window the ECO closed hold at 5.0 ps on its estimate
# and sign-off read 4.46 ps after the ECO's route, under the 5.1 ps that
# release 1.0's top kept; 6 ps covers that difference.
export ECO_HOLD_MARGIN        = 6
# Flat timing of the routed top reads input hold under the views' figures,
# since its port reference takes the tiles' registers into the mean clock
# arrival; the ECO adds to its input hold margin the distance by which that
# mean lies ahead of the views' reference, from the tiles' clock lead, plus
# this allowance for what the estimate leaves out (eco.tcl derives it).
export ECO_INPUT_HOLD_ALLOWANCE   = 6
# Paths from the tile outputs read 5.3 ps worse flat at SS (run
# top-eco-markers). With 8 ps kept on the tile outputs, flat timing at SS
# still missed by 0.1 ps on u_tile3/fwd_young[1] to u_search.fwd_data[92],
# where the views read +10.0 ps: the difference runs from 5 to 10 ps by
# tile output, so the setup margin was 14 ps (run top-eco-flat-margin). On
# the top with the spine's edge pairs flat timing read u_tile3/fwd_young[1]
# to u_search.fwd_data[90] at -6.5 ps where the views read +15.3 ps: the
# tile's output buffer drives 29.5 fF of the top's wire to a buffer 44 ps
# away, which the view's delay table takes as a lumped load. The margin is
# 24 ps (run top-ir-spine-edges).
export ECO_BOUNDARY_SETUP_MARGIN  = 24
# Nets of 24 loads or more on paths under 0 ps of setup are split along
# their longer side: with the spine's edge pairs, the drain's entry
# multiplexers behind dc_store_ready missed by 8.0 ps with every cell of the
# path in SLVT, and met at +1.35 ps once split (run top-ir-spine-edges).
# The capture leaves keep their flavour: with 49 of them made slower, flat
# timing read input hold 8.8 ps under 0 at FF on that top
# (rob_flush_store_index[5] to the store queue's tail), where the release
# build read +2.5 ps (run top-ir-spine-edges).
export ECO_LEAF_FLAVOUR           = 0
# Slew is repaired to 2% under the Liberty limit. A clean rebuild's ECO left
# the net into fwd_data[151]'s output buffer at most at 320 ps on the route
# stage's extraction, where sign-off's own extraction of the final layout
# read 322.3 ps: a gap of at least 2.3 ps (0.7%), whose upper end that build
# did not keep. The ECO and final stages now write the 200 worst slew pins,
# so that the gap is measured on the next build.
export ECO_SLEW_MARGIN            = 2
export ECO_SETUP_SPLIT_FANOUT     = 24
export ECO_SETUP_SPLIT_SLACK      = 0
# The threshold swaps aim 3 ps above 0, against the sign-off's reading
# (0.8 ps worse on one input path in run top-ir-spine-edges)
export ECO_SETUP_TARGET           = 3
