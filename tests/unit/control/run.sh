#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the control unit benches
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/control
BUILD=${BUILD:-$ROOT/build/unit_control}
JOBS=${JOBS:-4}
export PYTHONDONTWRITEBYTECODE=1
mkdir -p "$BUILD"
cd "$ROOT"

# The real FMA is used once it exists, the behavioral one until then
if [[ -f rtl/zclp_fp_fma.sv && -z "${STANDIN_FMA:-}" ]]; then
  FMA_SRC="rtl/zclp_fp_fma.sv"
else
  FMA_SRC="$HERE/zclp_fp_fma_standin.sv"
fi
echo "FMA: $FMA_SRC"

COMMON="rtl/zclp_pkg.sv rtl/zclp_fifo.sv rtl/zclp_skid.sv"
VFLAGS="--binary --timing --assert -j $JOBS -Wno-fatal -Wno-lint -Wno-style -O2"

build() {
  local top=$1; shift
  verilator $VFLAGS --top-module "$top" --Mdir "$BUILD/obj_$top" -o "$top" "$@" \
    > "$BUILD/build_$top.log" 2>&1 || { cat "$BUILD/build_$top.log"; exit 1; }
}

build tb_intake $COMMON $FMA_SRC rtl/zclp_intake.sv $HERE/tb_intake.sv
build tb_control $COMMON rtl/zclp_outcode_table.sv rtl/zclp_classifier.sv \
  rtl/zclp_allocator.sv rtl/zclp_order.sv rtl/zclp_retire.sv $HERE/tb_control.sv

pass=0
fail=0
record() {
  local name=$1 log=$2
  if grep -q " 1 passed, 0 failed" "$log"; then
    pass=$((pass + 1)); echo "PASS $name"
  else
    fail=$((fail + 1)); echo "FAIL $name (see $log)"
  fi
  grep -E "^(intake|control):" "$log" | grep -v "passed" | sed 's/^/    /' || true
}

# Intake: two guard values, several seeds
for spec in "1 0x40000000" "2 0x3F8CCCCD" "3 0x40400000"; do
  set -- $spec
  seed=$1 guard=$2
  vec=$BUILD/intake_s$seed
  python3 "$HERE/gen_intake.py" --seed "$seed" --count 1500 --guard "$guard" --out "$vec"
  log=$BUILD/intake_s$seed.log
  "$BUILD/obj_tb_intake/tb_intake" +vec="$vec" +nvtx=1500 +guard=${guard#0x} +seed="$seed" \
    ${BAD:+"+bad=$BAD"} > "$log" 2>&1 || true
  record "intake seed $seed guard $guard" "$log"
done

# Control pipeline: several seeds
for seed in 1 2 3 4 5 6; do
  log=$BUILD/control_s$seed.log
  "$BUILD/obj_tb_control/tb_control" +seed="$seed" ${BAD:+"+bad=$BAD"} > "$log" 2>&1 || true
  record "control seed $seed" "$log"
done

echo "control units: $pass passed, $fail failed"
[[ $fail -eq 0 ]]
