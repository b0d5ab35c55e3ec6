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

# ---------------------------------------------------------------- sign-off, sources only
step "signoff: lock, design, bench, coverage, mutants"
signoff run "$config" --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

# ---------------------------------------------------------------- flow through placement
step "flow: synthesis, floorplan, power grid, scan swap, placement"
make place

step "flow: floorplan and scan targets on the placed design"
make check-floorplan FLOW_CHECK_ODB="$root/$placed"

step "flow: the floorplan check must fail on a bad input"
make check-floorplan-fault FLOW_CHECK_ODB="$root/$placed"

# ---------------------------------------------------------------- early sign-off
step "signoff --early on the placed database"
signoff run "$config" --early "$placed" --out build/signoff/ci_early

echo
echo "CI PASS"
