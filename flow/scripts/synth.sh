#!/bin/bash
# ---------------------------------------------------------------------------
# synth.sh  Yosys synthesis through the ORFS makefile
# ---------------------------------------------------------------------------
set -euo pipefail

dont_use=$1

# yosys-abc can hang with no terminal type and a long temporary path
export TMPDIR=/tmp

work=$BUILD/orfs
results=$work/results/asap7/$DESIGN_NICKNAME/base
reports=$work/reports/asap7/$DESIGN_NICKNAME/base

# ORFS runs in a fresh work area, without this makefile's flags
rm -rf "$work"
env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS \
    make -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/$LEVEL/config.mk" \
    WORK_HOME="$work" FLOW_VARIANT=base NUM_CORES="$NUM_CORES" \
    DONT_USE_CELLS="$dont_use" \
    do-yosys-canonicalize do-yosys

# The slang front end leaves generate loop variables as parameters on the
# instances of a black box, which OpenSTA cannot read: drop them
mkdir -p "$BUILD/reports"
python3 - "$results/1_2_yosys.v" "$BUILD/1_synth.v" ${SYNTH_BLACKBOXES:-} <<'PY'
import re, sys
source, target, *boxes = sys.argv[1:]
text = open(source).read()
for box in boxes:
    text = re.sub(r"(^\s*" + re.escape(box) + r") #\(.*?\n\s*\) ", r"\1 ", text, flags=re.M | re.S)
open(target, "w").write(text)
PY
cp "$reports/synth_stat.txt" "$BUILD/reports/synth_stat.txt"
python3 scripts/cell_mix.py "$BUILD/1_synth.v" "$DESIGN_NAME" > "$BUILD/reports/synth_cells.txt"
