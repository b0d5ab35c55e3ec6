#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build the Zermatt-CLP testbench and run every test
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
lanes=${1:-2}
if [ "$lanes" = 2 ]; then
  out=${BENCH_OUT:-$root/build/bench}
else
  out=${BENCH_OUT:-$root/build/bench_L$lanes}
fi
threads=4
period_ns=1.176

cd "$root"
mkdir -p "$out"

# ---------------------------------------------------------------- build
sources=(rtl/zclp_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/zclp_pkg.sv ] || sources+=("$file")
done
sources+=(sim/models/*.sv)

# The kit ships no model of its low-Vt clock gate, so a behavioural one is
# written here when no project file provides it
if ! grep -qs 'module ICGx2_ASAP7_75t_L' rtl/*.sv sim/models/*.sv; then
  cat > "$out/icg_model.sv" <<'EOF'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  sources+=("$out/icg_model.sv")
  echo "note: ICGx2_ASAP7_75t_L has no model in the project, using $out/icg_model.sv"
fi
sources+=(tb/zermatt_clp_tb.sv)

echo "building L = $lanes in $out/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
       -j "$threads" --build-jobs "$threads" -GL="$lanes" \
       --top-module zermatt_clp_tb -Mdir "$out/obj" -o zermatt_clp_tb \
       "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -E '%Error' "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  exit 1
fi

# ---------------------------------------------------------------- runs
runs=(
  "+test=workload"
  "+test=random_a +seed=1"
  "+test=random_b +seed=2"
  "+test=ring_full +seed=3"
  "+test=culled_strip +seed=4"
  "+test=slot_order +seed=5"
  "+test=degenerate +seed=6"
  "+test=prim_early +seed=7"
  "+test=regs +seed=8"
  "+test=core_reset +seed=9"
  "+test=cfg_reset +seed=10"
  "+test=smoke +seed=11"
  "+test=wake_vertex +seed=12"
  "+test=wake_triangle +seed=13"
  "+test=wake_read +seed=14"
  "+test=wake_reg +seed=15"
  "+test=ring_readback +seed=16"
  "+test=late_triangle +seed=17"
  "+test=credits_gated +seed=18"
  "+test=gate_churn +seed=19"
  "+test=read_pressure +seed=20"
  "+test=signed_zero +seed=21"
  "+test=clip_rate +case=rate_one +seed=22"
  "+test=clip_rate +case=rate_two +seed=23"
  "+test=clip_rate +case=rate_four +seed=24"
  "+test=clip_rate +case=rate_four_b +seed=25"
  "+test=clip_rate +case=rate_four_c +seed=26"
  "+test=clip_rate +case=rate_four_d +seed=27"
)

failed=0
start_all=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=${args%% *}
  name=${name#+test=}
  case ${args} in
    *+case=*) name=${args#*+case=}; name=${name%% *} ;;
  esac
  log=$out/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/zermatt_clp_tb" $args +period_ns=$period_ns > "$log" 2>&1
  rc=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Verilator's own summary lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-5s %-14s %6.2f s  %s\n' "$result" "$name" "$seconds" "$log"
  if [ $result = FAIL ]; then
    grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log" | sed 's/^/      /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done
total=$(echo "$(date +%s.%N) - $start_all" | bc)

printf 'total %.2f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
