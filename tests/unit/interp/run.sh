#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the interpolator unit tests
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit_interp
lanes=${LANES:-"2 3 4 5 6"}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

# The FP32 FMA of the tree once it exists, the stand-in until then
if [ -f "$root/rtl/zclp_fp_fma.sv" ]; then
  fma=$root/rtl/zclp_fp_fma.sv
else
  fma=$here/fp_fma_standin.sv
fi
echo "FMA: ${fma#$root/}"

units=(
  "$rtl/zclp_interp_weight.sv"
  "$rtl/zclp_interp_lane.sv"
  "$rtl/zclp_interp_fetch.sv"
  "$rtl/zclp_interp.sv"
)

# Lint and yosys read check for every lane count
status=0
for L in $lanes; do
  if ! verilator --lint-only -Wall -GL="$L" "$here/lint.vlt" "$root/rtl/zclp_pkg.sv" "$fma" "${units[@]}" \
      --top-module zclp_interp >"$build/lint_L$L.log" 2>&1; then
    echo "L=$L lint: FAIL, see $build/lint_L$L.log"
    status=1
  fi
  if ! TMPDIR=/tmp yosys -q -p "read_slang -G L=$L $root/rtl/zclp_pkg.sv $here/fp_fma_blackbox.sv ${units[*]}; hierarchy -top zclp_interp; proc; check -assert" \
      >"$build/yosys_L$L.log" 2>&1; then
    echo "L=$L yosys check: FAIL, see $build/yosys_L$L.log"
    status=1
  fi
done
echo "lint and yosys check: $([ "$status" -eq 0 ] && echo clean || echo FAIL)"

# Cases: name kind seed refuse% stall% rate
cases=(
  "random    random          11 30 30 no"
  "special   special         12 20 40 no"
  "starve    random          13 70 75 no"
  "burst     burst           16 40 40 no"
  "distinct  stream_distinct 14  0  0 yes"
  "shared    stream_shared   15  0  0 yes"
)

for entry in "${cases[@]}"; do
  read -r name kind seed _ _ _ <<<"$entry"
  python3 "$here/interp_check.py" gen --kind "$kind" --seed "$seed" --dir "$build/cases/$name"
done

# One build and all cases for a lane count and FMA latency
run_config() {
  local tag=$1 pkg=$2 fp=$3 L=$4
  local obj=$build/obj_${tag}_L$L
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert \
    --build-jobs 4 -GL="$L" --top-module tb_interp -Mdir "$obj" -o tb_interp \
    "$pkg" "$fp" "${units[@]}" "$here/tb_interp.sv" >"$build/build_${tag}_L$L.log" 2>&1 \
    || { echo "$tag L=$L build failed, see $build/build_${tag}_L$L.log"; status=1; return; }
  for entry in "${cases[@]}"; do
    read -r name kind seed refuse stall rate <<<"$entry"
    local dir=$build/cases/$name
    local log=$build/log_${tag}_L${L}_$name.txt
    read -r jobs events <"$dir/case.txt"
    echo "$tag L=$L $name (refuse $refuse%, stall $stall%)"
    "$obj/tb_interp" +dir="$dir" +log="$log" +jobs="$jobs" +events="$events" \
      +refuse="$refuse" +stall="$stall" +seed="$seed$L" | grep -v '^- ' | sed 's/^/  /' || status=1
    local flags=()
    [ "$rate" = yes ] && flags+=(--rate)
    python3 "$here/interp_check.py" check --dir "$dir" --log "$log" --lanes "$L" "${flags[@]}" || status=1
  done
}

pkg_latency=$(sed -n 's/.*FMA_LATENCY *= *\([0-9]*\);.*/\1/p' "$root/rtl/zclp_pkg.sv")
echo "package FMA latency: $pkg_latency"
for L in $lanes; do
  run_config "lat$pkg_latency" "$root/rtl/zclp_pkg.sv" "$fma" "$L"
done

# The schedule depends on the FMA latency, so other latencies are run on the
# stand-in FMA with a copy of the package
for latency in ${LATENCIES-4 8}; do
  [ "$latency" = "$pkg_latency" ] && continue
  pkg=$build/pkg_lat$latency/zclp_pkg.sv
  mkdir -p "$(dirname "$pkg")"
  sed "s/\(FMA_LATENCY *= *\)[0-9]*;/\1$latency;/" "$root/rtl/zclp_pkg.sv" >"$pkg"
  for L in $lanes; do
    run_config "standin_lat$latency" "$pkg" "$here/fp_fma_standin.sv" "$L"
  done
done

if [ "$status" -eq 0 ]; then
  echo "interp unit tests: PASS"
else
  echo "interp unit tests: FAIL"
fi
exit "$status"
