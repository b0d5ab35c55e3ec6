#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the clip engine unit bench
# ============================================================================
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/clip
BUILD=${BUILD:-$ROOT/build/unit_clip}
JOBS=${JOBS:-4}
SEED=${SEED:-1}
mkdir -p "$BUILD"
cd "$ROOT"
export PYTHONDONTWRITEBYTECODE=1

# Real FP units once they exist, the behavioural ones until then
STANDIN="$HERE/fp_standin_pkg.sv $HERE/zclp_fp_fma_standin.sv $HERE/zclp_fp_div_standin.sv"
if [[ -f rtl/zclp_fp_fma.sv && -f rtl/zclp_fp_div.sv && -z "${STANDIN_FP:-}" ]]; then
  FP_SRC="rtl/zclp_fp_fma.sv rtl/zclp_fp_div.sv"
else
  FP_SRC=$STANDIN
fi
echo "FP units: $FP_SRC"

RTL="rtl/zclp_rf_64x64.sv sim/models/fakeregfile_64x64.sv rtl/zclp_clip_fetch.sv \
  rtl/zclp_clip_stream.sv rtl/zclp_clip_output.sv rtl/zclp_clip_engine.sv $HERE/tb_clip.sv"

# Benches: the contract's cap of 9 vertices per pass; a cap of 5, so that
# the discard rule is reached; behavioural FP units with other latencies,
# since the stream derives its schedule from them; and the overlapped
# passes and early spare returns of the engines above L = 2. Builds run two
# at a time within the thread budget.
HALF=$(( JOBS > 1 ? JOBS / 2 : 1 ))
build() {
  local name=$1 fp=$2
  shift 2
  rm -f "$BUILD/obj_$name/tb_clip"
  verilator --binary --timing --assert -j "$HALF" -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module tb_clip "$@" --Mdir "$BUILD/obj_$name" -o tb_clip rtl/zclp_pkg.sv $fp $RTL \
    > "$BUILD/build_$name.log" 2>&1 || { cat "$BUILD/build_$name.log"; return 1; }
}
build cap9 "$FP_SRC" -GPOLY_CAP=9 & first=$!
build cap5 "$FP_SRC" -GPOLY_CAP=5 & second=$!
wait $first
wait $second
build lat4 "$STANDIN" -GFMA_LAT=4 -GDIV_LAT=12 & first=$!
build lat8 "$STANDIN" -GFMA_LAT=8 -GDIV_LAT=16 & second=$!
wait $first
wait $second
build overlap "$FP_SRC" -GPOLY_CAP=9 -GPASS_OVERLAP=1 & first=$!
build overlap5 "$FP_SRC" -GPOLY_CAP=5 -GPASS_OVERLAP=1 & second=$!
wait $first
wait $second

CASES9=$BUILD/cases_s$SEED
CASES5=$BUILD/cases_cap5_s$SEED
(cd "$HERE" && python3 gen_clip.py --out "$CASES9" --seed "$SEED" ${ONLY:+--only "$ONLY"})
(cd "$HERE" && CLIP_POLY_CAP=5 python3 gen_clip.py --out "$CASES5" --seed "$SEED" \
  --only "${ONLY:-three_planes,all_six,random_1,w_nonpositive}")

pass=0
fail=0
run_case() {
  local bench=$1 dir=$2 name=$3
  shift 3
  local log=$BUILD/$name.$bench.s$SEED.log
  "$BUILD/obj_$bench/tb_clip" +dir="$dir/$name" $(cat "$dir/$name/args") "$@" \
    ${CORRUPT:+"+corrupt=$CORRUPT"} > "$log" 2>&1 || true
  if grep -q "^clip: 1 passed, 0 failed" "$log"; then
    pass=$((pass + 1))
    echo "PASS $name ($bench)"
  else
    fail=$((fail + 1))
    echo "FAIL $name ($bench, see $log)"
    grep -m 5 -E "ERROR|Assertion|%Error" "$log" | sed 's/^/    /' || true
  fi
  grep -E "sustained interval|latency|coverage" "$log" | sed 's/^clip: /    /' || true
}

for name in $(cat "$CASES9/cases"); do
  run_case cap9 "$CASES9" "$name"
done
for name in $(cat "$CASES5/cases"); do
  run_case cap5 "$CASES5" "$name"
done
for name in $(cat "$CASES9/cases"); do
  run_case overlap "$CASES9" "$name"
done
for name in $(cat "$CASES5/cases"); do
  run_case overlap5 "$CASES5" "$name"
done
for name in $(grep -E "^(three_planes|random_1|region_reuse|output_stall|sustained)$" "$CASES9/cases"); do
  run_case lat4 "$CASES9" "$name" +fma_lat=4 +div_lat=12
  run_case lat8 "$CASES9" "$name" +fma_lat=8 +div_lat=16
done

echo "clip engine: $pass passed, $fail failed"
[[ $fail -eq 0 ]]
