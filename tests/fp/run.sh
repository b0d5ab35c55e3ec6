#!/usr/bin/env bash
# ============================================================================
# run.sh  FMA and divider unit tests against the model
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/fp/sim
vectors=$work/vectors
mkdir -p "$work"

# Vectors
python3 "$root/tests/fp/gen_vectors.py" --out "$vectors"
read -r fma_count div_count < "$vectors/counts.txt"

# Builds: the package as it stands, and a copy set to the datapath depths
# (4 and 12 cycles), for which no result delay stages are generated
sed -e 's/\(FMA_LATENCY *= *\)[0-9]*;/\14;/' -e 's/\(DIV_LATENCY *= *\)[0-9]*;/\112;/' \
  "$root/rtl/zclp_pkg.sv" > "$work/zclp_pkg_datapath.sv"
build_bench() {
  local name=$1
  local package=$2
  verilator --binary --timing -j 4 -Wall -Wno-fatal \
    --top-module tb_fp -Mdir "$work/obj_$name" -o tb_fp \
    "$package" "$root/rtl/zclp_fp_fma.sv" "$root/rtl/zclp_fp_div.sv" \
    "$root/tests/fp/tb_fp.sv" > "$work/build_$name.log" 2>&1 || {
    tail -n 40 "$work/build_$name.log"
    exit 1
  }
}
build_bench datapath "$work/zclp_pkg_datapath.sv"
build_bench package "$root/rtl/zclp_pkg.sv"
echo "package latencies: $(grep -E 'FMA_LATENCY|DIV_LATENCY' "$root/rtl/zclp_pkg.sv" | tr -s ' ' | tr '\n' ' ')"

run_bench() {
  local name=$1
  local bench=$2
  shift 2
  echo "== $name"
  if "$work/obj_$bench/tb_fp" "$@" > "$work/$name.log" 2>&1; then
    grep -E "vectors checked|protocol errors|coverage|^PASS" "$work/$name.log"
    return 0
  fi
  grep -E "MISMATCH|ERROR|vectors checked|protocol errors|FAIL" "$work/$name.log" | head -n 30
  return 1
}

common=(+fma="$vectors/fma.hex" +div="$vectors/div.hex" +fma_count="$fma_count" +div_count="$div_count")
status=0
run_bench stream datapath "${common[@]}" +gaps=0 || status=1
run_bench gaps datapath "${common[@]}" +gaps=35 +seed=7 || status=1
run_bench package_stream package "${common[@]}" +gaps=0 || status=1
run_bench package_gaps package "${common[@]}" +gaps=50 +seed=11 || status=1

# The bench must fail on a corrupted expected result
python3 - "$vectors" "$work" <<'PY'
import sys
source, target = sys.argv[1], sys.argv[2]
for name in ("fma", "div"):
    lines = open(f"{source}/{name}.hex").read().split()
    word = int(lines[999], 16) ^ 1
    lines[999] = f"{word:0{len(lines[999])}x}"
    open(f"{target}/{name}_bad.hex", "w").write("\n".join(lines) + "\n")
PY
echo "== corrupted vectors (a failure is expected)"
if "$work/obj_datapath/tb_fp" +fma="$work/fma_bad.hex" +div="$work/div_bad.hex" \
  +fma_count="$fma_count" +div_count="$div_count" > "$work/corrupt.log" 2>&1; then
  echo "corrupted vectors were not detected"
  status=1
else
  grep -E "MISMATCH|vectors checked" "$work/corrupt.log"
fi

if [ $status -ne 0 ]; then
  echo "FP unit tests FAILED"
  exit 1
fi
echo "FP unit tests passed"
