#!/usr/bin/env bash
# ============================================================================
# check_rate.sh  Clip-vertex rate of the bench at several lane counts
# ============================================================================
#
# scripts/check_rate.sh L ...   runs tb/run_rate.sh at each lane count and
#                               passes only when every run meets the rate
# scripts/check_rate.sh fault   runs two_planes at L = 5 with its window one
#                               cycle longer than measured, and must see the
#                               bench and the judge fail it
#
# The bench judges each window: N new vertices meet one new vertex per 96/L
# cycles when the window spans at most 96 N / L cycles rounded up to a whole
# cycle (interface specification, section 10). At L = 5, two_planes spans
# exactly that bound, so a window one cycle longer must miss.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# The log of tb/run_rate.sh and its exit status; any miss, failure, missing
# figure or non-zero status fails
judge() {
  local log=$1 status=$2
  local misses failures

  misses=$(grep -c '^MISS clip_rate ' "$log")
  failures=$(grep -c '^FAIL clip_rate ' "$log")
  if ! grep -q '^L [0-9]' "$log"; then
    echo "check_rate: FAIL, the runner printed no figure"
    return 1
  fi
  if ! grep -q '^[0-9]* misses and [0-9]* failures in ' "$log"; then
    echo "check_rate: FAIL, the runner printed no summary"
    return 1
  fi
  if [ "$misses" -gt 0 ] || [ "$failures" -gt 0 ]; then
    grep -E '^(MISS|FAIL) clip_rate ' "$log" | sed 's/^/check_rate: /'
    echo "check_rate: FAIL, $misses misses and $failures failures"
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    echo "check_rate: FAIL, the runner exited $status"
    return 1
  fi
  echo "check_rate: PASS"
}

case ${1:-} in
  fault)
    mkdir -p build/rate
    log=build/rate/fault_run.log
    RATE_RUNS=two_planes RATE_PLUSARGS=+rate_span_add=1 tb/run_rate.sh 5 > "$log" 2>&1
    status=$?
    cat "$log"
    if judge "$log" "$status" > build/rate/fault.txt; then
      cat build/rate/fault.txt
      echo "check_rate fault: the judge passed a window one cycle over its bound"
      exit 1
    fi
    cat build/rate/fault.txt
    grep -q '^MISS clip_rate 5 two_planes ' "$log" \
      || { echo "check_rate fault: failed, but not as a rate miss of two_planes at L = 5"; exit 1; }
    echo "check_rate fault: a window one cycle over its bound fails, as it must"
    ;;
  *)
    [ $# -gt 0 ] || { echo "usage: scripts/check_rate.sh L ... | fault"; exit 1; }
    mkdir -p build/rate
    tb/run_rate.sh "$@" 2>&1 | tee build/rate/run_rate.log
    status=${PIPESTATUS[0]}
    judge build/rate/run_rate.log "$status"
    ;;
esac
