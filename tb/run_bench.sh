#!/usr/bin/env bash
# ============================================================================
# run_bench.sh  Build the Zermatt-CLP testbench and run every test
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
period_ns=1.176

# L builds the bench at that lane count, and --random N repeats every run
# from N random initial states, as the netlist runs of sign-off do
lanes=2
starts=0
while [ $# -gt 0 ]; do
  case $1 in
    --random) starts=${2:?--random needs a count}; shift 2 ;;
    [2-6])    lanes=$1; shift ;;
    *)        echo "usage: tb/run_bench.sh [L] [--random N]"; exit 2 ;;
  esac
done

if [ "$lanes" = 2 ]; then
  out=${BENCH_OUT:-$root/build/bench}
else
  out=${BENCH_OUT:-$root/build/bench_L$lanes}
fi

cd "$root"
"$root/tb/build_bench.sh" "$lanes" "$out" || exit 1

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
  "+test=power_up +order=core_first +seed=23 +verilator+rand+reset+2 +verilator+seed+23"
  "+test=power_up +order=cfg_first +seed=24 +verilator+rand+reset+2 +verilator+seed+24"
  "+test=power_up +order=core_first +seed=25 +verilator+rand+reset+2 +verilator+seed+25"
  "+test=power_up +order=cfg_first +seed=26 +verilator+rand+reset+2 +verilator+seed+26"
  "+test=power_up +order=core_first +seed=27 +verilator+rand+reset+2 +verilator+seed+27"
  "+test=power_up +order=cfg_first +seed=28 +verilator+rand+reset+2 +verilator+seed+28"
  "+test=slot_wait +seed=29"
  "+test=slot_hold +seed=30"
  "+test=clip_rate +kind=one_plane +seed=31"
  "+test=clip_rate +kind=two_planes +seed=32"
  "+test=clip_rate +kind=four_planes +seed=33"
  "+test=clip_rate_case +case=rate_one +seed=22"
  "+test=clip_rate_case +case=rate_two +seed=23"
  "+test=clip_rate_case +case=rate_four +seed=24"
  "+test=clip_rate_case +case=rate_four_b +seed=25"
  "+test=clip_rate_case +case=rate_four_c +seed=26"
  "+test=clip_rate_case +case=rate_four_d +seed=27"
  "+test=clip_rate_case +case=rate_wide_a +done_max=3 +seed=41"
  "+test=clip_rate_case +case=rate_wide_b +done_max=3 +seed=42"
  "+test=clip_rate_case +case=rate_wide_c +done_max=3 +seed=43"
  "+test=clip_rate_case +case=rate_wide_d +done_max=3 +seed=44"
)

if [ "$starts" -gt 0 ]; then
  plain=("${runs[@]}")
  runs=()
  for args in "${plain[@]}"; do
    for start in $(seq 1 "$starts"); do
      runs+=("${args%% +verilator*} +verilator+rand+reset+2 +verilator+seed+$((1000 * start + ${#runs[@]}))")
    done
  done
fi

failed=0
start_all=$(date +%s.%N)
for args in "${runs[@]}"; do
  name=${args%% *}
  name=${name#+test=}
  # Runs of one test are told apart by their order, kind, case or random start
  for word in $args; do
    case $word in
      +order=*|+kind=*|+case=*) name+=_${word#*=} ;;
      +verilator+seed+*)        name+=_s${word##*+} ;;
    esac
  done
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
  printf '%-5s %-28s %6.2f s  %s\n' "$result" "$name" "$seconds" "$log"
  if [ $result = FAIL ]; then
    grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log" | sed 's/^/      /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/      /'
done
total=$(echo "$(date +%s.%N) - $start_all" | bc)

printf 'total %.2f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
