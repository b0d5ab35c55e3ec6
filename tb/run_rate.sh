#!/usr/bin/env bash
# ============================================================================
# run_rate.sh  Clip-vertex rate of the testbench at several lane counts
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
period_ns=1.176
lane_counts=("$@")
[ ${#lane_counts[@]} -gt 0 ] || lane_counts=(2 4 6)
# RATE_RUNS picks runs by name (all when empty); RATE_PLUSARGS is added to
# every run. scripts/check_rate.sh's fault mode gives both.
only=${RATE_RUNS:-}
extra=${RATE_PLUSARGS:-}

cd "$root"

# Same plusargs and seeds as in tb/run_bench.sh, so that both give the same
# figure at one lane count
runs=(
  "one_plane   +test=clip_rate +kind=one_plane +seed=31"
  "two_planes  +test=clip_rate +kind=two_planes +seed=32"
  "four_planes +test=clip_rate +kind=four_planes +seed=33"
  "rate_one    +test=clip_rate_case +case=rate_one +seed=22"
  "rate_two    +test=clip_rate_case +case=rate_two +seed=23"
  "rate_four   +test=clip_rate_case +case=rate_four +seed=24"
  "rate_four_b +test=clip_rate_case +case=rate_four_b +seed=25"
  "rate_four_c +test=clip_rate_case +case=rate_four_c +seed=26"
  "rate_four_d +test=clip_rate_case +case=rate_four_d +seed=27"
  "rate_wide_a +test=clip_rate_case +case=rate_wide_a +done_max=3 +seed=41"
  "rate_wide_b +test=clip_rate_case +case=rate_wide_b +done_max=3 +seed=42"
  "rate_wide_c +test=clip_rate_case +case=rate_wide_c +done_max=3 +seed=43"
  "rate_wide_d +test=clip_rate_case +case=rate_wide_d +done_max=3 +seed=44"
)

misses=0
failures=0
total=0

for lanes in "${lane_counts[@]}"; do
  out=$root/build/rate/L$lanes
  "$root/tb/build_bench.sh" "$lanes" "$out" || exit 1
  for run in "${runs[@]}"; do
    read -r name args <<< "$run"
    if [ -n "$only" ] && ! grep -q -w -- "$name" <<< "$only"; then
      continue
    fi
    log=$out/$name.log
    total=$((total + 1))
    # shellcheck disable=SC2086
    "$out/obj/zermatt_clp_tb" $args $extra +period_ns=$period_ns > "$log" 2>&1

    # ---------------------------------------------------------------- verdict
    # clip_rate names its figure after the kind, clip_rate_case does not
    # A window of N new vertices meets when it spans at most 96 N / L
    # cycles rounded up to a whole cycle; the bench judges it
    milli=$(sed -n -e "s/^FIGURE clip_rate_${name}_milli //p" -e 's/^FIGURE clip_rate_milli //p' "$log")
    window=$(sed -n 's/^rate window: \([0-9]*\) cycles, \([0-9]*\) new vertices, at most \([0-9]*\) cycles$/\1 \2 \3/p' "$log")
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ -z "$milli" ] || [ -z "$window" ]; then
      echo "FAIL clip_rate $lanes $name no figure or no rate window, see $log"
      failures=$((failures + 1))
      continue
    fi
    read -r span vertices limit_span <<< "$window"
    figure=$(printf '%d.%03d' $((milli / 1000)) $((milli % 1000)))
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      result=meets
    elif grep -q -E 'BENCH FAIL .*(clip vertex rate|clip_rate_milli: [0-9]+ milli-cycles)' "$log"; then
      result=misses
    else
      result=fails
    fi
    printf 'L %d  %-12s %8s cycles per new vertex  %6d cycles for %4d new vertices, at most %6d  %s\n' \
      "$lanes" "$name" "$figure" "$span" "$vertices" "$limit_span" "$result"

    case $result in
      misses)
        echo "MISS clip_rate $lanes $name $figure"
        misses=$((misses + 1))
        ;;
      fails)
        grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log" | sed 's/^/      /'
        failures=$((failures + 1))
        ;;
    esac
  done
done

if [ "$total" -eq 0 ]; then
  echo "FAIL clip_rate: no run matched RATE_RUNS='$only'"
  exit 1
fi
echo "$misses misses and $failures failures in $((total / ${#lane_counts[@]})) runs at each of L = ${lane_counts[*]}"
[ $misses -eq 0 ] && [ $failures -eq 0 ]
