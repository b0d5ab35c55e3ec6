#!/usr/bin/env bash
# ============================================================================
# ci.sh  Continuous-integration checks of Zermatt-CLP
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

config=signoff/zermatt_clp.toml
placed=build/flow/results/asap7/zermatt_clp/base/3_place.odb
failed=0

step() {
  echo
  echo "==== $1"
}

# ---------------------------------------------------------------- models
step "reference model and FP32 unit tests"
python3 -m unittest tests/model/test_zclp_model.py

# ---------------------------------------------------------------- own-check gate
step "signoff gate on made-up reports (passes listed misses, fails bad reports)"
make signoff-gate-fault

# ---------------------------------------------------------------- sign-off, sources only
# The source checks run in the background beside the flow through
# placement: 6 cores for them and the flow's 8 threads. One after the
# other, the two took 3,843 s on the CI run of commit 6323b08; side by
# side, and with the testbench's build cut from 21 minutes to about 2, the
# source checks took about 15 minutes and the flow through placement about
# 48 (clean clone of ec0e984, runs/clean_rebuild.rst).
step "signoff: lock, design, bench, coverage, mutants (beside the flow; log at the end)"
mkdir -p build
function_log=build/ci_function.log
signoff run "$config" --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function \
  > "$function_log" 2>&1 &
function_pid=$!
trap 'kill "$function_pid" 2> /dev/null || true' EXIT

# ---------------------------------------------------------------- flow through placement
step "flow: synthesis, floorplan, power grid, scan swap, placement"
make place

# ---------------------------------------------------------------- early sign-off
# It runs in the background beside the two floorplan checks, which share
# one log name and so run one after the other; its log follows theirs.
step "signoff --early on the placed database (beside the floorplan checks; log after them)"
early_log=build/ci_early.log
signoff run "$config" --early "$placed" --out build/signoff/ci_early > "$early_log" 2>&1 &
early_pid=$!
trap 'kill "$function_pid" "$early_pid" 2> /dev/null || true' EXIT

step "flow: floorplan and scan targets on the placed design"
make check-floorplan FLOW_CHECK_ODB="$root/$placed"

step "flow: the floorplan check must fail on a bad input"
make check-floorplan-fault FLOW_CHECK_ODB="$root/$placed"

step "signoff --early on the placed database (its log)"
early_status=0
wait "$early_pid" || early_status=$?
cat "$early_log"
if [ "$early_status" -ne 0 ]; then
  echo "CI FAIL: signoff --early ended with status $early_status"
  exit 1
fi

# ---------------------------------------------------------------- sign-off, sources only
step "signoff: lock, design, bench, coverage, mutants (its log)"
function_status=0
wait "$function_pid" || function_status=$?
trap - EXIT
cat "$function_log"
if [ "$function_status" -ne 0 ]; then
  echo "CI FAIL: the source checks of signoff ended with status $function_status"
  exit 1
fi

# ---------------------------------------------------------------- clip-vertex rate by L
# The bench at each lane count must meet one new vertex per 96/L cycles on
# every run, and must fail a window made one cycle longer than its bound
step "clip-vertex rate at L = 2, 4, 5 and 6"
scripts/check_rate.sh 2 4 5 6
scripts/check_rate.sh fault

echo
echo "CI PASS"
