#!/usr/bin/env bash
# ============================================================================
# timing.sh  Map each control unit and report its worst paths
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/control
OUT=${BUILD:-$ROOT/build/unit_control}/timing
LIB=$OUT/lib
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$LIB"
cd "$ROOT"

NLDM=$FLOW_HOME/platforms/asap7/lib/NLDM
for name in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120; do
  [[ -f $LIB/asap7sc7p5t_$name.lib ]] || zcat "$NLDM/asap7sc7p5t_$name.lib.gz" > "$LIB/asap7sc7p5t_$name.lib"
done
cp -u "$NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$LIB/"

COMMON="rtl/zclp_pkg.sv rtl/zclp_fifo.sv rtl/zclp_skid.sv"
CONTROL="rtl/zclp_outcode_table.sv rtl/zclp_classifier.sv rtl/zclp_allocator.sv rtl/zclp_order.sv rtl/zclp_retire.sv"
declare -A SOURCES=(
  [zclp_intake]="$COMMON $HERE/fma_timing_stub.sv rtl/zclp_intake.sv"
  [control_timing_top]="$COMMON $CONTROL $HERE/control_timing_top.sv"
)

for top in ${UNITS:-zclp_intake control_timing_top zclp_classifier zclp_allocator zclp_order zclp_retire}; do
  export UNIT_TOP=$top UNIT_OUT=$OUT UNIT_LIB_DIR=$LIB
  export UNIT_SOURCES="${SOURCES[$top]:-$COMMON rtl/$top.sv}"
  TMPDIR=$OUT yosys -q -c "$HERE/timing.tcl" > "$OUT/$top.yosys.log" 2>&1
  openroad -threads 4 -no_init -exit "$HERE/timing_place.tcl" > "$OUT/$top.openroad.log" 2>&1
  slack=$(grep "worst slack" "$OUT/$top.openroad.log" | tail -1)
  area=$(grep -i "chip area" "$OUT/$top.stat.txt" | awk '{print $NF}')
  printf "%-20s %-24s mapped area %s\n" "$top" "$slack" "$area"
done
