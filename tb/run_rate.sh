#!/usr/bin/env bash
# ============================================================================
# run_rate.sh  Clip-vertex rate of the testbench at several lane counts
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
period_ns=1.176
lane_counts=("$@")
[ ${#lane_counts[@]} -gt 0 ] || lane_counts=(2 4 6)

cd "$root"

kinds=(one_plane two_planes four_planes)
misses=0

for lanes in "${lane_counts[@]}"; do
  out=$root/build/rate/L$lanes
  "$root/tb/build_bench.sh" "$lanes" "$out" || exit 1

  # ---------------------------------------------------------------- runs
  for kind in "${kinds[@]}"; do
    log=$out/$kind.log
    "$out/obj/zermatt_clp_tb" +test=clip_rate +kind=$kind +seed=31 +period_ns=$period_ns > "$log" 2>&1
    milli=$(sed -n "s/^FIGURE clip_rate_${kind}_milli //p" "$log")
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ -z "$milli" ]; then
      echo "MISS clip_rate $lanes $kind no figure, see $log"
      misses=$((misses + 1))
      continue
    fi
    figure=$(printf '%d.%03d' $((milli / 1000)) $((milli % 1000)))
    limit=$(printf '%d.%03d' $((96 / lanes)) $((96000 / lanes % 1000)))
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      result=meets
    else
      result=misses
    fi
    printf 'L %d  %-12s %8s cycles per new vertex  limit %s  %s\n' "$lanes" "$kind" "$figure" "$limit" "$result"
    if [ $result = misses ]; then
      echo "MISS clip_rate $lanes $kind $figure"
      misses=$((misses + 1))
    fi
  done
done

[ $misses -eq 0 ]
