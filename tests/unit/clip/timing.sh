#!/usr/bin/env bash
# ============================================================================
# timing.sh  Map the clip engine to ASAP7 and report its worst paths
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${BUILD:-$ROOT/build/unit_clip}/synth
NLDM=/opt/orfs/flow/platforms/asap7/lib/NLDM
mkdir -p "$OUT/lib" "$OUT/tmp"

# Slow-corner LVT libraries and the register file macro
for name in AO OA SIMPLE INVBUF; do
  [[ -f $OUT/lib/asap7_${name}_LVT_SS.lib ]] || zcat $NLDM/asap7sc7p5t_${name}_LVT_SS_nldm_*.lib.gz > "$OUT/lib/asap7_${name}_LVT_SS.lib"
done
cp -f $NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$OUT/lib/asap7_SEQ_LVT_SS.lib"
cp -f $NLDM/fakeregfile_64x64.lib "$OUT/lib/"

# A private temporary folder keeps ABC off a stale shared library cache
rm -rf "$OUT/tmp"/*
CLIP_ROOT=$ROOT CLIP_OUT=$OUT TMPDIR=$OUT/tmp yosys -c "$ROOT/tests/unit/clip/synth_clip.tcl" > "$OUT/yosys.log" 2>&1
CLIP_OUT=$OUT openroad -no_splash -exit "$ROOT/tests/unit/clip/sta_clip.tcl" 2>&1 \
  | grep -v "STA-1212" > "$OUT/sta.log"

grep -E "cells$|Chip area" "$OUT/zclp_clip_engine.stat.txt"
grep -E "^wns|^tns" "$OUT/sta.log"
grep -m 1 -A 30 "^Startpoint" "$OUT/sta.log"
