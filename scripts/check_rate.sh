#!/usr/bin/env bash
# ============================================================================
# check_rate.sh  Clip-vertex rate misses against the pending list
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# A miss passes only where the clip_rate row of the pending list names it
# as "<case> at L = <lanes>"
judge() {
  local log=$1 pending=$2 status=$3
  local row unlisted=0 misses

  row=$(awk '$1 == "clip_rate"' "$pending")
  misses=$(grep -c '^MISS clip_rate ' "$log")

  if [ "$status" -ne 0 ] && [ "$misses" -eq 0 ]; then
    echo "check_rate: FAIL, the runner exited $status with no MISS line"
    return 1
  fi
  if ! grep -q '^L [0-9]' "$log"; then
    echo "check_rate: FAIL, the runner printed no figure"
    return 1
  fi

  while read -r _ _ lanes name figure; do
    if grep -q "$name at L = $lanes\b" <<< "$row"; then
      echo "clip_rate  L = $lanes  $name  $figure  MISS (pending)"
    else
      echo "clip_rate  L = $lanes  $name  $figure  MISS (not pending)"
      unlisted=$((unlisted + 1))
    fi
  done < <(grep '^MISS clip_rate ' "$log")

  if [ "$unlisted" -gt 0 ]; then
    echo "check_rate: FAIL, $unlisted misses not pending"
    return 1
  fi
  if [ "$misses" -eq 0 ] && [ -n "$row" ]; then
    echo "check_rate: FAIL, the clip_rate row is stale, every rate meets"
    return 1
  fi
  if [ "$misses" -gt 0 ]; then
    echo "check_rate: OPEN, $misses misses pending under clip_rate"
  else
    echo "check_rate: PASS"
  fi
}

# ---------------------------------------------------------------- modes
case ${1:-} in
  judge)
    judge "$2" "$3" "${4:-1}"
    ;;
  fault)
    # The judge must fail where the row is missing and where it names too
    # little, on the log of the last run
    log=build/rate/run_rate.log
    status=$(cat build/rate/run_rate.status 2> /dev/null || echo 1)
    grep -q '^MISS clip_rate ' "$log" || { echo "check_rate fault: the last run has no miss to judge"; exit 1; }
    mkdir -p build/rate
    grep -v '^clip_rate ' signoff/pending > build/rate/pending_without_row
    if judge "$log" build/rate/pending_without_row "$status" > build/rate/fault.txt; then
      cat build/rate/fault.txt
      echo "check_rate fault: the judge passed misses with no clip_rate row"
      exit 1
    fi
    grep -q 'MISS (not pending)' build/rate/fault.txt || { cat build/rate/fault.txt; echo "check_rate fault: failed, but not on the misses"; exit 1; }
    echo "check_rate fault: the judge fails on misses with no row, as it must"
    ;;
  *)
    mkdir -p build/rate
    tb/run_rate.sh "$@" 2>&1 | tee build/rate/run_rate.log
    status=${PIPESTATUS[0]}
    echo "$status" > build/rate/run_rate.status
    judge build/rate/run_rate.log signoff/pending "$status"
    ;;
esac
